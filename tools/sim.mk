# Bench runs of knifefish_hrt in Verilator and in the four-state simulator (poppy)

SHELL := /bin/bash

SIM_BUILD ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 1.176
SIM_SEED ?= 1
SIM_RANDOM_SEEDS ?= 1 2 3
SIM_TIMEOUT_S ?= 600
SIM_BUDGET_S ?= 40

# The runs, as the sign-off names them: plusargs without '+', joined by ','.
# +period_ns is added last to each.
SIM_RUNS ?= test=workload test=fill test=chains test=chains,seed=2 \
            test=backpressure test=registers test=bad_completions \
            test=core_reset test=cfg_reset test=both_resets test=starvation \
            test=test_mode
SIM_RANDOM_START_RUN ?= test=fill

# Design files first, the package ahead of the rest, then the bench
SIM_DESIGN_FILES = rtl/hrt_pkg.sv $(filter-out rtl/hrt_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                   $(sort $(wildcard sim/models/*.v))
# Release 1.5's bench adds checks that are bound into the RTL, so they stay
# out of the netlists' runs.
SIM_BENCH_FILES = model/hrt_model.sv tb/hrt_tb_pkg.sv tb/knifefish_hrt_tb.sv $(wildcard tb/hrt_reset_checks.sv)
SIM_FILES = $(SIM_DESIGN_FILES) $(SIM_BENCH_FILES)
SIM_TOP = knifefish_hrt_tb

SIM_VERILATOR_DIR = $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN = $(SIM_VERILATOR_DIR)/$(SIM_TOP)
SIM_POPPY_CACHE = $(SIM_BUILD)/poppy/cache
SIM_FILE_LIST = $(SIM_BUILD)/files.f

VERILATOR ?= verilator
POPPY ?= poppy

# A log passes when the run exited 0, printed no BENCH FAIL and no error, and
# its last line (after Verilator's closing report) is BENCH PASS.
define sim_judge
judge() { \
  local log=$$1 rc=$$2; \
  [ $$rc -eq 0 ] || return 1; \
  ! grep -q "BENCH FAIL\|%Error\|^ERROR\|Assertion failed" $$log || return 1; \
  [ "$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ]; \
}
endef

.PHONY: sim-verilator sim-fourstate sim-random-start sim-random-start-survey sim-all sim-clean

$(SIM_FILE_LIST): $(SIM_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_FILES) > $@

$(SIM_VERILATOR_BIN): $(SIM_FILES)
	@mkdir -p $(SIM_VERILATOR_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(SIM_THREADS) --top-module $(SIM_TOP) \
	  --Mdir $(SIM_VERILATOR_DIR) -o $(SIM_TOP) $(SIM_FILES) > $(SIM_VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(SIM_VERILATOR_DIR)/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR_BIN)
	@mkdir -p $(SIM_BUILD)/logs/verilator; $(sim_judge); failed=0; total=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_BUILD)/logs/verilator/$$run.log; rc=0; \
	  start=$$(date +%s%N); \
	  timeout $(SIM_TIMEOUT_S) $(SIM_VERILATOR_BIN) +$${run//,/ +} +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  if judge $$log $$rc; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %-4s %6d ms  %s\n' "$$run" $$verdict $$ms "$$(grep -m1 'BENCH FAIL' $$log)"; \
	done; \
	echo "total $$total ms for $(words $(SIM_RUNS)) runs"; \
	if [ $$total -gt $$(( $(SIM_BUDGET_S) * 1000 )) ]; then echo "over the $(SIM_BUDGET_S) s budget"; failed=1; fi; \
	exit $$failed

sim-fourstate: $(SIM_FILE_LIST)
	@mkdir -p $(SIM_BUILD)/logs/fourstate; $(sim_judge); failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_BUILD)/logs/fourstate/$$run.log; rc=0; \
	  timeout $(SIM_TIMEOUT_S) $(POPPY) sim -f $(SIM_FILE_LIST) --top $(SIM_TOP) --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --timescale 1ns/1ps --cache $(SIM_POPPY_CACHE) \
	    +$${run//,/ +} +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
	  if judge $$log $$rc; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %-4s  %s\n' "$$run" $$verdict "$$(grep -m1 'BENCH FAIL\|^ERROR' $$log)"; \
	done; \
	exit $$failed

# The design's own assertions are invariants that hold from its first reset,
# and a random start breaks them before that reset has acted, so this run
# leaves them out and judges the design at its ports alone.
sim-random-start: $(SIM_FILE_LIST)
	@mkdir -p $(SIM_BUILD)/logs/random_start; $(sim_judge); failed=0; \
	run=$(SIM_RANDOM_START_RUN); \
	for seed in $(SIM_RANDOM_SEEDS); do \
	  log=$(SIM_BUILD)/logs/random_start/$$run,start=$$seed.log; rc=0; \
	  timeout $(SIM_TIMEOUT_S) $(POPPY) sim -f $(SIM_FILE_LIST) --top $(SIM_TOP) --seed $$seed \
	    --threads $(SIM_THREADS) --timescale 1ns/1ps --cache $(SIM_POPPY_CACHE) \
	    --two-state=random:$$seed --two-state-module knifefish_hrt --two-state-no-assert \
	    +$${run//,/ +} +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
	  if judge $$log $$rc; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-28s %-4s  %s\n' "$$run,start=$$seed" $$verdict "$$(grep -m1 'BENCH FAIL\|^ERROR' $$log)"; \
	done; \
	exit $$failed

# Survey of random starts with every assertion kept, the memory models'
# included: each start is one run of SIM_SURVEY_RUN, counted as a pass, a
# stop on the memory model's read-and-write check, or another failure. It
# measures how often a random start trips the model's check before the reset
# has acted; a run that ends in none of these (a time-out, a crash, no
# verdict) fails the survey. With SIM_SURVEY_ALL_PASS set, so does any start
# that does not pass.
SIM_SURVEY_RUN ?= test=core_reset
SIM_SURVEY_SEEDS ?= $(shell seq 1 64)
SIM_SURVEY_TIMEOUT_S ?= 120
sim-random-start-survey: $(SIM_FILE_LIST)
	@mkdir -p $(SIM_BUILD)/logs/survey; $(sim_judge); unjudged=0; passed=0; collided=0; other=0; \
	run=$(SIM_SURVEY_RUN); \
	for seed in $(SIM_SURVEY_SEEDS); do \
	  log=$(SIM_BUILD)/logs/survey/$$run,start=$$seed.log; rc=0; \
	  timeout $(SIM_SURVEY_TIMEOUT_S) $(POPPY) sim -f $(SIM_FILE_LIST) --top $(SIM_TOP) --seed $$seed \
	    --threads $(SIM_THREADS) --timescale 1ns/1ps --cache $(SIM_POPPY_CACHE) \
	    --two-state=random:$$seed --two-state-module knifefish_hrt \
	    +$${run//,/ +} +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
	  collision=$$(grep -m1 -A1 "read and write of address" $$log | tr -s ' \n' ' '); \
	  if [ $$rc -eq 124 ] || [ $$rc -gt 128 ] || ! grep -q "^BENCH PASS$$\|BENCH FAIL" $$log; then \
	    verdict="NO VERDICT (exit $$rc)"; unjudged=$$((unjudged + 1)); \
	  elif [ -n "$$collision" ] && [ $$(grep -c "^ERROR\|BENCH FAIL\|Assertion failed\|%Error" $$log) -eq $$(grep -c "read and write of address" $$log) ]; then \
	    verdict="collision: $$collision"; collided=$$((collided + 1)); \
	  elif judge $$log $$rc; then \
	    verdict=pass; passed=$$((passed + 1)); \
	  else \
	    verdict="other failure: $$(grep -m1 '^ERROR\|BENCH FAIL\|Assertion failed\|%Error' $$log)"; other=$$((other + 1)); \
	  fi; \
	  printf '%-28s %s\n' "$$run,start=$$seed" "$$verdict"; \
	done; \
	echo "survey of $(words $(SIM_SURVEY_SEEDS)) random starts of $$run: $$passed pass, $$collided stop on the memory model's read-and-write check alone, $$other fail otherwise, $$unjudged without a verdict"; \
	[ $$unjudged -eq 0 ] || { echo "survey failed: $$unjudged runs without a verdict"; exit 1; }; \
	[ -z "$(SIM_SURVEY_ALL_PASS)" ] || [ $$passed -eq $(words $(SIM_SURVEY_SEEDS)) ] || \
	  { echo "survey failed: $$((collided + other)) of $(words $(SIM_SURVEY_SEEDS)) starts did not pass"; exit 1; }

sim-all:
	@status=0; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim-verilator || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim-fourstate || status=1; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) sim-random-start || status=1; \
	exit $$status

sim-clean:
	rm -rf $(SIM_VERILATOR_DIR) $(SIM_BUILD)/poppy $(SIM_BUILD)/logs $(SIM_FILE_LIST)
