SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build

include tools/tools.mk

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its settings change, not their dates. Each stage has a stamp
# that holds the settings and a hash of every input; it is rewritten only when that text changes, and the stage's
# outputs depend on it. The stamp's rule runs every time, after the earlier stage is brought up to date. The new text
# goes to a file named by the shell's process number, so that two make calls that reach one stamp at once do not
# remove each other's.
# $(call stamp,STAMP,INPUT FILES,SETTINGS)
stamp = mkdir -p $(dir $(1)) && { echo '$(strip $(3))'; sha256sum $(2); } > $(1).$$$$.new && \
    if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); fi

.PHONY: FORCE
FORCE:

# TILE SOURCES
export TILE_DIR := $(BUILD)/tile
TILE := $(TILE_DIR)
TILE_DESIGN := designs/hed_tile.json
ifndef TILE_RTL
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_DESIGN)"))["files"]))')
endif
TILE_FUNC_SDC := constraints/hed_tile.func.sdc
SS_LIBS := $(shell echo 'source flow/common.tcl; puts [corner_libs SS]' | tclsh)

# TILE SYNTHESIS
$(TILE)/synth.stamp: FORCE
	@$(call stamp,$@,$(TILE_RTL) $(TILE_FUNC_SDC) flow/common.tcl tools/synth_tile.tcl,$(TOOL_VERSIONS))

$(TILE)/1_synth.v: $(TILE)/synth.stamp
	rm -rf $(TILE)/stages
	$(call synthesize,hed_tile,$(TILE_RTL),$(TILE_FUNC_SDC),$(TILE),tools/synth_tile.tcl)
	@echo "hed_tile: $$($(call cell_count,$(TILE)/logs/1_synth.log))"

# TILE FLOORPLAN, SCAN SWAP AND GRID
export TILE_UTILIZATION := 0.56
export TILE_ASPECT := 1.2

TILE_FLOORPLAN_SCRIPTS := $(addprefix flow/tile/,setup.tcl floorplan.tcl scan_swap.tcl pdn.tcl)

$(TILE)/floorplan.stamp: FORCE | $(TILE)/1_synth.v
	@$(call stamp,$@,$(TILE)/1_synth.v $(TILE_FUNC_SDC) flow/common.tcl $(TILE_FLOORPLAN_SCRIPTS),\
	    $(TOOL_VERSIONS) $(TILE_UTILIZATION) $(TILE_ASPECT))

$(TILE)/2_floorplan.odb $(TILE)/2_floorplan.def &: $(TILE)/floorplan.stamp
	$(call layout,flow/tile/floorplan.tcl,$(TILE)/logs/2_floorplan.log)

# TILE PLACEMENT
export TILE_DENSITY := 0.66
export TILE_TOP_LAYER := M6

TILE_PLACE_SCRIPTS := $(addprefix flow/tile/,setup.tcl place.tcl scan_stitch.tcl report.tcl)

$(TILE)/place.stamp: FORCE | $(TILE)/2_floorplan.odb
	@$(call stamp,$@,$(TILE)/2_floorplan.def $(TILE_FUNC_SDC) flow/common.tcl $(TILE_PLACE_SCRIPTS),\
	    $(TOOL_VERSIONS) $(TILE_DENSITY) $(TILE_TOP_LAYER))

$(TILE)/3_place.odb $(TILE)/3_place.def $(TILE)/3_place.v &: $(TILE)/place.stamp
	$(call layout,flow/tile/place.tcl,$(TILE)/logs/3_place.log); status=$$?; \
	    sed -n '/^setup_wns_ps/,$$p' $(TILE)/reports/place_summary.txt; exit $$status

