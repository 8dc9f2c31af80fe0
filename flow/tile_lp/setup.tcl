source flow/common.tcl
set_thread_count 4

set tile_dir $::env(TILE_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
# Regular-threshold cells join LVT and SLVT at every corner, so that repairs can take them where paths have slack.
set flavours {LVT SLVT RVT}

proc lp_corner_libs {corner} {
    global lib_dir flavours
    set files {}
    foreach flavour $flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    }
    return $files
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach name $corners {
        foreach file [lp_corner_libs $name] {
            read_liberty -corner $name $file
        }
    }
} else {
    set corners [list $corner]
    foreach file [lp_corner_libs $corner] {
        read_liberty $file
    }
}

# CELLS KEPT OUT
# As at release 1.1, but regular-threshold cells are free for repairs, and the hold cells with them.
set lp_dont_use {}
foreach pattern $dont_use {
    if {$pattern ne "*_ASAP7_75t_R"} {
        lappend lp_dont_use $pattern
    }
}

# TOOL HOOKS
# What only one router offers stands in a file of its own, named by LP_HOOKS. A hook that is missing leaves the
# caller to run the plain commands.
if {[info exists ::env(LP_HOOKS)] && $::env(LP_HOOKS) ne ""} {
    source $::env(LP_HOOKS)
}

proc hook {name args} {
    if {[info procs hook_$name] eq ""} {
        return 0
    }
    hook_$name {*}$args
    return 1
}

# WORKLOAD
# Placement and repairs price the power of the workload's window of full issue, from the testbench's dump of the
# tile's ports.
proc workload_power {} {
    if {[info exists ::env(TILE_POWER_VCD)] && $::env(TILE_POWER_VCD) ne ""} {
        hook workload_power $::env(TILE_POWER_VCD) $::env(TILE_POWER_SCOPE) $::env(TILE_AREA_PER_POWER)
    }
}
