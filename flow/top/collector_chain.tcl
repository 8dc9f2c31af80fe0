# COLLECTOR CHAINS
# Synthesis builds each output bit of the collector as a balanced tree of
# AND-OR gates over all eight tiles, whose gates can only stand near the
# output register at mid-height. Every tile output then runs up to 430 um
# along the east spine, and the spine between tiles 3 and 4 must carry about
# 3,500 such wires. Each bit is rebuilt here as two chains, as the plan draws
# it: tiles 0 to 3 upwards and 7 to 4 downwards, one gate beside each tile,
# joined by a gate ahead of the register. Between tiles only the chain
# itself runs. The old gates are swept once they drive nothing.
set block [ord::get_db_block]
set and_cell [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set chain_cell [[ord::get_db] findMaster AO21x1_ASAP7_75t_L]
set join_cell [[ord::get_db] findMaster OA21x2_ASAP7_75t_L]

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc new_gate {master name pins} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Each tile's output counts while its valid is high and the core is out of
# reset. The chains take the valids alone, and the join gate applies the
# reset, so that the reset reaches only the output register's side at
# mid-height and not every tile's gate along the column. The inverted reset
# is taken from the D pin of the tiles' reset register, which the RTL loads
# with exactly that.
set not_reset [[[$block findInst {tile_rst_n\[0\]$_DFF_P_}] findITerm D] getNet]
set valids {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend valids [[[$block findInst u_tile_$tile] findITerm hdr_out_valid] getNet]
}

proc tile_net {tile pin} {
  [[[ord::get_db_block] findInst u_tile_$tile] findITerm $pin] getNet
}

# One chain of gates for a tile output, from the first tile to the last.
proc chain {tiles pin valids name} {
  global and_cell chain_cell
  set previous ""
  foreach tile $tiles {
    set out [new_net ${name}_$tile]
    set pins [list A [tile_net $tile $pin] B [lindex $valids $tile] Y $out]
    if {$previous eq ""} {
      new_gate $and_cell ${name}_gate_$tile $pins
    } else {
      new_gate $chain_cell ${name}_gate_$tile \
        [list A1 [tile_net $tile $pin] A2 [lindex $valids $tile] B $previous Y $out]
    }
    set previous $out
  }
  return $previous
}

set rebuilt 0
foreach {field width} {data 512 len 7 used 7 error 1} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set pin [expr {$width > 1 ? "hdr_out_$field\[$bit\]" : "hdr_out_$field"}]
    set register [$block findInst "u_collector.[string map {\[ \\\[ \] \\\]} $pin]\$_DFF_P_"]
    if {$register eq "NULL"} {
      error "no collector register for $pin"
    }
    set name collector_${field}_$bit
    set lower [chain {0 1 2 3} $pin $valids ${name}_up]
    set upper [chain {7 6 5 4} $pin $valids ${name}_down]
    set merged [new_net $name]
    new_gate $join_cell ${name}_join [list A1 $lower A2 $upper B $not_reset Y $merged]
    set d [$register findITerm D]
    $d disconnect
    $d connect $merged
    incr rebuilt
  }
}

# DEAD GATES
set swept 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    set used 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {$outputs && !$used} {
      odb::dbInst_destroy $inst
      incr swept
      set again 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "collector: $rebuilt bits rebuilt as chains, $swept gates swept"
