# COLLECTOR CHAINS
# Synthesis builds each bit of a half register of the collector as a
# balanced tree of AND-OR gates over the half's four tiles, whose gates can
# only stand near the register. Each bit is rebuilt here as two short chains,
# one gate beside each tile, that meet at a join gate ahead of the register:
# tiles 0 and 1 upwards and 3 and 2 downwards for the south half, 4 and 5
# upwards and 7 and 6 downwards for the north half. The register then stands
# between the two middle tiles of its half, and between tiles only the chain
# itself runs. The old gates are swept once they drive nothing.
set block [ord::get_db_block]
set and_cell [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set chain_cell [[ord::get_db] findMaster AO21x1_ASAP7_75t_L]
set join_cell [[ord::get_db] findMaster OR2x2_ASAP7_75t_L]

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

proc tile_net {tile pin} {
  [[[ord::get_db_block] findInst u_tile_$tile] findITerm $pin] getNet
}

# A tile's output counts while its valid is high. The core reset clears the
# half valids behind the half registers, so the chains take no reset.
set valids {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend valids [tile_net $tile hdr_out_valid]
}

# One chain of gates for a tile output, from the first tile to the last.
proc chain {tiles pin valids name} {
  global and_cell chain_cell
  set previous ""
  foreach tile $tiles {
    set out [new_net ${name}_$tile]
    if {$previous eq ""} {
      new_gate $and_cell ${name}_gate_$tile [list A [tile_net $tile $pin] B [lindex $valids $tile] Y $out]
    } else {
      new_gate $chain_cell ${name}_gate_$tile \
        [list A1 [tile_net $tile $pin] A2 [lindex $valids $tile] B $previous Y $out]
    }
    set previous $out
  }
  return $previous
}

set rebuilt 0
foreach {half lower upper} {south {0 1} {3 2} north {4 5} {7 6}} {
  foreach {field width} {data 512 len 7 used 7 error 1} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set pin [expr {$width > 1 ? "hdr_out_$field\[$bit\]" : "hdr_out_$field"}]
      set register_name [expr {$width > 1 ? "u_collector.${half}_$field\[$bit\]" : "u_collector.${half}_$field"}]
      set register [$block findInst "[string map {\[ \\\[ \] \\\]} $register_name]\$_DFF_P_"]
      if {$register eq "NULL"} {
        error "no collector register $register_name"
      }
      set name collector_${half}_${field}_$bit
      set from_below [chain $lower $pin $valids ${name}_up]
      set from_above [chain $upper $pin $valids ${name}_down]
      set merged [new_net $name]
      new_gate $join_cell ${name}_join [list A $from_below B $from_above Y $merged]
      set d [$register findITerm D]
      $d disconnect
      $d connect $merged
      incr rebuilt
    }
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
