source flow/common.tcl
set_thread_count 4

set tile_dir $::env(TILE_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach file [corner_libs $corner] {
    read_liberty $file
}
