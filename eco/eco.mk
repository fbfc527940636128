# Release 1.1: the RANK_LIMIT change as a metal-only ECO on the 1.0 routed database. Included by the Makefile,
# whose stamp, tool variables and 1.0 targets it uses. The 1.0 sources stay as they are; the patches in eco/
# are applied to a copy under build/eco/src.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := rtl model tb tests scripts tools flow constraints eco Makefile design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(TOP).v
ECO_ROUTE_DB := $(ECO_DIR)/route/$(TOP).odb
ECO_FINAL_DB := $(ECO_DIR)/final/$(TOP).odb
ECO_FINAL_DEF := $(ECO_DIR)/final/$(TOP).def
ECO_FINAL_NETLIST := $(ECO_DIR)/final/$(TOP).v
ECO_FINAL_GDS := $(ECO_DIR)/final/$(TOP).gds
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_SIGNOFF_CONFIG := signoff/sunshiner_srs_1_1.toml
ECO_TCL := eco/eco.tcl eco/rank_limit.tcl flow/corners.tcl flow/layers.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER)

.PHONY: eco-src eco-synth eco-cones eco-anchors eco eco-final eco-gds eco-views eco-views-commit eco-checks eco-masks eco-doc \
    eco-picture eco-selftest signoff-1.1

# Patched copy of the sources
eco-src: $(ECO_SRC)/done

$(ECO_DIR)/src_inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell git ls-files $(ECO_COPY) 2>/dev/null || find $(ECO_COPY) -type f),)

$(ECO_SRC)/done: $(ECO_DIR)/src_inputs.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --forward < $$patch; done
	touch $@

# Synthesis of the patched RTL: the netlist that equivalence compares with, and the cones the ECO must match
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/done $(BUILD)/setup/done FORCE
	$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) $(FUNC_SDC) $(SDC_HELPER) $(BUILD)/setup/inputs.sha,LANES=$(LANES) $(TOOL_VERSIONS))

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth/inputs.sha
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(ECO_DIR)/synth LANES=$(LANES) THREADS=$(THREADS) \
	RTL_FILES="$(ECO_RTL)" SDC_FILE=$(FUNC_SDC) $(SYNTH) 2>&1 | tee $(ECO_DIR)/synth/synth.log

eco-cones: $(ECO_DIR)/cones.rpt

$(ECO_DIR)/cones.rpt: $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) scripts/eco_cones.py scripts/eco_netlist.py
	$(PYTHON) scripts/eco_cones.py --platform $(PLATFORM_DIR) --output $@ $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)

# The patch's anchors carried from the 1.0 netlist that they name (ECO_ANCHORS_FROM) to the current final
# 1.0 netlist, matched by value in a simulation of both; eco/rank_limit.tcl is rewritten only if every anchor matches
ECO_ANCHORS_FROM ?= $(error give ECO_ANCHORS_FROM, the final 1.0 netlist that eco/rank_limit.tcl names)

eco-anchors: $(FINAL_DB)
	@mkdir -p $(ECO_DIR)/anchors
	$(PYTHON) scripts/eco_anchors.py --platform $(PLATFORM_DIR) --patch eco/rank_limit.tcl \
	    --write $(ECO_DIR)/anchors/rank_limit.tcl $(ECO_ANCHORS_FROM) $(FINAL_NETLIST) | tee $(ECO_DIR)/anchors/anchors.rpt
	cp $(ECO_DIR)/anchors/rank_limit.tcl eco/rank_limit.tcl

# The ECO on the 1.0 routed database
eco: $(ECO_ROUTE_DB)

$(ECO_DIR)/route/inputs.sha: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DB) $(ECO_TCL),$(TOOL_VERSIONS))

