# Unit testbenches of the stores and wrappers, in the simulator and in Verilator, run from the repository root.
# The tool include defines SIM_RUN: $(call SIM_RUN,SOURCES,TOP,SEED,PLUSARGS) runs one testbench and exits non-zero
# on a failed assertion or $error.

UNIT_BUILD ?= build/unit
UNIT_SEEDS ?= 1 2 3
UNIT_THREADS ?= 4
UNIT_BENCHES := chan_store cov_store cap_store wrappers

# The clock gate's cell model comes from the PDK at run time, ahead of the file list for its timescale
UNIT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
unit_sources = $(if $(filter wrappers,$(1)),$(UNIT_CELL_MODELS)) -f tests/unit/$(1).f

# Illegal-access runs, as plusarg:assertion. Each is expected to fail on that assertion of the store.
UNIT_BAD_chan_store := unread:write_over_unread same_bank:read_write_same_bank
UNIT_BAD_cov_store := entry:write_entry_range word:read_word_range
UNIT_BAD_cap_store := address:address_range
UNIT_BAD_wrappers :=

# A good run exits 0 and prints BENCH PASS and no BENCH FAIL
unit_expect_pass = { test $(1) -eq 0 && grep -qx 'BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2) && echo "pass: $(2)"; } \
  || { echo "FAIL: $(2)"; tail -n 20 $(2); false; }

# An illegal-access run exits non-zero, names its assertion and never prints BENCH PASS
unit_expect_fail = { test $(1) -ne 0 && grep -q "$(3)" $(2) && ! grep -qx 'BENCH PASS' $(2) && echo "failed as expected on $(3): $(2)"; } \
  || { echo "FAIL: $(2) did not fail on the assertion $(3)"; tail -n 20 $(2); false; }

.PHONY: unit unit-sim unit-verilator unit-inputs

unit: unit-sim unit-verilator
	@echo "unit: every testbench passed in both simulators, and every illegal-access run failed on its assertion"

unit-sim: $(UNIT_BENCHES:%=$(UNIT_BUILD)/sim/%.pass)

unit-verilator: $(UNIT_BENCHES:%=$(UNIT_BUILD)/verilator/%.pass)

unit-inputs:
	@test -n "$(strip $(call SIM_RUN,,,,))" || { echo "unit: SIM_RUN is not defined; include the tool include first"; exit 1; }
	@ls $(UNIT_CELL_MODELS) >/dev/null 2>&1 || { echo "unit: cell models not found at '$(UNIT_CELL_MODELS)'"; exit 1; }

$(UNIT_BUILD)/sim/%.pass: unit-inputs
	@mkdir -p $(@D)
	@rm -f $@
	@for seed in $(UNIT_SEEDS); do \
	  log=$(@D)/$*.seed$$seed.log; \
	  $(call SIM_RUN,$(call unit_sources,$*),$*_tb,$$seed,) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call unit_expect_pass,$$status,$$log) || exit 1; \
	done
	@for run in $(UNIT_BAD_$*); do \
	  log=$(@D)/$*.bad_$${run%%:*}.log; \
	  $(call SIM_RUN,$(call unit_sources,$*),$*_tb,1,+bad=$${run%%:*}) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call unit_expect_fail,$$status,$$log,$${run##*:}) || exit 1; \
	done
	@touch $@

$(UNIT_BUILD)/verilator/%.pass: unit-inputs
	@mkdir -p $(@D)/$*
	@rm -f $@
	@verilator --binary --timing -Wno-fatal -j $(UNIT_THREADS) --top-module $*_tb $(call unit_sources,$*) \
	  -Mdir $(@D)/$* -o $*_tb > $(@D)/$*.build.log 2>&1 || { echo "FAIL: build of $*_tb"; tail -n 30 $(@D)/$*.build.log; exit 1; }
	@for seed in $(UNIT_SEEDS); do \
	  log=$(@D)/$*.seed$$seed.log; \
	  $(@D)/$*/$*_tb +verilator+seed+$$seed > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call unit_expect_pass,$$status,$$log) || exit 1; \
	done
	@for run in $(UNIT_BAD_$*); do \
	  log=$(@D)/$*.bad_$${run%%:*}.log; \
	  $(@D)/$*/$*_tb +verilator+seed+1 +bad=$${run%%:*} > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call unit_expect_fail,$$status,$$log,$${run##*:}) || exit 1; \
	done
	@touch $@
