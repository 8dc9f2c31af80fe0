include tools/top_tools.mk

# TOP SOURCES
export TOP_BUILD := $(BUILD)/top
TOP := $(TOP_BUILD)
TOP_FUNC_SDC := constraints/hed_top.func.sdc
export TOP_SDC := $(TOP_FUNC_SDC)

# The tiles are hardened, so the top's synthesis reads every RTL file of the
# design but the tile's own and takes the tile from its Liberty view.
TOP_DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
TOP_RTL := $(filter-out rtl/hed_tile%,$(TOP_DESIGN_RTL))
TOP_SRAMS := fakeram7_256x256 fakeram7_2048x39 fakeram7_64x28
TOP_MACRO_LIBS := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib) $(TILE_LIB)

# TOP SYNTHESIS
$(TOP)/synth.stamp: FORCE | $(TILE_LIB)
	@$(call stamp,$@,$(TOP_RTL) $(TOP_FUNC_SDC) $(TILE_LIB) flow/common.tcl tools/top_tools.mk,$(TOOL_VERSIONS))

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	rm -rf $(TOP)/stages
	mkdir -p $(TOP)
	$(call write_synth_top_script,$(TOP)/synth_top.tcl)
	$(call synthesize,hed_top,$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP),$(TOP)/synth_top.tcl)
	@echo "hed_top: $$($(call cell_count,$(TOP)/logs/1_synth.log))"

# TOP FLOORPLAN, MACROS, PINS AND GRID
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/top/,setup.tcl floorplan.tcl macros.tcl pins.tcl grid.tcl) \
    flow/tile/scan_swap.tcl scripts/bumps.py

