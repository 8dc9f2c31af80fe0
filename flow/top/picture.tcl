source flow/common.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The die is six times as tall as it is wide, and at this scale a cell is
# smaller than a pixel, so the cells are shown by their density over the
# tiles, the SRAMs and the M7 straps of the grid.
set shown {{Heat Maps/Placement Density} true}
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 200 {*}$hidden -display_option $shown $::env(PICTURE_PNG)
