# POWER RECOVERY ON THE ROUTED TILE
# The routed tile on its extracted wires, with the functional constraints and the shorter input budgets of its
# repairs. Cells whose worst setup slack lies above a threshold take the cell of the next higher threshold voltage
# with the same size and footprint (SLVT to LVT, then LVT to regular), so no wire changes. Registers go too: a
# regular-threshold scan flip-flop takes about 8% less energy at its clock pin than an LVT one at SS. Cells of the
# clock network, spares and every cell on a path from an input port or to an output port stay as they are, so that
# the timing views that the top closes on keep their port arcs. The threshold steps down as TILE_RECOVERY_STEPS
# gives, in groups of TILE_RECOVERY_GROUP cells with the most slack first. A group is taken back whole if the worst
# setup slack inside the tile falls below the lower of its start and TILE_RECOVERY_SETUP_FLOOR, or the worst hold
# slack below the lower of its start and TILE_RECOVERY_HOLD_FLOOR (ps).
source flow/tile_lp/setup.tcl

read_db $tile_dir/5_route.odb
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc constraints/hed_tile.func.sdc }
source flow/tile_lp/port_margin.tcl
puts $sdc_messages
set_propagated_clock [all_clocks]
source $rc_script
read_spef $tile_dir/5_route.spef
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK NETWORK
# Every cell that a clock's source reaches before a register's clock pin, such as a delay buffer in front of a clock
# gate, keeps its cell: a copy of the program port's gate sat behind a plain buffer, which the names alone did not
# show, and taking its regular-threshold cell moved the tile's input ports' clock by 7 ps.
set clock_cells {}
foreach clock [all_clocks] {
    foreach cell [get_fanout -from [get_property $clock sources] -only_cells] {
        if {![regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]]} {
            dict set clock_cells [get_full_name $cell] 1
        }
    }
}
puts "recovery: [dict size $clock_cells] cells on the clock network kept"

# PORT PATHS
set port_cells {}
set inputs [get_ports -quiet {hdr_in_valid hdr_in_data[*] prog_data[*] lmap_data[*] qmap_data[*] rst_n scan_in[*]}]
foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
# TILE_RECOVERY_KEEP_PORTS=0 lets the port paths' cells go too, which the check at the end must then refuse.
if {[info exists ::env(TILE_RECOVERY_KEEP_PORTS)] && !$::env(TILE_RECOVERY_KEEP_PORTS)} {
    set port_cells {}
}
puts "recovery: [dict size $port_cells] cells on paths from input ports or to output ports kept"

# The tile's worst slacks with the port paths, which the recovery must keep within 0.5 ps.
set port_setup_start [sta::worst_slack -max]
set port_hold_start [sta::worst_slack -min]

# The worst setup slack inside the tile leaves the port paths out: they keep their cells, and their slack under the
# shorter budgets is reported at the end.
set_false_path -from $inputs
set_false_path -to [all_outputs]

proc swap_candidates {from to threshold} {
    global db block port_cells clock_cells
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_$from [$master getName]]
            || [regexp {^(DECAP|FILL|TAP|ICG)} [$master getName]] || [regexp {^(clkbuf|spare_)|clock} $name]} {
            continue
        }
        # The timer's names drop the escapes of the database's.
        set cell [get_cells $name]
        if {[dict exists $port_cells [get_full_name $cell]] || [dict exists $clock_cells [get_full_name $cell]]} {
            continue
        }
        set other [$db findMaster [regsub _ASAP7_75t_$from\$ [$master getName] _ASAP7_75t_$to]]
        if {$other eq "NULL"} {
            continue
        }
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects $cell] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
        if {$slack < 1e9 && $slack > $threshold} {
            lappend found [list $slack $inst $other $master]
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}

set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
set setup_floor [expr {min($setup_start, $::env(TILE_RECOVERY_SETUP_FLOOR))}]
set hold_floor [expr {min($hold_start, $::env(TILE_RECOVERY_HOLD_FLOOR))}]
puts [format "recovery: inside the tile setup %.1f ps and hold %.1f ps at the start, floors %.1f and %.1f ps" \
    $setup_start $hold_start $setup_floor $hold_floor]
set group_size $::env(TILE_RECOVERY_GROUP)
foreach {from to} {SL L L R} {
    set swapped 0
    foreach threshold $::env(TILE_RECOVERY_STEPS) {
        set kept 0
        set undone 0
        set cells [swap_candidates $from $to $threshold]
        for {set first 0} {$first < [llength $cells]} {incr first $group_size} {
            set group [lrange $cells $first [expr {$first + $group_size - 1}]]
            foreach cell $group {
                [lindex $cell 1] swapMaster [lindex $cell 2]
            }
            if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor} {
                foreach cell $group {
                    [lindex $cell 1] swapMaster [lindex $cell 3]
                }
                incr undone [llength $group]
            } else {
                incr kept [llength $group]
            }
        }
        incr swapped $kept
        puts [format "recovery: %s to %s above %s ps, %d cells swapped and %d taken back, setup %.1f ps, hold %.1f ps" \
            $from $to $threshold $kept $undone [sta::worst_slack -max] [sta::worst_slack -min]]
    }
    puts "recovery: $swapped cells from $from to $to in all"
}
unset_path_exceptions -from $inputs
unset_path_exceptions -to [all_outputs]
set port_setup_end [sta::worst_slack -max]
set port_hold_end [sta::worst_slack -min]
puts [format "recovery: with the port paths setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    $port_setup_start $port_setup_end $port_hold_start $port_hold_end]
if {$port_setup_end < $port_setup_start - 0.5 || $port_hold_end < $port_hold_start - 0.5} {
    puts "recovery: the swap cost the port paths more than 0.5 ps"
    exit 1
}

# SAVE
# Only masters changed, so the routed wires and their extraction stand.
write_db $tile_dir/6_final.odb
write_def $tile_dir/6_final.def
write_verilog $tile_dir/6_final.v
file copy -force $tile_dir/5_route.spef $tile_dir/6_final.spef
# The copy keeps the source's date, which would leave the stage older than its stamp and redo it on every call.
file mtime $tile_dir/6_final.spef [clock seconds]

set stage recover
set stage_lines {}
source flow/tile_lp/report.tcl
