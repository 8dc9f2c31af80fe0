source flow/common.tcl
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

# SLOW CORNER
foreach file [corner_libs SS] {
  read_liberty $file
}
foreach sram $srams {
  read_liberty $lib_dir/$sram.lib
}
read_liberty $::env(TILE_LIB)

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
