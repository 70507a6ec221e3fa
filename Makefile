# Knifefish-HRT: synthesis, layout and checks of the partition and the top.
# Results go below build/ and nowhere else.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
FLOW_LIBRARY := flow/lib/tech.tcl flow/lib/checks.tcl flow/lib/reports.tcl flow/lib/scan.tcl
OPENROAD := openroad -threads 4 -no_init -no_splash -exit

.PHONY: all FORCE handoff
all: place-hrt_tracker equivalence-hrt_tracker test-withdrawn-macro

include tools/tools.mk
include flow/platform.mk

# content stamps
# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp is rewritten only when the md5 sums of its inputs differ.
define content_stamp
@mkdir -p $(@D)
@md5sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,NAME,LOG,COMMAND) runs one tool step, keeps its log, and
# writes its wall time beside the log.
define run_stage
@mkdir -p $(dir $(2))
@echo "$(1): running"
@start=$$EPOCHREALTIME; \
if ! $(3) > $(2) 2>&1; then tail -20 $(2); echo "$(1) failed, log in $(2)"; exit 1; fi; \
awk -v start=$$start -v end=$$EPOCHREALTIME \
  'BEGIN { printf "%-12s %7.1f s\n", "$(1)", end - start }' | tee $(basename $(2)).time
endef

# $(call draw_layout,DEF,PNG) draws a layout offscreen. Qt wants a private
# runtime folder, which we keep below build/.
define draw_layout
@mkdir -p -m 700 $(BUILD)/qt_runtime
$(call run_stage,picture,$(basename $(2)).picture.log,QT_QPA_PLATFORM=offscreen \
  XDG_RUNTIME_DIR=$(abspath $(BUILD))/qt_runtime PICTURE_DEF=$(1) PICTURE_FILE=$(2) \
  $(OPENROAD) flow/lib/picture.tcl)
endef

include flow/hrt_tracker/block.mk
include flow/knifefish_hrt/block.mk
include flow/knifefish_hrt_eco1/block.mk
include flow/knifefish_hrt_impl2/block.mk
include flow/hrt_tracker_950/block.mk
include flow/knifefish_hrt_950/block.mk
include flow/hrt_tracker_950_spares/block.mk
include flow/knifefish_hrt_950_spares/block.mk
include flow/knifefish_hrt_1_7/block.mk
include tools/sim.mk
include tools/scan.mk
include tools/netlist_sim.mk
include model/model.mk
include tests/unit/hrt_tracker.mk
include tests/unit/top_smoke.mk
include flow/handoff.mk

# withdrawn macro
# Synthesis and linking of one fakeregfile_128x64 must both fail, and their
# logs must name the macro, or the test fails.
WITHDRAWN_TEST := tests/flow/withdrawn_macro
WITHDRAWN_DIR := $(BUILD)/synth/withdrawn_macro

.PHONY: test-withdrawn-macro
test-withdrawn-macro:
	@rm -rf $(WITHDRAWN_DIR) && mkdir -p $(WITHDRAWN_DIR)
	@if $(call synthesize,withdrawn_macro,$(WITHDRAWN_DIR),,$(WITHDRAWN_TEST)/withdrawn.v,) \
	    > $(WITHDRAWN_DIR)/synth.log 2>&1; then \
	  echo "FAILED: synthesis took fakeregfile_128x64"; exit 1; fi
	@grep -q fakeregfile_128x64 $(WITHDRAWN_DIR)/synth.log || \
	  { tail -5 $(WITHDRAWN_DIR)/synth.log; echo "FAILED: synthesis stopped for another reason"; exit 1; }
	@if $(call place_and_route,$(WITHDRAWN_TEST)/link.tcl) > $(WITHDRAWN_DIR)/link.log 2>&1; then \
	  echo "FAILED: linking took fakeregfile_128x64"; exit 1; fi
	@grep -q fakeregfile_128x64 $(WITHDRAWN_DIR)/link.log || \
	  { tail -5 $(WITHDRAWN_DIR)/link.log; echo "FAILED: linking stopped for another reason"; exit 1; }
	@echo "test-withdrawn-macro: synthesis and linking refuse fakeregfile_128x64"

# sign-off
# The sign-off command judges; it is installed on the machine, not part of
# the project. Each run empties its own folder below build/signoff.
SIGNOFF := signoff
SIGNOFF_LEVELS := hrt_tracker knifefish_hrt
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_CI_CORES := 5
# The ECOs' configurations are judged on their patched copies.
SIGNOFF_ECO_CI_CHECKS := lock,design,bench,mutants

.PHONY: signoff-ci early-hrt_tracker early-knifefish_hrt check-floorplan-hrt_tracker unit ci

# Both levels, release 1.1's ECO and release 1.7's top run side by side,
# each in its own folder, on their sources and patched copies. A failure
# that stands in signoff/pending leaves the verdict open, which passes here.
signoff-ci: eco1-source r17-source
	@$(MAKE) --no-print-directory signoff-ci-checks

