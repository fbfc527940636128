# Unit testbenches of the 3.0 stores and of the front end on the 3.0 sources, in the simulator and in Verilator, run
# from the repository root

REBANK_UNIT_BUILD ?= build/rebank_unit
REBANK_UNIT_SEEDS ?= 1 2 3
REBANK_UNIT_THREADS ?= 4
REBANK_UNIT_BENCHES := chan_store cov_store front
REBANK_UNIT_SOURCES = $(REBANK_UNIT_CELLS_$(1)) -f tests/rebank/$(1).f
REBANK_UNIT_CELLS_front = $(FRONT_CELL_MODELS)

# Runs that must fail, as plusarg:message: illegal accesses, each on that assertion of the store, and the front
# bench's own bad runs
REBANK_UNIT_BAD_chan_store := unread:write_over_unread other_half:write_over_unread same_bank:read_write_same_bank
REBANK_UNIT_BAD_cov_store := entry:write_entry_range word:read_word_range
REBANK_UNIT_BAD_front = $(FRONT_BAD)

# Good run: exit 0, a BENCH PASS line and no BENCH FAIL
REBANK_UNIT_EXPECT_PASS = { test $(1) -eq 0 && grep -qx 'BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2) \
    && echo "pass: $(2)"; } || { echo "FAIL: $(2)"; tail -n 20 $(2); false; }

# Bad run: non-zero exit, the message named and no BENCH PASS
REBANK_UNIT_EXPECT_FAIL = { test $(1) -ne 0 && grep -q "$(3)" $(2) && ! grep -qx 'BENCH PASS' $(2) \
    && echo "failed as expected on $(3): $(2)"; } \
    || { echo "FAIL: $(2) did not fail on $(3)"; tail -n 20 $(2); false; }

.PHONY: unit-3.0 unit-3.0-sim unit-3.0-verilator

unit-3.0: src-3.0 unit-3.0-sim unit-3.0-verilator
	@echo "unit-3.0: both stores and the front end passed in both simulators, and every bad run failed as it should"

unit-3.0-sim: $(REBANK_UNIT_BENCHES:%=$(REBANK_UNIT_BUILD)/sim/%.pass)

unit-3.0-verilator: $(REBANK_UNIT_BENCHES:%=$(REBANK_UNIT_BUILD)/verilator/%.pass)

# Simulator
$(REBANK_UNIT_BUILD)/sim/%.pass: src-3.0
	@mkdir -p $(@D)
	@rm -f $@
	@for seed in $(REBANK_UNIT_SEEDS); do \
	  log=$(@D)/$*.seed$$seed.log; \
	  $(call SIM_RUN,$(call REBANK_UNIT_SOURCES,$*),$*_tb,$$seed,) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call REBANK_UNIT_EXPECT_PASS,$$status,$$log) || exit 1; \
	done
	@for run in $(REBANK_UNIT_BAD_$*); do \
	  log=$(@D)/$*.bad_$${run%%:*}.log; \
	  $(call SIM_RUN,$(call REBANK_UNIT_SOURCES,$*),$*_tb,1,+bad=$${run%%:*}) > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call REBANK_UNIT_EXPECT_FAIL,$$status,$$log,$${run##*:}) || exit 1; \
	done
	@touch $@

# Verilator, one build per bench and then every run
$(REBANK_UNIT_BUILD)/verilator/%.pass: src-3.0
	@mkdir -p $(@D)/$*
	@rm -f $@
	@verilator --binary --timing -Wno-fatal -j $(REBANK_UNIT_THREADS) --top-module $*_tb \
	  $(call REBANK_UNIT_SOURCES,$*) -Mdir $(@D)/$* -o $*_tb > $(@D)/$*.build.log 2>&1 \
	  || { echo "FAIL: build of $*_tb"; tail -n 30 $(@D)/$*.build.log; exit 1; }
	@for seed in $(REBANK_UNIT_SEEDS); do \
	  log=$(@D)/$*.seed$$seed.log; \
	  $(@D)/$*/$*_tb +verilator+seed+$$seed > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call REBANK_UNIT_EXPECT_PASS,$$status,$$log) || exit 1; \
	done
	@for run in $(REBANK_UNIT_BAD_$*); do \
	  log=$(@D)/$*.bad_$${run%%:*}.log; \
	  $(@D)/$*/$*_tb +verilator+seed+1 +bad=$${run%%:*} > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  $(call REBANK_UNIT_EXPECT_FAIL,$$status,$$log,$${run##*:}) || exit 1; \
	done
	@touch $@
