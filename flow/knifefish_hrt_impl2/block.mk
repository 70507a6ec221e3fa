# Second implementation of the top (release 1.2): release 1.1's function,
# laid out again from the patched synthesis
#
# The netlist is the ECO's patched synthesis. Floorplan and power grid are
# the released scripts, with every pin put back where release 1.1 has it;
# placement, clock tree, routing and ECO are this folder's own.

IMPL2_DIR := $(BUILD)/knifefish_hrt_impl2
IMPL2_FLOW := flow/knifefish_hrt_impl2
IMPL2_NETLIST := $(ECO1_SYNTH)/synth.v
IMPL2_START_DEF := $(ECO1_DIR)/6_final.def
IMPL2_PINS := $(IMPL2_FLOW)/pins_release_1_1.txt
IMPL2_COMMON := $(IMPL2_FLOW)/setup.tcl $(KNIFEFISH_COMMON)

# $(call impl2_stage,SCRIPT,STAGE)
impl2_stage = $(call run_stage,$(2),$(IMPL2_DIR)/logs/$(2).log,TOP_BUILD=$(IMPL2_DIR) \
  TOP_SDC=$(KNIFEFISH_SDC) TOP_VIEWS=$(KNIFEFISH_VIEWS) TOP_NETLIST=$(IMPL2_NETLIST) \
  PINS_FROM=$(IMPL2_PINS) HOLD_REPAIR_OPTIONS='$(PNR_HOLD_REPAIR_OPTIONS)' \
  CLOCK_TREE_OPTIONS='$(PNR_CLOCK_TREE_OPTIONS)' $(3) $(call place_and_route,$(1)))

.PHONY: place-knifefish_hrt_impl2 cts-knifefish_hrt_impl2 route-knifefish_hrt_impl2

# hand-off
# Release 1.2 hands off this top and the partitions as released, with the
# shift-mode views of both levels.
HANDOFF_TOP_DB ?= $(IMPL2_DIR)/6_final.odb
HANDOFF_TOP_GDS ?= $(IMPL2_DIR)/6_final.gds
HANDOFF_SCAN_CHAINS ?= $(IMPL2_DIR)/reports/4_cts.scan_chains.rpt
HANDOFF_SCAN_SIM ?= scan-sim-knifefish_hrt_impl2

# floorplan, pins as released
$(IMPL2_DIR)/1_floorplan.sum: $(IMPL2_NETLIST) $(KNIFEFISH_VIEW_FILES) $(IMPL2_PINS) \
    $(IMPL2_FLOW)/floorplan.tcl $(KNIFEFISH_FLOW)/floorplan.tcl $(IMPL2_COMMON) FORCE
	$(content_stamp)

$(IMPL2_DIR)/1_floorplan.odb $(IMPL2_DIR)/1_floorplan.def &: $(IMPL2_DIR)/1_floorplan.sum
	$(call impl2_stage,$(IMPL2_FLOW)/floorplan.tcl,1_floorplan)

# power grid, the released script
$(IMPL2_DIR)/2_pdn.sum: $(IMPL2_DIR)/1_floorplan.odb $(KNIFEFISH_FLOW)/pdn.tcl $(IMPL2_COMMON) FORCE
	$(content_stamp)

$(IMPL2_DIR)/2_pdn.odb $(IMPL2_DIR)/2_pdn.def &: $(IMPL2_DIR)/2_pdn.sum
	$(call impl2_stage,$(KNIFEFISH_FLOW)/pdn.tcl,2_pdn)

# The pin table is written from release 1.1's routed DEF, and must equal
# the committed one.
.PHONY: impl2-pin-table check-impl2-pin-table
impl2-pin-table: $(IMPL2_START_DEF)
	python3 scripts/release_pins.py $< --out $(IMPL2_PINS)

check-impl2-pin-table: $(IMPL2_START_DEF)
	@mkdir -p $(IMPL2_DIR)
	@python3 scripts/release_pins.py $< --out $(IMPL2_DIR)/pins.txt > /dev/null
	@cmp -s $(IMPL2_DIR)/pins.txt $(IMPL2_PINS) || \
	  { diff $(IMPL2_PINS) $(IMPL2_DIR)/pins.txt | head; \
	    echo "$(IMPL2_PINS) is not release 1.1's; make impl2-pin-table"; exit 1; }
	@echo "check-impl2-pin-table: the committed table is release 1.1's"