$(TOP)/floorplan.stamp: FORCE | $(TOP)/1_synth.v $(TILE_LEF)
	@$(call stamp,$@,$(TOP)/1_synth.v $(TILE_LEF) $(TILE_LIB) $(TOP_FUNC_SDC) flow/common.tcl \
	    $(TOP_FLOORPLAN_SCRIPTS),$(TOOL_VERSIONS))

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/floorplan.stamp
	mkdir -p $(TOP)/logs
	TOP_NETLIST=$(TOP)/1_synth.v $(call layout,flow/top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

# TOP PLACEMENT
TOP_PLACE_SCRIPTS := $(addprefix flow/top/,setup.tcl place.tcl collector_chain.tcl wire_room.tcl long_nets.tcl \
    scan_stitch.tcl report.tcl) $(TOP_HOOKS)

$(TOP)/place.stamp: FORCE | $(TOP)/2_floorplan.odb
	@$(call stamp,$@,$(TOP)/2_floorplan.def $(TILE_LIB) $(TOP_FUNC_SDC) flow/common.tcl $(TOP_PLACE_SCRIPTS),\
	    $(TOOL_VERSIONS))

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.v &: $(TOP)/place.stamp
	TOP_DB=$(TOP)/2_floorplan.odb $(call layout,flow/top/place.tcl,$(TOP)/logs/3_place.log); status=$$?; \
	    sed -n '/^setup_wns_ps/,$$p' $(TOP)/reports/place_summary.txt; exit $$status

# TOP CLOCK TREE
# The slow corner for setup and the fast one for hold.
TOP_CTS_SCRIPTS := $(addprefix flow/top/,setup.tcl cts.tcl report.tcl) $(TOP_HOOKS)

$(TOP)/cts.stamp: FORCE | $(TOP)/3_place.odb
	@$(call stamp,$@,$(TOP)/3_place.def $(TILE_LIB) $(TILE_LIB_FF) $(TILE_CLOCK_REPORT) $(TOP_FUNC_SDC) flow/common.tcl \
	    $(TOP_CTS_SCRIPTS),$(TOOL_VERSIONS))

$(TOP)/4_cts.odb $(TOP)/4_cts.def &: $(TOP)/cts.stamp
	TOP_DB=$(TOP)/3_place.odb TOP_CORNERS="SS FF" $(call layout,flow/top/cts.tcl,$(TOP)/logs/4_cts.log); status=$$?; \
	    sed -n '/^setup_wns_ps/,/^cells/p' $(TOP)/reports/cts_summary.txt; exit $$status

# TOP HOLD IN SHIFT MODE
# A session of its own with the shift constraints alone, after the functional repair of the tree stage.
TOP_SHIFT_SDC := constraints/hed_top.shift.sdc
TOP_SHIFT_SCRIPTS := $(addprefix flow/top/,setup.tcl shift_hold.tcl) $(TOP_HOOKS)

$(TOP)/shift.stamp: FORCE | $(TOP)/4_cts.odb
	@$(call stamp,$@,$(TOP)/4_cts.def $(TILE_LIB) $(TILE_LIB_FF) $(TOP_SHIFT_SDC) flow/common.tcl $(TOP_SHIFT_SCRIPTS),\
	    $(TOOL_VERSIONS))

$(TOP)/4_1_shift.odb $(TOP)/4_1_shift.def &: $(TOP)/shift.stamp
	TOP_DB=$(TOP)/4_cts.odb TOP_CORNERS="SS FF" TOP_SDC=$(TOP_SHIFT_SDC) \
	    $(call layout,flow/top/shift_hold.tcl,$(TOP)/logs/4_1_shift.log); status=$$?; tail -2 $(TOP)/logs/4_1_shift.log; \
	    exit $$status

# TOP ROUTING
TOP_ROUTE_SCRIPTS := $(addprefix flow/top/,sram_grid.tcl setup.tcl route.tcl long_nets.tcl report.tcl) $(TOP_HOOKS)

$(TOP)/route.stamp: FORCE | $(TOP)/4_1_shift.odb
	@$(call stamp,$@,$(TOP)/4_1_shift.def $(TILE_LIB) $(TILE_LIB_FF) $(TOP_FUNC_SDC) flow/common.tcl $(TOP_ROUTE_SCRIPTS),\
	    $(TOOL_VERSIONS))

$(TOP)/5_route.odb $(TOP)/5_route.def $(TOP)/5_route.spef $(TOP)/5_route.sdc &: $(TOP)/route.stamp
	TOP_DB=$(TOP)/4_1_shift.odb TOP_CORNERS="SS FF" $(call layout,flow/top/route.tcl,$(TOP)/logs/5_route.log); status=$$?; \
	    sed -n '/^setup_wns_ps/,/^cells/p' $(TOP)/reports/route_summary.txt; exit $$status

# TOP ECO
# Five rounds on the routed database, each routing its touched nets again. The first takes the shift constraints:
# slew and load repair, one step up for the clock leaves that are too slow, and hold in shift mode. The second and
# third take the functional constraints and repair setup, then hold, on the extracted wires; they follow the first
# because its repairs know nothing of functional setup. The fourth gives the output ports a hold margin in shift
# mode. The fifth resizes the clock leaves that are still too slow until they meet, and repairs hold on what their
# sinks launch, in shift mode, leaving the rest of the layout as it was.
TOP_ECO_SCRIPTS := $(addprefix flow/top/,setup.tcl eco.tcl) $(TOP_HOOKS)

$(TOP)/eco_shift.stamp: FORCE | $(TOP)/5_route.odb
	@$(call stamp,$@,$(TOP)/5_route.def $(TOP)/5_route.spef $(TILE_LIB) $(TILE_LIB_FF) $(TOP_SHIFT_SDC) flow/common.tcl \
	    $(TOP_ECO_SCRIPTS),$(TOOL_VERSIONS))

$(TOP)/5_2_shift.odb $(TOP)/5_2_shift.def $(TOP)/5_2_shift.spef &: $(TOP)/eco_shift.stamp
	TOP_DB=$(TOP)/5_route.odb TOP_CORNERS="SS FF" TOP_SDC=$(TOP_SHIFT_SDC) TOP_ECO_STEP=shift \
	    TOP_ECO_SPEF=$(TOP)/5_route.spef TOP_ECO_RESULT=5_2_shift \
	    $(call layout,flow/top/eco.tcl,$(TOP)/logs/5_2_shift.log); status=$$?; tail -6 $(TOP)/logs/5_2_shift.log; \
	    exit $$status

$(TOP)/eco.stamp: FORCE | $(TOP)/5_2_shift.odb
	@$(call stamp,$@,$(TOP)/5_2_shift.def $(TOP)/5_2_shift.spef $(TILE_LIB) $(TILE_LIB_FF) $(TILE_CLOCK_REPORT) $(TOP_FUNC_SDC) \
	    flow/common.tcl $(TOP_ECO_SCRIPTS),$(TOOL_VERSIONS))

$(TOP)/5_3_setup.odb $(TOP)/5_3_setup.def $(TOP)/5_3_setup.spef &: $(TOP)/eco.stamp
	TOP_DB=$(TOP)/5_2_shift.odb TOP_CORNERS="SS FF" TOP_ECO_STEP=setup TOP_ECO_SPEF=$(TOP)/5_2_shift.spef \
	    TOP_ECO_RESULT=5_3_setup $(call layout,flow/top/eco.tcl,$(TOP)/logs/5_3_setup.log); status=$$?; \
	    tail -6 $(TOP)/logs/5_3_setup.log; exit $$status

# A second functional round starts from the first one's extracted wires, which the global routes of the first
# round's repairs misjudged. It ends with a slew repair that keeps a margin against sign-off's extraction, and a
# hold repair of the output ports with the margin that flat timing's later mean clock arrival asks for.
TOP_ECO_SLEW_MARGIN := 15
TOP_ECO_OUTPUT_HOLD_MARGIN := 12

$(TOP)/eco_2.stamp: FORCE | $(TOP)/5_3_setup.odb
	@$(call stamp,$@,$(TOP)/5_3_setup.def $(TOP)/5_3_setup.spef $(TILE_LIB) $(TILE_LIB_FF) $(TILE_CLOCK_REPORT) $(TOP_FUNC_SDC) \
	    flow/common.tcl $(TOP_ECO_SCRIPTS),$(TOOL_VERSIONS) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_OUTPUT_HOLD_MARGIN))

