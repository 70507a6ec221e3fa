# Scan shift runs of the placed netlists in the four-state simulator (poppy)

SHELL := /bin/bash
BUILD ?= build
SCAN_BUILD ?= $(BUILD)/scan
SCAN_SIMULATOR ?= poppy
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_BENCH_WRITER := scripts/scan_shift/write_bench.py
SCAN_MACRO_MODELS := sim/models/fakeregfile_64x64.v sim/models/fakeram7_256x32.v
# Placement in CI; the sign-off runs it on the final netlists, whose chains
# carry the hold buffers of the clock tree and routing stages.
SCAN_STAGE ?= 3_place

# cell models
# The kit models its RVT cells only. The LVT and SLVT cells share their
# function, so each threshold gets a run-time copy under its own suffix. The
# primitives in the copies are guarded by defines, so they are read once.
# The scan flops' QN gets 10 ps in the copies: without any delay, a flop
# behind clock buffers or gates can take its neighbour's new value in the
# same time step.
SCAN_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SCAN_CELL_MODELS := $(foreach vt,R L SL,$(SCAN_BUILD)/cells/asap7_$(vt).v)

$(SCAN_BUILD)/cells/asap7_%.v: $(SCAN_KIT_MODELS)
	@test -n "$^" || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e '/^module SDFH/,/^endmodule/ s/buf (QN, int_fwire_IQN);/buf #(0.01) (QN, int_fwire_IQN);/' $^ > $@
	@test $$(grep -c 'buf #(0.01) (QN' $@) -eq 4 || { echo "$@: the scan flops' models have changed"; exit 1; }

# $(call scan_shift,LEVEL,NETLISTS,BENCH_OPTIONS)
# A run passes when the simulator exits 0 and its last line reports every
# chain of the bench passed.
define scan_shift
@mkdir -p $(SCAN_BUILD)/$(1)
python3 $(SCAN_BENCH_WRITER) --top $(1) --netlist $(BUILD)/$(1)/$(SCAN_STAGE).v \
  --chains $(BUILD)/$(1)/reports/3_place.scan_chains.rpt --seed $(SCAN_SEED) $(3) \
  --out $(SCAN_BUILD)/$(1)/scan_shift_tb.sv
@echo "scan shift of $(1): running"
@log=$(SCAN_BUILD)/$(1)/sim.log; \
start=$$EPOCHREALTIME; \
$(SCAN_SIMULATOR) sim -nospecify --threads $(SCAN_THREADS) --seed $(SCAN_SEED) --timescale 1ns/1ps \
  --top scan_shift_tb $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(2) $(SCAN_BUILD)/$(1)/scan_shift_tb.sv \
  > $$log 2>&1 && status=0 || status=$$?; \
chains=$$(grep -o 'CHAINS = [0-9]*' $(SCAN_BUILD)/$(1)/scan_shift_tb.sv | grep -o '[0-9]*$$'); \
{ grep '^FAIL' $$log || true; } | head -n 20; \
closing=$$(grep -v '^\s*$$' $$log | tail -n 1); \
awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "scan shift of $(1): %.1f s\n", end - start }'; \
if [ $$status -ne 0 ] || [ "$$closing" != "scan shift: $$chains passed, 0 failed" ]; then \
  tail -n 2 $$log; echo "scan shift of $(1) failed, log in $$log"; exit 1; fi; \
echo "$$closing"
endef

.PHONY: scan-sim-hrt_tracker scan-sim-knifefish_hrt

# Each chain is shifted for twice its length, so a whole chain of pattern
# bits comes out at scan_out.
SCAN_EXTRA := 1024
SCAN_TRACKER_OPTIONS := --clock clk --hold scan_en=1 --extra $(SCAN_EXTRA)
SCAN_TOP_OPTIONS := --partition hrt_tracker=$(BUILD)/hrt_tracker/reports/3_place.scan_chains.rpt \
  --clock clk --clock cfg_clk --hold scan_en=1 --hold test_mode=1 --extra $(SCAN_EXTRA)

scan-sim-hrt_tracker: $(SCAN_CELL_MODELS) $(BUILD)/hrt_tracker/$(SCAN_STAGE).v $(SCAN_BENCH_WRITER)
	$(call scan_shift,hrt_tracker,$(BUILD)/hrt_tracker/$(SCAN_STAGE).v,$(SCAN_TRACKER_OPTIONS))

# The partitions run from their own placed netlist.
scan-sim-knifefish_hrt: $(SCAN_CELL_MODELS) $(BUILD)/knifefish_hrt/$(SCAN_STAGE).v \
    $(BUILD)/hrt_tracker/$(SCAN_STAGE).v $(SCAN_BENCH_WRITER)
	$(call scan_shift,knifefish_hrt,$(BUILD)/hrt_tracker/$(SCAN_STAGE).v $(BUILD)/knifefish_hrt/$(SCAN_STAGE).v,$(SCAN_TOP_OPTIONS))

