# Unit testbenches of the sequencer (with the scheduler port and the stores) and of the ring node, in the
# simulator and in Verilator, run from the repository root. The tool include defines SIM_RUN:
# $(call SIM_RUN,SOURCES,TOP,SEED,PLUSARGS) runs one testbench and exits non-zero on a failed assertion or $error.

CTRL_BUILD ?= build/unit-ctrl
CTRL_SEEDS ?= 1 2
CTRL_THREADS ?= 4
CTRL_TIMEOUT ?= 300

CTRL_TESTS := basic pairing override ties mix stream wait reset race workload
RING_TESTS := registers config status resets

# Benches by top: the sequencer at 6 lanes (the default), 2 and 8, and the ring node
CTRL_TOPS := ctrl_tb ctrl_tb_lanes2 ctrl_tb_lanes8 ring_tb
ctrl_list = $(if $(filter ring_tb,$(1)),tests/unit/ring.f,tests/unit/ctrl.f)

# The reset synchronizer in the ring's list is built from kit cells, whose models come from the PDK at run time
CTRL_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v)
ctrl_sources = $(if $(filter ring_tb,$(1)),$(CTRL_CELL_MODELS)) -f $(call ctrl_list,$(1))
ctrl_tests = $(if $(filter ring_tb,$(1)),$(RING_TESTS),$(CTRL_TESTS))

# Runs from a random start state (Verilator), and the run that must fail, as plusarg:message
ctrl_random = $(if $(filter ring_tb,$(1)),resets,reset)
ctrl_bad = $(if $(filter ring_tb,$(1)),capability:packet out,response:response)

# A good run exits 0 and prints BENCH PASS and no BENCH FAIL
ctrl_expect_pass = { test $(1) -eq 0 && grep -qx 'BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2) && echo "pass: $(2)"; } \
  || { echo "FAIL: $(2)"; tail -n 20 $(2); false; }

# A run against a deliberately wrong reference exits non-zero, names the mismatch and never prints BENCH PASS
ctrl_expect_fail = { test $(1) -ne 0 && grep -q "$(3)" $(2) && ! grep -qx 'BENCH PASS' $(2) && echo "failed as expected: $(2)"; } \
  || { echo "FAIL: $(2) did not fail on '$(3)'"; tail -n 20 $(2); false; }

.PHONY: unit-ctrl unit-ctrl-sim unit-ctrl-verilator unit-ctrl-inputs

unit-ctrl: unit-ctrl-sim unit-ctrl-verilator
	@echo "unit-ctrl: every run passed in both simulators, and each run against a wrong reference failed"

unit-ctrl-sim: $(CTRL_TOPS:%=$(CTRL_BUILD)/sim/%.pass)

unit-ctrl-verilator: $(CTRL_TOPS:%=$(CTRL_BUILD)/verilator/%.pass)

unit-ctrl-inputs:
	@test -n "$(strip $(call SIM_RUN,,,,))" || { echo "unit-ctrl: SIM_RUN is not defined; include the tool include first"; exit 1; }
	@test -f model/srs_model_pkg.sv || { echo "unit-ctrl: the reference model is missing"; exit 1; }

$(CTRL_BUILD)/sim/%.pass: unit-ctrl-inputs
	@mkdir -p $(@D)
	@rm -f $@
	@for test in $(call ctrl_tests,$*); do \
	  for seed in $(CTRL_SEEDS); do \
	    log=$(@D)/$*.$$test.seed$$seed.log; \
	    timeout $(CTRL_TIMEOUT) $(call SIM_RUN,$(call ctrl_sources,$*),$*,$$seed,+test=$$test) > $$log 2>&1 \
	      && status=0 || status=$$?; \
	    $(call ctrl_expect_pass,$$status,$$log) || exit 1; \
	  done; \
	done
	@bad='$(call ctrl_bad,$*)'; log=$(@D)/$*.bad.log; \
	  timeout $(CTRL_TIMEOUT) $(call SIM_RUN,$(call ctrl_sources,$*),$*,1,+test=$(firstword $(call ctrl_tests,$*)) +bad=$${bad%%:*}) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call ctrl_expect_fail,$$status,$$log,$${bad#*:}) || exit 1
	@touch $@

$(CTRL_BUILD)/verilator/%.pass: unit-ctrl-inputs
	@mkdir -p $(@D)/$*
	@rm -f $@
	@verilator --binary --timing --assert --x-initial unique -Wno-fatal -j $(CTRL_THREADS) --top-module $* \
	  $(call ctrl_sources,$*) -Mdir $(@D)/$* -o $* > $(@D)/$*.build.log 2>&1 \
	  || { echo "FAIL: build of $*"; tail -n 30 $(@D)/$*.build.log; exit 1; }
	@for test in $(call ctrl_tests,$*); do \
	  for seed in $(CTRL_SEEDS); do \
	    log=$(@D)/$*.$$test.seed$$seed.log; \
	    timeout $(CTRL_TIMEOUT) $(@D)/$*/$* +verilator+seed+$$seed +test=$$test > $$log 2>&1 \
	      && status=0 || status=$$?; \
	    $(call ctrl_expect_pass,$$status,$$log) || exit 1; \
	  done; \
	done
	@for seed in $(CTRL_SEEDS); do \
	  log=$(@D)/$*.random_start.seed$$seed.log; \
	  timeout $(CTRL_TIMEOUT) $(@D)/$*/$* +verilator+seed+$$seed +verilator+rand+reset+2 +test=$(call ctrl_random,$*) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call ctrl_expect_pass,$$status,$$log) || exit 1; \
	done
	@bad='$(call ctrl_bad,$*)'; log=$(@D)/$*.bad.log; \
	  timeout $(CTRL_TIMEOUT) $(@D)/$*/$* +verilator+seed+1 +test=$(firstword $(call ctrl_tests,$*)) +bad=$${bad%%:*} > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call ctrl_expect_fail,$$status,$$log,$${bad#*:}) || exit 1
	@touch $@