$(TOP)/5_4_setup.odb $(TOP)/5_4_setup.def $(TOP)/5_4_setup.spef &: $(TOP)/eco_2.stamp
	TOP_DB=$(TOP)/5_3_setup.odb TOP_CORNERS="SS FF" TOP_ECO_STEP=setup TOP_ECO_SPEF=$(TOP)/5_3_setup.spef \
	    TOP_ECO_RESULT=5_4_setup TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	    TOP_ECO_OUTPUT_HOLD_MARGIN=$(TOP_ECO_OUTPUT_HOLD_MARGIN) $(call layout,flow/top/eco.tcl,$(TOP)/logs/5_4_setup.log); \
	    status=$$?; tail -6 $(TOP)/logs/5_4_setup.log; exit $$status

# The fourth round takes the shift constraints again, for the output ports' hold margin alone.
$(TOP)/eco_3.stamp: FORCE | $(TOP)/5_4_setup.odb
	@$(call stamp,$@,$(TOP)/5_4_setup.def $(TOP)/5_4_setup.spef $(TILE_LIB) $(TILE_LIB_FF) $(TOP_SHIFT_SDC) \
	    flow/common.tcl $(TOP_ECO_SCRIPTS),$(TOOL_VERSIONS) $(TOP_ECO_OUTPUT_HOLD_MARGIN))

$(TOP)/5_5_hold.odb $(TOP)/5_5_hold.def $(TOP)/5_5_hold.spef &: $(TOP)/eco_3.stamp
	TOP_DB=$(TOP)/5_4_setup.odb TOP_CORNERS="SS FF" TOP_SDC=$(TOP_SHIFT_SDC) TOP_ECO_STEP=output_hold \
	    TOP_ECO_SPEF=$(TOP)/5_4_setup.spef TOP_ECO_RESULT=5_5_hold TOP_ECO_OUTPUT_HOLD_MARGIN=$(TOP_ECO_OUTPUT_HOLD_MARGIN) \
	    $(call layout,flow/top/eco.tcl,$(TOP)/logs/5_5_hold.log); status=$$?; \
	    tail -6 $(TOP)/logs/5_5_hold.log; exit $$status

# The fifth round: the clock leaves.
$(TOP)/eco_4.stamp: FORCE | $(TOP)/5_5_hold.odb
	@$(call stamp,$@,$(TOP)/5_5_hold.def $(TOP)/5_5_hold.spef $(TILE_LIB) $(TILE_LIB_FF) $(TOP_SHIFT_SDC) \
	    flow/common.tcl $(TOP_ECO_SCRIPTS),$(TOOL_VERSIONS))

$(TOP)/5_6_leaves.odb $(TOP)/5_6_leaves.def $(TOP)/5_6_leaves.spef &: $(TOP)/eco_4.stamp
	TOP_DB=$(TOP)/5_5_hold.odb TOP_CORNERS="SS FF" TOP_SDC=$(TOP_SHIFT_SDC) TOP_ECO_STEP=leaves \
	    TOP_ECO_SPEF=$(TOP)/5_5_hold.spef TOP_ECO_RESULT=5_6_leaves \
	    $(call layout,flow/top/eco.tcl,$(TOP)/logs/5_6_leaves.log); status=$$?; \
	    tail -6 $(TOP)/logs/5_6_leaves.log; exit $$status

