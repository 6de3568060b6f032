# Tracker top, layout settings by stage

CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT ?= $(abspath $(CONFIG_DIR)/../..)

export DESIGN_NAME = cpr_top
export PLATFORM = asap7

# Sources and constraints
RTL_COMMON = $(PROJECT_ROOT)/rtl/common
RTL_TOP = $(PROJECT_ROOT)/rtl/top
export VERILOG_FILES = $(sort $(wildcard $(RTL_COMMON)/*_pkg.sv)) \
                       $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_COMMON)/*.sv $(RTL_TOP)/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cpr_top.sdc

# Partition abstract and the two memories. The memories have a typical view
# only, which serves both corners.
export PART_ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/cpr_part/abstract
TOP_MEMORIES = fakeram7_256x32 fakeram7_128x64
TOP_MEMORY_LIBS = $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(PART_ABSTRACT_DIR)/cpr_part.lef \
                         $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(PART_ABSTRACT_DIR)/cpr_part_SS.lib $(TOP_MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# Cells: slow corner, LVT with SLVT where timing needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Setup at SS and hold at SS and FF, each with its own partition view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_ABSTRACT_DIR)/cpr_part_SS.lib $(TOP_MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_ABSTRACT_DIR)/cpr_part_FF.lib $(TOP_MEMORY_LIBS)

# The platform assigns its own list over this one, so the build passes it on
# make's command line. DFFHQx4 has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis. The fences find their registers by module path, so the cells
# keep their module in their names.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/../synth/$(DESIGN_NAME).v
export SYNTH_HIERARCHICAL = 1

# Floorplan: the die follows from the partition's size, then the macros,
# fences, scan flops and the power grid
export PRE_FLOORPLAN_TCL = $(CONFIG_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(CONFIG_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(CONFIG_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins, by side after the first placement
export PRE_IO_PLACEMENT_TCL = $(CONFIG_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement. The top's own cells fill a small share of the die, and their
# density is set by the fences.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(CONFIG_DIR)/place_repair.tcl

# Reports: the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL = $(CONFIG_DIR)/layer_rc.tcl