# TILE CLOCK TREE
# Repair runs with the slow and fast corners loaded, setup at SS and hold at FF. Hold inside a block reads 4 to 6 ps
# worse in flat timing than alone, so data pins keep 10 ps and scan chain links 6. Port paths keep 2 ps, since at
# the top a register and its wire come before every input. The scan_out pins, which the top wires straight to its
# own output pins, keep 15 ps, since flat timing counts their budget from the whole array's mean clock arrival.
export TILE_GATE_SINKS := 16
export TILE_CTS_MAX_SKEW := 20
export TILE_CTS_MAX_SLEW := 50
export TILE_SETUP_MARGIN := 5
export TILE_HOLD_MARGIN := 10
export TILE_CHAIN_HOLD_MARGIN := 6
export TILE_PORT_HOLD_MARGIN := 2
export TILE_CHAIN_END_HOLD_MARGIN := 15
TILE_REPAIR_CORNERS := SS FF
TILE_MARGINS := $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_CHAIN_HOLD_MARGIN) $(TILE_PORT_HOLD_MARGIN) \
    $(TILE_CHAIN_END_HOLD_MARGIN)

TILE_CTS_SCRIPTS := $(addprefix flow/tile/,setup.tcl cts.tcl clock_gates.tcl repair.tcl report.tcl \
    clock_report.tcl)

$(TILE)/cts.stamp: FORCE | $(TILE)/3_place.odb
	@$(call stamp,$@,$(TILE)/3_place.def $(TILE_FUNC_SDC) flow/common.tcl $(TILE_CTS_SCRIPTS),\
	    $(TOOL_VERSIONS) $(TILE_GATE_SINKS) $(TILE_CTS_MAX_SKEW) $(TILE_CTS_MAX_SLEW) $(TILE_MARGINS) \
	    $(TILE_REPAIR_CORNERS))

$(TILE)/4_cts.odb $(TILE)/4_cts.def &: $(TILE)/cts.stamp
	CORNERS="$(TILE_REPAIR_CORNERS)" $(call layout,flow/tile/cts.tcl,$(TILE)/logs/4_cts.log); status=$$?; \
	    sed -n '/^setup_wns_ps/,$$p' $(TILE)/reports/cts_summary.txt; exit $$status

# TILE ROUTING
export TILE_LAYER_ADJUSTMENT := 0.25

TILE_ROUTE_SCRIPTS := $(addprefix flow/tile/,setup.tcl route.tcl repair.tcl report.tcl clock_report.tcl)

$(TILE)/route.stamp: FORCE | $(TILE)/4_cts.odb
	@$(call stamp,$@,$(TILE)/4_cts.def $(TILE_FUNC_SDC) flow/common.tcl $(TILE_ROUTE_SCRIPTS),\
	    $(TOOL_VERSIONS) $(TILE_TOP_LAYER) $(TILE_LAYER_ADJUSTMENT) $(TILE_MARGINS) $(TILE_REPAIR_CORNERS))

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v &: $(TILE)/route.stamp
	CORNERS="$(TILE_REPAIR_CORNERS)" $(call layout,flow/tile/route.tcl,$(TILE)/logs/5_route.log); status=$$?; \
	    sed -n '/^setup_wns_ps/,$$p' $(TILE)/reports/route_summary.txt; exit $$status

# TILE GDS
# KLayout streams the final DEF with the platform's layer map and places the kit's cells as instances.
TILE_CELL_GDS := $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TILE)/gds.stamp: FORCE | $(TILE)/6_final.odb
	@$(call stamp,$@,$(TILE)/6_final.def flow/tile/gds.py $(TILE_CELL_GDS),$(shell klayout -v))

$(TILE)/6_final.gds: $(TILE)/gds.stamp
	klayout -zz -r flow/tile/gds.py -rd def_file=$(TILE)/6_final.def -rd gds=$@ > $(TILE)/logs/6_gds.log 2>&1; \
	    status=$$?; tail -1 $(TILE)/logs/6_gds.log; exit $$status

# TILE VIEWS
# Each corner's timing view and SPEF are written in a session of their own, from a copy of the functional
# constraints without the driving cells, which would otherwise be counted into every arc.
export TILE_LEF := $(TILE)/views/hed_tile.lef
export TILE_LIB := $(TILE)/views/hed_tile_SS.lib
export TILE_LIB_TT := $(TILE)/views/hed_tile_TT.lib
export TILE_LIB_FF := $(TILE)/views/hed_tile_FF.lib
export TILE_CLOCK_REPORT := $(TILE)/reports/views_clock_SS.txt
TILE_SPEF := $(foreach corner,SS TT FF,$(TILE)/views/hed_tile_$(corner).spef)
TILE_VIEWS := $(TILE_LEF) $(TILE_LIB) $(TILE_LIB_TT) $(TILE_LIB_FF) $(TILE_SPEF) $(TILE)/views/hed_tile.v \
    $(TILE)/views/hed_tile.func.sdc $(TILE)/views/hed_tile.shift.sdc

