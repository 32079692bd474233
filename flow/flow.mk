# Physical flow

THREADS ?= 8
# Die as "x0 y0 x1 y1" in um; left empty, the floorplan sizes it from the netlist
DIE_AREA ?=

FLOW_BUILD := build/flow
RTL_FILES ?= rtl/wfcc_pkg.sv $(filter-out rtl/wfcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/kit.tcl flow/config.tcl flow/common.tcl
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null | tr -c 'A-Za-z0-9.+\n' _) openroad_$(shell openroad -version 2>/dev/null)
STAMP := flow/stamp.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
FLOW_ENV := FLOW_DIR=flow BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS)

.PHONY: synth floorplan place check-floorplan FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/3_grid.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place_timing.rpt

# Synthesis
$(FLOW_BUILD)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/kit.tcl flow/clock_gate_map.v flow/buffer_map.v constraints/func.sdc \
	  -- $(RTL_FILES) THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.stamp
	$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" YOSYS_MAX_THREADS=$(THREADS) \
	  yosys -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl
	cp constraints/func.sdc $(FLOW_BUILD)/1_synth.sdc

# Outline, memories, pins
$(FLOW_BUILD)/2_floorplan.stamp: $(FLOW_BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl constraints/func.sdc $(FLOW_COMMON) \
	  -- DIE_AREA=$(DIE_AREA) THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.stamp
	$(FLOW_ENV) DIE_AREA="$(DIE_AREA)" $(OPENROAD) -log $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl

# Scan flops, before the grid
$(FLOW_BUILD)/3_scan.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/3_scan.log flow/scan.tcl

# Power grid
$(FLOW_BUILD)/3_grid.stamp: $(FLOW_BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/3_scan.odb flow/grid.tcl $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/3_grid.odb: $(FLOW_BUILD)/3_grid.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/3_grid.log flow/grid.tcl

# Global placement, scan stitching, detailed placement
$(FLOW_BUILD)/3_place.stamp: $(FLOW_BUILD)/3_grid.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/3_grid.odb $(FLOW_BUILD)/1_synth_sync.txt flow/place.tcl flow/stitch.tcl \
	  constraints/func.sdc $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl

# Placed timing, one session for each mode
$(FLOW_BUILD)/3_place_timing.stamp: $(FLOW_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/3_place.odb flow/report_timing.tcl constraints/func.sdc constraints/shift.sdc \
	  constraints/mbist.sdc $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/3_place_timing.rpt: $(FLOW_BUILD)/3_place_timing.stamp
	for mode in func mbist shift; do \
	  $(FLOW_ENV) STAGE=3_place MODE=$$mode $(OPENROAD) -log $(FLOW_BUILD)/3_place_timing_$$mode.log \
	    flow/report_timing.tcl || exit 1; \
	done
	cat $(FLOW_BUILD)/3_place_timing_func.rpt $(FLOW_BUILD)/3_place_timing_mbist.rpt \
	  $(FLOW_BUILD)/3_place_timing_shift.rpt > $@

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) ODB=$(FLOW_BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
