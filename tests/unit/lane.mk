# Unit testbench of one candidate lane against the reference model, in the simulator and in Verilator, run from
# the repository root. The tool include defines SIM_RUN: $(call SIM_RUN,SOURCES,TOP,SEED,PLUSARGS).

LANE_BUILD ?= build/unit/lane
LANE_SEEDS ?= 1 2 3
LANE_THREADS ?= 4
LANE_TIMEOUT ?= 600
LANE_TESTS := random reset

# The clock gate's cell model comes from the PDK at run time, ahead of the file list
LANE_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
LANE_SOURCES := $(LANE_CELL_MODELS) -f tests/unit/cand_lane.f

# A good run exits 0 and prints BENCH PASS and no BENCH FAIL
lane_expect_pass = { test $(1) -eq 0 && grep -qx 'BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2) && echo "pass: $(2)"; } \
  || { echo "FAIL: $(2)"; tail -n 20 $(2); false; }

# The run against a wrong reference exits non-zero, names the mismatch and never prints BENCH PASS
lane_expect_fail = { test $(1) -ne 0 && grep -q 'capacity .*, model' $(2) && ! grep -qx 'BENCH PASS' $(2) \
  && echo "failed as expected: $(2)"; } \
  || { echo "FAIL: $(2) did not fail on the capacity check"; tail -n 20 $(2); false; }

.PHONY: unit-lane unit-lane-sim unit-lane-verilator unit-lane-inputs

unit-lane: unit-lane-sim unit-lane-verilator
	@echo "unit-lane: every run passed in both simulators, and each run against a wrong reference failed"

unit-lane-sim: $(LANE_BUILD)/sim/cand_lane_tb.pass

unit-lane-verilator: $(LANE_BUILD)/verilator/cand_lane_tb.pass

unit-lane-inputs:
	@test -n "$(strip $(call SIM_RUN,,,,))" || { echo "unit-lane: SIM_RUN is not defined; include the tool include first"; exit 1; }
	@ls $(LANE_CELL_MODELS) >/dev/null 2>&1 || { echo "unit-lane: cell models not found at '$(LANE_CELL_MODELS)'"; exit 1; }
	@test -f model/srs_model_pkg.sv || { echo "unit-lane: the reference model is missing"; exit 1; }

$(LANE_BUILD)/sim/cand_lane_tb.pass: unit-lane-inputs
	@mkdir -p $(@D)
	@rm -f $@
	@for test in $(LANE_TESTS); do \
	  for seed in $(LANE_SEEDS); do \
	    log=$(@D)/cand_lane_tb.$$test.seed$$seed.log; \
	    timeout $(LANE_TIMEOUT) $(call SIM_RUN,$(LANE_SOURCES),cand_lane_tb,$$seed,+seed=$$seed +test=$$test) > $$log 2>&1 \
	      && status=0 || status=$$?; \
	    $(call lane_expect_pass,$$status,$$log) || exit 1; \
	  done; \
	done
	@log=$(@D)/cand_lane_tb.bad.log; \
	  timeout $(LANE_TIMEOUT) $(call SIM_RUN,$(LANE_SOURCES),cand_lane_tb,1,+seed=1 +bad=model) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call lane_expect_fail,$$status,$$log) || exit 1
	@touch $@

$(LANE_BUILD)/verilator/cand_lane_tb.pass: unit-lane-inputs
	@mkdir -p $(@D)/cand_lane_tb
	@rm -f $@
	@verilator --binary --timing --assert --x-initial unique -Wno-fatal -j $(LANE_THREADS) --top-module cand_lane_tb \
	  $(LANE_SOURCES) -Mdir $(@D)/cand_lane_tb -o cand_lane_tb > $(@D)/cand_lane_tb.build.log 2>&1 \
	  || { echo "FAIL: build of cand_lane_tb"; tail -n 30 $(@D)/cand_lane_tb.build.log; exit 1; }
	@for test in $(LANE_TESTS); do \
	  for seed in $(LANE_SEEDS); do \
	    log=$(@D)/cand_lane_tb.$$test.seed$$seed.log; \
	    timeout $(LANE_TIMEOUT) $(@D)/cand_lane_tb/cand_lane_tb +verilator+seed+$$seed +seed=$$seed +test=$$test > $$log 2>&1 \
	      && status=0 || status=$$?; \
	    $(call lane_expect_pass,$$status,$$log) || exit 1; \
	  done; \
	done
	@for seed in $(LANE_SEEDS); do \
	  log=$(@D)/cand_lane_tb.random_start.seed$$seed.log; \
	  timeout $(LANE_TIMEOUT) $(@D)/cand_lane_tb/cand_lane_tb +verilator+seed+$$seed +verilator+rand+reset+2 +seed=$$seed +test=reset > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call lane_expect_pass,$$status,$$log) || exit 1; \
	done
	@log=$(@D)/cand_lane_tb.bad.log; \
	  timeout $(LANE_TIMEOUT) $(@D)/cand_lane_tb/cand_lane_tb +verilator+seed+1 +seed=1 +bad=model > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call lane_expect_fail,$$status,$$log) || exit 1
	@touch $@