# The last round: hold on the top's own registers under the functional constraints, with a margin against
# sign-off's extraction. The hand-off SDC stays the functional one that the routing session resolved.
TOP_ECO_FINAL_HOLD_MARGIN := 8

$(TOP)/eco_5.stamp: FORCE | $(TOP)/5_6_leaves.odb
	@$(call stamp,$@,$(TOP)/5_6_leaves.def $(TOP)/5_6_leaves.spef $(TILE_LIB) $(TILE_LIB_FF) $(TOP_FUNC_SDC) \
	    flow/common.tcl $(TOP_ECO_SCRIPTS),$(TOOL_VERSIONS) $(TOP_ECO_FINAL_HOLD_MARGIN))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/6_final.sdc &: $(TOP)/eco_5.stamp
	TOP_DB=$(TOP)/5_6_leaves.odb TOP_CORNERS="SS FF" TOP_ECO_STEP=final_hold \
	    TOP_ECO_SPEF=$(TOP)/5_6_leaves.spef TOP_ECO_RESULT=6_final TOP_ECO_FINAL_HOLD_MARGIN=$(TOP_ECO_FINAL_HOLD_MARGIN) \
	    $(call layout,flow/top/eco.tcl,$(TOP)/logs/6_eco.log); status=$$?; \
	    tail -6 $(TOP)/logs/6_eco.log; cp $(TOP)/5_route.sdc $(TOP)/6_final.sdc; exit $$status

# TOP GDS
# The cells and the tile come from their own GDS. The kit ships no layout of
# its fakerams, so they stay empty cells that sign-off takes as their LEF pins.
TILE_GDS := $(TILE)/6_final.gds
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_LEF)
TOP_GDS_CELLS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP)/gds.stamp: FORCE | $(TOP)/6_final.def $(TILE_GDS) $(TILE_LEF)
	@$(call stamp,$@,$(TOP)/6_final.def $(TILE_GDS) $(TILE_LEF) scripts/merge_gds.py,)

$(TOP)/6_final.gds: $(TOP)/gds.stamp
	python3 scripts/merge_gds.py --def $(TOP)/6_final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS) $(TILE_GDS)) \
	    --black-box 'fakeram7_*' --out $@ > $(TOP)/logs/6_gds.log 2>&1; status=$$?; tail -4 $(TOP)/logs/6_gds.log; \
	    exit $$status

# TOP VIEWS FOR HAND-OFF
# Each corner's timing model and parasitics come from a session of their own,
# with the functional constraints less the driving cells. The functional SDC is
# the one that the routed session read, with the port budgets resolved; the
# shift-mode SDC goes as it stands.
TOP_VIEW_DIR := $(TOP)/views
TOP_VIEWS := $(TOP_VIEW_DIR)/hed_top.lef $(TOP_VIEW_DIR)/hed_top.v $(TOP_VIEW_DIR)/hed_top.sdc \
    $(TOP_VIEW_DIR)/hed_top.shift.sdc \
    $(foreach corner,SS TT FF,$(TOP_VIEW_DIR)/hed_top_$(corner).lib $(TOP_VIEW_DIR)/hed_top_$(corner).spef)

$(TOP)/views.stamp: FORCE | $(TOP)/6_final.odb
	@$(call stamp,$@,$(TOP)/6_final.def $(TILE_LIB) $(TILE_LIB_TT) $(TILE_LIB_FF) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
	    flow/common.tcl flow/top/setup.tcl flow/top/views.tcl $(TOP_HOOKS),$(TOOL_VERSIONS))

$(TOP_VIEWS) &: $(TOP)/views.stamp
	mkdir -p $(TOP_VIEW_DIR)
	grep -v set_driving_cell $(TOP_FUNC_SDC) > $(TOP_VIEW_DIR)/hed_top.views.sdc
	cp $(TOP)/6_final.v $(TOP_VIEW_DIR)/hed_top.v
	cp $(TOP)/6_final.sdc $(TOP_VIEW_DIR)/hed_top.sdc
	cp $(TOP_SHIFT_SDC) $(TOP_VIEW_DIR)/hed_top.shift.sdc
	for corner in SS TT FF; do \
	    TOP_DB=$(TOP)/6_final.odb TOP_CORNERS=$$corner TOP_SDC=$(TOP_VIEW_DIR)/hed_top.views.sdc TOP_VIEWS=$(TOP_VIEW_DIR) \
	        $(call layout,flow/top/views.tcl,$(TOP)/logs/7_views_$$corner.log) || exit 1; \
	done

