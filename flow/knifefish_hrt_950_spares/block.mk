# Top level of release 1.5: release 1.4's top (release 1.3's stage scripts
# with the spare step and the wider end margins) synthesized again from the
# sources with the reset fix, over the views of release 1.5's partition
#
# Release 1.3's stage scripts (release 1.2's, with the 950 MHz clock steps and
# ECO hold floor), with one step more after global placement (spares.tcl,
# through the placement stage's PLACE_STEPS hook), end margins 0.54 um wider,
# so that the margins' clusters hold flops, and the reset registers' cells
# (floorplan_settings.tcl and cells.tcl, read by every stage and by
# synthesis).

TOPSP_DIR := $(BUILD)/knifefish_hrt_950_spares
TOPSP_FLOW := flow/knifefish_hrt_950_spares
TOPSP_SYNTH := $(TOPSP_DIR)/synth
TOPSP_SDC := constraints/knifefish_hrt_1_5.sdc
# Release 1.7's top runs these rules again on its own sources and folder
# (flow/knifefish_hrt_1_7/block.mk).
TOPSP_SOURCE_DIR ?= $(R15_SRC)
TOPSP_SOURCES = $(addprefix $(TOPSP_SOURCE_DIR)/,$(KNIFEFISH_SOURCES) rtl/hrt_reset_sync.sv)
# The layout stages may read constraints of their own, which add to the
# sign-off's (release 1.7).
TOPSP_IMPL_SDC ?= $(TOPSP_SDC)
TOPSP_COMMON := $(TOP950_COMMON) $(sort $(TOPSP_SDC) $(TOPSP_IMPL_SDC)) $(TOPSP_SYNTH)/synth.v $(HRTSP_VIEW_FILES) \
  $(TOPSP_FLOW)/floorplan_settings.tcl $(TOPSP_FLOW)/cells.tcl

.PHONY: synth-knifefish_hrt_950_spares

# synthesis of the patched top at 1,052 ps, the partition a black box timed
# by release 1.5's view
$(TOPSP_SYNTH)/inputs.sum: $(TOPSP_SOURCE_DIR)/applied $(TOPSP_SDC) $(SYNTH_SCRIPT) $(TOPSP_FLOW)/cells.tcl \
    $(PLATFORM_TCL) tools/tools.mk $(HRTSP_VIEWS)/hrt_tracker_SS.lib FORCE
	@mkdir -p $(@D)
	@md5sum $(TOPSP_SOURCES) $(filter-out $(TOPSP_SOURCE_DIR)/applied FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOPSP_SYNTH)/synth.v: $(TOPSP_SYNTH)/inputs.sum
	$(call run_stage,synth,$(@D)/synth.log,SYNTH_BOX_LIBS=$(HRTSP_VIEWS)/hrt_tracker_SS.lib \
	  SYNTH_SETTINGS=$(TOPSP_FLOW)/cells.tcl \
	  $(call synthesize,knifefish_hrt,$(@D),$(TOPSP_SDC),$(TOPSP_SOURCES),hrt_tracker))

synth-knifefish_hrt_950_spares: $(TOPSP_SYNTH)/synth.v

# The ECO sessions hold every end to 8 ps of hold on their own extraction:
# with release 1.3's floor of 4 ps the sign-off read the home map's write
# data at -1.2 ps at FF where the flow read +4.2 ps or more (run X3).
TOPSP_ECO_HOLD_FLOOR := 8

# $(call topsp_stage,SCRIPT,STAGE)
topsp_stage = $(call run_stage,$(2),$(TOPSP_DIR)/logs/$(2).log,TOP_BUILD=$(TOPSP_DIR) \
  TOP_SDC=$(TOPSP_IMPL_SDC) TOP_VIEWS=$(HRTSP_VIEWS) TOP_NETLIST=$(TOPSP_SYNTH)/synth.v \
  PINS_FROM=$(IMPL2_PINS) HOLD_REPAIR_OPTIONS='$(PNR_HOLD_REPAIR_OPTIONS)' \
  CLOCK_TREE_OPTIONS='$(PNR_CLOCK_TREE_OPTIONS)' ECO_HOLD_FLOOR=$(TOPSP_ECO_HOLD_FLOOR) \
  PLACE_STEPS=$(TOPSP_FLOW)/spares.tcl TOP_FLOORPLAN_SETTINGS=$(TOPSP_FLOW)/floorplan_settings.tcl $(3) $(call place_and_route,$(1)))

