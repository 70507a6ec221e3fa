# Top level knifefish_hrt to placement

KNIFEFISH_SOURCES := rtl/hrt_pkg.sv rtl/hrt_clock_gate.sv rtl/hrt_sync.sv rtl/hrt_fifo.sv \
  rtl/hrt_sram_1p256x32.sv rtl/hrt_sram_2p64x64.sv rtl/hrt_reset_ctrl.sv rtl/hrt_regport.sv \
  rtl/hrt_ingress.sv rtl/hrt_decode.sv rtl/hrt_egress.sv rtl/hrt_egress_queue.sv \
  rtl/hrt_return.sv rtl/hrt_tracker.sv rtl/knifefish_hrt.sv
KNIFEFISH_SDC := constraints/knifefish_hrt.sdc
KNIFEFISH_DIR := $(BUILD)/knifefish_hrt
KNIFEFISH_SYNTH := $(KNIFEFISH_DIR)/synth
KNIFEFISH_FLOW := flow/knifefish_hrt
KNIFEFISH_VIEWS ?= $(KNIFEFISH_DIR)/views

# The partition's views come from its latest placed database until its
# routed one exists.
KNIFEFISH_PARTITION_DB ?= $(BUILD)/hrt_tracker/3_place.odb
KNIFEFISH_CORNERS := SS TT FF

KNIFEFISH_COMMON := $(KNIFEFISH_FLOW)/setup.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) \
  $(KNIFEFISH_SDC) tools/tools.mk

# $(call knifefish_stage,SCRIPT,STAGE)
knifefish_stage = $(call run_stage,$(2),$(KNIFEFISH_DIR)/logs/$(2).log,TOP_BUILD=$(KNIFEFISH_DIR) \
  TOP_SDC=$(KNIFEFISH_SDC) TOP_VIEWS=$(KNIFEFISH_VIEWS) TOP_NETLIST=$(KNIFEFISH_SYNTH)/synth.v \
  $(call place_and_route,$(KNIFEFISH_FLOW)/$(1).tcl))

.PHONY: views-knifefish_hrt synth-knifefish_hrt place-knifefish_hrt check-floorplan-knifefish_hrt \
  ci-place-knifefish_hrt

# partition views
# One session for each corner, since with several corners loaded every view
# takes the slow clock to output. The LEF comes with the SS session.
$(KNIFEFISH_VIEWS)/inputs.sum: $(KNIFEFISH_PARTITION_DB) constraints/hrt_tracker.sdc \
    $(KNIFEFISH_FLOW)/abstract.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) tools/tools.mk FORCE
	$(content_stamp)

# $(call knifefish_view,CORNER)
knifefish_view = $(call run_stage,views_$(1),$(KNIFEFISH_VIEWS)/views_$(1).log, \
  PARTITION_DB=$(KNIFEFISH_PARTITION_DB) PARTITION_SDC=constraints/hrt_tracker.sdc \
  ABSTRACT_CORNER=$(1) ABSTRACT_OUT=$(KNIFEFISH_VIEWS) $(call place_and_route,$(KNIFEFISH_FLOW)/abstract.tcl))

$(KNIFEFISH_VIEWS)/hrt_tracker_SS.lib $(KNIFEFISH_VIEWS)/hrt_tracker.lef &: $(KNIFEFISH_VIEWS)/inputs.sum
	$(call knifefish_view,SS)

$(KNIFEFISH_VIEWS)/hrt_tracker_TT.lib: $(KNIFEFISH_VIEWS)/inputs.sum
	$(call knifefish_view,TT)

$(KNIFEFISH_VIEWS)/hrt_tracker_FF.lib: $(KNIFEFISH_VIEWS)/inputs.sum
	$(call knifefish_view,FF)

KNIFEFISH_VIEW_FILES := $(KNIFEFISH_VIEWS)/hrt_tracker.lef \
  $(foreach corner,$(KNIFEFISH_CORNERS),$(KNIFEFISH_VIEWS)/hrt_tracker_$(corner).lib)

views-knifefish_hrt: $(KNIFEFISH_VIEW_FILES)

# synthesis
# The partition is a black box timed by its SS view.
$(KNIFEFISH_SYNTH)/inputs.sum: $(KNIFEFISH_SOURCES) $(KNIFEFISH_SDC) $(SYNTH_SCRIPT) \
    $(PLATFORM_TCL) tools/tools.mk $(KNIFEFISH_VIEWS)/hrt_tracker_SS.lib FORCE
	$(content_stamp)

