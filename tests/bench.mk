# Top-level testbench runs, from the repository root: each run in Verilator, built as the sign-off bench check
# builds it, and in the simulator. The tool include defines SIM_RUN and SIM_RUN_RANDOM_START:
# $(call SIM_RUN,SOURCES,TOP,SEED,PLUSARGS) runs one testbench and exits non-zero on $error or a failed assertion,
# and SIM_RUN_RANDOM_START does the same from a random two-state start.

ifndef SIM_TOOL
include tools/tools.mk
endif

BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.952
BENCH_SEED ?= 1
BENCH_TIMEOUT ?= 900

# The clock gate's cell model comes from the PDK at run time, ahead of the RTL for its timescale, and packages
# come ahead of the modules that import them
BENCH_CELL_MODELS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_RTL ?= $(BENCH_CELL_MODELS) $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard rtl/models/*.sv))
BENCH_FILES := $(shell grep -v '^+' tb/bench.f)
BENCH_SOURCES := $(BENCH_RTL) -f tb/bench.f

# Runs and their plusargs; Verilator's seed comes first, as sign-off's bench check gives it, and the period of
# core_clk is added last
BENCH_RUNS := workload mix1 mix2 override malformed noise back_to_back resets reset_sweep reset_start ring align
bench_args_workload := +test=workload
bench_args_mix1 := +test=mix +seed=1
bench_args_mix2 := +test=mix +seed=2
bench_args_override := +test=override
bench_args_malformed := +test=malformed
bench_args_noise := +test=noise
bench_args_back_to_back := +test=back_to_back
bench_args_resets := +test=resets
bench_args_reset_sweep := +test=reset_sweep
bench_args_reset_start := +test=reset_start
bench_args_ring := +test=ring
bench_args_align := +test=align

# The run from a random start state: every register and memory starts at random
BENCH_RANDOM_START := reset_start
bench_random_plusarg = $(if $(filter $(1),$(BENCH_RANDOM_START)),+verilator+rand+reset+2)

# A run passes when it exits 0, prints no BENCH FAIL or error, and its last line of its own is BENCH PASS.
# Verilator's closing report, FIGURE and SIGNOFF lines are not the bench's verdict.
define bench_verdict
last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^[[:space:]]*$$' $(2) | tail -n 1); \
cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(2)); \
figures=$$({ grep '^FIGURE ' $(2) || true; } | cut -d' ' -f2- | tr '\n' ' '); \
if [ "$(3)" -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(2); then \
  verdict=PASS; else verdict=FAIL; fi; \
printf '%-13s %s%s %s\n' $(1) $$verdict "$${cpu:+ (cpu $$cpu s)}" "$$figures" | tee $@; \
test $$verdict = PASS || { grep -m 5 -e MISMATCH -e 'BENCH FAIL' -e Error $(2) | sed 's/^/    /'; true; }
endef

BENCH_VERILATOR := $(BENCH_BUILD)/verilator
BENCH_BIN := $(BENCH_VERILATOR)/obj/bench
BENCH_SIM := $(BENCH_BUILD)/sim

.PHONY: bench bench-build bench-sim FORCE

bench: $(BENCH_RUNS:%=$(BENCH_VERILATOR)/%.verdict)
	@cat $(BENCH_RUNS:%=$(BENCH_VERILATOR)/%.verdict) | awk '{ if ($$2 != "PASS") bad++; if ($$3 == "(cpu") cpu += $$4 } \
	  END { printf "bench: %d of %d runs failed, %.1f s of cpu in all\n", bad, NR, cpu; exit bad > 0 }'

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) tb/bench.f
	@ls $(BENCH_CELL_MODELS) >/dev/null 2>&1 || { echo "bench: cell models not found at '$(BENCH_CELL_MODELS)'"; exit 1; }
	@mkdir -p $(BENCH_VERILATOR)
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY --top-module sunshiner_srs_tb -Mdir $(BENCH_VERILATOR)/obj -o bench \
	  -j $(BENCH_THREADS) -CFLAGS -O1 $(BENCH_SOURCES) > $(BENCH_VERILATOR)/build.log 2>&1 \
	  || { grep -m 20 -e '%Error' -e 'error:' $(BENCH_VERILATOR)/build.log; false; }

$(BENCH_VERILATOR)/%.verdict: $(BENCH_BIN) FORCE
	@log=$(BENCH_VERILATOR)/$*.log; \
	timeout $(BENCH_TIMEOUT) $(BENCH_BIN) +verilator+seed+$(BENCH_SEED) $(bench_args_$*) $(call bench_random_plusarg,$*) \
	  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	  && status=0 || status=$$?; \
	code=$$status; $(call bench_verdict,$*,$$log,$$code)

bench-sim: $(BENCH_RUNS:%=$(BENCH_SIM)/%.verdict)
	@cat $(BENCH_RUNS:%=$(BENCH_SIM)/%.verdict) | awk '{ if ($$2 != "PASS") bad++ } \
	  END { printf "bench-sim: %d of %d runs failed\n", bad, NR; exit bad > 0 }'

$(BENCH_SIM)/%.verdict: FORCE
	@test -n "$(strip $(call SIM_RUN,,,,))" || { echo "bench-sim: SIM_RUN is not defined; include the tool include first"; exit 1; }
	@ls $(BENCH_CELL_MODELS) >/dev/null 2>&1 || { echo "bench-sim: cell models not found at '$(BENCH_CELL_MODELS)'"; exit 1; }
	@test -z "$(filter $*,$(BENCH_RANDOM_START))" || test -n "$(strip $(call SIM_RUN_RANDOM_START,,,,))" \
	  || { echo "$* FAIL: SIM_RUN_RANDOM_START is not defined in the tool include" | tee $@; exit 1; }
	@mkdir -p $(BENCH_SIM)
	@log=$(BENCH_SIM)/$*.log; \
	timeout $(BENCH_TIMEOUT) $(call $(if $(filter $*,$(BENCH_RANDOM_START)),SIM_RUN_RANDOM_START,SIM_RUN),$(BENCH_SOURCES),sunshiner_srs_tb,$(BENCH_SEED),$(bench_args_$*) +period_ns=$(BENCH_PERIOD_NS)) \
	  > $$log 2>&1 \
	  && status=0 || status=$$?; \
	code=$$status; $(call bench_verdict,$*,$$log,$$code)

FORCE:
