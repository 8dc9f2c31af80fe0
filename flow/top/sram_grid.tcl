# QOS MAP STRAPS
# The QoS map is 6 um tall, so the top's grid crosses it with one M6 strap of
# each net and gives each of its M4 rails an M5 via only every 2.16 um. Its
# own straps sit halfway between the top's on M5, M6 and M7, and its M7 lands
# on the M8 straps over the macro. They go in at the start of routing, after
# the clock tree, because the placer's routing estimate reads every strap: in
# the floorplan they moved the whole placement, and setup after routing missed
# by 125 ps or more.
set_voltage_domain -name CORE -power VDD -ground VSS

proc qos_offset {top_centre step x_min pitch} {
  set offset [expr {fmod($top_centre + $step - $x_min, $pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $pitch}] }
  return $offset
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} { set qos_box [$inst getBBox] }
}
set qos_x [ord::dbu_to_microns [$qos_box xMin]]
set qos_y [ord::dbu_to_microns [$qos_box yMin]]

define_pdn_grid -macro -cells fakeram7_64x28 -name qos_map -voltage_domains CORE
add_pdn_stripe -grid qos_map -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 \
  -offset [qos_offset 0.5 -0.54 $qos_x 2.16]
add_pdn_stripe -grid qos_map -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 \
  -offset [qos_offset 0.5 -1.08 $qos_y 4.32]
add_pdn_stripe -grid qos_map -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 \
  -offset [qos_offset 2.0 -2.7 $qos_x 10.8]
add_pdn_connect -grid qos_map -layers {M4 M5}
add_pdn_connect -grid qos_map -layers {M5 M6}
add_pdn_connect -grid qos_map -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid qos_map -layers {M7 M8}
pdngen
