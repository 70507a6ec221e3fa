# Tracker partition at 950 MHz (release 1.3): synthesis at the speed grade's
# period, layout to GDS and the views for the top
#
# The function is the released partition's, from the released sources.
# Every stage is the released script, so the outline, pins and pin order are
# the released partition's; settings.tcl gives them the speed grade's
# constraints and repair margins.

HRT950_SDC := constraints/hrt_tracker_950.sdc
HRT950_SYNTH := $(BUILD)/synth/hrt_tracker_950
HRT950_DIR := $(BUILD)/hrt_tracker_950
HRT950_FLOW := flow/hrt_tracker_950
HRT950_COMMON := $(HRT950_FLOW)/settings.tcl $(HRT_TRACKER_FLOW)/setup.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) \
  $(HRT950_SDC) tools/tools.mk

# $(call hrt950_stage,SCRIPT,STAGE)
hrt950_stage = $(call run_stage,$(2),$(HRT950_DIR)/logs/$(2).log,BLOCK_DIR=$(HRT950_DIR) \
  SYNTH_NETLIST=$(HRT950_SYNTH)/synth.v BLOCK_SETTINGS=$(HRT950_FLOW)/settings.tcl $(call place_and_route,$(1)))

.PHONY: synth-hrt_tracker_950 place-hrt_tracker_950 cts-hrt_tracker_950 route-hrt_tracker_950 \
  views-hrt_tracker_950 equivalence-hrt_tracker_950 ci-place-hrt_tracker_950 check-floorplan-hrt_tracker_950

# synthesis at 1,052 ps
$(HRT950_SYNTH)/inputs.sum: $(HRT_TRACKER_SOURCES) $(HRT950_SDC) $(SYNTH_SCRIPT) \
    $(PLATFORM_TCL) tools/tools.mk FORCE
	$(content_stamp)

$(HRT950_SYNTH)/synth.v: $(HRT950_SYNTH)/inputs.sum
	$(call run_stage,synth,$(@D)/synth.log,$(call synthesize,hrt_tracker,$(@D),$(HRT950_SDC),$(HRT_TRACKER_SOURCES),))

synth-hrt_tracker_950: $(HRT950_SYNTH)/synth.v

# floorplan and power grid
$(HRT950_DIR)/1_floorplan.sum: $(HRT950_SYNTH)/synth.v $(HRT_TRACKER_FLOW)/floorplan.tcl $(HRT950_COMMON) FORCE
	$(content_stamp)

$(HRT950_DIR)/1_floorplan.odb $(HRT950_DIR)/1_floorplan.def &: $(HRT950_DIR)/1_floorplan.sum
	$(call hrt950_stage,$(HRT_TRACKER_FLOW)/floorplan.tcl,1_floorplan)

$(HRT950_DIR)/2_pdn.sum: $(HRT950_DIR)/1_floorplan.odb $(HRT_TRACKER_FLOW)/pdn.tcl $(HRT950_COMMON) FORCE
	$(content_stamp)

$(HRT950_DIR)/2_pdn.odb $(HRT950_DIR)/2_pdn.def &: $(HRT950_DIR)/2_pdn.sum
	$(call hrt950_stage,$(HRT_TRACKER_FLOW)/pdn.tcl,2_pdn)

# placement
$(HRT950_DIR)/3_place.sum: $(HRT950_DIR)/2_pdn.odb $(HRT_TRACKER_FLOW)/place.tcl $(HRT950_COMMON) FORCE
	$(content_stamp)

$(HRT950_DIR)/3_place.odb $(HRT950_DIR)/3_place.def $(HRT950_DIR)/3_place.v &: $(HRT950_DIR)/3_place.sum
	$(call hrt950_stage,$(HRT_TRACKER_FLOW)/place.tcl,3_place)

$(HRT950_DIR)/3_place.png: $(HRT950_DIR)/3_place.def flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

place-hrt_tracker_950: $(HRT950_DIR)/3_place.odb $(HRT950_DIR)/3_place.png

