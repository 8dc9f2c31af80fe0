# CLOCK ARRIVALS
# Once the tree is built: for each corner the mean arrival at the registers, the widest offset from it, the widest
# among registers next to ports, and the slowest clock edge at a register.
set clock_lines {}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set port_registers {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} {
            lappend inputs $port
        }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        dict set port_registers [get_full_name [get_property $pin instance]] 1
    }
    dict for {name pins} [::clock_arrival::sinks clk] {
        set mean [::clock_arrival::mean $pins]
        set widest 0.0
        set widest_port 0.0
        dict for {pin latency} $pins {
            set offset [expr {abs($latency - $mean)}]
            set widest [expr {max($widest, $offset)}]
            if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
                set widest_port [expr {max($widest_port, $offset)}]
            }
        }
        lappend clock_lines "clock_mean_ps_$name [format %.1f $mean]" \
            "clock_offset_ps_$name [format %.1f $widest]" "port_offset_ps_$name [format %.1f $widest_port]"
    }
    set slowest 0.0
    foreach pin [all_registers -clock_pins] {
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
    }
    lappend clock_lines "clock_slew_ps [format %.1f $slowest]"
}
