# Top level at 950 MHz (release 1.3): release 1.2's function, synthesized at
# the speed grade's period over the 950 MHz partition's views
#
# Every stage is release 1.2's script: floorplan and grid with the pins put
# back from the same table, so the abstract is release 1.2's, placement,
# routing and the ECO. The clock stage runs this folder's own steps on the
# standing tree (the range registers' gates, the scan chains' walk), and the
# ECO holds every end to a floor of hold.

TOP950_DIR := $(BUILD)/knifefish_hrt_950
TOP950_SYNTH := $(TOP950_DIR)/synth
TOP950_FLOW := flow/knifefish_hrt_950
TOP950_SDC := constraints/knifefish_hrt_950.sdc
# The ECO sessions hold every end to 4 ps of hold on their own extraction:
# the sign-off's read 3.3 ps less at FF into the home map's write data, and
# missed by 0.6 ps where the flow saw +2.7 ps (run S6).
TOP950_ECO_HOLD_FLOOR := 4

TOP950_COMMON := $(IMPL2_FLOW)/setup.tcl $(KNIFEFISH_FLOW)/setup.tcl \
  $(FLOW_LIBRARY) $(PLATFORM_TCL) $(TOP950_SDC) tools/tools.mk $(PNR_HOOKS)

# $(call top950_stage,SCRIPT,STAGE)
top950_stage = $(call run_stage,$(2),$(TOP950_DIR)/logs/$(2).log,TOP_BUILD=$(TOP950_DIR) \
  TOP_SDC=$(TOP950_SDC) TOP_VIEWS=$(HRT950_VIEWS) TOP_NETLIST=$(TOP950_SYNTH)/synth.v \
  PINS_FROM=$(IMPL2_PINS) HOLD_REPAIR_OPTIONS='$(PNR_HOLD_REPAIR_OPTIONS)' \
  CLOCK_TREE_OPTIONS='$(PNR_CLOCK_TREE_OPTIONS)' ECO_HOLD_FLOOR=$(TOP950_ECO_HOLD_FLOOR) $(3) \
  $(call place_and_route,$(1)))

.PHONY: synth-knifefish_hrt_950 place-knifefish_hrt_950 cts-knifefish_hrt_950 route-knifefish_hrt_950

# synthesis of the patched sources at 1,052 ps, the partition a black box
# timed by its 950 MHz view
$(TOP950_SYNTH)/inputs.sum: $(ECO1_SRC)/applied $(TOP950_SDC) $(SYNTH_SCRIPT) \
    $(PLATFORM_TCL) tools/tools.mk $(HRT950_VIEWS)/hrt_tracker_SS.lib FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO1_SOURCES) $(filter-out $(ECO1_SRC)/applied FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP950_SYNTH)/synth.v: $(TOP950_SYNTH)/inputs.sum
	$(call run_stage,synth,$(@D)/synth.log,SYNTH_BOX_LIBS=$(HRT950_VIEWS)/hrt_tracker_SS.lib \
	  $(call synthesize,knifefish_hrt,$(@D),$(TOP950_SDC),$(ECO1_SOURCES),hrt_tracker))

synth-knifefish_hrt_950: $(TOP950_SYNTH)/synth.v

# floorplan with release 1.2's pins, and its power grid
$(TOP950_DIR)/1_floorplan.sum: $(TOP950_SYNTH)/synth.v $(HRT950_VIEW_FILES) $(IMPL2_PINS) \
    $(IMPL2_FLOW)/floorplan.tcl $(KNIFEFISH_FLOW)/floorplan.tcl $(TOP950_COMMON) FORCE
	$(content_stamp)

$(TOP950_DIR)/1_floorplan.odb $(TOP950_DIR)/1_floorplan.def &: $(TOP950_DIR)/1_floorplan.sum
	$(call top950_stage,$(IMPL2_FLOW)/floorplan.tcl,1_floorplan)

$(TOP950_DIR)/2_pdn.sum: $(TOP950_DIR)/1_floorplan.odb $(KNIFEFISH_FLOW)/pdn.tcl $(TOP950_COMMON) FORCE
	$(content_stamp)

