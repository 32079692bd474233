# Whimbrel-FCC

include flow/flow.mk

# The release's layout is the flow's own
FINAL := $(FLOW_BUILD)
FINAL_ENV := FLOW_DIR=flow BUILD_DIR=$(FINAL) THREADS=$(THREADS)

SIGNOFF_CONFIG := signoff/whimbrel_fcc.toml
SIGNOFF_CORES ?= 6

.PHONY: all cases check-rtl early ci picture signoff own-checks check-scan-shift check-four-state check-clock-skew \
  check-clock-drop check-layout check-topmetal2 check-exceptions bist-record check-proofs check-review-tests \
  check-review-faults-rtl check-power-typical check-antenna-cases check-antenna-strict

.DEFAULT_GOAL := all
all: gds final views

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
	$(MAKE) early check-floorplan check-antenna-cases

# Layout pictures: the placed design by unit, and the routed GDS
picture: $(FLOW_BUILD)/3_place.png $(FINAL)/6_final.png

$(FINAL)/6_final.png: $(FINAL)/6_final.gds scripts/draw_gds.py
	$(PYTHON_EXE) scripts/draw_gds.py $(FINAL)/6_final.gds $(KIT_KLAYOUT)/sg13g2.lyp $@ 2400

$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb flow/picture.tcl scripts/draw_layout.py
	ODB=$(FLOW_BUILD)/3_place.odb BOXES=$(FLOW_BUILD)/3_place_boxes.txt $(OPENROAD) -log $(FLOW_BUILD)/3_place_picture.log flow/picture.tcl
	$(PYTHON_EXE) scripts/draw_layout.py $(FLOW_BUILD)/3_place_boxes.txt $@ 1600

# Whole sign-off on the final layout, then the project's own checks; every check runs even after a failure
CHECKS := build/checks
SIGNOFF_OUT := build/signoff/whimbrel_fcc
# --record for a run of record, which renews runs/signoff.csv; without it the figures are held to that file
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-scan-shift check-four-state check-clock-skew check-clock-drop check-layout check-topmetal2 \
  check-exceptions check-proofs check-views check-review-tests check-review-faults-rtl check-power-typical \
  check-antenna-cases check-antenna-strict

signoff: gds final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)
	@echo "own checks passed: $(OWN_CHECKS)"

# Shift through every chain of the final netlist
check-scan-shift: $(FINAL)/6_final.odb
	scripts/check_scan_shift.sh $(FINAL)/6_final.v $(FINAL)/3_place_chains.txt $(CHECKS)/scan_shift

# No unknown control output after reset, in Icarus
check-four-state: $(FINAL)/6_final.odb
	scripts/check_four_state.sh $(FINAL)/6_final.v $(CHECKS)/four_state

# Directed tests of the review findings on the final netlist
REVIEW_TESTS := abort_stall pilot_zero bist_empty drop_clear timeout_unraised
check-review-tests: $(FINAL)/6_final.odb
	scripts/check_eco_tests.sh --tests "$(REVIEW_TESTS)" $(FINAL)/6_final.v $(CHECKS)/review_tests

# Earlier releases' RTL, each read as one file, where the tests of later faults must fail: drop_clear on
# release 1.2 and timeout_unraised on release 1.3
REVIEW_BASE_COMMIT := 6a5542f
REVIEW_FAULT_TESTS := drop_clear
REVIEW_1_3_COMMIT := 37936a1
REVIEW_1_3_TESTS := timeout_unraised
REVIEW_FAULTS := $(CHECKS)/review_faults_rtl

# Extract one release's RTL into a folder and join it into one file (folder, commit)
define review_release_rtl
	mkdir -p $(1)
	git rev-parse --verify $(2)^{commit}
	git archive -o $(1)/release.tar $(2) rtl
	tar -x -f $(1)/release.tar -C $(1)
	test -s $(1)/rtl/wfcc_pkg.sv
	cat $(1)/rtl/wfcc_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v '/wfcc_pkg\.sv$$' | LC_ALL=C sort) > $(1)/release.sv
endef

