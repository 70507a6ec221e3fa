# Hand-off views of both levels for the chip, each read back before the
# manifest lists it

# inputs: the routed stages and the partition's views that the top was
# built with
HANDOFF_PARTITION_DB ?= $(HRT_TRACKER_DIR)/6_final.odb
HANDOFF_PARTITION_GDS ?= $(HRT_TRACKER_DIR)/6_final.gds
HANDOFF_PARTITION_VIEWS ?= $(KNIFEFISH_VIEWS)
HANDOFF_TOP_DB ?= $(KNIFEFISH_DIR)/6_final.odb
HANDOFF_TOP_GDS ?= $(KNIFEFISH_DIR)/6_final.gds
HANDOFF_PARTITION_SDC ?= $(HRT_TRACKER_SDC)
HANDOFF_TOP_SDC ?= $(KNIFEFISH_SDC)
HANDOFF_PARTITION_CHAINS ?= $(HRT_TRACKER_DIR)/reports/3_place.scan_chains.rpt
HANDOFF_TOP_CHAIN_SCRIPT ?= flow/knifefish_hrt_impl2/scan_order.tcl
HANDOFF_DIR ?= $(BUILD)/handoff

# The chip's grid feeds the top from its two top layers.
HANDOFF_TOP_SUPPLY_LAYERS := M8 M9

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff/setup.tcl $(FLOW_LIBRARY) $(PLATFORM_TCL) tools/tools.mk
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_PARTITION_OUT := $(HANDOFF_DIR)/hrt_tracker
HANDOFF_TOP_OUT := $(HANDOFF_DIR)/knifefish_hrt
HANDOFF_PARTITION_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_OUT)/hrt_tracker_$(corner).lib)

.PHONY: handoff test-handoff-readback

# $(call handoff_stage,NAME,SETTINGS,SCRIPT) runs one session with its
# settings in the environment, its log in the hand-off's log folder.
handoff_stage = $(call run_stage,$(1),$(HANDOFF_LOGS)/$(1).log,$(2) $(call place_and_route,flow/handoff/$(3).tcl))

# copies
# The partition's abstract and timing views are those that the top was
# built with. They count only if they were made from the partition's
# database named here.
$(HANDOFF_PARTITION_OUT)/hrt_tracker.gds: $(HANDOFF_PARTITION_GDS)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_TOP_OUT)/knifefish_hrt.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_PARTITION_OUT)/hrt_tracker.lef $(HANDOFF_PARTITION_LIBS): $(HANDOFF_PARTITION_OUT)/%: $(HANDOFF_PARTITION_VIEWS)/% \
    $(HANDOFF_PARTITION_DB)
	@mkdir -p $(@D)
	@sum=$$(md5sum < $(HANDOFF_PARTITION_DB) | cut -d' ' -f1); \
	grep -q "^$$sum " $(HANDOFF_PARTITION_VIEWS)/inputs.sum || \
	  { echo "$<: made from another database than $(HANDOFF_PARTITION_DB)"; exit 1; }
	cp $< $@

# netlists and parasitics
$(HANDOFF_PARTITION_OUT)/hrt_tracker.v $(HANDOFF_PARTITION_OUT)/hrt_tracker_physical.v $(HANDOFF_PARTITION_OUT)/hrt_tracker.spef &: \
    $(HANDOFF_PARTITION_DB) flow/handoff/netlist.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,netlist_hrt_tracker,HANDOFF_DB=$(HANDOFF_PARTITION_DB) HANDOFF_OUT=$(HANDOFF_PARTITION_OUT),netlist)

$(HANDOFF_TOP_OUT)/knifefish_hrt.v $(HANDOFF_TOP_OUT)/knifefish_hrt_physical.v $(HANDOFF_TOP_OUT)/knifefish_hrt.spef &: \
    $(HANDOFF_TOP_DB) flow/handoff/netlist.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,netlist_knifefish_hrt,HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(HANDOFF_TOP_OUT),netlist)

# the top's abstract
$(HANDOFF_TOP_OUT)/knifefish_hrt.lef: $(HANDOFF_TOP_DB) flow/handoff/abstract.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,abstract_knifefish_hrt,HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  HANDOFF_SUPPLY_LAYERS='$(HANDOFF_TOP_SUPPLY_LAYERS)' HANDOFF_OUT=$@,abstract)