# The ECO's final top keeps the released top's chains, so its bench is
# written from the released chain report.
.PHONY: scan-sim-knifefish_hrt_eco1
SCAN_ECO1_NETLIST := $(BUILD)/knifefish_hrt_eco1/6_final.v
scan-sim-knifefish_hrt_eco1: $(SCAN_CELL_MODELS) $(SCAN_ECO1_NETLIST) $(BUILD)/hrt_tracker/6_final.v $(SCAN_BENCH_WRITER)
	@mkdir -p $(SCAN_BUILD)/knifefish_hrt_eco1
	python3 $(SCAN_BENCH_WRITER) --top knifefish_hrt --netlist $(SCAN_ECO1_NETLIST) \
	  --chains $(BUILD)/knifefish_hrt/reports/3_place.scan_chains.rpt --seed $(SCAN_SEED) $(SCAN_TOP_OPTIONS) \
	  --out $(SCAN_BUILD)/knifefish_hrt_eco1/scan_shift_tb.sv
	@log=$(SCAN_BUILD)/knifefish_hrt_eco1/sim.log; \
	$(SCAN_SIMULATOR) sim -nospecify --threads $(SCAN_THREADS) --seed $(SCAN_SEED) --timescale 1ns/1ps \
	  --top scan_shift_tb $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(BUILD)/hrt_tracker/6_final.v $(SCAN_ECO1_NETLIST) \
	  $(SCAN_BUILD)/knifefish_hrt_eco1/scan_shift_tb.sv > $$log 2>&1 && status=0 || status=$$?; \
	chains=$$(grep -o 'CHAINS = [0-9]*' $(SCAN_BUILD)/knifefish_hrt_eco1/scan_shift_tb.sv | grep -o '[0-9]*$$'); \
	closing=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$closing" != "scan shift: $$chains passed, 0 failed" ]; then \
	  tail -n 2 $$log; echo "scan shift of the ECO's top failed, log in $$log"; exit 1; fi; \
	echo "scan shift of the ECO's top: $$closing"

