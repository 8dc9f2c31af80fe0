set ::clock_tree_built 1
source flow/top_lp/setup.tcl
set views $::env(TOP_VIEWS)
set corner $::env(TOP_CORNERS)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so every corner's file holds the
# same extraction, read with that corner's cells. Shorts that the router
# left would stop the extraction, so where the router can, it keeps the
# parasitics anyway.
if {![hook extract $platform/rcx_patterns.rules]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
write_spef $views/hed_top_$corner.spef
read_spef $views/hed_top_$corner.spef

# TIMING MODEL
# Each corner is written in a session of its own, from constraints without
# the driving cells, which would otherwise be counted into every arc.
write_timing_model -library_name hed_top_$corner -cell_name hed_top $views/hed_top_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef $views/hed_top.lef
}
