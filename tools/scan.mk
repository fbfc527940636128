# Simulator commands of the scan shift and four-state reset checks, included by the Makefile after
# tools.mk. The scripts fill in {files}, {top} and {seed}. A netlist runs from X with its cells' timing
# blocks left out.
SIM_RUN_RTL := $(or $(SIM_TOOL),poppy) sim -f {files} --top {top} --seed {seed} --threads 2
SIM_RUN_NETLIST := $(SIM_RUN_RTL) -nospecify