.PHONY: place-knifefish_hrt_950_spares cts-knifefish_hrt_950_spares route-knifefish_hrt_950_spares

# floorplan with release 1.2's pins, and its power grid
$(TOPSP_DIR)/1_floorplan.sum: $(IMPL2_PINS) $(IMPL2_FLOW)/floorplan.tcl $(KNIFEFISH_FLOW)/floorplan.tcl \
    $(TOPSP_COMMON) FORCE
	$(content_stamp)

$(TOPSP_DIR)/1_floorplan.odb $(TOPSP_DIR)/1_floorplan.def &: $(TOPSP_DIR)/1_floorplan.sum
	$(call topsp_stage,$(IMPL2_FLOW)/floorplan.tcl,1_floorplan)

$(TOPSP_DIR)/2_pdn.sum: $(TOPSP_DIR)/1_floorplan.odb $(KNIFEFISH_FLOW)/pdn.tcl $(TOPSP_COMMON) FORCE
	$(content_stamp)

$(TOPSP_DIR)/2_pdn.odb $(TOPSP_DIR)/2_pdn.def &: $(TOPSP_DIR)/2_pdn.sum
	$(call topsp_stage,$(KNIFEFISH_FLOW)/pdn.tcl,2_pdn)

# placement with the spare clusters
$(TOPSP_DIR)/3_place.sum: $(TOPSP_DIR)/2_pdn.odb $(IMPL2_FLOW)/place.tcl $(TOPSP_FLOW)/spares.tcl \
    flow/lib/spares.tcl $(TOPSP_COMMON) FORCE
	$(content_stamp)

$(TOPSP_DIR)/3_place.odb $(TOPSP_DIR)/3_place.def $(TOPSP_DIR)/3_place.v &: $(TOPSP_DIR)/3_place.sum
	$(call topsp_stage,$(IMPL2_FLOW)/place.tcl,3_place)

