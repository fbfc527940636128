# Reference model self-test in Verilator and in the simulator, run from the repository root. The tool include
# defines SIM_RUN, as for the unit testbenches.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SELFTEST_SOURCES := -f tests/model/model_selftest.f

# A run passes when it exits 0, prints MODEL SELFTEST PASS and no FAIL line
model_expect_pass = { cat $(2); test $(1) -eq 0 && grep -qx 'MODEL SELFTEST PASS' $(2) && ! grep -q '^FAIL' $(2); } \
  || { echo "FAIL: $(2)"; false; }

.PHONY: model-selftest model-selftest-verilator model-selftest-sim

model-selftest: model-selftest-verilator model-selftest-sim
	@echo "model-selftest: passed in both simulators"

model-selftest-verilator:
	@mkdir -p $(MODEL_BUILD)
	verilator --binary --timing -j $(MODEL_THREADS) -Wno-fatal --top model_selftest $(MODEL_SELFTEST_SOURCES) \
	  --Mdir $(MODEL_BUILD)/verilator -o model_selftest
	@$(MODEL_BUILD)/verilator/model_selftest > $(MODEL_BUILD)/verilator.log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call model_expect_pass,$$status,$(MODEL_BUILD)/verilator.log)

model-selftest-sim:
	@mkdir -p $(MODEL_BUILD)
	@test -n "$(strip $(call SIM_RUN,,,,))" || { echo "model-selftest: SIM_RUN is not defined; include the tool include first"; exit 1; }
	@$(call SIM_RUN,$(MODEL_SELFTEST_SOURCES),model_selftest,1,) > $(MODEL_BUILD)/sim.log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call model_expect_pass,$$status,$(MODEL_BUILD)/sim.log)
