# Release 1.2: leakage recovery by threshold swap on the 1.1 routed database. Included by the Makefile, whose
# stamp, tool variables and the 1.0 and 1.1 targets it uses. Every metal and via of 1.1 stays; only the
# threshold implants, the GDS and the timing views change.

REC_DIR := build/recover
REC_ROUTE_DB := $(REC_DIR)/route/$(TOP).odb
REC_FINAL_DB := $(REC_DIR)/final/$(TOP).odb
REC_FINAL_DEF := $(REC_DIR)/final/$(TOP).def
REC_FINAL_NETLIST := $(REC_DIR)/final/$(TOP).v
REC_FINAL_GDS := $(REC_DIR)/final/$(TOP).gds
REC_VIEWS_DIR := $(REC_DIR)/views
REC_SIGNOFF_CONFIG := signoff/sunshiner_srs_1_2.toml
REC_TCL := recover/recover.tcl flow/corners.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SDC_HELPER)
ECO_FINAL_SPEF := $(ECO_DIR)/final/$(TOP)_slow.spef

# The setup slack that a swap must leave at SS in both modes, in the stage's own timing (ps): the SoC's
# 25 ps of 1.1, and 5 ps for what the stage's timing and sign-off's may differ on swapped paths.
# runs/recover-1.rst gives the reasons.
SETUP_GUARD := 30

# Leakage target: the standard cells' leakage at SS at most this share of 1.1's
LEAKAGE_MAX_RATIO := 0.60

.PHONY: leakage-baseline-1.2 recover recover-final recover-gds recover-views recover-views-commit recover-checks recover-masks recover-equiv \
    recover-picture recover-census recover-power-ss recover-leakage recover-selftest signoff-1.2 measure-1.1 \
    leakage-baseline

# The swap on the 1.1 routed database as make rebuilds it, with its extracted parasitics
recover: $(REC_ROUTE_DB)

$(REC_DIR)/route/inputs.sha: $(ECO_FINAL_DB) FORCE
	$(call stamp,$(ECO_FINAL_DB) $(ECO_FINAL_SPEF) $(REC_TCL),SETUP_GUARD=$(SETUP_GUARD) $(TOOL_VERSIONS))

$(REC_ROUTE_DB): $(REC_DIR)/route/inputs.sha $(ECO_FINAL_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(REC_DIR)/route BASE_DB=$(ECO_FINAL_DB) BASE_SPEF=$(ECO_FINAL_SPEF) \
	SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) SETUP_GUARD=$(SETUP_GUARD) THREADS=$(THREADS) \
	$(PINNED) $(PNR) recover/recover.tcl 2>&1 | tee $(REC_DIR)/route/recover.log

# Final layout, netlist and parasitics of 1.2, by the flow's own final stage
recover-final: $(REC_FINAL_DB)

$(REC_DIR)/final/inputs.sha: $(REC_ROUTE_DB) FORCE
	$(call stamp,$(REC_ROUTE_DB) flow/final.tcl flow/reports.tcl $(BACKEND_TCL),$(TOOL_VERSIONS))

$(REC_FINAL_DB): $(REC_DIR)/final/inputs.sha $(REC_ROUTE_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(REC_DIR)/final ROUTE_DB=$(REC_ROUTE_DB) SDC_FILE=$(FUNC_SDC) \
	SHIFT_SDC_FILE=$(SHIFT_SDC) THREADS=$(THREADS) $(PINNED) $(PNR) flow/final.tcl 2>&1 | tee $(REC_DIR)/final/final.log

# Gate report of the 1.2 layout. The swap keeps every wire of 1.1, so the rule check is the ECO's.
.PHONY: recover-gate

recover-gate: $(REC_DIR)/gate_final/gate.rpt
	$(PYTHON) scripts/flow_gate.py --stage final $< --pending signoff/pending

$(REC_DIR)/gate_final/inputs.sha: $(REC_FINAL_DB) FORCE
	$(call stamp,$(REC_FINAL_DB) $(REC_DIR)/final/$(TOP)_slow.spef $(REC_DIR)/final/$(TOP)_fast.spef \
	    $(ECO_DIR)/route/drc.rpt $(GATE_TCL) $(BACKEND_TCL),$(TOOL_VERSIONS))

$(REC_DIR)/gate_final/gate.rpt: GATE_STAGE = final
$(REC_DIR)/gate_final/gate.rpt: GATE_DB = $(REC_FINAL_DB)
$(REC_DIR)/gate_final/gate.rpt: GATE_SPEF = $(REC_DIR)/final/$(TOP)_%.spef
$(REC_DIR)/gate_final/gate.rpt: GATE_DRC = $(ECO_DIR)/route/drc.rpt
$(REC_DIR)/gate_final/gate.rpt: GATE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
    THREADS=$(THREADS)

$(REC_DIR)/gate_final/gate.rpt: $(REC_DIR)/gate_final/inputs.sha $(REC_FINAL_DB)
	$(layout_gate)

recover-gds: $(REC_FINAL_GDS)

$(REC_DIR)/final/gds_inputs.sha: $(REC_FINAL_DB) FORCE
	$(call stamp,$(REC_FINAL_DEF) scripts/gds_merge.py $(LAYER_MAP) $(LAYOUT_LEFS) $(CELL_GDS),)

$(REC_FINAL_GDS): $(REC_DIR)/final/gds_inputs.sha $(REC_FINAL_DB)
	$(PYTHON) scripts/gds_merge.py --def $(REC_FINAL_DEF) --tech $(LAYER_MAP) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --black-box 'fakeram7_.*' \
	    --top $(TOP) --output $@ 2>&1 | tee $(REC_DIR)/final/gds.log

# Hand-off views of 1.2, each corner in a session of its own
recover-views: $(REC_VIEWS_DIR)/done

$(REC_VIEWS_DIR)/inputs.sha: $(REC_FINAL_DB) FORCE
	$(call stamp,$(REC_FINAL_DB) flow/views.tcl scripts/sdc_without_drivers.py $(BACKEND_TCL),$(TOOL_VERSIONS))

$(REC_VIEWS_DIR)/done: $(REC_VIEWS_DIR)/inputs.sha $(REC_FINAL_DB)
	rm -f $@
	$(PYTHON) scripts/sdc_without_drivers.py $(FUNC_SDC) $(REC_VIEWS_DIR)/views.sdc
	set -e; for view in "slow liberty lef" "fast liberty" "slow sdc"; do \
	    set -- $$view; corner=$$1; shift; \
	    sdc=$$([ "$$*" = sdc ] && echo $(FUNC_SDC) || echo $(REC_VIEWS_DIR)/views.sdc); \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_DIR=$(REC_VIEWS_DIR) FINAL_DIR=$(REC_DIR)/final CORNERS=$$corner VIEWS="$$*" \
	    VIEWS_SDC=$$sdc THREADS=$(THREADS) $(PINNED) $(PNR) flow/views.tcl 2>&1 | tee $(REC_VIEWS_DIR)/views_$${corner}_$$1.log; \
	done
	touch $@

REC_VIEWS_COMMITTED := views/release_1.2

recover-views-commit: recover-views
	@mkdir -p $(REC_VIEWS_COMMITTED)
	cp $(addprefix $(REC_VIEWS_DIR)/,$(VIEW_FILES)) $(REC_VIEWS_COMMITTED)/
	$(PYTHON) scripts/views_manifest.py --target recover-views --title "Hand-off views of release 1.2" \
	    $(addprefix $(REC_VIEWS_COMMITTED)/,$(VIEW_FILES)) > $(REC_VIEWS_COMMITTED)/README.rst.new
	mv $(REC_VIEWS_COMMITTED)/README.rst.new $(REC_VIEWS_COMMITTED)/README.rst

# The project's checks on the 1.2 layout: threshold shares, the withdrawn shape, the power sources, the
# 24 chains and their shift, and the four-state reset on the 1.2 netlist
recover-checks: $(REC_FINAL_GDS) $(ECO_SRC)/done
	$(PYTHON) scripts/check_slvt.py $(REC_FINAL_NETLIST) $(REC_FINAL_DEF)
	$(PYTHON) scripts/check_withdrawn.py $(REC_FINAL_NETLIST) $(REC_FINAL_DEF) $(REC_FINAL_GDS)
	$(PYTHON) scripts/power_sources.py $(REC_FINAL_DEF) $(REC_DIR)/final/power_sources.toml
	cmp signoff/power_sources.toml $(REC_DIR)/final/power_sources.toml
	$(MAKE) --no-print-directory scan-check scan-shift xprop-netlist SCAN_DEF=$(REC_FINAL_DEF) \
	    SCAN_NETLIST=$(REC_FINAL_NETLIST) SCAN_BUILD=$(REC_DIR)/scan_checks

# What changed from 1.1: components whose master changed, and nothing else in the DEF; the cell layouts of
# every swapped pair, layer by layer
recover-masks: $(REC_DIR)/masks.rpt

$(REC_DIR)/masks.rpt: $(ECO_FINAL_DB) $(REC_FINAL_DB) scripts/vt_masks.py
	$(PYTHON) scripts/vt_masks.py --output $@ $(addprefix --gds ,$(CELL_GDS)) $(ECO_FINAL_DEF) $(REC_FINAL_DEF)

# The 1.2 layout by threshold
recover-picture: $(REC_DIR)/pictures/vt.png

$(REC_DIR)/pictures/vt.png: $(REC_FINAL_DB) scripts/vt_picture.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/vt_picture.py --def $(REC_FINAL_DEF) --base $(ECO_FINAL_DEF) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	    --output $@

# Sign-off's power check at SS (-D power_corner=SS), whose instance table gives the standard cells' leakage
# there under the workload. measure-1.1 makes the 1.1 figures that recover/leakage_1_1.json keeps.
recover-power-ss: $(REC_FINAL_GDS)
	@mkdir -p $(SIGNOFF_OUT)/release_1.2
	signoff run $(REC_SIGNOFF_CONFIG) --only power -D power_corner=SS --out $(SIGNOFF_OUT)/release_1.2/power_ss

MEASURE_1_1 ?= $(error give MEASURE_1_1, the run that measures 1.1)
MEASURE_SS ?= $(SIGNOFF_OUT)/measure_1.1/power_ss/power/instances.tsv
MEASURE_TT ?= $(SIGNOFF_OUT)/release_1.1/full/power/instances.tsv

measure-1.1: $(ECO_FINAL_GDS)
	@mkdir -p $(SIGNOFF_OUT)/measure_1.1
	signoff run $(ECO_SIGNOFF_CONFIG) --only power -D power_corner=SS --out $(SIGNOFF_OUT)/measure_1.1/power_ss
	$(MAKE) --no-print-directory leakage-baseline

# The baseline from the two tables, by default those of measure-1.1 and of make signoff-1.1
leakage-baseline:
	$(PYTHON) scripts/check_leakage.py baseline --run "$(MEASURE_1_1)" --ss $(MEASURE_SS) --tt $(MEASURE_TT) \
	    --output recover/leakage_1_1.json

# 1.2's figures, which 2.0's leakage target compares with (recover/leakage_1_2.json), from the tables of
# make signoff-1.2: its power check at SS and its whole run at TT
MEASURE_1_2 ?= $(error give MEASURE_1_2, the run that signs 1.2 off)

leakage-baseline-1.2:
	$(PYTHON) scripts/check_leakage.py baseline --run "$(MEASURE_1_2)" \
	    --ss $(SIGNOFF_OUT)/release_1.2/power_ss/power/instances.tsv \
	    --tt $(SIGNOFF_OUT)/release_1.2/full/power/instances.tsv --output recover/leakage_1_2.json

# The leakage target on the 1.2 tables: at SS at most LEAKAGE_MAX_RATIO of 1.1's, reported at TT too
recover-leakage:
	$(PYTHON) scripts/check_leakage.py check --baseline recover/leakage_1_1.json --max-ratio $(LEAKAGE_MAX_RATIO) \
	    --ss $(SIGNOFF_OUT)/release_1.2/power_ss/power/instances.tsv \
	    --tt $(SIGNOFF_OUT)/release_1.2/full/power/instances.tsv | tee $(SIGNOFF_OUT)/release_1.2/leakage.rpt

# Sign-off of 1.2 from the 1.1 database: the patched RTL's synthesis (sign-off's files.synth), the swap, its checks
# and views, then the whole sign-off run of its own configuration beside sign-off's power check at SS, then the
# leakage target. SIGNOFF_FLAGS=--release makes it
# the release run.
signoff-1.2: eco-synth recover-checks recover-views recover-masks recover-picture recover-census
	@mkdir -p $(SIGNOFF_OUT)/release_1.2
	$(MAKE) --no-print-directory recover-power-ss > $(SIGNOFF_OUT)/release_1.2/power_ss.make.log 2>&1 & power=$$!; \
	status=0; signoff run $(REC_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_1.2/full \
	    > $(SIGNOFF_OUT)/release_1.2/full.log 2>&1 || status=$$?; \
	power_status=0; wait $$power || power_status=$$?; \
	cat $(SIGNOFF_OUT)/release_1.2/full.log $(SIGNOFF_OUT)/release_1.2/power_ss.make.log; \
	[ $$status = 0 ] && [ $$power_status = 0 ]
	$(MAKE) --no-print-directory recover-leakage

# The stage's own scripts must fail on their bad inputs
recover-selftest: $(BUILD)/setup/done
	@mkdir -p $(REC_DIR)/selftest
	! $(PYTHON) scripts/check_leakage.py check --baseline tests/cases/leakage_baseline.json --max-ratio 0.60 \
	    --ss tests/cases/leakage_ss_high.tsv --tt tests/cases/leakage_tt.tsv 2>&1 | tee $(REC_DIR)/selftest/leakage.log
	grep -q "^FAIL leakage at SS" $(REC_DIR)/selftest/leakage.log
	! $(PYTHON) scripts/check_leakage.py check --baseline tests/cases/leakage_baseline.json --max-ratio 0.60 \
	    --ss tests/cases/leakage_ss_bad_line.tsv --tt tests/cases/leakage_tt.tsv 2>&1 | tee $(REC_DIR)/selftest/leakage_line.log
	grep -q "unparsed line" $(REC_DIR)/selftest/leakage_line.log
	! $(PYTHON) scripts/vt_masks.py --output $(REC_DIR)/selftest/masks.rpt $(addprefix --gds ,$(CELL_GDS)) \
	    tests/cases/vt_base.def tests/cases/vt_moved.def 2>&1 | tee $(REC_DIR)/selftest/masks.log
	grep -q "^FAIL" $(REC_DIR)/selftest/masks.log
	@echo "recover-selftest: every check failed on its bad input"

# Equivalence of the 1.2 netlist with the patched RTL, with the hints of the patched RTL's synthesis. The seven
# registers that the 1.1 ECO built from spare flops are named as the RTL names them in the job's copy of the
# netlist (recover/registers.txt), since the checker pairs registers by name.
ECO_EQUIV_RTL = $(filter %_pkg.sv,$(ECO_RTL)) $(filter-out %_pkg.sv,$(ECO_RTL))

recover-equiv: EQUIV_HINTS = $(ECO_DIR)/synth/stages
recover-equiv: $(REC_FINAL_DB) $(ECO_SYNTH_NETLIST) recover/registers.txt
	set -f; renames=$$(awk 'NR == FNR { if ($$1 !~ /^#/ && NF == 2) name[$$1] = $$2; next } \
	    ($$1 in name) && $$3 ~ /^SDFH/ { printf "--rename %s=%s ", $$2, name[$$1]; found++ } END { if (found != 7) exit 1 }' \
	    recover/registers.txt $(ECO_DIR)/route/spares_used.rpt) || { echo "recover-equiv: not 7 spare registers"; exit 1; }; \
	$(EQUIV_JOB) $$renames --netlist $(REC_FINAL_NETLIST) --work $(REC_DIR)/equiv -- $(ECO_EQUIV_RTL)

# Cells by threshold and unit in 1.1 and 1.2, and the swaps by unit
recover-census: $(REC_DIR)/census.rpt

$(REC_DIR)/census.rpt: $(ECO_FINAL_DB) $(REC_FINAL_DB) scripts/vt_census.py
	$(PYTHON) scripts/vt_census.py $(ECO_FINAL_NETLIST) $(REC_FINAL_NETLIST) > $@
	cat $@