$(TILE)/views.stamp: FORCE | $(TILE)/6_final.odb
	@$(call stamp,$@,$(TILE)/6_final.def constraints/hed_tile.func.sdc constraints/hed_tile.shift.sdc \
	    flow/common.tcl flow/tile/setup.tcl flow/tile/views.tcl flow/tile/clock_report.tcl,$(TOOL_VERSIONS))

$(TILE_VIEWS) &: $(TILE)/views.stamp
	mkdir -p $(TILE)/views
	cp constraints/hed_tile.func.sdc constraints/hed_tile.shift.sdc $(TILE)/views/
	grep -v set_driving_cell $(TILE_FUNC_SDC) > $(TILE)/views/hed_tile.views.sdc
	for corner in SS TT FF; do \
	    CORNER=$$corner $(call layout,flow/tile/views.tcl,$(TILE)/logs/7_views_$$corner.log) || exit 1; \
	    echo "$$corner: $$(tr '\n' ' ' < $(TILE)/reports/views_clock_$$corner.txt)"; \
	done

# TILE EQUIVALENCE
# A netlist of the flow against the RTL: the placed one, which continuous integration reaches, and the final one.
# Scan shift is held off, and the scan outputs, which the RTL ties low, are left out of both sides. The final check
# is the proof behind the constraints' false paths to the SI pins: with scan_en low the routed tile does exactly what
# the RTL does, so no SI pin is ever sampled in functional mode. It starts both sides from a reset of four cycles,
# since the tree's copies of each clock gate leave registers that no other relation pairs.
TILE_LAST_NETLIST := $(TILE)/3_place.v

$(TILE)/ref.stamp: FORCE
	@$(call stamp,$@,$(TILE_RTL),$(TOOL_VERSIONS))

$(TILE)/ref/hed_tile.ref.v: $(TILE)/ref.stamp
	$(call reference,hed_tile,$(TILE_RTL),$(SS_LIBS),$@,scan_out)

$(TILE)/eq.stamp: FORCE | $(TILE_LAST_NETLIST)
	@$(call stamp,$@,$(TILE_LAST_NETLIST) $(TILE_RTL) tools/eq_job.py,$(TOOL_VERSIONS))

$(TILE)/eq/equivalent: $(TILE)/eq.stamp $(TILE)/ref/hed_tile.ref.v
	rm -f $@
	$(call equivalence,hed_tile,$(TILE)/ref/hed_tile.ref.v,$(TILE_LAST_NETLIST),$(TILE)/stages,$(SS_LIBS),\
	    clk,scan_en=0,scan_out,$(TILE)/eq)
	touch $@

$(TILE)/eq_final.stamp: FORCE | $(TILE)/6_final.v
	@$(call stamp,$@,$(TILE)/6_final.v $(TILE_RTL) tools/eq_job.py,$(TOOL_VERSIONS))

$(TILE)/eq_final/equivalent: $(TILE)/eq_final.stamp $(TILE)/ref/hed_tile.ref.v
	rm -f $@
	$(call equivalence,hed_tile,$(TILE)/ref/hed_tile.ref.v,$(TILE)/6_final.v,$(TILE)/stages,$(SS_LIBS),\
	    clk,scan_en=0,scan_out,$(TILE)/eq_final,rst_n=0,4)
	touch $@

# THREE THREADS
# A copy of the RTL with the tile's THREADS default set to 3, for its cell count and its testbench run.
THREADS3 := $(BUILD)/flow_tile/threads3

