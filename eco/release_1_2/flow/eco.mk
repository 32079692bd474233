# Release 1.2: metal-only change on release 1.1's final database

BASE_COMMIT := 13c8994
BASE_DIR := build/base
BASE_FLOW := $(BASE_DIR)/build/flow
BASE_FINGERPRINT := eco/release_1_1.fingerprint
ECO_PATCH := eco/release_1_2.patch
ECO_BUILD := build/eco
ECO_ENV := FLOW_DIR=flow BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS)
# Top layer of the change's wires, and the layers that it may draw on; every other layer must stay as
# release 1.1 drew it, and signoff/whimbrel_fcc.toml's [frozen] table holds the same split
ECO_LAYER_MAX := Metal3
ECO_LAYERS := Metal1,Via1,Metal2,Via2,Metal3

.PHONY: base metal-eco eco-patch base-fingerprint

metal-eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final_modes.rpt $(ECO_BUILD)/layers.rpt

# Unpack release 1.1 from its commit, with its build folder beside it so that the sources can be renewed
$(BASE_DIR)/source.stamp: FORCE
	@$(STAMP) $@ -- $(BASE_COMMIT) $(shell git rev-parse $(BASE_COMMIT)^{tree})

$(BASE_DIR)/source/.unpacked: $(BASE_DIR)/source.stamp
	rm -rf $(BASE_DIR)/source
	mkdir -p $(BASE_DIR)/source $(BASE_DIR)/build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/source
	ln -s ../build $(BASE_DIR)/source/build
	touch $@

# Build release 1.1 with its own flow, then hold its base layers to the recorded fingerprint
base: $(BASE_DIR)/source/.unpacked
	$(MAKE) -C $(BASE_DIR)/source THREADS=$(THREADS) gds
	mkdir -p $(ECO_BUILD)
	$(ECO_ENV) BASE_ODB=$(BASE_FLOW)/6_final.odb FINGERPRINT=$(BASE_FINGERPRINT) MODE=check \
	  OUT=$(ECO_BUILD)/base_fingerprint.txt $(OPENROAD) -log $(ECO_BUILD)/base_fingerprint.log scripts/base_fingerprint.tcl

# Record the fingerprint from a release 1.1 build (generated file, committed)
base-fingerprint:
	$(ECO_ENV) BASE_ODB=$(BASE_FLOW)/6_final.odb FINGERPRINT=$(BASE_FINGERPRINT) MODE=write \
	  $(OPENROAD) -log $(ECO_BUILD)/base_fingerprint_write.log scripts/base_fingerprint.tcl

# Release 1.2's RTL is release 1.1's with the committed patch applied
eco-patch:
	git diff $(BASE_COMMIT) -- rtl > $(ECO_PATCH)

$(ECO_BUILD)/rtl.stamp: $(BASE_DIR)/source/.unpacked $(ECO_PATCH) $(RTL_FILES) FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(RTL_FILES) -- $(BASE_COMMIT)

$(ECO_BUILD)/rtl/.checked: $(ECO_BUILD)/rtl.stamp
	rm -rf $(ECO_BUILD)/rtl
	cp -r $(BASE_DIR)/source/rtl $(ECO_BUILD)/rtl
	patch -s -p1 -d $(ECO_BUILD) < $(ECO_PATCH)
	diff -r $(ECO_BUILD)/rtl rtl
	touch $@

# Rewire the spares
$(ECO_BUILD)/7_patch.stamp: base $(ECO_BUILD)/rtl/.checked FORCE
	@$(STAMP) $@ $(BASE_FLOW)/6_final.odb flow/eco_patch.tcl $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(ECO_BUILD)/7_patch.odb: $(ECO_BUILD)/7_patch.stamp
	$(ECO_ENV) BASE_ODB=$(BASE_FLOW)/6_final.odb $(OPENROAD) -log $(ECO_BUILD)/7_patch.log flow/eco_patch.tcl

# Route the changed nets alone, every other wire held
$(ECO_BUILD)/6_eco.stamp: $(ECO_BUILD)/7_patch.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/7_patch.odb $(ECO_BUILD)/7_patch_nets.txt flow/eco_route.tcl flow/eco_check.tcl \
	  $(FLOW_COMMON) -- ECO_LAYER_MAX=$(ECO_LAYER_MAX) THREADS=$(THREADS) $(TOOL_VERSIONS)

$(ECO_BUILD)/6_eco.odb: $(ECO_BUILD)/6_eco.stamp
	$(ECO_ENV) ECO_PATCHED_ODB=$(ECO_BUILD)/7_patch.odb ECO_NETS=$(ECO_BUILD)/7_patch_nets.txt ECO_OUT=$@ \
	  ECO_LAYER_MAX=$(ECO_LAYER_MAX) $(OPENROAD) -log $(ECO_BUILD)/6_eco.log flow/eco_route.tcl
	$(ECO_ENV) ECO_ODB=$@ ECO_NETS=$(ECO_BUILD)/7_patch_nets.txt $(OPENROAD) -log $(ECO_BUILD)/6_eco_check.log \
	  flow/eco_check.tcl

# Final views, as the flow writes them, and the scan chains of the base. The final database keeps release
# 1.1's cells and its wires above Metal3, so it must match release 1.1's fingerprint too.
$(ECO_BUILD)/6_final.stamp: $(ECO_BUILD)/6_eco.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/6_eco.odb $(BASE_FLOW)/3_place_chains.txt $(BASE_FLOW)/1_synth_sync.txt $(BASE_FINGERPRINT) \
	  scripts/base_fingerprint.tcl flow/final.tcl constraints/func.sdc \
	  $(FLOW_COMMON) -- THREADS=$(THREADS) $(TOOL_VERSIONS)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	$(ECO_ENV) $(OPENROAD) -log $(ECO_BUILD)/6_final.log flow/final.tcl
	$(ECO_ENV) BASE_ODB=$@ FINGERPRINT=$(BASE_FINGERPRINT) MODE=check OUT=$(ECO_BUILD)/final_fingerprint.txt \
	  $(OPENROAD) -log $(ECO_BUILD)/final_fingerprint.log scripts/base_fingerprint.tcl
	cp $(BASE_FLOW)/3_place_chains.txt $(BASE_FLOW)/1_synth_sync.txt $(ECO_BUILD)/

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb scripts/write_gds.py
	$(PYTHON_EXE) scripts/write_gds.py $(ECO_BUILD)/6_final.def $@.tmp $(KIT_KLAYOUT)/sg13g2.lyt \
	  $(KIT_KLAYOUT)/sg13g2.map whimbrel_fcc "$(GDS_LEFS)" "$(GDS_CELLS)" > $(ECO_BUILD)/6_final_gds.log
	mv $@.tmp $@

$(ECO_BUILD)/6_final_modes.rpt: $(ECO_BUILD)/6_final.odb
	for mode in func mbist shift; do \
	  $(ECO_ENV) STAGE=6_final MODE=$$mode $(OPENROAD) -log $(ECO_BUILD)/6_final_$${mode}.log \
	    flow/report_stage.tcl || exit 1; \
	done
	cat $(ECO_BUILD)/6_final_func.rpt $(ECO_BUILD)/6_final_mbist.rpt $(ECO_BUILD)/6_final_shift.rpt > $@

# Masks: compare the GDS with release 1.1's, layer by layer
$(ECO_BUILD)/layers.rpt: $(ECO_BUILD)/6_final.gds scripts/gds_layer_diff.py
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(BASE_FLOW)/6_final.gds $(ECO_BUILD)/6_final.gds $@.tmp \
	  --allowed $(ECO_LAYERS)
	mv $@.tmp $@
