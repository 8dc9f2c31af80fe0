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
# lie on the left edge of the cell, face the tiles. The dispatch register,
# which drives every tile, takes the program from the microcode store's read
# pins, so those pins are set at mid-height. The label map stands below the
# store with its address pins at its top edge, close to the middle as well,
# and the QoS map above it.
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

# The stack stands as far west as the store, the widest of the three,
# allows. The gap to the column then comes to 26.7 um. It holds the hold
# buffers of the SRAM inputs, and every net to the west pins of tiles 2 to 4
# passes through it, because the tiles take M1 to M6 and the SRAMs M1 to M4.
# The SRAMs' pins lie 0.012 um inside their edge on a 0.048 um step, as the
# M4 and M5 tracks do, so the pin edge of the stack stands 0.024 um past a
# multiple of 0.048 um and each SRAM's y on a multiple of it.
set ucode_width [ord::dbu_to_microns [[$ucode getMaster] getWidth]]
set track_step 0.048
set stack_east [expr {[ceil_to [expr {$ucode_width - 0.024}] $track_step] + 0.024}]

set read_pins {}
foreach mterm [[$ucode getMaster] getMTerms] {
  if {[string match rd_out* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend read_pins [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set read_height [expr {([tcl::mathfunc::min {*}$read_pins] + [tcl::mathfunc::max {*}$read_pins]) / 2}]

set ucode_y [floor_to [expr {$die_height / 2 - $read_height}] $track_step]
set label_y [floor_to [expr {$ucode_y - $sram_spacing - [height_of $label]}] $track_step]
set qos_y [ceil_to [expr {$ucode_y + [height_of $ucode] + $sram_spacing}] $track_step]

foreach {sram y} [list $label $label_y $ucode $ucode_y $qos $qos_y] {
  set width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
  set x [expr {$stack_east - $width}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY -exact
  $sram setPlacementStatus FIRM
}

