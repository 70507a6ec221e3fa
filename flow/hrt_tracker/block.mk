# Tracker partition hrt_tracker: synthesis, layout, GDS and views for the top

HRT_TRACKER_SOURCES := rtl/hrt_pkg.sv rtl/hrt_clock_gate.sv rtl/hrt_sram_2p64x64.sv \
  rtl/hrt_tracker.sv rtl/hrt_tracker_entry.sv rtl/hrt_tracker_picker.sv \
  rtl/hrt_tracker_first.sv rtl/hrt_tracker_encode.sv
HRT_TRACKER_SDC := constraints/hrt_tracker.sdc
HRT_TRACKER_SYNTH := $(BUILD)/synth/hrt_tracker
HRT_TRACKER_DIR := $(BUILD)/hrt_tracker
HRT_TRACKER_FLOW := flow/hrt_tracker

# Every stage reads these besides its own script and the previous result.
HRT_TRACKER_COMMON := $(HRT_TRACKER_FLOW)/setup.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) \
  $(HRT_TRACKER_SDC) tools/tools.mk

# $(call hrt_tracker_stage,SCRIPT,STAGE)
hrt_tracker_stage = $(call run_stage,$(2),$(HRT_TRACKER_DIR)/logs/$(2).log,BLOCK_DIR=$(HRT_TRACKER_DIR) \
  SYNTH_NETLIST=$(HRT_TRACKER_SYNTH)/synth.v $(call place_and_route,$(HRT_TRACKER_FLOW)/$(1).tcl))

.PHONY: synth-hrt_tracker place-hrt_tracker ci-place-hrt_tracker equivalence-hrt_tracker

# synthesis
$(HRT_TRACKER_SYNTH)/inputs.sum: $(HRT_TRACKER_SOURCES) $(HRT_TRACKER_SDC) $(SYNTH_SCRIPT) \
    $(PLATFORM_TCL) tools/tools.mk FORCE
	$(content_stamp)

$(HRT_TRACKER_SYNTH)/synth.v: $(HRT_TRACKER_SYNTH)/inputs.sum
	$(call run_stage,synth,$(@D)/synth.log,$(call synthesize,hrt_tracker,$(@D),$(HRT_TRACKER_SDC),$(HRT_TRACKER_SOURCES),))

synth-hrt_tracker: $(HRT_TRACKER_SYNTH)/synth.v

# floorplan, with the scan flops swapped in
$(HRT_TRACKER_DIR)/1_floorplan.sum: $(HRT_TRACKER_SYNTH)/synth.v \
    $(HRT_TRACKER_FLOW)/floorplan.tcl $(HRT_TRACKER_COMMON) FORCE
	$(content_stamp)

$(HRT_TRACKER_DIR)/1_floorplan.odb $(HRT_TRACKER_DIR)/1_floorplan.def &: $(HRT_TRACKER_DIR)/1_floorplan.sum
	$(call hrt_tracker_stage,floorplan,1_floorplan)

# power grid
$(HRT_TRACKER_DIR)/2_pdn.sum: $(HRT_TRACKER_DIR)/1_floorplan.odb \
    $(HRT_TRACKER_FLOW)/pdn.tcl $(HRT_TRACKER_COMMON) FORCE
	$(content_stamp)

$(HRT_TRACKER_DIR)/2_pdn.odb $(HRT_TRACKER_DIR)/2_pdn.def &: $(HRT_TRACKER_DIR)/2_pdn.sum
	$(call hrt_tracker_stage,pdn,2_pdn)

# placement
$(HRT_TRACKER_DIR)/3_place.sum: $(HRT_TRACKER_DIR)/2_pdn.odb \
    $(HRT_TRACKER_FLOW)/place.tcl $(HRT_TRACKER_COMMON) FORCE
	$(content_stamp)

$(HRT_TRACKER_DIR)/3_place.odb $(HRT_TRACKER_DIR)/3_place.def $(HRT_TRACKER_DIR)/3_place.v &: \
    $(HRT_TRACKER_DIR)/3_place.sum
	$(call hrt_tracker_stage,place,3_place)

$(HRT_TRACKER_DIR)/3_place.png: $(HRT_TRACKER_DIR)/3_place.def flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

place-hrt_tracker: $(HRT_TRACKER_DIR)/3_place.odb $(HRT_TRACKER_DIR)/3_place.png

# equivalence of the placed netlist with the RTL
equivalence-hrt_tracker: $(HRT_TRACKER_DIR)/3_place.v $(HRT_TRACKER_SYNTH)/synth.v
	$(call equivalence,hrt_tracker,$<,$(HRT_TRACKER_SOURCES),$(HRT_TRACKER_SYNTH)/stages,$(HRT_TRACKER_DIR)/equivalence,scan_out)

