# ECO 1: ERRORED-HEADER COUNT
# The frozen RTL and the top's layout stay as they are. The change is one patch, applied to a copy of the RTL,
# model and testbench, and made on the routed database of the top as a stage of its own.
ECO := $(BUILD)/eco
ECO_PATCH := eco/errcount.patch
ECO_SRC := $(ECO)/src
ECO_DESIGN := designs/hed_top_errcount.json
ECO_FROZEN := design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/directed_t*.hex) tests/test_model.py
ECO_PREFIX := eco1_

# PATCHED SOURCES
$(ECO)/src.stamp: FORCE
	@$(call stamp,$@,$(ECO_FROZEN) $(ECO_PATCH),)

$(ECO_SRC)/design.json: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_FROZEN) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)

eco-src: $(ECO_SRC)/design.json

# PATCHED MODEL AND TESTBENCH
# The bench of the patched design runs in sign-off with the ECO's configuration. Run once on the frozen RTL, its
# errored-header test must fail on the first read of the new register.
test-model-eco: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench-eco: $(ECO_SRC)/design.json
	signoff run -j $(TOOL_THREADS) signoff/hed_top_errcount.toml --only lock,design,bench,coverage \
	    --out $(BUILD)/signoff/bench-eco

ECO_BAD := $(ECO)/bench_frozen_rtl
bench-eco-bad: $(ECO_SRC)/design.json
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	python3 -c 'import json; design = json.load(open("design.json")); \
	    [print(f) for f in design["files"]]; \
	    [print("$(ECO_SRC)/" + f) for f in design["bench"]["files"]]' > $(ECO_BAD)/bench.f
	ls sim/*.v >> $(ECO_BAD)/bench.f
	$(call simulate,$(ECO_BAD)/bench.f,$(BENCH_TOP),1,--timescale 1ns/1ps +test=errcount,$(ECO_BAD)/bench.log); \
	    status=$$?; grep -m 2 'BENCH ERROR' $(ECO_BAD)/bench.log; tail -2 $(ECO_BAD)/bench.log; \
	    if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(ECO_BAD)/bench.log && \
	        grep -q 'errored-headers counter' $(ECO_BAD)/bench.log; then \
	        echo "bench-eco-bad: the patched bench fails on the frozen RTL, as it must"; \
	    else echo "bench-eco-bad: the patched bench did not fail on the frozen RTL"; exit 1; fi

mutants-eco: $(ECO_SRC)/design.json
	signoff run -j $(TOOL_THREADS) signoff/hed_top_errcount.toml --only mutants --out $(BUILD)/signoff/mutants-eco

# PATCHED SYNTHESIS
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO)/synth.stamp: FORCE | $(ECO_SRC)/design.json $(TILE_LIB)
	@$(call stamp,$@,$(ECO_RTL) $(TOP_FUNC_SDC) $(TILE_LIB) flow/common.tcl tools/top_tools.mk,$(TOOL_VERSIONS))

$(ECO)/1_synth.v: $(ECO)/synth.stamp
	rm -rf $(ECO)/stages
	$(call write_synth_top_script,$(ECO)/synth_top.tcl)
	$(call synthesize,hed_top,$(ECO_RTL),$(TOP_FUNC_SDC),$(ECO),$(ECO)/synth_top.tcl)
	@echo "hed_top patched: $$($(call cell_count,$(ECO)/logs/1_synth.log))"

# THE PATCH
# Registers whose next state changes only for addresses that random words seldom reach are named.
ECO_CHANGED := u_axi_slave\.request_(error|register).*
ECO_LIBERTY := $(foreach kind,AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
    SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))

$(ECO)/patch.stamp: FORCE | $(ECO)/1_synth.v $(TOP)/6_final.v
	@$(call stamp,$@,$(TOP)/1_synth.v $(ECO)/1_synth.v $(TOP)/6_final.v scripts/eco_patch.py,$(ECO_CHANGED))

$(ECO)/patch.tcl: $(ECO)/patch.stamp
	python3 scripts/eco_patch.py --frozen $(TOP)/1_synth.v --patched $(ECO)/1_synth.v --layout $(TOP)/6_final.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --changed '$(ECO_CHANGED)' --prefix $(ECO_PREFIX) \
	    --out $@ > $(ECO)/patch.txt
	head -40 $(ECO)/patch.txt

# THE CHANGE ON THE ROUTED DATABASE
# New cells are placed beside their fan-in with every start cell locked, and only the nets that they touch are
# routed again.
ECO_SCRIPTS := flow/top/setup.tcl flow/top/eco_change.tcl $(TOP_HOOKS)

$(ECO)/change.stamp: FORCE | $(ECO)/patch.tcl $(TOP)/6_final.odb
	@$(call stamp,$@,$(TOP)/6_final.def $(ECO)/patch.tcl $(TILE_LIB) $(TILE_LIB_FF) $(TOP_FUNC_SDC) flow/common.tcl \
	    $(ECO_SCRIPTS),$(TOOL_VERSIONS) $(ECO_PREFIX))

$(ECO)/1_change.odb $(ECO)/1_change.def $(ECO)/1_change.spef $(ECO)/reports/eco_start_cells.txt \
    $(ECO)/reports/eco_endpoints.txt &: $(ECO)/change.stamp
	mkdir -p $(ECO)/logs $(ECO)/reports
	TOP_DB=$(TOP)/6_final.odb TOP_CORNERS="SS FF" ECO_BUILD=$(ECO) ECO_PATCH=$(ECO)/patch.tcl ECO_PREFIX=$(ECO_PREFIX) \
	    ECO_RESULT=1_change $(call layout,flow/top/eco_change.tcl,$(ECO)/logs/1_change.log); status=$$?; \
	    grep '^ECO: ' $(ECO)/logs/1_change.log; tail -4 $(ECO)/logs/1_change.log; exit $$status

.PHONY: eco-src test-model-eco bench-eco bench-eco-bad mutants-eco

# REPAIR ROUNDS
# Buffers only: slew, setup and hold under the functional constraints, with the hold margin of the top's last
# round, then hold under the shift constraints for the new links of the scan chain.
ECO_REPAIR_SCRIPTS := flow/top/setup.tcl flow/top/eco_repair.tcl $(TOP_HOOKS)
ECO_FUNC_HOLD_MARGIN := 8
ECO_LISTS := ECO_START_CELLS=$(ECO)/reports/eco_start_cells.txt ECO_ENDPOINTS=$(ECO)/reports/eco_endpoints.txt
ECO_SHIFT_HOLD_MARGIN := 3

$(ECO)/func.stamp: FORCE | $(ECO)/1_change.odb
	@$(call stamp,$@,$(ECO)/1_change.def $(ECO)/1_change.spef $(ECO)/reports/eco_start_cells.txt \
	    $(ECO)/reports/eco_endpoints.txt $(TILE_LIB) $(TILE_LIB_FF) $(TOP_FUNC_SDC) flow/common.tcl $(ECO_REPAIR_SCRIPTS),$(TOOL_VERSIONS) $(ECO_FUNC_HOLD_MARGIN))

$(ECO)/2_func.odb $(ECO)/2_func.def $(ECO)/2_func.spef &: $(ECO)/func.stamp
	TOP_DB=$(ECO)/1_change.odb TOP_CORNERS="SS FF" ECO_BUILD=$(ECO) $(ECO_LISTS) ECO_STEP=func ECO_SPEF=$(ECO)/1_change.spef \
	    ECO_RESULT=2_func ECO_HOLD_MARGIN=$(ECO_FUNC_HOLD_MARGIN) \
	    $(call layout,flow/top/eco_repair.tcl,$(ECO)/logs/2_func.log); status=$$?; \
	    grep '^ECO ' $(ECO)/logs/2_func.log; tail -6 $(ECO)/logs/2_func.log; exit $$status

# A second functional round starts from the first one's extracted wires, which its global routes misjudged.
$(ECO)/func_2.stamp: FORCE | $(ECO)/2_func.odb
	@$(call stamp,$@,$(ECO)/2_func.def $(ECO)/2_func.spef $(ECO)/reports/eco_start_cells.txt \
	    $(ECO)/reports/eco_endpoints.txt $(TILE_LIB) $(TILE_LIB_FF) $(TOP_FUNC_SDC) flow/common.tcl $(ECO_REPAIR_SCRIPTS),\
	    $(TOOL_VERSIONS) $(ECO_FUNC_HOLD_MARGIN))

$(ECO)/3_func.odb $(ECO)/3_func.def $(ECO)/3_func.spef &: $(ECO)/func_2.stamp
	TOP_DB=$(ECO)/2_func.odb TOP_CORNERS="SS FF" ECO_BUILD=$(ECO) $(ECO_LISTS) ECO_STEP=func ECO_SPEF=$(ECO)/2_func.spef \
	    ECO_RESULT=3_func ECO_HOLD_MARGIN=$(ECO_FUNC_HOLD_MARGIN) \
	    $(call layout,flow/top/eco_repair.tcl,$(ECO)/logs/3_func.log); status=$$?; \
	    grep '^ECO ' $(ECO)/logs/3_func.log; tail -6 $(ECO)/logs/3_func.log; exit $$status

$(ECO)/shift.stamp: FORCE | $(ECO)/3_func.odb
	@$(call stamp,$@,$(ECO)/3_func.def $(ECO)/3_func.spef $(TILE_LIB) $(TILE_LIB_FF) $(TOP_SHIFT_SDC) flow/common.tcl \
	    $(ECO_REPAIR_SCRIPTS),$(TOOL_VERSIONS) $(ECO_SHIFT_HOLD_MARGIN))

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef $(ECO)/6_final.sdc &: $(ECO)/shift.stamp
	TOP_DB=$(ECO)/3_func.odb TOP_CORNERS="SS FF" TOP_SDC=$(TOP_SHIFT_SDC) ECO_BUILD=$(ECO) $(ECO_LISTS) ECO_STEP=shift \
	    ECO_SPEF=$(ECO)/3_func.spef ECO_RESULT=6_final ECO_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) \
	    $(call layout,flow/top/eco_repair.tcl,$(ECO)/logs/6_shift.log); status=$$?; \
	    grep '^ECO ' $(ECO)/logs/6_shift.log; tail -6 $(ECO)/logs/6_shift.log; cp $(TOP)/6_final.sdc $(ECO)/6_final.sdc; \
	    exit $$status

# ECO GDS AND VIEWS
$(ECO)/gds.stamp: FORCE | $(ECO)/6_final.def $(TILE_GDS) $(TILE_LEF)
	@$(call stamp,$@,$(ECO)/6_final.def $(TILE_GDS) $(TILE_LEF) scripts/merge_gds.py,)

$(ECO)/6_final.gds: $(ECO)/gds.stamp
	python3 scripts/merge_gds.py --def $(ECO)/6_final.def --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS) $(TILE_GDS)) \
	    --black-box 'fakeram7_*' --out $@ > $(ECO)/logs/6_gds.log 2>&1; status=$$?; tail -4 $(ECO)/logs/6_gds.log; \
	    exit $$status

ECO_VIEW_DIR := $(ECO)/views
ECO_VIEWS := $(ECO_VIEW_DIR)/hed_top.lef $(ECO_VIEW_DIR)/hed_top.v $(ECO_VIEW_DIR)/hed_top.sdc \
    $(ECO_VIEW_DIR)/hed_top.shift.sdc \
    $(foreach corner,SS TT FF,$(ECO_VIEW_DIR)/hed_top_$(corner).lib $(ECO_VIEW_DIR)/hed_top_$(corner).spef)

$(ECO)/views.stamp: FORCE | $(ECO)/6_final.odb
	@$(call stamp,$@,$(ECO)/6_final.def $(TILE_LIB) $(TILE_LIB_TT) $(TILE_LIB_FF) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
	    flow/common.tcl flow/top/setup.tcl flow/top/views.tcl $(TOP_HOOKS),$(TOOL_VERSIONS))

$(ECO_VIEWS) &: $(ECO)/views.stamp
	mkdir -p $(ECO_VIEW_DIR)
	grep -v set_driving_cell $(TOP_FUNC_SDC) > $(ECO_VIEW_DIR)/hed_top.views.sdc
	cp $(ECO)/6_final.v $(ECO_VIEW_DIR)/hed_top.v
	cp $(ECO)/6_final.sdc $(ECO_VIEW_DIR)/hed_top.sdc
	cp $(TOP_SHIFT_SDC) $(ECO_VIEW_DIR)/hed_top.shift.sdc
	for corner in SS TT FF; do \
	    TOP_DB=$(ECO)/6_final.odb TOP_CORNERS=$$corner TOP_SDC=$(ECO_VIEW_DIR)/hed_top.views.sdc TOP_VIEWS=$(ECO_VIEW_DIR) \
	        $(call layout,flow/top/views.tcl,$(ECO)/logs/7_views_$$corner.log) || exit 1; \
	done

eco-layout: $(ECO)/6_final.gds $(ECO_VIEWS)

.PHONY: eco-layout

# FROZEN CELLS
# The sign-off configuration's [frozen] table lists by name the start cells that the ECO removed, which are the
# gates swept from the rewired inputs. It is generated from the change stage's report and committed.
ECO_FROZEN_TOML := signoff/hed_top_errcount.frozen.toml

eco-frozen: $(ECO)/1_change.odb
	python3 scripts/eco_frozen.py --removed $(ECO)/reports/eco_removed.txt --start $(TOP)/6_final.def \
	    --out $(ECO_FROZEN_TOML)

# CHECKS OF THE ECO LAYOUT
# The own checks of the top, run on the ECO layout: the final netlist against the patched RTL, flat timing of the
# array, the per-instance drop, scan shift, the four-state reset and the targets. Each writes into the ECO's folder.
$(ECO)/ref.stamp: FORCE | $(ECO_SRC)/design.json
	@$(call stamp,$@,$(ECO_RTL) $(TILE_LIB),$(TOOL_VERSIONS))

$(ECO)/ref/hed_top.ref.v: $(ECO)/ref.stamp
	$(call reference,hed_top,$(ECO_RTL),$(SS_LIBS) $(TOP_MACRO_LIBS),$@,scan_out)

$(ECO)/eq_final.stamp: FORCE | $(ECO)/6_final.v
	@$(call stamp,$@,$(ECO)/6_final.v $(ECO_RTL) tools/eq_job.py,$(TOOL_VERSIONS))

$(ECO)/eq_final/equivalent: $(ECO)/eq_final.stamp $(ECO)/ref/hed_top.ref.v
	rm -f $@
	$(call equivalence,hed_top,$(ECO)/ref/hed_top.ref.v,$(ECO)/6_final.v,$(ECO)/stages,$(SS_LIBS) $(TOP_MACRO_LIBS),\
	    clk,scan_en=0 scan_mode=0,scan_out,$(ECO)/eq_final,rst_n=0 axi_rst_n=0,8)
	touch $@

eq-final-eco: $(ECO)/eq_final/equivalent
	@$(call equivalence_verdict,hed_top,$(ECO)/eq_final)

ECO_CHECK_VARIABLES := FLAT=$(ECO)/flat FLAT_TOP_NETLIST=$(ECO)/6_final.v FLAT_TOP_SPEF=$(ECO)/6_final.spef \
    FLAT_LAYOUTS="top=$(ECO)/6_final.def tile=$(TILE)/6_final.def" \
    FLAT_LEVEL_REPORTS="top=$(BUILD)/signoff/hed_top_errcount/report.json tile=$(BUILD)/signoff/hed_tile/report.json" \
    TEST=$(ECO)/test TEST_TOP_NETLIST=$(ECO)/6_final.v TARGETS_DIR=$(ECO)/targets TARGETS_TOP=$(ECO)

flat-timing-eco scan-shift-eco reset-x-eco targets-eco: | $(ECO)/6_final.odb
	$(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) $(patsubst %-eco,%,$@)$(if $(filter scan-shift-eco reset-x-eco,$@),-top)

# The scan chain map of the release comes from the ECO's netlist.
scan-map-eco: | $(ECO)/6_final.v
	$(MAKE) --no-print-directory scan-map SCAN_MAP_TOP_NETLIST=$(ECO)/6_final.v

# PER-INSTANCE DROP OF THE ECO LAYOUT
ECO_IR := $(ECO)/ir
ECO_POWER_TABLE := $(BUILD)/signoff/hed_top_errcount/power/instances.tsv

$(ECO)/ir.stamp: FORCE | $(ECO)/6_final.odb
	@$(call stamp,$@,$(ECO)/6_final.def $(wildcard $(ECO_POWER_TABLE) $(TILE_RUN_REPORT)) flow/top/ir.tcl \
	    flow/top/tile_power.tcl scripts/ir_report.py scripts/tracks.py scripts/bumps.py,$(TOOL_VERSIONS) $(IR_ACTIVITY))

$(ECO_IR)/ir_report.txt: $(ECO)/ir.stamp
	mkdir -p $(ECO_IR)
	TILE_POWER_DB=$(TILE_LATEST_DB) TILE_POWER_SDC=$(TILE_FUNC_SDC) TILE_POWER_JSON=$(ECO_IR)/tile_power.json \
	    IR_ACTIVITY=$(IR_ACTIVITY) $(call layout,flow/top/tile_power.tcl,$(ECO)/logs/8_tile_power.log)
	python3 scripts/ir_report.py prepare --def $(ECO)/6_final.def --out $(ECO_IR) --tile-report $(TILE_RUN_REPORT) \
	    --tile-estimate $(ECO_IR)/tile_power.json --activity $(IR_ACTIVITY) --power-table $(ECO_POWER_TABLE) \
	    > $(ECO_IR)/macro_power.txt
	TOP_DB=$(ECO)/6_final.odb TOP_CORNERS=SS IR_OUT=$(ECO_IR) IR_MACRO_POWER="$$(cat $(ECO_IR)/macro_power.txt)" \
	    IR_SUPPLY=0.63 IR_ACTIVITY=$(IR_ACTIVITY) IR_POWER_TABLE=$(ECO_IR)/instance_power.tsv \
	    $(call layout,flow/top/ir.tcl,$(ECO)/logs/8_ir.log)
	python3 scripts/ir_report.py report --dir $(ECO_IR) --def $(ECO)/6_final.def

ir-eco: $(ECO_IR)/ir_report.txt
	@tail -1 $<

# SIGN-OFF OF THE ECO
# A release run has a folder of its own, so that the record run's reports stay for flat timing and the drop report.
ECO_SIGNOFF = $(BUILD)/signoff/hed_top_errcount$(if $(filter --release,$(SIGNOFF_OPTIONS)),_release)

signoff-eco: $(ECO)/6_final.def $(ECO)/6_final.gds $(ECO)/1_synth.v
	mkdir -p $(BUILD)/signoff
	flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) $(SIGNOFF_OPTIONS) signoff/hed_top_errcount.toml \
	    --out $(ECO_SIGNOFF) > $(ECO_SIGNOFF).log 2>&1; status=$$?; tail -3 $(ECO_SIGNOFF).log; exit $$status

signoff-eco-record:
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_OPTIONS=--record

signoff-eco-release:
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_OPTIONS=--release

# HAND-OFF AND PICTURE
handoff-eco: $(ECO_VIEWS) $(ECO)/6_final.gds

picture-eco-routed: $(ECO)/6_final.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/hed_top_eco_routed.png \
	    PICTURE_LEFS="$(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) $(TILE_LEF)" \
	    openroad -no_init -no_splash -exit flow/top/picture.tcl > $(ECO)/logs/picture_routed.log 2>&1

.PHONY: eco-frozen scan-map-eco eq-final-eco flat-timing-eco scan-shift-eco reset-x-eco targets-eco ir-eco signoff-eco signoff-eco-record \
    signoff-eco-release handoff-eco picture-eco-routed
