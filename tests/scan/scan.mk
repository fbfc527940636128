# Scan and reset checks, run from the repository root: chain count and balance, a shift through every
# chain of the layout netlist, and the four-state reset check. The tool include defines SIM_RUN_RTL and
# SIM_RUN_NETLIST.

SCAN_BUILD ?= build/scan_checks
SCAN_REPORT ?= $(BUILD)/place/scan_chains.txt
SCAN_DEF ?= $(BUILD)/final/$(TOP).def
SCAN_NETLIST ?= $(BUILD)/final/$(TOP).v
SCAN_THREADS ?= 4
SCAN_PYTHON ?= $(or $(PYTHON),python3)

.PHONY: scan-check scan-shift scan-shift-verilator xprop xprop-netlist scan-selftest

# Count and balance from the report, and each chain traced in the DEF
scan-check:
	$(SCAN_PYTHON) scripts/check_scan.py $(SCAN_REPORT) $(SCAN_DEF)

scan-shift:
	$(SCAN_PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_REPORT) --build $(SCAN_BUILD)/shift \
	    --run "$(SIM_RUN_NETLIST)"

# The same shift in Verilator, whose build of the netlist takes about 15 minutes
scan-shift-verilator:
	$(SCAN_PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_REPORT) --build $(SCAN_BUILD)/shift_verilator \
	    --threads $(SCAN_THREADS)

xprop:
	$(SCAN_PYTHON) scripts/xprop_reset.py --run "$(SIM_RUN_RTL)" --build $(SCAN_BUILD)/xprop_rtl
	$(SCAN_PYTHON) scripts/xprop_reset.py --run "$(SIM_RUN_RTL)" --build $(SCAN_BUILD)/xprop_rtl --x-data

xprop-netlist:
	$(SCAN_PYTHON) scripts/xprop_reset.py --run "$(SIM_RUN_NETLIST)" --netlist $(SCAN_NETLIST) \
	    --build $(SCAN_BUILD)/xprop_netlist

# Each check must fail on its bad input
scan-selftest:
	! $(SCAN_PYTHON) scripts/check_scan.py tests/cases/scan_chains_unbalanced.txt
	! $(SCAN_PYTHON) scripts/check_scan.py $(SCAN_BUILD)/no_such_report.txt
	! $(SCAN_PYTHON) scripts/xprop_reset.py --run "$(SIM_RUN_RTL)" --build $(SCAN_BUILD)/xprop_bad \
	    tests/cases/xprop_unreset_top.sv
	@echo "scan-selftest: every scan and reset check failed on its bad input"
