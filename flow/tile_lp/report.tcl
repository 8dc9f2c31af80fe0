set reports $tile_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIMING
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/${stage}_hold_paths.txt
set setup_wns [sta::worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# CELLS
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match SDF* [$master getName]]} {
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]

source flow/tile/clock_report.tcl

# CHECKS
# Each check names what it found, and any finding fails the stage.
set findings {}

# A spare flip-flop's clock pin is tied low on purpose, so pins held at a constant are left out.
with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose }
set heading ""
foreach line [split [string trim $text] "\n"] {
    if {[string match "Warning:*" $line]} {
        set heading $line
        continue
    }
    set pins [get_pins -quiet [string trim $line]]
    if {[llength $pins] == 1 && [sta::pin_sim_logic_value $pins] in {0 1}} {
        continue
    }
    lappend findings "constraints: $heading [string trim $line]"
}

foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend findings "constraint matches nothing: $line"
    }
}

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend findings "illegal macro: [$inst getName] is unplaced or outside the die"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend findings "illegal macro: [$inst getName] is turned [$inst getOrient]"
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend findings "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend findings "supply $net: $message"
    }
}

# SUMMARY
set summary [open $reports/${stage}_summary.txt w]
puts $summary "setup_wns_ps [format %.1f $setup_wns]"
puts $summary "setup_tns_ps [format %.1f $setup_tns]"
puts $summary "hold_wns_ps [format %.1f $hold_wns]"
puts $summary "cells $cells"
puts $summary "scan_flops $flops"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $summary "die_um [format %.3f [expr {double([$die dx]) / $dbu}]] [format %.3f [expr {double([$die dy]) / $dbu}]]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_width * $core_height)}]]"
puts $summary "macros $macros"
foreach line [concat $clock_lines $stage_lines] {
    puts $summary $line
}
puts $summary "findings [llength $findings]"
foreach finding $findings {
    puts $summary "finding $finding"
}
close $summary
puts [read [open $reports/${stage}_summary.txt]]

if {[llength $findings]} {
    exit 1
}