# The second implementation's chains were stitched again once its clock tree
# stood, so its bench is written from the clock tree stage's chain report.
.PHONY: scan-sim-knifefish_hrt_impl2
SCAN_IMPL2_NETLIST := $(BUILD)/knifefish_hrt_impl2/6_final.v
SCAN_IMPL2_CHAINS := $(BUILD)/knifefish_hrt_impl2/reports/4_cts.scan_chains.rpt
scan-sim-knifefish_hrt_impl2: $(SCAN_CELL_MODELS) $(SCAN_IMPL2_NETLIST) $(BUILD)/hrt_tracker/6_final.v $(SCAN_BENCH_WRITER)
	@mkdir -p $(SCAN_BUILD)/knifefish_hrt_impl2
	python3 $(SCAN_BENCH_WRITER) --top knifefish_hrt --netlist $(SCAN_IMPL2_NETLIST) \
	  --chains $(SCAN_IMPL2_CHAINS) --seed $(SCAN_SEED) $(SCAN_TOP_OPTIONS) \
	  --out $(SCAN_BUILD)/knifefish_hrt_impl2/scan_shift_tb.sv
	@log=$(SCAN_BUILD)/knifefish_hrt_impl2/sim.log; \
	$(SCAN_SIMULATOR) sim -nospecify --threads $(SCAN_THREADS) --seed $(SCAN_SEED) --timescale 1ns/1ps \
	  --top scan_shift_tb $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(BUILD)/hrt_tracker/6_final.v $(SCAN_IMPL2_NETLIST) \
	  $(SCAN_BUILD)/knifefish_hrt_impl2/scan_shift_tb.sv > $$log 2>&1 && status=0 || status=$$?; \
	chains=$$(grep -o 'CHAINS = [0-9]*' $(SCAN_BUILD)/knifefish_hrt_impl2/scan_shift_tb.sv | grep -o '[0-9]*$$'); \
	closing=$$(grep -v '^\s*$$' $$log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$closing" != "scan shift: $$chains passed, 0 failed" ]; then \
	  tail -n 2 $$log; echo "scan shift of the second implementation failed, log in $$log"; exit 1; fi; \
	echo "scan shift of the second implementation: $$closing"

# 950 MHz speed grade: the final netlists of both levels, the partition's
# chains as placed and the top's as stitched again after its clock tree
# $(call scan_shift_final,NAME,TOP,NETLISTS,TOP_NETLIST,CHAINS,OPTIONS)
define scan_shift_final
@mkdir -p $(SCAN_BUILD)/$(1)
python3 $(SCAN_BENCH_WRITER) --top $(2) --netlist $(4) --chains $(5) --seed $(SCAN_SEED) $(6) \
  --out $(SCAN_BUILD)/$(1)/scan_shift_tb.sv
@echo "scan shift of $(1): running"
@log=$(SCAN_BUILD)/$(1)/sim.log; \
$(SCAN_SIMULATOR) sim -nospecify --threads $(SCAN_THREADS) --seed $(SCAN_SEED) --timescale 1ns/1ps \
  --top scan_shift_tb $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(3) $(SCAN_BUILD)/$(1)/scan_shift_tb.sv \
  > $$log 2>&1 && status=0 || status=$$?; \
chains=$$(grep -o 'CHAINS = [0-9]*' $(SCAN_BUILD)/$(1)/scan_shift_tb.sv | grep -o '[0-9]*$$'); \
{ grep '^FAIL' $$log || true; } | head -n 20; \
closing=$$(grep -v '^\s*$$' $$log | tail -n 1); \
if [ $$status -ne 0 ] || [ "$$closing" != "scan shift: $$chains passed, 0 failed" ]; then \
  tail -n 2 $$log; echo "scan shift of $(1) failed, log in $$log"; exit 1; fi; \
echo "scan shift of $(1): $$closing"
endef

.PHONY: scan-sim-hrt_tracker_950 scan-sim-knifefish_hrt_950
SCAN_950_PARTITION := $(BUILD)/hrt_tracker_950/6_final.v
SCAN_950_PARTITION_CHAINS := $(BUILD)/hrt_tracker_950/reports/3_place.scan_chains.rpt
SCAN_950_TOP := $(BUILD)/knifefish_hrt_950/6_final.v
SCAN_950_TOP_CHAINS := $(BUILD)/knifefish_hrt_950/reports/4_cts.scan_chains.rpt
SCAN_950_TOP_OPTIONS := --partition hrt_tracker=$(SCAN_950_PARTITION_CHAINS) \
  --clock clk --clock cfg_clk --hold scan_en=1 --hold test_mode=1 --extra $(SCAN_EXTRA)

scan-sim-hrt_tracker_950: $(SCAN_CELL_MODELS) $(SCAN_950_PARTITION) $(SCAN_BENCH_WRITER)
	$(call scan_shift_final,hrt_tracker_950,hrt_tracker,$(SCAN_950_PARTITION),$(SCAN_950_PARTITION),$(SCAN_950_PARTITION_CHAINS),$(SCAN_TRACKER_OPTIONS))

scan-sim-knifefish_hrt_950: $(SCAN_CELL_MODELS) $(SCAN_950_TOP) $(SCAN_950_PARTITION) $(SCAN_BENCH_WRITER)
	$(call scan_shift_final,knifefish_hrt_950,knifefish_hrt,$(SCAN_950_PARTITION) $(SCAN_950_TOP),$(SCAN_950_TOP),$(SCAN_950_TOP_CHAINS),$(SCAN_950_TOP_OPTIONS))

# Release 1.4: the 950 MHz levels with spare cells, whose spare flops are on
# no chain
.PHONY: scan-sim-hrt_tracker_950_spares scan-sim-knifefish_hrt_950_spares
SCAN_SPARES_PARTITION := $(BUILD)/hrt_tracker_950_spares/6_final.v
SCAN_SPARES_PARTITION_CHAINS := $(BUILD)/hrt_tracker_950_spares/reports/3_place.scan_chains.rpt
SCAN_SPARES_TOP := $(BUILD)/knifefish_hrt_950_spares/6_final.v
SCAN_SPARES_TOP_CHAINS := $(BUILD)/knifefish_hrt_950_spares/reports/4_cts.scan_chains.rpt
SCAN_SPARES_TOP_OPTIONS := --partition hrt_tracker=$(SCAN_SPARES_PARTITION_CHAINS) \
  --clock clk --clock cfg_clk --hold scan_en=1 --hold test_mode=1 --extra $(SCAN_EXTRA)

scan-sim-hrt_tracker_950_spares: $(SCAN_CELL_MODELS) $(SCAN_SPARES_PARTITION) $(SCAN_BENCH_WRITER)
	$(call scan_shift_final,hrt_tracker_950_spares,hrt_tracker,$(SCAN_SPARES_PARTITION),$(SCAN_SPARES_PARTITION),$(SCAN_SPARES_PARTITION_CHAINS),$(SCAN_TRACKER_OPTIONS))

scan-sim-knifefish_hrt_950_spares: $(SCAN_CELL_MODELS) $(SCAN_SPARES_TOP) $(SCAN_SPARES_PARTITION) $(SCAN_BENCH_WRITER)
	$(call scan_shift_final,knifefish_hrt_950_spares,knifefish_hrt,$(SCAN_SPARES_PARTITION) $(SCAN_SPARES_TOP),$(SCAN_SPARES_TOP),$(SCAN_SPARES_TOP_CHAINS),$(SCAN_SPARES_TOP_OPTIONS))
