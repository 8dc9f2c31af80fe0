# GATE CELLS
# The RTL instantiates ICGx1 RVT gates. Every gate becomes an LVT ICGx2 of the same function, which takes 10 ps
# less to its output and needs 12 ps less setup on its enable at SS.
set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster ICGx2_ASAP7_75t_L]
set copy_master [$db findMaster ICGx4_ASAP7_75t_SL]

foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# PORT-ENABLED GATES
# hdr_in_valid enables the gates of the header and program port registers. Its outside delay counts from the mean
# register arrival, while a gate's clock comes earlier by the gate and the tree below it: one gate over the 512
# header registers along the west edge missed its enable setup by 100 ps. Each such gate is copied, one SLVT copy
# for every group of neighbouring registers, and a copy drives its group with no tree between.
set sinks_per_copy $::env(TILE_GATE_SINKS)
set copy_nets {}
set copies {}

proc split_gate {name} {
    global block copy_master sinks_per_copy copy_nets copies
    set gate [$block findInst $name]
    set gated [[$gate findITerm GCLK] getNet]

    # registers in order along the longer side of their spread
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]

    set total [llength $sinks]
    set count [expr {max(1, round(double($total) / $sinks_per_copy))}]
    for {set copy 0} {$copy < $count} {incr copy} {
        set group [lrange $sinks [expr {$copy * $total / $count}] [expr {($copy + 1) * $total / $count - 1}]]
        if {$copy == 0} {
            set instance $gate
            $instance swapMaster $copy_master
            set net $gated
        } else {
            set instance [odb::dbInst_create $block $copy_master "${name}_$copy"]
            foreach pin {CLK ENA SE} {
                [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$copy"]
            [$instance findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        $instance setLocation $x $y
        $instance setPlacementStatus PLACED
        lappend copy_nets [$net getName]
        lappend copies [$instance getName]
    }
    puts "$name: $count copies of about $sinks_per_copy registers"
}

split_gate u_header_gate.u_cell
split_gate u_program_gate.u_cell
global_connect
detailed_placement
