# Command lines of the team's tools: gatesyn (synthesis), laypnr (layout) and
# eqcheck (equivalence). Other makefiles use only the variables and calls here.

# Runs repeat exactly only at a fixed thread count.
TOOL_THREADS := 4

# synthesis
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES); SYNTH_BOX_LIBS in the
# environment adds the Liberty views of black boxes.
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SOURCES='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# layout
# $(call place_and_route,SCRIPT)
PNR := laypnr -threads $(TOOL_THREADS) -no_init -no_splash -exit
PNR_HOOKS := tools/hooks/layout.tcl
place_and_route = LAYOUT_HOOKS=$(PNR_HOOKS) $(PNR) $(1)

# The clock tree builder spends skew on timing unless it is bounded.
PNR_CLOCK_TREE_OPTIONS := -max_skew 25

# Hold repair of the second implementation of the top mends the ends that
# miss the margin and pads none that meet it: by default laypnr keeps slack
# in hand at every end, which put 1,029 hold buffers into a routed top whose
# worst hold slack was already +0.5 ps.
PNR_HOLD_REPAIR_OPTIONS := -hold_missed_only

# equivalence
# The reference is the RTL as gatesyn reads it, without the outputs that the
# layout rewires (the scan chains), which come off the netlist's copy too.
# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/. Only exit 0 passes.
# $(call equivalence,TOP,NETLIST,SOURCES,STAGES_DIR,WORK_DIR,REMOVED_PORTS)
LEC := eqcheck
LEC_JOB := tools/eqcheck/block.yaml.in
LEC_WALL_SECONDS := 1800
lec_empty :=
lec_space := $(lec_empty) $(lec_empty)
lec_comma := ,
lec_libs = $(PLATFORM_CELL_LIBS_SS) $(PLATFORM_MACRO_LIBS)
lec_lib_list = $(subst $(lec_space),$(lec_comma)$(lec_space),$(foreach lib,$(lec_libs),'$(lib)'))
define equivalence
@echo "equivalence of $(1): running" && work=$$(realpath -m $(5)) && rm -rf $$work && mkdir -p $$work/in && \
$(SYNTH) ref --top $(1) $(addprefix --lib ,$(lec_libs)) $(addprefix --remove-port ,$(6)) \
  --threads $(TOOL_THREADS) -o $$work/in/reference.v $(3) > $$work/reference.log 2>&1 && \
python3 tools/eqcheck/drop_outputs.py $(2) $$work/in/netlist.v $(6) && \
cp -r $(4) $$work/in/stages && \
sed -e "s|@TOP@|$(1)|g" -e "s|@LIBS@|$(lec_lib_list)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
  -e "s|@WALL@|$(LEC_WALL_SECONDS)|" $(LEC_JOB) > $$work/job.yaml && \
cd $$work && { $(LEC) --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }; } && \
grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' run.log
endef

# equivalence of the top level, whose partitions stay black boxes read from
# their Liberty view, with both clocks
# $(call equivalence_top,NETLIST,SOURCES,STAGES_DIR,WORK_DIR,REMOVED_PORTS,BOX_LIB)
LEC_TOP_JOB := tools/eqcheck/top.yaml.in
lec_top_lib_list = $(subst $(lec_space),$(lec_comma)$(lec_space),$(foreach lib,$(lec_libs) $(1),'$(lib)'))
define equivalence_top
@echo "equivalence of knifefish_hrt: running" && work=$$(realpath -m $(4)) && rm -rf $$work && mkdir -p $$work/in && \
$(SYNTH) ref --top knifefish_hrt $(addprefix --lib ,$(lec_libs) $(6)) --blackbox hrt_tracker \
  $(addprefix --remove-port ,$(5)) --threads $(TOOL_THREADS) -o $$work/in/reference.v $(2) > $$work/reference.log 2>&1 && \
python3 tools/eqcheck/drop_outputs.py $(1) $$work/in/netlist.v $(5) && \
cp -r $(3) $$work/in/stages && \
sed -e "s|@LIBS@|$(call lec_top_lib_list,$(abspath $(6)))|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
  -e "s|@WALL@|$(LEC_WALL_SECONDS)|" $(LEC_TOP_JOB) > $$work/job.yaml && \
cd $$work && { $(LEC) --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }; } && \
grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' run.log
endef