# the top's timing views, one corner a session
# A static pattern, so that it never takes a shift view's name.
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/knifefish_hrt_$(corner).lib)
$(HANDOFF_TOP_LIBS): $(HANDOFF_TOP_OUT)/knifefish_hrt_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_OUT)/knifefish_hrt.spef $(HANDOFF_TOP_SDC) \
    $(HANDOFF_PARTITION_LIBS) flow/handoff/timing.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,timing_knifefish_hrt_$*,HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SDC=$(HANDOFF_TOP_SDC) \
	  HANDOFF_SPEF=$(HANDOFF_TOP_OUT)/knifefish_hrt.spef HANDOFF_CORNER=$* HANDOFF_MODE=func \
	  HANDOFF_BLOCK_VIEWS='$(HANDOFF_PARTITION_LIBS)' HANDOFF_WORK=$(HANDOFF_LOGS) HANDOFF_OUT=$@,timing)

# shift-mode timing views
# Chip-level scan is timed with these: both clocks at 10 ns, scan_en and
# test_mode held at 1, and the partitions' own shift views inside the top's.
# One corner a session, as the functional views. A hand-off of an earlier
# release leaves them out with HANDOFF_SHIFT_VIEWS empty.
HANDOFF_SHIFT_VIEWS ?= yes
HANDOFF_PARTITION_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_OUT)/hrt_tracker_shift_$(corner).lib)
HANDOFF_TOP_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/knifefish_hrt_shift_$(corner).lib)

$(HANDOFF_PARTITION_OUT)/hrt_tracker_shift_%.lib: $(HANDOFF_PARTITION_DB) $(HANDOFF_PARTITION_OUT)/hrt_tracker.spef \
    $(HANDOFF_PARTITION_SDC) flow/handoff/timing.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,timing_hrt_tracker_shift_$*,HANDOFF_DB=$(HANDOFF_PARTITION_DB) HANDOFF_SDC=$(HANDOFF_PARTITION_SDC) \
	  HANDOFF_SPEF=$(HANDOFF_PARTITION_OUT)/hrt_tracker.spef HANDOFF_CORNER=$* HANDOFF_MODE=shift \
	  HANDOFF_BLOCK_VIEWS=none HANDOFF_WORK=$(HANDOFF_LOGS) HANDOFF_OUT=$@,timing)

$(HANDOFF_TOP_OUT)/knifefish_hrt_shift_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_OUT)/knifefish_hrt.spef $(HANDOFF_TOP_SDC) \
    $(HANDOFF_PARTITION_SHIFT_LIBS) flow/handoff/timing.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,timing_knifefish_hrt_shift_$*,HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SDC=$(HANDOFF_TOP_SDC) \
	  HANDOFF_SPEF=$(HANDOFF_TOP_OUT)/knifefish_hrt.spef HANDOFF_CORNER=$* HANDOFF_MODE=shift \
	  HANDOFF_BLOCK_VIEWS='$(HANDOFF_PARTITION_SHIFT_LIBS)' HANDOFF_WORK=$(HANDOFF_LOGS) HANDOFF_OUT=$@,timing)

# constraints, one mode a session
$(HANDOFF_PARTITION_OUT)/hrt_tracker_%.sdc: $(HANDOFF_PARTITION_DB) $(HANDOFF_PARTITION_OUT)/hrt_tracker.spef $(HANDOFF_PARTITION_SDC) \
    flow/handoff/constraints.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,constraints_hrt_tracker_$*,HANDOFF_DB=$(HANDOFF_PARTITION_DB) \
	  HANDOFF_SDC=$(HANDOFF_PARTITION_SDC) HANDOFF_SPEF=$(HANDOFF_PARTITION_OUT)/hrt_tracker.spef HANDOFF_MODE=$* \
	  HANDOFF_OUT=$@,constraints)