# TOP STATIC DROP
# The drop of each rail at every tile instance and at the top's own cells, at
# 1.25 times the peak power. The cells take the workload's power from the
# sign-off run where it has one, and a vectorless activity of 0.2 otherwise.
# The tile takes its own run's power, or else a vectorless estimate of its
# latest database.
TOP_IR := $(TOP)/ir
IR_ACTIVITY := 0.2
TOP_POWER_TABLE := $(BUILD)/signoff/hed_top/power/instances.tsv
TILE_RUN_REPORT := $(BUILD)/signoff/hed_tile/report.json
TILE_LATEST_DB = $(firstword $(wildcard $(TILE)/6_final.odb) $(TILE)/3_place.odb)

$(TOP)/ir.stamp: FORCE | $(TOP)/6_final.odb
	@$(call stamp,$@,$(TOP)/6_final.def $(wildcard $(TOP_POWER_TABLE) $(TILE_RUN_REPORT)) flow/top/ir.tcl \
	    flow/top/tile_power.tcl scripts/ir_report.py scripts/tracks.py scripts/bumps.py,$(TOOL_VERSIONS) $(IR_ACTIVITY))

$(TOP_IR)/ir_report.txt: $(TOP)/ir.stamp
	mkdir -p $(TOP_IR)
	TILE_POWER_DB=$(TILE_LATEST_DB) TILE_POWER_SDC=$(TILE_FUNC_SDC) TILE_POWER_JSON=$(TOP_IR)/tile_power.json \
	    IR_ACTIVITY=$(IR_ACTIVITY) $(call layout,flow/top/tile_power.tcl,$(TOP)/logs/8_tile_power.log)
	python3 scripts/ir_report.py prepare --def $(TOP)/6_final.def --out $(TOP_IR) --tile-report $(TILE_RUN_REPORT) \
	    --tile-estimate $(TOP_IR)/tile_power.json --activity $(IR_ACTIVITY) --power-table $(TOP_POWER_TABLE) \
	    > $(TOP_IR)/macro_power.txt
	TOP_DB=$(TOP)/6_final.odb TOP_CORNERS=SS IR_OUT=$(TOP_IR) IR_MACRO_POWER="$$(cat $(TOP_IR)/macro_power.txt)" \
	    IR_SUPPLY=0.63 IR_ACTIVITY=$(IR_ACTIVITY) IR_POWER_TABLE=$(TOP_IR)/instance_power.tsv \
	    $(call layout,flow/top/ir.tcl,$(TOP)/logs/8_ir.log)
	python3 scripts/ir_report.py report --dir $(TOP_IR) --def $(TOP)/6_final.def

# TOP EQUIVALENCE
# The final netlist against the RTL, with the tiles and SRAMs as boxes at their pins, scan shift and test mode held
# off, and the scan outputs left out of both sides. It is the proof behind the functional constraints' false paths
# to the SI pins: with scan_en low the routed top does exactly what the RTL does, so no SI pin is ever sampled.
# Both sides start from eight cycles of both resets, which pass the synchronizers and the tiles' reset registers.
$(TOP)/ref.stamp: FORCE
	@$(call stamp,$@,$(TOP_RTL) $(TILE_LIB),$(TOOL_VERSIONS))

$(TOP)/ref/hed_top.ref.v: $(TOP)/ref.stamp
	$(call reference,hed_top,$(TOP_RTL),$(SS_LIBS) $(TOP_MACRO_LIBS),$@,scan_out)

$(TOP)/eq_final.stamp: FORCE | $(TOP)/6_final.v
	@$(call stamp,$@,$(TOP)/6_final.v $(TOP_RTL) tools/eq_job.py,$(TOOL_VERSIONS))

$(TOP)/eq_final/equivalent: $(TOP)/eq_final.stamp $(TOP)/ref/hed_top.ref.v
	rm -f $@
	$(call equivalence,hed_top,$(TOP)/ref/hed_top.ref.v,$(TOP)/6_final.v,$(TOP)/stages,$(SS_LIBS) $(TOP_MACRO_LIBS),\
	    clk,scan_en=0 scan_mode=0,scan_out,$(TOP)/eq_final,rst_n=0 axi_rst_n=0,8)
	touch $@

