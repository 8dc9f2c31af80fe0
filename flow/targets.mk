# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Measured on the routed databases as they stand. Nothing here rebuilds a layout, because the flow's stamps would
# start a new route on any changed input. A database that is missing or does not load leaves its lines not
# measured, and those fail. Every step takes seconds, so each run measures afresh.
TARGETS_DIR := $(BUILD)/targets
TARGETS_TILE := $(BUILD)/tile
TARGETS_TOP := $(BUILD)/top
TARGETS_TILE_LEF = $(TILE_LEF)
TARGETS_RUNS := gaps workload

TARGETS_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TARGETS_SRAM_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
TARGETS_REPORT = python3 scripts/targets.py report $(addprefix --lef ,$(TARGETS_CELL_LEFS))

TARGETS_CLOCKS := $(TARGETS_DIR)/clock_tile.tsv $(TARGETS_DIR)/clock_top.tsv
TARGETS_LATENCY := $(foreach run,$(TARGETS_RUNS),$(TARGETS_DIR)/latency_$(run).log)

# CLOCK ARRIVALS AT SS
# Each level in a session of its own, on its routed database and parasitics. Its functional constraints lose
# their driving cells, so that every arrival counts from an ideal edge at the level's clock pin.
$(TARGETS_DIR)/clock_tile.tsv: FORCE
	mkdir -p $(TARGETS_DIR) && rm -f $@
	grep -v set_driving_cell $(TILE_FUNC_SDC) > $(TARGETS_DIR)/hed_tile.clock.sdc
	TARGETS_LIBS= TARGETS_DB=$(TARGETS_TILE)/6_final.odb TARGETS_SPEF=$(TARGETS_TILE)/6_final.spef \
	    TARGETS_SDC=$(TARGETS_DIR)/hed_tile.clock.sdc TARGETS_OUT=$@ \
	    $(call layout,flow/targets.tcl,$(TARGETS_DIR)/clock_tile.log) || tail -3 $(TARGETS_DIR)/clock_tile.log

$(TARGETS_DIR)/clock_top.tsv: FORCE
	mkdir -p $(TARGETS_DIR) && rm -f $@
	grep -v set_driving_cell $(TOP_FUNC_SDC) > $(TARGETS_DIR)/hed_top.clock.sdc
	TARGETS_LIBS="$(TOP_MACRO_LIBS)" TARGETS_DB=$(TARGETS_TOP)/6_final.odb TARGETS_SPEF=$(TARGETS_TOP)/6_final.spef \
	    TARGETS_SDC=$(TARGETS_DIR)/hed_top.clock.sdc TARGETS_OUT=$@ \
	    $(call layout,flow/targets.tcl,$(TARGETS_DIR)/clock_top.log) || tail -3 $(TARGETS_DIR)/clock_top.log

