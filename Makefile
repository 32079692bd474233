# Whimbrel-FCC

include flow/flow.mk

SIGNOFF_CONFIG := signoff/whimbrel_fcc.toml
SIGNOFF_CORES ?= 6

.PHONY: all cases check-rtl early ci picture

all: place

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

# Layout picture of the placed design
picture: $(FLOW_BUILD)/3_place.png

$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb flow/picture.tcl scripts/draw_layout.py
	ODB=$(FLOW_BUILD)/3_place.odb BOXES=$(FLOW_BUILD)/3_place_boxes.txt $(OPENROAD) -log $(FLOW_BUILD)/3_place_picture.log flow/picture.tcl
	$(PYTHON_EXE) scripts/draw_layout.py $(FLOW_BUILD)/3_place_boxes.txt $@ 1600
