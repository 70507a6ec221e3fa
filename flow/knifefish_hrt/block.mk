# Top level knifefish_hrt: synthesis, layout to GDS, and flat timing with the partitions

KNIFEFISH_SOURCES := rtl/hrt_pkg.sv rtl/hrt_clock_gate.sv rtl/hrt_sync.sv rtl/hrt_fifo.sv \
  rtl/hrt_sram_1p256x32.sv rtl/hrt_sram_2p64x64.sv rtl/hrt_reset_ctrl.sv rtl/hrt_regport.sv \
  rtl/hrt_ingress.sv rtl/hrt_decode.sv rtl/hrt_egress.sv rtl/hrt_egress_queue.sv \
  rtl/hrt_return.sv rtl/hrt_tracker.sv rtl/knifefish_hrt.sv
KNIFEFISH_SDC := constraints/knifefish_hrt.sdc
KNIFEFISH_DIR := $(BUILD)/knifefish_hrt
KNIFEFISH_SYNTH := $(KNIFEFISH_DIR)/synth
KNIFEFISH_FLOW := flow/knifefish_hrt
KNIFEFISH_VIEWS ?= $(KNIFEFISH_DIR)/views

# The partition's views come from its routed database.
KNIFEFISH_PARTITION_DB := $(HRT_TRACKER_DIR)/6_final.odb
KNIFEFISH_PARTITION_GDS := $(HRT_TRACKER_DIR)/6_final.gds
KNIFEFISH_CORNERS := SS TT FF

KNIFEFISH_COMMON := $(KNIFEFISH_FLOW)/setup.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) \
  $(KNIFEFISH_SDC) tools/tools.mk $(PNR_HOOKS)

# $(call knifefish_stage,SCRIPT,STAGE)
knifefish_stage = $(call run_stage,$(2),$(KNIFEFISH_DIR)/logs/$(2).log,TOP_BUILD=$(KNIFEFISH_DIR) \
  TOP_SDC=$(KNIFEFISH_SDC) TOP_VIEWS=$(KNIFEFISH_VIEWS) TOP_NETLIST=$(KNIFEFISH_SYNTH)/synth.v \
  $(call place_and_route,$(KNIFEFISH_FLOW)/$(1).tcl))

.PHONY: views-knifefish_hrt synth-knifefish_hrt place-knifefish_hrt check-floorplan-knifefish_hrt \
  ci-place-knifefish_hrt

# partition views
# One session for each corner, since with several corners loaded every view
# takes the slow clock to output. The LEF comes with the SS session. The
# constraints lose their set_driving_cell lines on the way, so that the
# clock port's driver is not counted into every arc.
$(KNIFEFISH_VIEWS)/inputs.sum: $(KNIFEFISH_PARTITION_DB) constraints/hrt_tracker.sdc \
    flow/lib/abstract.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) tools/tools.mk FORCE
	$(content_stamp)

# $(call knifefish_view,CORNER)
knifefish_view = $(call run_stage,views_$(1),$(KNIFEFISH_VIEWS)/views_$(1).log, \
  PARTITION_DB=$(KNIFEFISH_PARTITION_DB) PARTITION_SDC=constraints/hrt_tracker.sdc \
  ABSTRACT_CORNER=$(1) ABSTRACT_OUT=$(KNIFEFISH_VIEWS) $(call place_and_route,flow/lib/abstract.tcl))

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

# clock tree, with timing and hold repair at SS and FF
$(KNIFEFISH_DIR)/4_cts.sum: $(KNIFEFISH_DIR)/3_place.odb $(KNIFEFISH_VIEW_FILES) \
    $(KNIFEFISH_FLOW)/clock.tcl $(KNIFEFISH_COMMON) FORCE
	$(content_stamp)

# $(call knifefish_stage_with,SCRIPT,STAGE,SETTINGS) runs a stage with
# settings in its environment. They go on the command line, since a
# target's exported variables would reach the stages it depends on as well.
knifefish_stage_with = $(call run_stage,$(2),$(KNIFEFISH_DIR)/logs/$(2).log,$(3) TOP_BUILD=$(KNIFEFISH_DIR) \
  TOP_SDC=$(KNIFEFISH_SDC) TOP_VIEWS=$(KNIFEFISH_VIEWS) TOP_NETLIST=$(KNIFEFISH_SYNTH)/synth.v \
  $(call place_and_route,$(KNIFEFISH_FLOW)/$(1).tcl))