# CI: the whole partition to placement, its equivalence and the stage times
ci-place-hrt_tracker: place-hrt_tracker equivalence-hrt_tracker
	@cat $(HRT_TRACKER_SYNTH)/synth.time $(HRT_TRACKER_DIR)/logs/*.time
	@cat $(HRT_TRACKER_DIR)/reports/3_place.summary.rpt

# clock tree, with timing and hold repair at SS and FF
$(HRT_TRACKER_DIR)/4_cts.sum: $(HRT_TRACKER_DIR)/3_place.odb \
    $(HRT_TRACKER_FLOW)/clock.tcl $(HRT_TRACKER_COMMON) FORCE
	$(content_stamp)

# The router's own options for the tree come from tools/tools.mk.
$(HRT_TRACKER_DIR)/4_cts.odb $(HRT_TRACKER_DIR)/4_cts.def: export CLOCK_TREE_OPTIONS = $(PNR_CLOCK_TREE_OPTIONS)
$(HRT_TRACKER_DIR)/4_cts.odb $(HRT_TRACKER_DIR)/4_cts.def &: $(HRT_TRACKER_DIR)/4_cts.sum
	$(call hrt_tracker_stage,clock,4_cts)

# global and detailed routing, filler
$(HRT_TRACKER_DIR)/5_route.sum: $(HRT_TRACKER_DIR)/4_cts.odb \
    $(HRT_TRACKER_FLOW)/route.tcl $(HRT_TRACKER_COMMON) FORCE
	$(content_stamp)

$(HRT_TRACKER_DIR)/5_route.odb $(HRT_TRACKER_DIR)/5_route.def &: $(HRT_TRACKER_DIR)/5_route.sum
	$(call hrt_tracker_stage,route,5_route)

# ECO on the extracted routed layout
$(HRT_TRACKER_DIR)/6_eco.sum: $(HRT_TRACKER_DIR)/5_route.odb \
    $(HRT_TRACKER_FLOW)/eco.tcl $(HRT_TRACKER_COMMON) FORCE
	$(content_stamp)

$(HRT_TRACKER_DIR)/6_eco.odb $(HRT_TRACKER_DIR)/6_eco.def &: $(HRT_TRACKER_DIR)/6_eco.sum
	$(call hrt_tracker_stage,eco,6_eco)

# final database, netlist, parasitics and reports
$(HRT_TRACKER_DIR)/6_final.sum: $(HRT_TRACKER_DIR)/6_eco.odb \
    $(HRT_TRACKER_FLOW)/finish.tcl $(HRT_TRACKER_COMMON) FORCE
	$(content_stamp)

$(HRT_TRACKER_DIR)/6_final.odb $(HRT_TRACKER_DIR)/6_final.def $(HRT_TRACKER_DIR)/6_final.v &: \
    $(HRT_TRACKER_DIR)/6_final.sum
	$(call hrt_tracker_stage,finish,6_final)

$(HRT_TRACKER_DIR)/6_final.png: $(HRT_TRACKER_DIR)/6_final.def flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

# GDS
# The cells stay instances of the kit's layouts. fakeregfile_64x64 has no
# layout and stays an empty cell, which the sign-off takes as a black box.
HRT_TRACKER_GDS_CELLS := $(foreach vt,$(shell tclsh $(PLATFORM_TCL) vts),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(HRT_TRACKER_DIR)/6_final.gds: $(HRT_TRACKER_DIR)/6_final.def flow/lib/gds.py $(PLATFORM_TCL)
	$(call run_stage,gds,$(HRT_TRACKER_DIR)/logs/6_gds.log,klayout -zz -r flow/lib/gds.py \
	  -rd def=$< -rd out=$@ -rd top=hrt_tracker -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(HRT_TRACKER_LEFS)" -rd cells="$(HRT_TRACKER_GDS_CELLS)" -rd allow_empty='fakeregfile_.*')

# views for the top: a LEF abstract and a Liberty model for each corner,
# each corner in a session of its own
HRT_TRACKER_VIEWS := $(HRT_TRACKER_DIR)/views
HRT_TRACKER_VIEW_CORNERS := SS TT FF

$(HRT_TRACKER_VIEWS)/inputs.sum: $(HRT_TRACKER_DIR)/6_final.odb $(HRT_TRACKER_SDC) \
    flow/lib/abstract.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) tools/tools.mk FORCE
	$(content_stamp)

$(HRT_TRACKER_VIEWS)/hrt_tracker_%.lib: $(HRT_TRACKER_VIEWS)/inputs.sum
	$(call run_stage,views_$*,$(HRT_TRACKER_VIEWS)/views_$*.log,PARTITION_DB=$(HRT_TRACKER_DIR)/6_final.odb \
	  PARTITION_SDC=$(HRT_TRACKER_SDC) ABSTRACT_CORNER=$* ABSTRACT_OUT=$(HRT_TRACKER_VIEWS) \
	  $(call place_and_route,flow/lib/abstract.tcl))

$(HRT_TRACKER_VIEWS)/hrt_tracker.lef: $(HRT_TRACKER_VIEWS)/hrt_tracker_SS.lib

.PHONY: cts-hrt_tracker route-hrt_tracker views-hrt_tracker

cts-hrt_tracker: $(HRT_TRACKER_DIR)/4_cts.odb

views-hrt_tracker: $(HRT_TRACKER_VIEWS)/hrt_tracker.lef \
  $(foreach corner,$(HRT_TRACKER_VIEW_CORNERS),$(HRT_TRACKER_VIEWS)/hrt_tracker_$(corner).lib)

route-hrt_tracker: $(HRT_TRACKER_DIR)/6_final.odb $(HRT_TRACKER_DIR)/6_final.gds \
  $(HRT_TRACKER_DIR)/6_final.png views-hrt_tracker
	@cat $(HRT_TRACKER_DIR)/logs/[4-6]_*.time
	@cat $(HRT_TRACKER_DIR)/reports/6_final.corners.rpt