$(TOP950_DIR)/2_pdn.odb $(TOP950_DIR)/2_pdn.def &: $(TOP950_DIR)/2_pdn.sum
	$(call top950_stage,$(KNIFEFISH_FLOW)/pdn.tcl,2_pdn)

# placement
$(TOP950_DIR)/3_place.sum: $(TOP950_DIR)/2_pdn.odb $(IMPL2_FLOW)/place.tcl $(TOP950_COMMON) FORCE
	$(content_stamp)

$(TOP950_DIR)/3_place.odb $(TOP950_DIR)/3_place.def $(TOP950_DIR)/3_place.v &: $(TOP950_DIR)/3_place.sum
	$(call top950_stage,$(IMPL2_FLOW)/place.tcl,3_place)

$(TOP950_DIR)/3_place.png: export PICTURE_LEFS := $(HRT950_VIEWS)/hrt_tracker.lef
$(TOP950_DIR)/3_place.png: $(TOP950_DIR)/3_place.def $(HRT950_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

place-knifefish_hrt_950: $(TOP950_DIR)/3_place.odb $(TOP950_DIR)/3_place.png

# clock tree, chains by clock branch, repair at SS and FF
$(TOP950_DIR)/4_cts.sum: $(TOP950_DIR)/3_place.odb $(HRT950_VIEW_FILES) $(IMPL2_FLOW)/clock.tcl \
    $(TOP950_FLOW)/clock_steps.tcl $(TOP950_FLOW)/scan_order.tcl $(IMPL2_FLOW)/scan_order.tcl $(TOP950_COMMON) FORCE
	$(content_stamp)

$(TOP950_DIR)/4_cts.odb $(TOP950_DIR)/4_cts.def $(TOP950_DIR)/4_cts.v &: $(TOP950_DIR)/4_cts.sum
	$(call top950_stage,$(IMPL2_FLOW)/clock.tcl,4_cts,CLOCK_STEPS=$(TOP950_FLOW)/clock_steps.tcl)

cts-knifefish_hrt_950: $(TOP950_DIR)/4_cts.odb

# routing, ECO in shift mode then in functional mode, final database
$(TOP950_DIR)/5_route.sum: $(TOP950_DIR)/4_cts.odb $(IMPL2_FLOW)/route.tcl $(TOP950_COMMON) FORCE
	$(content_stamp)

$(TOP950_DIR)/5_route.odb $(TOP950_DIR)/5_route.def &: $(TOP950_DIR)/5_route.sum
	$(call top950_stage,$(IMPL2_FLOW)/route.tcl,5_route)

$(TOP950_DIR)/6_eco_shift.sum: $(TOP950_DIR)/5_route.odb $(IMPL2_FLOW)/eco.tcl $(TOP950_FLOW)/block.mk $(TOP950_COMMON) FORCE
	$(content_stamp)

$(TOP950_DIR)/6_eco_shift.odb $(TOP950_DIR)/6_eco_shift.def &: $(TOP950_DIR)/6_eco_shift.sum
	$(call top950_stage,$(IMPL2_FLOW)/eco.tcl,6_eco_shift,SIGNOFF_MODE=shift ECO_FROM=5_route ECO_TO=6_eco_shift)

$(TOP950_DIR)/6_eco.sum: $(TOP950_DIR)/6_eco_shift.odb $(IMPL2_FLOW)/eco.tcl $(TOP950_FLOW)/block.mk $(TOP950_COMMON) FORCE
	$(content_stamp)

$(TOP950_DIR)/6_eco.odb $(TOP950_DIR)/6_eco.def &: $(TOP950_DIR)/6_eco.sum
	$(call top950_stage,$(IMPL2_FLOW)/eco.tcl,6_eco,SIGNOFF_MODE=func ECO_FROM=6_eco_shift ECO_TO=6_eco)

$(TOP950_DIR)/6_final.sum: $(TOP950_DIR)/6_eco.odb $(KNIFEFISH_FLOW)/finish.tcl $(TOP950_COMMON) FORCE
	$(content_stamp)

$(TOP950_DIR)/6_final.odb $(TOP950_DIR)/6_final.def $(TOP950_DIR)/6_final.v $(TOP950_DIR)/6_final.spef &: \
    $(TOP950_DIR)/6_final.sum
	$(call top950_stage,$(KNIFEFISH_FLOW)/finish.tcl,6_final)

$(TOP950_DIR)/6_final.png: export PICTURE_LEFS := $(HRT950_VIEWS)/hrt_tracker.lef
$(TOP950_DIR)/6_final.png: $(TOP950_DIR)/6_final.def $(HRT950_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

# GDS: the top's cells, then the 950 MHz partition's layout merged in
TOP950_GDS_LEFS := $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(PLATFORM_MACRO_LEFS) \
  $(abspath $(HRT950_VIEWS)/hrt_tracker.lef)

$(TOP950_DIR)/6_top.gds: $(TOP950_DIR)/6_final.def $(HRT950_VIEWS)/hrt_tracker.lef flow/lib/gds.py $(PLATFORM_TCL)
	$(call run_stage,gds,$(TOP950_DIR)/logs/6_gds.log,klayout -zz -r flow/lib/gds.py \
	  -rd def=$< -rd out=$@ -rd top=knifefish_hrt -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP950_GDS_LEFS)" -rd cells="$(KNIFEFISH_GDS_CELLS)" \
	  -rd allow_empty='fake.*|hrt_tracker')

$(TOP950_DIR)/6_final.gds: $(TOP950_DIR)/6_top.gds $(HRT950_DIR)/6_final.gds
	$(call run_stage,gds_merge,$(TOP950_DIR)/logs/6_gds_merge.log, \
	  strm2gds --blend-mode=2 $(HRT950_DIR)/6_final.gds+$< $@)

route-knifefish_hrt_950: $(TOP950_DIR)/6_final.odb $(TOP950_DIR)/6_final.gds $(TOP950_DIR)/6_final.png
	@cat $(TOP950_DIR)/logs/[4-6]_*.time
	@cat $(TOP950_DIR)/reports/6_final.corners.rpt

# equivalence of a netlist of the flow (the final one by default) with the
# patched RTL, the partitions as black boxes read from their 950 MHz view
TOP950_LEC_NETLIST ?= $(TOP950_DIR)/6_final.v
.PHONY: equivalence-knifefish_hrt_950
equivalence-knifefish_hrt_950: $(TOP950_LEC_NETLIST) $(TOP950_SYNTH)/synth.v
	$(call equivalence_top,$<,$(ECO1_SOURCES),$(TOP950_SYNTH)/stages,$(TOP950_DIR)/equivalence/$(basename $(notdir $<)),scan_out,$(HRT950_VIEWS)/hrt_tracker_SS.lib)

# pictures of the routed top for the README and the run records
TOP950_PICTURES := $(TOP950_DIR)/6_final_small.png $(TOP950_DIR)/6_final_route.png
$(TOP950_DIR)/6_final_small.png: export PICTURE_RESOLUTION := 0.565
$(TOP950_DIR)/6_final_route.png: export PICTURE_RESOLUTION := 0.3175
$(TOP950_PICTURES): export PICTURE_LEFS := $(HRT950_VIEWS)/hrt_tracker.lef
$(TOP950_PICTURES): $(TOP950_DIR)/6_final.def $(HRT950_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

.PHONY: pictures-knifefish_hrt_950
pictures-knifefish_hrt_950: $(TOP950_PICTURES)

# The released top's floorplan and scan targets hold here too.
.PHONY: check-floorplan-knifefish_hrt_950
check-floorplan-knifefish_hrt_950: $(TOP950_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< $(addprefix --lef ,$(subst $(KNIFEFISH_VIEWS),$(HRT950_VIEWS),$(KNIFEFISH_LEFS))) \
	  $(subst $(KNIFEFISH_DIR)/settings.txt,$(TOP950_DIR)/settings.txt,$(KNIFEFISH_TARGETS))

# census of the routed top, with release 1.2's limits
.PHONY: census-knifefish_hrt_950
census-knifefish_hrt_950: $(TOP950_DIR)/6_final.odb scripts/layout_census.tcl scripts/census_lib.tcl
	@mkdir -p $(TOP950_DIR)/reports
	CENSUS_DB=$< CENSUS_REPORT=$(TOP950_DIR)/reports/census.rpt CENSUS_LIMITS='$(IMPL2_CENSUS_LIMITS)' \
	  $(call place_and_route,scripts/layout_census.tcl) > $(TOP950_DIR)/reports/census.log 2>&1 || \
	  { tail -n 5 $(TOP950_DIR)/reports/census.log; exit 1; }
	@grep "^census:" $(TOP950_DIR)/reports/census.log

# worst paths of both routed levels at SS in functional mode, as run S0 took
# them from release 1.2
.PHONY: paths-950
paths-950: $(TOP950_DIR)/6_final.odb $(HRT950_DIR)/6_final.odb scripts/worst_paths.tcl scripts/worst_paths.py
	$(call speed_grade_paths,$(HRT950_DIR)/6_final.odb,$(HRT950_DIR)/6_final.spef,$(HRT950_SDC),,$(HRT950_DIR)/paths)
	$(call speed_grade_paths,$(TOP950_DIR)/6_final.odb,$(TOP950_DIR)/6_final.spef,$(TOP950_SDC),$(HRT950_VIEWS)/hrt_tracker_SS.lib,$(TOP950_DIR)/paths,$(TOP950_PATH_GROUPS))

# run S0: release 1.2's routed levels timed at 1,052 ps, alone and flat
S0_DIR := $(BUILD)/s0
.PHONY: s0-release-1.2-at-950
s0-release-1.2-at-950: $(IMPL2_DIR)/6_final.odb $(HRT_TRACKER_DIR)/6_final.odb scripts/worst_paths.tcl scripts/worst_paths.py
	$(call speed_grade_paths,$(HRT_TRACKER_DIR)/6_final.odb,$(HRT_TRACKER_DIR)/6_final.spef,$(HRT950_SDC),,$(S0_DIR)/hrt_tracker)
	$(call speed_grade_paths,$(IMPL2_DIR)/6_final.odb,$(IMPL2_DIR)/6_final.spef,$(TOP950_SDC),$(KNIFEFISH_VIEWS)/hrt_tracker_SS.lib,$(S0_DIR)/knifefish_hrt,$(TOP950_PATH_GROUPS))
	-$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(IMPL2_DIR)/6_final.v FLAT_TOP_SPEF=$(IMPL2_DIR)/6_final.spef \
	  FLAT_TOP_SDC=$(TOP950_SDC) FLAT_DIR=$(S0_DIR)/flat FLAT_RUNS=func_SS

# The range compare into the ingress buffer, from each of its two kinds of
# launching register (Release 1.3).
TOP950_PATH_GROUPS := {mesh input register into the ingress buffer} u_ingress.in_flit* u_ingress.u_buffer.g_entry* \
  {range registers into the ingress buffer} u_regport.g_range* u_ingress.u_buffer.g_entry*

# $(call speed_grade_paths,DB,SPEF,SDC,VIEWS,OUT_DIR,GROUPS)
define speed_grade_paths
@mkdir -p $(5)
PATHS_DB=$(1) PATHS_SPEF=$(2) PATHS_SDC=$(3) PATHS_VIEWS='$(4)' PATHS_GROUPS='$(6)' PATHS_MODE=func PATHS_CORNER=SS PATHS_OUT=$(5) \
  $(call place_and_route,scripts/worst_paths.tcl) > $(5)/paths.log 2>&1 || { tail -n 3 $(5)/paths.log; exit 1; }
@cat $(5)/summary.txt
@python3 scripts/worst_paths.py $(5)/paths.json | tee $(5)/paths.txt
endef

# CI: the early sign-off of both levels, the partition's on its placed
# layout, the top's on its synthesized netlist
.PHONY: early-hrt_tracker_950 early-knifefish_hrt_950
early-hrt_tracker_950: $(HRT950_DIR)/3_place.def eco1-source
	$(SIGNOFF) run signoff/hrt_tracker_950.toml --early $< > $(BUILD)/early-hrt_tracker_950.log 2>&1 || \
	  { grep -E "FAIL|ERROR" $(BUILD)/early-hrt_tracker_950.log | head -20; exit 1; }
	@tail -n 1 $(BUILD)/early-hrt_tracker_950.log

early-knifefish_hrt_950: $(TOP950_SYNTH)/synth.v $(HRT950_VIEW_FILES) eco1-source
	$(SIGNOFF) run signoff/knifefish_hrt_950.toml --early $< > $(BUILD)/early-knifefish_hrt_950.log 2>&1 || \
	  { grep -E "FAIL|ERROR" $(BUILD)/early-knifefish_hrt_950.log | head -20; exit 1; }
	@tail -n 1 $(BUILD)/early-knifefish_hrt_950.log

# sign-off, partition first, since the top reads its result, each after the
# released configurations, one whole run at a time
.PHONY: signoff-hrt_tracker_950 signoff-knifefish_hrt_950 signoff-own-checks-950
signoff-hrt_tracker_950: route-hrt_tracker_950 eco1-source signoff-knifefish_hrt_impl2
	$(SIGNOFF) run signoff/hrt_tracker_950.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-hrt_tracker_950.log

signoff-knifefish_hrt_950: route-knifefish_hrt_950 signoff-hrt_tracker_950
	$(SIGNOFF) run signoff/knifefish_hrt_950.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-knifefish_hrt_950.log

# the project's own checks on the final netlists of both levels: flat timing
# at 1,052 ps, the netlist targets, the census, the scan shift through every
# chain of both levels, equivalence of each with its RTL, and the patched
# testbench in four states and from random starts at the new period
signoff-own-checks-950: route-knifefish_hrt_950 route-hrt_tracker_950
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(TOP950_DIR)/6_final.v FLAT_TOP_SPEF=$(TOP950_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(HRT950_DIR)/6_final.v FLAT_PARTITION_SPEF=$(HRT950_DIR)/6_final.spef \
	  FLAT_TOP_SDC=$(TOP950_SDC) FLAT_DIR=$(TOP950_DIR)/flat
	python3 scripts/check_netlist_targets.py $(HRT950_SYNTH)/synth.v $(HRT950_DIR)/6_final.v \
	  $(TOP950_SYNTH)/synth.v $(TOP950_DIR)/6_final.v
	$(MAKE) census-knifefish_hrt_950 scan-sim-hrt_tracker_950 scan-sim-knifefish_hrt_950 \
	  equivalence-knifefish_hrt_950 equivalence-hrt_tracker_950 HRT950_LEC_NETLIST=$(HRT950_DIR)/6_final.v \
	  check-floorplan-hrt_tracker_950 check-floorplan-knifefish_hrt_950 sim-950

.PHONY: sim-950
sim-950: $(ECO1_SRC)/applied
	$(MAKE) -C $(ECO1_SRC) -f $(CURDIR)/tools/sim.mk SIM_BUILD=$(CURDIR)/$(TOP950_DIR)/tb SIM_PERIOD_NS=1.052 \
	  sim-fourstate sim-random-start

# hand-off of release 1.3: both 950 MHz levels, with the shift-mode views and
# the chain reports, into a folder of its own
.PHONY: handoff-950
handoff-950:
	$(MAKE) handoff HANDOFF_PARTITION_DB=$(HRT950_DIR)/6_final.odb HANDOFF_PARTITION_GDS=$(HRT950_DIR)/6_final.gds \
	  HANDOFF_PARTITION_VIEWS=$(HRT950_VIEWS) HANDOFF_PARTITION_SDC=$(HRT950_SDC) \
	  HANDOFF_PARTITION_CHAINS=$(HRT950_DIR)/reports/3_place.scan_chains.rpt \
	  HANDOFF_TOP_DB=$(TOP950_DIR)/6_final.odb HANDOFF_TOP_GDS=$(TOP950_DIR)/6_final.gds HANDOFF_TOP_SDC=$(TOP950_SDC) \
	  HANDOFF_SCAN_CHAINS=$(TOP950_DIR)/reports/4_cts.scan_chains.rpt HANDOFF_SCAN_SIM='scan-sim-hrt_tracker_950 scan-sim-knifefish_hrt_950' \
	  HANDOFF_TOP_CHAIN_SCRIPT=$(TOP950_FLOW)/scan_order.tcl HANDOFF_DIR=$(BUILD)/handoff_950
