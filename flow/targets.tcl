source flow/common.tcl
set_thread_count 4

# LIBRARIES AT SS
# TARGETS_LIBS adds the macros' views at the top.
# A layout with regular-threshold logic names that flavour in EXTRA_FLAVOURS.
if {[info exists ::env(EXTRA_FLAVOURS)]} {
    set flavours [concat $flavours $::env(EXTRA_FLAVOURS)]
}
foreach file [concat [lsort -unique [corner_libs SS]] $::env(TARGETS_LIBS)] {
    read_liberty $file
}

# ROUTED DATABASE
read_db $::env(TARGETS_DB)
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TARGETS_SPEF)

# CLOCK ARRIVALS
# Every rising-edge register and macro clock pin of each clock, with its early and late arrival in ps. The
# constraints come without a driving cell, so each level's arrivals count from an ideal edge at its clock pin.
# The register list follows the wires, so it also gives clk the registers behind the divider. Each pin is kept
# under the clocks that the timer propagates to it. The timer takes the SRAMs for plain registers, so blocks are
# told apart by their masters in the database.
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [$inst getName] [[$inst getMaster] getName]
    }
}

set rows [list [join [list source SS $::env(TARGETS_DB) $::env(TARGETS_SPEF) $::env(TARGETS_SDC)] "\t"]]
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    lappend rows [join [list clock $name [get_property $clock period] [join $sources " "]] "\t"]

    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {$name ni [lmap reaching [get_property $pin clocks] { get_name $reaching }]} {
            continue
        }
        set cell [get_full_name [get_property $pin instance]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[dict exists $blocks $cell]} {
            lappend rows [join [list macro $name [dict get $blocks $cell] [get_full_name $pin] $early $late] "\t"]
        } else {
            lappend rows [join [list register $name [get_full_name $pin] $early $late] "\t"]
        }
    }
}

# A failed session leaves no file, so the report counts its lines as not measured.
set out [open $::env(TARGETS_OUT).part w]
puts $out [join $rows "\n"]
close $out
file rename -force $::env(TARGETS_OUT).part $::env(TARGETS_OUT)
puts "[expr {[llength $rows] - 1}] rows in $::env(TARGETS_OUT)"