$(ECO_ROUTE_DB): $(ECO_DIR)/route/inputs.sha $(FINAL_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(ECO_DIR)/route BASE_DB=$(FINAL_DB) SDC_FILE=$(FUNC_SDC) \
	SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(THREADS) $(PINNED) $(PNR) eco/eco.tcl 2>&1 | tee $(ECO_DIR)/route/eco.log

# Final layout, netlist and parasitics of 1.1, by the flow's own final stage
eco-final: $(ECO_FINAL_DB)

$(ECO_DIR)/final/inputs.sha: $(ECO_ROUTE_DB) FORCE
	$(call stamp,$(ECO_ROUTE_DB) flow/final.tcl flow/reports.tcl $(BACKEND_TCL),$(TOOL_VERSIONS))

$(ECO_FINAL_DB): $(ECO_DIR)/final/inputs.sha $(ECO_ROUTE_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(ECO_DIR)/final ROUTE_DB=$(ECO_ROUTE_DB) SDC_FILE=$(FUNC_SDC) \
	SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(THREADS) $(PINNED) $(PNR) flow/final.tcl 2>&1 | tee $(ECO_DIR)/final/final.log

# Gate report of the 1.1 layout, with the rule check of the ECO's own detailed route
.PHONY: eco-gate

eco-gate: $(ECO_DIR)/gate_final/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage final $< --pending signoff/pending

$(ECO_DIR)/gate_final/inputs.sha: $(ECO_FINAL_DB) FORCE
	$(call stamp,$(ECO_FINAL_DB) $(ECO_DIR)/final/$(TOP)_slow.spef $(ECO_DIR)/final/$(TOP)_fast.spef \
	    $(ECO_DIR)/route/drc.rpt $(GATE_TCL) $(BACKEND_TCL),$(TOOL_VERSIONS))

$(ECO_DIR)/gate_final/gate.rpt: GATE_STAGE = final
$(ECO_DIR)/gate_final/gate.rpt: GATE_DB = $(ECO_FINAL_DB)
$(ECO_DIR)/gate_final/gate.rpt: GATE_SPEF = $(ECO_DIR)/final/$(TOP)_%.spef
$(ECO_DIR)/gate_final/gate.rpt: GATE_DRC = $(ECO_DIR)/route/drc.rpt
$(ECO_DIR)/gate_final/gate.rpt: GATE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
    THREADS=$(THREADS)

$(ECO_DIR)/gate_final/gate.rpt: $(ECO_DIR)/gate_final/inputs.sha $(ECO_FINAL_DB)
	$(layout_gate)

eco-gds: $(ECO_FINAL_GDS)

$(ECO_DIR)/final/gds_inputs.sha: $(ECO_FINAL_DB) FORCE
	$(call stamp,$(ECO_FINAL_DEF) scripts/gds_merge.py $(LAYER_MAP) $(LAYOUT_LEFS) $(CELL_GDS),)

$(ECO_FINAL_GDS): $(ECO_DIR)/final/gds_inputs.sha $(ECO_FINAL_DB)
	$(PYTHON) scripts/gds_merge.py --def $(ECO_FINAL_DEF) --tech $(LAYER_MAP) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --black-box 'fakeram7_.*' \
	    --top $(TOP) --output $@ 2>&1 | tee $(ECO_DIR)/final/gds.log

# Hand-off views of 1.1, each corner in a session of its own as for 1.0
eco-views: $(ECO_VIEWS_DIR)/done

$(ECO_VIEWS_DIR)/inputs.sha: $(ECO_FINAL_DB) FORCE
	$(call stamp,$(ECO_FINAL_DB) flow/views.tcl scripts/sdc_without_drivers.py $(BACKEND_TCL),$(TOOL_VERSIONS))

$(ECO_VIEWS_DIR)/done: $(ECO_VIEWS_DIR)/inputs.sha $(ECO_FINAL_DB)
	rm -f $@
	$(PYTHON) scripts/sdc_without_drivers.py $(FUNC_SDC) $(ECO_VIEWS_DIR)/views.sdc
	set -e; for view in "slow liberty lef" "fast liberty" "slow sdc"; do \
	    set -- $$view; corner=$$1; shift; \
	    sdc=$$([ "$$*" = sdc ] && echo $(FUNC_SDC) || echo $(ECO_VIEWS_DIR)/views.sdc); \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(ECO_VIEWS_DIR) FINAL_DIR=$(ECO_DIR)/final CORNERS=$$corner VIEWS="$$*" \
	    VIEWS_SDC=$$sdc THREADS=$(THREADS) $(PINNED) $(PNR) flow/views.tcl 2>&1 | tee $(ECO_VIEWS_DIR)/views_$${corner}_$$1.log; \
	done
	touch $@

ECO_VIEWS_COMMITTED := views/release_1.1

eco-views-commit: eco-views
	@mkdir -p $(ECO_VIEWS_COMMITTED)
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_FILES)) $(ECO_VIEWS_COMMITTED)/
	$(PYTHON) scripts/views_manifest.py --target eco-views --title "Hand-off views of release 1.1" \
	    $(addprefix $(ECO_VIEWS_COMMITTED)/,$(VIEW_FILES)) > $(ECO_VIEWS_COMMITTED)/README.rst.new
	mv $(ECO_VIEWS_COMMITTED)/README.rst.new $(ECO_VIEWS_COMMITTED)/README.rst

