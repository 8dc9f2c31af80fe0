source flow/common.tcl

# LIBRARIES
# Regular-threshold cells join LVT and SLVT at every corner, so that repairs can take them where paths have slack.
set flavours {LVT SLVT RVT}

proc lp_corner_libs {corner} {
  global lib_dir flavours
  set files {}
  foreach flavour $flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  }
  return $files
}
set_thread_count 4
set srams {fakeram7_256x256 fakeram7_2048x39 fakeram7_64x28}

# TECHNOLOGY, CELLS AND MACROS
# A saved stage brings its own.
if {![info exists ::env(TOP_DB)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  read_lef $::env(TILE_LEF)
}

# CORNERS
# Placement times the slow corner alone. The later stages load the fast one too, for hold. The SRAMs have one
# typical view, which serves every corner under the constraints' derate.
set corners SS
if {[info exists ::env(TOP_CORNERS)]} {
  set corners $::env(TOP_CORNERS)
}
set tile_libs [dict create SS $::env(TILE_LIB) TT $::env(TILE_LIB_TT) FF $::env(TILE_LIB_FF)]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach file [lp_corner_libs $corner] {
    read_liberty {*}$scope $file
  }
  foreach sram $srams {
    read_liberty {*}$scope $lib_dir/$sram.lib
  }
  read_liberty {*}$scope [dict get $tile_libs $corner]
}

# DESIGN
if {[info exists ::env(TOP_DB)]} {
  read_db $::env(TOP_DB)
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design hed_top
}
with_output_to_variable sdc_messages { read_sdc $::env(TOP_SDC) }
puts $sdc_messages
source $rc_script
set_dont_use $dont_use

# The top's repairs add several buffers for every cell of its netlist, so
# they take LVT alone, to keep the SLVT share of the level under its limit.
# The clock inverters stay for the clock tree. Regular-threshold cells come
# in only with the last round's power recovery, and as hold cells.
set_dont_use [get_lib_cells {*_ASAP7_75t_SL CKINVDC*}]

# WIRES
# The long nets along the column keep to M4 to M7, so estimates price every wire by M4 across and M7 along the
# column. Short wires on M2 and M3 then read low, but their resistance hardly counts.
set_wire_rc -signal -layers {M4 M7}
set_wire_rc -clock -layer M5

# TOOL HOOKS
# What only one router offers stands in a file of its own, named by TOP_HOOKS. A hook that is missing leaves
# the caller to run the plain commands.
if {[info exists ::env(TOP_HOOKS)] && $::env(TOP_HOOKS) ne ""} {
  source $::env(TOP_HOOKS)
}

proc hook {name args} {
  if {[info procs hook_$name] eq ""} {
    return 0
  }
  hook_$name {*}$args
  return 1
}