# The router's own options for the tree come from tools/tools.mk.
$(KNIFEFISH_DIR)/4_cts.odb $(KNIFEFISH_DIR)/4_cts.def &: $(KNIFEFISH_DIR)/4_cts.sum
	$(call knifefish_stage_with,clock,4_cts,CLOCK_TREE_OPTIONS='$(PNR_CLOCK_TREE_OPTIONS)')

# global and detailed routing, filler
$(KNIFEFISH_DIR)/5_route.sum: $(KNIFEFISH_DIR)/4_cts.odb \
    $(KNIFEFISH_FLOW)/route.tcl $(KNIFEFISH_COMMON) FORCE
	$(content_stamp)

$(KNIFEFISH_DIR)/5_route.odb $(KNIFEFISH_DIR)/5_route.def &: $(KNIFEFISH_DIR)/5_route.sum
	$(call knifefish_stage,route,5_route)

# ECO on the extracted routed layout, one mode a session
# Shift mode goes first: its hold paths from rst_n into the synchronizers
# are cut in functional mode, so only a session in shift mode mends them.
# The functional session then has the last word.
$(KNIFEFISH_DIR)/6_eco_shift.sum: $(KNIFEFISH_DIR)/5_route.odb \
    $(KNIFEFISH_FLOW)/eco.tcl $(KNIFEFISH_COMMON) FORCE
	$(content_stamp)

$(KNIFEFISH_DIR)/6_eco_shift.odb $(KNIFEFISH_DIR)/6_eco_shift.def &: $(KNIFEFISH_DIR)/6_eco_shift.sum
	$(call knifefish_stage_with,eco,6_eco_shift,SIGNOFF_MODE=shift ECO_FROM=5_route ECO_TO=6_eco_shift)

$(KNIFEFISH_DIR)/6_eco.sum: $(KNIFEFISH_DIR)/6_eco_shift.odb \
    $(KNIFEFISH_FLOW)/eco.tcl $(KNIFEFISH_COMMON) FORCE
	$(content_stamp)

$(KNIFEFISH_DIR)/6_eco.odb $(KNIFEFISH_DIR)/6_eco.def &: $(KNIFEFISH_DIR)/6_eco.sum
	$(call knifefish_stage_with,eco,6_eco,SIGNOFF_MODE=func ECO_FROM=6_eco_shift ECO_TO=6_eco)

# final database, netlist, parasitics and reports
$(KNIFEFISH_DIR)/6_final.sum: $(KNIFEFISH_DIR)/6_eco.odb \
    $(KNIFEFISH_FLOW)/finish.tcl $(KNIFEFISH_COMMON) FORCE
	$(content_stamp)

$(KNIFEFISH_DIR)/6_final.odb $(KNIFEFISH_DIR)/6_final.def $(KNIFEFISH_DIR)/6_final.v \
    $(KNIFEFISH_DIR)/6_final.spef &: $(KNIFEFISH_DIR)/6_final.sum
	$(call knifefish_stage,finish,6_final)

$(KNIFEFISH_DIR)/6_final.png: export PICTURE_LEFS := $(KNIFEFISH_VIEWS)/hrt_tracker.lef
$(KNIFEFISH_DIR)/6_final.png: $(KNIFEFISH_DIR)/6_final.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