# The project's checks on the 1.1 layout: threshold voltages, the withdrawn shape, the power sources, the
# 24 chains and their shift, and the four-state reset on the patched RTL and the 1.1 netlist
eco-checks: $(ECO_FINAL_GDS) $(ECO_SRC)/done
	$(PYTHON) scripts/check_slvt.py $(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF)
	$(PYTHON) scripts/check_withdrawn.py $(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	$(PYTHON) scripts/power_sources.py $(ECO_FINAL_DEF) $(ECO_DIR)/final/power_sources.toml
	cmp signoff/power_sources.toml $(ECO_DIR)/final/power_sources.toml
	$(MAKE) --no-print-directory scan-check scan-shift xprop-netlist SCAN_DEF=$(ECO_FINAL_DEF) \
	    SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_BUILD=$(ECO_DIR)/scan_checks
	cd $(ECO_SRC) && $(PYTHON) scripts/xprop_reset.py --run "$(SIM_RUN_RTL)" --build $(CURDIR)/$(ECO_DIR)/scan_checks/xprop_rtl
	cd $(ECO_SRC) && $(PYTHON) scripts/xprop_reset.py --run "$(SIM_RUN_RTL)" --build $(CURDIR)/$(ECO_DIR)/scan_checks/xprop_rtl --x-data

# Nets and masks that the ECO changed, from the 1.0 and 1.1 DEFs
eco-masks: $(ECO_DIR)/masks.rpt

$(ECO_DIR)/masks.rpt: $(FINAL_DB) $(ECO_FINAL_DB) scripts/eco_masks.py
	$(PYTHON) scripts/eco_masks.py --output $@ --windows $(ECO_DIR)/windows.txt $(FINAL_DEF) $(ECO_FINAL_DEF)

# Spare-cell table of the ECO for the documents; LAYOUT names its run
eco-doc: $(ECO_ROUTE_DB)
	$(PYTHON) scripts/eco_spare_table.py --layout $(LAYOUT) $(ECO_DIR)/route/spares_used.rpt doc/eco_spares.rst

eco-picture: $(ECO_DIR)/pictures/eco.png

# The ECO over the die: the spares used and free, and the wires of the changed nets
$(ECO_DIR)/pictures/eco.png: $(ECO_DIR)/masks.rpt $(ECO_ROUTE_DB) scripts/eco_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_picture.py --def $(ECO_FINAL_DEF) --masks $(ECO_DIR)/masks.rpt \
	    --spares $(ECO_DIR)/route/spares_used.rpt $(addprefix --lef ,$(filter %fakeram7_128x64.lef %fakeram7_256x32.lef \
	    %_L_1x_220121a.lef,$(LAYOUT_LEFS))) --output $@

# Sign-off of 1.1 from the 1.0 database: the ECO, its checks and views, then the whole sign-off run of
# its own configuration. SIGNOFF_FLAGS=--release makes it the release run.
signoff-1.1: eco-cones eco-checks eco-views eco-masks eco-picture
	@mkdir -p $(SIGNOFF_OUT)/release_1.1
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_1.1/full \
	    > $(SIGNOFF_OUT)/release_1.1/full.log 2>&1; \
	    status=$$?; cat $(SIGNOFF_OUT)/release_1.1/full.log; exit $$status

# The ECO's own scripts must fail on their bad inputs
eco-selftest: $(BUILD)/setup/done
	@mkdir -p $(ECO_DIR)/selftest
	! $(PYTHON) scripts/eco_masks.py --output $(ECO_DIR)/selftest/masks.rpt tests/cases/gds_missing_cell.def \
	    tests/cases/gds_missing_cell.def 2>&1 | tee $(ECO_DIR)/selftest/masks.log
	grep -q "has no SPECIALNETS section" $(ECO_DIR)/selftest/masks.log
	! $(PYTHON) scripts/eco_spare_table.py --layout none tests/cases/eco_spares_bad.rpt $(ECO_DIR)/selftest/spares.rst \
	    2>&1 | tee $(ECO_DIR)/selftest/spares.log
	grep -q "no function known for patch cell rank_cap_spare_2" $(ECO_DIR)/selftest/spares.log
	! $(PYTHON) scripts/eco_cones.py --platform $(PLATFORM_DIR) --output $(ECO_DIR)/selftest/cones.rpt \
	    tests/cases/eco_no_registers.v tests/cases/eco_no_registers.v 2>&1 | tee $(ECO_DIR)/selftest/cones.log
	grep -q "a netlist has no registers" $(ECO_DIR)/selftest/cones.log
	! $(PYTHON) scripts/eco_anchors.py --platform $(PLATFORM_DIR) --patch tests/cases/eco_anchors/patch.tcl \
	    tests/cases/eco_anchors/old.v tests/cases/eco_anchors/new.v 2>&1 | tee $(ECO_DIR)/selftest/anchors.log
	grep -q "^FAIL driver _100_/Y: no net of the same value (complement at _200_/Y)" $(ECO_DIR)/selftest/anchors.log
	@echo "eco-selftest: every check failed on its bad input"