# the same without prerequisites, for CI to start beside the flow
.PHONY: signoff-ci-checks
signoff-ci-checks:
	@mkdir -p $(BUILD)
	@for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CI_CORES) \
	    > $(BUILD)/signoff-ci-$$level.log 2>&1 & \
	done; \
	$(SIGNOFF) run signoff/knifefish_hrt_eco1.toml --only $(SIGNOFF_ECO_CI_CHECKS) -j $(SIGNOFF_CI_CORES) \
	  > $(BUILD)/signoff-ci-knifefish_hrt_eco1.log 2>&1 & \
	$(SIGNOFF) run signoff/knifefish_hrt_1_7.toml --only $(SIGNOFF_ECO_CI_CHECKS) -j $(SIGNOFF_CI_CORES) \
	  --out $(BUILD)/signoff/knifefish_hrt_1_7_ci > $(BUILD)/signoff-ci-knifefish_hrt_1_7.log 2>&1 & \
	status=0; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(SIGNOFF_LEVELS) knifefish_hrt_eco1 knifefish_hrt_1_7; do \
	  grep -E "^(PASS|FAIL|N/A) |^SIGNOFF" $(BUILD)/signoff-ci-$$level.log; \
	done; \
	[ $$status -eq 0 ] || { grep -hE "^ +fail" $(BUILD)/signoff-ci-*.log | head -20; exit 1; }

# constraints and taps before routing: the partition's placed layout, the
# top's synthesized netlist
early-hrt_tracker: $(HRT_TRACKER_DIR)/3_place.def
	$(SIGNOFF) run signoff/hrt_tracker.toml --early $< > $(BUILD)/early-hrt_tracker.log 2>&1 || \
	  { grep -E "FAIL|ERROR" $(BUILD)/early-hrt_tracker.log | head -20; exit 1; }
	@tail -n 1 $(BUILD)/early-hrt_tracker.log

early-knifefish_hrt: $(KNIFEFISH_SYNTH)/synth.v
	$(SIGNOFF) run signoff/knifefish_hrt.toml --early $< > $(BUILD)/early-knifefish_hrt.log 2>&1 || \
	  { grep -E "FAIL|ERROR" $(BUILD)/early-knifefish_hrt.log | head -20; exit 1; }
	@tail -n 1 $(BUILD)/early-knifefish_hrt.log

# floorplan and scan targets of the partition
HRT_TRACKER_LEFS := $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(PLATFORM_MACRO_LEFS)
HRT_TRACKER_TARGETS := --max-utilization 70 --keepout 2.0,2.0 \
  --orient fakeregfile_64x64:R0 --against fakeregfile_64x64:east \
  --pins '*:west:M4' --signal-top M5 --supply-top M5 --scan-enable scan_en