# TILE LATENCY IN SIMULATION
# The testbench runs inside a wrapper that notes each header at every tile's west and east pins, found in the RTL.
$(TARGETS_DIR)/latency.f: FORCE
	mkdir -p $(TARGETS_DIR)
	python3 scripts/targets.py probe --design design.json --tile-design $(TILE_DESIGN) \
	    --out $(TARGETS_DIR)/latency_probe.sv
	python3 -c 'import json; design = json.load(open("design.json")); \
	    [print(f) for f in design["files"] + design["bench"]["files"]]' > $@
	ls sim/*.v >> $@
	echo $(TARGETS_DIR)/latency_probe.sv >> $@

$(TARGETS_DIR)/latency_%.log: $(TARGETS_DIR)/latency.f FORCE
	$(call simulate,$<,targets_latency,1,--timescale 1ns/1ps +test=$* +period_ns=0.84,$@) || tail -3 $@

# REPORT
targets: $(TARGETS_CLOCKS) $(TARGETS_LATENCY)
	$(TARGETS_REPORT) $(addprefix --lef ,$(TARGETS_SRAM_LEFS)) --tile-lef $(TARGETS_TILE_LEF) \
	    --floorplan-def $(TARGETS_TILE)/2_floorplan.def --tile-def $(TARGETS_TILE)/6_final.def \
	    --top-def $(TARGETS_TOP)/6_final.def --tile-clocks $(TARGETS_DIR)/clock_tile.tsv \
	    --top-clocks $(TARGETS_DIR)/clock_top.tsv \
	    $(foreach run,$(TARGETS_RUNS),--latency $(run)=$(TARGETS_DIR)/latency_$(run).log) $(TARGETS_OPTIONS) \
	    --out $(TARGETS_DIR)/targets.txt

# The report on inputs that break each target once. It must fail on exactly those lines.
TARGETS_BAD_LINES := tile.slvt_cells tile.slvt_all_instances top.slvt_cells top.slvt_all_instances tile.aspect \
    tile.utilization_floorplan tile.pins.hdr_in tile.pins.unassigned tile.signal_layers tile.grid_layers \
    top.signal_layers top.power_only_M8_M9 top.channel_between_tiles top.channel_below_tiles \
    top.clock_insertion.axi_clk top.clock_skew.axi_clk top.clock_balance.clk tile.latency.bad

# Without the tile's LEF, the lines that need its outline fail as not measured, and the report still ends with its
# result line.
TARGETS_TILE_LEF_LINES := top.slvt_cells top.slvt_all_instances top.logic_cells top.channel_between_tiles \
    top.channel_below_tiles top.clock_balance

targets-bad:
	mkdir -p $(TARGETS_DIR)
	if $(TARGETS_REPORT) --tile-lef tests/cases/targets_bad_tile.lef \
	    --floorplan-def tests/cases/targets_bad_tile.def --tile-def tests/cases/targets_bad_tile.def \
	    --top-def tests/cases/targets_bad_top.def --tile-clocks tests/cases/targets_bad_clock_tile.tsv \
	    --top-clocks tests/cases/targets_bad_clock_top.tsv --latency bad=tests/cases/targets_bad_latency.log \
	    --out $(TARGETS_DIR)/targets_bad.txt > $(TARGETS_DIR)/targets_bad.log 2>&1; then \
	    echo "the bad cases passed" >&2; exit 1; fi
	cat $(TARGETS_DIR)/targets_bad.log
	expected="$$(echo $(TARGETS_BAD_LINES) | tr ' ' '\n' | sort)"; \
	failed="$$(awk -F'\t' '$$4 == "FAIL" {print $$1}' $(TARGETS_DIR)/targets_bad.txt | sort)"; \
	if [ "$$expected" != "$$failed" ]; then \
	    diff <(echo "$$expected") <(echo "$$failed") >&2; echo "the bad cases failed other lines than expected" >&2; \
	    exit 1; \
	fi
	if $(TARGETS_REPORT) --tile-lef $(TARGETS_DIR)/no_such_tile.lef \
	    --floorplan-def tests/cases/targets_bad_tile.def --tile-def tests/cases/targets_bad_tile.def \
	    --top-def tests/cases/targets_bad_top.def --tile-clocks tests/cases/targets_bad_clock_tile.tsv \
	    --top-clocks tests/cases/targets_bad_clock_top.tsv --max-top-logic-cells 28000 \
	    --out $(TARGETS_DIR)/targets_no_tile_lef.txt > $(TARGETS_DIR)/targets_no_tile_lef.log 2>&1; then \
	    echo "the case without a tile LEF passed" >&2; exit 1; fi
	grep -q '^$(TARGETS_DIR)/targets_no_tile_lef.txt: [0-9]* lines, [0-9]* failed' $(TARGETS_DIR)/targets_no_tile_lef.log || \
	    { tail -3 $(TARGETS_DIR)/targets_no_tile_lef.log >&2; echo "no result line without a tile LEF" >&2; exit 1; }
	for line in $(TARGETS_TILE_LEF_LINES); do \
	    awk -F'\t' -v line=$$line '$$1 == line && $$4 == "FAIL" && $$2 ~ /^not measured: tile LEF/' \
	        $(TARGETS_DIR)/targets_no_tile_lef.txt | grep -q . || { echo "$$line is not failed for the tile LEF" >&2; exit 1; }; \
	done

.PHONY: targets targets-bad
