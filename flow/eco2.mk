# ECO 2: THE AXI PORT AT THE RESETS
# The slave stops taking accesses before the memory engine takes the core reset, and a status read whose response an
# AXI reset drops clears no status bit. The change is a second patch, applied after ECO 1's to a copy of the RTL, model
# and testbench. The low-power top is laid out from ECO 1's netlist and takes ECO 2 on its routed database (flow/lp.mk).
ECO2 := $(BUILD)/eco2
ECO2_PATCHES := $(ECO_PATCH) eco/axi_resets.patch
ECO2_SRC := $(ECO2)/src
ECO2_DESIGN := designs/hed_top_axi_resets.json
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(TOP_RTL))
ECO2_TESTS := reset_core_axi reset_axi_status

# PATCHED SOURCES
$(ECO2)/src.stamp: FORCE
	@$(call stamp,$@,$(ECO_FROZEN) $(ECO2_PATCHES),)

$(ECO2_SRC)/design.json: $(ECO2)/src.stamp
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp --parents $(ECO_FROZEN) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done

eco2-src: $(ECO2_SRC)/design.json

# MODEL AND TESTBENCH
test-model-eco2: $(ECO2_SRC)/design.json
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

bench-eco2: $(ECO2_SRC)/design.json
	signoff run -j $(TOOL_THREADS) signoff/hed_top_lp.toml --only lock,design,bench,coverage \
	    --out $(BUILD)/signoff/bench-eco2

# The three reset tests with three threads per tile, on a copy of the patched RTL. The sign-off list takes at most 12
# runs, so the core and AXI reset runs start with the new tests.
ECO2_THREADS3 := $(ECO2)/threads3
ECO2_THREADS3_TESTS := reset_core reset_axi reset_both

$(ECO2_THREADS3)/rtl/hed_tile.sv: $(ECO2_SRC)/design.json
	rm -rf $(ECO2_THREADS3) && mkdir -p $(ECO2_THREADS3)/rtl
	cp $(ECO2_SRC)/rtl/*.sv $(ECO2_THREADS3)/rtl/
	sed -i 's/\(parameter\s\+\(int\s\+\)\?THREADS\s*=\s*\)4\b/\13/' $@
	grep -q 'THREADS\s*=\s*3' $@

# $(call eco2_bench,RTL FOLDER,RUN FOLDER): the file list of the patched testbench on the given RTL
eco2_bench = python3 -c 'import json; design = json.load(open("design.json")); \
    [print(f.replace("rtl/", "$(1)/rtl/", 1)) for f in design["files"]]; \
    [print("$(ECO2_SRC)/" + f) for f in design["bench"]["files"]]' > $(2)/bench.f && ls sim/*.v >> $(2)/bench.f

bench-eco2-t3: $(ECO2_THREADS3)/rtl/hed_tile.sv
	$(call eco2_bench,$(ECO2_THREADS3),$(ECO2_THREADS3))
	failed=0; for test in $(ECO2_THREADS3_TESTS); do \
	    $(call simulate,$(ECO2_THREADS3)/bench.f,$(BENCH_TOP),1,--timescale 1ns/1ps +threads=3 +test=$$test,\
	        $(ECO2_THREADS3)/$$test.log); \
	    if grep -q '^BENCH PASS' $(ECO2_THREADS3)/$$test.log; then echo "pass $$test"; \
	    else echo "fail $$test"; grep -m 3 'BENCH ERROR' $(ECO2_THREADS3)/$$test.log; failed=1; fi; \
	done; exit $$failed

# The new tests on ECO 1's RTL must fail, with four and with three threads.
ECO2_BAD := $(ECO2)/bench_eco1_rtl
ECO2_BAD_RTL := $(ECO2_BAD)/threads3

bench-eco2-bad: $(ECO2_SRC)/design.json $(ECO_SRC)/design.json
	rm -rf $(ECO2_BAD) && mkdir -p $(ECO2_BAD_RTL)/rtl
	cp $(ECO_SRC)/rtl/*.sv $(ECO2_BAD_RTL)/rtl/
	sed -i 's/\(parameter\s\+\(int\s\+\)\?THREADS\s*=\s*\)4\b/\13/' $(ECO2_BAD_RTL)/rtl/hed_tile.sv
	grep -q 'THREADS\s*=\s*3' $(ECO2_BAD_RTL)/rtl/hed_tile.sv
	$(call eco2_bench,$(ECO_SRC),$(ECO2_BAD))
	$(call eco2_bench,$(ECO2_BAD_RTL),$(ECO2_BAD_RTL))
	passed=0; for test in $(ECO2_TESTS); do \
	    for threads in 4 3; do \
	        list=$$( [ $$threads = 4 ] && echo $(ECO2_BAD)/bench.f || echo $(ECO2_BAD_RTL)/bench.f ); \
	        log=$(ECO2_BAD)/$$test-$$threads.log; \
	        $(call simulate,$$list,$(BENCH_TOP),1,--timescale 1ns/1ps +threads=$$threads +test=$$test,$$log); \
	        if grep -q '^BENCH FAIL' $$log; then \
	            echo "$$test, $$threads threads: fails on ECO 1's RTL, as it must"; grep -m 1 'BENCH ERROR' $$log; \
	        else echo "$$test, $$threads threads: did not fail on ECO 1's RTL"; passed=1; fi; \
	    done; \
	done; exit $$passed

.PHONY: eco2-src test-model-eco2 bench-eco2 bench-eco2-t3 bench-eco2-bad

# SYNTHESIS AND REFERENCE
# As ECO 1's, so that registers keep their names for the patch.
$(ECO2)/synth.stamp: FORCE | $(ECO2_SRC)/design.json $(TILE_LIB)
	@$(call stamp,$@,$(ECO2_RTL) $(TOP_FUNC_SDC) $(TILE_LIB) flow/common.tcl tools/top_tools.mk,$(TOOL_VERSIONS))

$(ECO2)/1_synth.v: $(ECO2)/synth.stamp
	rm -rf $(ECO2)/stages
	$(call write_synth_top_script,$(ECO2)/synth_top.tcl)
	$(call synthesize,hed_top,$(ECO2_RTL),$(TOP_FUNC_SDC),$(ECO2),$(ECO2)/synth_top.tcl)
	@echo "hed_top with both patches: $$($(call cell_count,$(ECO2)/logs/1_synth.log))"

$(ECO2)/ref.stamp: FORCE | $(ECO2_SRC)/design.json
	@$(call stamp,$@,$(ECO2_RTL) $(TILE_LIB),$(TOOL_VERSIONS))

$(ECO2)/ref/hed_top.ref.v: $(ECO2)/ref.stamp
	$(call reference,hed_top,$(ECO2_RTL),$(SS_LIBS) $(TOP_MACRO_LIBS),$@,scan_out)

synth-eco2: $(ECO2)/1_synth.v

.PHONY: synth-eco2