check-floorplan-hrt_tracker: $(HRT_TRACKER_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< $(addprefix --lef ,$(HRT_TRACKER_LEFS)) $(HRT_TRACKER_TARGETS)

unit: unit-hrt_tracker unit-top

# SLVT share and the withdrawn macro, on every netlist built so far; the bad
# case must fail, or the check itself is broken
NETLIST_TARGETS := $(HRT_TRACKER_SYNTH)/synth.v $(HRT_TRACKER_DIR)/3_place.v \
  $(KNIFEFISH_SYNTH)/synth.v $(KNIFEFISH_DIR)/3_place.v \
  $(ECO1_SYNTH)/synth.v $(IMPL2_DIR)/3_place.v \
  $(HRT950_SYNTH)/synth.v $(HRT950_DIR)/3_place.v $(TOP950_SYNTH)/synth.v $(HRTSP_DIR)/3_place.v

.PHONY: check-netlists
check-netlists: $(NETLIST_TARGETS)
	python3 scripts/check_netlist_targets.py $(NETLIST_TARGETS) $(wildcard $(BUILD)/*/6_final.v)
	@if python3 scripts/check_netlist_targets.py tests/cases/netlist_bad_targets.v > /dev/null; then \
	  echo "check-netlists: the bad netlist passed"; exit 1; fi

# continuous integration: the README's test command
# The sign-off's checks read only the sources and their patched copy, so
# they start first and run beside the flow's steps. Their make has no
# prerequisites, so that the two makes never build one file. The flow's
# steps write folders of their own, so they run three at a time.
CI_FLOW_JOBS := 3

.PHONY: ci-flow
ci-flow: test-withdrawn-macro test-handoff-readback test-lef-pins test-eco-patch ci-place-hrt_tracker check-floorplan-hrt_tracker \
    equivalence-hrt_tracker early-hrt_tracker scan-sim-hrt_tracker ci-place-knifefish_hrt early-knifefish_hrt \
    scan-sim-knifefish_hrt ci-place-knifefish_hrt_impl2 early-knifefish_hrt_impl2 \
    ci-place-hrt_tracker_950 early-hrt_tracker_950 early-knifefish_hrt_950 \
    test-r15-patch ci-place-hrt_tracker_950_spares early-hrt_tracker_950_spares early-knifefish_hrt_1_7 \
    survey-random-start check-netlists test-r17-patch

ci: eco1-source r17-source
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory signoff-ci-checks > $(BUILD)/signoff-ci.log 2>&1 & checks=$$!; \
	flow=0; $(MAKE) --no-print-directory -j$(CI_FLOW_JOBS) --output-sync=target ci-flow || flow=$$?; \
	signoff=0; wait $$checks || signoff=$$?; \
	echo "sign-off checks of CI:"; cat $(BUILD)/signoff-ci.log; \
	[ $$flow -eq 0 ] && [ $$signoff -eq 0 ]

# whole sign-off
# Every level from a clean checkout to GDS, the sign-off of each (one at a
# time, partition first, since the top reads its result), then the
# project's own checks on the final netlists. Runs outside CI.
SIGNOFF_CORES := 8

.PHONY: signoff signoff-hrt_tracker signoff-knifefish_hrt signoff-own-checks

signoff-hrt_tracker: route-hrt_tracker
	$(SIGNOFF) run signoff/hrt_tracker.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-hrt_tracker.log

signoff-knifefish_hrt: route-knifefish_hrt signoff-hrt_tracker
	$(SIGNOFF) run signoff/knifefish_hrt.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-knifefish_hrt.log

signoff-own-checks: route-hrt_tracker route-knifefish_hrt
	$(MAKE) flat-timing check-netlists test-withdrawn-macro sim-fourstate sim-random-start
	$(MAKE) SCAN_STAGE=6_final scan-sim-hrt_tracker scan-sim-knifefish_hrt

# ECO 1, after the released levels, since it starts from the released top
# and its sign-off reads the partition's result
.PHONY: signoff-knifefish_hrt_eco1
signoff-knifefish_hrt_eco1: route-knifefish_hrt_eco1 check-eco1-frozen-table signoff-hrt_tracker signoff-knifefish_hrt
	$(SIGNOFF) run signoff/knifefish_hrt_eco1.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-knifefish_hrt_eco1.log

# make signoff judges the current design, release 1.5's partition and
# release 1.7's top, with their own checks. make signoff-all adds every
# configuration of releases 1.0 to 1.5, all one after another. Release
# 1.6's metal fix is not built (README, Releases).
.PHONY: signoff-all
signoff: signoff-hrt_tracker_950_spares signoff-knifefish_hrt_1_7 signoff-own-checks-1.7

signoff-all: signoff-hrt_tracker signoff-knifefish_hrt signoff-own-checks signoff-knifefish_hrt_eco1 \
    signoff-own-checks-eco1 signoff-knifefish_hrt_impl2 signoff-own-checks-impl2 signoff-hrt_tracker_950 \
    signoff-knifefish_hrt_950 signoff-own-checks-950 signoff-hrt_tracker_950_spares \
    signoff-knifefish_hrt_950_spares signoff-own-checks-1.5 signoff-knifefish_hrt_1_7 signoff-own-checks-1.7

# Release 1.5's and 1.7's [frozen] tables start from release 1.3's routed
# levels.
signoff-hrt_tracker_950_spares: $(HRT950_DIR)/6_final.def
signoff-knifefish_hrt_950_spares signoff-knifefish_hrt_1_7: $(TOP950_DIR)/6_final.def

ifneq ($(filter signoff-all,$(MAKECMDGOALS)),)
signoff-hrt_tracker_950_spares: | signoff-knifefish_hrt_950
endif

# parallel whole sign-off
# With make -j3 signoff (or signoff-all) the layouts and the own checks run
# beside the one sign-off at a time. The own checks read netlists of every
# level and share build folders with each other, so in that run they wait
# for every layout, go one after another, and run their own steps serially
# (-j1).
# Release 1.3's levels are built too, as release 1.5's frozen starts.
CURRENT_ROUTES := route-hrt_tracker_950 route-knifefish_hrt_950 route-hrt_tracker_950_spares \
  route-knifefish_hrt_1_7
SIGNOFF_ROUTES := route-hrt_tracker route-knifefish_hrt route-knifefish_hrt_eco1 route-knifefish_hrt_impl2 \
  route-knifefish_hrt_950_spares $(CURRENT_ROUTES)
OWN_CHECK_TARGETS := signoff-own-checks signoff-own-checks-eco1 signoff-own-checks-impl2 signoff-own-checks-950 \
  signoff-own-checks-1.5 signoff-own-checks-1.7

ifneq ($(filter signoff-all,$(MAKECMDGOALS)),)
$(OWN_CHECK_TARGETS): $(SIGNOFF_ROUTES)
signoff-own-checks-eco1: | signoff-own-checks
signoff-own-checks-impl2: | signoff-own-checks-eco1
signoff-own-checks-950: | signoff-own-checks-impl2
signoff-own-checks-1.5: | signoff-own-checks-950
signoff-own-checks-1.7: | signoff-own-checks-1.5
else ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-own-checks-1.7: $(CURRENT_ROUTES)
endif

$(OWN_CHECK_TARGETS): MAKE += -j1
