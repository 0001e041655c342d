# Tool commands for the flow

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis of the top from its RTL, with the functional constraints
# Arguments: output folder, then the RTL files.
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl $(TOP)

# One layout stage script, run to its end
LAYOUT = $(LAYOUT_TOOL) -exit

# Tool versions, recorded with every stamp so a new version redoes the stages
TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1

# Fail early when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL) signoff openroad verilator yosys sby yosys-abc z3 klayout; do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool found"; \
	done
