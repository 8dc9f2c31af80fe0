# FLAT TIMING
# The top's routed netlist with the tile's linked under every instance, each level's own parasitics and the top's
# constraints of each mode, one session for each mode and corner. Include this file after flow/top.mk.
FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_TOP_NETLIST := $(TOP)/6_final.v
FLAT_TOP_SPEF := $(TOP)/6_final.spef
FLAT_TILE_NETLIST := $(TILE)/6_final.v
FLAT_MACRO_LIBS := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
FLAT_LEVEL_REPORTS := top=$(BUILD)/signoff/hed_top/report.json tile=$(BUILD)/signoff/hed_tile/report.json
FLAT_LAYOUTS := top=$(TOP)/6_final.def tile=$(TILE)/6_final.def

# $(call flat_tile_spef,CORNER): the kit has one set of extraction rules, so the routed tile's parasitics serve
# every corner. The sign-off run's own extraction can be timed instead by giving
# 'flat_tile_spef=build/signoff/hed_tile/parasitics/$(1).spef' on the command line.
FLAT_TILE_SPEF := $(TILE)/6_final.spef
flat_tile_spef = $(FLAT_TILE_SPEF)

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_STAMPS := $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/session.stamp)
FLAT_SUMMARIES := $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run)/summary.txt)

$(FLAT_STAMPS): $(FLAT)/%/session.stamp: FORCE | $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST)
	@$(call stamp,$@,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) \
	    $(call flat_tile_spef,$(call flat_corner,$*)) constraints/hed_top.$(call flat_mode,$*).sdc \
	    flow/common.tcl flow/flat_timing.tcl,$(TOOL_VERSIONS) $(FLAT_MACRO_LIBS))

# A session that fails leaves no summary, and the comparison then fails that mode and corner, so the sessions
# that did run are still reported.
$(FLAT_SUMMARIES): $(FLAT)/%/summary.txt: $(FLAT)/%/session.stamp
	rm -f $@
	FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$(@D) \
	    FLAT_SDC=constraints/hed_top.$(call flat_mode,$*).sdc FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    FLAT_TILE_SPEF=$(call flat_tile_spef,$(call flat_corner,$*)) \
	    $(call layout,flow/flat_timing.tcl,$(@D)/session.log) || \
	    { rm -f $@; echo "flat timing $*: the session failed, see $(@D)/session.log" >&2; }

FLAT_COMPARE := python3 scripts/flat_timing.py --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

flat-timing: $(FLAT_SUMMARIES)
	$(FLAT_COMPARE) --flat $(FLAT) $(addprefix --level ,$(FLAT_LEVEL_REPORTS)) $(addprefix --layout ,$(FLAT_LAYOUTS)) \
	    --out $(FLAT)/flat_timing.txt

# The comparison must fail on a case with a negative slack, a summary cut short and a session that left none.
FLAT_BAD := tests/cases/flat_timing_bad

flat-timing-bad:
	mkdir -p $(FLAT)
	if $(FLAT_COMPARE) --flat $(FLAT_BAD) --level top=$(FLAT_BAD)/hed_top.report.json \
	    --level tile=$(FLAT_BAD)/hed_tile.report.json > $(FLAT)/flat_timing_bad.txt 2>&1; then \
	    echo "the bad case passed" >&2; exit 1; fi
	grep '^FAIL' $(FLAT)/flat_timing_bad.txt
	for kind in miss unparsed missing; do \
	    grep -q "^FAIL $$kind:" $(FLAT)/flat_timing_bad.txt || { echo "no $$kind failure found" >&2; exit 1; }; \
	done

.PHONY: flat-timing flat-timing-bad
