# Back half of the physical flow: clock tree, routing, final layout, GDS, hand-off views, pictures.
# Included by the Makefile, whose stamp, build folder and tool variables it uses.

CTS_DB := $(BUILD)/cts/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_GDS := $(BUILD)/final/$(TOP).gds
VIEWS_DIR := $(BUILD)/views
PICTURE_DIR := $(BUILD)/pictures

# Each layout run may be pinned to a set of cores, PIN_CPUS=8-15 say, as many as THREADS. CTS_ARGS,
# the tree builder's own options, comes from the tool layer.
CTS_ARGS ?=
PIN_CPUS ?=
PINNED := $(if $(PIN_CPUS),taskset -c $(PIN_CPUS))

LAYOUT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_128x64.lef fakeram7_256x32.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
    asap7sc7p5t_28_R_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
BACKEND_TCL := flow/corners.tcl flow/layers.tcl $(STAGE_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER)

.PHONY: cts route final gds views timing-record picture backend-selftest gate-selftest

# Clock tree
cts: $(CTS_DB)

$(BUILD)/cts/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/cts.tcl flow/reports.tcl $(BACKEND_TCL),$(TOOL_VERSIONS) $(CTS_ARGS))

$(CTS_DB): $(BUILD)/cts/inputs.sha $(PLACE_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(BUILD)/cts SETTINGS=$(SETTINGS_1_0) PLACE_DB=$(PLACE_DB) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(THREADS) \
	CTS_ARGS="$(CTS_ARGS)" $(PINNED) $(PNR) flow/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log

# Routing
route: $(ROUTE_DB)

$(BUILD)/route/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/route.tcl flow/reports.tcl $(BACKEND_TCL),$(TOOL_VERSIONS))

$(ROUTE_DB): $(BUILD)/route/inputs.sha $(CTS_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(BUILD)/route SETTINGS=$(SETTINGS_1_0) CTS_DB=$(CTS_DB) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(THREADS) \
	$(PINNED) $(PNR) flow/route.tcl 2>&1 | tee $(BUILD)/route/route.log

# Final layout, netlist and parasitics
final: $(FINAL_DB)

$(BUILD)/final/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) flow/final.tcl flow/reports.tcl $(BACKEND_TCL),$(TOOL_VERSIONS))

$(FINAL_DB): $(BUILD)/final/inputs.sha $(ROUTE_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(BUILD)/final SETTINGS=$(SETTINGS_1_0) ROUTE_DB=$(ROUTE_DB) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(THREADS) \
	$(PINNED) $(PNR) flow/final.tcl 2>&1 | tee $(BUILD)/final/final.log

# Gate reports of the routed and the final layout
# Each report is written from the saved database, its parasitics and the router's rule check report, in
# three sessions side by side: the timing of each corner in both modes, and the wires. A rule gives
# GATE_STAGE, GATE_DB, GATE_SPEF (with % for the corner), GATE_DRC and GATE_ENV.
GATE_CORNERS := slow fast
GATE_TCL := flow/layout_gate_timing.tcl flow/layout_gate_wires.tcl

define layout_gate
rm -f $@ $(addprefix $(dir $@),$(GATE_CORNERS:%=timing_%.rpt) wires.rpt)
pids=""; \
for corner in $(GATE_CORNERS); do \
    $(GATE_ENV) STAGE_DIR=$(dir $@) LAYOUT_DB=$(GATE_DB) SPEF=$(subst %,$$corner,$(GATE_SPEF)) CORNERS=$$corner \
        $(PINNED) $(PNR) flow/layout_gate_timing.tcl > $(dir $@)timing_$$corner.log 2>&1 & pids="$$pids $$!"; \
done; \
$(GATE_ENV) STAGE_DIR=$(dir $@) LAYOUT_DB=$(GATE_DB) DRC_REPORT=$(GATE_DRC) $(PINNED) $(PNR) \
    flow/layout_gate_wires.tcl > $(dir $@)wires.log 2>&1 & pids="$$pids $$!"; \
status=0; for pid in $$pids; do wait $$pid || status=1; done; \
tail -n 3 $(addprefix $(dir $@),$(GATE_CORNERS:%=timing_%.log) wires.log); exit $$status
{ echo "stage $(GATE_STAGE)"; cat $(addprefix $(dir $@),$(GATE_CORNERS:%=timing_%.rpt) wires.rpt); } > $@
endef

.PHONY: gate-routed gate-final

gate-routed: $(BUILD)/gate_routed/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage routed $< --pending signoff/pending

gate-final: $(BUILD)/gate_final/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage final $< --pending signoff/pending

$(BUILD)/gate_routed/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(BUILD)/route/$(TOP).spef $(BUILD)/route/drc.rpt \
	    $(GATE_TCL) $(BACKEND_TCL),$(TOOL_VERSIONS))

