# POWER AND CELLS BY ROLE
# Read from a finished sign-off run of each level and its routed layout. Nothing is rebuilt, so the folders can be
# pointed at another build's (POWER_RUN_TILE=..., POWER_RUN_TOP=..., POWER_TILE=..., POWER_TOP=..., POWER_ECO=...).
POWER_RUN_TILE ?= $(BUILD)/signoff/hed_tile
POWER_RUN_TOP ?= $(BUILD)/signoff/hed_top_errcount
POWER_TILE ?= $(BUILD)/tile
POWER_TOP ?= $(BUILD)/top
POWER_ECO ?= $(BUILD)/eco
POWER_TABLES ?= runs
POWER_TILE_SYNTH ?= $(POWER_TILE)/1_synth.v
POWER_TOP_SYNTH ?= $(POWER_TOP)/1_synth.v $(POWER_ECO)/1_synth.v

POWER_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py $(addprefix --lef ,$(POWER_CELL_LEFS)) \
    $(addprefix --liberty ,$(foreach lib,$(SS_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))))

# The ECO's layout keeps the synthesized names of the frozen top, so that netlist comes first. The patched one
# adds the names of the ECO's new registers.
power-breakdown:
	$(POWER_BREAKDOWN) --level tile --report $(POWER_RUN_TILE)/report.json \
	    --instances $(POWER_RUN_TILE)/power/instances.tsv --activity $(POWER_RUN_TILE)/activity/activity.tcl \
	    --netlist $(POWER_TILE)/6_final.v --def $(POWER_TILE)/6_final.def --synth $(POWER_TILE_SYNTH) \
	    --out $(POWER_TABLES)/power_tables_tile.rst
	$(POWER_BREAKDOWN) --level top --report $(POWER_RUN_TOP)/report.json \
	    --instances $(POWER_RUN_TOP)/power/instances.tsv --activity $(POWER_RUN_TOP)/activity/activity.tcl \
	    --netlist $(POWER_ECO)/6_final.v --def $(POWER_ECO)/6_final.def \
	    $(addprefix --synth ,$(POWER_TOP_SYNTH)) \
	    $(foreach sram,$(TOP_SRAMS),--lef $(PLATFORM_DIR)/lef/$(sram).lef) --lef $(POWER_TILE)/views/hed_tile.lef \
	    --limits signoff/hed_top.limits.toml --tile-report $(POWER_RUN_TILE)/report.json \
	    --out $(POWER_TABLES)/power_tables_top.rst

# The same tables for the low-power layouts, from their sign-off runs. The tile keeps release 1.1's synthesis, and the
# low-power top starts from the patched RTL's.
power-breakdown-lp:
	mkdir -p runs/lp
	$(MAKE) --no-print-directory power-breakdown POWER_RUN_TILE=$(BUILD)/signoff/hed_tile_lp \
	    POWER_RUN_TOP=$(BUILD)/signoff/hed_top_lp POWER_TILE=$(TILE_LP) POWER_TILE_SYNTH=$(TILE)/1_synth.v \
	    POWER_ECO=$(TOP_LP) POWER_TOP_SYNTH=$(ECO)/1_synth.v POWER_TABLES=runs/lp

# ROUTED LOGIC CELLS
# A small top with five logic cells and three spare cells must fail a limit of four and pass a limit of five,
# since spare cells are counted apart. The rest of the report runs on the inputs of targets-bad and fails, as there.
cells-bad:
	mkdir -p $(TARGETS_DIR)
	for limit in 4 5; do \
	    rm -f $(TARGETS_DIR)/cells_bad_$$limit.txt; \
	    $(TARGETS_REPORT) --tile-lef tests/cases/targets_bad_tile.lef \
	        --floorplan-def tests/cases/targets_bad_tile.def --tile-def tests/cases/targets_bad_tile.def \
	        --top-def tests/cases/cells_bad_top.def --tile-clocks tests/cases/targets_bad_clock_tile.tsv \
	        --top-clocks tests/cases/targets_bad_clock_top.tsv --max-top-logic-cells $$limit \
	        --out $(TARGETS_DIR)/cells_bad_$$limit.txt > $(TARGETS_DIR)/cells_bad_$$limit.log 2>&1 || true; \
	done
	verdicts="$$(awk -F'\t' '$$1 == "top.logic_cells" {print $$4 "\t" $$2 "\t" $$3}' \
	    $(TARGETS_DIR)/cells_bad_4.txt $(TARGETS_DIR)/cells_bad_5.txt)"; \
	echo "$$verdicts"; \
	if [ "$$(cut -f1 <<< "$$verdicts" | tr '\n' ' ')" != "FAIL PASS " ]; then \
	    echo "top.logic_cells must fail at 4 and pass at 5" >&2; exit 1; \
	fi

.PHONY: power-breakdown power-breakdown-lp cells-bad
