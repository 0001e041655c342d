# Event processor build

.DEFAULT_GOAL := all
TOP := event_processor
BUILD := build/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad
export BUILD_DIR := $(BUILD)

include tools/tools.mk

# RTL files in compile order, from the design description
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := rtl/ep_pkg.sv $(filter-out rtl/ep_pkg.sv,$(sort $(wildcard rtl/*.sv)))
$(warning design.json not read, taking rtl/*.sv with ep_pkg.sv first)
endif

SETTINGS := flow/settings.tcl flow/layout_settings.tcl flow/load.tcl tools/hooks.tcl

# Speed grade of the layout: the one layout is built to the core period of this
# configuration's functional mode, and every read of the functional constraints
# (synthesis, layout, views, records, bench runs) takes it from here. The layout
# is built to the faster grade, 125 MHz, and the 114 MHz grade signs the same DEF.
FLOW_CONFIG ?= signoff/event_processor_125.toml
CORE_PERIOD_NS := $(shell $(PYTHON) scripts/grade.py period $(FLOW_CONFIG))
ifeq ($(filter grade:%,$(CORE_PERIOD_NS)),)
export CORE_PERIOD_NS
else
$(error $(CORE_PERIOD_NS))
endif
GRADE_CONFIGS := signoff/event_processor.toml signoff/event_processor_125.toml
PERIOD_114 = $(shell $(PYTHON) scripts/grade.py period signoff/event_processor.toml)
PERIOD_125 = $(shell $(PYTHON) scripts/grade.py period signoff/event_processor_125.toml)

.PHONY: ci-bench-125 grades grade-design congestion-map wires reset-domains dangling all synth floorplan place cts groute route eco gds picture final-picture check early check-route ci ci-flow ci-bench signoff clean-flow FORCE views feed-points
all: gds views

# Stage inputs, by content
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl flow/settings.tcl constraints/func.sdc
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(SETTINGS) flow/floorplan.tcl flow/scan_swap.tcl flow/grid.tcl constraints/func.sdc
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(SETTINGS) flow/place.tcl flow/share_ties.tcl flow/region_limits.tcl flow/scan_stitch.tcl flow/density.tcl flow/report.tcl constraints/func.sdc
CTS_INPUTS := $(BUILD)/3_place.odb $(SETTINGS) flow/cts.tcl flow/repair.tcl flow/report.tcl constraints/func.sdc constraints/shift.sdc
GROUTE_INPUTS := $(BUILD)/4_cts.odb $(SETTINGS) flow/groute.tcl flow/repair.tcl flow/report.tcl constraints/func.sdc constraints/shift.sdc
ROUTE_INPUTS := $(BUILD)/5_1_groute.odb $(SETTINGS) flow/route.tcl flow/report.tcl constraints/func.sdc
ECO_INPUTS := $(BUILD)/5_2_route.odb $(SETTINGS) flow/eco.tcl flow/limits.tcl flow/report.tcl constraints/func.sdc
WIRES_INPUTS := $(BUILD)/5_3_eco.odb $(SETTINGS) flow/wires.tcl flow/limits.tcl flow/extract.tcl flow/wires_timing.tcl flow/report.tcl scripts/scale_spef.py constraints/func.sdc
GDS_INPUTS := $(BUILD)/5_4_wires.odb $(SETTINGS) flow/final.tcl flow/merge_gds.py

# Rewrite a stamp only when the checksums of its inputs change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "CORE_PERIOD_NS $(CORE_PERIOD_NS)"; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(BUILD)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD)/place.sum: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))
$(BUILD)/cts.sum: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))
$(BUILD)/groute.sum: $(GROUTE_INPUTS) FORCE
	$(call stamp,$(GROUTE_INPUTS))
$(BUILD)/route.sum: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(BUILD)/eco.sum: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))
$(BUILD)/wires.sum: $(WIRES_INPUTS) FORCE
	$(call stamp,$(WIRES_INPUTS))
$(BUILD)/gds.sum: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS))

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
	@grep -E '^(place|scan|density|timing):' $(BUILD)/3_place.log

# Clock trees, with setup and hold repair in both modes
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/cts.sum
	$(LAYOUT) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	@grep -E '^(cts|timing|repair):' $(BUILD)/4_cts.log

# Global route, repair on its wires, and antenna diodes
groute: $(BUILD)/5_1_groute.odb
$(BUILD)/5_1_groute.odb: $(BUILD)/groute.sum
	$(LAYOUT) flow/groute.tcl > $(BUILD)/5_1_groute.log 2>&1 || { tail -20 $(BUILD)/5_1_groute.log; exit 1; }
	@grep -E '^(groute|timing|repair):|GRT-0096|Total.*Overflow' $(BUILD)/5_1_groute.log

# Detailed route and fill
route: $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.odb: $(BUILD)/route.sum
	$(LAYOUT) flow/route.tcl > $(BUILD)/5_2_route.log 2>&1 || { tail -20 $(BUILD)/5_2_route.log; exit 1; }
	@grep -E '^(route|timing):' $(BUILD)/5_2_route.log

# Repair on the routed design's extracted wires
eco: $(BUILD)/5_3_eco.odb
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.sum
	$(LAYOUT) flow/eco.tcl > $(BUILD)/5_3_eco.log 2>&1 || { tail -20 $(BUILD)/5_3_eco.log; exit 1; }
	@grep -E '^(route|timing|eco):' $(BUILD)/5_3_eco.log

# Repair on the wires as sign-off extracts and times them
# The layout tool's own extraction gives long nets a half to a third of the
# resistance that sign-off's does, and sign-off times the slow corner with 1.12
# times the capacitance. The routed design is therefore extracted here as
# sign-off does it, timed with it, repaired on it and timed again.
EXTRACT = $(OPENROAD) -threads 8 -exit flow/extract.tcl
WIRES_TIMING = $(OPENROAD) -threads 8 -exit flow/wires_timing.tcl
wires: $(BUILD)/5_4_wires.odb
$(BUILD)/5_4_wires.odb: $(BUILD)/wires.sum
	LAYOUT_DEF=$(BUILD)/5_3_eco.def SPEF_FILE=$(BUILD)/5_3_eco.spef $(EXTRACT) > $(BUILD)/5_3_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/5_3_extract.log; exit 1; }
	$(PYTHON) scripts/scale_spef.py $(BUILD)/5_3_eco.spef $(BUILD)/5_3_eco_slow.spef 1.12
	$(PYTHON) scripts/scale_spef.py $(BUILD)/5_3_eco.spef $(BUILD)/5_3_eco_fast.spef 0.88
	LAYOUT_DEF=$(BUILD)/5_3_eco.def SPEF_FILE=$(BUILD)/5_3_eco_slow.spef TIMING_CORNER=slow TIMING_STAGE=5_3_eco \
	  TIMING_PREFIX=$(BUILD)/5_3_wires LIMIT_SHARE=0.95 \
	  $(WIRES_TIMING) > $(BUILD)/5_3_wires_slow.log 2>&1 || { tail -20 $(BUILD)/5_3_wires_slow.log; exit 1; }
	@grep -E '^(timing|wires):' $(BUILD)/5_3_wires_slow.log
	SPEF_SLOW=$(BUILD)/5_3_eco_slow.spef SPEF_FAST=$(BUILD)/5_3_eco_fast.spef WIRES_TARGET=5_4_1 $(LAYOUT) flow/wires.tcl \
	  > $(BUILD)/5_4_1_edit.log 2>&1 || { tail -20 $(BUILD)/5_4_1_edit.log; exit 1; }
	@grep -E '^(route|wires):' $(BUILD)/5_4_1_edit.log
	LAYOUT_DEF=$(BUILD)/5_4_1.def SPEF_FILE=$(BUILD)/5_4_1.spef $(EXTRACT) > $(BUILD)/5_4_1_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/5_4_1_extract.log; exit 1; }
	$(PYTHON) scripts/scale_spef.py $(BUILD)/5_4_1.spef $(BUILD)/5_4_1_slow.spef 1.12
	$(PYTHON) scripts/scale_spef.py $(BUILD)/5_4_1.spef $(BUILD)/5_4_1_fast.spef 0.88
	for corner in slow fast; do \
	  LAYOUT_DEF=$(BUILD)/5_4_1.def SPEF_FILE=$(BUILD)/5_4_1_$$corner.spef TIMING_CORNER=$$corner \
	    TIMING_STAGE=5_4_1 TIMING_PREFIX=$(BUILD)/5_4_1 LIMIT_SHARE=0.95 \
	    $(WIRES_TIMING) > $(BUILD)/5_4_1_$$corner.log 2>&1 || { tail -20 $(BUILD)/5_4_1_$$corner.log; exit 1; }; \
	done
	@grep -E '^(timing|wires):' $(BUILD)/5_4_1_slow.log $(BUILD)/5_4_1_fast.log
	SPEF_SLOW=$(BUILD)/5_4_1_slow.spef SPEF_FAST=$(BUILD)/5_4_1_fast.spef WIRES_SOURCE=5_4_1 $(LAYOUT) flow/wires.tcl \
	  > $(BUILD)/5_4_wires_edit.log 2>&1 || { tail -20 $(BUILD)/5_4_wires_edit.log; exit 1; }
	@grep -E '^(route|wires):' $(BUILD)/5_4_wires_edit.log
	LAYOUT_DEF=$(BUILD)/5_4_wires.def SPEF_FILE=$(BUILD)/5_4_wires.spef $(EXTRACT) > $(BUILD)/5_4_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/5_4_extract.log; exit 1; }
	$(PYTHON) scripts/scale_spef.py $(BUILD)/5_4_wires.spef $(BUILD)/5_4_wires_slow.spef 1.12
	$(PYTHON) scripts/scale_spef.py $(BUILD)/5_4_wires.spef $(BUILD)/5_4_wires_fast.spef 0.88
	for corner in slow fast; do \
	  LAYOUT_DEF=$(BUILD)/5_4_wires.def SPEF_FILE=$(BUILD)/5_4_wires_$$corner.spef TIMING_CORNER=$$corner \
	    TIMING_STAGE=5_4_wires TIMING_PREFIX=$(BUILD)/5_4_wires LIMIT_SHARE=0.95 \
	    $(WIRES_TIMING) > $(BUILD)/5_4_wires_$$corner.log 2>&1 || { tail -20 $(BUILD)/5_4_wires_$$corner.log; exit 1; }; \
	done
	cat $(BUILD)/5_4_1_edit.log $(BUILD)/5_4_wires_edit.log $(BUILD)/5_4_wires_slow.log $(BUILD)/5_4_wires_fast.log > $(BUILD)/5_4_wires.log
	@grep -E '^(timing|wires):' $(BUILD)/5_4_wires_slow.log $(BUILD)/5_4_wires_fast.log

# Final DEF and netlist, and the GDS merged with the cells' and macros' layouts
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/gds.sum
	$(LAYOUT) flow/final.tcl > $(BUILD)/6_final.log 2>&1 || { tail -20 $(BUILD)/6_final.log; exit 1; }
	@grep -E '^final:' $(BUILD)/6_final.log
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/6_final.def $@ > $(BUILD)/6_gds.log 2>&1 || { tail -20 $(BUILD)/6_gds.log; exit 1; }
	@grep -E '^gds:' $(BUILD)/6_gds.log

# Pictures of the placed and the final layout
picture: $(BUILD)/3_place.png
$(BUILD)/3_place.png: $(BUILD)/3_place.odb
	LAYOUT_DEF=$(BUILD)/3_place.def LAYOUT_PNG=$@ IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/3_place_picture.log 2>&1 || { tail -n 5 $(BUILD)/3_place_picture.log; exit 1; }
congestion-map: $(BUILD)/5_1_congestion.png
$(BUILD)/5_1_congestion.png: $(BUILD)/5_1_groute.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py $(BUILD)/5_1_groute.guide $(BUILD)/4_cts.def $@ \
	  $$(echo 'source flow/settings.tcl; puts [join $$macro_lefs " "]' | tclsh)
final-picture: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/6_final.gds
	LAYOUT_DEF=$(BUILD)/6_final.def LAYOUT_PNG=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/final_picture.log 2>&1 || { tail -n 5 $(BUILD)/final_picture.log; exit 1; }

# Hand-off views, one session a corner and mode and one for the corner-free views, with the pin order and their check
VIEWS := build/views
VIEWS_TRIAL := build/views_trial
views: $(VIEWS)/check.log
$(VIEWS)/check.log: $(BUILD)/6_final.gds flow/views.tcl flow/settings.tcl flow/layout_settings.tcl constraints/func.sdc constraints/shift.sdc \
  signoff/event_processor.toml signoff/event_processor_125.toml scripts/pin_order.py scripts/check_views.py tests/cases/views_enable_untimed.py
	@mkdir -p $(VIEWS)
	for mode in func shift; do for corner in fast slow; do \
	  CORE_PERIOD_NS=$(PERIOD_114) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) SPEF_FILE=$(BUILD)/5_4_wires_$$corner.spef \
	    $(LAYOUT) flow/views.tcl > $(VIEWS)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	for corner in fast slow; do \
	  CORE_PERIOD_NS=$(PERIOD_125) VIEW_GRADE=125 VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) SPEF_FILE=$(BUILD)/5_4_wires_$$corner.spef \
	    $(LAYOUT) flow/views.tcl > $(VIEWS)/views_func_125_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_func_125_$$corner.log; exit 1; }; \
	done
	CORE_PERIOD_NS=$(PERIOD_114) VIEW_CORNER=none VIEWS_DIR=$(VIEWS) $(LAYOUT) flow/views.tcl \
	  > $(VIEWS)/views_none.log 2>&1 || { tail -20 $(VIEWS)/views_none.log; exit 1; }
	CORE_PERIOD_NS=$(PERIOD_125) VIEW_CORNER=none VIEW_SDC_NAME=$(TOP)_125.sdc VIEWS_DIR=$(VIEWS) $(LAYOUT) flow/views.tcl \
	  > $(VIEWS)/views_sdc_125.log 2>&1 || { tail -20 $(VIEWS)/views_sdc_125.log; exit 1; }
	@grep -h '^views:' $(VIEWS)/views_func_*.log $(VIEWS)/views_shift_*.log $(VIEWS)/views_none.log $(VIEWS)/views_sdc_125.log
	cp $(BUILD)/6_final.gds $(VIEWS)/$(TOP).gds
	$(PYTHON) scripts/pin_order.py $(BUILD)/6_final.def $(VIEWS)/$(TOP)_pins.csv
	@echo "views: trial, the shift enable's arcs taken out of the slow shift model"
	rm -rf $(VIEWS_TRIAL) && mkdir -p $(VIEWS_TRIAL)
	for file in $(abspath $(VIEWS))/$(TOP)*; do ln -s $$file $(VIEWS_TRIAL)/; done
	rm $(VIEWS_TRIAL)/$(TOP)_shift_slow.lib
	$(PYTHON) tests/cases/views_enable_untimed.py $(VIEWS)/$(TOP)_shift_slow.lib $(VIEWS_TRIAL)/$(TOP)_shift_slow.lib scan_en
	! $(PYTHON) scripts/check_views.py $(VIEWS_TRIAL) > $(VIEWS_TRIAL)/check.log 2>&1
	grep 'FAIL  shift_slow lib: shift arcs on .*missing scan_en setup_rising to core_clk' $(VIEWS_TRIAL)/check.log
	$(PYTHON) scripts/check_views.py $(VIEWS) $(TOP).sdc=$(PERIOD_114) $(TOP)_125.sdc=$(PERIOD_125) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep '^note' $@
	@tail -1 $@

# Supply feed points at the chip's TopMetal2 straps, for the [power] table of the sign-off configuration
feed-points: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/feed_points.py $(BUILD)/6_final.def $(VIEWS)/power_sources.toml

# Worst paths, hold cells, clock trees and power of a signed-off layout
# The layout is timed on sign-off's own extraction, whose SPEF carries the
# corner's capacitance factor, in one session a corner at two threads each.
# Give BUILD and SIGNOFF_DIR to record another build, such as a release's, and
# RECORD_CONFIG to time it at another grade's core period, which the sign-off
# run in SIGNOFF_DIR must have used too.
SIGNOFF_DIR ?= build/signoff/$(basename $(notdir $(RECORD_CONFIG)))
RECORD_DIR ?= build/record
RECORD_CONFIG ?= $(FLOW_CONFIG)
RECORD_LEFS = $(shell echo 'source flow/settings.tcl; puts [join [concat [list $$cell_lef] $$macro_lefs] " "]' | tclsh)
RECORD = $(PYTHON) scripts/timing_record.py --build $(BUILD) --signoff $(SIGNOFF_DIR) $(addprefix --lef ,$(RECORD_LEFS)) \
  --period $$(cat $(RECORD_DIR)/period.txt)
RECORD_TIMING = $(OPENROAD) -threads 2 -exit flow/record_timing.tcl

.PHONY: timing-record
timing-record:
	@mkdir -p $(RECORD_DIR)/trial
	$(PYTHON) scripts/grade.py period $(RECORD_CONFIG) > $(RECORD_DIR)/period.txt || { cat $(RECORD_DIR)/period.txt; exit 1; }
	@echo "record: core_clk at $$(cat $(RECORD_DIR)/period.txt) ns, the functional mode of $(RECORD_CONFIG)"
	$(RECORD) --record $(RECORD_DIR) inputs
	@echo "record: both corners, two sessions side by side"
	pids=""; for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C ;; *) spef=fast_1p32V_m40C ;; esac; \
	  CORE_PERIOD_NS=$$(cat $(RECORD_DIR)/period.txt) RECORD_CORNER=$$corner RECORD_DIR=$(RECORD_DIR) LAYOUT_DEF=$(BUILD)/6_final.def \
	    SPEF_FILE=$(SIGNOFF_DIR)/parasitics/$$spef.spef $(RECORD_TIMING) > $(RECORD_DIR)/timing_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 5 $(RECORD_DIR)/timing_slow.log $(RECORD_DIR)/timing_fast.log; exit 1; }
	@grep -h -E '^(record:|worst slack)' $(RECORD_DIR)/timing_slow.log $(RECORD_DIR)/timing_fast.log
	$(RECORD) --record $(RECORD_DIR) tables
	@echo "record: trial, a path report cut before its required time"
	cp tests/cases/record_path_cut.txt $(RECORD_DIR)/trial/paths_slow.txt
	! $(RECORD) --record $(RECORD_DIR)/trial tables > $(RECORD_DIR)/trial/tables.log
	grep 'record: FAIL, path to .* has no arrival, required time or slack' $(RECORD_DIR)/trial/tables.log
	@echo "record: trial, a sign-off folder without its report"
	! $(PYTHON) scripts/timing_record.py --build $(BUILD) --signoff $(RECORD_DIR)/trial --record $(RECORD_DIR)/trial \
	  --period $$(cat $(RECORD_DIR)/period.txt) inputs > $(RECORD_DIR)/trial/inputs.log
	grep 'record: FAIL, missing or empty input .*/report.json' $(RECORD_DIR)/trial/inputs.log

# Floorplan and scan targets on the placed design, and once with region limits
# that the placement must break
check: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_place.def flow/settings.tcl $(BUILD)/synth.v signoff/pending
	! $(PYTHON) scripts/check_floorplan.py $(BUILD)/3_place.def flow/settings.tcl $(BUILD)/synth.v signoff/pending \
	  --region-limits "$$(cat tests/cases/floorplan_region_limits.txt)" > $(BUILD)/check_floorplan_bad.log
	grep -q '^FAIL  region channel0 at' $(BUILD)/check_floorplan_bad.log

# Constraints against the locked limits, on the placed layout
early: $(BUILD)/3_place.odb
	signoff run $(FLOW_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/early -j 8

# Routed design against the open items: overflow, router violations, unrouted nets, supplies, limits, slack
check-route: $(BUILD)/5_4_wires.odb
	$(PYTHON) scripts/check_flow.py $(BUILD) signoff/pending

# Landing checks of the layout flow, at full size through detailed routing and the ECO,
# and the routed netlist proved equal to the RTL
ci-flow: wires
	$(MAKE) check early check-route checks reset-domains dangling

# Landing checks of the bench, its coverage and mutants, and the locked files
ci-bench:
	signoff run signoff/event_processor.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench -j 8

ci: grades ci-bench ci-bench-125 bench-periods ci-flow mutant-proofs correct-proofs slot-sum-proofs peak-head

# The 125 MHz grade's lock, design description and bench
ci-bench-125:
	signoff run signoff/event_processor_125.toml --only lock,design,bench --out build/signoff/ci_bench_125 -j 8

# The grades' configurations agree with their design descriptions and limits,
# and once a configuration whose period disagrees with its design description
grades:
	$(PYTHON) scripts/grade.py check $(GRADE_CONFIGS)
	$(PYTHON) scripts/grade.py design design.json $$($(PYTHON) scripts/grade.py period signoff/event_processor_125.toml) \
	  | cmp - design_125.json || { echo "grades: FAIL, design_125.json is not as make grade-design writes it"; exit 1; }
	@mkdir -p $(CHECKS)
	! $(PYTHON) scripts/grade.py check tests/cases/grade_period_mismatch.toml > $(CHECKS)/grades_bad.log
	grep -q 'grade: FAIL, tests/cases/grade_period_mismatch.toml: design.json gives core_clk period_ns 8.771, the functional mode 8.0' $(CHECKS)/grades_bad.log

# The 125 MHz grade's design description, generated from design.json
grade-design:
	$(PYTHON) scripts/grade.py design design.json $$($(PYTHON) scripts/grade.py period signoff/event_processor_125.toml) > design_125.json

# Whole sign-off of the routed design under each grade, one run at a time, then
# the project's own checks
# Give SIGNOFF_ARGS=--record to renew runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: gds
	signoff run signoff/event_processor_125.toml --out build/signoff/event_processor_125 -j 8 $(SIGNOFF_ARGS)
	signoff run signoff/event_processor.toml --out build/signoff/event_processor -j 8 $(SIGNOFF_ARGS)
	$(MAKE) checks reset-domains views chip-top

clean-flow:
	rm -rf $(BUILD)

include tools/checks.mk

# The window sum of the event slot against its form before the carry-save adders
# The first patch restores that form and must prove equal to the RTL. The
# second leaves the carry words unshifted and must differ at the area of a
# valid bin event.
SLOT_FILES := rtl/ep_pkg.sv rtl/clock_gate.sv rtl/event_slot.sv
SLOT_SUM_PROOF = sh scripts/slot_sum_proof.sh
.PHONY: slot-sum-proofs
slot-sum-proofs:
	$(RUN_CHECK) "window sum proof" $(CHECKS)/slot_sum/split_sum.log 900 \
	  $(SLOT_SUM_PROOF) $(CHECKS)/slot_sum/split_sum tests/cases/event_slot_split_sum.patch $(SLOT_FILES)
	! $(RUN_CHECK) "window sum proof" $(CHECKS)/slot_sum/unshifted_carry.log 900 \
	  $(SLOT_SUM_PROOF) $(CHECKS)/slot_sum/unshifted_carry tests/cases/event_slot_unshifted_carry.patch $(SLOT_FILES)
	grep 'window sum proof: FAIL, the patched slot differs at bin_fields in step 3' $(CHECKS)/slot_sum/unshifted_carry.log

# Asynchronous clears from their own domain only, in the synthesized and routed netlists,
# and once on a netlist that takes a reset across domains
STDCELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RESET_DOMAINS = $(PYTHON) scripts/check_reset_domains.py --liberty $(STDCELL_LIBERTY) \
  --domain core_clk:core_rst_n --domain link_clk:link_rst_n --static test_mode

reset-domains: $(BUILD)/synth.v $(ROUTE_NETLIST)
	$(RESET_DOMAINS) $(BUILD)/synth.v
	$(RESET_DOMAINS) $(ROUTE_NETLIST)
	! $(RESET_DOMAINS) tests/cases/reset_domains_crossing.v > $(BUILD)/reset_domains_bad.log
	grep -q 'reset domains: FAIL, 1 asynchronous pins reached from another domain' $(BUILD)/reset_domains_bad.log

# Cells whose outputs reach no load, in the synthesized netlist,
# and once on a netlist that holds one
SLOW_LIBS = $(shell echo 'source flow/settings.tcl; puts [join $$slow_libs " "]' | tclsh)
DANGLING = $(PYTHON) scripts/check_dangling.py $(addprefix --liberty ,$(SLOW_LIBS))

dangling: $(BUILD)/synth.v
	$(DANGLING) $(BUILD)/synth.v
	@mkdir -p $(CHECKS)
	! $(DANGLING) tests/cases/dangling_cell.v > $(CHECKS)/dangling_bad.log
	grep -q 'dangling: FAIL, 1 cells drive nothing' $(CHECKS)/dangling_bad.log

# Test chip top on the hand-off views
# The block is placed in a top of its own, fed from TopMetal2 straps and routed
# to a pin on each edge, and the top's ports are timed on the models against the
# routed block. Each trial gives one part a bad input, which must fail, before
# the views themselves are checked. Give VIEWS and CHIP_TOP_DIR to work in other
# folders, and -o $(VIEWS)/check.log to take the views as they stand.
CHIP_TOP_DIR ?= build/chip_top
BLOCK_DEF ?= $(BUILD)/6_final.def
CHIP_TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_TOP_TRIALS = $(CHIP_TOP_DIR)/trials
CHIP_TOP_CHECK = $(PYTHON_EXE) scripts/check_chip_top.py --views $(VIEWS) --top-dir $(CHIP_TOP_DIR) \
  --block-def $(BLOCK_DEF) --tech-lef $(CHIP_TOP_PLATFORM)/lef/sg13g2_tech.lef --func-sdc constraints/func.sdc \
  --shift-sdc constraints/shift.sdc \
  --cell-lib-slow $(CHIP_TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --cell-lib-fast $(CHIP_TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CHIP_TOP_TIMING = $(OPENROAD) -threads 2 -exit flow/chip_top_timing.tcl

.PHONY: chip-top
chip-top: $(VIEWS)/check.log
	rm -rf $(CHIP_TOP_DIR) && mkdir -p $(CHIP_TOP_TRIALS)/supply_cut $(CHIP_TOP_TRIALS)/close_straps $(CHIP_TOP_TRIALS)/setup_shift \
	  $(CHIP_TOP_TRIALS)/scan_setup_shift $(CHIP_TOP_TRIALS)/enable_hold
	@echo "chip top: layout"
	VIEWS_DIR=$(VIEWS) BLOCK_LEF=$(VIEWS)/$(TOP).lef CHIP_TOP_DIR=$(CHIP_TOP_DIR) $(LAYOUT) flow/chip_top.tcl \
	  > $(CHIP_TOP_DIR)/layout.log 2>&1 || { tail -20 $(CHIP_TOP_DIR)/layout.log; exit 1; }
	@grep '^chip top:' $(CHIP_TOP_DIR)/layout.log
	BLOCK_LEF=$(VIEWS)/$(TOP).lef CHIP_TOP_DIR=$(CHIP_TOP_DIR) $(OPENROAD) -exit flow/chip_top_extract.tcl \
	  > $(CHIP_TOP_DIR)/extract.log 2>&1 || { tail -20 $(CHIP_TOP_DIR)/extract.log; exit 1; }
	$(PYTHON) scripts/scale_spef.py $(CHIP_TOP_DIR)/chip_top.spef $(CHIP_TOP_DIR)/chip_top_slow.spef 1.12
	$(PYTHON) scripts/scale_spef.py $(CHIP_TOP_DIR)/chip_top.spef $(CHIP_TOP_DIR)/chip_top_fast.spef 0.88
	@echo "chip top: routed block timed at both corners, two sessions side by side"
	pids=""; for corner in slow fast; do \
	  VIEWS_DIR=$(VIEWS) CHIP_TOP_DIR=$(CHIP_TOP_DIR) TIMING_CORNER=$$corner TIMING_SIDE=block $(CHIP_TOP_TIMING) \
	    > $(CHIP_TOP_DIR)/block_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 5 $(CHIP_TOP_DIR)/block_slow.log $(CHIP_TOP_DIR)/block_fast.log; exit 1; }
	@grep -h '^timing:' $(CHIP_TOP_DIR)/block_slow.log $(CHIP_TOP_DIR)/block_fast.log
	for corner in slow fast; do \
	  VIEWS_DIR=$(VIEWS) BLOCK_LEF=$(VIEWS)/$(TOP).lef BLOCK_LIB=$(VIEWS)/$(TOP)_$$corner.lib CHIP_TOP_DIR=$(CHIP_TOP_DIR) \
	    TIMING_CORNER=$$corner TIMING_SIDE=top $(CHIP_TOP_TIMING) > $(CHIP_TOP_DIR)/top_$$corner.log 2>&1 \
	    || { tail -20 $(CHIP_TOP_DIR)/top_$$corner.log; exit 1; }; \
	done
	@grep -h '^timing:' $(CHIP_TOP_DIR)/top_slow.log $(CHIP_TOP_DIR)/top_fast.log
	@echo "chip top: routed block timed in shift at both corners, two sessions side by side"
	pids=""; for corner in slow fast; do \
	  VIEWS_DIR=$(VIEWS) CHIP_TOP_DIR=$(CHIP_TOP_DIR) TIMING_MODE=shift TIMING_CORNER=$$corner TIMING_SIDE=block $(CHIP_TOP_TIMING) \
	    > $(CHIP_TOP_DIR)/block_shift_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -n 5 $(CHIP_TOP_DIR)/block_shift_slow.log $(CHIP_TOP_DIR)/block_shift_fast.log; exit 1; }
	@grep -h '^timing:' $(CHIP_TOP_DIR)/block_shift_slow.log $(CHIP_TOP_DIR)/block_shift_fast.log
	for corner in slow fast; do \
	  VIEWS_DIR=$(VIEWS) BLOCK_LEF=$(VIEWS)/$(TOP).lef BLOCK_LIB=$(VIEWS)/$(TOP)_shift_$$corner.lib CHIP_TOP_DIR=$(CHIP_TOP_DIR) \
	    TIMING_MODE=shift TIMING_CORNER=$$corner TIMING_SIDE=top $(CHIP_TOP_TIMING) > $(CHIP_TOP_DIR)/top_shift_$$corner.log 2>&1 \
	    || { tail -20 $(CHIP_TOP_DIR)/top_shift_$$corner.log; exit 1; }; \
	done
	@grep -h '^timing:' $(CHIP_TOP_DIR)/top_shift_slow.log $(CHIP_TOP_DIR)/top_shift_fast.log
	@echo "chip top: trial, a supply strap of the block cut short"
	$(PYTHON) tests/cases/chip_top_supply_cut.py $(VIEWS)/$(TOP).lef $(CHIP_TOP_TRIALS)/supply_cut/$(TOP).lef
	VIEWS_DIR=$(VIEWS) BLOCK_LEF=$(CHIP_TOP_TRIALS)/supply_cut/$(TOP).lef CHIP_TOP_DIR=$(CHIP_TOP_TRIALS)/supply_cut \
	  $(LAYOUT) flow/chip_top.tcl > $(CHIP_TOP_TRIALS)/supply_cut/layout.log 2>&1
	! $(CHIP_TOP_CHECK) --only layout --top-dir $(CHIP_TOP_TRIALS)/supply_cut --lef $(CHIP_TOP_TRIALS)/supply_cut/$(TOP).lef \
	  > $(CHIP_TOP_TRIALS)/supply_cut/check.log 2>&1
	grep 'FAIL  supply: VDD' $(CHIP_TOP_TRIALS)/supply_cut/check.log
	@echo "chip top: trial, chip straps 4 um apart"
	VIEWS_DIR=$(VIEWS) BLOCK_LEF=$(VIEWS)/$(TOP).lef CHIP_TOP_DIR=$(CHIP_TOP_TRIALS)/close_straps \
	  CHIP_TOP_SETTINGS=tests/cases/chip_top_close_straps.tcl $(LAYOUT) flow/chip_top.tcl \
	  > $(CHIP_TOP_TRIALS)/close_straps/layout.log 2>&1
	! $(CHIP_TOP_CHECK) --only layout --top-dir $(CHIP_TOP_TRIALS)/close_straps > $(CHIP_TOP_TRIALS)/close_straps/check.log 2>&1
	grep 'FAIL  TM2.bR' $(CHIP_TOP_TRIALS)/close_straps/check.log
	@echo "chip top: trial, one net's wires taken out"
	$(PYTHON) tests/cases/chip_top_open_net.py $(CHIP_TOP_DIR)/chip_top.def $(CHIP_TOP_TRIALS)/open_net.def link_clk
	! $(CHIP_TOP_CHECK) --only layout --top-def $(CHIP_TOP_TRIALS)/open_net.def > $(CHIP_TOP_TRIALS)/open_net.log 2>&1
	grep 'unrouted: link_clk' $(CHIP_TOP_TRIALS)/open_net.log
	@echo "chip top: trial, a pin of the abstract moved by a track"
	$(PYTHON) tests/cases/chip_top_pin_moved.py $(VIEWS)/$(TOP).lef $(CHIP_TOP_TRIALS)/pin_moved.lef 'adc_lg[40]'
	! $(CHIP_TOP_CHECK) --only abstract --lef $(CHIP_TOP_TRIALS)/pin_moved.lef > $(CHIP_TOP_TRIALS)/pin_moved.log 2>&1
	grep 'differs from the DEF: adc_lg\[40\]' $(CHIP_TOP_TRIALS)/pin_moved.log
	@echo "chip top: trial, a port taken out of the slow model"
	$(PYTHON) tests/cases/chip_top_port_removed.py $(VIEWS)/$(TOP)_slow.lib $(CHIP_TOP_TRIALS)/port_removed.lib link_out_valid
	! $(CHIP_TOP_CHECK) --only liberty --slow-lib $(CHIP_TOP_TRIALS)/port_removed.lib > $(CHIP_TOP_TRIALS)/port_removed.log 2>&1
	grep 'missing: link_out_valid' $(CHIP_TOP_TRIALS)/port_removed.log
	@echo "chip top: trial, one input's setup times raised by 0.1 ns in the slow model"
	$(PYTHON) tests/cases/chip_top_setup_shift.py $(VIEWS)/$(TOP)_slow.lib $(CHIP_TOP_TRIALS)/setup_shift/$(TOP)_slow.lib 'adc_hg[5]' 0.1
	cd $(CHIP_TOP_DIR) && cp chip_top.def chip_top_slow.spef references_slow.txt block_ports_slow.csv block_ports_fast.csv \
	  top_ports_fast_ideal.csv top_ports_fast_wired.csv trials/setup_shift/
	VIEWS_DIR=$(VIEWS) BLOCK_LEF=$(VIEWS)/$(TOP).lef BLOCK_LIB=$(CHIP_TOP_TRIALS)/setup_shift/$(TOP)_slow.lib \
	  CHIP_TOP_DIR=$(CHIP_TOP_TRIALS)/setup_shift TIMING_CORNER=slow TIMING_SIDE=top $(CHIP_TOP_TIMING) \
	  > $(CHIP_TOP_TRIALS)/setup_shift/top_slow.log 2>&1
	! $(CHIP_TOP_CHECK) --only timing --top-dir $(CHIP_TOP_TRIALS)/setup_shift > $(CHIP_TOP_TRIALS)/setup_shift/check.log 2>&1
	grep 'off by [0-9]* ps: adc_hg\[5\] ' $(CHIP_TOP_TRIALS)/setup_shift/check.log
	@echo "chip top: trial, the first core chain's setup times raised by 0.1 ns in the slow shift model"
	$(PYTHON) tests/cases/chip_top_setup_shift.py $(VIEWS)/$(TOP)_shift_slow.lib \
	  $(CHIP_TOP_TRIALS)/scan_setup_shift/$(TOP)_shift_slow.lib 'scan_core_in[0]' 0.1
	cd $(CHIP_TOP_DIR) && cp chip_top.def chip_top_slow.spef references_shift_slow.txt block_ports_slow.csv block_ports_fast.csv \
	  block_ports_shift_slow.csv block_ports_shift_fast.csv top_ports_shift_fast_ideal.csv top_ports_shift_fast_wired.csv \
	  trials/scan_setup_shift/
	VIEWS_DIR=$(VIEWS) BLOCK_LEF=$(VIEWS)/$(TOP).lef BLOCK_LIB=$(CHIP_TOP_TRIALS)/scan_setup_shift/$(TOP)_shift_slow.lib \
	  CHIP_TOP_DIR=$(CHIP_TOP_TRIALS)/scan_setup_shift TIMING_MODE=shift TIMING_CORNER=slow TIMING_SIDE=top $(CHIP_TOP_TIMING) \
	  > $(CHIP_TOP_TRIALS)/scan_setup_shift/top_shift_slow.log 2>&1
	! $(CHIP_TOP_CHECK) --only shift --top-dir $(CHIP_TOP_TRIALS)/scan_setup_shift > $(CHIP_TOP_TRIALS)/scan_setup_shift/check.log 2>&1
	grep 'off by [0-9]* ps in shift: scan_core_in\[0\] ' $(CHIP_TOP_TRIALS)/scan_setup_shift/check.log
	@echo "chip top: trial, the shift enable's hold slack in the block below zero at the fast corner"
	cd $(CHIP_TOP_DIR) && cp chip_top.def *.csv *.txt trials/enable_hold/
	$(PYTHON) tests/cases/chip_top_enable_hold.py $(CHIP_TOP_DIR)/block_ports_shift_fast.csv \
	  $(CHIP_TOP_TRIALS)/enable_hold/block_ports_shift_fast.csv scan_en -0.035
	! $(CHIP_TOP_CHECK) --only shift --top-dir $(CHIP_TOP_TRIALS)/enable_hold > $(CHIP_TOP_TRIALS)/enable_hold/check.log 2>&1
	grep 'negative slack in shift: scan_en hold -0.035 ns in the block' $(CHIP_TOP_TRIALS)/enable_hold/check.log
	@echo "chip top: the views"
	$(CHIP_TOP_CHECK) > $(CHIP_TOP_DIR)/check.log 2>&1; status=$$?; cat $(CHIP_TOP_DIR)/check.log; exit $$status

# This build's layout against another build's, such as a release's: the final
# DEF byte for byte and the GDS with only its write dates left out, then once
# with one GDS byte changed, which must fail
REFERENCE ?=
.PHONY: same-layout
same-layout:
	@test -n "$(REFERENCE)" || { echo "same layout: FAIL, give REFERENCE=<build>/flow"; exit 1; }
	$(PYTHON) scripts/same_layout.py $(BUILD) $(REFERENCE)
	@mkdir -p $(CHECKS)
	! $(PYTHON) scripts/same_layout.py $(BUILD) $(REFERENCE) --flip 1000 > $(CHECKS)/same_layout_bad.log
	grep -q 'same layout: FAIL, 6_final.gds differs at record' $(CHECKS)/same_layout_bad.log

# Every bench run of the design description at the core periods of both grades
# and one between them, built as sign-off builds the bench, plain and with
# synchronisers that resolve late, then the phase searches asked for phases
# that cannot occur
BENCH_PERIODS ?= 8.771 8.333 8.0
PERIODS_JOBS ?= 8
PERIODS_DIR := build/bench_periods
PERIODS_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL --top-module event_processor_tb -j $(PERIODS_JOBS) \
  -v $(CELL_MODELS)/sg13g2_stdcell.v -v $(CELL_MODELS)/sg13g2_udp.v

.PHONY: bench-periods
bench-periods: $(PERIODS_DIR)/plain/Vevent_processor_tb $(PERIODS_DIR)/late/Vevent_processor_tb
	$(PYTHON) scripts/bench_periods.py --out $(PERIODS_DIR) --plain $(PERIODS_DIR)/plain/Vevent_processor_tb \
	  --late $(PERIODS_DIR)/late/Vevent_processor_tb --jobs $(PERIODS_JOBS) $(BENCH_PERIODS)

$(PERIODS_DIR)/plain/Vevent_processor_tb: $(BENCH_FILES) design.json
	@mkdir -p $(PERIODS_DIR)
	@echo "bench periods: building the plain bench"
	$(PERIODS_BUILD) --Mdir $(@D) $(BENCH_FILES) > $(PERIODS_DIR)/plain_build.log 2>&1 \
	  || { tail -n 20 $(PERIODS_DIR)/plain_build.log; echo "bench periods: FAIL, the plain bench did not build"; exit 1; }

$(PERIODS_DIR)/late/Vevent_processor_tb: $(BENCH_FILES) $(LATE_SYNC_MODEL) design.json
	@mkdir -p $(PERIODS_DIR)
	@echo "bench periods: building the late-sync bench"
	$(PERIODS_BUILD) -DEP_LATE_SYNC --Mdir $(@D) $(LATE_SYNC_MODEL) $(BENCH_FILES) > $(PERIODS_DIR)/late_build.log 2>&1 \
	  || { tail -n 20 $(PERIODS_DIR)/late_build.log; echo "bench periods: FAIL, the late-sync bench did not build"; exit 1; }
