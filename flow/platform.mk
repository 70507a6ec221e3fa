# ASAP7 for make: the view lists come from flow/platform.tcl, so that make and
# the scripts read one definition.

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ifeq ($(wildcard $(PLATFORM_DIR)/config.mk),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts, with the asap7 platform)
endif

PLATFORM_TCL := flow/platform.tcl
platform_list = $(shell tclsh $(PLATFORM_TCL) $(1) $(2))

PLATFORM_TECH_LEF := $(call platform_list,tech_lef)
PLATFORM_CELL_LEFS := $(call platform_list,cell_lefs)
PLATFORM_MACRO_LEFS := $(call platform_list,macro_lefs)
PLATFORM_CELL_LIBS_SS := $(call platform_list,cell_libs,SS)
PLATFORM_MACRO_LIBS := $(call platform_list,macro_libs)

ifeq ($(PLATFORM_CELL_LIBS_SS),)
$(error $(PLATFORM_TCL) gave no Liberty files)
endif
