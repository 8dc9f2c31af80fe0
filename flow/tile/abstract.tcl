source flow/tile/setup.tcl

read_db $tile_dir/3_place.odb
read_sdc $tile_dir/views/hed_tile.views.sdc
source $rc_script
estimate_parasitics -placement

# TIMING VIEW
# One corner a session, so that every arc of this view comes from this corner's libraries.
write_timing_model -library_name hed_tile_$corner -cell_name hed_tile $tile_dir/views/hed_tile_$corner.lib

# PHYSICAL VIEW
# Every signal and grid layer is closed over the core, so the top routes across the tile on M7 and above only.
# The obstructions live in this session alone and are not written back.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach name {M1 M2 M3 M4 M5 M6} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
    write_abstract_lef -bloat_occupied_layers $tile_dir/views/hed_tile.lef
}
