# Tracker partition of release 1.5: release 1.4's partition (release 1.3's
# stage scripts with the spare step) synthesized again from the sources with
# the reset fix and laid out again
#
# The patch in eco/ is applied to a copy of release 1.1's patched sources,
# and both levels of release 1.5 are synthesized from that copy. The spare
# step runs after global placement (spares.tcl, through the placement
# stage's PLACE_STEPS hook), so that legalization, the clock tree, repair and
# fill see the spare clusters.

R15_DIR := $(BUILD)/release_1_5
R15_SRC := $(R15_DIR)/src
R15_PATCHES := eco/reset_1_5.patch eco/tests_1_5.patch
R15_TRACKER_SOURCES := $(addprefix $(R15_SRC)/,$(HRT_TRACKER_SOURCES))
R15_TOP_SOURCES := $(addprefix $(R15_SRC)/,$(KNIFEFISH_SOURCES) rtl/hrt_reset_sync.sv)

HRTSP_DIR := $(BUILD)/hrt_tracker_950_spares
HRTSP_FLOW := flow/hrt_tracker_950_spares
HRTSP_SYNTH := $(BUILD)/synth/hrt_tracker_950_spares
HRTSP_COMMON := $(HRT950_COMMON) $(HRTSP_SYNTH)/synth.v

.PHONY: r15-source synth-hrt_tracker_950_spares

