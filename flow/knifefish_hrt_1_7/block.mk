# Top level of release 1.7: release 1.6's sources with the register port's
# mend, synthesized and laid out again by release 1.5's top flow over
# release 1.5's partition
#
# The patches in eco/ are applied to a copy of release 1.5's sources. The
# stage rules of flow/knifefish_hrt_950_spares/block.mk run again in a
# make of their own, pointed at this copy and at this release's folder, so
# that both releases share one set of stage rules and scripts.

R17_DIR := $(BUILD)/release_1_7
R17_SRC := $(R17_DIR)/src
R17_PATCHES := eco/busy_1_6.patch eco/tests_1_6.patch eco/regport_1_7.patch eco/tests_1_7.patch

TOP17_DIR := $(BUILD)/knifefish_hrt_1_7
# The layout stages also hold the range compares to the room that the limit
# compare's metal fix needs (constraints/knifefish_hrt_1_7_impl.sdc). Laid
# out with release 1.5's constraints alone, the fix left -27.0 ps (run Z3).
TOP17_IMPL_SDC := constraints/knifefish_hrt_1_7_impl.sdc
TOP17_MAKE = $(MAKE) --no-print-directory TOPSP_DIR=$(TOP17_DIR) TOPSP_SOURCE_DIR=$(R17_SRC) \
  TOPSP_IMPL_SDC=$(TOP17_IMPL_SDC)

.PHONY: r17-source test-r17-patch synth-knifefish_hrt_1_7 route-knifefish_hrt_1_7

