source flow/tile_lp/setup.tcl

# The final layout's views by default. TILE_VIEW_STAGE and TILE_VIEW_DIR give another stage's, in another folder
# with its clock report beside them.
set view_stage [expr {[info exists ::env(TILE_VIEW_STAGE)] ? $::env(TILE_VIEW_STAGE) : "6_final"}]
set view_dir [expr {[info exists ::env(TILE_VIEW_DIR)] ? $::env(TILE_VIEW_DIR) : "$tile_dir/views"}]
set clock_file [expr {[info exists ::env(TILE_VIEW_DIR)] ? "$view_dir/views_clock_$corner.txt" \
    : "$tile_dir/reports/views_clock_$corner.txt"}]

read_db $tile_dir/$view_stage.odb
set ::clock_tree_built 1
read_sdc $view_dir/hed_tile.views.sdc
set_propagated_clock [all_clocks]
source $rc_script

# PARASITICS
# The kit has one set of extraction rules, so every corner's file holds the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/hed_tile_$corner.spef
read_spef $view_dir/hed_tile_$corner.spef

# TIMING VIEW
# One corner a session, so that every arc of this view comes from this corner's libraries.
write_timing_model -library_name hed_tile_$corner -cell_name hed_tile $view_dir/hed_tile_$corner.lib

# CLOCK AT THIS CORNER
source flow/tile/clock_report.tcl
set report [open $clock_file w]
puts $report [join $clock_lines "\n"]
close $report
puts [join $clock_lines "\n"]

# PHYSICAL VIEW AND NETLIST
# Every signal and grid layer is closed over the die, so the top routes across the tile on M7 and above only.
# The supply pins are the M6 straps.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/hed_tile.lef
    set physical {}
    foreach master [[ord::get_db] getLibs] {
        foreach cell [$master getMasters] {
            if {[$cell getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$cell getName]
            }
        }
    }
    write_verilog -remove_cells $physical $view_dir/hed_tile.v
}
