source flow/common.tcl
set_thread_count 4

set tile_dir $::env(TILE_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
# CORNERS names several corners for one session (repair at SS and FF); otherwise CORNER alone is read.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach name $corners {
        foreach file [corner_libs $name] {
            read_liberty -corner $name $file
        }
    }
} else {
    set corners [list $corner]
    foreach file [corner_libs $corner] {
        read_liberty $file
    }
}
