# Whimbrel-FCC

include flow/flow.mk

SIGNOFF_CONFIG := signoff/whimbrel_fcc.toml
SIGNOFF_CORES ?= 6

.PHONY: all cases check-rtl early ci picture signoff own-checks check-scan-shift check-four-state check-clock-skew \
  check-clock-drop check-layout check-topmetal2

.DEFAULT_GOAL := all
all: gds final

# Regenerate the bench's case files from the reference model
cases:
	python3 tests/gen_cases.py

# Lock, design, bench, mutants and coverage on the RTL
check-rtl:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/rtl --only lock,design,bench,mutants,coverage

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/early --early $(FLOW_BUILD)/3_place.odb

# What CI runs: the RTL checks beside the flow through placement
ci:
	$(MAKE) -j2 check-rtl place
	$(MAKE) early check-floorplan

# Layout pictures: the placed design by unit, and the routed GDS
picture: $(FLOW_BUILD)/3_place.png $(FLOW_BUILD)/6_final.png

$(FLOW_BUILD)/6_final.png: $(FLOW_BUILD)/6_final.gds scripts/draw_gds.py
	$(PYTHON_EXE) scripts/draw_gds.py $(FLOW_BUILD)/6_final.gds $(KIT_KLAYOUT)/sg13g2.lyp $@ 2400

$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb flow/picture.tcl scripts/draw_layout.py
	ODB=$(FLOW_BUILD)/3_place.odb BOXES=$(FLOW_BUILD)/3_place_boxes.txt $(OPENROAD) -log $(FLOW_BUILD)/3_place_picture.log flow/picture.tcl
	$(PYTHON_EXE) scripts/draw_layout.py $(FLOW_BUILD)/3_place_boxes.txt $@ 1600

# Whole sign-off on the final layout, then the project's own checks; every check runs even after a failure
CHECKS := build/checks
SIGNOFF_OUT := build/signoff/whimbrel_fcc
OWN_CHECKS := check-scan-shift check-four-state check-clock-skew check-clock-drop check-layout check-topmetal2

signoff: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final_modes.rpt
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)
	@echo "own checks passed: $(OWN_CHECKS)"

# Shift through every chain of the final netlist
check-scan-shift: $(FLOW_BUILD)/6_final.odb
	scripts/check_scan_shift.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/3_place_chains.txt $(CHECKS)/scan_shift

# No unknown control output after reset, in Icarus
check-four-state: $(FLOW_BUILD)/6_final.odb
	scripts/check_four_state.sh $(FLOW_BUILD)/6_final.v $(CHECKS)/four_state

# Register clock skew at every corner and mode, one corner loaded at a time
SKEW_LIMIT_NS := 0.6
check-clock-skew: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(CHECKS)/clock_skew
	status=0; \
	for mode in func shift mbist; do \
	  for corner in slow typ fast; do \
	    FLOW_DIR=flow ODB=$(FLOW_BUILD)/6_final.odb MODE=$$mode CORNER=$$corner SKEW_LIMIT_NS=$(SKEW_LIMIT_NS) \
	      REPORT=$(CHECKS)/clock_skew/$${mode}_$${corner}.rpt $(OPENROAD) \
	      -log $(CHECKS)/clock_skew/$${mode}_$${corner}.log scripts/check_clock_skew.tcl || status=1; \
	  done; \
	done; \
	cat $(CHECKS)/clock_skew/*.rpt; \
	exit $$status

# Supply drop at every clock-tree cell, from sign-off's drop map scaled to 1.25 times the virus power
check-clock-drop: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(CHECKS)/clock_drop
	FLOW_DIR=flow ODB=$(FLOW_BUILD)/6_final.odb LIST=$(CHECKS)/clock_drop/clock_cells.txt $(OPENROAD) \
	  -log $(CHECKS)/clock_drop/clock_cells.log scripts/list_clock_cells.tcl
	python3 scripts/check_clock_drop.py $(CHECKS)/clock_drop/clock_cells.txt $(SIGNOFF_OUT)/ir 1.25 18.0

# Utilization, outline, memories, keep-outs, pins, chains and layers of the final layout
check-layout: $(FLOW_BUILD)/6_final.odb
	$(FLOW_ENV) ODB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# TopMetal2 wide-line spacing in the GDS
check-topmetal2: $(FLOW_BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FLOW_BUILD)/6_final.gds whimbrel_fcc
