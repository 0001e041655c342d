# Project checks beside sign-off

CHECKS := build/checks
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODEL_FILES := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v
MACRO_MODEL_FILES := tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
RUN_CHECK := sh scripts/run_check.sh
ROUTE_NETLIST := $(CHECKS)/route/5_4_wires.v
RESET_SEED ?= 1
SCAN_SEED ?= 1

# Four-state simulation of RTL or netlist, from an unknown start
POPPY_FOUR_STATE = poppy sim --timescale 1ns/1ps --threads 2

.PHONY: bench-sim checks equivalence equivalence-route scan-shift reset-state reset-state-netlist reset-state-bad scan-shift-bad mutant-proofs correct-proofs

checks: equivalence equivalence-route scan-shift reset-state reset-state-netlist

# Synthesized netlist against the RTL
equivalence: $(BUILD)/synth.v
	$(RUN_CHECK) equivalence $(CHECKS)/equivalence_synth.log 2400 \
	  sh tools/equivalence.sh $(CHECKS)/equivalence_synth $(BUILD)/synth.v $(BUILD)/stages plain $(RTL_FILES)

# Mutants of the accumulation control against the RTL, from reset
# The first mutant is equal to the RTL. The second, which the bench leaves
# alive, must show a difference at sweep_start.
CONTROL_FILES := rtl/ep_pkg.sv rtl/spectrum_control.sv
MUTANT_EQUIVALENCE = sh tools/mutant_equivalence.sh
mutant-proofs:
	$(RUN_CHECK) "mutant equivalence" $(CHECKS)/mutants/kind_compare.log 900 \
	  $(MUTANT_EQUIVALENCE) $(CHECKS)/mutants/kind_compare spectrum_control clk rst_n \
	  tests/cases/spectrum_control_kind_compare.patch $(CONTROL_FILES)
	! $(RUN_CHECK) "mutant equivalence" $(CHECKS)/mutants/drain_hold.log 900 \
	  $(MUTANT_EQUIVALENCE) $(CHECKS)/mutants/drain_hold spectrum_control clk rst_n \
	  tests/cases/spectrum_control_drain_hold.patch $(CONTROL_FILES)
	grep 'mutant equivalence: FAIL, the mutant differs at sweep_start' $(CHECKS)/mutants/drain_hold.log

# The threshold test of lane_correct against its form after the saturation, from reset
# The first patch restores that form and must prove equal to the RTL. The
# second drops the case of a threshold of 0x7fff and must differ at above.
CORRECT_FILES := rtl/ep_pkg.sv rtl/lane_correct.sv
correct-proofs:
	$(RUN_CHECK) "mutant equivalence" $(CHECKS)/mutants/saturated_compare.log 900 \
	  $(MUTANT_EQUIVALENCE) $(CHECKS)/mutants/saturated_compare lane_correct clk rst_n \
	  tests/cases/lane_correct_saturated_compare.patch $(CORRECT_FILES)
	! $(RUN_CHECK) "mutant equivalence" $(CHECKS)/mutants/full_threshold.log 900 \
	  $(MUTANT_EQUIVALENCE) $(CHECKS)/mutants/full_threshold lane_correct clk rst_n \
	  tests/cases/lane_correct_full_threshold.patch $(CORRECT_FILES)
	grep 'mutant equivalence: FAIL, the mutant differs at above' $(CHECKS)/mutants/full_threshold.log

# Netlist of the routed layout, without fill
$(ROUTE_NETLIST): $(BUILD)/5_4_wires.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$(BUILD)/5_4_wires.def NETLIST_FILE=$@ $(LAYOUT) scripts/write_netlist.tcl > $(CHECKS)/route/write_netlist.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/route/write_netlist.log; rm -f $@; echo "netlist: FAIL, none written from $(BUILD)/5_4_wires.def"; exit 1; }
	@grep '^netlist:' $(CHECKS)/route/write_netlist.log

