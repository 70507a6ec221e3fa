# Top of release 1.6: STATUS.INGRESS_BUSY made in metal alone on release
# 1.5's routed top, from its spare cells
#
# The patches in eco/ are applied to a copy of release 1.5's sources. The
# copy is synthesized for the sign-off's equivalence check only: the layout
# is release 1.5's routed top, whose cells and fill stay where they are,
# with spare gates joined to the fix's nets and only those nets routed again.

R16_DIR := $(BUILD)/release_1_6
R16_SRC := $(R16_DIR)/src
R16_PATCHES := eco/busy_1_6.patch eco/tests_1_6.patch
R16_TOP_SOURCES := $(addprefix $(R16_SRC)/,$(KNIFEFISH_SOURCES) rtl/hrt_reset_sync.sv)

ECO2_DIR := $(BUILD)/knifefish_hrt_eco2
ECO2_FLOW := flow/knifefish_hrt_eco2
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_START := $(TOPSP_DIR)/6_final.odb

.PHONY: r16-source test-r16-patch synth-knifefish_hrt_eco2 route-knifefish_hrt_eco2

# patched copy
# A patch that no longer applies exactly, offsets and fuzz included, fails
# the build.
$(R16_SRC)/inputs.sum: $(R15_SRC)/applied $(R16_PATCHES) FORCE
	@mkdir -p $(@D)
	@md5sum $(R15_TOP_SOURCES) $(R15_SRC)/tb/* $(R15_SRC)/model/*.sv $(R16_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R16_SRC)/applied: $(R16_SRC)/inputs.sum
	@find $(R16_SRC) -mindepth 1 -maxdepth 1 ! -name inputs.sum -exec rm -rf {} +
	@cp -r $(addprefix $(R15_SRC)/,$(ECO1_COPIED)) $(R16_SRC)/
	@for file in $(R16_PATCHES); do \
	  out=$$(patch -d $(R16_SRC) -p1 --batch --forward --fuzz=0 < $$file 2>&1) || \
	    { echo "$$out"; echo "$$file does not apply to release 1.5's sources"; exit 1; }; \
	  if echo "$$out" | grep -q "offset"; then \
	    echo "$$out"; echo "$$file applies only with an offset"; exit 1; fi; \
	done
	@find $(R16_SRC) -name '*.orig' -delete
	@touch $@
	@echo "r16-source: $(R16_PATCHES) applied in $(R16_SRC)"

r16-source: $(R16_SRC)/applied

# A stale patch must stop release 1.6's copy as it stops the earlier ones.
test-r16-patch: $(R15_SRC)/applied
	@rm -rf $(BUILD)/r16_patch_test
	@if $(MAKE) --no-print-directory R16_DIR=$(BUILD)/r16_patch_test \
	    R16_PATCHES=tests/cases/eco_stale.patch r16-source > $(BUILD)/r16_patch_test.log 2>&1; then \
	  echo "FAILED: a stale patch was applied"; exit 1; fi
	@grep -q "does not apply\|only with an offset" $(BUILD)/r16_patch_test.log || \
	  { tail -5 $(BUILD)/r16_patch_test.log; echo "FAILED: the stale patch failed for another reason"; exit 1; }
	@echo "test-r16-patch: a stale patch stops release 1.6's copy"

# synthesis of the patched top as release 1.5's was made, for the
# sign-off's equivalence check of the ECO's netlist
$(ECO2_SYNTH)/inputs.sum: $(R16_SRC)/applied $(TOPSP_SDC) $(SYNTH_SCRIPT) $(TOPSP_FLOW)/cells.tcl \
    $(PLATFORM_TCL) tools/tools.mk $(HRTSP_VIEWS)/hrt_tracker_SS.lib FORCE
	@mkdir -p $(@D)
	@md5sum $(R16_TOP_SOURCES) $(filter-out $(R16_SRC)/applied FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SYNTH)/synth.v: $(ECO2_SYNTH)/inputs.sum
	$(call run_stage,synth,$(@D)/synth.log,SYNTH_BOX_LIBS=$(HRTSP_VIEWS)/hrt_tracker_SS.lib \
	  SYNTH_SETTINGS=$(TOPSP_FLOW)/cells.tcl \
	  $(call synthesize,knifefish_hrt,$(@D),$(TOPSP_SDC),$(R16_TOP_SOURCES),hrt_tracker))

synth-knifefish_hrt_eco2: $(ECO2_SYNTH)/synth.v

# the ECO
# Its settings (layers, setup margin) stand in settings.tcl.
$(ECO2_DIR)/6_final.sum: $(ECO2_START) $(ECO2_FLOW)/eco.tcl $(ECO2_FLOW)/settings.tcl $(KNIFEFISH_FLOW)/setup.tcl \
    $(TOPSP_SDC) $(HRTSP_VIEW_FILES) $(FLOW_LIBRARY) $(PLATFORM_TCL) $(PNR_HOOKS) FORCE
	$(content_stamp)

$(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v $(ECO2_DIR)/6_final.spef &: \
    $(ECO2_DIR)/6_final.sum
	$(call run_stage,6_eco2,$(ECO2_DIR)/logs/6_eco2.log,TOP_BUILD=$(ECO2_DIR) ECO_BUILD=$(ECO2_DIR) \
	  TOP_SDC=$(TOPSP_SDC) TOP_VIEWS=$(HRTSP_VIEWS) ECO_START=$(ECO2_START) \
	  $(call place_and_route,$(ECO2_FLOW)/eco.tcl))

$(ECO2_DIR)/6_final.png: export PICTURE_LEFS := $(HRTSP_VIEWS)/hrt_tracker.lef
$(ECO2_DIR)/6_final.png: $(ECO2_DIR)/6_final.def $(HRTSP_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

# GDS: the top's cells, then release 1.5's partition merged in
$(ECO2_DIR)/6_top.gds: $(ECO2_DIR)/6_final.def $(HRTSP_VIEWS)/hrt_tracker.lef flow/lib/gds.py $(PLATFORM_TCL)
	$(call run_stage,gds,$(ECO2_DIR)/logs/6_gds.log,klayout -zz -r flow/lib/gds.py \
	  -rd def=$< -rd out=$@ -rd top=knifefish_hrt -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TOPSP_GDS_LEFS)" -rd cells="$(KNIFEFISH_GDS_CELLS)" \
	  -rd allow_empty='fake.*|hrt_tracker')

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_top.gds $(HRTSP_DIR)/6_final.gds
	$(call run_stage,gds_merge,$(ECO2_DIR)/logs/6_gds_merge.log, \
	  strm2gds --blend-mode=2 $(HRTSP_DIR)/6_final.gds+$< $@)

route-knifefish_hrt_eco2: $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/6_final.png
	@cat $(ECO2_DIR)/reports/eco.summary.rpt
	@cat $(ECO2_DIR)/reports/6_final.corners.rpt
	@head -n 10 $(ECO2_DIR)/reports/eco.paths.rpt

# equivalence of the ECO's final netlist with the patched RTL, the
# partitions as black boxes read from release 1.5's view
.PHONY: equivalence-knifefish_hrt_eco2
equivalence-knifefish_hrt_eco2: $(ECO2_DIR)/6_final.v $(ECO2_SYNTH)/synth.v
	$(call equivalence_top,$<,$(R16_TOP_SOURCES),$(ECO2_SYNTH)/stages,$(ECO2_DIR)/equivalence,scan_out,$(HRTSP_VIEWS)/hrt_tracker_SS.lib)

# sign-off, after release 1.5's, which it starts from
.PHONY: signoff-knifefish_hrt_eco2
signoff-knifefish_hrt_eco2: route-knifefish_hrt_eco2 synth-knifefish_hrt_eco2 signoff-knifefish_hrt_950_spares
	$(SIGNOFF) run signoff/knifefish_hrt_eco2.toml -j $(SIGNOFF_CORES) --record | tee $(BUILD)/signoff-knifefish_hrt_eco2.log

# own checks
# Flat timing over release 1.5's partition and the ECO's top at 1,052 ps and
# under the 850 MHz constraints, the netlist targets, the census with used
# spares counted as logic, the spare check with the used spares listed, the
# scan shift through every chain (the ECO adds no register, so release 1.5's
# chain reports hold), equivalence with the patched RTL, the floorplan check,
# the patched bench in four states and from random starts on the RTL and on
# the final netlists, the mutants of the change and release 1.5's reset
# mutants on the patched sources.
ECO2_CENSUS_LIMITS := $(TOPSP_CENSUS_LIMITS)
# release 1.6's bench runs beside release 1.5's
R16_RUNS := test=busy_stages test=busy_edges test=busy_resets test=busy_writes test=busy_drain
R16_SIM_RUNS = $(SIM_RUNS) $(R16_RUNS)
# Release 1.5's 40 s for its twelve runs, scaled to the seventeen
R16_SIM_BUDGET_S := 60
ECO2_USED_SPARES := 8
ECO2_850_DIR := $(ECO2_DIR)/at_850

.PHONY: census-knifefish_hrt_eco2 check-spares-knifefish_hrt_eco2 test-spare-check-used \
  scan-sim-knifefish_hrt_eco2 check-floorplan-knifefish_hrt_eco2 sim-1.6 sim-netlist-1.6 \
  busy-mutants-1.6 reset-mutants-1.6 timing-1.6-at-850 signoff-own-checks-1.6

census-knifefish_hrt_eco2: $(ECO2_DIR)/6_final.odb scripts/layout_census.tcl scripts/census_lib.tcl
	@mkdir -p $(ECO2_DIR)/reports
	CENSUS_DB=$< CENSUS_REPORT=$(ECO2_DIR)/reports/census.rpt CENSUS_LIMITS='$(ECO2_CENSUS_LIMITS)' \
	  $(call place_and_route,scripts/layout_census.tcl) > $(ECO2_DIR)/reports/census.log 2>&1 || \
	  { tail -n 5 $(ECO2_DIR)/reports/census.log; exit 1; }
	@grep "^census:\|spares in use" $(ECO2_DIR)/reports/census.log

check-spares-knifefish_hrt_eco2: $(ECO2_DIR)/6_final.def scripts/check_spares.py
	python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(TOPSP_LEFS)) $(SPARE_TARGETS) \
	  --used $(ECO2_USED_SPARES) --table $(ECO2_DIR)/reports/6_final.spares.csv

# The used-spare count must fail on release 1.5's top, where no spare is in
# use.
test-spare-check-used: $(TOPSP_DIR)/6_final.def scripts/check_spares.py
	@mkdir -p $(ECO2_DIR)/tests
	@if python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(TOPSP_LEFS)) $(SPARE_TARGETS) \
	    --used $(ECO2_USED_SPARES) > $(ECO2_DIR)/tests/no_spare_used.log; then \
	  echo "test-spare-check-used: release 1.5's top passed with $(ECO2_USED_SPARES) spares in use"; exit 1; fi
	@grep -q "0 spares are in use, not $(ECO2_USED_SPARES)" $(ECO2_DIR)/tests/no_spare_used.log || \
	  { cat $(ECO2_DIR)/tests/no_spare_used.log; echo "test-spare-check-used: failed for another reason"; exit 1; }
	@echo "test-spare-check-used: the check fails on a top with no spare in use"

scan-sim-knifefish_hrt_eco2: $(SCAN_CELL_MODELS) $(ECO2_DIR)/6_final.v $(SCAN_SPARES_PARTITION) $(SCAN_BENCH_WRITER)
	$(call scan_shift_final,knifefish_hrt_eco2,knifefish_hrt,$(SCAN_SPARES_PARTITION) $(ECO2_DIR)/6_final.v,$(ECO2_DIR)/6_final.v,$(SCAN_SPARES_TOP_CHAINS),$(SCAN_SPARES_TOP_OPTIONS))

# The placement is release 1.5's, so the final DEF is checked.
check-floorplan-knifefish_hrt_eco2: $(ECO2_DIR)/6_final.def
	python3 scripts/check_floorplan.py --def $< $(addprefix --lef ,$(TOPSP_LEFS)) \
	  $(subst $(KNIFEFISH_DIR)/settings.txt,$(TOPSP_DIR)/settings.txt,$(KNIFEFISH_TARGETS)) \
	  $(addprefix --unscanned ,$(TOPSP_UNSCANNED))

sim-1.6: $(R16_SRC)/applied
	$(MAKE) -C $(R16_SRC) -f $(CURDIR)/tools/sim.mk SIM_BUILD=$(CURDIR)/$(R16_DIR)/tb SIM_PERIOD_NS=1.052 \
	  SIM_RUNS='$(R16_SIM_RUNS)' sim-fourstate sim-random-start

sim-netlist-1.6: $(R16_SRC)/applied $(ECO2_DIR)/6_final.v
	$(MAKE) sim-netlist-random-start NETLIST_SIM_TOP=$(ECO2_DIR)/6_final.v NETLIST_SIM_SOURCES=$(R16_SRC) \
	  NETLIST_SIM_BUILD=$(R16_DIR)/netlist

busy-mutants-1.6: $(R16_SRC)/applied scripts/reset_mutants.py
	python3 scripts/reset_mutants.py --set busy --source $(R16_SRC) --work $(R16_DIR)/busy_mutants \
	  --runs '$(R16_SIM_RUNS)' --budget $(R16_SIM_BUDGET_S) --no-survey --jobs 3 --threads 4

reset-mutants-1.6: $(R16_SRC)/applied scripts/reset_mutants.py
	python3 scripts/reset_mutants.py --source $(R16_SRC) --work $(R16_DIR)/reset_mutants \
	  --runs '$(R16_SIM_RUNS)' --budget $(R16_SIM_BUDGET_S) --jobs 3 --threads 4

timing-1.6-at-850: $(ECO2_DIR)/6_final.odb $(HRTSP_DIR)/6_final.odb $(TOPSP_850_SDC) scripts/worst_paths.tcl scripts/worst_paths.py
	$(call speed_grade_paths,$(ECO2_DIR)/6_final.odb,$(ECO2_DIR)/6_final.spef,$(TOPSP_850_SDC),$(HRTSP_VIEWS)/hrt_tracker_SS.lib,$(ECO2_850_DIR)/knifefish_hrt,$(TOP950_PATH_GROUPS))
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(ECO2_DIR)/6_final.v FLAT_TOP_SPEF=$(ECO2_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(HRTSP_DIR)/6_final.v FLAT_PARTITION_SPEF=$(HRTSP_DIR)/6_final.spef \
	  FLAT_TOP_SDC=$(TOPSP_850_SDC) FLAT_DIR=$(ECO2_850_DIR)/flat

signoff-own-checks-1.6: route-knifefish_hrt_eco2 route-hrt_tracker_950_spares
	$(MAKE) flat-timing FLAT_TOP_NETLIST=$(ECO2_DIR)/6_final.v FLAT_TOP_SPEF=$(ECO2_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(HRTSP_DIR)/6_final.v FLAT_PARTITION_SPEF=$(HRTSP_DIR)/6_final.spef \
	  FLAT_TOP_SDC=$(TOPSP_SDC) FLAT_DIR=$(ECO2_DIR)/flat
	python3 scripts/check_netlist_targets.py $(HRTSP_DIR)/6_final.v $(ECO2_DIR)/6_final.v
	$(MAKE) census-knifefish_hrt_eco2 check-spares-knifefish_hrt_eco2 test-spare-check-used \
	  scan-sim-knifefish_hrt_eco2 equivalence-knifefish_hrt_eco2 check-floorplan-knifefish_hrt_eco2 \
	  sim-1.6 sim-netlist-1.6 timing-1.6-at-850 test-r16-patch pictures-1.6
	$(MAKE) busy-mutants-1.6
	$(MAKE) reset-mutants-1.6

# pictures: the routed top for the README, and the fix's area with the
# wires that the fix routed, M6 and up left out
ECO2_PICTURES := $(ECO2_DIR)/6_final_small.png $(ECO2_DIR)/6_final_area.png
$(ECO2_DIR)/6_final_small.png: export PICTURE_RESOLUTION := 0.565
$(ECO2_DIR)/6_final_small.png: export PICTURE_LEFS := $(HRTSP_VIEWS)/hrt_tracker.lef
$(ECO2_DIR)/6_final_small.png: $(ECO2_DIR)/6_final.def $(HRTSP_VIEWS)/hrt_tracker.lef flow/lib/picture.tcl
	$(call draw_layout,$<,$@)

$(ECO2_DIR)/6_final_area.png: $(ECO2_DIR)/6_final.def $(HRTSP_VIEWS)/hrt_tracker.lef $(ECO2_FLOW)/picture.tcl
	@mkdir -p -m 700 $(BUILD)/qt_runtime
	$(call run_stage,picture,$(ECO2_DIR)/6_final_area.picture.log,QT_QPA_PLATFORM=offscreen \
	  XDG_RUNTIME_DIR=$(abspath $(BUILD))/qt_runtime PICTURE_DEF=$< PICTURE_FILE=$@ \
	  PICTURE_LEFS=$(HRTSP_VIEWS)/hrt_tracker.lef PICTURE_AREA='225 30 285 80' PICTURE_RESOLUTION=0.08 \
	  PICTURE_NETS="$$(sed -n 's/^touched nets [0-9]*: //p' $(ECO2_DIR)/reports/eco.mapping.rpt)" \
	  $(OPENROAD) $(ECO2_FLOW)/picture.tcl)

.PHONY: pictures-1.6
pictures-1.6: $(ECO2_PICTURES)

# hand-off of release 1.6: the ECO's top with release 1.5's partition, the
# shift-mode views, the chain reports, the spare tables (the top's marks the
# used spares), and the top's abstract compared pin for pin with release
# 1.3's, into a folder of its own
.PHONY: handoff-1.6
$(ECO2_DIR)/reports/6_final.spares.csv: $(ECO2_DIR)/6_final.def scripts/check_spares.py
	rm -f $@
	python3 scripts/check_spares.py --def $< $(addprefix --lef ,$(TOPSP_LEFS)) $(SPARE_TARGETS) \
	  --used $(ECO2_USED_SPARES) --table $@ > $(@:.csv=.log) || { test -s $@ && grep "spare check FAILED" $(@:.csv=.log); }

handoff-1.6: $(HRTSP_DIR)/reports/6_final.spares.csv $(ECO2_DIR)/reports/6_final.spares.csv $(TOP950_DIR)/6_final.odb
	$(MAKE) handoff HANDOFF_PARTITION_DB=$(HRTSP_DIR)/6_final.odb HANDOFF_PARTITION_GDS=$(HRTSP_DIR)/6_final.gds \
	  HANDOFF_PARTITION_VIEWS=$(HRTSP_VIEWS) HANDOFF_PARTITION_SDC=$(HRT950_SDC) \
	  HANDOFF_PARTITION_CHAINS=$(HRTSP_DIR)/reports/3_place.scan_chains.rpt \
	  HANDOFF_TOP_DB=$(ECO2_DIR)/6_final.odb HANDOFF_TOP_GDS=$(ECO2_DIR)/6_final.gds HANDOFF_TOP_SDC=$(TOPSP_SDC) \
	  HANDOFF_SCAN_CHAINS=$(TOPSP_DIR)/reports/4_cts.scan_chains.rpt \
	  HANDOFF_SCAN_SIM='scan-sim-hrt_tracker_950_spares scan-sim-knifefish_hrt_eco2' \
	  HANDOFF_TOP_CHAIN_SCRIPT=$(TOP950_FLOW)/scan_order.tcl \
	  HANDOFF_PARTITION_SPARES=$(HRTSP_DIR)/reports/6_final.spares.csv \
	  HANDOFF_TOP_SPARES=$(ECO2_DIR)/reports/6_final.spares.csv \
	  HANDOFF_LEF_REFERENCE_DB=$(TOP950_DIR)/6_final.odb HANDOFF_DIR=$(BUILD)/handoff_1.6
