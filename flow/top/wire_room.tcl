set block [ord::get_db_block]
set wire_room {}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc hold_density {x0 y0 x1 y1 percent} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $percent
  return $blockage
}

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "hed_tile"} {
    lappend tiles [box_of $inst]
  } elseif {[string match fakeram7_* $master]} {
    lappend srams [box_of $inst]
  }
}
set tiles [lsort -integer -index 1 $tiles]
set column_west [lindex $tiles 0 0]
set column_east [lindex $tiles 0 2]

# GAP BESIDE THE STACK
set stack_east [tcl::mathfunc::max {*}[lmap box $srams { lindex $box 2 }]]
set stack_bottom [tcl::mathfunc::min {*}[lmap box $srams { lindex $box 1 }]]
set stack_top [tcl::mathfunc::max {*}[lmap box $srams { lindex $box 3 }]]
lappend wire_room [hold_density $stack_east $stack_bottom $column_west $stack_top 40]

# CHANNELS
set below 0
foreach tile $tiles {
  lappend wire_room [hold_density $column_west $below $column_east [lindex $tile 1] 20]
  set below [lindex $tile 3]
}
