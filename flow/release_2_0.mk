# Release 2.0: the 1.1 RTL laid out anew on a smaller outline. Included by the Makefile after the flow, the
# 1.1 ECO and the 1.2 swap, whose stamp, stage scripts, patched sources and recovery stage it uses. The stage
# scripts take their 2.0 values from flow/settings_2_0.tcl; everything builds under build/release_2.0.

D20 := build/release_2.0
D20_SETTINGS := flow/settings_2_0.tcl
D20_SHIFT_SDC := constraints/shift_2_0.sdc
D20_PINS_LEF := views/release_2.0/sunshiner_srs.lef
D20_NETLIST := $(ECO_SYNTH_NETLIST)
D20_FLOORPLAN_DB := $(D20)/floorplan/$(TOP).odb
D20_PDN_DB := $(D20)/pdn/$(TOP).odb
D20_PLACE_DB := $(D20)/place/$(TOP).odb
D20_CTS_DB := $(D20)/cts/$(TOP).odb
D20_ROUTE_DB := $(D20)/route/$(TOP).odb
D20_ROUTED_DB := $(D20)/routed/$(TOP).odb
D20_RECOVER_DB := $(D20)/recover/$(TOP).odb
D20_FINAL_DB := $(D20)/final/$(TOP).odb
D20_FINAL_DEF := $(D20)/final/$(TOP).def
D20_FINAL_NETLIST := $(D20)/final/$(TOP).v
D20_FINAL_GDS := $(D20)/final/$(TOP).gds
D20_VIEWS_DIR := $(D20)/views
D20_SIGNOFF_CONFIG := signoff/sunshiner_srs_2_0.toml
D20_BACKEND_TCL := flow/corners.tcl flow/layers.tcl flow/settings.tcl $(D20_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) \
    $(D20_SHIFT_SDC) $(SDC_HELPER)
D20_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(D20_SETTINGS) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(D20_SHIFT_SDC) \
    THREADS=$(THREADS)

# Threshold recovery on the routed 2.0 database, with the port buffers kept at their threshold too. On the
# mended sources a guard of 30 ps left sign-off's setup at +23.0 ps against 2.0's goal of +25 (d20-3), and 38 ps
# put the leakage at TT 0.004 mW over 1.2's (d20-4); at 33 ps sign-off reads +33.6 ps and 2.729 mW (d20-5).
D20_SETUP_GUARD := 33

.PHONY: flow-2.0 floorplan-2.0 pdn-2.0 place-2.0 cts-2.0 route-2.0 routed-2.0 recover-2.0 final-2.0 gds-2.0 \
    views-2.0 views-2.0-commit checks-2.0 final-checks-2.0 equiv-2.0 picture-2.0 power-sources-2.0 \
    gate-2.0 early-2.0 signoff-2.0 ci-2.0 doc-pins-2.0 power-ss-2.0 leakage-2.0

flow-2.0: final-2.0

# Floorplan
floorplan-2.0: $(D20_FLOORPLAN_DB)

$(D20)/floorplan/inputs.sha: $(D20_NETLIST) FORCE
	$(call stamp,$(D20_NETLIST) flow/floorplan.tcl flow/libraries.tcl flow/settings.tcl $(D20_SETTINGS) $(D20_PINS_LEF) \
	    $(FUNC_SDC) $(SDC_HELPER) $(BUILD)/setup/inputs.sha,$(TOOL_VERSIONS))

$(D20_FLOORPLAN_DB): $(D20)/floorplan/inputs.sha $(D20_NETLIST)
	$(D20_ENV) STAGE_DIR=$(D20)/floorplan NETLIST=$(D20_NETLIST) $(PINNED) $(PNR) flow/floorplan.tcl 2>&1 \
	    | tee $(D20)/floorplan/floorplan.log

# Power grid
pdn-2.0: $(D20_PDN_DB)

$(D20)/pdn/inputs.sha: $(D20_FLOORPLAN_DB) FORCE
	$(call stamp,$(D20_FLOORPLAN_DB) flow/pdn.tcl flow/settings.tcl $(D20_SETTINGS),$(TOOL_VERSIONS))

