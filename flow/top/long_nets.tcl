# LONG NETS
# Signal nets whose pins lie farther apart than span um along the column, by the placed cells and the pins of the
# macros and ports. Runs across the column are left out, so that the channels keep M2 for the tiles' south pins.
proc long_nets {span} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $span]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      lappend ys [[$bterm getBBox] yMin]
    }
    if {[llength $ys] < 2} {
      continue
    }
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $reach} {
      lappend names [$net getName]
    }
  }
  return $names
}
