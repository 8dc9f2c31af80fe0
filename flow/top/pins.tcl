# PIN WINDOWS
# The header input, the clock, the resets and the AXI port sit on the west
# edge beside the label map, whose narrow cell leaves the widest strip of the
# spine for the input registers. The header output sits on the east edge at
# mid-height and the scan ports on the south edge. Signal pins use the layers
# up to M7.
set label_box [$label getBBox]
set west_bottom [ord::dbu_to_microns [$label_box yMin]]
set west_top [ord::dbu_to_microns [$label_box yMax]]
set middle [expr {$die_height / 2}]
set east_window 200.0

set west_ports [get_ports {hdr_in_* clk rst_n axi_rst_n s_axi_* axi_phase}]
set east_ports [get_ports hdr_out_*]
set south_ports [get_ports scan_*]

set_io_pin_constraint -pin_names $west_ports \
  -region [format "left:%.3f-%.3f" $west_bottom $west_top]
set_io_pin_constraint -pin_names $east_ports \
  -region [format "right:%.3f-%.3f" [expr {$middle - $east_window / 2}] [expr {$middle + $east_window / 2}]]
set_io_pin_constraint -pin_names $south_ports -region bottom:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
