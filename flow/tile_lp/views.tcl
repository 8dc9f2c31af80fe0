source flow/tile_lp/setup.tcl

read_db $tile_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $tile_dir/views/hed_tile.views.sdc
set_propagated_clock [all_clocks]
source $rc_script

# PARASITICS
# The kit has one set of extraction rules, so every corner's file holds the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $tile_dir/views/hed_tile_$corner.spef
read_spef $tile_dir/views/hed_tile_$corner.spef

# TIMING VIEW
# One corner a session, so that every arc of this view comes from this corner's libraries.
write_timing_model -library_name hed_tile_$corner -cell_name hed_tile $tile_dir/views/hed_tile_$corner.lib

# CLOCK AT THIS CORNER
source flow/tile/clock_report.tcl
set report [open $tile_dir/reports/views_clock_$corner.txt w]
puts $report [join $clock_lines "\n"]
close $report
puts [join $clock_lines "\n"]

# PHYSICAL VIEW AND NETLIST
# Every signal and grid layer is closed over the die, so the top routes across the tile on M7 and above only.
# The supply pins are the M6 straps.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $tile_dir/views/hed_tile.lef
    set physical {}
    foreach master [[ord::get_db] getLibs] {
        foreach cell [$master getMasters] {
            if {[$cell getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$cell getName]
            }
        }
    }
    write_verilog -remove_cells $physical $tile_dir/views/hed_tile.v
}