# The released partition's floorplan and scan targets hold here too.
check-floorplan-hrt_tracker_950: $(HRT950_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< $(addprefix --lef ,$(HRT_TRACKER_LEFS)) $(HRT_TRACKER_TARGETS)

# equivalence of a netlist of the flow (the placed one by default) with the RTL
HRT950_LEC_NETLIST ?= $(HRT950_DIR)/3_place.v
equivalence-hrt_tracker_950: $(HRT950_LEC_NETLIST) $(HRT950_SYNTH)/synth.v
	$(call equivalence,hrt_tracker,$<,$(HRT_TRACKER_SOURCES),$(HRT950_SYNTH)/stages,$(HRT950_DIR)/equivalence/$(basename $(notdir $<)),scan_out)

# CI: placement, its floorplan check and equivalence
ci-place-hrt_tracker_950: place-hrt_tracker_950 check-floorplan-hrt_tracker_950 equivalence-hrt_tracker_950
	@cat $(HRT950_SYNTH)/synth.time $(HRT950_DIR)/logs/*.time
	@cat $(HRT950_DIR)/reports/3_place.summary.rpt

# clock tree, with timing and hold repair at SS and FF
$(HRT950_DIR)/4_cts.sum: $(HRT950_DIR)/3_place.odb $(HRT_TRACKER_FLOW)/clock.tcl $(HRT950_COMMON) FORCE
	$(content_stamp)

$(HRT950_DIR)/4_cts.odb $(HRT950_DIR)/4_cts.def &: export CLOCK_TREE_OPTIONS = $(PNR_CLOCK_TREE_OPTIONS)
$(HRT950_DIR)/4_cts.odb $(HRT950_DIR)/4_cts.def &: $(HRT950_DIR)/4_cts.sum
	$(call hrt950_stage,$(HRT_TRACKER_FLOW)/clock.tcl,4_cts)

cts-hrt_tracker_950: $(HRT950_DIR)/4_cts.odb

# routing, ECO and the final database
$(HRT950_DIR)/5_route.sum: $(HRT950_DIR)/4_cts.odb $(HRT_TRACKER_FLOW)/route.tcl $(HRT950_COMMON) FORCE
	$(content_stamp)

$(HRT950_DIR)/5_route.odb $(HRT950_DIR)/5_route.def &: $(HRT950_DIR)/5_route.sum
	$(call hrt950_stage,$(HRT_TRACKER_FLOW)/route.tcl,5_route)

$(HRT950_DIR)/6_eco.sum: $(HRT950_DIR)/5_route.odb $(HRT_TRACKER_FLOW)/eco.tcl $(HRT950_COMMON) FORCE
	$(content_stamp)

$(HRT950_DIR)/6_eco.odb $(HRT950_DIR)/6_eco.def &: $(HRT950_DIR)/6_eco.sum
	$(call hrt950_stage,$(HRT_TRACKER_FLOW)/eco.tcl,6_eco)

$(HRT950_DIR)/6_final.sum: $(HRT950_DIR)/6_eco.odb $(HRT_TRACKER_FLOW)/finish.tcl $(HRT950_COMMON) FORCE
	$(content_stamp)

$(HRT950_DIR)/6_final.odb $(HRT950_DIR)/6_final.def $(HRT950_DIR)/6_final.v $(HRT950_DIR)/6_final.spef &: \
    $(HRT950_DIR)/6_final.sum
	$(call hrt950_stage,$(HRT_TRACKER_FLOW)/finish.tcl,6_final)

$(HRT950_DIR)/6_final.png: $(HRT950_DIR)/6_final.def flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

$(HRT950_DIR)/6_final.gds: $(HRT950_DIR)/6_final.def flow/lib/gds.py $(PLATFORM_TCL)
	$(call run_stage,gds,$(HRT950_DIR)/logs/6_gds.log,klayout -zz -r flow/lib/gds.py \
	  -rd def=$< -rd out=$@ -rd top=hrt_tracker -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(HRT_TRACKER_LEFS)" -rd cells="$(HRT_TRACKER_GDS_CELLS)" -rd allow_empty='fakeregfile_.*')

# views for the 950 MHz top, one corner a session, from the constraints
# without their set_driving_cell lines, as for the released top
HRT950_VIEWS := $(BUILD)/knifefish_hrt_950/views

$(HRT950_VIEWS)/inputs.sum: $(HRT950_DIR)/6_final.odb $(HRT950_SDC) \
    flow/lib/abstract.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) tools/tools.mk FORCE
	$(content_stamp)

# $(call hrt950_view,CORNER)
hrt950_view = $(call run_stage,views_$(1),$(HRT950_VIEWS)/views_$(1).log, \
  PARTITION_DB=$(HRT950_DIR)/6_final.odb PARTITION_SDC=$(HRT950_SDC) \
  ABSTRACT_CORNER=$(1) ABSTRACT_OUT=$(HRT950_VIEWS) $(call place_and_route,flow/lib/abstract.tcl))

$(HRT950_VIEWS)/hrt_tracker_SS.lib $(HRT950_VIEWS)/hrt_tracker.lef &: $(HRT950_VIEWS)/inputs.sum
	$(call hrt950_view,SS)

$(HRT950_VIEWS)/hrt_tracker_TT.lib: $(HRT950_VIEWS)/inputs.sum
	$(call hrt950_view,TT)

$(HRT950_VIEWS)/hrt_tracker_FF.lib: $(HRT950_VIEWS)/inputs.sum
	$(call hrt950_view,FF)

HRT950_VIEW_FILES := $(HRT950_VIEWS)/hrt_tracker.lef \
  $(foreach corner,$(KNIFEFISH_CORNERS),$(HRT950_VIEWS)/hrt_tracker_$(corner).lib)

views-hrt_tracker_950: $(HRT950_VIEW_FILES)

route-hrt_tracker_950: $(HRT950_DIR)/6_final.odb $(HRT950_DIR)/6_final.gds $(HRT950_DIR)/6_final.png views-hrt_tracker_950
	@cat $(HRT950_DIR)/logs/[4-6]_*.time
	@cat $(HRT950_DIR)/reports/6_final.corners.rpt
