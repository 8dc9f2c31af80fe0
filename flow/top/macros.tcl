# TILE COLUMN
# The tiles stand in one R0 column, tile 0 at the bottom.
proc instance_index {inst} {
  regexp {(\d+)\D*$} [$inst getName] -> index
  return $index
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hed_tile"} { lappend tiles $inst }
}
set tiles [lsort -command {apply {{a b} {expr {[instance_index $a] - [instance_index $b]}}}} $tiles]
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}

foreach tile $tiles {
  set y [expr {$first_channel + [instance_index $tile] * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $west_spine $y] -orientation R0 -exact
  $tile setPlacementStatus FIRM
}

# SRAM STACK
# The three SRAMs stand in the west spine, mirrored so that their pins, which
# lie on the left edge of the cell, face the tiles. The gap to the column
# leaves room for the hold buffers on their inputs. The dispatch register,
# which drives every tile, takes the program from the microcode store's read
# pins, so those pins are set at mid-height. The label map stands below the
# store with its address pins at its top edge, close to the middle as well,
# and the QoS map above it.
set sram_gap [ceil_to 6.48 $site_width]
set sram_spacing [expr {8 * $row_height}]

proc sram_of {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} { return $inst }
  }
  error "no instance of $name"
}
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

set ucode [sram_of $block fakeram7_256x256]
set label [sram_of $block fakeram7_2048x39]
set qos [sram_of $block fakeram7_64x28]

set read_pins {}
foreach mterm [[$ucode getMaster] getMTerms] {
  if {[string match rd_out* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend read_pins [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set read_height [expr {([tcl::mathfunc::min {*}$read_pins] + [tcl::mathfunc::max {*}$read_pins]) / 2}]

set ucode_y [floor_to [expr {$die_height / 2 - $read_height}] $row_height]
set label_y [floor_to [expr {$ucode_y - $sram_spacing - [height_of $label]}] $row_height]
set qos_y [ceil_to [expr {$ucode_y + [height_of $ucode] + $sram_spacing}] $row_height]

foreach {sram y} [list $label $label_y $ucode $ucode_y $qos $qos_y] {
  set width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
  set x [floor_to [expr {$west_spine - $sram_gap - $width}] $site_width]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY -exact
  $sram setPlacementStatus FIRM
}