$(BUILD)/gate_routed/gate.rpt: GATE_STAGE = routed
$(BUILD)/gate_routed/gate.rpt: GATE_DB = $(ROUTE_DB)
$(BUILD)/gate_routed/gate.rpt: GATE_SPEF = $(BUILD)/route/$(TOP).spef
$(BUILD)/gate_routed/gate.rpt: GATE_DRC = $(BUILD)/route/drc.rpt
$(BUILD)/gate_final/gate.rpt: GATE_STAGE = final
$(BUILD)/gate_final/gate.rpt: GATE_DB = $(FINAL_DB)
$(BUILD)/gate_final/gate.rpt: GATE_SPEF = $(BUILD)/final/$(TOP)_%.spef
$(BUILD)/gate_final/gate.rpt: GATE_DRC = $(BUILD)/route/drc.rpt
$(BUILD)/gate_routed/gate.rpt $(BUILD)/gate_final/gate.rpt: GATE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FUNC_SDC) \
    SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(THREADS)

$(BUILD)/gate_routed/gate.rpt: $(BUILD)/gate_routed/inputs.sha $(ROUTE_DB)
	$(layout_gate)

$(BUILD)/gate_final/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(BUILD)/final/$(TOP)_slow.spef $(BUILD)/final/$(TOP)_fast.spef $(BUILD)/route/drc.rpt \
	    $(GATE_TCL) $(BACKEND_TCL),$(TOOL_VERSIONS))

$(BUILD)/gate_final/gate.rpt: $(BUILD)/gate_final/inputs.sha $(FINAL_DB)
	$(layout_gate)

# GDS
# The SRAMs have no layout in the kit, so they stay empty cells, which sign-off reads as black boxes.
gds: $(FINAL_GDS)

$(BUILD)/final/gds_inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(BUILD)/final/$(TOP).def scripts/gds_merge.py $(LAYER_MAP) $(LAYOUT_LEFS) $(CELL_GDS),)

$(FINAL_GDS): $(BUILD)/final/gds_inputs.sha $(FINAL_DB)
	$(PYTHON) scripts/gds_merge.py --def $(BUILD)/final/$(TOP).def --tech $(LAYER_MAP) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --black-box 'fakeram7_.*' \
	    --top $(TOP) --output $@ 2>&1 | tee $(BUILD)/final/gds.log

# Hand-off views
# Each corner's timing model is written in a session of its own, from constraints without the port
# driver, and the SDC from the committed constraints.
views: $(VIEWS_DIR)/done

$(VIEWS_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) flow/views.tcl scripts/sdc_without_drivers.py $(BACKEND_TCL),$(TOOL_VERSIONS))

$(VIEWS_DIR)/done: $(VIEWS_DIR)/inputs.sha $(FINAL_DB)
	rm -f $@
	$(PYTHON) scripts/sdc_without_drivers.py $(FUNC_SDC) $(VIEWS_DIR)/views.sdc
	set -e; for view in "slow liberty lef" "fast liberty" "slow sdc"; do \
	    set -- $$view; corner=$$1; shift; \
	    sdc=$$([ "$$*" = sdc ] && echo $(FUNC_SDC) || echo $(VIEWS_DIR)/views.sdc); \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(VIEWS_DIR) FINAL_DIR=$(BUILD)/final CORNERS=$$corner VIEWS="$$*" \
	    VIEWS_SDC=$$sdc THREADS=$(THREADS) $(PINNED) $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$${corner}_$$1.log; \
	done
	cp $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP)_slow.spef $(BUILD)/final/$(TOP)_fast.spef $(VIEWS_DIR)/
	touch $@