check-review-faults-rtl:
	rm -rf $(REVIEW_FAULTS)
	$(call review_release_rtl,$(REVIEW_FAULTS)/release_1_2,$(REVIEW_BASE_COMMIT))
	ECO_TESTS_RESET=0 scripts/check_eco_tests.sh --expect-fail --tests "$(REVIEW_FAULT_TESTS)" \
	  $(REVIEW_FAULTS)/release_1_2/release.sv $(REVIEW_FAULTS)/release_1_2
	$(call review_release_rtl,$(REVIEW_FAULTS)/release_1_3,$(REVIEW_1_3_COMMIT))
	ECO_TESTS_RESET=0 scripts/check_eco_tests.sh --expect-fail --tests "$(REVIEW_1_3_TESTS)" \
	  $(REVIEW_FAULTS)/release_1_3/release.sv $(REVIEW_FAULTS)/release_1_3

# Release 1.2's RTL change on release 1.1 (13c8994), the record of that metal-only release
.PHONY: eco-patch
eco-patch:
	git diff 13c8994 $(REVIEW_BASE_COMMIT) -- rtl > eco/release_1_2.patch

# Register clock skew at every corner and mode, one corner loaded at a time
SKEW_LIMIT_NS := 0.6
check-clock-skew: $(FINAL)/6_final.odb
	mkdir -p $(CHECKS)/clock_skew
	status=0; \
	for mode in func shift mbist; do \
	  for corner in slow typ fast; do \
	    FLOW_DIR=flow ODB=$(FINAL)/6_final.odb MODE=$$mode CORNER=$$corner SKEW_LIMIT_NS=$(SKEW_LIMIT_NS) \
	      REPORT=$(CHECKS)/clock_skew/$${mode}_$${corner}.rpt $(OPENROAD) \
	      -log $(CHECKS)/clock_skew/$${mode}_$${corner}.log scripts/check_clock_skew.tcl || status=1; \
	  done; \
	done; \
	cat $(CHECKS)/clock_skew/*.rpt; \
	exit $$status

# Supply drop at every clock-tree cell, from sign-off's drop map scaled to 1.25 times the virus power
check-clock-drop: $(FINAL)/6_final.odb
	mkdir -p $(CHECKS)/clock_drop
	FLOW_DIR=flow ODB=$(FINAL)/6_final.odb LIST=$(CHECKS)/clock_drop/clock_cells.txt $(OPENROAD) \
	  -log $(CHECKS)/clock_drop/clock_cells.log scripts/list_clock_cells.tcl
	python3 scripts/check_clock_drop.py $(CHECKS)/clock_drop/clock_cells.txt $(SIGNOFF_OUT)/ir 1.25 18.0

# Utilization, outline, memories, keep-outs, pins, chains and layers of the final layout
check-layout: $(FINAL)/6_final.odb
	$(FINAL_ENV) ODB=$(FINAL)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Equivalence proofs of release 1.2's surviving mutants (12, 18, 19), on release 1.2's RTL from its commit. The
# locked script reads a fixed list of RTL files without the clock-gate wrapper, and maps each proof to an AIG,
# which release 1.3's gated clocks do not allow; release 1.3's survivors are listed in doc/verification.rst.
PROOFS_ROOT := $(CHECKS)/proofs_root
check-proofs:
	rm -rf $(PROOFS_ROOT)
	mkdir -p $(PROOFS_ROOT)/tb
	git rev-parse --verify $(REVIEW_BASE_COMMIT)^{commit}
	git archive -o $(PROOFS_ROOT)/release_1_2.tar $(REVIEW_BASE_COMMIT) rtl
	tar -x -f $(PROOFS_ROOT)/release_1_2.tar -C $(PROOFS_ROOT)
	cp -r tb/proofs $(PROOFS_ROOT)/tb/proofs
	cd $(PROOFS_ROOT) && bash tb/proofs/prove.sh $(abspath $(CHECKS))/proofs

# Antenna rules on the final GDS with the kit's deck made strict, so that a diode counts only from the metal
# layer that joins it, and with the memories' own gates and wire, which check_antennas does not see; it
# takes over half an hour
ANTENNA_THREADS ?= 8
check-antenna-strict: $(FINAL)/6_final.gds
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/check_antenna_strict.sh $(FINAL)/6_final.gds whimbrel_fcc \
	  $(CHECKS)/antenna_strict $(FINAL)/6_final.def $(GDS_LEFS)

# The strict antenna check on small layouts, where it must fail twice, pass once and pass one gate that
# stands between the limit of 200 and the allowance of 220
check-antenna-cases:
	scripts/check_antenna_cases.sh $(CHECKS)/antenna_cases

# TopMetal2 wide-line spacing in the GDS
check-topmetal2: $(FINAL)/6_final.gds
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL)/6_final.gds whimbrel_fcc

# ---------------------------------------------------------------------------
# Timing exceptions and the BIST record

# Endpoints under each path exception of every mode at the slow corner. Fails on a register-to-register
# path inside one clock, a memory path, or a false path from a port that no scan enable holds off
EXCEPTIONS_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
EXCEPTIONS_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
check-exceptions: $(FINAL)/6_final.odb
	mkdir -p $(CHECKS)/exceptions
	rm -f $(CHECKS)/exceptions/*.rpt
	status=0; \
	for mode in func shift mbist; do \
	  FLOW_DIR=flow ODB=$(EXCEPTIONS_ODB) SPEF=$(EXCEPTIONS_SPEF) SDC=constraints/$$mode.sdc MODE=$$mode \
	    REPORT=$(CHECKS)/exceptions/$$mode.rpt $(OPENROAD) \
	    -log $(CHECKS)/exceptions/$$mode.log scripts/report_exceptions.tcl || status=1; \
	done; \
	python3 scripts/sum_exceptions.py $(CHECKS)/exceptions/func.rpt $(CHECKS)/exceptions/shift.rpt \
	  $(CHECKS)/exceptions/mbist.rpt || status=1; \
	exit $$status

# TAP and memory BIST lines of the gate-level bist runs on the final netlist
GATESIM_OUT ?= $(SIGNOFF_OUT)/gatesim/final
bist-record:
	python3 scripts/bist_record.py $(GATESIM_OUT)

# ---------------------------------------------------------------------------
# Integration views: pin table, drop maps, clock insertion delay, power at a typical workload

# These read the final layout and sign-off's output as they stand and rebuild neither. RUN names a run of
# record: only then do the tables and pictures go into doc/ and runs/, and otherwise into build/ with the commit.
INTEGRATION := build/integration
RUN ?=
ifeq ($(strip $(RUN)),)
RUN_LABEL := commit $(shell git rev-parse --short HEAD), not a run of record
TABLES := $(INTEGRATION)/doc
PICTURES := $(INTEGRATION)/runs
else
RUN_LABEL := $(RUN)
TABLES := doc
PICTURES := runs
endif
TYPICAL_WORKLOAD := test=track

.PHONY: integration pin-table ir-maps clock-insertion power-typical

integration: pin-table ir-maps clock-insertion

# Pins and tap pairs of the final layout into doc/pin_table.rst, and the outline that the drop maps draw
pin-table:
	mkdir -p $(INTEGRATION) $(TABLES)
	$(FINAL_ENV) ODB=$(FINAL)/6_final.odb RUN="$(RUN_LABEL)" TABLE=$(TABLES)/pin_table.rst OUTLINE=$(INTEGRATION)/outline.txt \
	  $(OPENROAD) -log $(INTEGRATION)/pin_table.log scripts/pin_table.tcl

# Drop maps and worst points at 1.25 times the virus power, from sign-off's drop maps
ir-maps: pin-table
	FLOW_DIR=flow ODB=$(FINAL)/6_final.odb LIST=$(INTEGRATION)/clock_cells.txt $(OPENROAD) \
	  -log $(INTEGRATION)/clock_cells.log scripts/list_clock_cells.tcl
	$(PYTHON_EXE) scripts/draw_ir_maps.py --ir $(SIGNOFF_OUT)/ir --report $(SIGNOFF_OUT)/report.json \
	  --config $(SIGNOFF_CONFIG) --outline $(INTEGRATION)/outline.txt --clock-cells $(INTEGRATION)/clock_cells.txt \
	  --scale 1.25 --rail-limit 24 --clock-limit 18 --run "$(RUN_LABEL)" --out $(PICTURES)

# Insertion delay of clk, pclk and tck at each corner, on sign-off's copy of the layout, whose names match its SPEF
clock-insertion:
	mkdir -p $(INTEGRATION)
	for corner in slow typ fast; do \
	  FLOW_DIR=flow ODB=$(SIGNOFF_OUT)/layout/final.odb PARASITICS=$(SIGNOFF_OUT)/parasitics CORNER=$$corner \
	    REPORT=$(INTEGRATION)/clock_insertion_$$corner.txt $(OPENROAD) \
	    -log $(INTEGRATION)/clock_insertion_$$corner.log scripts/clock_insertion.tcl || exit 1; \
	done
	cat $(INTEGRATION)/clock_insertion_slow.txt $(INTEGRATION)/clock_insertion_typ.txt \
	  $(INTEGRATION)/clock_insertion_fast.txt | tee $(INTEGRATION)/clock_insertion.txt
	mkdir -p $(TABLES)
	python3 scripts/insertion_table.py $(INTEGRATION)/clock_insertion.txt "$(RUN_LABEL)" $(TABLES)/clock_insertion.rst

# Sign-off's power check on a typical workload instead of the virus: the configuration with its workload replaced
power-typical:
	mkdir -p $(INTEGRATION)
	sed 's/^workload = .*/workload = "$(TYPICAL_WORKLOAD)"/' $(SIGNOFF_CONFIG) > $(INTEGRATION)/whimbrel_fcc.toml
	grep -q '^workload = "$(TYPICAL_WORKLOAD)"$$' $(INTEGRATION)/whimbrel_fcc.toml
	signoff run $(INTEGRATION)/whimbrel_fcc.toml -j $(SIGNOFF_CORES) --only power --out $(INTEGRATION)/signoff_typical