$(HANDOFF_TOP_OUT)/knifefish_hrt_%.sdc: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_OUT)/knifefish_hrt.spef $(HANDOFF_TOP_SDC) \
    $(HANDOFF_PARTITION_LIBS) flow/handoff/constraints.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,constraints_knifefish_hrt_$*,HANDOFF_DB=$(HANDOFF_TOP_DB) \
	  HANDOFF_SDC=$(HANDOFF_TOP_SDC) HANDOFF_SPEF=$(HANDOFF_TOP_OUT)/knifefish_hrt.spef HANDOFF_MODE=$* \
	  HANDOFF_BLOCK_VIEWS='$(HANDOFF_PARTITION_LIBS)' HANDOFF_OUT=$@,constraints)

# read-back
# Each session leaves a stamp only when it passes.
# $(call handoff_macro_settings,DESIGN,LEF,LIB,NETLIST,SUPPLY_LAYERS,WORK)
handoff_macro_settings = READBACK_DESIGN=$(1) READBACK_LEF=$(2) READBACK_LIB=$(3) \
  READBACK_NETLIST=$(4) READBACK_SUPPLY_LAYERS='$(5)' READBACK_WORK=$(6)

# $(call handoff_netlist_settings,DESIGN,NETLIST,CORNER,BLOCK_VIEWS,SPEF,SDC,LOGICAL,BLOCK_LEFS)
handoff_netlist_settings = READBACK_DESIGN=$(1) READBACK_NETLIST=$(2) READBACK_CORNER=$(3) \
  READBACK_BLOCK_VIEWS='$(4)' READBACK_SPEF=$(5) READBACK_SDC=$(6) READBACK_LOGICAL=$(7) \
  READBACK_BLOCK_LEFS='$(8)'

HANDOFF_READBACK_SCRIPTS := flow/handoff/readback_macro.tcl flow/handoff/readback_netlist.tcl $(HANDOFF_SCRIPTS)

# The abstract and each timing view in the wrapper; the logical netlist with
# its parasitics and each mode's constraints at each corner; the physical
# netlist against LEF.
# $(call handoff_level_rules,LEVEL,FOLDER,SUPPLY_LAYERS,BLOCK_VIEWS,BLOCK_LEFS)
define handoff_level_rules
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_LOGS)/readback_macro_$(1)_$(corner).ok: $(2)/$(1).lef $(2)/$(1)_$(corner).lib $(2)/$(1).v \
    $(HANDOFF_READBACK_SCRIPTS)
	$$(call handoff_stage,readback_macro_$(1)_$(corner),$$(call handoff_macro_settings,$(1),$(2)/$(1).lef,$(2)/$(1)_$(corner).lib,$(2)/$(1).v,$(3),$(HANDOFF_LOGS)/readback_macro_$(1)_$(corner)),readback_macro)
	@touch $$@
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_LOGS)/readback_netlist_$(1)_$(corner)_$(mode).ok: $(2)/$(1).v $(2)/$(1).spef $(2)/$(1)_$(mode).sdc \
    $(4) $(HANDOFF_READBACK_SCRIPTS)
	$$(call handoff_stage,readback_netlist_$(1)_$(corner)_$(mode),$$(call handoff_netlist_settings,$(1),$(2)/$(1).v,$(corner),$(4),$(2)/$(1).spef,$(2)/$(1)_$(mode).sdc,none,),readback_netlist)
	@touch $$@
))

$(HANDOFF_LOGS)/readback_physical_$(1).ok: $(2)/$(1)_physical.v $(2)/$(1).v $(4) $(5) $(HANDOFF_READBACK_SCRIPTS)
	$$(call handoff_stage,readback_physical_$(1),$$(call handoff_netlist_settings,$(1),$(2)/$(1)_physical.v,SS,$(4),none,none,$(2)/$(1).v,$(5)),readback_netlist)
	@touch $$@
endef

# $(call handoff_shift_readback,LEVEL,FOLDER,CORNER)
define handoff_shift_readback
$(HANDOFF_LOGS)/readback_macro_$(1)_shift_$(3).ok: $(2)/$(1).lef $(2)/$(1)_shift_$(3).lib $(2)/$(1).v \
    $(HANDOFF_READBACK_SCRIPTS)
	$$(call handoff_stage,readback_macro_$(1)_shift_$(3),$$(call handoff_macro_settings,$(1),$(2)/$(1).lef,$(2)/$(1)_shift_$(3).lib,$(2)/$(1).v,$(if $(filter knifefish_hrt,$(1)),$(HANDOFF_TOP_SUPPLY_LAYERS),none),$(HANDOFF_LOGS)/readback_macro_$(1)_shift_$(3)),readback_macro)
	@touch $$@
