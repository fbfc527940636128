# Release 3.0: the 1.1 function with both stores rebanked onto the 256x32 shape, laid out on an outline of its
# own. Included by the Makefile after 2.1, whose stage scripts, patched sources and recovery stage it uses. The 3.0
# RTL is 1.1's with the patches in rebank/; the platform copy of 3.0 also lacks the 128x64 shape, the stage
# scripts take 3.0's settings from flow/settings_3_0.tcl, and everything builds under build/release_3.0.

D30 := build/release_3.0
D30_PLATFORM := $(D30)/platform/asap7
D30_WITHDRAWN := fakeram7_128x64
D30_SETTINGS := flow/settings_3_0.tcl
D30_PINS_LEF := views/release_3.0/sunshiner_srs.lef
D30_FUNC_SDC := constraints/func.sdc
D30_SHIFT_SDC := constraints/shift_2_0.sdc
D30_SRC := $(D30)/src
D30_PATCHES := $(sort $(wildcard rebank/*.patch))
D30_RTL := $(addprefix $(D30_SRC)/,$(filter-out rtl/sram_128x64.sv,$(RTL_FILES)))
D30_EQUIV_RTL = $(filter %_pkg.sv,$(D30_RTL)) $(filter-out %_pkg.sv,$(D30_RTL))
D30_NETLIST := $(D30)/synth/$(TOP).v
D30_FLOORPLAN_DB := $(D30)/floorplan/$(TOP).odb
D30_PDN_DB := $(D30)/pdn/$(TOP).odb
D30_PLACE_DB := $(D30)/place/$(TOP).odb
D30_CTS_DB := $(D30)/cts/$(TOP).odb
D30_ROUTE_DB := $(D30)/route/$(TOP).odb
D30_ROUTED_DB := $(D30)/routed/$(TOP).odb
D30_RECOVER_DB := $(D30)/recover/$(TOP).odb
D30_FINAL_DB := $(D30)/final/$(TOP).odb
D30_FINAL_DEF := $(D30)/final/$(TOP).def
D30_FINAL_NETLIST := $(D30)/final/$(TOP).v
D30_FINAL_GDS := $(D30)/final/$(TOP).gds
D30_VIEWS_DIR := $(D30)/views
D30_SIGNOFF_CONFIG := signoff/sunshiner_srs_3_0.toml
D30_LAYOUT_LEFS := $(addprefix $(D30_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram7_256x32.lef)
D30_CELL_GDS := $(addprefix $(D30_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
    asap7sc7p5t_28_R_220121a.gds)
D30_LAYER_MAP := $(D30_PLATFORM)/KLayout/asap7.lyt
D30_BACKEND_TCL := flow/corners.tcl flow/layers.tcl flow/settings.tcl $(D30_SETTINGS) $(D30_FUNC_SDC) \
    $(D30_SHIFT_SDC) $(SHIFT_SDC) $(SDC_HELPER)
D30_ENV = PLATFORM_DIR=$(D30_PLATFORM) SETTINGS=$(D30_SETTINGS) SDC_FILE=$(D30_FUNC_SDC) \
    SHIFT_SDC_FILE=$(D30_SHIFT_SDC) THREADS=$(THREADS)
D30_WITHDRAWN_CHECK := $(PYTHON) scripts/check_withdrawn.py --shape fakeram_256x64 --shape fakeram7_128x64

# Threshold recovery on the routed 3.0 database. The final setup must stay at +25 ps or more in sign-off,
# which read the earlier layouts within 5 ps of the flow.
D30_SETUP_GUARD := 30

.PHONY: flow-3.0 setup-3.0 src-3.0 synth-3.0 floorplan-3.0 pdn-3.0 place-3.0 cts-3.0 route-3.0 routed-3.0 \
    recover-3.0 final-3.0 gds-3.0 views-3.0 views-3.0-commit checks-3.0 final-checks-3.0 equiv-3.0 picture-3.0 \
    gate-3.0 early-3.0 signoff-3.0 ci-3.0 ci-3.0-checks doc-3.0 power-sources-3.0 ir-trial-3.0 rebank-selftest \
    macro-map-3.0 handoff-3.0

flow-3.0: final-3.0

# Platform copy without the 128x64 shape as well as the 256x64
setup-3.0: $(D30)/setup/done

$(D30)/setup/inputs.sha: FORCE
	$(call stamp,flow/setup.sh,$(FLOW_HOME) $(D30_WITHDRAWN))

$(D30)/setup/done: $(D30)/setup/inputs.sha
	flow/setup.sh $(D30_PLATFORM) $(D30_WITHDRAWN) | tee $(D30)/setup/setup.log
	touch $@

# 3.0 sources: the patched 1.1 copy with the rebank's patches
src-3.0: $(D30_SRC)/done

$(D30)/src_inputs.sha: $(ECO_SRC)/done FORCE
	$(call stamp,$(ECO_DIR)/src_inputs.sha $(D30_PATCHES),)

$(D30_SRC)/done: $(D30)/src_inputs.sha $(ECO_SRC)/done
	rm -rf $(D30_SRC)
	mkdir -p $(D30_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPY)) $(D30_SRC)/
	for patch in $(D30_PATCHES); do patch -d $(D30_SRC) -p1 --batch --forward < $$patch; done
	touch $@

# Synthesis at 952 ps
synth-3.0: $(D30_NETLIST)

$(D30)/synth/inputs.sha: $(D30_SRC)/done $(D30)/setup/done FORCE
	$(call stamp,$(D30_RTL) $(SYNTH_SCRIPT) $(D30_FUNC_SDC) $(SDC_HELPER) $(D30)/setup/inputs.sha,LANES=$(LANES) $(TOOL_VERSIONS))

$(D30_NETLIST): $(D30)/synth/inputs.sha
	PLATFORM_DIR=$(D30_PLATFORM) SYNTH_DIR=$(D30)/synth LANES=$(LANES) THREADS=$(THREADS) \
	RTL_FILES="$(D30_RTL)" SDC_FILE=$(D30_FUNC_SDC) $(SYNTH) 2>&1 | tee $(D30)/synth/synth.log

# Floorplan: outline, macros, pins and regions of 3.0
floorplan-3.0: $(D30_FLOORPLAN_DB)

$(D30)/floorplan/inputs.sha: $(D30_NETLIST) FORCE
	$(call stamp,$(D30_NETLIST) flow/floorplan.tcl flow/macros_3_0.tcl flow/libraries.tcl flow/settings.tcl \
	    $(D30_SETTINGS) $(D30_PINS_LEF) $(D30_FUNC_SDC) $(SDC_HELPER) $(D30)/setup/inputs.sha,$(TOOL_VERSIONS))

$(D30_FLOORPLAN_DB): $(D30)/floorplan/inputs.sha $(D30_NETLIST)
	$(D30_ENV) STAGE_DIR=$(D30)/floorplan NETLIST=$(D30_NETLIST) $(PINNED) $(PNR) flow/floorplan.tcl 2>&1 \
	    | tee $(D30)/floorplan/floorplan.log

# Power grid
pdn-3.0: $(D30_PDN_DB)

$(D30)/pdn/inputs.sha: $(D30_FLOORPLAN_DB) FORCE
	$(call stamp,$(D30_FLOORPLAN_DB) flow/pdn.tcl flow/settings.tcl $(D30_SETTINGS),$(TOOL_VERSIONS))

$(D30_PDN_DB): $(D30)/pdn/inputs.sha $(D30_FLOORPLAN_DB)
	$(D30_ENV) STAGE_DIR=$(D30)/pdn FLOORPLAN_DB=$(D30_FLOORPLAN_DB) $(PINNED) $(PNR) flow/pdn.tcl 2>&1 | tee $(D30)/pdn/pdn.log

# Placement, scan stitch and spares
place-3.0: $(D30_PLACE_DB)

$(D30)/place/inputs.sha: $(D30_PDN_DB) FORCE
	$(call stamp,$(D30_PDN_DB) $(D30)/floorplan/regions.txt flow/place.tcl flow/spares.tcl flow/scan.tcl flow/gate.tcl \
	    flow/libraries.tcl flow/layers.tcl flow/settings.tcl $(D30_SETTINGS) $(D30_FUNC_SDC) $(SDC_HELPER),$(TOOL_VERSIONS))

$(D30_PLACE_DB): $(D30)/place/inputs.sha $(D30_PDN_DB)
	$(D30_ENV) STAGE_DIR=$(D30)/place PDN_DB=$(D30_PDN_DB) REGIONS=$(D30)/floorplan/regions.txt $(PINNED) \
	    $(PNR) flow/place.tcl 2>&1 | tee $(D30)/place/place.log

# Clock tree
cts-3.0: $(D30_CTS_DB)

$(D30)/cts/inputs.sha: $(D30_PLACE_DB) FORCE
	$(call stamp,$(D30_PLACE_DB) flow/cts.tcl flow/reports.tcl $(D30_BACKEND_TCL),$(TOOL_VERSIONS) $(CTS_ARGS))

$(D30_CTS_DB): $(D30)/cts/inputs.sha $(D30_PLACE_DB)
	$(D30_ENV) STAGE_DIR=$(D30)/cts PLACE_DB=$(D30_PLACE_DB) CTS_ARGS="$(CTS_ARGS)" $(PINNED) $(PNR) flow/cts.tcl 2>&1 \
	    | tee $(D30)/cts/cts.log

# Routing
route-3.0: $(D30_ROUTE_DB)

$(D30)/route/inputs.sha: $(D30_CTS_DB) FORCE
	$(call stamp,$(D30_CTS_DB) flow/route.tcl flow/reports.tcl $(D30_BACKEND_TCL),$(TOOL_VERSIONS))

$(D30_ROUTE_DB): $(D30)/route/inputs.sha $(D30_CTS_DB)
	$(D30_ENV) STAGE_DIR=$(D30)/route CTS_DB=$(D30_CTS_DB) $(PINNED) $(PNR) flow/route.tcl 2>&1 | tee $(D30)/route/route.log

# Extraction of the routed layout, for the threshold recovery
routed-3.0: $(D30_ROUTED_DB)

$(D30)/routed/inputs.sha: $(D30_ROUTE_DB) FORCE
	$(call stamp,$(D30_ROUTE_DB) flow/final.tcl flow/reports.tcl $(D30_BACKEND_TCL),$(TOOL_VERSIONS))

$(D30_ROUTED_DB): $(D30)/routed/inputs.sha $(D30_ROUTE_DB)
	$(D30_ENV) STAGE_DIR=$(D30)/routed ROUTE_DB=$(D30_ROUTE_DB) $(PINNED) $(PNR) flow/final.tcl 2>&1 | tee $(D30)/routed/final.log

# Threshold recovery down to the guard, with the clock network, lockup latches, dont_touch cells, free spares
# and port buffers left at their threshold
recover-3.0: $(D30_RECOVER_DB)

$(D30)/recover/inputs.sha: $(D30_ROUTED_DB) FORCE
	$(call stamp,$(D30_ROUTED_DB) $(D30)/routed/$(TOP)_slow.spef $(REC_TCL) $(D30_FUNC_SDC) $(D30_SHIFT_SDC),SETUP_GUARD=$(D30_SETUP_GUARD) KEEP_TEST_MODE_CONE=1 $(TOOL_VERSIONS))

$(D30_RECOVER_DB): $(D30)/recover/inputs.sha $(D30_ROUTED_DB)
	$(D30_ENV) STAGE_DIR=$(D30)/recover BASE_DB=$(D30_ROUTED_DB) BASE_SPEF=$(D30)/routed/$(TOP)_slow.spef \
	    SETUP_GUARD=$(D30_SETUP_GUARD) KEEP_PORT_BUFFERS=1 KEEP_TEST_MODE_CONE=1 BASE_RELEASE="3.0 routed" RELEASE=3.0 \
	    $(PINNED) $(PNR) recover/recover.tcl 2>&1 | tee $(D30)/recover/recover.log

# Final layout, netlist and parasitics
final-3.0: $(D30_FINAL_DB)

$(D30)/final/inputs.sha: $(D30_RECOVER_DB) FORCE
	$(call stamp,$(D30_RECOVER_DB) flow/final.tcl flow/reports.tcl $(D30_BACKEND_TCL),$(TOOL_VERSIONS))

$(D30_FINAL_DB): $(D30)/final/inputs.sha $(D30_RECOVER_DB)
	$(D30_ENV) STAGE_DIR=$(D30)/final ROUTE_DB=$(D30_RECOVER_DB) $(PINNED) $(PNR) flow/final.tcl 2>&1 | tee $(D30)/final/final.log

# GDS
gds-3.0: $(D30_FINAL_GDS)

$(D30)/final/gds_inputs.sha: $(D30_FINAL_DB) FORCE
	$(call stamp,$(D30_FINAL_DEF) scripts/gds_merge.py $(D30_LAYER_MAP) $(D30_LAYOUT_LEFS) $(D30_CELL_GDS),)

$(D30_FINAL_GDS): $(D30)/final/gds_inputs.sha $(D30_FINAL_DB)
	$(PYTHON) scripts/gds_merge.py --def $(D30_FINAL_DEF) --tech $(D30_LAYER_MAP) \
	    $(addprefix --lef ,$(D30_LAYOUT_LEFS)) $(addprefix --gds ,$(D30_CELL_GDS)) --black-box 'fakeram7_.*' \
	    --top $(TOP) --output $@ 2>&1 | tee $(D30)/final/gds.log

# Hand-off views, each corner in a session of its own, in functional mode and then in scan shift mode, where
# scan_in, scan_en and scan_out are timed. views.tcl names its files and library after the block and corner only,
# so the shift sessions write into a folder of their own and make renames their views and libraries. That folder
# also holds a copy of D30_SHIFT_SDC, which sources the copy of SHIFT_SDC without driver lines beside it.
D30_SHIFT_VIEWS_DIR := $(D30_VIEWS_DIR)/shift

views-3.0: $(D30_VIEWS_DIR)/done

$(D30_VIEWS_DIR)/inputs.sha: $(D30_FINAL_DB) FORCE
	$(call stamp,$(D30_FINAL_DB) flow/views.tcl scripts/sdc_without_drivers.py $(D30_BACKEND_TCL),$(TOOL_VERSIONS))

$(D30_VIEWS_DIR)/done: $(D30_VIEWS_DIR)/inputs.sha $(D30_FINAL_DB)
	rm -f $@
	$(PYTHON) scripts/sdc_without_drivers.py $(D30_FUNC_SDC) $(D30_VIEWS_DIR)/views.sdc
	set -e; for view in "slow liberty lef" "fast liberty" "slow sdc"; do \
	    set -- $$view; corner=$$1; shift; \
	    sdc=$$([ "$$*" = sdc ] && echo $(D30_FUNC_SDC) || echo $(D30_VIEWS_DIR)/views.sdc); \
	    PLATFORM_DIR=$(D30_PLATFORM) STAGE_DIR=$(D30_VIEWS_DIR) FINAL_DIR=$(D30)/final CORNERS=$$corner VIEWS="$$*" \
	    VIEWS_SDC=$$sdc THREADS=$(THREADS) $(PINNED) $(PNR) flow/views.tcl 2>&1 | tee $(D30_VIEWS_DIR)/views_$${corner}_$$1.log; \
	done
	rm -rf $(D30_SHIFT_VIEWS_DIR)
	mkdir -p $(D30_SHIFT_VIEWS_DIR)
	$(PYTHON) scripts/sdc_without_drivers.py $(SHIFT_SDC) $(D30_SHIFT_VIEWS_DIR)/$(notdir $(SHIFT_SDC))
	cp $(D30_SHIFT_SDC) $(D30_SHIFT_VIEWS_DIR)/
	set -e; for view in "slow liberty" "fast liberty" "slow sdc"; do \
	    set -- $$view; corner=$$1; shift; \
	    sdc=$$([ "$$*" = sdc ] && echo $(D30_SHIFT_SDC) || echo $(D30_SHIFT_VIEWS_DIR)/$(notdir $(D30_SHIFT_SDC))); \
	    PLATFORM_DIR=$(D30_PLATFORM) STAGE_DIR=$(D30_SHIFT_VIEWS_DIR) FINAL_DIR=$(D30)/final CORNERS=$$corner VIEWS="$$*" \
	    VIEWS_SDC=$$sdc THREADS=$(THREADS) $(PINNED) $(PNR) flow/views.tcl 2>&1 \
	    | tee $(D30_VIEWS_DIR)/views_shift_$${corner}_$$1.log; \
	done
	set -e; for corner in slow fast; do \
	    sed 's/^library ($(TOP)_'$$corner') {$$/library ($(TOP)_shift_'$$corner') {/' \
	        $(D30_SHIFT_VIEWS_DIR)/$(TOP)_$$corner.lib > $(D30_VIEWS_DIR)/$(TOP)_shift_$$corner.lib; \
	    grep -q '^library ($(TOP)_shift_'$$corner') {$$' $(D30_VIEWS_DIR)/$(TOP)_shift_$$corner.lib; \
	done
	cp $(D30_SHIFT_VIEWS_DIR)/$(TOP).sdc $(D30_VIEWS_DIR)/$(TOP)_shift.sdc
	cp $(D30_FINAL_NETLIST) $(D30)/final/$(TOP)_slow.spef $(D30)/final/$(TOP)_fast.spef $(D30_VIEWS_DIR)/
	touch $@

# The whole hand-off in one folder: the views, the netlist and SPEF, and the GDS
handoff-3.0: $(D30_VIEWS_DIR)/done $(D30_FINAL_GDS)
	cp $(D30_FINAL_GDS) $(D30_VIEWS_DIR)/
	cd $(D30_VIEWS_DIR) && sha256sum $(TOP).gds $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).v $(TOP)_slow.spef \
	    $(TOP)_fast.spef $(TOP).sdc $(TOP)_shift_slow.lib $(TOP)_shift_fast.lib $(TOP)_shift.sdc > sha256.txt

D30_VIEWS_COMMITTED := views/release_3.0
D30_VIEW_FILES = $(VIEW_FILES) $(TOP)_shift_slow.lib $(TOP)_shift_fast.lib $(TOP)_shift.sdc

views-3.0-commit: views-3.0
	@mkdir -p $(D30_VIEWS_COMMITTED)
	cp $(addprefix $(D30_VIEWS_DIR)/,$(D30_VIEW_FILES)) $(D30_VIEWS_COMMITTED)/
	$(PYTHON) scripts/views_manifest.py --target views-3.0 --title "Hand-off views of release 3.0" \
	    $(addprefix $(D30_VIEWS_COMMITTED)/,$(D30_VIEW_FILES)) > $(D30_VIEWS_COMMITTED)/README.rst.new
	mv $(D30_VIEWS_COMMITTED)/README.rst.new $(D30_VIEWS_COMMITTED)/README.rst

# Checks of the placement: the flow gate, threshold share, the withdrawn shapes, and the floorplan with the
# west pins' bus order, the row density that sized the outline, and the densest region at 85%
D30_ROW_DENSITY := 74

gate-3.0: $(D30_PLACE_DB)
	$(PYTHON) scripts/flow_gate.py --stage placed $(D30)/place/gate.rpt --pending signoff/pending

checks-3.0: $(D30_PLACE_DB)
	$(PYTHON) scripts/check_slvt.py $(D30_NETLIST) $(D30)/place/$(TOP).def
	$(D30_WITHDRAWN_CHECK) $(D30_NETLIST) $(D30)/place/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --lef-dir $(D30_PLATFORM)/lef --regions $(D30)/floorplan/regions.txt \
	    --first-placement $(D30)/place/$(TOP)_global_place.def --settings $(wildcard flow/*.tcl) --west-bus-order \
	    --row-density $(D30_ROW_DENSITY) --max-region-density 85 --pending signoff/pending --pending-key floorplan_3_0 \
	    -- $(D30)/place/$(TOP).def

# Gate reports of the routed layout, with the route stage's parasitics, and of the final layout after
# recovery, which keeps the routed wires and so the route stage's rule check
.PHONY: gate-routed-3.0 gate-final-3.0

gate-routed-3.0: $(D30)/gate_routed/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage routed $< --pending signoff/pending

gate-final-3.0: $(D30)/gate_final/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage final $< --pending signoff/pending

$(D30)/gate_routed/inputs.sha: $(D30_ROUTE_DB) FORCE
	$(call stamp,$(D30_ROUTE_DB) $(D30)/route/$(TOP).spef $(D30)/route/drc.rpt \
	    $(GATE_TCL) $(D30_BACKEND_TCL),$(TOOL_VERSIONS))

$(D30)/gate_routed/gate.rpt: GATE_STAGE = routed
$(D30)/gate_routed/gate.rpt: GATE_DB = $(D30_ROUTE_DB)
$(D30)/gate_routed/gate.rpt: GATE_SPEF = $(D30)/route/$(TOP).spef
$(D30)/gate_final/gate.rpt: GATE_STAGE = final
$(D30)/gate_final/gate.rpt: GATE_DB = $(D30_FINAL_DB)
$(D30)/gate_final/gate.rpt: GATE_SPEF = $(D30)/final/$(TOP)_%.spef
$(D30)/gate_routed/gate.rpt $(D30)/gate_final/gate.rpt: GATE_DRC = $(D30)/route/drc.rpt
$(D30)/gate_routed/gate.rpt $(D30)/gate_final/gate.rpt: GATE_ENV = $(D30_ENV)

$(D30)/gate_routed/gate.rpt: $(D30)/gate_routed/inputs.sha $(D30_ROUTE_DB)
	$(layout_gate)

$(D30)/gate_final/inputs.sha: $(D30_FINAL_DB) FORCE
	$(call stamp,$(D30_FINAL_DB) $(D30)/final/$(TOP)_slow.spef $(D30)/final/$(TOP)_fast.spef $(D30)/route/drc.rpt \
	    $(GATE_TCL) $(D30_BACKEND_TCL),$(TOOL_VERSIONS))

$(D30)/gate_final/gate.rpt: $(D30)/gate_final/inputs.sha $(D30_FINAL_DB)
	$(layout_gate)

# The early sign-off checks on the placed DEF
early-3.0: $(D30_PLACE_DB)
	@mkdir -p $(SIGNOFF_OUT)/release_3.0
	signoff run $(D30_SIGNOFF_CONFIG) --early $(D30)/place/$(TOP).def --out $(SIGNOFF_OUT)/release_3.0/early \
	    | tee $(SIGNOFF_OUT)/release_3.0/early.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' $(SIGNOFF_OUT)/release_3.0/early.log

# Equivalence of the final 3.0 netlist with the 3.0 RTL
equiv-3.0: EQUIV_HINTS = $(D30)/synth/stages
equiv-3.0: PLATFORM_DIR = $(D30_PLATFORM)
equiv-3.0: EQUIV_MACROS = fakeram7_256x32
equiv-3.0: $(D30_FINAL_DB) $(D30_NETLIST)
	$(EQUIV_JOB) --netlist $(D30_FINAL_NETLIST) --work $(D30)/equiv -- $(D30_EQUIV_RTL)

# Layout pictures
picture-3.0: $(D30)/pictures/placed.png $(D30)/pictures/routed.png

$(D30)/pictures/placed.png: $(D30_PLACE_DB) scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(D30)/place/$(TOP).def $(addprefix --lef ,$(D30_LAYOUT_LEFS)) \
	    --top $(TOP) --output $@

$(D30)/pictures/routed.png: $(D30_FINAL_DB) scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(D30_FINAL_DEF) $(addprefix --lef ,$(D30_LAYOUT_LEFS)) \
	    --top $(TOP) --wires --output $@

# Timing records before detailed routing: the placement with ideal clocks, the clock tree with hold repaired,
# and the global routes after their repair, each mode and corner in a session of its own
D30_RECORD_SESSIONS := "func slow setup hold" "func fast hold" "shift slow setup hold" "shift fast hold"
D30_RECORD_STAGES := place cts global_route

.PHONY: record-3.0 $(addprefix record-3.0-,$(D30_RECORD_STAGES))

record-3.0: $(addprefix record-3.0-,$(D30_RECORD_STAGES))
record-3.0-place: $(D30)/record/place/summary.rst
record-3.0-cts: $(D30)/record/cts/summary.rst
record-3.0-global_route: $(D30)/record/global_route/summary.rst

$(D30)/record/place/done: STAGE_DB = $(D30_PLACE_DB)
$(D30)/record/place/done: STAGE_VARIABLES = PARASITICS=placement CLOCK_TREE_BUILT=0
$(D30)/record/place/done: $(D30_PLACE_DB)
$(D30)/record/cts/done: STAGE_DB = $(D30_CTS_DB)
$(D30)/record/cts/done: STAGE_VARIABLES = PARASITICS=placement CLOCK_TREE_BUILT=1
$(D30)/record/cts/done: $(D30_CTS_DB)
$(D30)/record/global_route/done: STAGE_DB = $(D30)/route/$(TOP)_global_route.odb
$(D30)/record/global_route/done: STAGE_VARIABLES = PARASITICS=global_route CLOCK_TREE_BUILT=1
$(D30)/record/global_route/done: $(D30_ROUTE_DB)

$(D30)/record/%/done: flow/stage_record.tcl flow/corners.tcl flow/layers.tcl $(D30_FUNC_SDC) $(D30_SHIFT_SDC)
	@mkdir -p $(dir $@)
	rm -f $@
	set -e; for session in $(D30_RECORD_SESSIONS); do \
	    set -- $$session; mode=$$1; corner=$$2; shift 2; \
	    sdc=$$([ $$mode = func ] && echo $(D30_FUNC_SDC) || echo $(D30_SHIFT_SDC)); \
	    PLATFORM_DIR=$(D30_PLATFORM) STAGE_DIR=$(dir $@) STAGE_DB=$(STAGE_DB) $(STAGE_VARIABLES) CORNERS=$$corner \
	    MODE=$$mode CHECKS="$$*" SDC_FILE=$$sdc STORE_STAGES=1 THREADS=$(THREADS) $(PINNED) $(PNR) \
	    flow/stage_record.tcl 2>&1 | tee $(dir $@)$${mode}_$$corner.log; \
	done
	touch $@

$(D30)/record/%/summary.rst: $(D30)/record/%/done scripts/stage_record.py
	$(PYTHON) scripts/stage_record.py --output $@ $(addprefix $(dir $@),func_slow.rpt func_fast.rpt shift_slow.rpt shift_fast.rpt)

# The project's checks on the final layout: threshold share, the withdrawn shapes, the bump sources, the macro
# map, the 24 chains and their shift, and the four-state reset on the 3.0 netlist
D30_MACRO_MAP := doc/macro_map_3_0.rst

final-checks-3.0: $(D30_FINAL_GDS)
	$(PYTHON) scripts/check_slvt.py $(D30_FINAL_NETLIST) $(D30_FINAL_DEF)
	$(D30_WITHDRAWN_CHECK) $(D30_FINAL_NETLIST) $(D30_FINAL_DEF) $(D30_FINAL_GDS)
	$(PYTHON) scripts/power_sources.py $(D30_FINAL_DEF) $(D30)/final/power_sources.toml
	cmp signoff/power_sources_3_0.toml $(D30)/final/power_sources.toml
	$(PYTHON) scripts/macro_map.py check --netlist $(D30_FINAL_NETLIST) --def $(D30_FINAL_DEF) $(D30_MACRO_MAP)
	$(MAKE) --no-print-directory scan-check scan-shift xprop-netlist SCAN_REPORT=$(D30)/place/scan_chains.txt \
	    SCAN_DEF=$(D30_FINAL_DEF) SCAN_NETLIST=$(D30_FINAL_NETLIST) SCAN_BUILD=$(D30)/scan_checks

# Generated hand-off tables of 3.0, from the final DEF; LAYOUT names its run
power-sources-3.0: $(D30_FINAL_DB)
	$(PYTHON) scripts/power_sources.py $(D30_FINAL_DEF) signoff/power_sources_3_0.toml

macro-map-3.0: $(D30_FINAL_DB)
	$(PYTHON) scripts/macro_map.py write --netlist $(D30_FINAL_NETLIST) --def $(D30_FINAL_DEF) --run $(LAYOUT) \
	    $(D30_MACRO_MAP)

doc-3.0: $(D30_FINAL_DB) macro-map-3.0
	$(PYTHON) scripts/pin_table.py $(D30_FINAL_DEF) $(LAYOUT) doc/pins_3_0.rst

# Sign-off's power and static drop on a routed trial, before its outline is fixed: the 3.0 configuration itself
# with the routed layout before recovery (the power check extracts routed wires, so a placed DEF can't serve)
ir-trial-3.0: $(D30_ROUTE_DB)
	@mkdir -p $(SIGNOFF_OUT)/release_3.0
	signoff run $(D30_SIGNOFF_CONFIG) --only power,ir -D layout=route \
	    --out $(SIGNOFF_OUT)/release_3.0/ir_trial | tee $(SIGNOFF_OUT)/release_3.0/ir_trial.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' -e '^SIGNOFF OPEN' $(SIGNOFF_OUT)/release_3.0/ir_trial.log

# The rebank's own checks must fail on their bad inputs
rebank-selftest: $(BUILD)/setup/done
	@mkdir -p $(D30)/selftest
	! $(D30_WITHDRAWN_CHECK) tests/cases/withdrawn_128x64.v | tee $(D30)/selftest/withdrawn.log
	grep -q "^FAIL tests/cases/withdrawn_128x64.v: fakeram7_128x64 found" $(D30)/selftest/withdrawn.log
	! $(D30_WITHDRAWN_CHECK) tests/cases/withdrawn_128x64.def
	$(PYTHON) tests/cases/withdrawn_gds.py $(D30)/selftest/withdrawn_128x64.gds fakeram7_128x64
	! $(D30_WITHDRAWN_CHECK) $(D30)/selftest/withdrawn_128x64.gds
	! $(PYTHON) scripts/macro_map.py check --netlist tests/cases/macro_map/netlist.v --def tests/cases/macro_map/layout.def \
	    tests/cases/macro_map/moved.rst | tee $(D30)/selftest/macro_map.log
	grep -q "^FAIL u_chan_store.g_macro\[5\].u_sram.u_macro:" $(D30)/selftest/macro_map.log
	$(PYTHON) scripts/macro_map.py check --netlist tests/cases/macro_map/netlist.v --def tests/cases/macro_map/layout.def \
	    tests/cases/macro_map/good.rst
	! $(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --regions tests/cases/floorplan_regions.txt \
	    --first-placement tests/cases/floorplan_bad.def --settings tests/cases/layers_bad.tcl --row-density 74 \
	    -- tests/cases/floorplan_bad.def | tee $(D30)/selftest/floorplan.log
	grep -q "^FAIL utilization: .* row density of 74" $(D30)/selftest/floorplan.log

# Sign-off of 3.0: the 3.0 synthesis, the layout, its checks and views, then the whole sign-off run of its own
# configuration. The run's log is printed whatever its status, which the recipe then returns.
# SIGNOFF_FLAGS=--release makes it the release run.
signoff-3.0: checks-3.0 final-checks-3.0 views-3.0 picture-3.0
	@mkdir -p $(SIGNOFF_OUT)/release_3.0
	status=0; signoff run $(D30_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_3.0/full \
	    > $(SIGNOFF_OUT)/release_3.0/full.log 2>&1 || status=$$?; \
	cat $(SIGNOFF_OUT)/release_3.0/full.log; exit $$status

# Release 3.0's sources through sign-off's lock, design and bench checks
ci-3.0-checks: src-3.0
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(D30_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-3.0 | tee $(SIGNOFF_OUT)/ci-3.0.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' $(SIGNOFF_OUT)/ci-3.0.log

# Continuous integration: the 3.0 flow at full size through routing, recovery and the final netlist, its gate,
# floorplan checks and early sign-off checks on the placement, the gates of the routed and final layouts, the
# final netlist's equivalence with the 3.0 RTL, then the chains in the final DEF
ci-3.0: gate-3.0 checks-3.0 early-3.0 gate-routed-3.0 gate-final-3.0 equiv-3.0
	$(MAKE) --no-print-directory scan-check SCAN_REPORT=$(D30)/place/scan_chains.txt SCAN_DEF=$(D30_FINAL_DEF)
