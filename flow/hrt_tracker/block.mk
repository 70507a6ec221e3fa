# Tracker partition hrt_tracker: synthesis, floorplan, power grid and placement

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