endef

$(eval $(call handoff_level_rules,hrt_tracker,$(HANDOFF_PARTITION_OUT),none,,))
$(eval $(call handoff_level_rules,knifefish_hrt,$(HANDOFF_TOP_OUT),$(HANDOFF_TOP_SUPPLY_LAYERS),$(HANDOFF_PARTITION_LIBS),$(HANDOFF_PARTITION_OUT)/hrt_tracker.lef))

# Each GDS against its level's abstract, with the top's partitions merged.
# $(call handoff_gds_check,GDS,TOP,LEF,BLOCKS)
handoff_gds_check = klayout -zz -r flow/handoff/gds_check.py -rd gds=$(1) -rd top=$(2) -rd lef=$(3) -rd blocks='$(4)'

$(HANDOFF_LOGS)/readback_gds_hrt_tracker.ok: $(HANDOFF_PARTITION_OUT)/hrt_tracker.gds $(HANDOFF_PARTITION_OUT)/hrt_tracker.lef \
    flow/handoff/gds_check.py
	$(call run_stage,readback_gds_hrt_tracker,$(basename $@).log,$(call handoff_gds_check,$<,hrt_tracker,$(HANDOFF_PARTITION_OUT)/hrt_tracker.lef,))
	@touch $@

$(HANDOFF_LOGS)/readback_gds_knifefish_hrt.ok: $(HANDOFF_TOP_OUT)/knifefish_hrt.gds $(HANDOFF_TOP_OUT)/knifefish_hrt.lef \
    $(HANDOFF_PARTITION_OUT)/hrt_tracker.lef flow/handoff/gds_check.py
	$(call run_stage,readback_gds_knifefish_hrt,$(basename $@).log,$(call handoff_gds_check,$<,knifefish_hrt,$(HANDOFF_TOP_OUT)/knifefish_hrt.lef,hrt_tracker=$(HANDOFF_PARTITION_OUT)/hrt_tracker.lef))
	@touch $@

# Each shift view in the wrapper, as the functional ones.
$(foreach level_dir,hrt_tracker:$(HANDOFF_PARTITION_OUT) knifefish_hrt:$(HANDOFF_TOP_OUT), \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_shift_readback,$(word 1,$(subst :, ,$(level_dir))),$(word 2,$(subst :, ,$(level_dir))),$(corner)))))

HANDOFF_READBACKS := $(foreach level,hrt_tracker knifefish_hrt, \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/readback_macro_$(level)_$(corner).ok \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/readback_netlist_$(level)_$(corner)_$(mode).ok)) \
  $(HANDOFF_LOGS)/readback_physical_$(level).ok $(HANDOFF_LOGS)/readback_gds_$(level).ok \
  $(if $(HANDOFF_SHIFT_VIEWS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/readback_macro_$(level)_shift_$(corner).ok)))