# Timing record
# Worst path of each group, the risk paths and the clock figures, one mode at one corner a session as
# sign-off times them: setup and hold at the slow corner, hold at the fast one, in both modes.
TIMING_DIR := $(BUILD)/timing
TIMING_SESSIONS := "func slow setup hold" "func fast hold" "shift slow setup hold" "shift fast hold"
TIMING_REPORTS := $(addprefix $(TIMING_DIR)/,func_slow.rpt func_fast.rpt shift_slow.rpt shift_fast.rpt)

timing-record: $(TIMING_DIR)/summary.rst

$(TIMING_DIR)/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(BUILD)/final/$(TOP)_slow.spef $(BUILD)/final/$(TOP)_fast.spef \
	    flow/timing_record.tcl flow/reports.tcl $(BACKEND_TCL),$(TOOL_VERSIONS))

$(TIMING_DIR)/done: $(TIMING_DIR)/inputs.sha $(FINAL_DB)
	rm -f $@
	set -e; for session in $(TIMING_SESSIONS); do \
	    set -- $$session; mode=$$1; corner=$$2; shift 2; \
	    sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(TIMING_DIR) FINAL_DIR=$(BUILD)/final CORNERS=$$corner MODE=$$mode \
	    CHECKS="$$*" SDC_FILE=$$sdc THREADS=$(THREADS) $(PINNED) $(PNR) flow/timing_record.tcl 2>&1 \
	    | tee $(TIMING_DIR)/$${mode}_$$corner.log; \
	done
	touch $@

$(TIMING_DIR)/summary.rst: $(TIMING_DIR)/done scripts/timing_record.py
	$(PYTHON) scripts/timing_record.py --layout $(FINAL_DB) --output $@ $(TIMING_REPORTS)

# Layout pictures of the placed and the routed block
picture: $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/routed.png

$(PICTURE_DIR)/placed.png: $(PLACE_DB) scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(PLACE_DB:.odb=.def) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --top $(TOP) --output $@

$(PICTURE_DIR)/routed.png: $(FINAL_DB) scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(BUILD)/final/$(TOP).def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --top $(TOP) --wires --output $@

# The back end's own checks must fail on their bad inputs
backend-selftest: $(BUILD)/setup/done
	@mkdir -p $(BUILD)/selftest
	! $(PYTHON) scripts/sdc_without_drivers.py tests/cases/sdc_no_driver.sdc $(BUILD)/selftest/no_driver.sdc \
	    2>&1 | tee $(BUILD)/selftest/no_driver.log
	grep -q "no set_driving_cell command" $(BUILD)/selftest/no_driver.log
	! $(PYTHON) scripts/gds_merge.py --def tests/cases/gds_missing_cell.def --tech $(LAYER_MAP) \
	    $(addprefix --lef ,$(filter %tech_1x_201209.lef %_L_1x_220121a.lef %_SL_1x_220121a.lef,$(LAYOUT_LEFS))) \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds --top gds_missing_cell \
	    --output $(BUILD)/selftest/missing_cell.gds 2>&1 | tee $(BUILD)/selftest/missing_cell.log
	grep -q "no layout for 1 cells" $(BUILD)/selftest/missing_cell.log
	rm -f $(BUILD)/selftest/timing_record.rst
	! $(PYTHON) scripts/timing_record.py --layout none \
	    --output $(BUILD)/selftest/timing_record.rst tests/cases/timing_record_bad.rpt \
	    2>&1 | tee $(BUILD)/selftest/timing_record.log
	grep -q "sch_rsp_status\[1\] has no slack" $(BUILD)/selftest/timing_record.log
	grep -q "group in:sch (setup) has no path" $(BUILD)/selftest/timing_record.log
	test ! -e $(BUILD)/selftest/timing_record.rst
	! $(PYTHON) scripts/drc_windows.py empty=tests/cases 2>&1 | tee $(BUILD)/selftest/drc_windows.log
	grep -q "no window GDS" $(BUILD)/selftest/drc_windows.log
	@echo "backend-selftest: every check failed on its bad input"

# The flow gate must fail on each bad report, and the wire check on a small database with a net cut in two, a
# net without wire, a marker and a rule violation
GATE_SELFTEST := $(BUILD)/selftest/gate