# patched copy
# A patch that no longer applies exactly, offsets and fuzz included, fails
# the build.
$(R17_SRC)/inputs.sum: $(R15_SRC)/applied $(R17_PATCHES) FORCE
	@mkdir -p $(@D)
	@md5sum $(R15_TOP_SOURCES) $(R15_SRC)/tb/* $(R15_SRC)/model/*.sv $(R17_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R17_SRC)/applied: $(R17_SRC)/inputs.sum
	@find $(R17_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sum -exec rm -rf {} +
	@cp -r $(addprefix $(R15_SRC)/,$(ECO1_COPIED)) $(R17_SRC)/
	@for file in $(R17_PATCHES); do \
	  out=$$(patch -d $(R17_SRC) -p1 --batch --forward --fuzz=0 < $$file 2>&1) || \
	    { echo "$$out"; echo "$$file does not apply to release 1.5's sources"; exit 1; }; \
	  if echo "$$out" | grep -q "offset"; then \
	    echo "$$out"; echo "$$file applies only with an offset"; exit 1; fi; \
	done
	@find $(R17_SRC) -name '*.orig' -delete
	@touch $@
	@echo "r17-source: $(R17_PATCHES) applied in $(R17_SRC)"

r17-source: $(R17_SRC)/applied

# A stale patch must stop release 1.7's copy as it stops the earlier ones.
test-r17-patch: $(R15_SRC)/applied
	@rm -rf $(BUILD)/r17_patch_test
	@if $(MAKE) --no-print-directory R17_DIR=$(BUILD)/r17_patch_test \
	    R17_PATCHES=tests/cases/eco_stale.patch r17-source > $(BUILD)/r17_patch_test.log 2>&1; then \
	  echo "FAILED: a stale patch was applied"; exit 1; fi
	@grep -q "does not apply\|only with an offset" $(BUILD)/r17_patch_test.log || \
	  { tail -5 $(BUILD)/r17_patch_test.log; echo "FAILED: the stale patch failed for another reason"; exit 1; }
	@echo "test-r17-patch: a stale patch stops release 1.7's copy"

# synthesis and layout, release 1.5's stages on this copy
synth-knifefish_hrt_1_7: $(R17_SRC)/applied
	$(TOP17_MAKE) synth-knifefish_hrt_950_spares

route-knifefish_hrt_1_7: $(R17_SRC)/applied
	$(TOP17_MAKE) route-knifefish_hrt_950_spares

# The partition and its views are built by this make before release 1.7's
# own make starts, which then finds them up to date. Two makes that build
# one folder at once break each other's stage stamps: a clean -j3 sign-off
# stopped so in its power grid stage.
synth-knifefish_hrt_1_7 route-knifefish_hrt_1_7: $(HRTSP_VIEW_FILES)

# sign-off, after the partition's, since the top reads its result
.PHONY: signoff-knifefish_hrt_1_7
signoff-knifefish_hrt_1_7: route-knifefish_hrt_1_7 signoff-hrt_tracker_950_spares
	$(SIGNOFF) run signoff/knifefish_hrt_1_7.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-knifefish_hrt_1_7.log

# CI: the early sign-off of the top on its synthesized netlist, over the
# partition's views
.PHONY: early-knifefish_hrt_1_7
early-knifefish_hrt_1_7: synth-knifefish_hrt_1_7 $(HRTSP_VIEW_FILES)
	$(SIGNOFF) run signoff/knifefish_hrt_1_7.toml --early $(TOP17_DIR)/synth/synth.v \
	  > $(BUILD)/early-knifefish_hrt_1_7.log 2>&1 || \
	  { grep -E "FAIL|ERROR" $(BUILD)/early-knifefish_hrt_1_7.log | head -20; exit 1; }
	@tail -n 1 $(BUILD)/early-knifefish_hrt_1_7.log

# own checks
# Release 1.7's bench runs beside release 1.5's twelve, and so do release
# 1.6's.
R17_RUNS := test=busy_stages test=busy_edges test=busy_resets test=busy_writes test=busy_drain \
  test=regport_core_reset
R17_SIM_RUNS = $(SIM_RUNS) $(R17_RUNS)
# Release 1.5's 40 s for its twelve runs, scaled to the eighteen
R17_SIM_BUDGET_S := 60

.PHONY: scan-sim-knifefish_hrt_1_7 sim-1.7 sim-netlist-1.7 survey-random-start-1.7 regport-mutants-1.7 \
  busy-mutants-1.7 reset-mutants-1.7 timing-1.7-at-850 pictures-1.7 signoff-own-checks-1.7

scan-sim-knifefish_hrt_1_7: $(SCAN_CELL_MODELS) $(SCAN_SPARES_PARTITION) $(SCAN_BENCH_WRITER) route-knifefish_hrt_1_7
	$(call scan_shift_final,knifefish_hrt_1_7,knifefish_hrt,$(SCAN_SPARES_PARTITION) $(TOP17_DIR)/6_final.v,$(TOP17_DIR)/6_final.v,$(TOP17_DIR)/reports/4_cts.scan_chains.rpt,--partition hrt_tracker=$(SCAN_SPARES_PARTITION_CHAINS) --clock clk --clock cfg_clk --hold scan_en=1 --hold test_mode=1 --extra $(SCAN_EXTRA))

sim-1.7: $(R17_SRC)/applied
	$(MAKE) -C $(R17_SRC) -f $(CURDIR)/tools/sim.mk SIM_BUILD=$(CURDIR)/$(R17_DIR)/tb SIM_PERIOD_NS=1.052 \
	  SIM_RUNS='$(R17_SIM_RUNS)' sim-fourstate sim-random-start

sim-netlist-1.7: $(R17_SRC)/applied route-knifefish_hrt_1_7
	$(MAKE) sim-netlist-random-start NETLIST_SIM_TOP=$(TOP17_DIR)/6_final.v NETLIST_SIM_SOURCES=$(R17_SRC) \
	  NETLIST_SIM_BUILD=$(R17_DIR)/netlist

survey-random-start-1.7: $(R17_SRC)/applied
	$(MAKE) -C $(R17_SRC) -f $(CURDIR)/tools/sim.mk SIM_BUILD=$(CURDIR)/$(R17_DIR)/survey SIM_PERIOD_NS=1.052 \
	  sim-random-start-survey SIM_SURVEY_ALL_PASS=1

regport-mutants-1.7: $(R17_SRC)/applied scripts/reset_mutants.py
	python3 scripts/reset_mutants.py --set regport --source $(R17_SRC) --work $(R17_DIR)/regport_mutants \
	  --runs '$(R17_SIM_RUNS)' --budget $(R17_SIM_BUDGET_S) --no-survey --jobs 3 --threads 4

busy-mutants-1.7: $(R17_SRC)/applied scripts/reset_mutants.py
	python3 scripts/reset_mutants.py --set busy --source $(R17_SRC) --work $(R17_DIR)/busy_mutants \
	  --runs '$(R17_SIM_RUNS)' --budget $(R17_SIM_BUDGET_S) --no-survey --jobs 3 --threads 4

reset-mutants-1.7: $(R17_SRC)/applied scripts/reset_mutants.py
	python3 scripts/reset_mutants.py --source $(R17_SRC) --work $(R17_DIR)/reset_mutants \
	  --runs '$(R17_SIM_RUNS)' --budget $(R17_SIM_BUDGET_S) --jobs 3 --threads 4

timing-1.7-at-850: route-knifefish_hrt_1_7
	$(TOP17_MAKE) timing-1.5-at-850

# the routed top for the README, M8 and M9 left out
$(TOP17_DIR)/6_final_small.png: export PICTURE_RESOLUTION := 0.565
$(TOP17_DIR)/6_final_small.png: export PICTURE_LEFS := $(HRTSP_VIEWS)/hrt_tracker.lef
$(TOP17_DIR)/6_final_small.png: route-knifefish_hrt_1_7 $(HRTSP_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$(TOP17_DIR)/6_final.def,$@)

pictures-1.7: $(TOP17_DIR)/6_final_small.png
	$(TOP17_MAKE) pictures-1.5

# Flat timing over release 1.5's partition and this top at 1,052 ps and
# under the 850 MHz constraints, the netlist targets, the census, the scan
# shift through every chain of both levels, equivalence of each final
# netlist with its RTL, the floorplan checks, the reset timing and its bad
# case, the bench in four states and from random starts on the RTL and on
# the final netlists, the random-start survey, the mutants of this release,
# of release 1.6 and of release 1.5's reset fix, the spare checks, and last
# the trial of release 1.4's worked fixes on this top.
signoff-own-checks-1.7: route-knifefish_hrt_1_7 route-hrt_tracker_950_spares
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(TOP17_DIR)/6_final.v FLAT_TOP_SPEF=$(TOP17_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(HRTSP_DIR)/6_final.v FLAT_PARTITION_SPEF=$(HRTSP_DIR)/6_final.spef \
	  FLAT_TOP_SDC=$(TOPSP_SDC) FLAT_DIR=$(TOP17_DIR)/flat
	python3 scripts/check_netlist_targets.py $(HRTSP_DIR)/6_final.v $(TOP17_DIR)/6_final.v
	$(TOP17_MAKE) census-knifefish_hrt_950_spares equivalence-knifefish_hrt_950_spares \
	  check-floorplan-knifefish_hrt_950_spares reset-timing-1.5 test-reset-timing
	$(MAKE) scan-sim-hrt_tracker_950_spares scan-sim-knifefish_hrt_1_7 \
	  equivalence-hrt_tracker_950_spares HRTSP_LEC_NETLIST=$(HRTSP_DIR)/6_final.v \
	  check-floorplan-hrt_tracker_950_spares sim-1.7 sim-netlist-1.7 survey-random-start-1.7 \
	  timing-1.7-at-850 pictures-1.7 test-r17-patch
	$(MAKE) regport-mutants-1.7
	$(MAKE) reset-mutants-1.7
	$(MAKE) busy-mutants-1.7
	$(MAKE) check-spares-hrt_tracker_950_spares test-spare-check
	$(TOP17_MAKE) check-spares-knifefish_hrt_950_spares
	$(TOP17_MAKE) trial-spares

# hand-off of release 1.7: this top with release 1.5's partition, the
# shift-mode views, the chain reports, the spare tables, and the top's
# abstract compared pin for pin with release 1.3's, into a folder of its own
.PHONY: handoff-1.7
handoff-1.7: route-knifefish_hrt_1_7 $(HRTSP_DIR)/reports/6_final.spares.csv $(TOP950_DIR)/6_final.odb
	$(TOP17_MAKE) $(TOP17_DIR)/reports/6_final.spares.csv
	$(MAKE) handoff HANDOFF_PARTITION_DB=$(HRTSP_DIR)/6_final.odb HANDOFF_PARTITION_GDS=$(HRTSP_DIR)/6_final.gds \
	  HANDOFF_PARTITION_VIEWS=$(HRTSP_VIEWS) HANDOFF_PARTITION_SDC=$(HRT950_SDC) \
	  HANDOFF_PARTITION_CHAINS=$(HRTSP_DIR)/reports/3_place.scan_chains.rpt \
	  HANDOFF_TOP_DB=$(TOP17_DIR)/6_final.odb HANDOFF_TOP_GDS=$(TOP17_DIR)/6_final.gds HANDOFF_TOP_SDC=$(TOPSP_SDC) \
	  HANDOFF_SCAN_CHAINS=$(TOP17_DIR)/reports/4_cts.scan_chains.rpt \
	  HANDOFF_SCAN_SIM='scan-sim-hrt_tracker_950_spares scan-sim-knifefish_hrt_1_7' \
	  HANDOFF_TOP_CHAIN_SCRIPT=$(TOP950_FLOW)/scan_order.tcl \
	  HANDOFF_PARTITION_SPARES=$(HRTSP_DIR)/reports/6_final.spares.csv \
	  HANDOFF_TOP_SPARES=$(TOP17_DIR)/reports/6_final.spares.csv \
	  HANDOFF_LEF_REFERENCE_DB=$(TOP950_DIR)/6_final.odb HANDOFF_DIR=$(BUILD)/handoff_1.7