$(KNIFEFISH_SYNTH)/synth.v: $(KNIFEFISH_SYNTH)/inputs.sum
	$(call run_stage,synth,$(@D)/synth.log,SYNTH_BOX_LIBS=$(KNIFEFISH_VIEWS)/hrt_tracker_SS.lib \
	  $(call synthesize,knifefish_hrt,$(@D),$(KNIFEFISH_SDC),$(KNIFEFISH_SOURCES),hrt_tracker))

synth-knifefish_hrt: $(KNIFEFISH_SYNTH)/synth.v

# floorplan, with the scan flops swapped in
$(KNIFEFISH_DIR)/1_floorplan.sum: $(KNIFEFISH_SYNTH)/synth.v $(KNIFEFISH_VIEW_FILES) \
    $(KNIFEFISH_FLOW)/floorplan.tcl $(KNIFEFISH_COMMON) FORCE
	$(content_stamp)

$(KNIFEFISH_DIR)/1_floorplan.odb $(KNIFEFISH_DIR)/1_floorplan.def &: $(KNIFEFISH_DIR)/1_floorplan.sum
	$(call knifefish_stage,floorplan,1_floorplan)

# power grid
$(KNIFEFISH_DIR)/2_pdn.sum: $(KNIFEFISH_DIR)/1_floorplan.odb \
    $(KNIFEFISH_FLOW)/pdn.tcl $(KNIFEFISH_COMMON) FORCE
	$(content_stamp)

$(KNIFEFISH_DIR)/2_pdn.odb $(KNIFEFISH_DIR)/2_pdn.def &: $(KNIFEFISH_DIR)/2_pdn.sum
	$(call knifefish_stage,pdn,2_pdn)

# placement
$(KNIFEFISH_DIR)/3_place.sum: $(KNIFEFISH_DIR)/2_pdn.odb \
    $(KNIFEFISH_FLOW)/place.tcl $(KNIFEFISH_COMMON) FORCE
	$(content_stamp)

$(KNIFEFISH_DIR)/3_place.odb $(KNIFEFISH_DIR)/3_place.def $(KNIFEFISH_DIR)/3_place.v &: \
    $(KNIFEFISH_DIR)/3_place.sum
	$(call knifefish_stage,place,3_place)

$(KNIFEFISH_DIR)/3_place.png: export PICTURE_LEFS := $(KNIFEFISH_VIEWS)/hrt_tracker.lef
$(KNIFEFISH_DIR)/3_place.png: $(KNIFEFISH_DIR)/3_place.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

place-knifefish_hrt: $(KNIFEFISH_DIR)/3_place.odb $(KNIFEFISH_DIR)/3_place.png

# floorplan and scan targets
KNIFEFISH_LEFS := $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(PLATFORM_MACRO_LEFS) \
  $(KNIFEFISH_VIEWS)/hrt_tracker.lef
KNIFEFISH_TARGETS := --settings $(KNIFEFISH_DIR)/settings.txt \
  --max-utilization 70 --keepout 1.0,0.54 \
  --row hrt_tracker --channel-max 12 \
  --orient hrt_tracker:MY:west --orient hrt_tracker:R0:east \
  --orient fakeram7_256x32:R0 --orient fakeregfile_64x64:R0 \
  --against fakeram7_256x32:south --against fakeregfile_64x64:south \
  --pins 'clk,rst_n:north:M7:0.49-0.51' \
  --pins 'mesh_*:north:M7:0.3333-0.6667' \
  --pins 'link_*:south:M7:0.3333-0.6667' \
  --pins 'cfg_*:west:M6' \
  --pins 'test_mode,scan_en,scan_in*,scan_out*:east:M6' \
  --signal-top M7 --supply-top M9 --scan-enable scan_en

check-floorplan-knifefish_hrt: $(KNIFEFISH_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< $(addprefix --lef ,$(KNIFEFISH_LEFS)) $(KNIFEFISH_TARGETS)

# CI: the top to placement, its floorplan check and the stage times
ci-place-knifefish_hrt: place-knifefish_hrt check-floorplan-knifefish_hrt
	@cat $(KNIFEFISH_SYNTH)/synth.time $(KNIFEFISH_DIR)/logs/*.time
	@cat $(KNIFEFISH_DIR)/reports/3_place.summary.rpt