# Total power at the typical workload against its own ceiling, from that run's report
TYPICAL_POWER_LIMIT_MW := 115.9
check-power-typical: power-typical
	python3 scripts/check_power_typical.py $(INTEGRATION)/signoff_typical/report.json "$(TYPICAL_WORKLOAD)" \
	  $(TYPICAL_POWER_LIMIT_MW)

# Margins by corner and mode for the clocking section, from sign-off's report and the skew check
.PHONY: margins-table
margins-table:
	mkdir -p $(TABLES)
	python3 scripts/margins_table.py $(SIGNOFF_OUT)/report.json $(CHECKS)/clock_skew "$(RUN_LABEL)" $(TABLES)/margins_table.rst

# Lag, hold, setup and read paths of every memory at slow and fast, on sign-off's copy of the layout and its SPEFs
.PHONY: memory-paths
memory-paths:
	mkdir -p $(CHECKS)/memory_paths
	$(FINAL_ENV) ODB=$(SIGNOFF_OUT)/layout/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/CORNER.spef $(OPENROAD) \
	  -log $(CHECKS)/memory_paths/memory_paths.log scripts/memory_paths.tcl > $(CHECKS)/memory_paths/memory_paths.rpt
	python3 scripts/memory_paths.py $(CHECKS)/memory_paths/memory_paths.rpt | tee $(CHECKS)/memory_paths/memory_paths.txt