# patched copy
# A patch that no longer applies exactly, offsets and fuzz included, fails
# the build.
$(R15_SRC)/inputs.sum: $(ECO1_SRC)/applied $(R15_PATCHES) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO1_SOURCES) $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/model/*.sv $(R15_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R15_SRC)/applied: $(R15_SRC)/inputs.sum
	@find $(R15_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sum -exec rm -rf {} +
	@cp -r $(addprefix $(ECO1_SRC)/,$(ECO1_COPIED)) $(R15_SRC)/
	@for file in $(R15_PATCHES); do \
	  out=$$(patch -d $(R15_SRC) -p1 --batch --forward --fuzz=0 < $$file 2>&1) || \
	    { echo "$$out"; echo "$$file does not apply to release 1.1's sources"; exit 1; }; \
	  if echo "$$out" | grep -q "offset"; then \
	    echo "$$out"; echo "$$file applies only with an offset"; exit 1; fi; \
	done
	@find $(R15_SRC) -name '*.orig' -delete
	@touch $@
	@echo "r15-source: $(R15_PATCHES) applied in $(R15_SRC)"

r15-source: $(R15_SRC)/applied

# A stale patch must stop release 1.5's copy as it stops release 1.1's.
.PHONY: test-r15-patch
test-r15-patch: $(ECO1_SRC)/applied
	@rm -rf $(BUILD)/r15_patch_test
	@if $(MAKE) --no-print-directory R15_DIR=$(BUILD)/r15_patch_test \
	    R15_PATCHES=tests/cases/eco_stale.patch r15-source > $(BUILD)/r15_patch_test.log 2>&1; then \
	  echo "FAILED: a stale patch was applied"; exit 1; fi
	@grep -q "does not apply\|only with an offset" $(BUILD)/r15_patch_test.log || \
	  { tail -5 $(BUILD)/r15_patch_test.log; echo "FAILED: the stale patch failed for another reason"; exit 1; }
	@echo "test-r15-patch: a stale patch stops release 1.5's copy"

# synthesis of the patched partition at 1,052 ps
$(HRTSP_SYNTH)/inputs.sum: $(R15_SRC)/applied $(HRT950_SDC) $(SYNTH_SCRIPT) \
    $(PLATFORM_TCL) tools/tools.mk FORCE
	@mkdir -p $(@D)
	@md5sum $(R15_TRACKER_SOURCES) $(filter-out $(R15_SRC)/applied FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HRTSP_SYNTH)/synth.v: $(HRTSP_SYNTH)/inputs.sum
	$(call run_stage,synth,$(@D)/synth.log,$(call synthesize,hrt_tracker,$(@D),$(HRT950_SDC),$(R15_TRACKER_SOURCES),))

synth-hrt_tracker_950_spares: $(HRTSP_SYNTH)/synth.v

# The ECO holds every end to 4 ps of hold on its own extraction, as the
# top's does: in run W3 the sign-off read this partition's hold at +0.7 ps,
# within the 3.3 ps by which its extraction reads less hold than the flow's
# (run S6).
HRTSP_ECO_HOLD_FLOOR := 4

# $(call hrtsp_stage,SCRIPT,STAGE)
hrtsp_stage = $(call run_stage,$(2),$(HRTSP_DIR)/logs/$(2).log,BLOCK_DIR=$(HRTSP_DIR) \
  SYNTH_NETLIST=$(HRTSP_SYNTH)/synth.v BLOCK_SETTINGS=$(HRT950_FLOW)/settings.tcl \
  ECO_HOLD_FLOOR=$(HRTSP_ECO_HOLD_FLOOR) \
  PLACE_STEPS=$(HRTSP_FLOW)/spares.tcl $(call place_and_route,$(1)))

.PHONY: place-hrt_tracker_950_spares cts-hrt_tracker_950_spares route-hrt_tracker_950_spares \
  views-hrt_tracker_950_spares ci-place-hrt_tracker_950_spares equivalence-hrt_tracker_950_spares \
  check-floorplan-hrt_tracker_950_spares check-spares-hrt_tracker_950_spares test-spare-check

# floorplan and power grid, as release 1.3's
$(HRTSP_DIR)/1_floorplan.sum: $(HRT_TRACKER_FLOW)/floorplan.tcl $(HRTSP_COMMON) FORCE
	$(content_stamp)

$(HRTSP_DIR)/1_floorplan.odb $(HRTSP_DIR)/1_floorplan.def &: $(HRTSP_DIR)/1_floorplan.sum
	$(call hrtsp_stage,$(HRT_TRACKER_FLOW)/floorplan.tcl,1_floorplan)

$(HRTSP_DIR)/2_pdn.sum: $(HRTSP_DIR)/1_floorplan.odb $(HRT_TRACKER_FLOW)/pdn.tcl $(HRTSP_COMMON) FORCE
	$(content_stamp)

$(HRTSP_DIR)/2_pdn.odb $(HRTSP_DIR)/2_pdn.def &: $(HRTSP_DIR)/2_pdn.sum
	$(call hrtsp_stage,$(HRT_TRACKER_FLOW)/pdn.tcl,2_pdn)

# placement with the spare clusters
$(HRTSP_DIR)/3_place.sum: $(HRTSP_DIR)/2_pdn.odb $(HRT_TRACKER_FLOW)/place.tcl $(HRTSP_FLOW)/spares.tcl \
    flow/lib/spares.tcl $(HRTSP_COMMON) FORCE
	$(content_stamp)

$(HRTSP_DIR)/3_place.odb $(HRTSP_DIR)/3_place.def $(HRTSP_DIR)/3_place.v &: $(HRTSP_DIR)/3_place.sum
	$(call hrtsp_stage,$(HRT_TRACKER_FLOW)/place.tcl,3_place)

$(HRTSP_DIR)/3_place.png: $(HRTSP_DIR)/3_place.def flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

place-hrt_tracker_950_spares: $(HRTSP_DIR)/3_place.odb $(HRTSP_DIR)/3_place.png

check-floorplan-hrt_tracker_950_spares: $(HRTSP_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< $(addprefix --lef ,$(HRT_TRACKER_LEFS)) $(HRT_TRACKER_TARGETS)

HRTSP_LEC_NETLIST ?= $(HRTSP_DIR)/3_place.v
equivalence-hrt_tracker_950_spares: $(HRTSP_LEC_NETLIST) $(HRTSP_SYNTH)/synth.v
	$(call equivalence,hrt_tracker,$<,$(R15_TRACKER_SOURCES),$(HRTSP_SYNTH)/stages,$(HRTSP_DIR)/equivalence/$(basename $(notdir $<)),scan_out)

# clock tree, routing, ECO and the final database, as release 1.3's
$(HRTSP_DIR)/4_cts.sum: $(HRTSP_DIR)/3_place.odb $(HRT_TRACKER_FLOW)/clock.tcl $(HRTSP_COMMON) FORCE
	$(content_stamp)

$(HRTSP_DIR)/4_cts.odb $(HRTSP_DIR)/4_cts.def &: export CLOCK_TREE_OPTIONS = $(PNR_CLOCK_TREE_OPTIONS)
$(HRTSP_DIR)/4_cts.odb $(HRTSP_DIR)/4_cts.def &: $(HRTSP_DIR)/4_cts.sum
	$(call hrtsp_stage,$(HRT_TRACKER_FLOW)/clock.tcl,4_cts)

cts-hrt_tracker_950_spares: $(HRTSP_DIR)/4_cts.odb

$(HRTSP_DIR)/5_route.sum: $(HRTSP_DIR)/4_cts.odb $(HRT_TRACKER_FLOW)/route.tcl $(HRTSP_COMMON) FORCE
	$(content_stamp)

$(HRTSP_DIR)/5_route.odb $(HRTSP_DIR)/5_route.def &: $(HRTSP_DIR)/5_route.sum
	$(call hrtsp_stage,$(HRT_TRACKER_FLOW)/route.tcl,5_route)

$(HRTSP_DIR)/6_eco.sum: $(HRTSP_DIR)/5_route.odb $(HRT_TRACKER_FLOW)/eco.tcl $(HRTSP_FLOW)/block.mk $(HRTSP_COMMON) FORCE
	$(content_stamp)

$(HRTSP_DIR)/6_eco.odb $(HRTSP_DIR)/6_eco.def &: $(HRTSP_DIR)/6_eco.sum
	$(call hrtsp_stage,$(HRT_TRACKER_FLOW)/eco.tcl,6_eco)

$(HRTSP_DIR)/6_final.sum: $(HRTSP_DIR)/6_eco.odb $(HRT_TRACKER_FLOW)/finish.tcl $(HRTSP_COMMON) FORCE
	$(content_stamp)

$(HRTSP_DIR)/6_final.odb $(HRTSP_DIR)/6_final.def $(HRTSP_DIR)/6_final.v $(HRTSP_DIR)/6_final.spef &: \
    $(HRTSP_DIR)/6_final.sum
	$(call hrtsp_stage,$(HRT_TRACKER_FLOW)/finish.tcl,6_final)

$(HRTSP_DIR)/6_final.png: $(HRTSP_DIR)/6_final.def flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

$(HRTSP_DIR)/6_final.gds: $(HRTSP_DIR)/6_final.def flow/lib/gds.py $(PLATFORM_TCL)
	$(call run_stage,gds,$(HRTSP_DIR)/logs/6_gds.log,klayout -zz -r flow/lib/gds.py \
	  -rd def=$< -rd out=$@ -rd top=hrt_tracker -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(HRT_TRACKER_LEFS)" -rd cells="$(HRT_TRACKER_GDS_CELLS)" -rd allow_empty='fakeregfile_.*')

# views for the top of release 1.5, one corner a session
HRTSP_VIEWS := $(BUILD)/knifefish_hrt_950_spares/views

$(HRTSP_VIEWS)/inputs.sum: $(HRTSP_DIR)/6_final.odb $(HRT950_SDC) \
    flow/lib/abstract.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) tools/tools.mk FORCE
	$(content_stamp)

# $(call hrtsp_view,CORNER)
hrtsp_view = $(call run_stage,views_$(1),$(HRTSP_VIEWS)/views_$(1).log, \
  PARTITION_DB=$(HRTSP_DIR)/6_final.odb PARTITION_SDC=$(HRT950_SDC) \
  ABSTRACT_CORNER=$(1) ABSTRACT_OUT=$(HRTSP_VIEWS) $(call place_and_route,flow/lib/abstract.tcl))

$(HRTSP_VIEWS)/hrt_tracker_SS.lib $(HRTSP_VIEWS)/hrt_tracker.lef &: $(HRTSP_VIEWS)/inputs.sum
	$(call hrtsp_view,SS)

$(HRTSP_VIEWS)/hrt_tracker_TT.lib: $(HRTSP_VIEWS)/inputs.sum
	$(call hrtsp_view,TT)

$(HRTSP_VIEWS)/hrt_tracker_FF.lib: $(HRTSP_VIEWS)/inputs.sum
	$(call hrtsp_view,FF)

HRTSP_VIEW_FILES := $(HRTSP_VIEWS)/hrt_tracker.lef \
  $(foreach corner,$(KNIFEFISH_CORNERS),$(HRTSP_VIEWS)/hrt_tracker_$(corner).lib)

views-hrt_tracker_950_spares: $(HRTSP_VIEW_FILES)

route-hrt_tracker_950_spares: $(HRTSP_DIR)/6_final.odb $(HRTSP_DIR)/6_final.gds $(HRTSP_DIR)/6_final.png \
    views-hrt_tracker_950_spares
	@cat $(HRTSP_DIR)/logs/[4-6]_*.time
	@cat $(HRTSP_DIR)/reports/6_final.corners.rpt

# spare check
# The specification's mix of one cluster (Release 1.4, Spare cells), tie
# cells left out, and its targets: 1% to 3% of the instances, every
# standard cell within 30 um of a complete cluster, every input tied, at
# most 16 inputs on a tie cell.
SPARE_CELLS := INVx2_ASAP7_75t_L:2 NAND2x1_ASAP7_75t_L:1 NOR2x1_ASAP7_75t_L:2 AND2x2_ASAP7_75t_L:1 \
  OR2x2_ASAP7_75t_L:2 AND3x1_ASAP7_75t_L:1 AND4x1_ASAP7_75t_L:2 OR4x1_ASAP7_75t_L:1 AND5x1_ASAP7_75t_L:1 \
  AO21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 XNOR2x2_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_R:2
spare_comma := ,
spare_empty :=
spare_space := $(spare_empty) $(spare_empty)
SPARE_MIX := $(subst $(spare_space),$(spare_comma),$(strip $(SPARE_CELLS)))
SPARE_TARGETS := --mix $(SPARE_MIX) --tie TIELOx1_ASAP7_75t_R --tie-loads 16 --tie-reach 10 \
  --reach 30 --share 1,3
# placement in CI, the final layout in the sign-off
SPARES_STAGE ?= 6_final

check-spares-hrt_tracker_950_spares: $(HRTSP_DIR)/$(SPARES_STAGE).def scripts/check_spares.py
	python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(HRT_TRACKER_LEFS)) $(SPARE_TARGETS) \
	  --table $(HRTSP_DIR)/reports/$(SPARES_STAGE).spares.csv

# The check must fail on a layout with the corner cluster 00 taken out, for
# the cells that it leaves too far from the rest.
.PHONY: test-spare-check
test-spare-check: $(HRTSP_DIR)/$(SPARES_STAGE).def scripts/check_spares.py
	@mkdir -p $(HRTSP_DIR)/tests
	sed -e '/^ *- spare_c00_/d' $< > $(HRTSP_DIR)/tests/one_cluster_out.def
	@if python3 scripts/check_spares.py --def $(HRTSP_DIR)/tests/one_cluster_out.def \
	    $(addprefix --lef ,$(HRT_TRACKER_LEFS)) $(SPARE_TARGETS) > $(HRTSP_DIR)/tests/one_cluster_out.log; then \
	  echo "test-spare-check: a layout without cluster 00 passed"; exit 1; fi
	@grep -q "farther than 30 um" $(HRTSP_DIR)/tests/one_cluster_out.log || \
	  { cat $(HRTSP_DIR)/tests/one_cluster_out.log; echo "test-spare-check: failed for another reason"; exit 1; }
	@grep "FAILED" $(HRTSP_DIR)/tests/one_cluster_out.log
	@echo "test-spare-check: the check fails on a layout without cluster 00"

# CI: placement with the spares, its floorplan and spare checks, the spare
# check's own bad case, and equivalence
ci-place-hrt_tracker_950_spares: place-hrt_tracker_950_spares check-floorplan-hrt_tracker_950_spares equivalence-hrt_tracker_950_spares
	$(MAKE) --no-print-directory check-spares-hrt_tracker_950_spares test-spare-check SPARES_STAGE=3_place
	@cat $(HRTSP_DIR)/logs/*.time
	@cat $(HRTSP_DIR)/reports/3_place.summary.rpt

# CI: the early sign-off of release 1.5's partition on its placed layout
.PHONY: early-hrt_tracker_950_spares
early-hrt_tracker_950_spares: $(HRTSP_DIR)/3_place.def r15-source
	$(SIGNOFF) run signoff/hrt_tracker_950_spares.toml --early $< > $(BUILD)/early-hrt_tracker_950_spares.log 2>&1 || \
	  { grep -E "FAIL|ERROR" $(BUILD)/early-hrt_tracker_950_spares.log | head -20; exit 1; }
	@tail -n 1 $(BUILD)/early-hrt_tracker_950_spares.log
