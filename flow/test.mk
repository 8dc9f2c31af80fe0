include tools/test_tools.mk

# NETLIST TESTS
# The final netlists in the simulator: scan shift through every chain, and a four-state reset from an all-X start.
# Each target writes its verdict and the lines that tell it to build/test/TARGET.txt.
TEST := $(BUILD)/test
TEST_TILE_NETLIST := $(BUILD)/tile/6_final.v
TEST_TOP_NETLIST := $(BUILD)/top/6_final.v
TEST_SEED := 1

# CELL MODELS
# The kit models its R cells only. The copy renames them for the L and SL cells that the netlists also use, and
# holds the kit's tables (primitives) once.
KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell
TEST_CELL_FILES := $(addprefix $(KIT_CELLS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
TEST_CELLS := $(TEST)/cells/asap7_cells.v
TEST_SRAMS := sim/fakeram7_256x256.v sim/fakeram7_2048x39.v sim/fakeram7_64x28.v
TEST_LIBRARY := $(addprefix --library ,$(TEST_CELL_FILES) $(TEST_SRAMS))

$(TEST_CELLS): $(TEST_CELL_FILES)
	mkdir -p $(dir $@)
	cat $^ > $@.new
	for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^ >> $@.new; \
	done
	mv $@.new $@

# STEPS
# $(call scan_shift,RUN,TOP,BENCH,NETLISTS): traces the chains of TOP, then shifts through them
scan_shift = mkdir -p $(TEST)/$(1) && \
    python3 scripts/scan_chains.py trace --top $(2) $(addprefix --netlist ,$(4)) $(TEST_LIBRARY) \
        --out $(TEST)/$(1)/chains.txt > $(TEST)/$(1)/trace.log 2>&1 && \
    printf '%s\n' $(TEST_CELLS) $(TEST_SRAMS) $(4) tb/scan_shift_tb.sv > $(TEST)/$(1)/files.f && \
    $(call simulate,$(TEST)/$(1)/files.f,$(3),$(TEST_SEED),$(GATE_SIM_OPTIONS) +chains=$(TEST)/$(1)/chains.txt,\
        $(TEST)/$(1)/sim.log) && \
    grep -q '^SCAN SHIFT PASS' $(TEST)/$(1)/sim.log

# $(call reset_x,RUN,BENCH,NETLISTS)
reset_x = mkdir -p $(TEST)/$(1) && \
    printf '%s\n' $(TEST_CELLS) $(TEST_SRAMS) $(3) tb/reset_x_tb.sv > $(TEST)/$(1)/files.f && \
    $(call simulate,$(TEST)/$(1)/files.f,$(2),$(TEST_SEED),$(GATE_SIM_OPTIONS),$(TEST)/$(1)/sim.log) && \
    grep -q '^RESET X PASS' $(TEST)/$(1)/sim.log

# $(call patch_netlist,RUN,TOP,NETLISTS,CASE FILE,CASE): RUN/netlist.v is the file of TOP with the case applied
patch_netlist = mkdir -p $(TEST)/$(1) && \
    python3 scripts/scan_chains.py patch --top $(2) $(addprefix --netlist ,$(3)) $(TEST_LIBRARY) \
        --case $(4) --name $(5) --out $(TEST)/$(1)/netlist.v > $(TEST)/$(1)/patch.log 2>&1

# $(call verdict,TARGET,STATUS,START)
TEST_REPORT := ^(CHAIN|START|UNKNOWN|WRONG|ALLOWED|FAIL|SCAN SHIFT|RESET X|[0-9]+ (chains|samples)|[a-z_]+: )
verdict = status=$(2); \
    { for run in $(TEST)/$(1) $(TEST)/$(1)/*/; do \
          grep -shE '$(TEST_REPORT)' $$run/patch.log $$run/trace.log $$run/sim.log; \
      done; \
      echo "$(1) $$([ $$status -eq 0 ] && echo pass || echo fail) in $$(( $$(date +%s) - $(3) )) s"; \
    } > $(TEST)/$(1).txt; \
    tail -12 $(TEST)/$(1).txt; exit $$status

# SCAN SHIFT
scan-shift-tile: $(TEST_CELLS) $(TEST_TILE_NETLIST)
	@rm -rf $(TEST)/$@
	@start=$$(date +%s); \
	$(call scan_shift,$@,hed_tile,scan_shift_tile_tb,$(TEST_TILE_NETLIST)); \
	$(call verdict,$@,$$?,$$start)

scan-shift-top: $(TEST_CELLS) $(TEST_TILE_NETLIST) $(TEST_TOP_NETLIST)
	@rm -rf $(TEST)/$@
	@start=$$(date +%s); \
	$(call scan_shift,$@,hed_top,scan_shift_top_tb,$(TEST_TOP_NETLIST) $(TEST_TILE_NETLIST)); \
	$(call verdict,$@,$$?,$$start)

# A scan enable tied low on one flip-flop leaves the trace as it was, so the shift must fail on chain 2 alone. A scan
# input taken from a logic net must stop the trace. The chains and positions are those of the case file.
SCAN_BAD_CASES := tests/cases/scan_shift_bad.json

scan-shift-bad: $(TEST_CELLS) $(TEST_TILE_NETLIST)
	@rm -rf $(TEST)/$@
	@start=$$(date +%s); \
	run=$@/tie_scan_enable; \
	$(call patch_netlist,$$run,hed_tile,$(TEST_TILE_NETLIST),$(SCAN_BAD_CASES),tie_scan_enable) && \
	! ( $(call scan_shift,$$run,hed_tile,scan_shift_tile_tb,$(TEST)/$$run/netlist.v) ) && \
	grep -q '^SCAN SHIFT FAIL 1 of 4' $(TEST)/$$run/sim.log && grep -q '^CHAIN 2 .*FAIL$$' $(TEST)/$$run/sim.log && \
	run=$@/scan_in_from_logic && \
	$(call patch_netlist,$$run,hed_tile,$(TEST_TILE_NETLIST),$(SCAN_BAD_CASES),scan_in_from_logic) && \
	! ( $(call scan_shift,$$run,hed_tile,scan_shift_tile_tb,$(TEST)/$$run/netlist.v) ) && \
	grep -q '^FAIL hed_tile: scan_out\[1\] reaches .* no buffer' $(TEST)/$$run/trace.log; \
	$(call verdict,$@,$$?,$$start)

# RESET FROM X
reset-x-tile: $(TEST_CELLS) $(TEST_TILE_NETLIST)
	@rm -rf $(TEST)/$@
	@start=$$(date +%s); \
	$(call reset_x,$@,reset_x_tile_tb,$(TEST_TILE_NETLIST)); \
	$(call verdict,$@,$$?,$$start)

reset-x-top: $(TEST_CELLS) $(TEST_TILE_NETLIST) $(TEST_TOP_NETLIST)
	@rm -rf $(TEST)/$@
	@start=$$(date +%s); \
	$(call reset_x,$@,reset_x_top_tb,$(TEST_TOP_NETLIST) $(TEST_TILE_NETLIST)); \
	$(call verdict,$@,$$?,$$start)

# The register of axi_phase holds its state in a copy of the top, so it stays unknown after both resets.
RESET_BAD_CASES := tests/cases/reset_x_bad.json

reset-x-bad: $(TEST_CELLS) $(TEST_TILE_NETLIST) $(TEST_TOP_NETLIST)
	@rm -rf $(TEST)/$@
	@start=$$(date +%s); \
	run=$@/hold_axi_phase; \
	$(call patch_netlist,$$run,hed_top,$(TEST_TOP_NETLIST) $(TEST_TILE_NETLIST),$(RESET_BAD_CASES),hold_axi_phase) && \
	! ( $(call reset_x,$$run,reset_x_top_tb,$(TEST)/$$run/netlist.v $(TEST_TILE_NETLIST)) ) && \
	grep -q '^UNKNOWN cycle [0-9]* axi_phase' $(TEST)/$$run/sim.log; \
	$(call verdict,$@,$$?,$$start)

# STATIC DROP REPORT
# The tile's own run reads 0.70% at the workload's power, which is 0.875% at 1.25 times and over its 0.8%, while every
# share of the top grid and every total is within its limit. The report must fail each tile on each rail for its own
# share alone, and count the clock buffer named u_tile_0_clk_delay with the top's cells. The case's generate.py
# writes its inputs.
IR_BAD_CASE := tests/cases/ir_report_bad

ir-report-bad:
	@rm -rf $(TEST)/$@ && mkdir -p $(TEST)/$@
	cp $(IR_BAD_CASE)/macros.json $(IR_BAD_CASE)/VDD.voltage.csv $(IR_BAD_CASE)/VSS.voltage.csv $(TEST)/$@/
	if python3 scripts/ir_report.py report --dir $(TEST)/$@ --def $(IR_BAD_CASE)/hed_top.def \
	    > $(TEST)/$@/report.log 2>&1; then \
	    echo "the bad case passed" >&2; exit 1; fi
	grep -E '^(tile grid|FAIL|IR DROP)' $(TEST)/$@/report.log
	grep -q '^tile grid: 0.70% .*, 0.88% at 1.25 times$$' $(TEST)/$@/report.log || \
	    { echo "the tile's own drop is not scaled" >&2; exit 1; }
	tail -1 $(TEST)/$@/report.log | grep -q '^IR DROP FAIL: 16 limits missed in 18 rows$$' || \
	    { echo "other rows or limits failed than expected" >&2; exit 1; }
	[ "$$(grep -c '^FAIL u_tile_[0-7] V[DS][DS]: tile grid over$$' $(TEST)/$@/report.log)" -eq 16 ] || \
	    { echo "not every tile failed on its own share" >&2; exit 1; }

.PHONY: scan-shift-tile scan-shift-top scan-shift-bad reset-x-tile reset-x-top reset-x-bad ir-report-bad