$(D20_PDN_DB): $(D20)/pdn/inputs.sha $(D20_FLOORPLAN_DB)
	$(D20_ENV) STAGE_DIR=$(D20)/pdn FLOORPLAN_DB=$(D20_FLOORPLAN_DB) $(PINNED) $(PNR) flow/pdn.tcl 2>&1 | tee $(D20)/pdn/pdn.log

# Placement, scan stitch and spares
place-2.0: $(D20_PLACE_DB)

$(D20)/place/inputs.sha: $(D20_PDN_DB) FORCE
	$(call stamp,$(D20_PDN_DB) $(D20)/floorplan/regions.txt flow/place.tcl flow/spares.tcl flow/scan.tcl flow/gate.tcl \
	    flow/libraries.tcl flow/layers.tcl flow/settings.tcl $(D20_SETTINGS) $(FUNC_SDC) $(SDC_HELPER),$(TOOL_VERSIONS))

$(D20_PLACE_DB): $(D20)/place/inputs.sha $(D20_PDN_DB)
	$(D20_ENV) STAGE_DIR=$(D20)/place PDN_DB=$(D20_PDN_DB) REGIONS=$(D20)/floorplan/regions.txt $(PINNED) \
	    $(PNR) flow/place.tcl 2>&1 | tee $(D20)/place/place.log

# Clock tree
cts-2.0: $(D20_CTS_DB)

$(D20)/cts/inputs.sha: $(D20_PLACE_DB) FORCE
	$(call stamp,$(D20_PLACE_DB) flow/cts.tcl flow/reports.tcl $(D20_BACKEND_TCL),$(TOOL_VERSIONS) $(CTS_ARGS))

$(D20_CTS_DB): $(D20)/cts/inputs.sha $(D20_PLACE_DB)
	$(D20_ENV) STAGE_DIR=$(D20)/cts PLACE_DB=$(D20_PLACE_DB) CTS_ARGS="$(CTS_ARGS)" $(PINNED) $(PNR) flow/cts.tcl 2>&1 \
	    | tee $(D20)/cts/cts.log

# Routing
route-2.0: $(D20_ROUTE_DB)

$(D20)/route/inputs.sha: $(D20_CTS_DB) FORCE
	$(call stamp,$(D20_CTS_DB) flow/route.tcl flow/reports.tcl $(D20_BACKEND_TCL),$(TOOL_VERSIONS))

$(D20_ROUTE_DB): $(D20)/route/inputs.sha $(D20_CTS_DB)
	$(D20_ENV) STAGE_DIR=$(D20)/route CTS_DB=$(D20_CTS_DB) $(PINNED) $(PNR) flow/route.tcl 2>&1 | tee $(D20)/route/route.log

# Extraction of the routed layout, for the threshold recovery
routed-2.0: $(D20_ROUTED_DB)

$(D20)/routed/inputs.sha: $(D20_ROUTE_DB) FORCE
	$(call stamp,$(D20_ROUTE_DB) flow/final.tcl flow/reports.tcl $(D20_BACKEND_TCL),$(TOOL_VERSIONS))

$(D20_ROUTED_DB): $(D20)/routed/inputs.sha $(D20_ROUTE_DB)
	$(D20_ENV) STAGE_DIR=$(D20)/routed ROUTE_DB=$(D20_ROUTE_DB) $(PINNED) $(PNR) flow/final.tcl 2>&1 | tee $(D20)/routed/final.log

# Threshold recovery, with the clock network, lockup latches, dont_touch cells, free spares and port buffers
# left at their threshold
recover-2.0: $(D20_RECOVER_DB)

$(D20)/recover/inputs.sha: $(D20_ROUTED_DB) FORCE
	$(call stamp,$(D20_ROUTED_DB) $(D20)/routed/$(TOP)_slow.spef $(REC_TCL) $(D20_SHIFT_SDC),SETUP_GUARD=$(D20_SETUP_GUARD) $(TOOL_VERSIONS))

$(D20_RECOVER_DB): $(D20)/recover/inputs.sha $(D20_ROUTED_DB)
	$(D20_ENV) STAGE_DIR=$(D20)/recover BASE_DB=$(D20_ROUTED_DB) BASE_SPEF=$(D20)/routed/$(TOP)_slow.spef \
	    SETUP_GUARD=$(D20_SETUP_GUARD) KEEP_PORT_BUFFERS=1 BASE_RELEASE="2.0 routed" RELEASE=2.0 \
	    $(PINNED) $(PNR) recover/recover.tcl 2>&1 | tee $(D20)/recover/recover.log

