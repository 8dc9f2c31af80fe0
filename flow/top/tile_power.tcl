source flow/common.tcl
set_thread_count 4

# The tile's own power, from its latest database, where its sign-off run has
# no workload figure yet. Every data pin toggles at the given activity and
# the clock every cycle.
foreach file [corner_libs SS] {
  read_liberty $file
}
read_db $::env(TILE_POWER_DB)
read_sdc $::env(TILE_POWER_SDC)
source $rc_script
estimate_parasitics -placement
set_power_activity -global -activity $::env(IR_ACTIVITY)
report_power -format json > $::env(TILE_POWER_JSON)