# Regenerate the maps, the pin table, the insertion delays and the margins after every whole sign-off
own-checks: ir-maps clock-insertion margins-table memory-paths

# ---------------------------------------------------------------------------
# Hand-off views

# Written from the final database into VIEWS; each step reruns when the content of its inputs changes
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift mbist
VIEW_ENV := $(FINAL_ENV) VIEWS_DIR=$(VIEWS)
VIEW_LAYOUT := $(VIEWS)/whimbrel_fcc.lef $(VIEWS)/whimbrel_fcc.v $(VIEWS)/whimbrel_fcc_physical.v \
  $(VIEW_CORNERS:%=$(VIEWS)/whimbrel_fcc_%.spef)

.PHONY: views check-views
.SECONDARY: $(VIEWS)/work/layout.stamp $(VIEW_MODES:%=$(VIEWS)/work/sdc_%.stamp) \
  $(VIEW_CORNERS:%=$(VIEWS)/work/model_%.stamp)

views: $(VIEWS)/whimbrel_fcc.gds $(VIEW_LAYOUT) $(VIEW_MODES:%=$(VIEWS)/whimbrel_fcc_%.sdc) \
  $(VIEW_CORNERS:%=$(VIEWS)/whimbrel_fcc_%.lib)

# GDS as sign-off reads it
$(VIEWS)/whimbrel_fcc.gds: $(FINAL)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# Abstract, netlists, parasitics of each corner
$(VIEWS)/work/layout.stamp: $(FINAL)/6_final.odb FORCE
	@$(STAMP) $@ $(FINAL)/6_final.odb flow/views.tcl $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(VIEW_LAYOUT) &: $(VIEWS)/work/layout.stamp
	$(VIEW_ENV) $(OPENROAD) -log $(VIEWS)/work/layout.log flow/views.tcl