$(THREADS3)/rtl.stamp: FORCE
	@$(call stamp,$@,rtl/*.sv,)

$(THREADS3)/rtl/hed_tile.sv: $(THREADS3)/rtl.stamp
	rm -rf $(THREADS3)/rtl && mkdir -p $(THREADS3)/rtl
	cp rtl/*.sv $(THREADS3)/rtl/
	sed -i 's/\(parameter\s\+\(int\s\+\)\?THREADS\s*=\s*\)4\b/\13/' $@
	grep -q 'THREADS\s*=\s*3' $@

$(THREADS3)/1_synth.v: $(THREADS3)/rtl/hed_tile.sv
	$(call synthesize,hed_tile,$(subst rtl/,$(THREADS3)/rtl/,$(TILE_RTL)),$(TILE_FUNC_SDC),$(THREADS3),tools/synth_tile.tcl)

$(TILE)/reports/cell_counts.txt: $(TILE)/1_synth.v $(THREADS3)/1_synth.v
	{ echo "THREADS=4: $$($(call cell_count,$(TILE)/logs/1_synth.log))"; \
	  echo "THREADS=3: $$($(call cell_count,$(THREADS3)/logs/1_synth.log))"; } > $@
	cat $@

# The top's testbench with the tile's RTL taken from the copy, and the simulation models of the clock gate and SRAMs.
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)

sim-threads3: $(THREADS3)/rtl/hed_tile.sv
	python3 -c 'import json; design = json.load(open("design.json")); \
	    [print(f.replace("rtl/", "$(THREADS3)/rtl/", 1)) for f in design["files"]]; \
	    [print(f) for f in design["bench"]["files"]]' > $(THREADS3)/bench.f
	ls sim/*.v >> $(THREADS3)/bench.f
	$(call simulate,$(THREADS3)/bench.f,$(BENCH_TOP),1,--timescale 1ns/1ps +threads=3,$(THREADS3)/bench.log); \
	    status=$$?; tail -3 $(THREADS3)/bench.log; exit $$status
	grep -q '^BENCH PASS' $(THREADS3)/bench.log

# TILE CHECKS
# The placed tile against the floorplan and scan targets, and once against a case that breaks them, which must fail.
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

check-floorplan-tile: $(TILE)/3_place.def
	$(CHECK_FLOORPLAN) --level tile --def $< --utilization $(TILE_UTILIZATION) --aspect $(TILE_ASPECT) \
	    --top-layer $(TILE_TOP_LAYER)

check-floorplan-bad:
	if $(CHECK_FLOORPLAN) --level tile --def tests/cases/hed_tile_bad.def --utilization $(TILE_UTILIZATION) \
	    --aspect $(TILE_ASPECT) --top-layer M7 > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "the bad floorplan passed" >&2; exit 1; fi
	cat $(BUILD)/check_floorplan_bad.log
	for kind in aspect pins scan layers utilization; do \
	    grep -q "^FAIL $$kind" $(BUILD)/check_floorplan_bad.log || { echo "no $$kind failure found" >&2; exit 1; }; \
	done

early-tile: $(TILE)/3_place.def
	signoff run -j $(TOOL_THREADS) signoff/hed_tile.toml --early $< --out $(BUILD)/signoff/early-tile

picture-tile: $(TILE)/3_place.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/hed_tile_placed.png \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $(TILE)/logs/picture.log 2>&1

picture-tile-routed: $(TILE)/6_final.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/images/hed_tile_routed.png \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $(TILE)/logs/picture_routed.log 2>&1

# MODEL AND TESTBENCH
test-model:
	python3 -m pytest -q tests/test_model.py

# Coverage runs with the testbench since the RTL was frozen.
bench-top:
	signoff run -j $(TOOL_THREADS) signoff/hed_top.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench-top

# The tile has a testbench of its own, at its ports, from the specification and the interface description.
bench-tile:
	signoff run -j $(TOOL_THREADS) signoff/hed_tile.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench-tile

bench: bench-top bench-tile

# Mutants of each level, with the testbench that passes
mutants-top:
	signoff run -j $(TOOL_THREADS) signoff/hed_top.toml --only mutants --out $(BUILD)/signoff/mutants-top

mutants-tile:
	signoff run -j $(TOOL_THREADS) signoff/hed_tile.toml --only mutants --out $(BUILD)/signoff/mutants-tile

# TILE SIGN-OFF
# One whole sign-off run at a time on this machine, whichever level it is for. SIGNOFF_OPTIONS passes --record or
# --release to both levels' runs.
SIGNOFF_LOCK := $(BUILD)/signoff.lock
SIGNOFF_OPTIONS ?=

signoff-tile: $(TILE)/6_final.def $(TILE)/6_final.gds $(TILE)/1_synth.v
	flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) $(SIGNOFF_OPTIONS) signoff/hed_tile.toml --out $(BUILD)/signoff/hed_tile \
	    > $(BUILD)/signoff/hed_tile.log 2>&1; status=$$?; tail -3 $(BUILD)/signoff/hed_tile.log; exit $$status

# TILE TARGETS
synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
place-tile: $(TILE)/3_place.odb
cts-tile: $(TILE)/4_cts.odb
route-tile: $(TILE)/6_final.odb
gds-tile: $(TILE)/6_final.gds
views-tile: $(TILE_VIEWS)
handoff-tile: $(TILE_VIEWS) $(TILE)/6_final.gds
eq-tile: $(TILE)/eq/equivalent
eq-final-tile: $(TILE)/eq_final/equivalent
	@$(call equivalence_verdict,hed_tile,$(TILE)/eq_final)
count-tile: $(TILE)/reports/cell_counts.txt

clean-tile:
	rm -rf $(TILE) $(THREADS3)

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile views-tile handoff-tile signoff-tile \
    eq-tile eq-final-tile count-tile early-tile picture-tile picture-tile-routed clean-tile check-floorplan-tile \
    check-floorplan-bad sim-threads3 test-model bench bench-top bench-tile mutants-top mutants-tile \
    netlist-checks-placed layouts checks all

# TOP
# The top's own targets, with TOP_ALL and TOP_CI_STEPS naming what 'make' and the continuous integration run of it.
# Its early sign-off check is one of them.
-include flow/top.mk

# ECO 1 ON THE ROUTED TOP
include flow/eco.mk

# ECO 2 AT THE AXI PORT, IN THE RTL OF THE LOW-POWER TOP
include flow/eco2.mk

# POWER AND CELLS BY ROLE
include flow/power.mk

# POWER RECOVERY BESIDE RELEASE 1.1
include flow/lp.mk

# NETLIST AND TARGET CHECKS
include flow/test.mk
include flow/targets.mk
include flow/flat.mk

NETLIST_CHECKS := scan-shift-tile scan-shift-top reset-x-tile reset-x-top scan-shift-bad reset-x-bad

# The continuous integration run places but does not route, so it runs the netlist checks on the placed netlists,
# whose chains are already stitched.
netlist-checks-placed:
	$(MAKE) --no-print-directory -k $(NETLIST_CHECKS) TEST_TILE_NETLIST=$(TILE)/3_place.v TEST_TOP_NETLIST=$(TOP)/3_place.v

# ALL
# Both low-power layouts of release 1.2, then the release's sign-off (whose reports the flat timing and the drop
# report read), then every own check on its bad input. Each step runs even when another fails. Release 1.1's layouts
# (the tile of build/tile and the ECO layout of build/eco) stay buildable by their own targets, and whole from commit
# 3e2d7f0.
all: layouts
	$(MAKE) --no-print-directory -k signoff bad-checks

BAD_CHECKS := scan-shift-bad reset-x-bad targets-bad flat-timing-bad ir-report-bad verdicts-bad cells-bad spares-bad

bad-checks: $(BAD_CHECKS)

layouts: views-tile-lp views-top-lp picture-tile-lp picture-top-lp

# The own checks alone; flat timing compares with both levels' sign-off runs, which must stand.
checks: scan-shift-tile-lp scan-shift-top-lp reset-x-tile-lp reset-x-top-lp scan-shift-bad reset-x-bad \
    eq-final-tile-lp eq-final-top-lp targets-lp targets-bad flat-timing-lp flat-timing-bad ir-report-bad verdicts-bad \
    cells-bad spares-tile-lp spares-top-lp spares-bad

# CONTINUOUS INTEGRATION
# Three lines of steps run side by side: the layout flows with the checks on their results, and a testbench run of
# each level with the shorter checks. The top follows the tile, whose views it reads. Each step is a make call of its
# own, so that one failure leaves the others to run, and the summary counts them.
CI_DIR := $(BUILD)/ci
CI_FLOW_STEPS := place-tile eq-tile early-tile check-floorplan-tile views-tile $(TOP_CI_STEPS) netlist-checks-placed \
    place-tile-lp
CI_TOP_STEPS := bench-top test-model mutants-top
CI_ECO_STEPS := test-model-eco bench-eco-bad test-model-eco2 bench-eco2-bad bench-eco2-t3 bench-eco2
CI_TILE_STEPS := bench-tile check-floorplan-bad targets-bad flat-timing-bad ir-report-bad verdicts-bad cells-bad \
    spares-bad mutants-tile

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@run_line() { for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then result=pass; else result=fail; fi; \
	    echo "$$result $$step $$(( $$(date +%s) - start ))s" | tee -a $(CI_DIR)/results.txt; \
	done; }; \
	run_line $(CI_FLOW_STEPS) & run_line $(CI_TOP_STEPS) & run_line $(CI_TILE_STEPS) & run_line $(CI_ECO_STEPS) & \
	    wait
	@for log in $(CI_DIR)/*.log; do \
	    grep -q "^fail $$(basename $$log .log) " $(CI_DIR)/results.txt && { echo "==== $$log"; tail -25 $$log; }; \
	done; true
	@passed=$$(grep -c '^pass' $(CI_DIR)/results.txt); failed=$$(grep -c '^fail' $(CI_DIR)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# SIGN-OFF OF THE RELEASE
# The whole sign-off of the tile and then the top, then the array's flat timing, the per-instance drop report, the
# final netlists' equivalence and the project's own checks. Each step runs even when another fails. Every step's
# verdict (PASS, OPEN or FAIL) and result line is printed and kept in build/signoff/verdicts.txt, and the target
# fails unless every step passed.
SIGNOFF_STEPS := signoff-tile-lp signoff-top-lp-record signoff-top-lp-release flat-timing-lp ir-lp eq-final-tile-lp \
    eq-final-top-lp scan-shift-tile-lp scan-shift-top-lp reset-x-tile-lp reset-x-top-lp targets-lp spares-tile-lp \
    spares-top-lp

signoff:
	@mkdir -p $(BUILD)/signoff && rm -f $(BUILD)/signoff/verdicts.txt
	@for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/step-$$step.log 2>&1; status=$$?; \
	    python3 scripts/step_verdict.py --step $$step --log $(BUILD)/signoff/step-$$step.log --status $$status \
	        | tee -a $(BUILD)/signoff/verdicts.txt; \
	done
	@! grep -qv '^PASS ' $(BUILD)/signoff/verdicts.txt

# The verdict list on the logs of steps that open, fail or end without a result line. A row of the expected list may
# end with text that the verdict must give, such as the figure of a miss.
VERDICTS_BAD := tests/cases/verdicts_bad

verdicts-bad:
	@mkdir -p $(BUILD)/test && rm -f $(BUILD)/test/verdicts_bad.txt
	@while read -r step status expected text; do \
	    python3 scripts/step_verdict.py --step $$step --log $(VERDICTS_BAD)/$$step.log --status $$status \
	        | tee -a $(BUILD)/test/verdicts_bad.txt; \
	    grep -q "^$$expected $$step: " $(BUILD)/test/verdicts_bad.txt || { echo "$$step is not $$expected" >&2; exit 1; }; \
	    grep "^$$expected $$step: " $(BUILD)/test/verdicts_bad.txt | grep -qF "$$text" || \
	        { echo "the verdict of $$step does not give: $$text" >&2; exit 1; }; \
	done < $(VERDICTS_BAD)/expected.txt
	@! grep -q '^PASS ' $(BUILD)/test/verdicts_bad.txt || { echo "a bad step passed" >&2; exit 1; }

# VIEWS FOR HAND-OFF
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the SDC of each mode, for both low-power
# levels.
views: views-tile-lp views-top-lp

.PHONY: all ci signoff verdicts-bad views bad-checks
