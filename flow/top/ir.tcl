set ::clock_tree_built 1
source flow/top/setup.tcl
set block [ord::get_db_block]
set out $::env(IR_OUT)
file mkdir $out
set_propagated_clock [all_clocks]

# RESISTANCE OF THE TOP LAYERS
# The platform leaves M8 and M9 without resistance. They take 0.401 ohm a
# square, as the layers below, which at their least width of 0.04 um is
# 10 ohm/um. The other layers keep the platform's values.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 1.0e-2
}

# ACTIVITY
# A table of instance powers from the workload (one name and watts a line)
# sets each cell's power. Without it the cells' power comes from a
# vectorless activity on every data pin, and the clock toggles every cycle.
if {[info exists ::env(IR_POWER_TABLE)] && [file exists $::env(IR_POWER_TABLE)]} {
  set table [open $::env(IR_POWER_TABLE)]
  set given 0
  while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name watts
    if {[$block findInst $name] ne "NULL" && [string is double -strict $watts]} {
      set_pdnsim_inst_power -inst $name -power $watts
      incr given
    }
  }
  close $table
  puts "instance powers from $::env(IR_POWER_TABLE): $given"
} else {
  set_power_activity -global -activity $::env(IR_ACTIVITY)
  puts "vectorless activity $::env(IR_ACTIVITY)"
}

# MACROS
# Each tile draws its own run's power, and the SRAMs the figures that the
# specification gives them. A macro's power enters the grid at its supply
# pins.
foreach {pattern watts} $::env(IR_MACRO_POWER) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
  }
}

# POWER OF THE TOP'S OWN CELLS
report_power -format json > $out/power.json

# DROP
# Each rail is fed at the points under the bumps that the bump map gives, and
# every node voltage of the pins is written for the report.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt > $out/$net.log
}
