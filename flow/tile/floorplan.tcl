source flow/tile/setup.tcl

read_verilog $tile_dir/1_synth.v
link_design hed_tile
read_sdc constraints/hed_tile.func.sdc
source $rc_script
set_dont_use $dont_use

# OUTLINE
# The core holds the scan netlist at the starting utilization, so each flip-flop counts at the size of its scan twin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_(.*)$} [$master getName] -> edge drive flavour]} {
        set master [$db findMaster SDF${edge}x${drive}_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization $::env(TILE_UTILIZATION)
set aspect $::env(TILE_ASPECT)
set site_width 0.054
set row_height 0.270
set margin 1.08                                 ;# free band for pin access and the row ends

set core_width [expr {sqrt($cell_area / $utilization / $aspect)}]
set die_width [expr {round(($core_width + 2 * $margin) / $site_width) * $site_width}]
set die_height [expr {round($die_width * $aspect / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-6) * $row_height}]
set core_bottom [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set core_top [expr {$core_bottom + $core_height}]
set core_right [expr {$margin + $core_width}]
puts "scan cell area [format %.1f $cell_area] um2, die [format %.3f $die_width] x [format %.3f $die_height] um,\
      core [format %.3f $core_width] x [format %.3f $core_height] um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# PINS
# Bit k of the header enters and leaves at the same height, so the 512-bit path runs straight from west to east.
# The data bits alternate between M4 and M6, and a slot beside an M6 supply strap takes M4.
set strap_offset 0.513                          ;# M6 straps as pdn.tcl lays them: VDD, then VSS 0.384 um above
set strap_pitch 5.4
set strap_band 0.672
set slot_pitch [expr {$core_height / 528.0}]

proc under_strap {y} {
    global core_bottom strap_offset strap_pitch strap_band
    set phase [expr {fmod($y - $core_bottom - $strap_offset + $strap_pitch, $strap_pitch)}]
    expr {$phase < $strap_band + 0.1 || $phase > $strap_pitch - 0.1}
}

proc side_pin {port x slot} {
    global core_bottom slot_pitch
    set y [expr {$core_bottom + ($slot + 0.5) * $slot_pitch}]
    set layer [expr {$slot % 2 == 0 || [under_strap $y] ? "M4" : "M6"}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# west edge: header in
side_pin hdr_in_valid 0 15
for {set bit 0} {$bit < 512} {incr bit} {
    side_pin "hdr_in_data\[$bit\]" 0 [expr {16 + $bit}]
}

# east edge: header out, with the status bits below the data
side_pin hdr_out_valid $die_width 0
side_pin hdr_out_error $die_width 1
for {set bit 0} {$bit < 7} {incr bit} {
    side_pin "hdr_out_len\[$bit\]" $die_width [expr {2 + 2 * $bit}]
    side_pin "hdr_out_used\[$bit\]" $die_width [expr {3 + 2 * $bit}]
}
for {set bit 0} {$bit < 512} {incr bit} {
    side_pin "hdr_out_data\[$bit\]" $die_width [expr {16 + $bit}]
}

# south edge: program on the west half, clock and control in the middle, maps to the east, and each scan
# chain's ports under the quarter of the tile that the chain covers
proc south_pins {ports from to} {
    global margin core_width
    set count [llength $ports]
    set slot 0
    foreach port $ports {
        set x [expr {$margin + $core_width * ($from + ($to - $from) * ($slot + 0.5) / $count)}]
        place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
        incr slot
    }
}

set program_ports {}
for {set bit 0} {$bit < 256} {incr bit} {
    lappend program_ports "prog_data\[$bit\]"
}
south_pins $program_ports 0.02 0.46
south_pins {rst_n clk scan_en} 0.48 0.52
set map_ports [list lmap_valid]
for {set bit 0} {$bit < 11} {incr bit} { lappend map_ports "lmap_addr\[$bit\]" }
for {set bit 0} {$bit < 39} {incr bit} { lappend map_ports "lmap_data\[$bit\]" }
lappend map_ports qmap_valid
for {set bit 0} {$bit < 6} {incr bit} { lappend map_ports "qmap_addr\[$bit\]" }
for {set bit 0} {$bit < 28} {incr bit} { lappend map_ports "qmap_data\[$bit\]" }
south_pins $map_ports 0.54 0.98
for {set chain 0} {$chain < 4} {incr chain} {
    set centre [expr {($chain + 0.5) / 4.0}]
    south_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$centre - 0.01}] [expr {$centre + 0.01}]
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
write_db $tile_dir/2_1_floorplan.odb

source flow/tile/scan_swap.tcl
write_db $tile_dir/2_2_scan.odb

source flow/tile/pdn.tcl
write_db $tile_dir/2_floorplan.odb
write_def $tile_dir/2_floorplan.def