# manifest
# One row a file: file|level|kind|corner|mode|source|script|copied from.
# The source is the routed database that the file was made from, or the
# GDS stage file that it copies.
handoff_row = $(1)|$(2)|$(3)|$(4)|$(5)|$(6)|$(7)|$(8)
HANDOFF_ROWS := \
  $(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker.gds,hrt_tracker,gds,,,$(HANDOFF_PARTITION_GDS),flow/lib/gds.py,$(HANDOFF_PARTITION_GDS)) \
  $(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker.lef,hrt_tracker,lef,,,$(HANDOFF_PARTITION_DB),flow/lib/abstract.tcl,$(HANDOFF_PARTITION_VIEWS)/hrt_tracker.lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker_$(corner).lib,hrt_tracker,liberty,$(corner),func,$(HANDOFF_PARTITION_DB),flow/lib/abstract.tcl,$(HANDOFF_PARTITION_VIEWS)/hrt_tracker_$(corner).lib)) \
  $(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker.v,hrt_tracker,netlist,,,$(HANDOFF_PARTITION_DB),flow/handoff/netlist.tcl,) \
  $(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker_physical.v,hrt_tracker,netlist_physical,,,$(HANDOFF_PARTITION_DB),flow/handoff/netlist.tcl,) \
  $(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker.spef,hrt_tracker,spef,all,,$(HANDOFF_PARTITION_DB),flow/handoff/netlist.tcl,) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker_$(mode).sdc,hrt_tracker,sdc,,$(mode),$(HANDOFF_PARTITION_DB),flow/handoff/constraints.tcl,)) \
  $(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt.gds,knifefish_hrt,gds,,,$(HANDOFF_TOP_GDS),flow/lib/gds.py,$(HANDOFF_TOP_GDS)) \
  $(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt.lef,knifefish_hrt,lef,,,$(HANDOFF_TOP_DB),flow/handoff/abstract.tcl,) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt_$(corner).lib,knifefish_hrt,liberty,$(corner),func,$(HANDOFF_TOP_DB),flow/handoff/timing.tcl,)) \
  $(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt.v,knifefish_hrt,netlist,,,$(HANDOFF_TOP_DB),flow/handoff/netlist.tcl,) \
  $(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt_physical.v,knifefish_hrt,netlist_physical,,,$(HANDOFF_TOP_DB),flow/handoff/netlist.tcl,) \
  $(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt.spef,knifefish_hrt,spef,all,,$(HANDOFF_TOP_DB),flow/handoff/netlist.tcl,) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt_$(mode).sdc,knifefish_hrt,sdc,,$(mode),$(HANDOFF_TOP_DB),flow/handoff/constraints.tcl,)) \
  $(if $(HANDOFF_SHIFT_VIEWS),$(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker_shift_$(corner).lib,hrt_tracker,liberty,$(corner),shift,$(HANDOFF_PARTITION_DB),flow/handoff/timing.tcl,) \
    $(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt_shift_$(corner).lib,knifefish_hrt,liberty,$(corner),shift,$(HANDOFF_TOP_DB),flow/handoff/timing.tcl,)))
# Scan descriptions for chip-level patterns: the chain reports that the
# scan shift simulation of the final netlists was written from and passed.
# A hand-off of an earlier release leaves them out with HANDOFF_SCAN_CHAINS
# empty.
HANDOFF_SCAN_CHAINS ?=
HANDOFF_SCAN_SIM ?=
ifneq ($(HANDOFF_SCAN_CHAINS),)
$(HANDOFF_PARTITION_OUT)/hrt_tracker.scan_chains: $(HANDOFF_PARTITION_CHAINS) $(HANDOFF_LOGS)/scan_shift.ok
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_TOP_OUT)/knifefish_hrt.scan_chains: $(HANDOFF_SCAN_CHAINS) $(HANDOFF_LOGS)/scan_shift.ok
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_LOGS)/scan_shift.ok: $(HANDOFF_SCAN_CHAINS) $(HANDOFF_TOP_DB)
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory $(HANDOFF_SCAN_SIM)
	@touch $@

HANDOFF_ROWS += \
  $(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker.scan_chains,hrt_tracker,scan_chains,,shift,$(HANDOFF_PARTITION_DB),flow/lib/scan.tcl,$(HANDOFF_PARTITION_CHAINS)) \
  $(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt.scan_chains,knifefish_hrt,scan_chains,,shift,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_CHAIN_SCRIPT),$(HANDOFF_SCAN_CHAINS))
endif
# Spare-cell tables for the chip's metal-only fixes (release 1.4 on): each
# read back against the physical netlist handed off beside it. A hand-off of
# a release without spares leaves them out with HANDOFF_TOP_SPARES empty.
HANDOFF_PARTITION_SPARES ?=
HANDOFF_TOP_SPARES ?=
ifneq ($(HANDOFF_TOP_SPARES),)
$(HANDOFF_PARTITION_OUT)/hrt_tracker.spares.csv: $(HANDOFF_PARTITION_SPARES)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_TOP_OUT)/knifefish_hrt.spares.csv: $(HANDOFF_TOP_SPARES)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_LOGS)/readback_spares_hrt_tracker.ok: $(HANDOFF_PARTITION_OUT)/hrt_tracker.spares.csv \
    $(HANDOFF_PARTITION_OUT)/hrt_tracker_physical.v scripts/read_spare_table.py
	$(call run_stage,readback_spares_hrt_tracker,$(basename $@).log,python3 scripts/read_spare_table.py \
	  --table $< --netlist $(HANDOFF_PARTITION_OUT)/hrt_tracker_physical.v)
	@touch $@

