# SCAN CHAINS
# The top's own flip-flops form four chains of equal length on scan_in[35:32]
# and scan_out[35:32]. Each chain takes a quarter of the flip-flops from west to
# east, climbs the western half of it and comes back down the eastern half, so
# it starts and ends near its pins on the south edge.
set block [ord::get_db_block]
set first_port 32

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

proc pin_net {bterm name} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set released {}
for {set chain 0} {$chain < 4} {incr chain} {
  set quarter [lrange $flops [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
  set half [expr {[llength $quarter] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $quarter 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $quarter $half end]]]

  # A chain may not end on the first stage of a synchronizer, whose output
  # must feed the second stage alone.
  if {[string match *first_stage* [[lindex $order end 2] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set port [expr {$first_port + $chain}]
  set previous [pin_net [$block findBTerm "scan_in\[$port\]"] "scan_in\[$port\]"]
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }

  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {[$scan_out getNet] ne "NULL"} {
    lappend released [[$scan_out getNet] getName]
    $scan_out disconnect
  }
  $scan_out connect $previous
  puts "scan chain $port: [llength $order] flip-flops"
}

# RELEASED DRIVERS
# The tie cells that held the scan outputs low and the scan inputs of the
# flip-flops now drive nothing.
lappend released scan_tie
foreach name $released {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