$(TOPSP_DIR)/3_place.png: export PICTURE_LEFS := $(HRTSP_VIEWS)/hrt_tracker.lef
$(TOPSP_DIR)/3_place.png: $(TOPSP_DIR)/3_place.def $(HRTSP_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

place-knifefish_hrt_950_spares: $(TOPSP_DIR)/3_place.odb $(TOPSP_DIR)/3_place.png

# clock tree with release 1.3's steps, chains by clock branch, repair at SS
# and FF
$(TOPSP_DIR)/4_cts.sum: $(TOPSP_DIR)/3_place.odb $(IMPL2_FLOW)/clock.tcl $(TOP950_FLOW)/clock_steps.tcl \
    $(TOP950_FLOW)/scan_order.tcl $(IMPL2_FLOW)/scan_order.tcl $(TOPSP_COMMON) FORCE
	$(content_stamp)

$(TOPSP_DIR)/4_cts.odb $(TOPSP_DIR)/4_cts.def $(TOPSP_DIR)/4_cts.v &: $(TOPSP_DIR)/4_cts.sum
	$(call topsp_stage,$(IMPL2_FLOW)/clock.tcl,4_cts,CLOCK_STEPS=$(TOP950_FLOW)/clock_steps.tcl)

cts-knifefish_hrt_950_spares: $(TOPSP_DIR)/4_cts.odb

# routing, ECO in shift mode then in functional mode, final database
$(TOPSP_DIR)/5_route.sum: $(TOPSP_DIR)/4_cts.odb $(IMPL2_FLOW)/route.tcl $(TOPSP_COMMON) FORCE
	$(content_stamp)

$(TOPSP_DIR)/5_route.odb $(TOPSP_DIR)/5_route.def &: $(TOPSP_DIR)/5_route.sum
	$(call topsp_stage,$(IMPL2_FLOW)/route.tcl,5_route)

$(TOPSP_DIR)/6_eco_shift.sum: $(TOPSP_DIR)/5_route.odb $(IMPL2_FLOW)/eco.tcl $(TOP950_FLOW)/block.mk $(TOPSP_FLOW)/block.mk $(TOPSP_COMMON) FORCE
	$(content_stamp)

$(TOPSP_DIR)/6_eco_shift.odb $(TOPSP_DIR)/6_eco_shift.def &: $(TOPSP_DIR)/6_eco_shift.sum
	$(call topsp_stage,$(IMPL2_FLOW)/eco.tcl,6_eco_shift,SIGNOFF_MODE=shift ECO_FROM=5_route ECO_TO=6_eco_shift)

$(TOPSP_DIR)/6_eco.sum: $(TOPSP_DIR)/6_eco_shift.odb $(IMPL2_FLOW)/eco.tcl $(TOP950_FLOW)/block.mk $(TOPSP_FLOW)/block.mk $(TOPSP_COMMON) FORCE
	$(content_stamp)

$(TOPSP_DIR)/6_eco.odb $(TOPSP_DIR)/6_eco.def &: $(TOPSP_DIR)/6_eco.sum
	$(call topsp_stage,$(IMPL2_FLOW)/eco.tcl,6_eco,SIGNOFF_MODE=func ECO_FROM=6_eco_shift ECO_TO=6_eco)

$(TOPSP_DIR)/6_final.sum: $(TOPSP_DIR)/6_eco.odb $(KNIFEFISH_FLOW)/finish.tcl $(TOPSP_COMMON) FORCE
	$(content_stamp)

$(TOPSP_DIR)/6_final.odb $(TOPSP_DIR)/6_final.def $(TOPSP_DIR)/6_final.v $(TOPSP_DIR)/6_final.spef &: \
    $(TOPSP_DIR)/6_final.sum
	$(call topsp_stage,$(KNIFEFISH_FLOW)/finish.tcl,6_final)

$(TOPSP_DIR)/6_final.png: export PICTURE_LEFS := $(HRTSP_VIEWS)/hrt_tracker.lef
$(TOPSP_DIR)/6_final.png: $(TOPSP_DIR)/6_final.def $(HRTSP_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

# GDS: the top's cells, then release 1.5's partition merged in
TOPSP_GDS_LEFS := $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(PLATFORM_MACRO_LEFS) \
  $(abspath $(HRTSP_VIEWS)/hrt_tracker.lef)

$(TOPSP_DIR)/6_top.gds: $(TOPSP_DIR)/6_final.def $(HRTSP_VIEWS)/hrt_tracker.lef flow/lib/gds.py $(PLATFORM_TCL)
	$(call run_stage,gds,$(TOPSP_DIR)/logs/6_gds.log,klayout -zz -r flow/lib/gds.py \
	  -rd def=$< -rd out=$@ -rd top=knifefish_hrt -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TOPSP_GDS_LEFS)" -rd cells="$(KNIFEFISH_GDS_CELLS)" \
	  -rd allow_empty='fake.*|hrt_tracker')

$(TOPSP_DIR)/6_final.gds: $(TOPSP_DIR)/6_top.gds $(HRTSP_DIR)/6_final.gds
	$(call run_stage,gds_merge,$(TOPSP_DIR)/logs/6_gds_merge.log, \
	  strm2gds --blend-mode=2 $(HRTSP_DIR)/6_final.gds+$< $@)

route-knifefish_hrt_950_spares: $(TOPSP_DIR)/6_final.odb $(TOPSP_DIR)/6_final.gds $(TOPSP_DIR)/6_final.png
	@cat $(TOPSP_DIR)/logs/[4-6]_*.time
	@cat $(TOPSP_DIR)/reports/6_final.corners.rpt

# equivalence of the final netlist with the patched RTL, the partitions as
# black boxes read from release 1.5's view
TOPSP_LEC_NETLIST ?= $(TOPSP_DIR)/6_final.v
.PHONY: equivalence-knifefish_hrt_950_spares
equivalence-knifefish_hrt_950_spares: $(TOPSP_LEC_NETLIST) $(TOPSP_SYNTH)/synth.v
	$(call equivalence_top,$<,$(TOPSP_SOURCES),$(TOPSP_SYNTH)/stages,$(TOPSP_DIR)/equivalence/$(basename $(notdir $<)),scan_out,$(HRTSP_VIEWS)/hrt_tracker_SS.lib)

# floorplan and scan targets, and the spare check, as for the partition
TOPSP_LEFS := $(subst $(KNIFEFISH_VIEWS),$(HRTSP_VIEWS),$(KNIFEFISH_LEFS))
.PHONY: check-floorplan-knifefish_hrt_950_spares check-spares-knifefish_hrt_950_spares
# The four reset registers stand off the chains by design (Release 1.5,
# Registers off the chains); any other flop without scan fails the check.
TOPSP_UNSCANNED := u_reset.u_core_sync.meta* u_reset.u_core_sync.q* u_reset.rst_partition* u_reset.rst_core*
check-floorplan-knifefish_hrt_950_spares: $(TOPSP_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< $(addprefix --lef ,$(TOPSP_LEFS)) \
	  $(subst $(KNIFEFISH_DIR)/settings.txt,$(TOPSP_DIR)/settings.txt,$(KNIFEFISH_TARGETS)) \
	  $(addprefix --unscanned ,$(TOPSP_UNSCANNED))

check-spares-knifefish_hrt_950_spares: $(TOPSP_DIR)/6_final.def scripts/check_spares.py
	python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(TOPSP_LEFS)) $(SPARE_TARGETS) \
	  --table $(TOPSP_DIR)/reports/6_final.spares.csv

# census of the routed top with release 1.2's limits, spares a kind of
# their own and left out of the instances, and registers off the chains a
# kind of their own
# The four reset registers of release 1.5 are the only registers off the
# chains (Release 1.5, Registers off the chains).
TOPSP_CENSUS_LIMITS := $(IMPL2_CENSUS_LIMITS) unscanned 4
.PHONY: census-knifefish_hrt_950_spares
census-knifefish_hrt_950_spares: $(TOPSP_DIR)/6_final.odb scripts/layout_census.tcl scripts/census_lib.tcl
	@mkdir -p $(TOPSP_DIR)/reports
	CENSUS_DB=$< CENSUS_REPORT=$(TOPSP_DIR)/reports/census.rpt CENSUS_LIMITS='$(TOPSP_CENSUS_LIMITS)' \
	  $(call place_and_route,scripts/layout_census.tcl) > $(TOPSP_DIR)/reports/census.log 2>&1 || \
	  { tail -n 5 $(TOPSP_DIR)/reports/census.log; exit 1; }
	@grep "^census:" $(TOPSP_DIR)/reports/census.log

# sign-off, partition first, since the top reads its result, one whole run
# at a time (make signoff-all puts them after the earlier releases')
.PHONY: signoff-hrt_tracker_950_spares signoff-knifefish_hrt_950_spares signoff-own-checks-1.5
signoff-hrt_tracker_950_spares: route-hrt_tracker_950_spares
	$(SIGNOFF) run signoff/hrt_tracker_950_spares.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-hrt_tracker_950_spares.log

signoff-knifefish_hrt_950_spares: route-knifefish_hrt_950_spares signoff-hrt_tracker_950_spares
	$(SIGNOFF) run signoff/knifefish_hrt_950_spares.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-knifefish_hrt_950_spares.log

# the project's own checks on both levels of release 1.5: flat timing at
# 1,052 ps and under the 850 MHz constraints, the netlist targets, the
# census, the spare checks, the scan shift through every chain, equivalence
# of each final netlist with its RTL, the floorplan checks, release 1.5's
# testbench in four states and from random starts at 1,052 ps on the RTL
# and on both final netlists, the random-start survey, the reset fix's
# mutants, the trial of the worked fixes, and last the top's spare check.
signoff-own-checks-1.5: route-knifefish_hrt_950_spares route-hrt_tracker_950_spares
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(TOPSP_DIR)/6_final.v FLAT_TOP_SPEF=$(TOPSP_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(HRTSP_DIR)/6_final.v FLAT_PARTITION_SPEF=$(HRTSP_DIR)/6_final.spef \
	  FLAT_TOP_SDC=$(TOPSP_SDC) FLAT_DIR=$(TOPSP_DIR)/flat
	python3 scripts/check_netlist_targets.py $(HRTSP_DIR)/6_final.v $(TOPSP_DIR)/6_final.v
	$(MAKE) census-knifefish_hrt_950_spares check-spares-hrt_tracker_950_spares \
	  test-spare-check scan-sim-hrt_tracker_950_spares scan-sim-knifefish_hrt_950_spares \
	  equivalence-knifefish_hrt_950_spares equivalence-hrt_tracker_950_spares HRTSP_LEC_NETLIST=$(HRTSP_DIR)/6_final.v \
	  check-floorplan-hrt_tracker_950_spares check-floorplan-knifefish_hrt_950_spares sim-1.5 survey-random-start \
	  sim-netlist-random-start reset-timing-1.5 pictures-1.5 timing-1.5-at-850 trial-spares
	$(MAKE) reset-mutants-1.5
	$(MAKE) check-spares-knifefish_hrt_950_spares

# recovery and removal of the reset registers' set and clear pins on the
# routed top, in both modes at SS and FF; a negative slack, a check without
# a path that no stated exception lifts, or a reset register not found fails
# The one stated exception (specification, Release 1.5, Timing of the
# reset): removal at the synchronizer's clear pins, lifted in func by the
# false hold path from rst_n and in shift by release 1.5's constraint.
RESET_REQUIRED := u_reset.u_core_sync.meta* u_reset.u_core_sync.q* u_reset.rst_partition* u_reset.rst_core*
RESET_UNTIMED := func:removal:u_reset.u_core_sync.* shift:removal:u_reset.u_core_sync.*
# $(call reset_timing,MODE,CORNER,REPORT,LOG,UNTIMED)
reset_timing = RESET_DB=$(TOPSP_DIR)/6_final.odb RESET_SPEF=$(TOPSP_DIR)/6_final.spef RESET_SDC=$(TOPSP_SDC) \
  RESET_VIEWS=$(HRTSP_VIEWS) RESET_MODE=$(1) RESET_CORNER=$(2) RESET_REPORT=$(3) \
  RESET_REQUIRED='$(RESET_REQUIRED)' RESET_UNTIMED='$(5)' $(call place_and_route,scripts/reset_timing.tcl) > $(4) 2>&1

.PHONY: reset-timing-1.5 test-reset-timing
reset-timing-1.5: $(TOPSP_DIR)/6_final.odb $(TOPSP_DIR)/6_final.spef $(HRTSP_VIEW_FILES) scripts/reset_timing.tcl
	@mkdir -p $(TOPSP_DIR)/reports
	@rm -f $(TOPSP_DIR)/reports/reset_timing.rpt
	@for mode in func shift; do for corner in SS FF; do \
	  log=$(TOPSP_DIR)/reports/reset_timing_$${mode}_$$corner.log; \
	  $(call reset_timing,$$mode,$$corner,$(TOPSP_DIR)/reports/reset_timing.rpt,$$log,$(RESET_UNTIMED)) || \
	    { cat $(TOPSP_DIR)/reports/reset_timing.rpt; tail -n 3 $$log; exit 1; }; \
	done; done
	@cat $(TOPSP_DIR)/reports/reset_timing.rpt

# Without the stated exception the synchronizer's untimed removal must fail
# the check.
test-reset-timing: $(TOPSP_DIR)/6_final.odb $(TOPSP_DIR)/6_final.spef $(HRTSP_VIEW_FILES) scripts/reset_timing.tcl
	@mkdir -p $(TOPSP_DIR)/tests
	@rm -f $(TOPSP_DIR)/tests/reset_timing_bad.rpt
	@if $(call reset_timing,func,FF,$(TOPSP_DIR)/tests/reset_timing_bad.rpt,$(TOPSP_DIR)/tests/reset_timing_bad.log,); then \
	  echo "test-reset-timing: the check passed with the exception taken away"; exit 1; fi
	@grep -q "untimed, no exception: FAIL" $(TOPSP_DIR)/tests/reset_timing_bad.rpt || \
	  { tail -n 5 $(TOPSP_DIR)/tests/reset_timing_bad.log; echo "test-reset-timing: failed for another reason"; exit 1; }
	@echo "test-reset-timing: an untimed removal without its exception fails the check"

# Release 1.5's routed levels under the released 850 MHz constraints: each
# level alone, and flat in both modes at both corners
.PHONY: timing-1.5-at-850
# The top's 850 MHz constraints are release 1.2's with release 1.5's one
# exception for the reset synchronizer's clear.
TOPSP_850_SDC := constraints/knifefish_hrt_1_5_850.sdc
timing-1.5-at-850: $(TOPSP_DIR)/6_final.odb $(HRTSP_DIR)/6_final.odb $(TOPSP_850_SDC) scripts/worst_paths.tcl scripts/worst_paths.py
	$(call speed_grade_paths,$(HRTSP_DIR)/6_final.odb,$(HRTSP_DIR)/6_final.spef,$(HRT_TRACKER_SDC),,$(TOPSP_DIR)/at_850/hrt_tracker)
	$(call speed_grade_paths,$(TOPSP_DIR)/6_final.odb,$(TOPSP_DIR)/6_final.spef,$(TOPSP_850_SDC),$(HRTSP_VIEWS)/hrt_tracker_SS.lib,$(TOPSP_DIR)/at_850/knifefish_hrt,$(TOP950_PATH_GROUPS))
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(TOPSP_DIR)/6_final.v FLAT_TOP_SPEF=$(TOPSP_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(HRTSP_DIR)/6_final.v FLAT_PARTITION_SPEF=$(HRTSP_DIR)/6_final.spef \
	  FLAT_TOP_SDC=$(TOPSP_850_SDC) FLAT_DIR=$(TOPSP_DIR)/at_850/flat

# hand-off of release 1.5: both levels with the shift-mode views, the chain
# reports and the spare-cell tables, into a folder of its own
.PHONY: handoff-1.5
# The spare tables come from the spare check of each final DEF, which writes
# its table even where it fails on an item open in signoff/pending; the
# hand-off takes a table only when it was written, and shows the faults.
SPARE_TABLES := $(HRTSP_DIR)/reports/6_final.spares.csv $(TOPSP_DIR)/reports/6_final.spares.csv
$(HRTSP_DIR)/reports/6_final.spares.csv: $(HRTSP_DIR)/6_final.def scripts/check_spares.py
	rm -f $@
	python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(HRT_TRACKER_LEFS)) $(SPARE_TARGETS) \
	  --table $@ > $(@:.csv=.log) || { test -s $@ && grep "spare check FAILED" $(@:.csv=.log); }

$(TOPSP_DIR)/reports/6_final.spares.csv: $(TOPSP_DIR)/6_final.def scripts/check_spares.py
	rm -f $@
	python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(TOPSP_LEFS)) $(SPARE_TARGETS) \
	  --table $@ > $(@:.csv=.log) || { test -s $@ && grep "spare check FAILED" $(@:.csv=.log); }

handoff-1.5: $(SPARE_TABLES)
	$(MAKE) handoff HANDOFF_PARTITION_DB=$(HRTSP_DIR)/6_final.odb HANDOFF_PARTITION_GDS=$(HRTSP_DIR)/6_final.gds \
	  HANDOFF_PARTITION_VIEWS=$(HRTSP_VIEWS) HANDOFF_PARTITION_SDC=$(HRT950_SDC) \
	  HANDOFF_PARTITION_CHAINS=$(HRTSP_DIR)/reports/3_place.scan_chains.rpt \
	  HANDOFF_TOP_DB=$(TOPSP_DIR)/6_final.odb HANDOFF_TOP_GDS=$(TOPSP_DIR)/6_final.gds HANDOFF_TOP_SDC=$(TOPSP_SDC) \
	  HANDOFF_SCAN_CHAINS=$(TOPSP_DIR)/reports/4_cts.scan_chains.rpt \
	  HANDOFF_SCAN_SIM='scan-sim-hrt_tracker_950_spares scan-sim-knifefish_hrt_950_spares' \
	  HANDOFF_TOP_CHAIN_SCRIPT=$(TOP950_FLOW)/scan_order.tcl \
	  HANDOFF_PARTITION_SPARES=$(HRTSP_DIR)/reports/6_final.spares.csv \
	  HANDOFF_TOP_SPARES=$(TOPSP_DIR)/reports/6_final.spares.csv HANDOFF_DIR=$(BUILD)/handoff_1.5

# pictures of both routed levels, each spare cluster framed
SPARE_PICTURES := $(HRTSP_DIR)/6_final_spares.png $(TOPSP_DIR)/6_final_spares.png
$(SPARE_PICTURES): export PICTURE_GROUPS := ^(spare_c[0-9]+)_
$(TOPSP_DIR)/6_final_spares.png: export PICTURE_LEFS := $(HRTSP_VIEWS)/hrt_tracker.lef
$(TOPSP_DIR)/6_final_spares.png: export PICTURE_RESOLUTION := 0.3175

$(HRTSP_DIR)/6_final_spares.png: $(HRTSP_DIR)/6_final.def flow/lib/picture.tcl scripts/mark_picture.py
	$(call draw_layout,$<,$@)

$(TOPSP_DIR)/6_final_spares.png: $(TOPSP_DIR)/6_final.def $(HRTSP_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl \
    scripts/mark_picture.py
	$(call draw_layout,$<,$@)

.PHONY: pictures-1.5
pictures-1.5: $(SPARE_PICTURES)

# worst paths of both routed levels at SS in functional mode, by class, as
# for release 1.3 (make paths-950)
.PHONY: paths-1.5
paths-1.5: $(TOPSP_DIR)/6_final.odb $(HRTSP_DIR)/6_final.odb scripts/worst_paths.tcl scripts/worst_paths.py
	$(call speed_grade_paths,$(HRTSP_DIR)/6_final.odb,$(HRTSP_DIR)/6_final.spef,$(HRT950_SDC),,$(HRTSP_DIR)/paths)
	$(call speed_grade_paths,$(TOPSP_DIR)/6_final.odb,$(TOPSP_DIR)/6_final.spef,$(TOPSP_SDC),$(HRTSP_VIEWS)/hrt_tracker_SS.lib,$(TOPSP_DIR)/paths,$(TOP950_PATH_GROUPS))

# run U6: the three worked fixes made on the routed top in memory, one at a
# time, with the nearest free spares within 30 um, and timed at SS (setup)
# and FF (hold); any fix that cannot find its cells or leaves negative
# slack on its own paths fails
.PHONY: trial-spares
trial-spares: $(TOPSP_DIR)/6_final.odb $(HRTSP_VIEW_FILES) scripts/spare_trial.tcl
	@mkdir -p $(TOPSP_DIR)/trial
	TRIAL_DB=$< TRIAL_VIEWS=$(HRTSP_VIEWS)/hrt_tracker_SS.lib TRIAL_HOLD_VIEWS=$(HRTSP_VIEWS)/hrt_tracker_FF.lib \
	  TRIAL_SDC=$(TOPSP_SDC) TRIAL_OUT=$(TOPSP_DIR)/trial $(call place_and_route,scripts/spare_trial.tcl) \
	  > $(TOPSP_DIR)/trial/trial.log 2>&1 || { grep "SPARE TRIAL FAILED" $(TOPSP_DIR)/trial/trial.log || tail -n 5 $(TOPSP_DIR)/trial/trial.log; exit 1; }
	@grep -E "^fix|through the fix|^spare trial" $(TOPSP_DIR)/trial/summary.txt

# Review row R4-11: how often a random start of the RTL stops on the memory
# model's check of a read and a write of one address before the reset has
# acted, with every assertion kept, at 1,052 ps: release 1.5's sources, and
# the sources of releases 1.1 to 1.4 (run W2), which carry the fault
.PHONY: survey-random-start survey-random-start-1.4
survey-random-start: $(R15_SRC)/applied
	$(MAKE) -C $(R15_SRC) -f $(CURDIR)/tools/sim.mk SIM_BUILD=$(CURDIR)/$(R15_DIR)/survey SIM_PERIOD_NS=1.052 \
	  sim-random-start-survey SIM_SURVEY_ALL_PASS=1

survey-random-start-1.4: $(ECO1_SRC)/applied
	$(MAKE) -C $(ECO1_SRC) -f $(CURDIR)/tools/sim.mk SIM_BUILD=$(CURDIR)/$(TOPSP_DIR)/survey SIM_PERIOD_NS=1.052 \
	  sim-random-start-survey

# mutants of the reset fix
# Each mutant goes through release 1.5's bench and the 64-start survey on
# the RTL, with the checks bound into it. One that must be killed and
# survives fails the target, as does the unchanged design failing a run.
.PHONY: reset-mutants-1.5 test-reset-mutants
reset-mutants-1.5: $(R15_SRC)/applied scripts/reset_mutants.py
	python3 scripts/reset_mutants.py --source $(R15_SRC) --work $(R15_DIR)/mutants --jobs 3 --threads 4

# A mutant that changes nothing must fail the runner.
test-reset-mutants: $(R15_SRC)/applied scripts/reset_mutants.py
	@if python3 scripts/reset_mutants.py --source $(R15_SRC) --work $(R15_DIR)/mutants_noop \
	    --only none --noop --no-baseline --no-survey > $(R15_DIR)/mutants_noop.log 2>&1; then \
	  cat $(R15_DIR)/mutants_noop.log; echo "FAILED: a mutant that changes nothing passed"; exit 1; fi
	@grep -q "must be killed and survived: noop" $(R15_DIR)/mutants_noop.log || \
	  { tail -5 $(R15_DIR)/mutants_noop.log; echo "FAILED: the runner failed for another reason"; exit 1; }
	@echo "test-reset-mutants: a mutant that changes nothing fails the runner"

# release 1.5's testbench in four states and from random starts at 1,052 ps
.PHONY: sim-1.5
sim-1.5: $(R15_SRC)/applied
	$(MAKE) -C $(R15_SRC) -f $(CURDIR)/tools/sim.mk SIM_BUILD=$(CURDIR)/$(R15_DIR)/tb SIM_PERIOD_NS=1.052 \
	  sim-fourstate sim-random-start

# CI: the early sign-off of release 1.5's top on its synthesized netlist,
# over the partition's views
.PHONY: early-knifefish_hrt_950_spares
early-knifefish_hrt_950_spares: $(TOPSP_SYNTH)/synth.v $(HRTSP_VIEW_FILES) r15-source
	$(SIGNOFF) run signoff/knifefish_hrt_950_spares.toml --early $< > $(BUILD)/early-knifefish_hrt_950_spares.log 2>&1 || \
	  { grep -E "FAIL|ERROR" $(BUILD)/early-knifefish_hrt_950_spares.log | head -20; exit 1; }
	@tail -n 1 $(BUILD)/early-knifefish_hrt_950_spares.log
