# Tool commands, included by the Makefile

# Synthesis: gatesyn runs tools/synth.tcl, which reads its inputs from the environment
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
# Effort of the 2.1 grade's synthesis (SYNTH_EFFORT of tools/synth.tcl). At the default effort the tool
# estimated that the layout would miss 870 ps by 36 ps, at high effort by 20 ps with 0.7% less area (g21-1).
SYNTH_EFFORT_GRADE := high

# Layout: laypnr runs the flow's Tcl stages, which keep to OpenROAD's commands
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Simulation and equivalence
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Four-state simulation of a file list: $(call SIM_RUN,SOURCES,TOP,SEED,PLUSARGS)
SIM_RUN = $(SIM_TOOL) sim $(1) --top $(2) --seed $(3) $(4)
# The same from a random two-state start of every register and memory of the block
SIM_RUN_RANDOM_START = $(SIM_TOOL) sim $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module sunshiner_srs $(4)

# Versions, part of every stage's input stamp
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null) $(shell $(PNR_TOOL) --version 2>/dev/null)

# Every tool the build and CI call, for CI's check that the machine has them
CI_TOOLS := signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) openroad verilator yosys klayout

.PHONY: tools-present
tools-present:
	@for tool in $(CI_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools-present: $(CI_TOOLS)"
