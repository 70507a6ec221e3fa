# Lint and smoke test of the top level, run from the project root:
#   make -f tests/unit/top_smoke.mk lint-top unit-top

UNIT_TOP_BUILD := build/unit/top

UNIT_TOP_RTL := \
	rtl/hrt_pkg.sv \
	rtl/hrt_clock_gate.sv \
	rtl/hrt_sync.sv \
	rtl/hrt_fifo.sv \
	rtl/hrt_sram_1p256x32.sv \
	rtl/hrt_sram_2p64x64.sv \
	rtl/hrt_tracker_first.sv \
	rtl/hrt_tracker_encode.sv \
	rtl/hrt_tracker_picker.sv \
	rtl/hrt_tracker_entry.sv \
	rtl/hrt_tracker.sv \
	rtl/hrt_reset_ctrl.sv \
	rtl/hrt_regport.sv \
	rtl/hrt_ingress.sv \
	rtl/hrt_decode.sv \
	rtl/hrt_egress_queue.sv \
	rtl/hrt_egress.sv \
	rtl/hrt_return.sv \
	rtl/knifefish_hrt.sv

UNIT_TOP_MODELS := \
	sim/models/asap7_icg.v \
	sim/models/fakeregfile_64x64.v \
	sim/models/fakeram7_256x32.v

UNIT_TOP_TB := tests/unit/top_smoke_tb.sv

# The shared package holds constants and helpers for the whole block, so its
# unused parameters and function bits are waived here.
$(UNIT_TOP_BUILD)/lint.vlt:
	mkdir -p $(UNIT_TOP_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/hrt_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*/hrt_pkg.sv"\n' > $@

.PHONY: lint-top unit-top

lint-top: $(UNIT_TOP_BUILD)/lint.vlt
	verilator --lint-only -Wall --top-module knifefish_hrt $< $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS)

unit-top:
	mkdir -p $(UNIT_TOP_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal \
		--top-module top_smoke_tb -Mdir $(UNIT_TOP_BUILD)/obj \
		$(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_TB)
	$(UNIT_TOP_BUILD)/obj/Vtop_smoke_tb +verilator+seed+1
