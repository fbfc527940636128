# Sunshiner-SRS build: synthesis and the physical flow through placement, and the project's checks

include tools/tools.mk
include tools/scan.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LANES ?= 2
THREADS := 8
TOP := sunshiner_srs
BUILD := build/flow
PLATFORM_DIR := $(BUILD)/platform/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_HELPER := /opt/signoff/sdc.tcl
PYTHON ?= $(or $(PYTHON_EXE),python3)

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PDN_DB := $(BUILD)/pdn/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb

# 1.0's stage settings: the shared defaults and the release's outline and pins, which every stage reads
SETTINGS_1_0 := flow/settings_1_0.tcl
STAGE_SETTINGS := flow/settings.tcl $(SETTINGS_1_0)
PINS_LEF := views/sunshiner_srs.lef

.PHONY: all flow setup synth floorplan pdn place checks check-selftest clean FORCE
.DELETE_ON_ERROR:

all: flow
flow: place

# Input stamps
# A stage reruns when the content of its inputs changes, not their dates: each stamp holds a hash of
# the inputs and settings, and is rewritten only when that hash changes.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Platform copy without the withdrawn SRAM shape
setup: $(BUILD)/setup/done

$(BUILD)/setup/inputs.sha: FORCE
	$(call stamp,flow/setup.sh,$(FLOW_HOME))

$(BUILD)/setup/done: $(BUILD)/setup/inputs.sha
	flow/setup.sh $(PLATFORM_DIR) | tee $(BUILD)/setup/setup.log
	touch $@

# Synthesis
synth: $(SYNTH_NETLIST)

$(BUILD)/synth/inputs.sha: $(BUILD)/setup/done FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) $(SDC_HELPER) $(BUILD)/setup/inputs.sha,LANES=$(LANES) $(RTL_FILES) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha $(BUILD)/setup/done
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(BUILD)/synth LANES=$(LANES) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) $(SYNTH) 2>&1 | tee $(BUILD)/synth/synth.log

# Floorplan: scan flops, die, macros, pins, taps
floorplan: $(FLOORPLAN_DB)

$(BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl flow/libraries.tcl $(STAGE_SETTINGS) $(PINS_LEF) $(FUNC_SDC) $(SDC_HELPER) $(BUILD)/setup/inputs.sha,$(TOOL_VERSIONS))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha $(SYNTH_NETLIST)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(BUILD)/floorplan NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FUNC_SDC) \
	SETTINGS=$(SETTINGS_1_0) THREADS=$(THREADS) $(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log

# Power grid
pdn: $(PDN_DB)

$(BUILD)/pdn/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/pdn.tcl $(STAGE_SETTINGS),$(TOOL_VERSIONS))

$(PDN_DB): $(BUILD)/pdn/inputs.sha $(FLOORPLAN_DB)
	STAGE_DIR=$(BUILD)/pdn FLOORPLAN_DB=$(FLOORPLAN_DB) SETTINGS=$(SETTINGS_1_0) THREADS=$(THREADS) \
	$(PNR) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn/pdn.log

# Placement
place: $(PLACE_DB)

$(BUILD)/place/inputs.sha: $(PDN_DB) FORCE
	$(call stamp,$(PDN_DB) $(BUILD)/floorplan/regions.txt flow/place.tcl flow/spares.tcl flow/scan.tcl flow/gate.tcl flow/libraries.tcl flow/layers.tcl $(STAGE_SETTINGS) $(FUNC_SDC) $(SDC_HELPER),$(TOOL_VERSIONS))