gate-selftest: $(BUILD)/setup/done
	@mkdir -p $(GATE_SELFTEST)
	$(PYTHON) scripts/flow_gate.py --stage routed tests/cases/gate_routed.rpt --pending /dev/null > $(GATE_SELFTEST)/good.log
	! $(PYTHON) scripts/flow_gate.py --stage final tests/cases/gate_routed.rpt --pending /dev/null \
	    | tee $(GATE_SELFTEST)/stage.log
	grep -q "^FAIL the report is of the routed layout" $(GATE_SELFTEST)/stage.log
	! $(PYTHON) scripts/flow_gate.py --stage routed tests/cases/gate_routed_hold_ff.rpt --pending /dev/null \
	    | tee $(GATE_SELFTEST)/hold.log
	grep -q "^FAIL hold slack -4.2 ps in func mode at fast" $(GATE_SELFTEST)/hold.log
	echo "flow_gate_routed_hold_func_fast hold at FF" > $(GATE_SELFTEST)/pending
	$(PYTHON) scripts/flow_gate.py --stage routed tests/cases/gate_routed_hold_ff.rpt --pending $(GATE_SELFTEST)/pending \
	    > $(GATE_SELFTEST)/hold_pending.log
	! $(PYTHON) scripts/flow_gate.py --stage routed tests/cases/gate_routed_unrouted.rpt --pending /dev/null \
	    | tee $(GATE_SELFTEST)/unrouted.log
	grep -q "^FAIL unrouted_nets 1" $(GATE_SELFTEST)/unrouted.log
	! $(PYTHON) scripts/flow_gate.py --stage routed tests/cases/gate_routed_open.rpt --pending /dev/null \
	    | tee $(GATE_SELFTEST)/open.log
	grep -q "^FAIL open_nets 1" $(GATE_SELFTEST)/open.log
	! $(PYTHON) scripts/flow_gate.py --stage routed tests/cases/gate_routed_marker.rpt --pending /dev/null \
	    | tee $(GATE_SELFTEST)/marker.log
	grep -q "^FAIL markers 1" $(GATE_SELFTEST)/marker.log
	! $(PYTHON) scripts/flow_gate.py --stage routed tests/cases/gate_routed_no_fast.rpt --pending /dev/null \
	    | tee $(GATE_SELFTEST)/section.log
	grep -q "lacks section timing at fast" $(GATE_SELFTEST)/section.log
	! $(PYTHON) scripts/flow_gate.py --stage routed tests/cases/gate_routed_bad_line.rpt --pending /dev/null \
	    | tee $(GATE_SELFTEST)/line.log
	grep -q "cannot read the value of setup_slack_ps_func_slow" $(GATE_SELFTEST)/line.log
	! $(PYTHON) scripts/flow_gate.py --stage routed $(GATE_SELFTEST)/missing.rpt --pending /dev/null \
	    | tee $(GATE_SELFTEST)/missing.log
	grep -q "^FAIL cannot read $(GATE_SELFTEST)/missing.rpt" $(GATE_SELFTEST)/missing.log
	rm -f $(GATE_SELFTEST)/open_net.odb $(GATE_SELFTEST)/wires.rpt
	PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(GATE_SELFTEST)/open_net.odb $(PNR) tests/cases/open_net_db.tcl \
	    > $(GATE_SELFTEST)/open_net_db.log 2>&1
	STAGE_DIR=$(GATE_SELFTEST) LAYOUT_DB=$(GATE_SELFTEST)/open_net.odb DRC_REPORT=tests/cases/router_drc.rpt \
	    THREADS=$(THREADS) $(PNR) flow/layout_gate_wires.tcl > $(GATE_SELFTEST)/wires.log 2>&1
	grep -qx "markers 1" $(GATE_SELFTEST)/wires.rpt
	grep -qx "router_violations 1" $(GATE_SELFTEST)/wires.rpt
	grep -qx "unrouted_nets 1" $(GATE_SELFTEST)/wires.rpt
	grep -qx "open_nets 1" $(GATE_SELFTEST)/wires.rpt
	grep -q "^open n_open: terminals in 2 groups" $(GATE_SELFTEST)/open_nets.rpt
	@echo "gate-selftest: every check failed on its bad input"
