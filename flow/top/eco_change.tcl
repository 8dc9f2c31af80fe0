set ::clock_tree_built 1
# The low-power top has a set-up of its own, with the regular-threshold cells of its power recovery.
if {[info exists ::env(TOP_SETUP)]} {
  source $::env(TOP_SETUP)
} else {
  source flow/top/setup.tcl
}
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_BUILD)
set reports $out/reports
set prefix $::env(ECO_PREFIX)
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

# START CELLS
# Every cell of the routed database stays where it is. Fill comes out for the
# new cells and goes back at the end.
remove_fillers
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc centre_of_box {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# NETS OF THE PATCH
# A port is taken behind its input buffer, where the layout's logic reads it.
proc net_of {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "ECO: $name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set first [lindex $loads 0]
      if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[$first getInst] getMaster] getName]]} {
        return [[[$first getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "ECO: no net for $reference"
}

# NEW CELLS
# Flip-flops become scan flip-flops of the same drive, as in the floorplan.
set new_insts {}
set late_pins {}
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master pins
  if {[regexp {^DFF([HL])QNx(\d)_(.*)$} $master -> edge drive flavour]} {
    set master SDF${edge}x${drive}_$flavour
  }
  # The database keeps the brackets of flattened register names escaped.
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  if {[string match SDF* $master]} {
    lappend late_pins [list $inst SE scan_enable]
  }
  foreach pair $pins {
    lassign $pair pin reference
    if {[lindex $reference 0] in {clock scan_enable}} {
      lappend late_pins [list $inst $pin [lindex $reference 0]]
    } else {
      [$inst findITerm $pin] connect [net_of $reference]
    }
  }
}

# CHANGED REGISTERS
# The old cone of each rewired pin is swept once nothing reads it.
set released {}
foreach entry $eco_rewires {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  lappend released [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [net_of $reference]
}

set removed {}
while {[llength $released]} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set readers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $readers]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|hed_tile)} $master]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend released [[$input getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
# TAPS
# Where the new logic reads an existing net with several pins, it reads it
# through one buffer of its own, so that the paths of the routed design see one
# small load where it joins them. A net that the patch reads with one pin takes
# that pin alone, but for an SRAM's or a tile's output: its tap stands at the
# pin, since an SRAM output that drove the wire to the result multiplexer
# itself took 240 ps, and the multiplexer gate 364 ps more.
set taps [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $start_nets [$net getName]]} {
      dict lappend taps [$net getName] $iterm
    }
  }
}
foreach entry $eco_rewires {
  lassign $entry name pin
  set iterm [[find_inst $name] findITerm $pin]
  if {[dict exists $start_nets [[$iterm getNet] getName]]} {
    dict lappend taps [[$iterm getNet] getName] $iterm
  }
}
set tap_index 0
set pinned [dict create]
dict for {name loads} $taps {
  set count [llength $loads]
  set driver [[$block findNet $name] getFirstOutput]
  set from_macro [expr {$driver ne "NULL" && [regexp {^(fakeram|hed_tile)} [[[$driver getInst] getMaster] getName]]}]
  if {$count < 2 && !$from_macro} {
    continue
  }
  set master [expr {$count <= 4 ? "BUFx2_ASAP7_75t_L" : $count <= 12 ? "BUFx4_ASAP7_75t_L" : \
    $count <= 24 ? "BUFx6f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}tap_$tap_index]
  set tapped [odb::dbNet_create $block ${prefix}tap_net_$tap_index]
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $tapped
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tapped
  }
  lappend new_insts $buffer
  if {$from_macro} {
    dict set pinned [$buffer getName] [centre_of_box [$driver getBBox]]
  }
  incr tap_index
}
puts "ECO: $tap_index existing nets read through taps"

puts "ECO: [llength $new_insts] cells added, [llength $removed] cells removed"
set report [open $reports/eco_removed.txt w]
puts $report [join [lsort $removed] \n]
close $report

# FIRST PLACES
# Each new cell starts at the mean of the placed cells on its nets, and a cell
# that sees only new cells at the mean of those. Legalizing then moves the new
# cells alone. With ECO_PLACE_NET_PINS set, each net counts once, at the mean
# of its cells, and nets with more pins than that count only for a cell that
# has no other: a reset or a tap that reaches a whole register bank otherwise
# pulls every gate before those registers to the bank's middle.
set net_pin_limit 0
if {[info exists ::env(ECO_PLACE_NET_PINS)]} {
  set net_pin_limit $::env(ECO_PLACE_NET_PINS)
}
set places $pinned
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $pinned [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set wide_xs {}
    set wide_ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net_xs {}
      set net_ys {}
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $start_status $name]} {
          lassign [centre_of $neighbour] x y
        } elseif {[dict exists $places $name]} {
          lassign [dict get $places $name] x y
        } else {
          continue
        }
        lappend net_xs $x
        lappend net_ys $y
      }
      if {![llength $net_xs]} {
        continue
      }
      if {$net_pin_limit == 0} {
        lappend xs {*}$net_xs
        lappend ys {*}$net_ys
      } elseif {[llength [$net getITerms]] <= $net_pin_limit} {
        lappend xs [expr {[tcl::mathop::+ {*}$net_xs] / [llength $net_xs]}]
        lappend ys [expr {[tcl::mathop::+ {*}$net_ys] / [llength $net_ys]}]
      } else {
        lappend wide_xs [expr {[tcl::mathop::+ {*}$net_xs] / [llength $net_xs]}]
        lappend wide_ys [expr {[tcl::mathop::+ {*}$net_ys] / [llength $net_ys]}]
      }
    }
    if {![llength $xs]} {
      set xs $wide_xs
      set ys $wide_ys
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# A new flip-flop or clock gate on clk takes the leaf of the nearest flip-flop
# clocked by a leaf of the tree, and every scan enable the net of the nearest
# scan flip-flop.
set top_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $start_status [$inst getName]]} {
    lappend top_flops $inst
  }
}

