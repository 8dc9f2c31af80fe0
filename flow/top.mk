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
TOP_PLACE_SCRIPTS := $(addprefix flow/top/,setup.tcl place.tcl scan_stitch.tcl report.tcl)

$(TOP)/place.stamp: FORCE | $(TOP)/2_floorplan.odb
	@$(call stamp,$@,$(TOP)/2_floorplan.def $(TILE_LIB) $(TOP_FUNC_SDC) flow/common.tcl $(TOP_PLACE_SCRIPTS),\
	    $(TOOL_VERSIONS))

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/3_place.v &: $(TOP)/place.stamp
	TOP_DB=$(TOP)/2_floorplan.odb $(call layout,flow/top/place.tcl,$(TOP)/logs/3_place.log); status=$$?; \
	    sed -n '/^setup_wns_ps/,$$p' $(TOP)/reports/place_summary.txt; exit $$status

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

picture: picture-top

# TOP TARGETS
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

clean-top:
	rm -rf $(TOP)

TOP_ALL := picture-top early-top
TOP_CI_STEPS := early-top

.PHONY: synth-top floorplan-top place-top check-floorplan-top early-top picture-top picture clean-top
