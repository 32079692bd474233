# Physical flow

THREADS ?= 8
# Die as "x0 y0 x1 y1" in um, frozen with the RTL at 52% utilization; left empty, the floorplan sizes it
DIE_AREA ?= 0 0 3812.64 888.30

FLOW_BUILD := build/flow
RTL_FILES ?= rtl/wfcc_pkg.sv $(filter-out rtl/wfcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/kit.tcl flow/config.tcl flow/common.tcl
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null | tr -c 'A-Za-z0-9.+\n' _) openroad_$(shell openroad -version 2>/dev/null)
STAMP := flow/stamp.sh
OPENROAD := openroad -exit -no_init -threads $(THREADS)
FLOW_ENV := FLOW_DIR=flow BUILD_DIR=$(FLOW_BUILD) THREADS=$(THREADS)

.PHONY: synth floorplan place cts groute route eco final gds check-floorplan FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/3_grid.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place_timing.rpt
cts: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/4_cts_modes.rpt
groute: $(FLOW_BUILD)/5_groute.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/6_eco.odb $(FLOW_BUILD)/6_spare.odb
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final_modes.rpt
gds: $(FLOW_BUILD)/6_final.gds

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

# Global placement, scan stitching, spare cells, detailed placement
$(FLOW_BUILD)/3_place.stamp: $(FLOW_BUILD)/3_grid.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/3_grid.odb $(FLOW_BUILD)/1_synth_sync.txt flow/place.tcl flow/stitch.tcl \
	  flow/spares.tcl flow/diodes.tcl constraints/func.sdc $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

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

# Clock tree, memory clock schedule, then setup and hold repair on propagated clocks
$(FLOW_BUILD)/4_1_cts.stamp: $(FLOW_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/3_place.odb flow/cts.tcl constraints/func.sdc $(FLOW_COMMON) \
	  -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/4_1_cts.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/4_1_cts.log flow/cts.tcl

# Hold repair in shift mode
$(FLOW_BUILD)/4_cts.stamp: $(FLOW_BUILD)/4_1_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/4_1_cts.odb flow/hold_shift.tcl constraints/shift.sdc $(FLOW_COMMON) \
	  -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.stamp
	$(FLOW_ENV) SHIFT_FROM=4_1_cts SHIFT_TO=4_cts $(OPENROAD) -log $(FLOW_BUILD)/4_cts.log flow/hold_shift.tcl

# Antenna diodes at the memories, global route, repair on routed estimates, antennas
$(FLOW_BUILD)/5_groute.stamp: $(FLOW_BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/4_cts.odb flow/groute.tcl flow/diodes.tcl constraints/func.sdc $(FLOW_COMMON) \
	  -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/5_groute.odb: $(FLOW_BUILD)/5_groute.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/5_groute.log flow/groute.tcl

# Fill and detailed route
$(FLOW_BUILD)/5_route.stamp: $(FLOW_BUILD)/5_groute.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/5_groute.odb flow/route.tcl flow/diodes.tcl constraints/func.sdc $(FLOW_COMMON) \
	  -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/5_route.log flow/route.tcl

# Repair on extracted wires where needed
$(FLOW_BUILD)/6_eco.stamp: $(FLOW_BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/5_route.odb flow/extract.tcl flow/eco.tcl flow/diodes.tcl constraints/func.sdc constraints/shift.sdc \
	  $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

# Two rounds in func, since a round sizes its new buffers on estimates of their nets (run 19), then one
# in shift for the hold between clocks on the routed trees (run 42)
$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/6_eco.stamp
	$(FLOW_ENV) STAGE=5_route $(OPENROAD) -log $(FLOW_BUILD)/5_route_extract.log flow/extract.tcl
	$(FLOW_ENV) ECO_MODE=func ECO_FROM=5_route ECO_TO=6_eco_1 $(OPENROAD) -log $(FLOW_BUILD)/6_eco_1.log flow/eco.tcl
	$(FLOW_ENV) STAGE=6_eco_1 $(OPENROAD) -log $(FLOW_BUILD)/6_eco_1_extract.log flow/extract.tcl
	$(FLOW_ENV) ECO_MODE=func ECO_FROM=6_eco_1 ECO_TO=6_eco_2 $(OPENROAD) -log $(FLOW_BUILD)/6_eco_2.log flow/eco.tcl
	$(FLOW_ENV) STAGE=6_eco_2 $(OPENROAD) -log $(FLOW_BUILD)/6_eco_2_extract.log flow/extract.tcl
	$(FLOW_ENV) ECO_MODE=shift ECO_FROM=6_eco_2 ECO_TO=6_eco $(OPENROAD) -log $(FLOW_BUILD)/6_eco.log flow/eco.tcl

# Spares moved back within reach where repairs pushed them aside
$(FLOW_BUILD)/6_spare.stamp: $(FLOW_BUILD)/6_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/6_eco.odb flow/spare_reach.tcl flow/diodes.tcl constraints/func.sdc $(FLOW_COMMON) \
	  -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/6_spare.odb: $(FLOW_BUILD)/6_spare.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/6_spare.log flow/spare_reach.tcl

# Final database, DEF, netlist, SPEF
$(FLOW_BUILD)/6_final.stamp: $(FLOW_BUILD)/6_spare.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/6_spare.odb flow/final.tcl constraints/func.sdc $(FLOW_COMMON) \
	  -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/final.tcl

# GDS from the final DEF with the kit's layer map, cell and memory layouts
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
MEMORY_MASTERS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach master,$(MEMORY_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,$(MEMORY_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(master).gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py $(FLOW_BUILD)/6_final.def $@.tmp $(KIT_KLAYOUT)/sg13g2.lyt \
	  $(KIT_KLAYOUT)/sg13g2.map whimbrel_fcc "$(GDS_LEFS)" "$(GDS_CELLS)" > $(FLOW_BUILD)/6_final_gds.log
	mv $@.tmp $@

# Timing and skew of a stage, one session for each mode
.SECONDARY: $(FLOW_BUILD)/4_cts_modes.stamp $(FLOW_BUILD)/6_final_modes.stamp

$(FLOW_BUILD)/%_modes.stamp: $(FLOW_BUILD)/%.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/$*.odb flow/report_stage.tcl constraints/func.sdc constraints/shift.sdc \
	  constraints/mbist.sdc $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(FLOW_BUILD)/%_modes.rpt: $(FLOW_BUILD)/%_modes.stamp
	for mode in func mbist shift; do \
	  $(FLOW_ENV) STAGE=$* MODE=$$mode $(OPENROAD) -log $(FLOW_BUILD)/$*_$${mode}.log flow/report_stage.tcl || exit 1; \
	done
	cat $(FLOW_BUILD)/$*_func.rpt $(FLOW_BUILD)/$*_mbist.rpt $(FLOW_BUILD)/$*_shift.rpt > $@

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) ODB=$(FLOW_BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
