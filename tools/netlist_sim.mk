# Bench runs of release 1.5's final netlists from random start states in the four-state simulator (poppy)

SHELL := /bin/bash

ifndef sim_judge
include tools/sim.mk
endif
ifndef SCAN_CELL_MODELS
include tools/scan.mk
endif

NETLIST_SIM_TOP ?= $(BUILD)/knifefish_hrt_950_spares/6_final.v
NETLIST_SIM_PARTITION ?= $(BUILD)/hrt_tracker_950_spares/6_final.v
NETLIST_SIM_SOURCES ?= $(BUILD)/release_1_5/src
NETLIST_SIM_BUILD ?= $(SIM_BUILD)/netlist
# test=cfg_reset starts from both resets at power-up and resets each domain
# alone later, in about two thirds of test=core_reset's time on the netlists.
NETLIST_SIM_RUN ?= test=cfg_reset
NETLIST_SIM_SEEDS ?= $(shell seq 1 16)
NETLIST_SIM_MIN_STARTS ?= 16
NETLIST_SIM_PERIOD_NS ?= 1.052
NETLIST_SIM_TIMEOUT_S ?= 1200
NETLIST_SIM_JOBS ?= 4
NETLIST_SIM_THREADS ?= 3

# cell models
# The reset flops of u_reset (DFFASRHQNx1) keep the kit's zero delay, unlike
# the scan flops. rst_n reaches link_cpl_ready through two of them, and the
# bench wants that output low 10 ps after rst_n falls.
NETLIST_SIM_CELL_MODELS = $(SCAN_CELL_MODELS)

# The netlists and the bench are copied first, so that every start reads the
# same files while a layout run or a new patch may rewrite them. The bench's
# checks bound into the RTL (tb/hrt_reset_checks.sv) name RTL signals and stay
# out. The kit's models define every ICG cell of both netlists, so the
# project's own ICG models (sim/models/asap7_icg.v) stay out too.
NETLIST_SIM_COPY = $(NETLIST_SIM_BUILD)/inputs
NETLIST_SIM_BENCH_SOURCES = $(addprefix $(NETLIST_SIM_SOURCES)/,rtl/hrt_pkg.sv model/hrt_model.sv \
  tb/hrt_tb_pkg.sv tb/knifefish_hrt_tb.sv)
NETLIST_SIM_FILES = $(NETLIST_SIM_COPY)/hrt_pkg.sv $(NETLIST_SIM_CELL_MODELS) \
  sim/models/fakeregfile_64x64.v sim/models/fakeram7_256x32.v \
  $(NETLIST_SIM_COPY)/hrt_tracker.v $(NETLIST_SIM_COPY)/knifefish_hrt.v \
  $(addprefix $(NETLIST_SIM_COPY)/,hrt_model.sv hrt_tb_pkg.sv knifefish_hrt_tb.sv)

# random starts of both netlists
# Each start draws every register and memory word of knifefish_hrt and its
# partitions at time 0 and keeps every assertion. The netlists are taken as
# they stand, so this check never starts a layout run.
.PHONY: sim-netlist-random-start

sim-netlist-random-start: $(NETLIST_SIM_CELL_MODELS)
	@rm -rf $(NETLIST_SIM_COPY) && mkdir -p $(NETLIST_SIM_COPY) $(NETLIST_SIM_BUILD)/logs
	@cp $(NETLIST_SIM_BENCH_SOURCES) $(NETLIST_SIM_COPY)/
	@cp $(NETLIST_SIM_PARTITION) $(NETLIST_SIM_COPY)/hrt_tracker.v
	@cp $(NETLIST_SIM_TOP) $(NETLIST_SIM_COPY)/knifefish_hrt.v
	@echo "partition $(NETLIST_SIM_PARTITION), top $(NETLIST_SIM_TOP), bench $(NETLIST_SIM_SOURCES)"
	@for file in $(NETLIST_SIM_FILES); do \
	  [ -s $$file ] || { echo "sim-netlist-random-start: $$file is missing"; exit 1; }; \
	done
	@cd $(NETLIST_SIM_COPY) && md5sum hrt_tracker.v knifefish_hrt.v knifefish_hrt_tb.sv hrt_tb_pkg.sv | tee inputs.md5
	@printf '%s\n' $(NETLIST_SIM_FILES) > $(NETLIST_SIM_BUILD)/files.f
	@$(sim_judge); \
	run=$(NETLIST_SIM_RUN); seeds="$(strip $(NETLIST_SIM_SEEDS))"; \
	starts=$$(printf '%s\n' $$seeds | sort -u | wc -l); \
	if [ $$starts -lt $(NETLIST_SIM_MIN_STARTS) ] || [ $$starts -ne $(words $(NETLIST_SIM_SEEDS)) ]; then \
	  echo "sim-netlist-random-start: $(words $(NETLIST_SIM_SEEDS)) seeds, $$starts distinct, at least $(NETLIST_SIM_MIN_STARTS) needed"; exit 1; fi; \
	start_run() { \
	  local seed=$$1 log=$(NETLIST_SIM_BUILD)/logs/$$run,start=$$1.log rc=0 begin=$$EPOCHREALTIME verdict; \
	  timeout $(NETLIST_SIM_TIMEOUT_S) $(POPPY) sim -f $(NETLIST_SIM_BUILD)/files.f -nospecify --top $(SIM_TOP) \
	    --seed $$seed --threads $(NETLIST_SIM_THREADS) --timescale 1ns/1ps \
	    --two-state=random:$$seed --two-state-module knifefish_hrt \
	    +$${run//,/ +} +seed=$$seed +period_ns=$(NETLIST_SIM_PERIOD_NS) > $$log 2>&1 || rc=$$?; \
	  if judge $$log $$rc; then verdict=pass; \
	  elif [ $$rc -eq 124 ]; then verdict="FAIL (timed out after $(NETLIST_SIM_TIMEOUT_S) s)"; \
	  else verdict="FAIL (exit $$rc) $$(grep -m1 'BENCH FAIL\|%Error\|^ERROR\|Assertion failed' $$log || true)"; fi; \
	  awk -v name="$$run,start=$$seed" -v verdict="$$verdict" -v begin=$$begin -v end=$$EPOCHREALTIME \
	    'BEGIN { printf "%-28s %7.1f s  %s\n", name, end - begin, verdict }' | tee $$log.verdict; \
	  return 0; \
	}; \
	for seed in $$seeds; do \
	  rm -f $(NETLIST_SIM_BUILD)/logs/$$run,start=$$seed.log*; \
	  while [ $$(jobs -rp | wc -l) -ge $(NETLIST_SIM_JOBS) ]; do wait -n || true; done; \
	  start_run $$seed & \
	done; \
	wait; \
	passed=0; failed=0; \
	for seed in $$seeds; do \
	  if grep -qs ' pass$$' $(NETLIST_SIM_BUILD)/logs/$$run,start=$$seed.log.verdict; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "sim-netlist-random-start: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] || echo "logs in $(NETLIST_SIM_BUILD)/logs"; \
	[ $$failed -eq 0 ] && [ $$passed -ge $(NETLIST_SIM_MIN_STARTS) ]