# Routed netlist with stitched chains against the RTL, in functional mode
equivalence-route: $(ROUTE_NETLIST)
	$(RUN_CHECK) equivalence $(CHECKS)/equivalence_route.log 2400 \
	  sh tools/equivalence.sh $(CHECKS)/equivalence_route $(ROUTE_NETLIST) $(BUILD)/stages scan $(RTL_FILES)

# Shift through every chain of the routed netlist
scan-shift: $(ROUTE_NETLIST)
	$(PYTHON) scripts/scan_chains.py $(ROUTE_NETLIST) --include $(CHECKS)/scan/scan_chains.svh
	$(RUN_CHECK) "scan shift" $(CHECKS)/scan/shift.log 900 \
	  $(POPPY_FOUR_STATE) -nospecify +incdir+$(CHECKS)/scan $(CELL_MODEL_FILES) $(MACRO_MODEL_FILES) \
	  $(ROUTE_NETLIST) tb/scan_shift_tb.sv --top scan_shift_tb +seed=$(SCAN_SEED) +period_ns=$(CORE_PERIOD_NS)

# Outputs known after both resets, on the RTL
reset-state:
	$(RUN_CHECK) "reset state" $(CHECKS)/reset_rtl/reset.log 600 \
	  $(POPPY_FOUR_STATE) -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v $(MACRO_MODEL_FILES) \
	  $(RTL_FILES) tb/reset_state_tb.sv --top reset_state_tb --seed $(RESET_SEED) +period_ns=$(CORE_PERIOD_NS)

# Outputs known after both resets, on the synthesized netlist
reset-state-netlist: $(BUILD)/synth.v
	$(RUN_CHECK) "reset state" $(CHECKS)/reset_synth/reset.log 900 \
	  $(POPPY_FOUR_STATE) -nospecify $(CELL_MODEL_FILES) $(MACRO_MODEL_FILES) \
	  $(BUILD)/synth.v tb/reset_state_tb.sv --top reset_state_tb --seed $(RESET_SEED) +period_ns=$(CORE_PERIOD_NS)

# Run the reset check on a copy of the RTL with a register left without reset
reset-state-bad:
	rm -rf $(CHECKS)/reset_bad && mkdir -p $(CHECKS)/reset_bad
	cp --parents $(RTL_FILES) $(CHECKS)/reset_bad
	patch -s -p0 -d $(CHECKS)/reset_bad < tests/cases/reset_state_unreset_register.patch
	! $(RUN_CHECK) "reset state" $(CHECKS)/reset_bad/reset.log 600 \
	  $(POPPY_FOUR_STATE) -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v $(MACRO_MODEL_FILES) \
	  $(addprefix $(CHECKS)/reset_bad/,$(RTL_FILES)) tb/reset_state_tb.sv --top reset_state_tb --seed $(RESET_SEED) +period_ns=$(CORE_PERIOD_NS)
	grep 'reset state: FAIL, [1-9][0-9]* checks with an unknown control output' $(CHECKS)/reset_bad/reset.log

# The peak-list head of a block built with SLOTS = 3: a burst of 30 peak words
# in 10 cycles, inside the 2n + 14 bound, must reach link_out whole with no
# peak-list drop. Then once on a copy of the RTL with the head of 8 words that
# twice the columns gives at SLOTS = 3, which must lose four words.
PEAK_HEAD_BENCH := tests/cases/peak_head_burst_tb.sv
.PHONY: peak-head
peak-head:
	$(RUN_CHECK) "peak head" $(CHECKS)/peak_head/head_16.log 300 \
	  $(POPPY_FOUR_STATE) -DFUNCTIONAL $(CELL_MODEL_FILES) $(MACRO_MODEL_FILES) \
	  $(RTL_FILES) $(PEAK_HEAD_BENCH) --top peak_head_burst_tb
	rm -rf $(CHECKS)/peak_head/head_8 && mkdir -p $(CHECKS)/peak_head/head_8
	cp --parents $(RTL_FILES) $(CHECKS)/peak_head/head_8
	patch -s -p0 -d $(CHECKS)/peak_head/head_8 < tests/cases/peak_stage_head_8.patch
	! $(RUN_CHECK) "peak head" $(CHECKS)/peak_head/head_8.log 300 \
	  $(POPPY_FOUR_STATE) -DFUNCTIONAL $(CELL_MODEL_FILES) $(MACRO_MODEL_FILES) \
	  $(addprefix $(CHECKS)/peak_head/head_8/,$(RTL_FILES)) $(PEAK_HEAD_BENCH) --top peak_head_burst_tb
	grep 'peak head: SLOTS 3, 26 peak words of 30, PEAK_DROPS 4' $(CHECKS)/peak_head/head_8.log