# TOP SIGN-OFF
# One whole sign-off run at a time on this machine, so each waits for the lock.
signoff-top: $(TOP)/6_final.def $(TOP)/6_final.gds
	mkdir -p $(BUILD)/signoff
	flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) $(SIGNOFF_OPTIONS) signoff/hed_top.toml --out $(BUILD)/signoff/hed_top \
	    > $(BUILD)/signoff/hed_top.log 2>&1; status=$$?; tail -3 $(BUILD)/signoff/hed_top.log; exit $$status

# TOP CHECKS AND PICTURE
# The feed points of the sign-off configuration must lie on this die's bumps.
check-floorplan-top: $(TOP)/3_place.def
	$(CHECK_FLOORPLAN) $(foreach sram,$(TOP_SRAMS),--lef $(PLATFORM_DIR)/lef/$(sram).lef) --lef $(TILE_LEF) \
	    --level top --def $< --top-layer M7
	python3 scripts/bumps.py --def $< --check signoff/hed_top.toml

early-top: $(TOP)/3_place.def
	signoff run signoff/hed_top.toml --early $< --out $(BUILD)/signoff/early-top

picture-top: $(TOP)/3_place.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/hed_top_placed.png \
	    PICTURE_LEFS="$(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_LEF)" \
	    openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1

picture-top-routed: $(TOP)/6_final.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/hed_top_routed.png \
	    PICTURE_LEFS="$(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_LEF)" \
	    openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1

# BUMP MAP
# The lattice over the tiles and SRAMs, and each tile's offset from it, for the grid plan. The floorplan serves too:
# make bump-map BUMP_MAP_DEF=build/top/2_floorplan.def
BUMP_MAP_DEF := $(TOP)/6_final.def
BUMP_MAP_PNG := doc/images/bump_map.png
BUMP_MAP_RST := doc/bump_table.rst

bump-map: $(BUMP_MAP_DEF)
	mkdir -p $(dir $(BUMP_MAP_PNG))
	python3 scripts/bump_map.py --def $< --lef $(TILE_LEF) \
	    $(foreach sram,$(TOP_SRAMS),--lef $(PLATFORM_DIR)/lef/$(sram).lef) --png $(BUMP_MAP_PNG) --rst $(BUMP_MAP_RST)

.PHONY: bump-map

# SCAN CHAIN MAP
# Each scan port bit traced through the final netlists to its level, tile instance and chain, for the integration
# notes. The netlists are read as they stand and are not prerequisites, since their stamps would start a new route
# on any changed input. Another layout serves too: make scan-map SCAN_MAP_TOP_NETLIST=OTHER/6_final.v
SCAN_MAP_TOP_NETLIST := $(TOP)/6_final.v
SCAN_MAP_TILE_NETLIST := $(TILE)/6_final.v
SCAN_MAP_RST := doc/scan_map.rst

scan-map:
	python3 scripts/scan_map.py --top-netlist $(SCAN_MAP_TOP_NETLIST) --tile-netlist $(SCAN_MAP_TILE_NETLIST) \
	    $(TEST_LIBRARY) --out $(SCAN_MAP_RST)

.PHONY: scan-map

picture: picture-top

# TOP TARGETS
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
shift-hold-top: $(TOP)/4_1_shift.odb
route-top: $(TOP)/5_route.odb
eco-shift-top: $(TOP)/5_2_shift.odb
eco-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
views-top: $(TOP_VIEWS)
handoff-top: $(TOP_VIEWS) $(TOP)/6_final.gds
ir-top: $(TOP_IR)/ir_report.txt
	@tail -1 $<
eq-final-top: $(TOP)/eq_final/equivalent
	@$(call equivalence_verdict,hed_top,$(TOP)/eq_final)

clean-top:
	rm -rf $(TOP)

# The drop report is left to 'make signoff', after the sign-off run whose workload power it takes: without it the
# vectorless estimate at an activity of 0.2 read up to 1.98% (u_tile_7, VSS) on a clean build, over the limits.
TOP_ALL := picture-top early-top handoff-top picture-top-routed
TOP_CI_STEPS := early-top

.PHONY: synth-top floorplan-top place-top cts-top shift-hold-top route-top eco-shift-top eco-top gds-top views-top handoff-top ir-top signoff-top \
    eq-final-top \
    picture-top-routed check-floorplan-top early-top picture-top picture clean-top