$(HANDOFF_LOGS)/readback_spares_knifefish_hrt.ok: $(HANDOFF_TOP_OUT)/knifefish_hrt.spares.csv \
    $(HANDOFF_TOP_OUT)/knifefish_hrt_physical.v scripts/read_spare_table.py
	$(call run_stage,readback_spares_knifefish_hrt,$(basename $@).log,python3 scripts/read_spare_table.py \
	  --table $< --netlist $(HANDOFF_TOP_OUT)/knifefish_hrt_physical.v)
	@touch $@

HANDOFF_READBACKS += $(HANDOFF_LOGS)/readback_spares_hrt_tracker.ok $(HANDOFF_LOGS)/readback_spares_knifefish_hrt.ok
HANDOFF_ROWS += \
  $(call handoff_row,$(HANDOFF_PARTITION_OUT)/hrt_tracker.spares.csv,hrt_tracker,spare_table,,,$(HANDOFF_PARTITION_DB),scripts/check_spares.py,$(HANDOFF_PARTITION_SPARES)) \
  $(call handoff_row,$(HANDOFF_TOP_OUT)/knifefish_hrt.spares.csv,knifefish_hrt,spare_table,,,$(HANDOFF_TOP_DB),scripts/check_spares.py,$(HANDOFF_TOP_SPARES))
endif
# The top's abstract against an earlier release's, pin for pin (release 1.6
# on, whose chip integration keeps release 1.3's LEF). The reference is
# written from that release's routed top by the same script.
HANDOFF_LEF_REFERENCE_DB ?=
ifneq ($(HANDOFF_LEF_REFERENCE_DB),)
$(HANDOFF_LOGS)/reference/knifefish_hrt.lef: $(HANDOFF_LEF_REFERENCE_DB) flow/handoff/abstract.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_stage,abstract_reference,HANDOFF_DB=$(HANDOFF_LEF_REFERENCE_DB) \
	  HANDOFF_SUPPLY_LAYERS='$(HANDOFF_TOP_SUPPLY_LAYERS)' HANDOFF_OUT=$@,abstract)

$(HANDOFF_LOGS)/readback_lef_pins.ok: $(HANDOFF_TOP_OUT)/knifefish_hrt.lef $(HANDOFF_LOGS)/reference/knifefish_hrt.lef \
    scripts/compare_lef_pins.py
	$(call run_stage,readback_lef_pins,$(basename $@).log,python3 scripts/compare_lef_pins.py --macro knifefish_hrt \
	  --reference $(HANDOFF_LOGS)/reference/knifefish_hrt.lef $<)
	@touch $@

HANDOFF_READBACKS += $(HANDOFF_LOGS)/readback_lef_pins.ok
endif

HANDOFF_FILES := $(foreach row,$(HANDOFF_ROWS),$(firstword $(subst |, ,$(row))))

$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_FILES) $(HANDOFF_READBACKS) scripts/handoff_manifest.py
	@python3 scripts/handoff_manifest.py --out $@ --corners '$(HANDOFF_CORNERS)' $(foreach row,$(HANDOFF_ROWS),--row '$(row)')
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), each read back, listed in $@"

handoff: $(HANDOFF_DIR)/manifest.csv

# read-back test
# The small block in tests/cases/handoff passes every read-back; each broken
# view of it must fail its read-back, and the log must name the cause, or
# the test fails.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_TEST_DIR ?= $(BUILD)/handoff_test
handoff_case_macro = $(call handoff_macro_settings,handoff_case,$(HANDOFF_CASES)/$(1),$(HANDOFF_CASES)/$(2),$(HANDOFF_CASES)/handoff_case.v,$(3),$(HANDOFF_TEST_DIR)/wrapper) \
  $(call place_and_route,flow/handoff/readback_macro.tcl)
handoff_case_netlist = $(call handoff_netlist_settings,handoff_case,$(HANDOFF_CASES)/$(1),SS,,none,$(2),none,) \
  $(call place_and_route,flow/handoff/readback_netlist.tcl)

