# POWER RECOVERY
# The low-power layouts of both levels are built beside those of release 1.1, each stage in a folder of its own,
# until they pass sign-off. The tile keeps release 1.1's synthesis and floorplan, so its outline, pins and pin order
# stay; the top is laid out from ECO 1's netlist and then takes ECO 2 on its routed database.
LP := $(BUILD)/lp

# WORKLOAD DUMP
# The testbench's workload run on the patched RTL, dumped whole, and cut to its window of full issue (the figures
# workload_from_ns and workload_to_ns that it prints) for each level's ports.
LP_VCD := $(LP)/vcd

$(LP_VCD)/sim.stamp: FORCE | $(ECO_SRC)/design.json
	@$(call stamp,$@,$(ECO_RTL) $(addprefix $(ECO_SRC)/,$(wildcard tb/*.sv)) sim/*.v,$(TOOL_VERSIONS))

$(LP_VCD)/workload.vcd $(LP_VCD)/workload.log &: $(LP_VCD)/sim.stamp
	python3 -c 'import json; design = json.load(open("$(ECO_SRC)/design.json")); \
	    [print("$(ECO_SRC)/" + f) for f in design["files"] + design["bench"]["files"]]' > $(LP_VCD)/bench.f
	ls sim/*.v >> $(LP_VCD)/bench.f
	$(call simulate_dump,$(LP_VCD)/bench.f,$(BENCH_TOP),1,--timescale 1ns/1ps +test=workload,$(LP_VCD)/workload.vcd,\
	    $(LP_VCD)/workload.log); status=$$?; tail -2 $(LP_VCD)/workload.log; exit $$status
	grep -q '^BENCH PASS' $(LP_VCD)/workload.log

LP_WINDOW = $$(awk '/^FIGURE workload_from_ns/ { printf "--from-ps %d ", $$3 * 1000 } \
    /^FIGURE workload_to_ns/ { printf "--to-ps %d", $$3 * 1000 }' $(LP_VCD)/workload.log)

$(LP_VCD)/tile.vcd: $(LP_VCD)/workload.vcd scripts/vcd_window.py
	python3 scripts/vcd_window.py --vcd $< --scope $(BENCH_TOP).dut.u_tile_0 $(LP_WINDOW) --out $@

$(LP_VCD)/top.vcd: $(LP_VCD)/workload.vcd scripts/vcd_window.py
	python3 scripts/vcd_window.py --vcd $< --scope $(BENCH_TOP).dut $(LP_WINDOW) --out $@

# TILE
# Placement and repairs price the workload's power, and placement and setup repair give slack beyond their target
# for power, with regular-threshold cells free. The target is 10 ps, against release 1.1's 5 ps, because the slack
# given away reached sign-off nearly whole (+9.7 ps at a target of 5 ps, lp-tile-6) and the tile keeps 10 ps.
TILE_LP := $(LP)/tile
export TILE_POWER_SCOPE := $(BENCH_TOP)/dut/u_tile_0
export TILE_AREA_PER_POWER := 1
export TILE_INPUT_MARGIN := 35
TILE_LP_SETUP_MARGIN := 10
export TILE_SPARES := 5 5
TILE_LP_ENV = TILE_DIR=$(TILE_LP) TILE_POWER_VCD=$(LP_VCD)/tile.vcd TILE_SETUP_MARGIN=$(TILE_LP_SETUP_MARGIN)

$(TILE_LP)/place.stamp: FORCE | $(TILE)/2_floorplan.odb $(LP_VCD)/tile.vcd
	@$(call stamp,$@,$(TILE)/2_floorplan.def $(LP_VCD)/tile.vcd $(TILE_FUNC_SDC) flow/common.tcl flow/tile_lp/setup.tcl $(LP_HOOKS) \
	    flow/tile_lp/port_margin.tcl flow/tile_lp/place.tcl flow/tile/scan_stitch.tcl flow/tile_lp/report.tcl $(wildcard flow/spares.tcl),\
	    $(TOOL_VERSIONS) $(TILE_DENSITY) $(TILE_TOP_LAYER) $(TILE_AREA_PER_POWER) $(TILE_SPARES) $(TILE_INPUT_MARGIN))

$(TILE_LP)/3_place.odb $(TILE_LP)/3_place.def $(TILE_LP)/3_place.v &: $(TILE_LP)/place.stamp
	mkdir -p $(TILE_LP)/logs
	cp $(TILE)/2_floorplan.def $(TILE_LP)/2_floorplan.def
	$(TILE_LP_ENV) TILE_FLOORPLAN_DB=$(TILE)/2_floorplan.odb \
	    $(call layout,flow/tile_lp/place.tcl,$(TILE_LP)/logs/3_place.log); status=$$?; \
	    sed -n '/^setup_wns_ps/,$$p' $(TILE_LP)/reports/place_summary.txt; exit $$status

$(TILE_LP)/cts.stamp: FORCE | $(TILE_LP)/3_place.odb
	@$(call stamp,$@,$(TILE_LP)/3_place.def $(LP_VCD)/tile.vcd $(TILE_FUNC_SDC) flow/common.tcl flow/tile_lp/setup.tcl $(LP_HOOKS) \
	    flow/tile_lp/port_margin.tcl flow/tile_lp/cts.tcl flow/tile/clock_gates.tcl flow/tile_lp/repair.tcl flow/tile_lp/report.tcl flow/tile/clock_report.tcl,\
	    $(TOOL_VERSIONS) $(TILE_GATE_SINKS) $(TILE_CTS_MAX_SKEW) $(TILE_CTS_MAX_SLEW) $(TILE_MARGINS) \
	    $(TILE_REPAIR_CORNERS) $(TILE_AREA_PER_POWER) $(TILE_INPUT_MARGIN) $(TILE_LP_SETUP_MARGIN))

$(TILE_LP)/4_cts.odb $(TILE_LP)/4_cts.def &: $(TILE_LP)/cts.stamp
	$(TILE_LP_ENV) CORNERS="$(TILE_REPAIR_CORNERS)" $(call layout,flow/tile_lp/cts.tcl,$(TILE_LP)/logs/4_cts.log); \
	    status=$$?; sed -n '/^setup_wns_ps/,$$p' $(TILE_LP)/reports/cts_summary.txt; exit $$status

$(TILE_LP)/route.stamp: FORCE | $(TILE_LP)/4_cts.odb
	@$(call stamp,$@,$(TILE_LP)/4_cts.def $(LP_VCD)/tile.vcd $(TILE_FUNC_SDC) flow/common.tcl flow/tile_lp/setup.tcl $(LP_HOOKS) \
	    flow/tile_lp/port_margin.tcl flow/tile_lp/route.tcl flow/tile_lp/repair.tcl flow/tile_lp/report.tcl flow/tile/clock_report.tcl,\
	    $(TOOL_VERSIONS) $(TILE_TOP_LAYER) $(TILE_LAYER_ADJUSTMENT) $(TILE_MARGINS) $(TILE_REPAIR_CORNERS) \
	    $(TILE_AREA_PER_POWER) $(TILE_INPUT_MARGIN) $(TILE_LP_SETUP_MARGIN))

$(TILE_LP)/5_route.odb $(TILE_LP)/5_route.def $(TILE_LP)/5_route.v $(TILE_LP)/5_route.spef &: $(TILE_LP)/route.stamp
	$(TILE_LP_ENV) CORNERS="$(TILE_REPAIR_CORNERS)" $(call layout,flow/tile_lp/route.tcl,$(TILE_LP)/logs/5_route.log); \
	    status=$$?; sed -n '/^setup_wns_ps/,$$p' $(TILE_LP)/reports/route_summary.txt; exit $$status

# POWER RECOVERY
# On the routed tile, cells with setup slack take the next higher threshold voltage, as flow/tile_lp/recover.tcl
# gives; the floors keep the tile's sign-off margins (10 ps of setup, 4.4 ps of hold) with 2 ps and 0.6 ps in hand.
export TILE_RECOVERY_STEPS := 200 150 100 80 60 50 40 30 25 20
export TILE_RECOVERY_GROUP := 200
export TILE_RECOVERY_SETUP_FLOOR := 12
export TILE_RECOVERY_HOLD_FLOOR := 5

$(TILE_LP)/recover.stamp: FORCE | $(TILE_LP)/5_route.odb
	@$(call stamp,$@,$(TILE_LP)/5_route.def $(TILE_LP)/5_route.spef $(TILE_FUNC_SDC) flow/common.tcl \
	    flow/tile_lp/setup.tcl $(LP_HOOKS) flow/tile_lp/port_margin.tcl flow/tile_lp/recover.tcl flow/tile_lp/report.tcl \
	    flow/tile/clock_report.tcl,$(TOOL_VERSIONS) $(TILE_REPAIR_CORNERS) $(TILE_INPUT_MARGIN) $(TILE_RECOVERY_STEPS) \
	    $(TILE_RECOVERY_GROUP) $(TILE_RECOVERY_SETUP_FLOOR) $(TILE_RECOVERY_HOLD_FLOOR))

$(TILE_LP)/6_final.odb $(TILE_LP)/6_final.def $(TILE_LP)/6_final.v $(TILE_LP)/6_final.spef &: $(TILE_LP)/recover.stamp
	$(TILE_LP_ENV) CORNERS="$(TILE_REPAIR_CORNERS)" $(call layout,flow/tile_lp/recover.tcl,$(TILE_LP)/logs/6_recover.log); \
	    status=$$?; grep '^recovery:' $(TILE_LP)/logs/6_recover.log; exit $$status

# STAGE POWER
# Each stage's power over the workload window, with wires estimated after placement and the tree, and extracted
# after routing. $(call stage_power,LEVEL,DB,PARASITICS,OUT)
stage_power = $(TILE_LP_ENV) TILE_DIR=$(dir $(4)) POWER_DB=$(2) POWER_PARASITICS=$(3) POWER_VCD=$(LP_VCD)/$(1).vcd \
    POWER_SCOPE=$(if $(filter tile,$(1)),$(TILE_POWER_SCOPE),$(BENCH_TOP)/dut) POWER_OUT=$(4) \
    $(call layout,flow/$(1)_lp/power.tcl,$(4).log); status=$$?; tail -n +1 $(4) | sed -n '/^Total/p'; exit $$status

$(TILE_LP)/power/place.txt: $(TILE_LP)/3_place.odb $(LP_VCD)/tile.vcd flow/tile_lp/power.tcl
	mkdir -p $(dir $@) && $(call stage_power,tile,$<,placement,$@)

$(TILE_LP)/power/cts.txt: $(TILE_LP)/4_cts.odb $(LP_VCD)/tile.vcd flow/tile_lp/power.tcl
	mkdir -p $(dir $@) && $(call stage_power,tile,$<,cts,$@)

$(TILE_LP)/power/route.txt: $(TILE_LP)/6_final.odb $(LP_VCD)/tile.vcd flow/tile_lp/power.tcl
	mkdir -p $(dir $@) && $(call stage_power,tile,$<,$(TILE_LP)/6_final.spef,$@)

place-tile-lp: $(TILE_LP)/power/place.txt
cts-tile-lp: $(TILE_LP)/power/cts.txt
route-tile-lp: $(TILE_LP)/power/route.txt

.PHONY: place-tile-lp cts-tile-lp route-tile-lp

# TOP
# The top is laid out afresh from the patched RTL's netlist, on the views of the low-power tile as routed, before its
# power recovery. The recovery keeps every cell on the tile's port paths and clock network, so these views' port arcs
# lie within 0.4 ps of the final ones, but the top's flow follows small changes far: on the final views it routed
# at -75.5 ps against -26.9 ps (lp-top-9 against lp-top-7) and ended 174 ps short. Sign-off, flat timing and the
# hand-off views read the final views.
TOP_LP := $(LP)/top
TOP_LP_TILE_VIEWS := $(TILE_LP)/route_views
TOP_LP_TILE_REPORTS := $(TILE_LP)/route_views
export TOP_POWER_SCOPE := $(BENCH_TOP)/dut
export TOP_RECOVERY_STEPS := 200 150 100 80 60 50 40 30 25 20
export TOP_RECOVERY_GROUP := 200
# The floors keep the top's sign-off margins (4.3 ps of setup, 2.5 ps of hold) with some in hand: sign-off read
# setup 2.4 ps above this flow (lp-top-7), and hold in shift mode, which this round does not time, up to 1 ps below.
export TOP_RECOVERY_SETUP_FLOOR := 6
export TOP_RECOVERY_HOLD_FLOOR := 3
export TOP_SPARES := 3 8
# Hold margin (ps) of the tiles' inputs in shift mode. Sign-off read the broadcast into u_tile_3 2.2 ps below this
# flow (1.5 against 3.7 ps, lp-top-10), so the margin keeps that and the top's 2.5 ps, with 1.3 ps in hand.
TOP_LP_TILE_SHIFT_HOLD_MARGIN := 6
# Hold margin (ps) of every end in the last round, in shift mode. Sign-off read a scan link of the collector 0.9 ps
# below this flow (2.3 against 3.2 ps, lp-top-16), so 4 ps keeps the top's 2.5 ps.
TOP_LP_FINAL_SHIFT_HOLD_MARGIN := 4
TOP_LP_TILE_FILES := $(addprefix $(TOP_LP_TILE_VIEWS)/,hed_tile.lef hed_tile_SS.lib hed_tile_TT.lib hed_tile_FF.lib) \
    $(TOP_LP_TILE_REPORTS)/views_clock_SS.txt
TOP_LP_ENV = TOP_BUILD=$(TOP_LP) TOP_POWER_VCD=$(LP_VCD)/top.vcd TILE_LEF=$(TOP_LP_TILE_VIEWS)/hed_tile.lef \
    TILE_LIB=$(TOP_LP_TILE_VIEWS)/hed_tile_SS.lib TILE_LIB_TT=$(TOP_LP_TILE_VIEWS)/hed_tile_TT.lib \
    TILE_LIB_FF=$(TOP_LP_TILE_VIEWS)/hed_tile_FF.lib TILE_CLOCK_REPORT=$(TOP_LP_TILE_REPORTS)/views_clock_SS.txt
# The price of a percent of the period in cell area at placement, as release 1.1's top.
export TOP_AREA_PER_PERIOD := 20
# The top's hand-off views and drop report read the final tile views.
TOP_LP_FINAL_ENV = TOP_BUILD=$(TOP_LP) TILE_LEF=$(TILE_LP_VIEWS)/hed_tile.lef TILE_LIB=$(TILE_LP_VIEWS)/hed_tile_SS.lib \
    TILE_LIB_TT=$(TILE_LP_VIEWS)/hed_tile_TT.lib TILE_LIB_FF=$(TILE_LP_VIEWS)/hed_tile_FF.lib \
    TILE_CLOCK_REPORT=$(TILE_LP)/reports/views_clock_SS.txt
TOP_LP_SETTINGS = $(TOOL_VERSIONS) $(TOP_RECOVERY_STEPS) $(TOP_SPARES) $(TOP_AREA_PER_PERIOD)

# $(call top_lp_stamp,STAMP,INPUTS[,SETTINGS]): a stage's stamp over its inputs, the tile's views and the shared
# scripts
top_lp_stamp = $(call stamp,$(1),$(2) $(TOP_LP_TILE_FILES) $(LP_VCD)/top.vcd flow/common.tcl flow/top_lp/setup.tcl \
    $(TOP_HOOKS),$(TOP_LP_SETTINGS) $(3))

$(TOP_LP)/floorplan.stamp: FORCE | $(ECO)/1_synth.v $(LP_VCD)/top.vcd $(TOP_LP_TILE_FILES)
	@$(call top_lp_stamp,$@,$(ECO)/1_synth.v $(TOP_FUNC_SDC) $(TOP_FLOORPLAN_SCRIPTS))

$(TOP_LP)/2_floorplan.odb $(TOP_LP)/2_floorplan.def &: $(TOP_LP)/floorplan.stamp
	mkdir -p $(TOP_LP)/logs
	$(TOP_LP_ENV) TOP_NETLIST=$(ECO)/1_synth.v $(call layout,flow/top/floorplan.tcl,$(TOP_LP)/logs/2_floorplan.log)

$(TOP_LP)/place.stamp: FORCE | $(TOP_LP)/2_floorplan.odb $(LP_VCD)/top.vcd
	@$(call top_lp_stamp,$@,$(TOP_LP)/2_floorplan.def $(TOP_FUNC_SDC) flow/top_lp/place.tcl flow/top/long_nets.tcl \
	    flow/top/collector_chain.tcl flow/top/wire_room.tcl flow/top/scan_stitch.tcl flow/top_lp/report.tcl \
	    $(wildcard flow/spares.tcl))

$(TOP_LP)/3_place.odb $(TOP_LP)/3_place.def $(TOP_LP)/3_place.v &: $(TOP_LP)/place.stamp
	$(TOP_LP_ENV) TOP_DB=$(TOP_LP)/2_floorplan.odb $(call layout,flow/top_lp/place.tcl,$(TOP_LP)/logs/3_place.log); \
	    status=$$?; sed -n '/^setup_wns_ps/,$$p' $(TOP_LP)/reports/place_summary.txt; exit $$status

$(TOP_LP)/cts.stamp: FORCE | $(TOP_LP)/3_place.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/3_place.def $(TOP_FUNC_SDC) flow/top_lp/cts.tcl flow/top_lp/report.tcl)

$(TOP_LP)/4_cts.odb $(TOP_LP)/4_cts.def &: $(TOP_LP)/cts.stamp
	$(TOP_LP_ENV) TOP_DB=$(TOP_LP)/3_place.odb TOP_CORNERS="SS FF" $(call layout,flow/top_lp/cts.tcl,$(TOP_LP)/logs/4_cts.log); \
	    status=$$?; sed -n '/^setup_wns_ps/,/^cells/p' $(TOP_LP)/reports/cts_summary.txt; exit $$status

$(TOP_LP)/shift.stamp: FORCE | $(TOP_LP)/4_cts.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/4_cts.def $(TOP_SHIFT_SDC) flow/top_lp/shift_hold.tcl)

$(TOP_LP)/4_1_shift.odb $(TOP_LP)/4_1_shift.def &: $(TOP_LP)/shift.stamp
	$(TOP_LP_ENV) TOP_DB=$(TOP_LP)/4_cts.odb TOP_CORNERS="SS FF" TOP_SDC=$(TOP_SHIFT_SDC) \
	    $(call layout,flow/top_lp/shift_hold.tcl,$(TOP_LP)/logs/4_1_shift.log); status=$$?; \
	    tail -2 $(TOP_LP)/logs/4_1_shift.log; exit $$status

$(TOP_LP)/route.stamp: FORCE | $(TOP_LP)/4_1_shift.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/4_1_shift.def $(TOP_FUNC_SDC) flow/top_lp/route.tcl flow/top/sram_grid.tcl \
	    flow/top/long_nets.tcl flow/top_lp/report.tcl)

$(TOP_LP)/5_route.odb $(TOP_LP)/5_route.def $(TOP_LP)/5_route.spef $(TOP_LP)/5_route.sdc &: $(TOP_LP)/route.stamp
	$(TOP_LP_ENV) TOP_DB=$(TOP_LP)/4_1_shift.odb TOP_CORNERS="SS FF" \
	    $(call layout,flow/top_lp/route.tcl,$(TOP_LP)/logs/5_route.log); status=$$?; \
	    sed -n '/^setup_wns_ps/,/^cells/p' $(TOP_LP)/reports/route_summary.txt; exit $$status

# ECO ROUNDS
# The same rounds as release 1.1's top, in the same order, each from the last one's extracted wires.
# $(call top_lp_eco,FROM,RESULT,SDC,STEP,MORE SETTINGS)
top_lp_eco = $(TOP_LP_ENV) TOP_DB=$(TOP_LP)/$(1).odb TOP_CORNERS="SS FF" TOP_SDC=$(3) TOP_ECO_STEP=$(4) \
    TOP_ECO_SPEF=$(TOP_LP)/$(1).spef TOP_ECO_RESULT=$(2) $(5) $(call layout,flow/top_lp/eco.tcl,$(TOP_LP)/logs/$(2).log); \
    status=$$?; tail -6 $(TOP_LP)/logs/$(2).log; exit $$status

$(TOP_LP)/eco_shift.stamp: FORCE | $(TOP_LP)/5_route.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/5_route.def $(TOP_LP)/5_route.spef $(TOP_SHIFT_SDC) flow/top_lp/eco.tcl)

$(TOP_LP)/5_2_shift.odb $(TOP_LP)/5_2_shift.def $(TOP_LP)/5_2_shift.spef &: $(TOP_LP)/eco_shift.stamp
	$(call top_lp_eco,5_route,5_2_shift,$(TOP_SHIFT_SDC),shift)

$(TOP_LP)/eco.stamp: FORCE | $(TOP_LP)/5_2_shift.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/5_2_shift.def $(TOP_LP)/5_2_shift.spef $(TOP_FUNC_SDC) flow/top_lp/eco.tcl)

$(TOP_LP)/5_3_setup.odb $(TOP_LP)/5_3_setup.def $(TOP_LP)/5_3_setup.spef &: $(TOP_LP)/eco.stamp
	$(call top_lp_eco,5_2_shift,5_3_setup,$(TOP_FUNC_SDC),setup)

$(TOP_LP)/eco_2.stamp: FORCE | $(TOP_LP)/5_3_setup.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/5_3_setup.def $(TOP_LP)/5_3_setup.spef $(TOP_FUNC_SDC) flow/top_lp/eco.tcl,\
	    $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_OUTPUT_HOLD_MARGIN))

$(TOP_LP)/5_4_setup.odb $(TOP_LP)/5_4_setup.def $(TOP_LP)/5_4_setup.spef &: $(TOP_LP)/eco_2.stamp
	$(call top_lp_eco,5_3_setup,5_4_setup,$(TOP_FUNC_SDC),setup,TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	    TOP_ECO_OUTPUT_HOLD_MARGIN=$(TOP_ECO_OUTPUT_HOLD_MARGIN))

$(TOP_LP)/eco_3.stamp: FORCE | $(TOP_LP)/5_4_setup.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/5_4_setup.def $(TOP_LP)/5_4_setup.spef $(TOP_SHIFT_SDC) flow/top_lp/eco.tcl,\
	    $(TOP_ECO_OUTPUT_HOLD_MARGIN) $(TOP_LP_TILE_SHIFT_HOLD_MARGIN))

$(TOP_LP)/5_5_hold.odb $(TOP_LP)/5_5_hold.def $(TOP_LP)/5_5_hold.spef &: $(TOP_LP)/eco_3.stamp
	$(call top_lp_eco,5_4_setup,5_5_hold,$(TOP_SHIFT_SDC),output_hold,TOP_ECO_OUTPUT_HOLD_MARGIN=$(TOP_ECO_OUTPUT_HOLD_MARGIN) \
	    TOP_ECO_TILE_SHIFT_HOLD_MARGIN=$(TOP_LP_TILE_SHIFT_HOLD_MARGIN))

$(TOP_LP)/eco_4.stamp: FORCE | $(TOP_LP)/5_5_hold.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/5_5_hold.def $(TOP_LP)/5_5_hold.spef $(TOP_SHIFT_SDC) flow/top_lp/eco.tcl)

$(TOP_LP)/5_6_leaves.odb $(TOP_LP)/5_6_leaves.def $(TOP_LP)/5_6_leaves.spef &: $(TOP_LP)/eco_4.stamp
	$(call top_lp_eco,5_5_hold,5_6_leaves,$(TOP_SHIFT_SDC),leaves)

$(TOP_LP)/eco_5.stamp: FORCE | $(TOP_LP)/5_6_leaves.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/5_6_leaves.def $(TOP_LP)/5_6_leaves.spef $(TOP_FUNC_SDC) flow/top_lp/eco.tcl,\
	    $(TOP_ECO_FINAL_HOLD_MARGIN))

$(TOP_LP)/5_7_hold.odb $(TOP_LP)/5_7_hold.def $(TOP_LP)/5_7_hold.spef &: $(TOP_LP)/eco_5.stamp
	$(call top_lp_eco,5_6_leaves,5_7_hold,$(TOP_FUNC_SDC),final_hold,TOP_ECO_FINAL_HOLD_MARGIN=$(TOP_ECO_FINAL_HOLD_MARGIN))

# POWER RECOVERY ROUND
$(TOP_LP)/recover.stamp: FORCE | $(TOP_LP)/5_7_hold.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/5_7_hold.def $(TOP_LP)/5_7_hold.spef $(TOP_FUNC_SDC) flow/top_lp/eco.tcl \
	    flow/top_lp/recover.tcl,$(TOP_ECO_FINAL_HOLD_MARGIN) $(TOP_RECOVERY_GROUP) $(TOP_RECOVERY_SETUP_FLOOR) \
	    $(TOP_RECOVERY_HOLD_FLOOR) $(TOP_ECO_OUTPUT_HOLD_MARGIN))

$(TOP_LP)/5_8_recover.odb $(TOP_LP)/5_8_recover.def $(TOP_LP)/5_8_recover.spef &: $(TOP_LP)/recover.stamp
	$(call top_lp_eco,5_7_hold,5_8_recover,$(TOP_FUNC_SDC),recover,TOP_ECO_FINAL_HOLD_MARGIN=$(TOP_ECO_FINAL_HOLD_MARGIN) \
	    TOP_ECO_OUTPUT_HOLD_MARGIN=$(TOP_ECO_OUTPUT_HOLD_MARGIN))

# LAST HOLD ROUND IN SHIFT MODE
$(TOP_LP)/final_shift.stamp: FORCE | $(TOP_LP)/5_8_recover.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/5_8_recover.def $(TOP_LP)/5_8_recover.spef $(TOP_SHIFT_SDC) flow/top_lp/eco.tcl,\
	    $(TOP_LP_TILE_SHIFT_HOLD_MARGIN) $(TOP_ECO_OUTPUT_HOLD_MARGIN) $(TOP_LP_FINAL_SHIFT_HOLD_MARGIN))

$(TOP_LP)/5_9_shift.odb $(TOP_LP)/5_9_shift.def $(TOP_LP)/5_9_shift.v $(TOP_LP)/5_9_shift.spef &: \
    $(TOP_LP)/final_shift.stamp
	$(call top_lp_eco,5_8_recover,5_9_shift,$(TOP_SHIFT_SDC),final_shift_hold,\
	    TOP_ECO_TILE_SHIFT_HOLD_MARGIN=$(TOP_LP_TILE_SHIFT_HOLD_MARGIN) TOP_ECO_OUTPUT_HOLD_MARGIN=$(TOP_ECO_OUTPUT_HOLD_MARGIN) \
	    TOP_ECO_FINAL_SHIFT_HOLD_MARGIN=$(TOP_LP_FINAL_SHIFT_HOLD_MARGIN))

# ECO 2 ON THE ROUTED TOP
# As ECO 1 on release 1.1's top: the patch is derived from ECO 1's netlist and the one with both patches, matched by
# value against this layout, and made with every start cell kept; only the new cells and the nets that they touch
# are routed again. Laid out afresh from the netlist with both patches, the top's paths along the column landed far
# from the closed layout's: -126.9 ps after routing and -347.4 ps after the second setup round (lp-top-18), and
# -234.0 ps after routing with release 1.1's tile view in synthesis (lp-top-19).
TOP_LP_ECO2_PREFIX := eco2_
TOP_LP_ECO2_SCRIPTS := flow/top_lp/setup.tcl flow/top/eco_change.tcl flow/top/eco_repair.tcl $(TOP_HOOKS)
TOP_LP_ECO2_LISTS := ECO_START_CELLS=$(TOP_LP)/reports/eco_start_cells.txt \
    ECO_ENDPOINTS=$(TOP_LP)/reports/eco_endpoints.txt
TOP_LP_ECO2_NET_PINS := 8
TOP_LP_ECO2_ENV = $(TOP_LP_ENV) TOP_SETUP=flow/top_lp/setup.tcl TOP_CORNERS="SS FF" ECO_BUILD=$(TOP_LP) \
    ECO_PLACE_NET_PINS=$(TOP_LP_ECO2_NET_PINS)

$(TOP_LP)/eco2_patch.stamp: FORCE | $(ECO)/1_synth.v $(ECO2)/1_synth.v $(TOP_LP)/5_9_shift.odb
	@$(call stamp,$@,$(ECO)/1_synth.v $(ECO2)/1_synth.v $(TOP_LP)/5_9_shift.v scripts/eco_patch.py,\
	    $(TOP_LP_ECO2_PREFIX))

$(TOP_LP)/eco2_patch.tcl: $(TOP_LP)/eco2_patch.stamp
	python3 scripts/eco_patch.py --frozen $(ECO)/1_synth.v --patched $(ECO2)/1_synth.v --layout $(TOP_LP)/5_9_shift.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY) $(LP_RVT_LIBS)) --prefix $(TOP_LP_ECO2_PREFIX) --out $@ \
	    > $(TOP_LP)/eco2_patch.txt
	head -12 $(TOP_LP)/eco2_patch.txt

$(TOP_LP)/eco2_change.stamp: FORCE | $(TOP_LP)/eco2_patch.tcl
	@$(call top_lp_stamp,$@,$(TOP_LP)/5_9_shift.def $(TOP_LP)/eco2_patch.tcl $(TOP_FUNC_SDC) $(TOP_LP_ECO2_SCRIPTS),\
	    $(TOP_LP_ECO2_NET_PINS))

$(TOP_LP)/6_1_change.odb $(TOP_LP)/6_1_change.def $(TOP_LP)/6_1_change.spef $(TOP_LP)/reports/eco_start_cells.txt \
    $(TOP_LP)/reports/eco_endpoints.txt &: $(TOP_LP)/eco2_change.stamp
	$(TOP_LP_ECO2_ENV) TOP_DB=$(TOP_LP)/5_9_shift.odb TOP_SDC=$(TOP_FUNC_SDC) ECO_PATCH=$(TOP_LP)/eco2_patch.tcl \
	    ECO_PREFIX=$(TOP_LP_ECO2_PREFIX) ECO_RESULT=6_1_change \
	    $(call layout,flow/top/eco_change.tcl,$(TOP_LP)/logs/6_1_change.log); status=$$?; \
	    grep '^ECO: ' $(TOP_LP)/logs/6_1_change.log; tail -4 $(TOP_LP)/logs/6_1_change.log; exit $$status

# Two functional rounds, the second from the first one's extracted wires, then hold in shift mode for the new links
# of the scan chains, with the margins of the top's last rounds. The functional rounds may give start cells a lower
# threshold back: with buffers and new cells alone the errored-headers counter's carry, whose cells the power
# recovery had taken to RVT, ended at -146.7 ps behind the reset gate that the change adds before its registers.
# $(call top_lp_eco2,FROM,RESULT,SDC,STEP,HOLD MARGIN)
top_lp_eco2 = $(TOP_LP_ECO2_ENV) $(TOP_LP_ECO2_LISTS) ECO_THRESHOLD_SWAP=1 TOP_DB=$(TOP_LP)/$(1).odb TOP_SDC=$(3) ECO_STEP=$(4) \
    ECO_SPEF=$(TOP_LP)/$(1).spef ECO_RESULT=$(2) ECO_HOLD_MARGIN=$(5) \
    $(call layout,flow/top/eco_repair.tcl,$(TOP_LP)/logs/$(2).log); status=$$?; \
    grep '^ECO ' $(TOP_LP)/logs/$(2).log; tail -6 $(TOP_LP)/logs/$(2).log; exit $$status

$(TOP_LP)/eco2_func.stamp: FORCE | $(TOP_LP)/6_1_change.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/6_1_change.def $(TOP_LP)/6_1_change.spef $(TOP_LP)/reports/eco_start_cells.txt \
	    $(TOP_LP)/reports/eco_endpoints.txt $(TOP_FUNC_SDC) $(TOP_LP_ECO2_SCRIPTS),$(TOP_ECO_FINAL_HOLD_MARGIN))

$(TOP_LP)/6_2_func.odb $(TOP_LP)/6_2_func.def $(TOP_LP)/6_2_func.spef &: $(TOP_LP)/eco2_func.stamp
	$(call top_lp_eco2,6_1_change,6_2_func,$(TOP_FUNC_SDC),func,$(TOP_ECO_FINAL_HOLD_MARGIN))

$(TOP_LP)/eco2_func_2.stamp: FORCE | $(TOP_LP)/6_2_func.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/6_2_func.def $(TOP_LP)/6_2_func.spef $(TOP_LP)/reports/eco_start_cells.txt \
	    $(TOP_LP)/reports/eco_endpoints.txt $(TOP_FUNC_SDC) $(TOP_LP_ECO2_SCRIPTS),$(TOP_ECO_FINAL_HOLD_MARGIN))

$(TOP_LP)/6_3_func.odb $(TOP_LP)/6_3_func.def $(TOP_LP)/6_3_func.spef &: $(TOP_LP)/eco2_func_2.stamp
	$(call top_lp_eco2,6_2_func,6_3_func,$(TOP_FUNC_SDC),func,$(TOP_ECO_FINAL_HOLD_MARGIN))

$(TOP_LP)/eco2_shift.stamp: FORCE | $(TOP_LP)/6_3_func.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/6_3_func.def $(TOP_LP)/6_3_func.spef $(TOP_LP)/reports/eco_start_cells.txt \
	    $(TOP_LP)/reports/eco_endpoints.txt $(TOP_SHIFT_SDC) $(TOP_LP_ECO2_SCRIPTS),$(TOP_LP_FINAL_SHIFT_HOLD_MARGIN))

$(TOP_LP)/6_4_shift.odb $(TOP_LP)/6_4_shift.def $(TOP_LP)/6_4_shift.v $(TOP_LP)/6_4_shift.spef &: \
    $(TOP_LP)/eco2_shift.stamp
	$(call top_lp_eco2,6_3_func,6_4_shift,$(TOP_SHIFT_SDC),shift,$(TOP_LP_FINAL_SHIFT_HOLD_MARGIN))

# OUTPUT HOLD IN SHIFT MODE, LAST
# Flat timing counts the output budgets from a register at the whole array's mean clock arrival. Five new flip-flops
# moved that mean by 0.1 ps and the reference from a context register of u_tile_4 to a program register of u_tile_3
# behind its clock gate, 19.5 ps after the top's own reference at FF (8.8 ps before): 155 output ports then missed
# hold in shift mode by up to 3.7 ps flat while meeting 19.2 ps at the top (lp-top-24). The output ports take 24 ps
# here, the reference's offset with 4 ps in hand; their functional setup keeps 53.8 ps or more flat.
TOP_LP_ECO2_OUTPUT_HOLD_MARGIN := 24

$(TOP_LP)/eco2_output.stamp: FORCE | $(TOP_LP)/6_4_shift.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/6_4_shift.def $(TOP_LP)/6_4_shift.spef $(TOP_SHIFT_SDC) flow/top_lp/eco.tcl,\
	    $(TOP_LP_ECO2_OUTPUT_HOLD_MARGIN))

$(TOP_LP)/6_5_output.odb $(TOP_LP)/6_5_output.def $(TOP_LP)/6_5_output.v $(TOP_LP)/6_5_output.spef &: \
    $(TOP_LP)/eco2_output.stamp
	$(call top_lp_eco,6_4_shift,6_5_output,$(TOP_SHIFT_SDC),output_hold,TOP_ECO_OUTPUT_HOLD_MARGIN=$(TOP_LP_ECO2_OUTPUT_HOLD_MARGIN))

# CELLS ONTO THEIR RAIL'S VIAS, LAST
# The per-instance drop report read 1.63% of the supply on the top grid's VSS (1.6% its share) at the pin of one
# clock leaf, a 16-drive buffer whose sinks ECO 2 took from 11 to 14: it stood at the end of its row, 0.9 um past the
# last via stack of its VSS rail, and with that one cell drawing nothing the report read 1.54%. Each cell named here
# (a cell and a supply net a pair) is mirrored in its row about its input pin, at the nearest place that puts a strap
# of that net under it, so that its input wire stays as routed.
TOP_LP_RAIL_CELLS := clkbuf_leaf_34_clk VSS

$(TOP_LP)/rail.stamp: FORCE | $(TOP_LP)/6_5_output.odb
	@$(call top_lp_stamp,$@,$(TOP_LP)/6_5_output.def $(TOP_LP)/6_5_output.spef $(TOP_FUNC_SDC) flow/top_lp/rail_vias.tcl,\
	    $(TOP_LP_RAIL_CELLS))

$(TOP_LP)/6_final.odb $(TOP_LP)/6_final.def $(TOP_LP)/6_final.v $(TOP_LP)/6_final.spef $(TOP_LP)/6_final.sdc &: \
    $(TOP_LP)/rail.stamp
	cp $(TOP_LP)/5_route.sdc $(TOP_LP)/6_final.sdc
	$(TOP_LP_ENV) TOP_DB=$(TOP_LP)/6_5_output.odb TOP_CORNERS="SS FF" TOP_SDC=$(TOP_FUNC_SDC) \
	    TOP_RAIL_SPEF=$(TOP_LP)/6_5_output.spef TOP_RAIL_RESULT=6_final TOP_RAIL_CELLS="$(TOP_LP_RAIL_CELLS)" \
	    $(call layout,flow/top_lp/rail_vias.tcl,$(TOP_LP)/logs/6_final.log); status=$$?; \
	    grep '^RAIL: ' $(TOP_LP)/logs/6_final.log; tail -6 $(TOP_LP)/logs/6_final.log; exit $$status

$(TOP_LP)/power/place.txt: $(TOP_LP)/3_place.odb $(LP_VCD)/top.vcd flow/top_lp/power.tcl
	mkdir -p $(dir $@) && $(TOP_LP_ENV) $(call stage_power,top,$<,placement,$@)

$(TOP_LP)/power/cts.txt: $(TOP_LP)/4_cts.odb $(LP_VCD)/top.vcd flow/top_lp/power.tcl
	mkdir -p $(dir $@) && $(TOP_LP_ENV) $(call stage_power,top,$<,cts,$@)

$(TOP_LP)/power/route.txt: $(TOP_LP)/5_route.odb $(LP_VCD)/top.vcd flow/top_lp/power.tcl
	mkdir -p $(dir $@) && $(TOP_LP_ENV) $(call stage_power,top,$<,$(TOP_LP)/5_route.spef,$@)

$(TOP_LP)/power/final.txt: $(TOP_LP)/6_final.odb $(LP_VCD)/top.vcd flow/top_lp/power.tcl
	mkdir -p $(dir $@) && $(TOP_LP_ENV) $(call stage_power,top,$<,$(TOP_LP)/6_final.spef,$@)

place-top-lp: $(TOP_LP)/power/place.txt
cts-top-lp: $(TOP_LP)/power/cts.txt
route-top-lp: $(TOP_LP)/power/route.txt
eco-top-lp: $(TOP_LP)/power/final.txt

.PHONY: place-top-lp cts-top-lp route-top-lp eco-top-lp

# TILE GDS AND VIEWS
# As for release 1.1's tile: each corner's timing view and SPEF in a session of its own, from the functional
# constraints without the driving cells. The routed stage's views, before the power recovery, serve the top's layout.
TILE_LP_VIEWS := $(TILE_LP)/views
TILE_LP_ROUTE_VIEWS := $(TILE_LP)/route_views

$(TILE_LP)/route_views.stamp: FORCE | $(TILE_LP)/5_route.odb
	@$(call stamp,$@,$(TILE_LP)/5_route.def constraints/hed_tile.func.sdc flow/common.tcl flow/tile_lp/setup.tcl \
	    $(LP_HOOKS) flow/tile_lp/views.tcl flow/tile/clock_report.tcl,$(TOOL_VERSIONS))

$(addprefix $(TILE_LP_ROUTE_VIEWS)/,hed_tile.lef hed_tile_SS.lib hed_tile_TT.lib hed_tile_FF.lib views_clock_SS.txt) &: \
    $(TILE_LP)/route_views.stamp
	mkdir -p $(TILE_LP_ROUTE_VIEWS)
	grep -v set_driving_cell $(TILE_FUNC_SDC) > $(TILE_LP_ROUTE_VIEWS)/hed_tile.views.sdc
	for corner in SS TT FF; do \
	    TILE_DIR=$(TILE_LP) CORNER=$$corner TILE_VIEW_STAGE=5_route TILE_VIEW_DIR=$(TILE_LP_ROUTE_VIEWS) \
	        $(call layout,flow/tile_lp/views.tcl,$(TILE_LP)/logs/5_views_$$corner.log) || exit 1; \
	done

$(TILE_LP)/gds.stamp: FORCE | $(TILE_LP)/6_final.odb
	@$(call stamp,$@,$(TILE_LP)/6_final.def flow/tile/gds.py $(TILE_CELL_GDS),$(shell klayout -v))

$(TILE_LP)/6_final.gds: $(TILE_LP)/gds.stamp
	klayout -zz -r flow/tile/gds.py -rd def_file=$(TILE_LP)/6_final.def -rd gds=$@ > $(TILE_LP)/logs/6_gds.log 2>&1; \
	    status=$$?; tail -1 $(TILE_LP)/logs/6_gds.log; exit $$status

$(TILE_LP)/views.stamp: FORCE | $(TILE_LP)/6_final.odb
	@$(call stamp,$@,$(TILE_LP)/6_final.def constraints/hed_tile.func.sdc constraints/hed_tile.shift.sdc \
	    flow/common.tcl flow/tile_lp/setup.tcl $(LP_HOOKS) flow/tile_lp/views.tcl flow/tile/clock_report.tcl,$(TOOL_VERSIONS))

$(addprefix $(TILE_LP_VIEWS)/,hed_tile.lef hed_tile_SS.lib hed_tile_TT.lib hed_tile_FF.lib hed_tile.v) \
    $(TILE_LP)/reports/views_clock_SS.txt &: $(TILE_LP)/views.stamp
	mkdir -p $(TILE_LP_VIEWS)
	cp constraints/hed_tile.func.sdc constraints/hed_tile.shift.sdc $(TILE_LP_VIEWS)/
	grep -v set_driving_cell $(TILE_FUNC_SDC) > $(TILE_LP_VIEWS)/hed_tile.views.sdc
	for corner in SS TT FF; do \
	    TILE_DIR=$(TILE_LP) CORNER=$$corner $(call layout,flow/tile_lp/views.tcl,$(TILE_LP)/logs/7_views_$$corner.log) \
	        || exit 1; \
	    echo "$$corner: $$(tr '\n' ' ' < $(TILE_LP)/reports/views_clock_$$corner.txt)"; \
	done

views-tile-lp: $(TILE_LP_VIEWS)/hed_tile_SS.lib $(TILE_LP)/6_final.gds

.PHONY: views-tile-lp

# SPARE CELLS
# Each level's groups, with their places for the integration notes, and the check that they are tied, open, off
# the clock and, with a sign-off power table, drawing leakage only. The bad case has a spare on a clock buffer, a
# floating input, a spare driving logic, a tie net into logic and a spare drawing internal power.
SPARES = python3 scripts/spares.py $(addprefix --lef ,$(TARGETS_CELL_LEFS))

# With a sign-off run's power table at hand, the spares' power is read from it too. The tables of groups and places
# go into the integration notes.
spares-tile-lp: $(TILE_LP)/6_final.def
	$(SPARES) --def $< --table doc/spares_tile.rst \
	    $(addprefix --power ,$(wildcard $(BUILD)/signoff/hed_tile_lp/power/instances.tsv))

spares-top-lp: $(TOP_LP)/6_final.def
	$(SPARES) --def $< --table doc/spares_top.rst \
	    $(addprefix --power ,$(wildcard $(BUILD)/signoff/hed_top_lp/power/instances.tsv))

spares-bad:
	mkdir -p $(BUILD)/test
	if $(SPARES) --def tests/cases/spares_bad.def --power tests/cases/spares_bad_power.tsv \
	    > $(BUILD)/test/spares_bad.log 2>&1; then echo "the bad spares passed" >&2; exit 1; fi
	cat $(BUILD)/test/spares_bad.log
	grep -q '^SPARES FAIL' $(BUILD)/test/spares_bad.log

.PHONY: spares-tile-lp spares-top-lp spares-bad

# TOP GDS
# The cells and the tile come from their own GDS, and the SRAMs stay empty cells, as for release 1.1's top.
$(TOP_LP)/gds.stamp: FORCE | $(TOP_LP)/6_final.def $(TILE_LP)/6_final.gds $(TILE_LP_VIEWS)/hed_tile.lef
	@$(call stamp,$@,$(TOP_LP)/6_final.def $(TILE_LP)/6_final.gds $(TILE_LP_VIEWS)/hed_tile.lef scripts/merge_gds.py,)

$(TOP_LP)/6_final.gds: $(TOP_LP)/gds.stamp
	python3 scripts/merge_gds.py --def $(TOP_LP)/6_final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(filter-out $(TILE_LEF),$(TOP_GDS_LEFS)) $(TILE_LP_VIEWS)/hed_tile.lef) \
	    $(addprefix --gds ,$(TOP_GDS_CELLS) $(TILE_LP)/6_final.gds) \
	    --black-box 'fakeram7_*' --out $@ > $(TOP_LP)/logs/6_gds.log 2>&1; status=$$?; tail -4 $(TOP_LP)/logs/6_gds.log; \
	    exit $$status

gds-top-lp: $(TOP_LP)/6_final.gds

.PHONY: gds-top-lp

# CHECKS OF THE LOW-POWER LAYOUTS
# The own checks of release 1.1, run on the low-power netlists, parasitics and layouts, with the regular-threshold
# libraries read as well, and the top's routed logic cells held to the recovery's 28,000.
LP_CHECK_VARIABLES := EXTRA_FLAVOURS=RVT FLAT=$(LP)/flat FLAT_TOP_NETLIST=$(TOP_LP)/6_final.v \
    FLAT_TOP_SPEF=$(TOP_LP)/6_final.spef FLAT_TILE_NETLIST=$(TILE_LP)/6_final.v FLAT_TILE_SPEF=$(TILE_LP)/6_final.spef \
    FLAT_LAYOUTS="top=$(TOP_LP)/6_final.def tile=$(TILE_LP)/6_final.def" \
    FLAT_LEVEL_REPORTS="top=$(BUILD)/signoff/hed_top_lp/report.json tile=$(BUILD)/signoff/hed_tile_lp/report.json" \
    TEST=$(LP)/test TEST_TOP_NETLIST=$(TOP_LP)/6_final.v TEST_TILE_NETLIST=$(TILE_LP)/6_final.v \
    TARGETS_DIR=$(LP)/targets TARGETS_TOP=$(TOP_LP) TARGETS_TILE=$(TILE_LP) TARGETS_TILE_LEF=$(TILE_LP_VIEWS)/hed_tile.lef \
    TARGETS_OPTIONS="--max-top-logic-cells 28000"

# Nothing here rebuilds a layout: each check reads the netlists and layouts as they stand.
flat-timing-lp targets-lp scan-shift-tile-lp scan-shift-top-lp reset-x-tile-lp reset-x-top-lp:
	$(MAKE) --no-print-directory $(LP_CHECK_VARIABLES) $(patsubst %-lp,%,$@)

# FINAL NETLISTS AGAINST THE RTL
# As for release 1.1: the tile against its RTL, the top against the patched RTL, scan shift held off.
$(TILE_LP)/eq_final.stamp: FORCE | $(TILE_LP)/6_final.v
	@$(call stamp,$@,$(TILE_LP)/6_final.v $(TILE_RTL) tools/eq_job.py,$(TOOL_VERSIONS))

$(TILE_LP)/eq_final/equivalent: $(TILE_LP)/eq_final.stamp $(TILE)/ref/hed_tile.ref.v
	rm -f $@
	$(call equivalence,hed_tile,$(TILE)/ref/hed_tile.ref.v,$(TILE_LP)/6_final.v,$(TILE)/stages,\
	    $(SS_LIBS) $(LP_RVT_LIBS),clk,scan_en=0,scan_out,$(TILE_LP)/eq_final,rst_n=0,4)
	touch $@

$(TOP_LP)/eq_final.stamp: FORCE | $(TOP_LP)/6_final.v
	@$(call stamp,$@,$(TOP_LP)/6_final.v $(ECO2_RTL) tools/eq_job.py,$(TOOL_VERSIONS))

$(TOP_LP)/eq_final/equivalent: $(TOP_LP)/eq_final.stamp $(ECO2)/ref/hed_top.ref.v
	rm -f $@
	$(call equivalence,hed_top,$(ECO2)/ref/hed_top.ref.v,$(TOP_LP)/6_final.v,$(ECO2)/stages,\
	    $(SS_LIBS) $(LP_RVT_LIBS) $(TOP_MACRO_LIBS),clk,scan_en=0 scan_mode=0,scan_out,$(TOP_LP)/eq_final,\
	    rst_n=0 axi_rst_n=0,8)
	touch $@

LP_RVT_LIBS = $(foreach kind,INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz \
    AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))

eq-final-tile-lp: $(TILE_LP)/eq_final/equivalent
	@$(call equivalence_verdict,hed_tile,$(TILE_LP)/eq_final)

eq-final-top-lp: $(TOP_LP)/eq_final/equivalent
	@$(call equivalence_verdict,hed_top,$(TOP_LP)/eq_final)

.PHONY: flat-timing-lp targets-lp scan-shift-tile-lp scan-shift-top-lp reset-x-tile-lp reset-x-top-lp eq-final-tile-lp \
    eq-final-top-lp

# TOP VIEWS FOR HAND-OFF
# As for release 1.1's top: each corner's timing model and parasitics in a session of their own, with the functional
# constraints less the driving cells, on the low-power tile's views.
TOP_LP_VIEW_DIR := $(TOP_LP)/views
TOP_LP_VIEWS := $(TOP_LP_VIEW_DIR)/hed_top.lef $(TOP_LP_VIEW_DIR)/hed_top.v $(TOP_LP_VIEW_DIR)/hed_top.sdc \
    $(TOP_LP_VIEW_DIR)/hed_top.shift.sdc \
    $(foreach corner,SS TT FF,$(TOP_LP_VIEW_DIR)/hed_top_$(corner).lib $(TOP_LP_VIEW_DIR)/hed_top_$(corner).spef)

$(TOP_LP)/views.stamp: FORCE | $(TOP_LP)/6_final.odb $(TILE_LP_VIEWS)/hed_tile_SS.lib
	@$(call top_lp_stamp,$@,$(TOP_LP)/6_final.def $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) flow/top_lp/views.tcl \
	    $(addprefix $(TILE_LP_VIEWS)/,hed_tile.lef hed_tile_SS.lib hed_tile_TT.lib hed_tile_FF.lib))

$(TOP_LP_VIEWS) &: $(TOP_LP)/views.stamp
	mkdir -p $(TOP_LP_VIEW_DIR)
	grep -v set_driving_cell $(TOP_FUNC_SDC) > $(TOP_LP_VIEW_DIR)/hed_top.views.sdc
	cp $(TOP_LP)/6_final.v $(TOP_LP_VIEW_DIR)/hed_top.v
	cp $(TOP_LP)/6_final.sdc $(TOP_LP_VIEW_DIR)/hed_top.sdc
	cp $(TOP_SHIFT_SDC) $(TOP_LP_VIEW_DIR)/hed_top.shift.sdc
	for corner in SS TT FF; do \
	    $(TOP_LP_FINAL_ENV) TOP_DB=$(TOP_LP)/6_final.odb TOP_CORNERS=$$corner TOP_SDC=$(TOP_LP_VIEW_DIR)/hed_top.views.sdc \
	        TOP_VIEWS=$(TOP_LP_VIEW_DIR) $(call layout,flow/top_lp/views.tcl,$(TOP_LP)/logs/7_views_$$corner.log) || exit 1; \
	done

views-top-lp: $(TOP_LP_VIEWS) $(TOP_LP)/6_final.gds

.PHONY: views-top-lp

# PER-INSTANCE DROP OF THE LOW-POWER TOP
# As for release 1.1's ECO layout, with the powers of the low-power runs: each tile's from its sign-off run, the
# top's cells from the top's.
TOP_LP_IR := $(TOP_LP)/ir
TOP_LP_POWER_TABLE := $(BUILD)/signoff/hed_top_lp/power/instances.tsv
TILE_LP_RUN_REPORT := $(BUILD)/signoff/hed_tile_lp/report.json

$(TOP_LP)/ir.stamp: FORCE | $(TOP_LP)/6_final.odb $(TILE_LP)/6_final.odb $(TILE_LP_VIEWS)/hed_tile_SS.lib
	@$(call top_lp_stamp,$@,$(TOP_LP)/6_final.def $(wildcard $(TOP_LP_POWER_TABLE) $(TILE_LP_RUN_REPORT)) \
	    flow/top/ir.tcl flow/top/tile_power.tcl scripts/ir_report.py scripts/tracks.py scripts/bumps.py,$(IR_ACTIVITY))

$(TOP_LP_IR)/ir_report.txt: $(TOP_LP)/ir.stamp
	mkdir -p $(TOP_LP_IR)
	TILE_POWER_DB=$(TILE_LP)/6_final.odb TILE_POWER_SDC=$(TILE_FUNC_SDC) TILE_POWER_JSON=$(TOP_LP_IR)/tile_power.json \
	    IR_ACTIVITY=$(IR_ACTIVITY) $(call layout,flow/top/tile_power.tcl,$(TOP_LP)/logs/8_tile_power.log)
	python3 scripts/ir_report.py prepare --def $(TOP_LP)/6_final.def --out $(TOP_LP_IR) --tile-report $(TILE_LP_RUN_REPORT) \
	    --tile-estimate $(TOP_LP_IR)/tile_power.json --activity $(IR_ACTIVITY) --power-table $(TOP_LP_POWER_TABLE) \
	    > $(TOP_LP_IR)/macro_power.txt
	$(TOP_LP_FINAL_ENV) TOP_DB=$(TOP_LP)/6_final.odb TOP_CORNERS=SS IR_OUT=$(TOP_LP_IR) \
	    IR_MACRO_POWER="$$(cat $(TOP_LP_IR)/macro_power.txt)" IR_SUPPLY=0.63 IR_ACTIVITY=$(IR_ACTIVITY) \
	    IR_POWER_TABLE=$(TOP_LP_IR)/instance_power.tsv $(call layout,flow/top/ir.tcl,$(TOP_LP)/logs/8_ir.log)
	python3 scripts/ir_report.py report --dir $(TOP_LP_IR) --def $(TOP_LP)/6_final.def

ir-lp: $(TOP_LP_IR)/ir_report.txt
	@tail -1 $<

# SCAN CHAIN MAP AND PICTURES OF THE LOW-POWER LAYOUTS
scan-map-lp: | $(TOP_LP)/6_final.v $(TILE_LP)/6_final.v
	$(MAKE) --no-print-directory scan-map SCAN_MAP_TOP_NETLIST=$(TOP_LP)/6_final.v SCAN_MAP_TILE_NETLIST=$(TILE_LP)/6_final.v

picture-tile-lp: $(TILE_LP)/6_final.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/hed_tile_lp_routed.png \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $(TILE_LP)/logs/picture_routed.log 2>&1

picture-top-lp: $(TOP_LP)/6_final.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/hed_top_lp_routed.png \
	    PICTURE_LEFS="$(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_LP_VIEWS)/hed_tile.lef" \
	    openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_LP)/logs/picture_routed.log 2>&1

# SIGN-OFF OF THE LOW-POWER LAYOUTS
# One whole run at a time, as for release 1.1. The top's release run has a folder of its own, so that the record
# run's reports stay for flat timing and the drop report.
SIGNOFF_TOP_LP = $(BUILD)/signoff/hed_top_lp$(if $(filter --release,$(SIGNOFF_OPTIONS)),_release)

signoff-tile-lp: $(TILE_LP)/6_final.def $(TILE_LP)/6_final.gds $(TILE)/1_synth.v
	mkdir -p $(BUILD)/signoff
	flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) $(SIGNOFF_OPTIONS) signoff/hed_tile_lp.toml \
	    --out $(BUILD)/signoff/hed_tile_lp > $(BUILD)/signoff/hed_tile_lp.log 2>&1; status=$$?; \
	    tail -3 $(BUILD)/signoff/hed_tile_lp.log; exit $$status

signoff-top-lp: $(TOP_LP)/6_final.def $(TOP_LP)/6_final.gds $(ECO2)/1_synth.v $(TILE_LP_VIEWS)/hed_tile_SS.lib
	mkdir -p $(BUILD)/signoff
	flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) $(SIGNOFF_OPTIONS) signoff/hed_top_lp.toml \
	    --out $(SIGNOFF_TOP_LP) > $(SIGNOFF_TOP_LP).log 2>&1; status=$$?; tail -3 $(SIGNOFF_TOP_LP).log; exit $$status

signoff-top-lp-record:
	$(MAKE) --no-print-directory signoff-top-lp SIGNOFF_OPTIONS=--record

signoff-top-lp-release:
	$(MAKE) --no-print-directory signoff-top-lp SIGNOFF_OPTIONS=--release

.PHONY: ir-lp scan-map-lp picture-tile-lp picture-top-lp signoff-tile-lp signoff-top-lp signoff-top-lp-record \
    signoff-top-lp-release
