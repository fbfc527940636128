# Release 2.1: the 1.15 GHz grade of 2.0. Included by the Makefile after 2.0, whose stage scripts, patched
# sources and recovery stage it uses. The 2.1 RTL is 1.1's with the patches in speed/, synthesized at 870 ps;
# the stage scripts take 2.1's settings from flow/settings_2_1.tcl, and everything builds under build/release_2.1.

D21 := build/release_2.1
D21_SETTINGS := flow/settings_2_1.tcl
D21_FUNC_SDC := constraints/func_2_1.sdc
D21_SHIFT_SDC := constraints/shift_2_0.sdc
D21_SRC := $(D21)/src
D21_PATCHES := $(sort $(wildcard speed/*.patch))
D21_RTL := $(addprefix $(D21_SRC)/,$(RTL_FILES))
D21_EQUIV_RTL = $(filter %_pkg.sv,$(D21_RTL)) $(filter-out %_pkg.sv,$(D21_RTL))
D21_NETLIST := $(D21)/synth/$(TOP).v
D21_FLOORPLAN_DB := $(D21)/floorplan/$(TOP).odb
D21_PDN_DB := $(D21)/pdn/$(TOP).odb
D21_PLACE_DB := $(D21)/place/$(TOP).odb
D21_CTS_DB := $(D21)/cts/$(TOP).odb
D21_ROUTE_DB := $(D21)/route/$(TOP).odb
D21_ROUTED_DB := $(D21)/routed/$(TOP).odb
D21_RECOVER_DB := $(D21)/recover/$(TOP).odb
D21_FINAL_DB := $(D21)/final/$(TOP).odb
D21_FINAL_DEF := $(D21)/final/$(TOP).def
D21_FINAL_NETLIST := $(D21)/final/$(TOP).v
D21_FINAL_GDS := $(D21)/final/$(TOP).gds
D21_VIEWS_DIR := $(D21)/views
D21_SIGNOFF_CONFIG := signoff/sunshiner_srs_2_1.toml
D21_PINS_LEF := views/release_2.0/$(TOP).lef
D21_BACKEND_TCL := flow/corners.tcl flow/layers.tcl flow/settings.tcl flow/settings_2_0.tcl $(D21_SETTINGS) \
    $(D21_FUNC_SDC) $(D21_SHIFT_SDC) $(SHIFT_SDC) $(SDC_HELPER)
D21_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(D21_SETTINGS) SDC_FILE=$(D21_FUNC_SDC) \
    SHIFT_SDC_FILE=$(D21_SHIFT_SDC) THREADS=$(THREADS)

# Threshold recovery on the routed 2.1 database, down to the grade's own guard. The final setup must stay at
# +10 ps or more in sign-off, which read 2.0's layout within 5 ps of the flow.
D21_SETUP_GUARD := 15

.PHONY: flow-2.1 src-2.1 synth-2.1 floorplan-2.1 pdn-2.1 place-2.1 cts-2.1 route-2.1 routed-2.1 recover-2.1 \
    final-2.1 gds-2.1 views-2.1 views-2.1-commit checks-2.1 final-checks-2.1 equiv-2.1 picture-2.1 gate-2.1 \
    early-2.1 signoff-2.1 ci-2.1 doc-pins-2.1 dropin-2.1 clock-baseline-2.1 speed-selftest ir-scaled-2.1 ci-2.1-checks root-trial-2.1

flow-2.1: final-2.1

# 2.1 sources: the patched 1.1 copy with the grade's own patches
src-2.1: $(D21_SRC)/done

$(D21)/src_inputs.sha: $(ECO_SRC)/done FORCE
	$(call stamp,$(ECO_DIR)/src_inputs.sha $(D21_PATCHES),)

$(D21_SRC)/done: $(D21)/src_inputs.sha $(ECO_SRC)/done
	rm -rf $(D21_SRC)
	mkdir -p $(D21_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPY)) $(D21_SRC)/
	for patch in $(D21_PATCHES); do patch -d $(D21_SRC) -p1 --batch --forward < $$patch; done
	touch $@

# Synthesis at 870 ps, at the effort that the tool include gives the grade (run g21-1)
D21_SYNTH_EFFORT := $(SYNTH_EFFORT_GRADE)

synth-2.1: $(D21_NETLIST)

$(D21)/synth/inputs.sha: $(D21_SRC)/done $(BUILD)/setup/done FORCE
	$(call stamp,$(D21_RTL) $(SYNTH_SCRIPT) $(D21_FUNC_SDC) $(SDC_HELPER) $(BUILD)/setup/inputs.sha,LANES=$(LANES) SYNTH_EFFORT=$(D21_SYNTH_EFFORT) $(TOOL_VERSIONS))

$(D21_NETLIST): $(D21)/synth/inputs.sha
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(D21)/synth LANES=$(LANES) THREADS=$(THREADS) \
	SYNTH_EFFORT=$(D21_SYNTH_EFFORT) RTL_FILES="$(D21_RTL)" SDC_FILE=$(D21_FUNC_SDC) $(SYNTH) 2>&1 | tee $(D21)/synth/synth.log

# Floorplan, with every pin where 2.0's abstract has it
floorplan-2.1: $(D21_FLOORPLAN_DB)

$(D21)/floorplan/inputs.sha: $(D21_NETLIST) FORCE
	$(call stamp,$(D21_NETLIST) flow/floorplan.tcl flow/libraries.tcl flow/settings.tcl flow/settings_2_0.tcl \
	    $(D21_SETTINGS) $(D21_PINS_LEF) $(D21_FUNC_SDC) $(SDC_HELPER) $(BUILD)/setup/inputs.sha,$(TOOL_VERSIONS))

$(D21_FLOORPLAN_DB): $(D21)/floorplan/inputs.sha $(D21_NETLIST)
	$(D21_ENV) STAGE_DIR=$(D21)/floorplan NETLIST=$(D21_NETLIST) $(PINNED) $(PNR) flow/floorplan.tcl 2>&1 \
	    | tee $(D21)/floorplan/floorplan.log

# Power grid
pdn-2.1: $(D21_PDN_DB)

$(D21)/pdn/inputs.sha: $(D21_FLOORPLAN_DB) FORCE
	$(call stamp,$(D21_FLOORPLAN_DB) flow/pdn.tcl flow/settings.tcl flow/settings_2_0.tcl $(D21_SETTINGS),$(TOOL_VERSIONS))

$(D21_PDN_DB): $(D21)/pdn/inputs.sha $(D21_FLOORPLAN_DB)
	$(D21_ENV) STAGE_DIR=$(D21)/pdn FLOORPLAN_DB=$(D21_FLOORPLAN_DB) $(PINNED) $(PNR) flow/pdn.tcl 2>&1 | tee $(D21)/pdn/pdn.log

# Placement, scan stitch and spares
place-2.1: $(D21_PLACE_DB)

$(D21)/place/inputs.sha: $(D21_PDN_DB) FORCE
	$(call stamp,$(D21_PDN_DB) $(D21)/floorplan/regions.txt flow/place.tcl flow/spares.tcl flow/scan.tcl flow/gate.tcl \
	    flow/libraries.tcl flow/layers.tcl flow/settings.tcl flow/settings_2_0.tcl $(D21_SETTINGS) $(D21_FUNC_SDC) \
	    $(SDC_HELPER),$(TOOL_VERSIONS))

$(D21_PLACE_DB): $(D21)/place/inputs.sha $(D21_PDN_DB)
	$(D21_ENV) STAGE_DIR=$(D21)/place PDN_DB=$(D21_PDN_DB) REGIONS=$(D21)/floorplan/regions.txt $(PINNED) \
	    $(PNR) flow/place.tcl 2>&1 | tee $(D21)/place/place.log

# Clock tree
cts-2.1: $(D21_CTS_DB)

$(D21)/cts/inputs.sha: $(D21_PLACE_DB) FORCE
	$(call stamp,$(D21_PLACE_DB) flow/cts.tcl flow/reports.tcl $(D21_BACKEND_TCL),$(TOOL_VERSIONS) $(CTS_ARGS))

$(D21_CTS_DB): $(D21)/cts/inputs.sha $(D21_PLACE_DB)
	$(D21_ENV) STAGE_DIR=$(D21)/cts PLACE_DB=$(D21_PLACE_DB) CTS_ARGS="$(CTS_ARGS)" $(PINNED) $(PNR) flow/cts.tcl 2>&1 \
	    | tee $(D21)/cts/cts.log

# Routing
route-2.1: $(D21_ROUTE_DB)

$(D21)/route/inputs.sha: $(D21_CTS_DB) FORCE
	$(call stamp,$(D21_CTS_DB) flow/route.tcl flow/reports.tcl $(D21_BACKEND_TCL),$(TOOL_VERSIONS))

$(D21_ROUTE_DB): $(D21)/route/inputs.sha $(D21_CTS_DB)
	$(D21_ENV) STAGE_DIR=$(D21)/route CTS_DB=$(D21_CTS_DB) $(PINNED) $(PNR) flow/route.tcl 2>&1 | tee $(D21)/route/route.log

# Extraction of the routed layout, for the threshold recovery
routed-2.1: $(D21_ROUTED_DB)

$(D21)/routed/inputs.sha: $(D21_ROUTE_DB) FORCE
	$(call stamp,$(D21_ROUTE_DB) flow/final.tcl flow/reports.tcl $(D21_BACKEND_TCL),$(TOOL_VERSIONS))

$(D21_ROUTED_DB): $(D21)/routed/inputs.sha $(D21_ROUTE_DB)
	$(D21_ENV) STAGE_DIR=$(D21)/routed ROUTE_DB=$(D21_ROUTE_DB) $(PINNED) $(PNR) flow/final.tcl 2>&1 | tee $(D21)/routed/final.log

# Threshold recovery down to the grade's guard, with the clock network, lockup latches, dont_touch cells,
# free spares and port buffers left at their threshold
recover-2.1: $(D21_RECOVER_DB)

$(D21)/recover/inputs.sha: $(D21_ROUTED_DB) FORCE
	$(call stamp,$(D21_ROUTED_DB) $(D21)/routed/$(TOP)_slow.spef $(REC_TCL) $(D21_FUNC_SDC) $(D21_SHIFT_SDC),SETUP_GUARD=$(D21_SETUP_GUARD) $(TOOL_VERSIONS))

$(D21_RECOVER_DB): $(D21)/recover/inputs.sha $(D21_ROUTED_DB)
	$(D21_ENV) STAGE_DIR=$(D21)/recover BASE_DB=$(D21_ROUTED_DB) BASE_SPEF=$(D21)/routed/$(TOP)_slow.spef \
	    SETUP_GUARD=$(D21_SETUP_GUARD) KEEP_PORT_BUFFERS=1 BASE_RELEASE="2.1 routed" RELEASE=2.1 \
	    $(PINNED) $(PNR) recover/recover.tcl 2>&1 | tee $(D21)/recover/recover.log

# Final layout, netlist and parasitics
final-2.1: $(D21_FINAL_DB)

$(D21)/final/inputs.sha: $(D21_RECOVER_DB) FORCE
	$(call stamp,$(D21_RECOVER_DB) flow/final.tcl flow/reports.tcl $(D21_BACKEND_TCL),$(TOOL_VERSIONS))

$(D21_FINAL_DB): $(D21)/final/inputs.sha $(D21_RECOVER_DB)
	$(D21_ENV) STAGE_DIR=$(D21)/final ROUTE_DB=$(D21_RECOVER_DB) $(PINNED) $(PNR) flow/final.tcl 2>&1 | tee $(D21)/final/final.log

# GDS
gds-2.1: $(D21_FINAL_GDS)

$(D21)/final/gds_inputs.sha: $(D21_FINAL_DB) FORCE
	$(call stamp,$(D21_FINAL_DEF) scripts/gds_merge.py $(LAYER_MAP) $(LAYOUT_LEFS) $(CELL_GDS),)

$(D21_FINAL_GDS): $(D21)/final/gds_inputs.sha $(D21_FINAL_DB)
	$(PYTHON) scripts/gds_merge.py --def $(D21_FINAL_DEF) --tech $(LAYER_MAP) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --black-box 'fakeram7_.*' \
	    --top $(TOP) --output $@ 2>&1 | tee $(D21)/final/gds.log

# Hand-off views, each corner in a session of its own
views-2.1: $(D21_VIEWS_DIR)/done

$(D21_VIEWS_DIR)/inputs.sha: $(D21_FINAL_DB) FORCE
	$(call stamp,$(D21_FINAL_DB) flow/views.tcl scripts/sdc_without_drivers.py $(D21_BACKEND_TCL),$(TOOL_VERSIONS))

$(D21_VIEWS_DIR)/done: $(D21_VIEWS_DIR)/inputs.sha $(D21_FINAL_DB)
	rm -f $@
	$(PYTHON) scripts/sdc_without_drivers.py $(D21_FUNC_SDC) $(D21_VIEWS_DIR)/views.sdc
	set -e; for view in "slow liberty lef" "fast liberty" "slow sdc"; do \
	    set -- $$view; corner=$$1; shift; \
	    sdc=$$([ "$$*" = sdc ] && echo $(D21_FUNC_SDC) || echo $(D21_VIEWS_DIR)/views.sdc); \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(D21_VIEWS_DIR) FINAL_DIR=$(D21)/final CORNERS=$$corner VIEWS="$$*" \
	    VIEWS_SDC=$$sdc THREADS=$(THREADS) $(PINNED) $(PNR) flow/views.tcl 2>&1 | tee $(D21_VIEWS_DIR)/views_$${corner}_$$1.log; \
	done
	touch $@

D21_VIEWS_COMMITTED := views/release_2.1

views-2.1-commit: views-2.1
	@mkdir -p $(D21_VIEWS_COMMITTED)
	cp $(addprefix $(D21_VIEWS_DIR)/,$(VIEW_FILES)) $(D21_VIEWS_COMMITTED)/
	$(PYTHON) scripts/views_manifest.py --target views-2.1 --title "Hand-off views of release 2.1" \
	    $(addprefix $(D21_VIEWS_COMMITTED)/,$(VIEW_FILES)) > $(D21_VIEWS_COMMITTED)/README.rst.new
	mv $(D21_VIEWS_COMMITTED)/README.rst.new $(D21_VIEWS_COMMITTED)/README.rst

# Checks of the placement: the flow gate, threshold share, the withdrawn shape, and the floorplan with the
# west pins' bus order and the densest region at 85%
gate-2.1: $(D21_PLACE_DB)
	$(PYTHON) scripts/flow_gate.py --stage placed $(D21)/place/gate.rpt --pending signoff/pending

checks-2.1: $(D21_PLACE_DB)
	$(PYTHON) scripts/check_slvt.py $(D21_NETLIST) $(D21)/place/$(TOP).def
	$(PYTHON) scripts/check_withdrawn.py $(D21_NETLIST) $(D21)/place/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --regions $(D21)/floorplan/regions.txt \
	    --first-placement $(D21)/place/$(TOP)_global_place.def --settings $(wildcard flow/*.tcl) --west-bus-order --utilization 70 \
	    --max-region-density 85 --pending signoff/pending --pending-key floorplan_2_1 \
	    -- $(D21)/place/$(TOP).def

# Gate reports of the routed layout, with the route stage's parasitics, and of the final layout after
# recovery, which keeps the routed wires and so the route stage's rule check
.PHONY: gate-routed-2.1 gate-final-2.1

gate-routed-2.1: $(D21)/gate_routed/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage routed $< --pending signoff/pending

gate-final-2.1: $(D21)/gate_final/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage final $< --pending signoff/pending

$(D21)/gate_routed/inputs.sha: $(D21_ROUTE_DB) FORCE
	$(call stamp,$(D21_ROUTE_DB) $(D21)/route/$(TOP).spef $(D21)/route/drc.rpt \
	    $(GATE_TCL) $(D21_BACKEND_TCL),$(TOOL_VERSIONS))

$(D21)/gate_routed/gate.rpt: GATE_STAGE = routed
$(D21)/gate_routed/gate.rpt: GATE_DB = $(D21_ROUTE_DB)
$(D21)/gate_routed/gate.rpt: GATE_SPEF = $(D21)/route/$(TOP).spef
$(D21)/gate_final/gate.rpt: GATE_STAGE = final
$(D21)/gate_final/gate.rpt: GATE_DB = $(D21_FINAL_DB)
$(D21)/gate_final/gate.rpt: GATE_SPEF = $(D21)/final/$(TOP)_%.spef
$(D21)/gate_routed/gate.rpt $(D21)/gate_final/gate.rpt: GATE_DRC = $(D21)/route/drc.rpt
$(D21)/gate_routed/gate.rpt $(D21)/gate_final/gate.rpt: GATE_ENV = $(D21_ENV)

$(D21)/gate_routed/gate.rpt: $(D21)/gate_routed/inputs.sha $(D21_ROUTE_DB)
	$(layout_gate)

$(D21)/gate_final/inputs.sha: $(D21_FINAL_DB) FORCE
	$(call stamp,$(D21_FINAL_DB) $(D21)/final/$(TOP)_slow.spef $(D21)/final/$(TOP)_fast.spef $(D21)/route/drc.rpt \
	    $(GATE_TCL) $(D21_BACKEND_TCL),$(TOOL_VERSIONS))

$(D21)/gate_final/gate.rpt: $(D21)/gate_final/inputs.sha $(D21_FINAL_DB)
	$(layout_gate)

# The early sign-off checks on the placed DEF
early-2.1: $(D21_PLACE_DB)
	@mkdir -p $(SIGNOFF_OUT)/release_2.1
	signoff run $(D21_SIGNOFF_CONFIG) --early $(D21)/place/$(TOP).def --out $(SIGNOFF_OUT)/release_2.1/early \
	    | tee $(SIGNOFF_OUT)/release_2.1/early.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' $(SIGNOFF_OUT)/release_2.1/early.log

# Equivalence of the final 2.1 netlist with the 2.1 RTL
equiv-2.1: EQUIV_HINTS = $(D21)/synth/stages
equiv-2.1: $(D21_FINAL_DB) $(D21_NETLIST)
	$(EQUIV_JOB) --netlist $(D21_FINAL_NETLIST) --work $(D21)/equiv -- $(D21_EQUIV_RTL)

# Layout pictures
picture-2.1: $(D21)/pictures/placed.png $(D21)/pictures/routed.png

$(D21)/pictures/placed.png: $(D21_PLACE_DB) scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(D21)/place/$(TOP).def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --top $(TOP) --output $@

$(D21)/pictures/routed.png: $(D21_FINAL_DB) scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(D21_FINAL_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --top $(TOP) --wires --output $@

# The drop-in: 2.1's functional constraints are 2.0's but for the core period, its abstract is 2.0's but for
# the obstructions, and each clock's mean arrival at its registers stays within 3 ps of 2.0's at SS and FF
D21_CLOCK_BASELINE := speed/clock_arrivals_2_0.rpt

dropin-2.1: $(D21_VIEWS_DIR)/done
	$(PYTHON) scripts/check_sdc_change.py $(FUNC_SDC) $(D21_FUNC_SDC) --allow 'set core_period'
	$(PYTHON) scripts/check_lef_dropin.py $(D21_PINS_LEF) $(D21_VIEWS_DIR)/$(TOP).lef
	$(PYTHON) scripts/check_clock_arrival.py --baseline $(D21_CLOCK_BASELINE) --tolerance 3 $(D21)/final/clock_arrivals.rpt \
	    --pending signoff/pending --pending-key clock_arrival_2_1

# 2.0's clock report of its final layout, kept as the grade's baseline
clock-baseline-2.1: $(D20_FINAL_DB)
	{ echo "# Copied by make clock-baseline-2.1 from release 2.0's final layout"; \
	    cat $(D20)/final/clock_arrivals.rpt; } > $(D21_CLOCK_BASELINE)

# The drop-in checks must fail on their bad inputs
speed-selftest:
	@mkdir -p $(D21)/selftest
	$(PYTHON) scripts/check_lef_dropin.py tests/cases/lef_dropin/base.lef tests/cases/lef_dropin/base.lef
	! $(PYTHON) scripts/check_lef_dropin.py tests/cases/lef_dropin/base.lef tests/cases/lef_dropin/moved_pin.lef \
	    | tee $(D21)/selftest/lef_dropin.log
	grep -q "^FAIL pin sch_rsp_valid: moved by (+0, +0.048) um" $(D21)/selftest/lef_dropin.log
	! $(PYTHON) scripts/check_clock_arrival.py --baseline tests/cases/clock_arrival_base.rpt --tolerance 3 \
	    tests/cases/clock_arrival_late.rpt | tee $(D21)/selftest/clock_arrival.log
	grep -q "^FAIL core_clk SS:" $(D21)/selftest/clock_arrival.log
	! $(PYTHON) scripts/check_clock_arrival.py --baseline tests/cases/clock_arrival_base.rpt --tolerance 3 \
	    tests/cases/clock_arrival_no_corner.rpt | tee $(D21)/selftest/clock_corner.log
	grep -q "^FAIL ring_clk FF: missing" $(D21)/selftest/clock_corner.log
	! $(PYTHON) scripts/check_clock_arrival.py --baseline tests/cases/clock_arrival_base.rpt --tolerance 3 \
	    tests/cases/clock_arrival_late.rpt --pending tests/cases/clock_arrival_pending.txt --pending-key clock_case \
	    | tee $(D21)/selftest/clock_pending.log
	grep -q "^MISS core_clk SS: .*listed as pending (clock_case_core_clk_SS)" $(D21)/selftest/clock_pending.log
	grep -q "^FAIL ring_clk FF: .*passes, but the pending list still names it" $(D21)/selftest/clock_pending.log
	$(PYTHON) scripts/check_sdc_change.py $(FUNC_SDC) $(D21_FUNC_SDC) --allow 'set core_period'
	! $(PYTHON) scripts/check_sdc_change.py $(FUNC_SDC) tests/cases/func_2_1_bad.sdc --allow 'set core_period' \
	    | tee $(D21)/selftest/sdc_change.log
	grep -q "^FAIL line [0-9]*: changed" $(D21)/selftest/sdc_change.log

# Timing records of the grade before detailed routing: the placement with ideal clocks, the clock tree with
# hold repaired, and the global routes after their repair, each mode and corner in a session of its own.
# The summaries hold the whole design's worst slack, every port group, the named paths by unit, the ten
# worst paths with their split between cells and wires, and the SLVT share.
D21_RECORD_SESSIONS := "func slow setup hold" "func fast hold" "shift slow setup hold" "shift fast hold"
D21_RECORD_STAGES := place cts global_route

.PHONY: record-2.1 $(addprefix record-2.1-,$(D21_RECORD_STAGES))

record-2.1: $(addprefix record-2.1-,$(D21_RECORD_STAGES))
record-2.1-place: $(D21)/record/place/summary.rst
record-2.1-cts: $(D21)/record/cts/summary.rst
record-2.1-global_route: $(D21)/record/global_route/summary.rst

$(D21)/record/place/done: STAGE_DB = $(D21_PLACE_DB)
$(D21)/record/place/done: STAGE_VARIABLES = PARASITICS=placement CLOCK_TREE_BUILT=0
$(D21)/record/place/done: $(D21_PLACE_DB)
$(D21)/record/cts/done: STAGE_DB = $(D21_CTS_DB)
$(D21)/record/cts/done: STAGE_VARIABLES = PARASITICS=placement CLOCK_TREE_BUILT=1
$(D21)/record/cts/done: $(D21_CTS_DB)
$(D21)/record/global_route/done: STAGE_DB = $(D21)/route/$(TOP)_global_route.odb
$(D21)/record/global_route/done: STAGE_VARIABLES = PARASITICS=global_route CLOCK_TREE_BUILT=1
$(D21)/record/global_route/done: $(D21_ROUTE_DB)

$(D21)/record/%/done: flow/stage_record.tcl flow/corners.tcl flow/layers.tcl $(D21_FUNC_SDC) $(D21_SHIFT_SDC)
	@mkdir -p $(dir $@)
	rm -f $@
	set -e; for session in $(D21_RECORD_SESSIONS); do \
	    set -- $$session; mode=$$1; corner=$$2; shift 2; \
	    sdc=$$([ $$mode = func ] && echo $(D21_FUNC_SDC) || echo $(D21_SHIFT_SDC)); \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(dir $@) STAGE_DB=$(STAGE_DB) $(STAGE_VARIABLES) CORNERS=$$corner \
	    MODE=$$mode CHECKS="$$*" SDC_FILE=$$sdc THREADS=$(THREADS) $(PINNED) $(PNR) flow/stage_record.tcl 2>&1 \
	    | tee $(dir $@)$${mode}_$$corner.log; \
	done
	touch $@

$(D21)/record/%/summary.rst: $(D21)/record/%/done scripts/stage_record.py
	$(PYTHON) scripts/stage_record.py --output $@ $(addprefix $(dir $@),func_slow.rpt func_fast.rpt shift_slow.rpt shift_fast.rpt)

# Static drop with the SRAM power scaled by 952/870, an estimate for the power grid document
ir-scaled-2.1: $(D21_FINAL_GDS)
	@mkdir -p $(SIGNOFF_OUT)/release_2.1
	signoff run signoff/sunshiner_srs_2_1_sram_scaled.toml --only power,ir --out $(SIGNOFF_OUT)/release_2.1/ir_scaled \
	    | tee $(SIGNOFF_OUT)/release_2.1/ir_scaled.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' $(SIGNOFF_OUT)/release_2.1/ir_scaled.log

# The project's checks on the final layout: threshold share, the withdrawn shape, the bump sources equal to
# 2.0's, the 24 chains and their shift, and the four-state reset on the 2.1 netlist
final-checks-2.1: $(D21_FINAL_GDS)
	$(PYTHON) scripts/check_slvt.py $(D21_FINAL_NETLIST) $(D21_FINAL_DEF)
	$(PYTHON) scripts/check_withdrawn.py $(D21_FINAL_NETLIST) $(D21_FINAL_DEF) $(D21_FINAL_GDS)
	$(PYTHON) scripts/power_sources.py $(D21_FINAL_DEF) $(D21)/final/power_sources.toml
	cmp signoff/power_sources_2_0.toml $(D21)/final/power_sources.toml
	$(MAKE) --no-print-directory scan-check scan-shift xprop-netlist SCAN_REPORT=$(D21)/place/scan_chains.txt \
	    SCAN_DEF=$(D21_FINAL_DEF) SCAN_NETLIST=$(D21_FINAL_NETLIST) SCAN_BUILD=$(D21)/scan_checks

# Sign-off of 2.1: the 2.1 synthesis, the layout, its checks, drop-in checks and views, the whole sign-off run
# of its own configuration, then the drop with the SRAM power scaled. SIGNOFF_FLAGS=--release makes it the
# release run.
signoff-2.1: checks-2.1 final-checks-2.1 dropin-2.1 picture-2.1
	@mkdir -p $(SIGNOFF_OUT)/release_2.1
	signoff run $(D21_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_2.1/full \
	    > $(SIGNOFF_OUT)/release_2.1/full.log 2>&1; \
	    status=$$?; cat $(SIGNOFF_OUT)/release_2.1/full.log; exit $$status
	$(MAKE) --no-print-directory ir-scaled-2.1

# Release 2.1's sources through sign-off's lock, design and bench checks at 870 ps
ci-2.1-checks: src-2.1
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(D21_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-2.1 | tee $(SIGNOFF_OUT)/ci-2.1.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' $(SIGNOFF_OUT)/ci-2.1.log

# Continuous integration: the 2.1 flow at full size through routing, recovery and the final netlist, its gate,
# floorplan checks and early sign-off checks on the placement, the gates of the routed and final layouts, the
# final netlist's equivalence with the 2.1 RTL, the views and the drop-in checks, then the chains in the final DEF
ci-2.1: gate-2.1 checks-2.1 early-2.1 gate-routed-2.1 gate-final-2.1 equiv-2.1 dropin-2.1
	$(MAKE) --no-print-directory scan-check SCAN_REPORT=$(D21)/place/scan_chains.txt SCAN_DEF=$(D21_FINAL_DEF)

# Pin tables of the integration notes for 2.1, from the final DEF; LAYOUT names its run
doc-pins-2.1: $(D21_FINAL_DB)
	$(PYTHON) scripts/pin_table.py $(D21_FINAL_DEF) $(LAYOUT) doc/pins_2_1.rst

# Root and first-level buffer sizes tried on the routed and extracted 2.1 layout, for the clock insertion
# settings; each corner in a session of its own
root-trial-2.1: $(D21_ROUTED_DB)
	@mkdir -p $(D21)/root_trial
	set -e; for corner in slow fast; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) FINAL_DIR=$(D21)/routed CORNERS=$$corner SDC_FILE=$(D21_FUNC_SDC) THREADS=$(THREADS) \
	    $(PINNED) $(PNR) flow/clock_root_trial.tcl 2>&1 | tee $(D21)/root_trial/$$corner.log; \
	done
	grep -h '^root_trial' $(D21)/root_trial/slow.log $(D21)/root_trial/fast.log > $(D21)/root_trial/root_trial.rpt