# Constraints of each mode with every number resolved
$(VIEWS)/work/sdc_%.stamp: $(VIEW_LAYOUT) FORCE
	@$(STAMP) $@ $(FINAL)/6_final.odb $(VIEW_CORNERS:%=$(VIEWS)/whimbrel_fcc_%.spef) constraints/$*.sdc \
	  flow/views_sdc.tcl $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(VIEWS)/whimbrel_fcc_%.sdc: $(VIEWS)/work/sdc_%.stamp
	$(VIEW_ENV) MODE=$* $(OPENROAD) -log $(VIEWS)/work/sdc_$*.log flow/views_sdc.tcl

# Timing model of each corner in func mode, with the block's own port timing beside it
$(VIEWS)/work/model_%.stamp: $(VIEWS)/whimbrel_fcc_func.sdc $(VIEWS)/whimbrel_fcc_%.spef FORCE
	@$(STAMP) $@ $(FINAL)/6_final.odb $(VIEWS)/whimbrel_fcc_$*.spef $(VIEWS)/work/whimbrel_fcc_func_model.sdc \
	  flow/views_model.tcl $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(VIEWS)/whimbrel_fcc_%.lib: $(VIEWS)/work/model_%.stamp
	$(VIEW_ENV) CORNER=$* $(OPENROAD) -log $(VIEWS)/work/model_$*.log flow/views_model.tcl

# Views against one another, the die, the taps and the port timing
check-views: views
	python3 scripts/check_views.py $(VIEWS) $(FINAL) $(SIGNOFF_CONFIG)

# ---------------------------------------------------------------------------
# Power by group and unit, and register-bank duty, measured ahead of clock gating

MEASURE := build/measure
MEASURE_THREADS ?= 4

.PHONY: power-table bank-duty

# Sign-off's per-instance power at the typical workload and the virus, grouped by the clock-tree cell list
power-table:
	mkdir -p $(MEASURE)
	FLOW_DIR=flow ODB=$(FINAL)/6_final.odb LIST=$(MEASURE)/clock_cells.txt $(OPENROAD) \
	  -log $(MEASURE)/clock_cells.log scripts/list_clock_cells.tcl
	python3 scripts/power_table.py --clock-cells $(MEASURE)/clock_cells.txt --run "$(RUN_LABEL)" \
	  --out $(MEASURE)/power_table.rst typical=$(INTEGRATION)/signoff_typical/power/instances.tsv \
	  virus=$(SIGNOFF_OUT)/power/instances.tsv

# RTL simulation of the track and virus tests, read against the synthesized netlist's registers
bank-duty: $(FLOW_BUILD)/1_synth.v
	THREADS=$(MEASURE_THREADS) scripts/bank_duty.sh $(FLOW_BUILD)/1_synth.v $(MEASURE)/bank_duty $(MEASURE) \
	  "$(RUN_LABEL)"