# GDS
# The top's cells stay instances of the kit's layouts, and the partitions
# start as empty cells. The partition's GDS is then read first and the
# top's after it, skipping every cell of the top's that it already holds,
# so that the kit's cells stay single and the partitions get the routed
# layout. The memories have no layout and stay empty cells, which the
# sign-off takes as black boxes.
KNIFEFISH_GDS_CELLS := $(foreach vt,$(shell tclsh $(PLATFORM_TCL) vts),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KNIFEFISH_GDS_LEFS := $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(PLATFORM_MACRO_LEFS) \
  $(abspath $(KNIFEFISH_VIEWS)/hrt_tracker.lef)

$(KNIFEFISH_DIR)/6_top.gds: $(KNIFEFISH_DIR)/6_final.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/gds.py $(PLATFORM_TCL)
	$(call run_stage,gds,$(KNIFEFISH_DIR)/logs/6_gds.log,klayout -zz -r flow/lib/gds.py \
	  -rd def=$< -rd out=$@ -rd top=knifefish_hrt -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KNIFEFISH_GDS_LEFS)" -rd cells="$(KNIFEFISH_GDS_CELLS)" \
	  -rd allow_empty='fake.*|hrt_tracker')

$(KNIFEFISH_DIR)/6_final.gds: $(KNIFEFISH_DIR)/6_top.gds $(KNIFEFISH_PARTITION_GDS)
	$(call run_stage,gds_merge,$(KNIFEFISH_DIR)/logs/6_gds_merge.log, \
	  strm2gds --blend-mode=2 $(KNIFEFISH_PARTITION_GDS)+$< $@)

.PHONY: cts-knifefish_hrt route-knifefish_hrt

cts-knifefish_hrt: $(KNIFEFISH_DIR)/4_cts.odb

# grid pictures: the channel between u_bank0 and u_bank1, and the middle region
KNIFEFISH_GRID_PICTURES := $(KNIFEFISH_DIR)/grid_channel.png $(KNIFEFISH_DIR)/grid_middle.png
$(KNIFEFISH_DIR)/grid_channel.png: export PICTURE_AREA := 96 30 118 60
$(KNIFEFISH_DIR)/grid_channel.png: export PICTURE_RESOLUTION := 0.04
$(KNIFEFISH_DIR)/grid_channel.png: export PICTURE_HIDDEN := M8 V8 M9
$(KNIFEFISH_DIR)/grid_middle.png: export PICTURE_AREA := 208 0 308 85.86
$(KNIFEFISH_DIR)/grid_middle.png: export PICTURE_RESOLUTION := 0.12
$(KNIFEFISH_DIR)/grid_middle.png: export PICTURE_HIDDEN := M9
$(KNIFEFISH_GRID_PICTURES): export PICTURE_LEFS := $(KNIFEFISH_VIEWS)/hrt_tracker.lef
$(KNIFEFISH_GRID_PICTURES): $(KNIFEFISH_DIR)/6_final.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

.PHONY: grid-pictures-knifefish_hrt
grid-pictures-knifefish_hrt: $(KNIFEFISH_GRID_PICTURES)

route-knifefish_hrt: $(KNIFEFISH_DIR)/6_final.odb $(KNIFEFISH_DIR)/6_final.gds $(KNIFEFISH_DIR)/6_final.png
	@cat $(KNIFEFISH_DIR)/logs/[4-6]_*.time
	@cat $(KNIFEFISH_DIR)/reports/6_final.corners.rpt

# flat timing
# The top's sign-off times the partitions by their views alone, so here both
# levels' final netlists and parasitics are timed together, in each mode at
# the slow and the fast corner. Any run that fails fails the target, after
# all four have run.
FLAT_DIR := $(BUILD)/flat
FLAT_TOP_NETLIST := $(KNIFEFISH_DIR)/6_final.v
FLAT_TOP_SPEF := $(KNIFEFISH_DIR)/6_final.spef
FLAT_PARTITION_NETLIST := $(HRT_TRACKER_DIR)/6_final.v
FLAT_PARTITION_SPEF := $(HRT_TRACKER_DIR)/6_final.spef
FLAT_TOP_SDC := $(KNIFEFISH_SDC)
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
# The setup bound of the runs, in ps; release 1.2 keeps +40 (Release 1.2).
FLAT_MIN_SETUP ?= 0

.PHONY: flat-timing
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) \
    $(FLAT_TOP_SDC) scripts/flat_timing.tcl $(PLATFORM_TCL)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_REPORT=$(FLAT_DIR)/$$run.rpt FLAT_MIN_SETUP=$(FLAT_MIN_SETUP) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TOP_SDC=$(FLAT_TOP_SDC) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	    sta -no_init -no_splash -threads $(TOOL_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$$run.log 2>&1 || status=1; \
	  grep -h "^REGISTERS UNTIMED" $(FLAT_DIR)/$$run.log || true; \
	  grep -h "^flat timing \|^FLAT TIMING FAILED" $(FLAT_DIR)/$$run.log || \
	    { echo "flat timing $$run: no closing line, log in $(FLAT_DIR)/$$run.log"; status=1; }; \
	done; \
	exit $$status