# Run the shift check on a copy of the netlist with one clock gate closed in test mode
scan-shift-bad: $(ROUTE_NETLIST)
	mkdir -p $(CHECKS)/scan_bad
	$(PYTHON) tests/cases/scan_shift_closed_gate.py $(ROUTE_NETLIST) $(CHECKS)/scan_bad/closed_gate.v
	$(PYTHON) scripts/scan_chains.py $(CHECKS)/scan_bad/closed_gate.v --include $(CHECKS)/scan_bad/scan_chains.svh
	! $(RUN_CHECK) "scan shift" $(CHECKS)/scan_bad/shift.log 900 \
	  $(POPPY_FOUR_STATE) -nospecify +incdir+$(CHECKS)/scan_bad $(CELL_MODEL_FILES) $(MACRO_MODEL_FILES) \
	  $(CHECKS)/scan_bad/closed_gate.v tb/scan_shift_tb.sv --top scan_shift_tb +seed=$(SCAN_SEED) +period_ns=$(CORE_PERIOD_NS)
	grep 'scan shift: FAIL, [1-9][0-9]* of 34 chains wrong' $(CHECKS)/scan_bad/shift.log

# Every bench run of the design description in the four-state simulator, then
# every run again with synchronisers that resolve late at random, one seed a run
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
LATE_SYNC_MODEL := tb/models/sync_2ff_late.sv
BENCH_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

bench-sim:
	@mkdir -p $(CHECKS)/bench
	@for run in $(BENCH_RUNS); do \
	  echo "bench $$run: running"; \
	  timeout 300 $(POPPY_FOUR_STATE) -DFUNCTIONAL $(CELL_MODEL_FILES) $(BENCH_FILES) --top event_processor_tb \
	    +test=$$run +period_ns=$(CORE_PERIOD_NS) > $(CHECKS)/bench/$$run.log 2>&1 \
	    || { tail -n 5 $(CHECKS)/bench/$$run.log; echo "bench $$run: FAIL"; exit 1; }; \
	  tail -1 $(CHECKS)/bench/$$run.log | grep -q '^BENCH PASS' \
	    || { tail -n 5 $(CHECKS)/bench/$$run.log; echo "bench $$run: FAIL, last line is not BENCH PASS"; exit 1; }; \
	  echo "bench $$run: PASS"; \
	done
	@seed=0; for run in $(BENCH_RUNS); do \
	  seed=$$((seed + 1)); \
	  echo "late-sync bench $$run: running, seed $$seed"; \
	  timeout 300 $(POPPY_FOUR_STATE) -DFUNCTIONAL -DEP_LATE_SYNC $(CELL_MODEL_FILES) $(LATE_SYNC_MODEL) $(BENCH_FILES) --top event_processor_tb \
	    +test=$$run +late_sync_seed=$$seed +period_ns=$(CORE_PERIOD_NS) > $(CHECKS)/bench/late_$$run.log 2>&1 \
	    || { tail -n 5 $(CHECKS)/bench/late_$$run.log; echo "late-sync bench $$run: FAIL"; exit 1; }; \
	  tail -1 $(CHECKS)/bench/late_$$run.log | grep -q '^BENCH PASS' \
	    || { tail -n 5 $(CHECKS)/bench/late_$$run.log; echo "late-sync bench $$run: FAIL, last line is not BENCH PASS"; exit 1; }; \
	  grep 'synchroniser input changes resolved one cycle late' $(CHECKS)/bench/late_$$run.log \
	    || { echo "late-sync bench $$run: FAIL, no count of late changes"; exit 1; }; \
	  echo "late-sync bench $$run: PASS"; \
	done