$(PLACE_DB): $(BUILD)/place/inputs.sha $(PDN_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(BUILD)/place PDN_DB=$(PDN_DB) REGIONS=$(BUILD)/floorplan/regions.txt \
	SDC_FILE=$(FUNC_SDC) SETTINGS=$(SETTINGS_1_0) THREADS=$(THREADS) $(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/place/place.log

# Project checks
checks: $(PLACE_DB)
	$(PYTHON) scripts/check_slvt.py $(SYNTH_NETLIST) $(BUILD)/place/$(TOP).def
	$(PYTHON) scripts/check_withdrawn.py $(SYNTH_NETLIST) $(BUILD)/place/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --regions $(BUILD)/floorplan/regions.txt \
	    --first-placement $(BUILD)/place/$(TOP)_global_place.def --settings $(wildcard flow/*.tcl) \
	    --pending signoff/pending --pending-key floorplan_1_0 \
	    -- $(BUILD)/place/$(TOP).def

# Each check must fail on its bad input, the floorplan check in every part
FLOORPLAN_PARTS := aspect utilization orientation halo inside grid edge_rows keep_out pin_sides pin_middle pin_order \
    routing_layers power_layers region_density

check-selftest: $(BUILD)/setup/done backend-selftest gate-selftest scan-selftest eco-selftest recover-selftest speed-selftest \
    rebank-selftest
	@mkdir -p $(BUILD)/selftest
	$(PYTHON) tests/cases/withdrawn_gds.py $(BUILD)/selftest/withdrawn.gds
	! $(PYTHON) scripts/check_slvt.py tests/cases/slvt_heavy.v
	! $(PYTHON) scripts/check_disk.py build --need-gb 1e12
	! $(PYTHON) scripts/flow_gate.py --stage placed tests/cases/gate_bad.rpt --pending /dev/null
	! $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn.v
	! $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn.def
	! $(PYTHON) scripts/check_withdrawn.py $(BUILD)/selftest/withdrawn.gds
	! $(PYTHON) scripts/power_sources.py tests/cases/power_no_m9.def $(BUILD)/selftest/power_sources.toml
	! $(PYTHON) scripts/power_sources.py tests/cases/power_edge_bump.def $(BUILD)/selftest/power_edge_bump.toml \
	    | tee $(BUILD)/selftest/power_edge_bump.log
	grep -q "^FAIL VSS bump at (100.0, 150.0) um overlaps the die but feeds no M9 strap" $(BUILD)/selftest/power_edge_bump.log
	! $(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --regions tests/cases/floorplan_regions.txt \
	    --first-placement tests/cases/floorplan_bad.def --settings tests/cases/layers_bad.tcl --west-bus-order \
	    -- tests/cases/floorplan_bad.def | tee $(BUILD)/selftest/floorplan.log
	@for part in $(FLOORPLAN_PARTS); do \
	    grep -q "^FAIL $$part:" $(BUILD)/selftest/floorplan.log || { echo "check-selftest: $$part did not fail"; exit 1; }; \
	done
	! $(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --regions tests/cases/floorplan_regions.txt \
	    --first-placement tests/cases/floorplan_bad.def --settings tests/cases/layers_bad.tcl --west-bus-order \
	    --pending tests/cases/floorplan_pending.txt --pending-key floorplan_case \
	    -- tests/cases/floorplan_bad.def | tee $(BUILD)/selftest/floorplan_pending.log
	grep -q "^MISS utilization: .* 5.64% at first placement .*listed as pending (floorplan_case_utilization)" \
	    $(BUILD)/selftest/floorplan_pending.log
	grep -q "^FAIL floorplan: 12 of the checks failed .*; 2 missed and listed as pending" $(BUILD)/selftest/floorplan_pending.log
	! $(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --regions tests/cases/floorplan_regions.txt \
	    --first-placement tests/cases/floorplan_bad.def --settings tests/cases/layers_bad.tcl --utilization 5.64 \
	    --pending tests/cases/floorplan_pending.txt --pending-key floorplan_case \
	    -- tests/cases/floorplan_bad.def | tee $(BUILD)/selftest/floorplan_stale.log
	grep -q "^FAIL utilization: .*passes, but the pending list still names it" $(BUILD)/selftest/floorplan_stale.log
	@echo "check-selftest: every check failed on its bad input"

# Clock tree, routing, final layout, GDS and hand-off views
include flow/backend.mk
include tools/equiv.mk

# Release 1.1, a metal-only ECO on the 1.0 layout
include eco/eco.mk

# Release 1.2, leakage recovery by threshold swap on the 1.1 layout
include recover/recover.mk

# Release 2.0, the 1.1 RTL laid out anew on a smaller outline
include flow/release_2_0.mk

# Release 2.1, the 1.15 GHz grade of 2.0 on its outline, pins and grid
include flow/release_2_1.mk

# Release 3.0, the 1.1 function on the 256x32 shape alone, on an outline of its own
include flow/release_3_0.mk

# Verification: unit benches, reference model self-test, top-level bench
include tests/unit/unit.mk
include tests/unit/ctrl.mk
include tests/unit/front.mk
include tests/unit/lane.mk
include tests/model/model.mk
include tests/bench.mk
include tests/scan/scan.mk
include tests/rebank/rebank.mk

# Checks on the final layout
# The power sources for the drop analysis are generated from the final DEF and committed, so the
# committed file must still match the grid.
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FINAL_DEF := $(BUILD)/final/$(TOP).def

.PHONY: final-checks power-sources doc-pins views-commit signoff signoff-1.0

final-checks: $(FINAL_GDS)
	$(PYTHON) scripts/check_slvt.py $(FINAL_NETLIST) $(FINAL_DEF)
	$(PYTHON) scripts/check_withdrawn.py $(FINAL_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) $(BUILD)/final/power_sources.toml
	cmp signoff/power_sources.toml $(BUILD)/final/power_sources.toml
	$(MAKE) --no-print-directory scan-check scan-shift xprop xprop-netlist

power-sources: $(FINAL_DB)
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) signoff/power_sources.toml

# Pin tables of the integration notes, generated from the routed DEF; LAYOUT names its run
LAYOUT ?= $(error give LAYOUT, the run of the layout in build/flow)

doc-pins: $(FINAL_DB)
	$(PYTHON) scripts/pin_table.py $(FINAL_DEF) $(LAYOUT) doc/pins.rst

# Committed hand-off views: the small views of the final layout, which sign-off holds equal to the ones
# rebuilt from it
VIEW_FILES := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).sdc

views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) views/
	$(PYTHON) scripts/views_manifest.py $(addprefix views/,$(VIEW_FILES)) > views/README.rst.new
	mv views/README.rst.new views/README.rst

# Sign-off of every release whose figures runs/signoff.csv holds, one release at a time and in order, each by
# its own target. A release that fails does not stop the later ones; the target fails if any did, and ends with
# each release's exit status and sign-off verdict. SIGNOFF_FLAGS=--release makes every run a release run.
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASES := 1.0 1.1 1.2 2.0 2.1 3.0
SIGNOFF_LOGS := 1.0:full.log 1.1:release_1.1/full.log 1.2:release_1.2/full.log 2.0:release_2.0/full.log \
    2.1:release_2.1/full.log 3.0:release_3.0/full.log

signoff:
	@mkdir -p $(SIGNOFF_OUT); : > $(SIGNOFF_OUT)/releases.txt; status=0; \
	for release in $(SIGNOFF_RELEASES); do \
	    log=$(SIGNOFF_OUT)/$$(echo "$(SIGNOFF_LOGS)" | tr ' ' '\n' | sed -n "s|^$$release:||p"); rm -f $$log; \
	    code=0; $(MAKE) --no-print-directory signoff-$$release || code=$$?; [ $$code = 0 ] || status=1; \
	    verdict=$$(grep -h '^SIGNOFF ' $$log 2>/dev/null | tail -1); \
	    echo "signoff-$$release: exit $$code, $${verdict:-no sign-off verdict}" >> $(SIGNOFF_OUT)/releases.txt; \
	done; \
	echo "signoff: every release, one at a time"; cat $(SIGNOFF_OUT)/releases.txt; exit $$status

# Sign-off of 1.0: every result rebuilt to GDS and the hand-off views, the project's checks on the final
# layout, then the whole sign-off run, whose verdict is the target's.
signoff-1.0: checks final-checks views timing-record picture
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1; \
	    status=$$?; cat $(SIGNOFF_OUT)/full.log; exit $$status

# Continuous integration: the README's test command
SIGNOFF_CONFIG := signoff/sunshiner_srs.toml
SIGNOFF_OUT := build/signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-disk ci-function ci-layout ci-flow ci-early ci-eco-checks ci-eco ci-recover gate

# The function checks and the layout steps share no file, so they run side by side, and the early sign-off
# checks of the placement beside the rest of the layout steps (three jobs at a time). CI lays out every release
# from these sources: 1.0 (ci-flow, ci-early), the 1.1 ECO and the 1.2 recovery on it (ci-eco, ci-recover), 2.0,
# 2.1 and 3.0. The six layouts keep their databases, so CI first checks the build's free space.
CI_DISK_GB ?= 20

ci: ci-disk check-selftest
	$(MAKE) --no-print-directory -j3 ci-function ci-layout
	@echo "ci: every step passed"

ci-layout: ci-flow ci-early ci-eco-checks ci-eco ci-recover ci-2.0 ci-2.1-checks ci-2.1 unit-3.0 ci-3.0-checks ci-3.0

ci-function: unit-front
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci-function | tee $(SIGNOFF_OUT)/ci-function.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' $(SIGNOFF_OUT)/ci-function.log

ci-disk:
	$(PYTHON) scripts/check_disk.py build --need-gb $(CI_DISK_GB)

gate: $(PLACE_DB)
	$(PYTHON) scripts/flow_gate.py --stage placed $(BUILD)/place/gate.rpt --pending signoff/pending

# The flow at full size through detailed routing and the final netlist, which must equal the RTL, the gates of
# the placed, routed and final layouts, and the scan chains' count and balance in the final DEF. The chain
# check reads the placement's chain report and the final DEF, which it does not name as prerequisites, so it
# runs after them.
ci-flow: gate gate-routed gate-final checks equiv-place $(FINAL_DB) equiv-route
	$(MAKE) --no-print-directory scan-check

# Release 1.1: the patched sources through sign-off's lock, design and bench checks (release 1.2 has the same
# design file), beside the layout steps
ci-eco-checks: eco-src
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-eco \
	    | tee $(SIGNOFF_OUT)/ci-eco.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' $(SIGNOFF_OUT)/ci-eco.log

# Release 1.1: the ECO on the 1.0 layout that ci-flow routed, which must route with no violation
ci-eco: $(FINAL_DB)
	$(MAKE) --no-print-directory eco

# Release 1.2: the threshold swap on the 1.1 layout that ci-eco made, through the final stage, the 1.2
# netlist's equivalence with the patched RTL (after ci-eco-checks, which makes the patched copy it reads), and
# the gates of the final 1.1 and 1.2 layouts
ci-recover: ci-eco ci-eco-checks
	$(MAKE) --no-print-directory recover-final recover-equiv eco-gate recover-gate

ci-early: $(PLACE_DB)
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def --out $(SIGNOFF_OUT)/ci-early | tee $(SIGNOFF_OUT)/ci-early.log
	@! grep -q -e '^SIGNOFF FAIL' -e '^SIGNOFF ERROR' $(SIGNOFF_OUT)/ci-early.log

clean:
	rm -rf $(BUILD)

FORCE:
