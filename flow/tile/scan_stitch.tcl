# SCAN CHAINS
# Four chains of equal length, one for each quarter of the tile from west to east. A chain climbs the western half
# of its quarter row by row and comes back down the eastern half, so it starts and ends at its pins on the south edge.
set block [ord::get_db_block]
set row_height 0.270
set dbu [$block getDefUnits]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

proc serpentine {flops direction} {
    global dbu row_height
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int([lindex $flop 1] / $dbu / $row_height)}] $flop
    }
    set order {}
    set flip 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
        lappend order {*}[lsort -integer -[expr {$flip ? "decreasing" : "increasing"}] -index 0 [dict get $rows $row]]
        set flip [expr {!$flip}]
    }
    return $order
}

proc pin_net {bterm name} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set released {}
for {set chain 0} {$chain < 4} {incr chain} {
    set quarter [lrange $flops [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
    set half [expr {[llength $quarter] / 2}]
    set order [concat \
        [serpentine [lrange $quarter 0 [expr {$half - 1}]] increasing] \
        [serpentine [lrange $quarter $half end] decreasing]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [pin_net $scan_in "scan_in\[$chain\]"]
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

    # Each chain ends in a buffer of its own, so that the last QN, which also feeds logic, drives no port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne "NULL"} {
        lappend released [[$scan_out getNet] getName]
        $scan_out disconnect
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    puts "scan chain $chain: [llength $order] flip-flops"
}

# Tie cells and buffers that fed the scan outputs and scan inputs now drive nothing.
lappend released scan_tie
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set drivers {}
    set readers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers} {
        continue
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend released [$input getName]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
