source flow/common.tcl
set_thread_count 4

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set started [clock milliseconds]

# LIBRARIES
# The SRAMs have one typical view, which serves every corner under the constraints' derate.
# A layout with regular-threshold logic names that flavour in EXTRA_FLAVOURS.
if {[info exists ::env(EXTRA_FLAVOURS)]} {
    set flavours [concat $flavours $::env(EXTRA_FLAVOURS)]
}
foreach file [lsort -unique [corner_libs $corner]] {
    read_liberty $file
}
foreach file $::env(FLAT_MACRO_LIBS) {
    read_liberty $file
}

# NETLISTS
# Without LEF the design links from Liberty alone, so fillers, decaps and taps become empty boxes.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design -hier hed_top

set tiles [lmap cell [get_cells -filter "ref_name == hed_tile" *] { get_full_name $cell }]
if {![llength $tiles]} {
    error "no hed_tile instance in $::env(FLAT_TOP_NETLIST)"
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# A driver whose net has no load is missing from the SPEF by design, so only drivers with loads count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(FLAT_SDC) }
puts $sdc_messages
set_propagated_clock [all_clocks]
set loaded [clock milliseconds]

# PATHS BY BOUNDARY
# Each group is searched on its own, so that a path across a boundary is found even where another path ends at
# the same pin with less slack. The top's side holds its own cells, the SRAMs and its ports.
foreach tile $tiles {
    set cells_of($tile) [get_cells $tile/*]
}
set tile_cells [concat {*}[lmap tile $tiles { set cells_of($tile) }]]
set top_cells [get_cells -filter "ref_name != hed_tile" *]
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
set groups {tile top_to_tile tile_to_top tile_to_tile top}

proc search {side {from {}} {to {}}} {
    set limits {}
    if {[llength $from]} {
        lappend limits -from $from
    }
    if {[llength $to]} {
        lappend limits -to $to
    }
    lmap end [find_timing_paths -path_delay $side {*}$limits -group_path_count 100000000 -endpoint_path_count 1] {
        list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]
    }
}

foreach {check side} {setup max hold min} {
    set ends($check,all) [search $side]
    foreach group $groups {
        set ends($check,$group) {}
    }
    foreach tile $tiles {
        set ends($check,$tile) [search $side $cells_of($tile) $cells_of($tile)]
        lappend ends($check,tile) {*}$ends($check,$tile)
        set others [concat {*}[lmap other $tiles { if {$other eq $tile} continue; set cells_of($other) }]]
        lappend ends($check,tile_to_tile) {*}[search $side $cells_of($tile) $others]
    }
    set ends($check,top_to_tile) [search $side $top_starts $tile_cells]
    set ends($check,tile_to_top) [search $side $tile_cells $top_ends]
    set ends($check,top) [search $side $top_starts $top_ends]
}
set searched [clock milliseconds]

# SUMMARY
# Slacks are in ps. A group that no path falls into has no worst slack.
proc figures {ends} {
    if {![llength $ends]} {
        return "wns_ps none tns_ps 0.0 failing 0 endpoints 0"
    }
    set tns 0.0
    set failing 0
    foreach end $ends {
        set slack [lindex $end 0]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    set worst [lindex [lsort -real -index 0 $ends] 0 0]
    format "wns_ps %.1f tns_ps %.1f failing %d endpoints %d" $worst $tns $failing [llength $ends]
}

set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "sdc $::env(FLAT_SDC)"
puts $summary "top_netlist $::env(FLAT_TOP_NETLIST)"
puts $summary "top_spef $::env(FLAT_TOP_SPEF)"
puts $summary "tile_netlist $::env(FLAT_TILE_NETLIST)"
puts $summary "tile_spef $::env(FLAT_TILE_SPEF)"
puts $summary "tiles [llength $tiles] [join $tiles ,]"
puts $summary "unannotated_drivers [llength $unannotated] [join [lrange $unannotated 0 9] ,]"
# The constraints set the port budgets against the register nearest the mean clock arrival. Here the tiles'
# registers count in that mean too, unlike at the top alone, so the reference is written down beside the figures.
foreach clock [all_clocks] {
    set reference [lindex [at_mean_arrival [get_name $clock]] end]
    puts $summary [format "reference %s %s mean_arrival_ps %.1f" [get_name $clock] [get_full_name $reference] \
        [mean_clock_arrival [get_name $clock]]]
}
foreach check {setup hold} {
    foreach group [concat all $groups $tiles] {
        puts $summary "$check $group [figures $ends($check,$group)]"
    }
}
foreach check {setup hold} {
    foreach group $groups {
        if {[llength $ends($check,$group)]} {
            lassign [lindex [lsort -real -index 0 $ends($check,$group)] 0] slack start finish
            puts $summary [format "worst %s %s %.1f %s %s" $check $group $slack [get_full_name $start] \
                [get_full_name $finish]]
        }
    }
}

# PATH REPORTS
# The twenty worst endpoints of each group in a table, and the three worst paths of each group in full.
foreach {check side} {setup max hold min} {
    set table [open $out/ends_$check.txt w]
    set report $out/paths_$check.txt
    close [open $report w]
    foreach group $groups {
        set worst [lrange [lsort -real -index 0 $ends($check,$group)] 0 19]
        foreach end $worst {
            lassign $end slack start finish
            puts $table [format "%-12s %9.1f  %s  %s" $group $slack [get_full_name $start] [get_full_name $finish]]
        }
        foreach end [lrange $worst 0 2] {
            lassign $end slack start finish
            report_checks -path_delay $side -from $start -to $finish -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $report
        }
    }
    close $table
}

# RUN
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status
puts $summary [format "seconds_load %.1f" [expr {($loaded - $started) / 1000.0}]]
puts $summary [format "seconds_search %.1f" [expr {($searched - $loaded) / 1000.0}]]
puts $summary [format "seconds_total %.1f" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts $summary [format "peak_memory_mb %.0f" [expr {$peak_kb / 1024.0}]]
puts $summary "end"
close $summary

set channel [open $out/summary.txt]
puts [read $channel]
close $channel
