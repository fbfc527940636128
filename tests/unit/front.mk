# Unit testbench of the front end (ingest, pass, alignment fit, covariance engine with both stores), in the simulator
# and in Verilator, run from the repository root. The tool include defines SIM_RUN.

FRONT_BUILD ?= build/unit/front
FRONT_SEEDS ?= 1 2 3
FRONT_THREADS ?= 4
FRONT_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
FRONT_SOURCES := $(FRONT_CELL_MODELS) -f tests/unit/front.f

# Runs that must fail, as plusarg:message: a corrupted expectation, a pass that does not wait for the loop, and
# ALIGN words expected to move when a pass starts
FRONT_BAD := entry:BENCH.FAIL early:derotation_phase hold:ALIGN_R

front_expect_pass = { test $(1) -eq 0 && grep -qx 'BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2) \
  && echo "pass: $(2)"; } \
  || { echo "FAIL: $(2)"; tail -n 20 $(2); false; }

front_expect_fail = { test $(1) -ne 0 && grep -q "$(3)" $(2) && ! grep -qx 'BENCH PASS' $(2) \
  && echo "failed as expected on $(3): $(2)"; } \
  || { echo "FAIL: $(2) did not fail on $(3)"; tail -n 20 $(2); false; }

.PHONY: unit-front unit-front-sim unit-front-verilator unit-front-inputs

unit-front: unit-front-sim unit-front-verilator
	@echo "unit-front: every run passed in both simulators, and every bad run failed as it should"

unit-front-inputs:
	@test -n "$(strip $(call SIM_RUN,,,,))" \
	  || { echo "unit-front: SIM_RUN is not defined; include the tool include first"; exit 1; }
	@ls $(FRONT_CELL_MODELS) >/dev/null 2>&1 || { echo "unit-front: cell models not found at '$(FRONT_CELL_MODELS)'"; exit 1; }

unit-front-sim: unit-front-inputs
	@mkdir -p $(FRONT_BUILD)/sim
	@for seed in $(FRONT_SEEDS); do \
	  log=$(FRONT_BUILD)/sim/seed$$seed.log; \
	  $(call SIM_RUN,$(FRONT_SOURCES),front_tb,$$seed,) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call front_expect_pass,$$status,$$log) || exit 1; \
	done
	@for run in $(FRONT_BAD); do \
	  log=$(FRONT_BUILD)/sim/bad_$${run%%:*}.log; \
	  $(call SIM_RUN,$(FRONT_SOURCES),front_tb,1,+bad=$${run%%:*}) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call front_expect_fail,$$status,$$log,$${run##*:}) || exit 1; \
	done

unit-front-verilator: unit-front-inputs
	@mkdir -p $(FRONT_BUILD)/verilator
	@verilator --binary --timing -Wno-fatal -j $(FRONT_THREADS) --top-module front_tb $(FRONT_SOURCES) \
	  -Mdir $(FRONT_BUILD)/verilator/obj -o front_tb > $(FRONT_BUILD)/verilator/build.log 2>&1 \
	  || { echo "FAIL: build of front_tb"; tail -n 30 $(FRONT_BUILD)/verilator/build.log; exit 1; }
	@for seed in $(FRONT_SEEDS); do \
	  log=$(FRONT_BUILD)/verilator/seed$$seed.log; \
	  $(FRONT_BUILD)/verilator/obj/front_tb +verilator+seed+$$seed > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call front_expect_pass,$$status,$$log) || exit 1; \
	done
	@for run in $(FRONT_BAD); do \
	  log=$(FRONT_BUILD)/verilator/bad_$${run%%:*}.log; \
	  $(FRONT_BUILD)/verilator/obj/front_tb +verilator+seed+1 +bad=$${run%%:*} > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call front_expect_fail,$$status,$$log,$${run##*:}) || exit 1; \
	done
