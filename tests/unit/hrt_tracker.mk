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

# Survivor of the top's mutants: an entry's issued bit reset to 1
# The proof shows that nothing the tracker reads can differ (its unmasked
# task, which also compares issued, must fail), and the unit bench's
# invariants must stop on entry 100 of a release 1.5 copy that carries it.
ISSUED_RESET_BUILD := build/survivors/issued_reset
ISSUED_RESET_UNIT := $(ISSUED_RESET_BUILD)/unit

.PHONY: survivor-issued-reset
survivor-issued-reset: $(R15_SRC)/applied tests/cases/issued_reset/miter.sv tests/cases/issued_reset/proof.sby
	rm -rf $(ISSUED_RESET_BUILD)
	mkdir -p $(ISSUED_RESET_BUILD)/proof $(ISSUED_RESET_UNIT)/rtl
	cp $(R15_SRC)/rtl/hrt_pkg.sv $(R15_SRC)/rtl/hrt_clock_gate.sv $(R15_SRC)/rtl/hrt_tracker_entry.sv \
	  sim/models/asap7_icg.v tests/cases/issued_reset/miter.sv tests/cases/issued_reset/proof.sby $(ISSUED_RESET_BUILD)/proof/
	sed -e 's/^module hrt_tracker_entry$$/module hrt_tracker_entry_mutant/' \
	  -e '0,/issued <= 1.b0;/s//issued <= 1'"'"'b1;/' \
	  $(R15_SRC)/rtl/hrt_tracker_entry.sv > $(ISSUED_RESET_BUILD)/proof/hrt_tracker_entry_mutant.sv
	[ "$$(diff $(R15_SRC)/rtl/hrt_tracker_entry.sv $(ISSUED_RESET_BUILD)/proof/hrt_tracker_entry_mutant.sv | grep -c '^>')" = 2 ]
	cd $(ISSUED_RESET_BUILD)/proof && sby -f proof.sby masked > masked.log 2>&1 || true
	cd $(ISSUED_RESET_BUILD)/proof && sby -f proof.sby unmasked > unmasked.log 2>&1 || true
	grep -q "DONE (PASS" $(ISSUED_RESET_BUILD)/proof/masked.log || { tail -5 $(ISSUED_RESET_BUILD)/proof/masked.log; echo "FAILED: the outputs that the tracker reads were not proved equal"; exit 1; }
	grep -q "DONE (FAIL" $(ISSUED_RESET_BUILD)/proof/unmasked.log || { tail -5 $(ISSUED_RESET_BUILD)/proof/unmasked.log; echo "FAILED: the proof that also compares issued did not fail"; exit 1; }
	cp $(addprefix $(R15_SRC)/,$(HRT_TRACKER_RTL)) $(ISSUED_RESET_UNIT)/rtl/
	sed -i -e '0,/^  import hrt_pkg::\*;$$/s//  import hrt_pkg::*;\n#(parameter int INDEX = 0)/' \
	  -e '0,/issued <= 1.b0;/s//issued <= 1'"'"'(INDEX == 100);/' $(ISSUED_RESET_UNIT)/rtl/hrt_tracker_entry.sv
	sed -i 's/hrt_tracker_entry u_entry (/hrt_tracker_entry #(.INDEX(entry)) u_entry (/' $(ISSUED_RESET_UNIT)/rtl/hrt_tracker.sv
	[ "$$(cat $(addprefix $(R15_SRC)/,$(HRT_TRACKER_RTL)) | diff - <(cat $(addprefix $(ISSUED_RESET_UNIT)/rtl/,$(notdir $(HRT_TRACKER_RTL)))) | grep -c '^>')" = 3 ]
	for variant in control mutant; do \
	  if [ $$variant = control ]; then rtl="$(addprefix $(R15_SRC)/,$(HRT_TRACKER_RTL))"; else rtl="$(addprefix $(ISSUED_RESET_UNIT)/rtl/,$(notdir $(HRT_TRACKER_RTL)))"; fi; \
	  for checks in invariants ports; do \
	    define=$$([ $$checks = invariants ] && echo -DHRT_TRACKER_INVARIANTS || true); \
	    verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal $$define \
	      --top-module hrt_tracker_tb -Mdir $(ISSUED_RESET_UNIT)/$$variant.$$checks \
	      $$rtl $(HRT_TRACKER_MODELS) $(HRT_TRACKER_TB) > $(ISSUED_RESET_UNIT)/$$variant.$$checks.build.log 2>&1; \
	    $(ISSUED_RESET_UNIT)/$$variant.$$checks/Vhrt_tracker_tb +seed=1 > $(ISSUED_RESET_UNIT)/$$variant.$$checks.log 2>&1 || true; \
	    echo "$$variant with $$checks: $$(grep -m1 -o 'free entry with state bits set' $(ISSUED_RESET_UNIT)/$$variant.$$checks.log || true) $$(grep -m1 -o 'BENCH [A-Z]*' $(ISSUED_RESET_UNIT)/$$variant.$$checks.log || echo 'no verdict')"; \
	  done; \
	done | tee $(ISSUED_RESET_UNIT)/summary.txt
	grep -qx "control with invariants:  BENCH PASS" $(ISSUED_RESET_UNIT)/summary.txt
	grep -qx "control with ports:  BENCH PASS" $(ISSUED_RESET_UNIT)/summary.txt
	grep -q "^mutant with invariants: free entry with state bits set" $(ISSUED_RESET_UNIT)/summary.txt
	! grep -q "^mutant with invariants:.*BENCH PASS" $(ISSUED_RESET_UNIT)/summary.txt
	@echo "survivor-issued-reset: ports proved blind to it, the unit bench's invariants stop it"
