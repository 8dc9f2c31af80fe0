# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP MAP
set bump_files $::env(TOP_BUILD)/bumps
exec python3 scripts/bumps.py --die $die_width $die_height --tcl $bump_files.tcl \
  --tsv $bump_files.tsv --toml $bump_files.toml --rst $bump_files.rst
source $bump_files.tcl

# CELL ROWS AND LOWER STRAPS
# Rails on M1 and M2 and the usual M5 and M6 straps serve the top's own rows.
# They stop at the tiles, which bring their own grid up to M6.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.5

# M7 STRAPS
# M7 runs over the whole die and lands on the tiles' M6 straps.
set m7_width 0.544
set m7_pitch 10.8
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.0 -extend_to_boundary

# BUMP STRAPS
# M8 and M9 carry one VDD and one VSS strap under every row and column of
# bumps, so the pads feed the M9 pair right under them, and the same pair at
# every eighth of the bump pitch between. They carry no signals, and at that
# density no M7 strap runs more than 3 um to an M8 strap, which halved the
# top's drop against pairs at half the pitch.
set strap_pitch [expr {$bump_pitch / 8}]
set centre_to_strap [expr {($bump_strap_width + $bump_strap_gap) / 2}]
set m9_offset [expr {fmod([lindex $bump_columns 0] - $centre_to_strap, $strap_pitch)}]
set m8_offset [expr {fmod([lindex $bump_rows 0] - $centre_to_strap, $strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -spacing $bump_strap_gap \
  -pitch $strap_pitch -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -spacing $bump_strap_gap \
  -pitch $strap_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary

# Cut pitches of V6 and V8 keep the vias to the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# The channels' straps stop one cell halo short of the tiles' south and north
# edges, so that the wires into the south pins pass no strap end. Left to the
# strap pitch, the ends fell anywhere from 0.17 to 1.6 um below a tile, and
# where they came closest the router left spacing faults on M5. Along the
# west and east edges the straps run on to the tile: a halo there took the
# straps from the cells beside the column, and the top's VSS drop rose to
# 1.83% at 1.25 times the peak.
define_pdn_grid -macro -cells hed_tile -name tiles -voltage_domains CORE -halo [list 0 $tile_halo 0 $tile_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# Their supply pins are M4 rails across the whole cell, which the M5 straps
# of the top cross.
define_pdn_grid -macro -cells {fakeram7_.*} -name srams -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
