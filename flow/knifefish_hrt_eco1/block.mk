# Functional ECO 1 on the released top: the bank occupancy register
#
# The released sources stay as they are. The patches in eco/ are applied to
# a copy below build/, which is synthesized there, and the ECO stage edits
# the released top's routed database into its own folder.

ECO1_DIR := $(BUILD)/knifefish_hrt_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_FLOW := flow/knifefish_hrt_eco1
ECO1_PATCHES := eco/rtl.patch eco/tests.patch
ECO1_COPIED := rtl tb model sim
ECO1_SOURCES := $(addprefix $(ECO1_SRC)/,$(KNIFEFISH_SOURCES))

.PHONY: eco1-source synth-knifefish_hrt_eco1 route-knifefish_hrt_eco1 handoff-1.0 handoff-1.1

# hand-off
# make handoff-1.1 builds release 1.1's views (the ECO's top, the partitions
# as released) and make handoff-1.0 release 1.0's, each into a folder of its
# own and without the shift-mode views and scan descriptions that release 1.2
# added.
handoff-1.0:
	$(MAKE) handoff HANDOFF_TOP_DB=$(KNIFEFISH_DIR)/6_final.odb HANDOFF_TOP_GDS=$(KNIFEFISH_DIR)/6_final.gds \
	  HANDOFF_DIR=$(BUILD)/handoff_1.0 HANDOFF_SHIFT_VIEWS= HANDOFF_SCAN_CHAINS=

handoff-1.1:
	$(MAKE) handoff HANDOFF_TOP_DB=$(ECO1_DIR)/6_final.odb HANDOFF_TOP_GDS=$(ECO1_DIR)/6_final.gds \
	  HANDOFF_DIR=$(BUILD)/handoff_1.1 HANDOFF_SHIFT_VIEWS= HANDOFF_SCAN_CHAINS=

# patched copy
# A patch that no longer applies exactly, offsets and fuzz included, fails
# the build.
$(ECO1_SRC)/inputs.sum: $(ECO1_PATCHES) $(shell git ls-files $(ECO1_COPIED) 2> /dev/null) FORCE
	$(content_stamp)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sum
	@find $(ECO1_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sum -exec rm -rf {} +
	@cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@for file in $(ECO1_PATCHES); do \
	  out=$$(patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 < $$file 2>&1) || \
	    { echo "$$out"; echo "$$file does not apply to the released sources"; exit 1; }; \
	  if echo "$$out" | grep -q "offset"; then \
	    echo "$$out"; echo "$$file applies only with an offset"; exit 1; fi; \
	done
	@find $(ECO1_SRC) -name '*.orig' -delete
	@touch $@
	@echo "eco1-source: $(ECO1_PATCHES) applied in $(ECO1_SRC)"

eco1-source: $(ECO1_SRC)/applied

# synthesis of the patched top, as the released one was made
$(ECO1_SYNTH)/inputs.sum: $(ECO1_SRC)/applied $(KNIFEFISH_SDC) $(SYNTH_SCRIPT) \
    $(PLATFORM_TCL) tools/tools.mk $(KNIFEFISH_VIEWS)/hrt_tracker_SS.lib FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO1_SOURCES) $(filter-out $(ECO1_SRC)/applied FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SYNTH)/synth.v: $(ECO1_SYNTH)/inputs.sum
	$(call run_stage,synth,$(@D)/synth.log,SYNTH_BOX_LIBS=$(KNIFEFISH_VIEWS)/hrt_tracker_SS.lib \
	  $(call synthesize,knifefish_hrt,$(@D),$(KNIFEFISH_SDC),$(ECO1_SOURCES),hrt_tracker))

synth-knifefish_hrt_eco1: $(ECO1_SYNTH)/synth.v

# the patch
# The changed registers are named here; the script fails when the patched
# synthesis changes none of them, adds or removes a register, or changes an
# output port.
ECO1_PATCH_DIR := $(ECO1_DIR)/patch
ECO1_PATCH := $(ECO1_PATCH_DIR)/patch.tcl
ECO1_CHANGED := u_regport.read_hold*
ECO1_START := $(KNIFEFISH_DIR)/6_final.odb
ECO1_LEFS := $(PLATFORM_CELL_LEFS) $(PLATFORM_MACRO_LEFS) $(KNIFEFISH_VIEWS)/hrt_tracker.lef