proc nearest_flop {inst pin pattern} {
  global top_flops
  lassign [centre_of $inst] x y
  set best ""
  set best_distance 1e12
  foreach flop $top_flops {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match $pattern [$net getName]]} {
      continue
    }
    lassign [centre_of $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# The new scan enables hang on one buffer of their own at their centre, since
# 36 more pins on one leaf of the scan enable tree broke the slew limit
# (0.42 ns at SS against 0.32).
set enable_pins {}
foreach late $late_pins {
  lassign $late inst pin kind
  if {$kind eq "clock"} {
    set flop [nearest_flop $inst CLK clknet_leaf_*_clk]
    set net [[$flop findITerm CLK] getNet]
    [$inst findITerm $pin] connect $net
    puts "ECO: [$inst getName]/$pin on [$net getName]"
  } else {
    lappend enable_pins [$inst findITerm $pin]
  }
}
if {[llength $enable_pins]} {
  set xs [lmap iterm $enable_pins {lindex [centre_of [$iterm getInst]] 0}]
  set ys [lmap iterm $enable_pins {lindex [centre_of [$iterm getInst]] 1}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${prefix}scan_enable]
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  set flop [nearest_flop $buffer SE *]
  [$buffer findITerm A] connect [[$flop findITerm SE] getNet]
  set enable [odb::dbNet_create $block ${prefix}scan_enable_net]
  [$buffer findITerm Y] connect $enable
  foreach iterm $enable_pins {
    $iterm connect $enable
  }
  lappend new_insts $buffer
  puts "ECO: [llength $enable_pins] scan enables through [$buffer getName] from [[[$flop findITerm SE] getNet] getName]"
}

# GATED CLOCK
# The new clock gate drives its flip-flops through one clock buffer at their
# centre, as the tree builder left the other gates of the memory engine.
foreach inst $new_insts {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xs [lmap sink $sinks {lindex [centre_of [$sink getInst]] 0}]
  set ys [lmap sink $sinks {lindex [centre_of [$sink getInst]] 1}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] ${prefix}clkbuf]
  set leaf [odb::dbNet_create $block ${prefix}clknet]
  $leaf setSigType CLOCK
  $gated setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  puts "ECO: [$inst getName] drives [llength $sinks] flip-flops through [$buffer getName]"
}

# SCAN CHAIN
# The new flip-flops go into the chain of the nearest flip-flop of the top,
# just ahead of it, in a path from the chain's previous net.
set new_flops [lmap inst $new_insts {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set xs [lmap flop $new_flops {lindex [centre_of $flop] 0}]
set ys [lmap flop $new_flops {lindex [centre_of $flop] 1}]
set centre [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ${prefix}probe]
$centre setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set next_flop [nearest_flop $centre SI *]
odb::dbInst_destroy $centre
set chain_net [[$next_flop findITerm SI] getNet]
set driver [$chain_net getFirstOutput]
lassign [centre_of [expr {$driver ne "NULL" ? [$driver getInst] : $next_flop}]] x y
set order {}
set left $new_flops
while {[llength $left]} {
  set best 0
  set best_distance 1e12
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [centre_of [lindex $left $index]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set flop [lindex $left $best]
  lappend order $flop
  set left [lreplace $left $best $best]
  lassign [centre_of $flop] x y
}
set previous $chain_net
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
[$next_flop findITerm SI] disconnect
[$next_flop findITerm SI] connect $previous
puts "ECO: [llength $order] flip-flops into the chain ahead of [$next_flop getName]"

# LEGALIZE
# The start cells are locked, so only the new cells move.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement
foreach inst $new_insts {
  lassign [centre_of $inst] x y
  puts [format "ECO place %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]]
}
global_connect

# ROUTE THE CHANGE
# Every net with a new, rewired or removed pin loses its wires, so that the
# router connects it again. The rest keeps its wiring.
global_route -start_incremental
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $eco_rewires {
  lassign $entry name pin
  set net [[[find_inst $name] findITerm $pin] getNet]
  dict set touched [$net getName] $net
}
foreach flop [concat $order [list $next_flop]] {
  set net [[$flop findITerm SI] getNet]
  dict set touched [$net getName] $net
}
puts "ECO: [dict size $touched] nets to route"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/eco_change_drc.rpt -verbose 1 -droute_time_limit 3000

# CELLS AND ENDPOINTS OF THE CHANGE
# The repair rounds keep every start cell as it is, and hold the margin of the
# top's last round on the endpoints that the change made or moved.
set report [open $reports/eco_start_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    puts $report [$inst getName]
  }
}
close $report
set endpoints {}
foreach inst $new_insts {
  foreach pin {D SI ENA} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend endpoints "[$inst getName]/$pin"
    }
  }
}
foreach entry $eco_rewires {
  lassign $entry name pin
  lappend endpoints "[[find_inst $name] getName]/$pin"
}
lappend endpoints "[$next_flop getName]/SI"
set report [open $reports/eco_endpoints.txt w]
puts $report [join $endpoints \n]
close $report

# SAVE
hook wiring
check_antennas -report_file $reports/eco_change_antenna.rpt
write_db $out/$::env(ECO_RESULT).odb
write_def $out/$::env(ECO_RESULT).def
write_verilog $out/$::env(ECO_RESULT).v

# ROUTED TIMING
if {![hook extract $platform/rcx_patterns.rules]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $out/$::env(ECO_RESULT).spef
foreach corner $corners {
  read_spef -corner $corner $out/$::env(ECO_RESULT).spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