# The layout case is in CIF, a text format that the GDS read-back reads alike.
handoff_case_layout = $(call handoff_gds_check,$(HANDOFF_CASES)/$(1),handoff_case,$(HANDOFF_CASES)/handoff_case.lef,)

# $(call handoff_case_fails,NAME,COMMAND,CAUSE)
define handoff_case_fails
@if $(2) > $(HANDOFF_TEST_DIR)/$(1).log 2>&1; then \
  echo "FAILED: the read-back took $(1)"; exit 1; fi
@grep -qF '$(3)' $(HANDOFF_TEST_DIR)/$(1).log || \
  { tail -5 $(HANDOFF_TEST_DIR)/$(1).log; echo "FAILED: $(1) failed for another reason than '$(3)'"; exit 1; }
@echo "  $(1): refused ($(3))"
endef

test-handoff-readback:
	@rm -rf $(HANDOFF_TEST_DIR) && mkdir -p $(HANDOFF_TEST_DIR)
	@$(call handoff_case_macro,handoff_case.lef,handoff_case.lib,none) > $(HANDOFF_TEST_DIR)/good_macro.log 2>&1 || \
	  { tail -5 $(HANDOFF_TEST_DIR)/good_macro.log; echo "FAILED: the good views fail their read-back"; exit 1; }
	@$(call handoff_case_netlist,handoff_case.v,$(HANDOFF_CASES)/handoff_case.sdc) > $(HANDOFF_TEST_DIR)/good_netlist.log 2>&1 || \
	  { tail -5 $(HANDOFF_TEST_DIR)/good_netlist.log; echo "FAILED: the good netlist fails its read-back"; exit 1; }
	@$(call handoff_case_layout,handoff_case.cif) > $(HANDOFF_TEST_DIR)/good_layout.log 2>&1 || \
	  { tail -5 $(HANDOFF_TEST_DIR)/good_layout.log; echo "FAILED: the good layout fails its read-back"; exit 1; }
	@echo "test-handoff-readback: the good views of handoff_case pass"
	$(call handoff_case_fails,missing_pin,$(call handoff_case_macro,handoff_missing_pin.lef,handoff_case.lib,none),pins missing: {d[1]})
	$(call handoff_case_fails,truncated_cell,$(call handoff_case_macro,handoff_case.lef,handoff_truncated.lib,none),handoff_truncated.lib line 31)
	$(call handoff_case_fails,supply_layers,$(call handoff_case_macro,handoff_case.lef,handoff_case.lib,M8 M9),supply pin VDD has no shape on M8)
	$(call handoff_case_fails,black_box,$(call handoff_case_netlist,handoff_black_box.v,none),handoff_no_such_cell)
	$(call handoff_case_fails,unmatched_port,$(call handoff_case_netlist,handoff_case.v,$(HANDOFF_CASES)/handoff_unmatched_port.sdc),get_ports e matches nothing)
	$(call handoff_case_fails,unlabelled_pin,$(call handoff_case_layout,handoff_unlabelled_pin.cif),no label in $(HANDOFF_CASES)/handoff_unlabelled_pin.cif)
	$(call handoff_case_fails,unmatched_name,$(call handoff_case_netlist,handoff_case.v,$(HANDOFF_CASES)/handoff_unmatched_name.sdc),u_none/D)
	@echo "test-handoff-readback: every broken view refused"

# The pin comparison must fail on an abstract with one pin moved.
.PHONY: test-lef-pins
test-lef-pins:
	@python3 scripts/compare_lef_pins.py --macro lef_case --reference tests/cases/lef_pins/reference.lef \
	  tests/cases/lef_pins/reference.lef > /dev/null || { echo "FAILED: equal abstracts differ"; exit 1; }
	@if python3 scripts/compare_lef_pins.py --macro lef_case --reference tests/cases/lef_pins/reference.lef \
	    tests/cases/lef_pins/pin_moved.lef > $(BUILD)/test-lef-pins.log 2>&1; then \
	  echo "FAILED: a moved pin passed"; exit 1; fi
	@grep -q "pin y differs" $(BUILD)/test-lef-pins.log || \
	  { cat $(BUILD)/test-lef-pins.log; echo "FAILED: the moved pin failed for another reason"; exit 1; }
	@echo "test-lef-pins: a moved pin fails the comparison"