# Final layout, netlist and parasitics
final-2.0: $(D20_FINAL_DB)

$(D20)/final/inputs.sha: $(D20_RECOVER_DB) FORCE
	$(call stamp,$(D20_RECOVER_DB) flow/final.tcl flow/reports.tcl $(D20_BACKEND_TCL),$(TOOL_VERSIONS))

$(D20_FINAL_DB): $(D20)/final/inputs.sha $(D20_RECOVER_DB)
	$(D20_ENV) STAGE_DIR=$(D20)/final ROUTE_DB=$(D20_RECOVER_DB) $(PINNED) $(PNR) flow/final.tcl 2>&1 | tee $(D20)/final/final.log

# GDS
gds-2.0: $(D20_FINAL_GDS)

$(D20)/final/gds_inputs.sha: $(D20_FINAL_DB) FORCE
	$(call stamp,$(D20_FINAL_DEF) scripts/gds_merge.py $(LAYER_MAP) $(LAYOUT_LEFS) $(CELL_GDS),)

$(D20_FINAL_GDS): $(D20)/final/gds_inputs.sha $(D20_FINAL_DB)
	$(PYTHON) scripts/gds_merge.py --def $(D20_FINAL_DEF) --tech $(LAYER_MAP) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --black-box 'fakeram7_.*' \
	    --top $(TOP) --output $@ 2>&1 | tee $(D20)/final/gds.log

# Hand-off views, each corner in a session of its own
views-2.0: $(D20_VIEWS_DIR)/done

$(D20_VIEWS_DIR)/inputs.sha: $(D20_FINAL_DB) FORCE
	$(call stamp,$(D20_FINAL_DB) flow/views.tcl scripts/sdc_without_drivers.py $(D20_BACKEND_TCL),$(TOOL_VERSIONS))

$(D20_VIEWS_DIR)/done: $(D20_VIEWS_DIR)/inputs.sha $(D20_FINAL_DB)
	rm -f $@
	$(PYTHON) scripts/sdc_without_drivers.py $(FUNC_SDC) $(D20_VIEWS_DIR)/views.sdc
	set -e; for view in "slow liberty lef" "fast liberty" "slow sdc"; do \
	    set -- $$view; corner=$$1; shift; \
	    sdc=$$([ "$$*" = sdc ] && echo $(FUNC_SDC) || echo $(D20_VIEWS_DIR)/views.sdc); \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(D20_VIEWS_DIR) FINAL_DIR=$(D20)/final CORNERS=$$corner VIEWS="$$*" \
	    VIEWS_SDC=$$sdc THREADS=$(THREADS) $(PINNED) $(PNR) flow/views.tcl 2>&1 | tee $(D20_VIEWS_DIR)/views_$${corner}_$$1.log; \
	done
	touch $@

D20_VIEWS_COMMITTED := views/release_2.0

views-2.0-commit: views-2.0
	@mkdir -p $(D20_VIEWS_COMMITTED)
	cp $(addprefix $(D20_VIEWS_DIR)/,$(VIEW_FILES)) $(D20_VIEWS_COMMITTED)/
	$(PYTHON) scripts/views_manifest.py --target views-2.0 --title "Hand-off views of release 2.0" \
	    $(addprefix $(D20_VIEWS_COMMITTED)/,$(VIEW_FILES)) > $(D20_VIEWS_COMMITTED)/README.rst.new
	mv $(D20_VIEWS_COMMITTED)/README.rst.new $(D20_VIEWS_COMMITTED)/README.rst

# Checks of the placement: the flow gate, threshold share, the withdrawn shape, and the floorplan with the
# west pins' bus order and the densest region at 85%
gate-2.0: $(D20_PLACE_DB)
	$(PYTHON) scripts/flow_gate.py --stage placed $(D20)/place/gate.rpt --pending signoff/pending

