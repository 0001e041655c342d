# Event processor build

TOP := event_processor
BUILD := build/flow
PYTHON ?= python3
OPENROAD ?= openroad
export BUILD_DIR := $(BUILD)

include tools/tools.mk

# RTL files in compile order, from the design description
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/ep_pkg.sv $(filter-out rtl/ep_pkg.sv,$(sort $(wildcard rtl/*.sv)))
$(warning design.json not read, taking rtl/*.sv with ep_pkg.sv first)
endif

SETTINGS := flow/settings.tcl flow/load.tcl

.PHONY: all synth floorplan place picture check early ci clean-flow FORCE
all: place

# Stage inputs, by content
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl flow/settings.tcl constraints/func.sdc
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/grid.tcl constraints/func.sdc
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/density.tcl constraints/func.sdc

# Rewrite a stamp only when the checksums of its inputs change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(BUILD)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD)/place.sum: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.sum
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	$(SYNTHESIZE) $(BUILD) constraints/func.sdc $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth.log

# Floorplan, scan swap and power grid
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan):' $(BUILD)/2_floorplan.log

# Placement with scan stitching
place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/place.sum
	$(LAYOUT) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || { tail -20 $(BUILD)/3_place.log; exit 1; }
	@grep -E '^(place|scan|density):' $(BUILD)/3_place.log

# Picture of the placed layout
picture: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.odb
	LAYOUT_DEF=$(BUILD)/3_place.def LAYOUT_PNG=$@ IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/3_place_picture.log 2>&1 || { tail -5 $(BUILD)/3_place_picture.log; exit 1; }

# Floorplan and scan targets on the placed design
check: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_place.def flow/settings.tcl

# Constraints against the locked limits, on the placed layout
early: $(BUILD)/3_place.odb
	signoff run signoff/event_processor.toml --early $(BUILD)/3_place.def

ci: place check early

clean-flow:
	rm -rf $(BUILD)