# placement
$(IMPL2_DIR)/3_place.sum: $(IMPL2_DIR)/2_pdn.odb $(IMPL2_FLOW)/place.tcl $(IMPL2_COMMON) FORCE
	$(content_stamp)

$(IMPL2_DIR)/3_place.odb $(IMPL2_DIR)/3_place.def $(IMPL2_DIR)/3_place.v &: $(IMPL2_DIR)/3_place.sum
	$(call impl2_stage,$(IMPL2_FLOW)/place.tcl,3_place)

$(IMPL2_DIR)/3_place.png: export PICTURE_LEFS := $(KNIFEFISH_VIEWS)/hrt_tracker.lef
$(IMPL2_DIR)/3_place.png: $(IMPL2_DIR)/3_place.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

place-knifefish_hrt_impl2: $(IMPL2_DIR)/3_place.odb $(IMPL2_DIR)/3_place.png

# The floorplan and scan targets of the released top hold here too.
.PHONY: check-floorplan-knifefish_hrt_impl2
check-floorplan-knifefish_hrt_impl2: $(IMPL2_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< $(addprefix --lef ,$(KNIFEFISH_LEFS)) \
	  $(subst $(KNIFEFISH_DIR)/settings.txt,$(IMPL2_DIR)/settings.txt,$(KNIFEFISH_TARGETS))

# clock tree, chains ordered by clock branch, repair at SS and FF
$(IMPL2_DIR)/4_cts.sum: $(IMPL2_DIR)/3_place.odb $(KNIFEFISH_VIEW_FILES) $(IMPL2_FLOW)/clock.tcl \
    $(IMPL2_FLOW)/scan_order.tcl $(IMPL2_COMMON) FORCE
	$(content_stamp)

$(IMPL2_DIR)/4_cts.odb $(IMPL2_DIR)/4_cts.def $(IMPL2_DIR)/4_cts.v &: $(IMPL2_DIR)/4_cts.sum
	$(call impl2_stage,$(IMPL2_FLOW)/clock.tcl,4_cts)

cts-knifefish_hrt_impl2: $(IMPL2_DIR)/4_cts.odb

# global and detailed routing, filler
$(IMPL2_DIR)/5_route.sum: $(IMPL2_DIR)/4_cts.odb $(IMPL2_FLOW)/route.tcl $(IMPL2_COMMON) FORCE
	$(content_stamp)

$(IMPL2_DIR)/5_route.odb $(IMPL2_DIR)/5_route.def &: $(IMPL2_DIR)/5_route.sum
	$(call impl2_stage,$(IMPL2_FLOW)/route.tcl,5_route)

# ECO on the extracted routed layout, shift mode first, as in the released flow
$(IMPL2_DIR)/6_eco_shift.sum: $(IMPL2_DIR)/5_route.odb $(IMPL2_FLOW)/eco.tcl $(IMPL2_COMMON) FORCE
	$(content_stamp)

$(IMPL2_DIR)/6_eco_shift.odb $(IMPL2_DIR)/6_eco_shift.def &: $(IMPL2_DIR)/6_eco_shift.sum
	$(call impl2_stage,$(IMPL2_FLOW)/eco.tcl,6_eco_shift,SIGNOFF_MODE=shift ECO_FROM=5_route ECO_TO=6_eco_shift)

$(IMPL2_DIR)/6_eco.sum: $(IMPL2_DIR)/6_eco_shift.odb $(IMPL2_FLOW)/eco.tcl $(IMPL2_COMMON) FORCE
	$(content_stamp)

$(IMPL2_DIR)/6_eco.odb $(IMPL2_DIR)/6_eco.def &: $(IMPL2_DIR)/6_eco.sum
	$(call impl2_stage,$(IMPL2_FLOW)/eco.tcl,6_eco,SIGNOFF_MODE=func ECO_FROM=6_eco_shift ECO_TO=6_eco)

# final database, netlist, parasitics and reports, the released script
$(IMPL2_DIR)/6_final.sum: $(IMPL2_DIR)/6_eco.odb $(KNIFEFISH_FLOW)/finish.tcl $(IMPL2_COMMON) FORCE
	$(content_stamp)

$(IMPL2_DIR)/6_final.odb $(IMPL2_DIR)/6_final.def $(IMPL2_DIR)/6_final.v $(IMPL2_DIR)/6_final.spef &: \
    $(IMPL2_DIR)/6_final.sum
	$(call impl2_stage,$(KNIFEFISH_FLOW)/finish.tcl,6_final)

$(IMPL2_DIR)/6_final.png: export PICTURE_LEFS := $(KNIFEFISH_VIEWS)/hrt_tracker.lef
$(IMPL2_DIR)/6_final.png: $(IMPL2_DIR)/6_final.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

# Pictures of the routed top for the README and the run records, about 900
# and 1,600 pixels across.
IMPL2_PICTURES := $(IMPL2_DIR)/6_final_small.png $(IMPL2_DIR)/6_final_route.png
$(IMPL2_DIR)/6_final_small.png: export PICTURE_RESOLUTION := 0.565
$(IMPL2_DIR)/6_final_route.png: export PICTURE_RESOLUTION := 0.3175
$(IMPL2_PICTURES): export PICTURE_LEFS := $(KNIFEFISH_VIEWS)/hrt_tracker.lef
$(IMPL2_PICTURES): $(IMPL2_DIR)/6_final.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

.PHONY: pictures-knifefish_hrt_impl2
pictures-knifefish_hrt_impl2: $(IMPL2_PICTURES)

# GDS, as the released top's
$(IMPL2_DIR)/6_top.gds: $(IMPL2_DIR)/6_final.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/gds.py $(PLATFORM_TCL)
	$(call run_stage,gds,$(IMPL2_DIR)/logs/6_gds.log,klayout -zz -r flow/lib/gds.py \
	  -rd def=$< -rd out=$@ -rd top=knifefish_hrt -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KNIFEFISH_GDS_LEFS)" -rd cells="$(KNIFEFISH_GDS_CELLS)" \
	  -rd allow_empty='fake.*|hrt_tracker')

$(IMPL2_DIR)/6_final.gds: $(IMPL2_DIR)/6_top.gds $(KNIFEFISH_PARTITION_GDS)
	$(call run_stage,gds_merge,$(IMPL2_DIR)/logs/6_gds_merge.log, \
	  strm2gds --blend-mode=2 $(KNIFEFISH_PARTITION_GDS)+$< $@)

route-knifefish_hrt_impl2: $(IMPL2_DIR)/6_final.odb $(IMPL2_DIR)/6_final.gds $(IMPL2_DIR)/6_final.png
	@cat $(IMPL2_DIR)/logs/[4-6]_*.time
	@cat $(IMPL2_DIR)/reports/6_final.corners.rpt

# cause analysis of the buffers, on release 1.1's top (run C1) and on this
# one, one session a mode and corner, as the sign-off times them
CAUSE_RUNS := func_SS func_FF shift_SS shift_FF

# $(call buffer_causes,DB,SPEF,OUT_DIR)
define buffer_causes
@mkdir -p $(3)
@status=0; \
for run in $(CAUSE_RUNS); do \
  CAUSE_DB=$(1) CAUSE_SPEF=$(2) CAUSE_VIEWS=$(KNIFEFISH_VIEWS) CAUSE_SDC=$(KNIFEFISH_SDC) \
  CAUSE_MODE=$${run%_*} CAUSE_CORNER=$${run#*_} CAUSE_OUT=$(3) \
    $(call place_and_route,scripts/buffer_causes.tcl) > $(3)/$$run.log 2>&1 || \
    { echo "cause analysis $$run failed, log in $(3)/$$run.log"; status=1; }; \
done; \
CENSUS_DB=$(1) CENSUS_REPORT=$(3)/census.rpt $(call place_and_route,scripts/layout_census.tcl) > $(3)/census.log 2>&1 || \
  { echo "census failed, log in $(3)/census.log"; status=1; }; \
exit $$status
endef

.PHONY: causes-knifefish_hrt_eco1 causes-knifefish_hrt_impl2
causes-knifefish_hrt_eco1: $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.spef scripts/buffer_causes.tcl scripts/census_lib.tcl
	$(call buffer_causes,$(ECO1_DIR)/6_final.odb,$(ECO1_DIR)/6_final.spef,$(BUILD)/causes)

causes-knifefish_hrt_impl2: $(IMPL2_DIR)/6_final.odb $(IMPL2_DIR)/6_final.spef scripts/buffer_causes.tcl scripts/census_lib.tcl
	$(call buffer_causes,$(IMPL2_DIR)/6_final.odb,$(IMPL2_DIR)/6_final.spef,$(IMPL2_DIR)/causes)

# census of the routed top, with release 1.2's limits
IMPL2_CENSUS_LIMITS := scan 300 hold 900 instances 18000

.PHONY: census-knifefish_hrt_impl2
census-knifefish_hrt_impl2: $(IMPL2_DIR)/6_final.odb scripts/layout_census.tcl scripts/census_lib.tcl
	CENSUS_DB=$< CENSUS_REPORT=$(IMPL2_DIR)/reports/census.rpt CENSUS_LIMITS='$(IMPL2_CENSUS_LIMITS)' \
	  $(call place_and_route,scripts/layout_census.tcl) > $(IMPL2_DIR)/reports/census.log 2>&1 || \
	  { tail -n 5 $(IMPL2_DIR)/reports/census.log; exit 1; }
	@grep "^census:" $(IMPL2_DIR)/reports/census.log

# equivalence of the final netlist with the patched RTL, the partitions as
# black boxes
.PHONY: equivalence-knifefish_hrt_impl2
equivalence-knifefish_hrt_impl2: $(IMPL2_DIR)/6_final.v $(ECO1_SYNTH)/synth.v
	$(call equivalence_top,$<,$(ECO1_SOURCES),$(ECO1_SYNTH)/stages,$(IMPL2_DIR)/equivalence,scan_out,$(KNIFEFISH_VIEWS)/hrt_tracker_SS.lib)

# CI: placement, its floorplan and scan targets, and the early sign-off on
# the placed layout
.PHONY: ci-place-knifefish_hrt_impl2 early-knifefish_hrt_impl2
ci-place-knifefish_hrt_impl2: place-knifefish_hrt_impl2 check-floorplan-knifefish_hrt_impl2
	@cat $(IMPL2_DIR)/logs/*.time
	@cat $(IMPL2_DIR)/reports/3_place.summary.rpt

early-knifefish_hrt_impl2: $(IMPL2_DIR)/3_place.def eco1-source
	$(SIGNOFF) run signoff/knifefish_hrt_impl2.toml --early $< > $(BUILD)/early-knifefish_hrt_impl2.log 2>&1 || \
	  { grep -E "FAIL|ERROR" $(BUILD)/early-knifefish_hrt_impl2.log | head -20; exit 1; }
	@tail -n 1 $(BUILD)/early-knifefish_hrt_impl2.log

# sign-off, after the other three configurations, one whole run at a time
.PHONY: signoff-knifefish_hrt_impl2 signoff-own-checks-impl2
signoff-knifefish_hrt_impl2: route-knifefish_hrt_impl2 signoff-hrt_tracker signoff-knifefish_hrt signoff-knifefish_hrt_eco1
	$(SIGNOFF) run signoff/knifefish_hrt_impl2.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-knifefish_hrt_impl2.log

# the project's own checks on the final netlist: flat timing with release
# 1.2's setup bound, the netlist targets, the census, the scan shift through
# every chain, equivalence with the patched RTL, the pin table, and the
# patched testbench in four states and from random starts
signoff-own-checks-impl2: route-knifefish_hrt_impl2 route-hrt_tracker
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(IMPL2_DIR)/6_final.v FLAT_TOP_SPEF=$(IMPL2_DIR)/6_final.spef \
	  FLAT_DIR=$(IMPL2_DIR)/flat FLAT_MIN_SETUP=40
	python3 scripts/check_netlist_targets.py $(ECO1_SYNTH)/synth.v $(IMPL2_DIR)/6_final.v
	$(MAKE) census-knifefish_hrt_impl2 scan-sim-knifefish_hrt_impl2 equivalence-knifefish_hrt_impl2 \
	  check-impl2-pin-table sim-eco1