checks-2.0: $(D20_PLACE_DB)
	$(PYTHON) scripts/check_slvt.py $(D20_NETLIST) $(D20)/place/$(TOP).def
	$(PYTHON) scripts/check_withdrawn.py $(D20_NETLIST) $(D20)/place/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --regions $(D20)/floorplan/regions.txt \
	    --first-placement $(D20)/place/$(TOP)_global_place.def --settings $(wildcard flow/*.tcl) --west-bus-order --utilization 70 \
	    --max-region-density 85 --pending signoff/pending --pending-key floorplan_2_0 \
	    -- $(D20)/place/$(TOP).def

# Gate reports of the routed layout, with the route stage's parasitics, and of the final layout after
# recovery, which keeps the routed wires and so the route stage's rule check
.PHONY: gate-routed-2.0 gate-final-2.0

gate-routed-2.0: $(D20)/gate_routed/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage routed $< --pending signoff/pending

gate-final-2.0: $(D20)/gate_final/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage final $< --pending signoff/pending

$(D20)/gate_routed/inputs.sha: $(D20_ROUTE_DB) FORCE
	$(call stamp,$(D20_ROUTE_DB) $(D20)/route/$(TOP).spef $(D20)/route/drc.rpt \
	    $(GATE_TCL) $(D20_BACKEND_TCL),$(TOOL_VERSIONS))

$(D20)/gate_routed/gate.rpt: GATE_STAGE = routed
$(D20)/gate_routed/gate.rpt: GATE_DB = $(D20_ROUTE_DB)
$(D20)/gate_routed/gate.rpt: GATE_SPEF = $(D20)/route/$(TOP).spef
$(D20)/gate_final/gate.rpt: GATE_STAGE = final
$(D20)/gate_final/gate.rpt: GATE_DB = $(D20_FINAL_DB)
$(D20)/gate_final/gate.rpt: GATE_SPEF = $(D20)/final/$(TOP)_%.spef
$(D20)/gate_routed/gate.rpt $(D20)/gate_final/gate.rpt: GATE_DRC = $(D20)/route/drc.rpt
$(D20)/gate_routed/gate.rpt $(D20)/gate_final/gate.rpt: GATE_ENV = $(D20_ENV)

$(D20)/gate_routed/gate.rpt: $(D20)/gate_routed/inputs.sha $(D20_ROUTE_DB)
	$(layout_gate)

$(D20)/gate_final/inputs.sha: $(D20_FINAL_DB) FORCE
	$(call stamp,$(D20_FINAL_DB) $(D20)/final/$(TOP)_slow.spef $(D20)/final/$(TOP)_fast.spef $(D20)/route/drc.rpt \
	    $(GATE_TCL) $(D20_BACKEND_TCL),$(TOOL_VERSIONS))

$(D20)/gate_final/gate.rpt: $(D20)/gate_final/inputs.sha $(D20_FINAL_DB)
	$(layout_gate)

# The early sign-off checks on the placed DEF
early-2.0: $(D20_PLACE_DB)
	@mkdir -p $(SIGNOFF_OUT)/release_2.0
	signoff run $(D20_SIGNOFF_CONFIG) --early $(D20)/place/$(TOP).def --out $(SIGNOFF_OUT)/release_2.0/early \
	    | tee $(SIGNOFF_OUT)/release_2.0/early.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' $(SIGNOFF_OUT)/release_2.0/early.log

# The project's checks on the final layout: threshold share, the withdrawn shape, the power sources, the 24
# chains and their shift, and the four-state reset on the 2.0 netlist
final-checks-2.0: $(D20_FINAL_GDS)
	$(PYTHON) scripts/check_slvt.py $(D20_FINAL_NETLIST) $(D20_FINAL_DEF)
	$(PYTHON) scripts/check_withdrawn.py $(D20_FINAL_NETLIST) $(D20_FINAL_DEF) $(D20_FINAL_GDS)
	$(PYTHON) scripts/power_sources.py $(D20_FINAL_DEF) $(D20)/final/power_sources.toml
	cmp signoff/power_sources_2_0.toml $(D20)/final/power_sources.toml
	$(MAKE) --no-print-directory scan-check scan-shift xprop-netlist SCAN_REPORT=$(D20)/place/scan_chains.txt \
	    SCAN_DEF=$(D20_FINAL_DEF) SCAN_NETLIST=$(D20_FINAL_NETLIST) SCAN_BUILD=$(D20)/scan_checks

power-sources-2.0: $(D20_FINAL_DB)
	$(PYTHON) scripts/power_sources.py $(D20_FINAL_DEF) signoff/power_sources_2_0.toml

# Equivalence of the final 2.0 netlist with the patched RTL
equiv-2.0: EQUIV_HINTS = $(ECO_DIR)/synth/stages
equiv-2.0: $(D20_FINAL_DB) $(ECO_SYNTH_NETLIST)
	$(EQUIV_JOB) --netlist $(D20_FINAL_NETLIST) --work $(D20)/equiv -- $(ECO_EQUIV_RTL)

# Layout pictures
picture-2.0: $(D20)/pictures/placed.png $(D20)/pictures/routed.png

$(D20)/pictures/placed.png: $(D20_PLACE_DB) scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(D20)/place/$(TOP).def $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --top $(TOP) --output $@

$(D20)/pictures/routed.png: $(D20_FINAL_DB) scripts/layout_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/layout_picture.py --def $(D20_FINAL_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --top $(TOP) --wires --output $@

# Sign-off's power check at SS (-D power_corner=SS), whose instance table gives the standard cells' leakage there
power-ss-2.0: $(D20_FINAL_GDS)
	@mkdir -p $(SIGNOFF_OUT)/release_2.0
	signoff run $(D20_SIGNOFF_CONFIG) --only power -D power_corner=SS --out $(SIGNOFF_OUT)/release_2.0/power_ss

# The leakage target: the standard cells' leakage at SS not above 1.2's (recover/leakage_1_2.json), reported at
# TT too from the whole run's table (D20_POWER_TT, by default make signoff-2.0's)
D20_POWER_TT ?= $(SIGNOFF_OUT)/release_2.0/full/power/instances.tsv

leakage-2.0:
	$(PYTHON) scripts/check_leakage.py check --baseline recover/leakage_1_2.json --max-ratio 1.00 \
	    --ss $(SIGNOFF_OUT)/release_2.0/power_ss/power/instances.tsv --tt $(D20_POWER_TT) \
	    | tee $(SIGNOFF_OUT)/release_2.0/leakage.rpt

# Sign-off of 2.0: the patched RTL's synthesis, the layout, its checks and views, then the whole sign-off run
# of its own configuration beside sign-off's power check at SS, then the leakage target. SIGNOFF_FLAGS=--release
# makes it the release run.
signoff-2.0: eco-synth checks-2.0 final-checks-2.0 views-2.0 picture-2.0
	@mkdir -p $(SIGNOFF_OUT)/release_2.0
	$(MAKE) --no-print-directory power-ss-2.0 > $(SIGNOFF_OUT)/release_2.0/power_ss.make.log 2>&1 & power=$$!; \
	status=0; signoff run $(D20_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_2.0/full \
	    > $(SIGNOFF_OUT)/release_2.0/full.log 2>&1 || status=$$?; \
	power_status=0; wait $$power || power_status=$$?; \
	cat $(SIGNOFF_OUT)/release_2.0/full.log $(SIGNOFF_OUT)/release_2.0/power_ss.make.log; \
	[ $$status = 0 ] && [ $$power_status = 0 ]
	$(MAKE) --no-print-directory leakage-2.0

# Continuous integration: the 2.0 flow at full size through routing, recovery and the final netlist, its gate,
# floorplan checks and early sign-off checks on the placement, the gates of the routed and final layouts, the
# final netlist's equivalence with the patched RTL, then the chains in the final DEF. The equivalence is a
# prerequisite rather than a second make, so that no two makes rewrite the same input stamp at once under make -j.
ci-2.0: gate-2.0 checks-2.0 early-2.0 gate-routed-2.0 gate-final-2.0 equiv-2.0
	$(MAKE) --no-print-directory scan-check SCAN_REPORT=$(D20)/place/scan_chains.txt SCAN_DEF=$(D20_FINAL_DEF)

# Pin tables of the integration notes for 2.0, from the final DEF; LAYOUT names its run
doc-pins-2.0: $(D20_FINAL_DB)
	$(PYTHON) scripts/pin_table.py $(D20_FINAL_DEF) $(LAYOUT) doc/pins_2_0.rst