$(ECO1_PATCH_DIR)/inputs.sum: $(KNIFEFISH_SYNTH)/synth.v $(ECO1_SYNTH)/synth.v $(KNIFEFISH_DIR)/6_final.v \
    $(KNIFEFISH_VIEWS)/hrt_tracker.lef scripts/eco_patch.py FORCE
	$(content_stamp)

$(ECO1_PATCH): $(ECO1_PATCH_DIR)/inputs.sum
	python3 scripts/eco_patch.py --released $(KNIFEFISH_SYNTH)/synth.v --patched $(ECO1_SYNTH)/synth.v \
	  --routed $(KNIFEFISH_DIR)/6_final.v $(addprefix --lef ,$(ECO1_LEFS)) \
	  $(addprefix --change ,$(ECO1_CHANGED)) --tcl $@ --report $(ECO1_PATCH_DIR)/patch.rpt \
	  > $(ECO1_PATCH_DIR)/patch.log

# the ECO stage on the released routed top
$(ECO1_DIR)/6_final.sum: $(ECO1_START) $(ECO1_PATCH) $(ECO1_FLOW)/eco.tcl $(KNIFEFISH_COMMON) FORCE
	$(content_stamp)

$(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef &: \
    $(ECO1_DIR)/6_final.sum
	$(call run_stage,eco1,$(ECO1_DIR)/logs/6_eco1.log,ECO_BUILD=$(ECO1_DIR) ECO_START=$(ECO1_START) \
	  ECO_PATCH=$(ECO1_PATCH) TOP_BUILD=$(ECO1_DIR) TOP_SDC=$(KNIFEFISH_SDC) TOP_VIEWS=$(KNIFEFISH_VIEWS) \
	  TOP_NETLIST=$(ECO1_SYNTH)/synth.v $(call place_and_route,$(ECO1_FLOW)/eco.tcl))

# GDS, as the released top's, with the partitions merged
$(ECO1_DIR)/6_top.gds: $(ECO1_DIR)/6_final.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/gds.py $(PLATFORM_TCL)
	$(call run_stage,gds,$(ECO1_DIR)/logs/6_gds.log,klayout -zz -r flow/lib/gds.py \
	  -rd def=$< -rd out=$@ -rd top=knifefish_hrt -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KNIFEFISH_GDS_LEFS)" -rd cells="$(KNIFEFISH_GDS_CELLS)" \
	  -rd allow_empty='fake.*|hrt_tracker')

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_top.gds $(KNIFEFISH_PARTITION_GDS)
	$(call run_stage,gds_merge,$(ECO1_DIR)/logs/6_gds_merge.log, \
	  strm2gds --blend-mode=2 $(KNIFEFISH_PARTITION_GDS)+$< $@)

$(ECO1_DIR)/6_final.png: export PICTURE_LEFS := $(KNIFEFISH_VIEWS)/hrt_tracker.lef
$(ECO1_DIR)/6_final.png: $(ECO1_DIR)/6_final.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

# The changed area, with the new cells highlighted. Highlighting needs
# OpenROAD's GUI commands, which run offscreen.
$(ECO1_DIR)/eco_area.png: $(ECO1_DIR)/6_final.def $(KNIFEFISH_VIEWS)/hrt_tracker.lef $(ECO1_FLOW)/picture.tcl
	@mkdir -p -m 700 $(BUILD)/qt_runtime
	$(call run_stage,picture,$(ECO1_DIR)/logs/eco_area.picture.log,QT_QPA_PLATFORM=offscreen \
	  XDG_RUNTIME_DIR=$(abspath $(BUILD))/qt_runtime PICTURE_DEF=$< PICTURE_FILE=$@ \
	  PICTURE_LEFS=$(KNIFEFISH_VIEWS)/hrt_tracker.lef PICTURE_AREA='212 20 304 85.86' PICTURE_RESOLUTION=0.08 \
	  openroad -gui -threads 4 -no_init -no_splash -exit $(ECO1_FLOW)/picture.tcl)

route-knifefish_hrt_eco1: $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/6_final.png $(ECO1_DIR)/eco_area.png
	@cat $(ECO1_DIR)/reports/eco.summary.rpt $(ECO1_DIR)/reports/6_final.corners.rpt

# equivalence of the ECO's final netlist with the patched RTL, the
# partitions as black boxes
.PHONY: equivalence-knifefish_hrt_eco1
equivalence-knifefish_hrt_eco1: $(ECO1_DIR)/6_final.v $(ECO1_SYNTH)/synth.v
	$(call equivalence_top,$<,$(ECO1_SOURCES),$(ECO1_SYNTH)/stages,$(ECO1_DIR)/equivalence,scan_out,$(KNIFEFISH_VIEWS)/hrt_tracker_SS.lib)

# [frozen] table
# The sign-off's table lists the swept gates by name. It is written from the
# ECO's change record, and must equal the committed one.
ECO1_FROZEN_TABLE := signoff/knifefish_hrt_eco1.frozen.toml

.PHONY: eco1-frozen-table check-eco1-frozen-table
eco1-frozen-table: $(ECO1_DIR)/6_final.odb
	python3 scripts/eco_frozen_table.py $(ECO1_DIR)/reports/eco.changes.rpt \
	  --start $(KNIFEFISH_DIR)/6_final.def --out $(ECO1_FROZEN_TABLE)

check-eco1-frozen-table: $(ECO1_DIR)/6_final.odb
	@python3 scripts/eco_frozen_table.py $(ECO1_DIR)/reports/eco.changes.rpt \
	  --start $(KNIFEFISH_DIR)/6_final.def --out $(ECO1_DIR)/frozen.toml > /dev/null
	@cmp -s $(ECO1_DIR)/frozen.toml $(ECO1_FROZEN_TABLE) || \
	  { diff $(ECO1_FROZEN_TABLE) $(ECO1_DIR)/frozen.toml | head; \
	    echo "$(ECO1_FROZEN_TABLE) is not the ECO's; make eco1-frozen-table"; exit 1; }
	@echo "check-eco1-frozen-table: the committed table is the ECO's"

# A patch that no longer applies must stop the build: a copy of the RTL
# patch whose context is one line off is refused.
.PHONY: test-eco-patch
test-eco-patch:
	@rm -rf $(BUILD)/eco_patch_test
	@if $(MAKE) --no-print-directory ECO1_DIR=$(BUILD)/eco_patch_test \
	    ECO1_PATCHES=tests/cases/eco_stale.patch eco1-source > $(BUILD)/eco_patch_test.log 2>&1; then \
	  echo "FAILED: a stale patch was applied"; exit 1; fi
	@grep -q "does not apply\|only with an offset" $(BUILD)/eco_patch_test.log || \
	  { tail -5 $(BUILD)/eco_patch_test.log; echo "FAILED: the stale patch failed for another reason"; exit 1; }
	@echo "test-eco-patch: a stale patch stops the build"

# the project's own checks on the ECO's final netlist
.PHONY: signoff-own-checks-eco1 sim-eco1
sim-eco1: $(ECO1_SRC)/applied
	$(MAKE) -C $(ECO1_SRC) -f $(CURDIR)/tools/sim.mk SIM_BUILD=$(CURDIR)/$(ECO1_DIR)/tb sim-fourstate sim-random-start

signoff-own-checks-eco1: route-knifefish_hrt_eco1 route-hrt_tracker
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(ECO1_DIR)/6_final.v FLAT_TOP_SPEF=$(ECO1_DIR)/6_final.spef \
	  FLAT_DIR=$(ECO1_DIR)/flat
	python3 scripts/check_netlist_targets.py $(ECO1_SYNTH)/synth.v $(ECO1_DIR)/6_final.v
	$(MAKE) scan-sim-knifefish_hrt_eco1 equivalence-knifefish_hrt_eco1 sim-eco1
