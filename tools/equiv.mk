# Equivalence of the flow's netlists with the RTL, included by the Makefile after tools.mk and the flow

EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_LANES ?= $(LANES)
EQUIV_RTL_FILES ?= $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_HINTS ?= $(BUILD)/synth/stages
EQUIV_MACROS ?= fakeram7_128x64 fakeram7_256x32
EQUIV_PLACE_NETLIST := $(EQUIV_DIR)/place_netlist/$(TOP).v
EQUIV_BAD_NETLIST := $(EQUIV_DIR)/selftest_netlist/$(TOP).v

# Both clocks are listed. The scan outputs go from both designs, and scan_en and test_mode are held
# at 0, so that scan flops and chains act as plain flops. The SRAMs are compared at their pins.
EQUIV_JOB = $(PYTHON) tools/equiv_job.py --top $(TOP) --parameter LANES=$(EQUIV_LANES) \
    --library-dir $(PLATFORM_DIR)/lib/NLDM $(addprefix --macro ,$(EQUIV_MACROS)) \
    --clock core_clk --clock ring_clk --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
    --hints $(EQUIV_HINTS) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

.PHONY: equiv-synth equiv-place equiv-route equiv-selftest

# Synthesized netlist
equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_JOB) --netlist $(SYNTH_NETLIST) --work $(EQUIV_DIR)/synth -- $(EQUIV_RTL_FILES)

# Placed netlist, with scan flops, chains and repair buffers
$(EQUIV_PLACE_NETLIST): $(PLACE_DB)
	@mkdir -p $(dir $@)
	LAYOUT_DB=$(PLACE_DB) NETLIST=$@ $(PNR) tools/equiv_netlist.tcl

equiv-place: $(EQUIV_PLACE_NETLIST)
	$(EQUIV_JOB) --netlist $(EQUIV_PLACE_NETLIST) --work $(EQUIV_DIR)/place -- $(EQUIV_RTL_FILES)

# Final netlist, as the final stage writes it
equiv-route: $(FINAL_DB)
	$(EQUIV_JOB) --netlist $(BUILD)/final/$(TOP).v --work $(EQUIV_DIR)/route -- $(EQUIV_RTL_FILES)

# The check must fail on a synthesized netlist with one gate changed, as not equivalent (exit 1)
# rather than as a setup fault or a proof out of budget.
equiv-selftest: $(SYNTH_NETLIST)
	@mkdir -p $(dir $(EQUIV_BAD_NETLIST))
	$(PYTHON) tests/cases/equiv_bad_gate.py $(SYNTH_NETLIST) $(EQUIV_BAD_NETLIST)
	status=0; $(EQUIV_JOB) --netlist $(EQUIV_BAD_NETLIST) --work $(EQUIV_DIR)/selftest -- $(EQUIV_RTL_FILES) \
	    || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-selftest: expected not equivalent (1), got $$status"; exit 1; fi
	@echo "equiv-selftest: the changed gate was found"
