source flow/top/setup.tcl
source flow/tile/scan_swap.tcl

# SIZES
set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set tile_master [[ord::get_db] findMaster hed_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

proc floor_to {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc ceil_to {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Every tile stands where the top's tracks meet its pins: on a 0.192 um step
# in y, where the M4 and M6 tracks repeat, and a 0.048 um step in x for the M5
# tracks of the south pins. The router finds no access to a pin off its
# track. Channels may not be wider than 12 um, so the tile pitch is rounded
# down to that step and every channel comes out a little under 12 um.
set pin_step_y 0.192
set pin_step_x 0.048
set channel_limit 12.0
set tile_pitch [floor_to [expr {$tile_height + $channel_limit}] $pin_step_y]
set first_channel [floor_to $channel_limit $pin_step_y]
set channel [expr {$tile_pitch - $tile_height}]

# The west spine is wider than the plan's 45 um: at 45 um the 11.7 um gap
# beside the SRAM stack asked for up to 151% of its tracks after repair, and
# the route ended with 4,788 violations there.
set west_spine [ceil_to 60.0 $pin_step_x]
set east_spine [ceil_to 20.0 $site_width]
set tile_halo [expr {4 * $row_height}]

# A halo's width of rows above the top tile keeps it off the die edge.
set die_width [ceil_to [expr {$west_spine + $tile_width + $east_spine}] $site_width]
set die_height [ceil_to [expr {$first_channel + 7 * $tile_pitch + $tile_height + $tile_halo}] $row_height]

puts [format "Tile %.3f x %.3f um, pitch %.3f um, channel %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $tile_pitch $channel $die_width $die_height]

# DIE AND ROWS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
source flow/top/macros.tcl

# KEEP-OUTS AND TAPS
# Every macro keeps a halo of four rows free of cells, so that the wires into
# the tiles' south pins and the SRAM pins have room. The halo lies inside the
# channels, which keep their width.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# GRID AND PINS
# The grid comes first, so that no pin is placed under a strap of its layer,
# where the router could not reach it.
source flow/top/grid.tcl
source flow/top/pins.tcl

# SAVE
write_db $::env(TOP_BUILD)/2_floorplan.odb
write_def $::env(TOP_BUILD)/2_floorplan.def
