# Unit test and lint of the tracker partition, run from the project root:
#   make -f tests/unit/hrt_tracker.mk unit-hrt_tracker

HRT_TRACKER_BUILD := build/unit/hrt_tracker

HRT_TRACKER_RTL := \
	rtl/hrt_pkg.sv \
	rtl/hrt_clock_gate.sv \
	rtl/hrt_sram_2p64x64.sv \
	rtl/hrt_tracker_first.sv \
	rtl/hrt_tracker_encode.sv \
	rtl/hrt_tracker_picker.sv \
	rtl/hrt_tracker_entry.sv \
	rtl/hrt_tracker.sv

HRT_TRACKER_MODELS := \
	sim/models/asap7_icg.v \
	sim/models/fakeregfile_64x64.v

HRT_TRACKER_TB := tests/unit/hrt_tracker_tb.sv

# The shared package holds constants and helpers for the whole block, so its
# unused parameters and function bits are waived for this partition alone.
$(HRT_TRACKER_BUILD)/lint.vlt:
	mkdir -p $(HRT_TRACKER_BUILD)
	printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/hrt_pkg.sv"\nlint_off -rule UNUSEDSIGNAL -file "*/hrt_pkg.sv"\n' > $@

.PHONY: lint-hrt_tracker unit-hrt_tracker

lint-hrt_tracker: $(HRT_TRACKER_BUILD)/lint.vlt
	verilator --lint-only -Wall --top-module hrt_tracker $< $(HRT_TRACKER_RTL) $(HRT_TRACKER_MODELS)

# The internal invariants are compiled in here only (the sign-off runs the
# same bench, as an extra bench of the partition, through its ports alone).
unit-hrt_tracker:
	mkdir -p $(HRT_TRACKER_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal \
		-DHRT_TRACKER_INVARIANTS \
		--top-module hrt_tracker_tb -Mdir $(HRT_TRACKER_BUILD) \
		$(HRT_TRACKER_RTL) $(HRT_TRACKER_MODELS) $(HRT_TRACKER_TB)
	$(HRT_TRACKER_BUILD)/Vhrt_tracker_tb
