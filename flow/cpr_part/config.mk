# Carrier partition, layout settings by stage

CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT ?= $(abspath $(CONFIG_DIR)/../..)

export DESIGN_NAME = cpr_part
export PLATFORM = asap7

# Sources and constraints
RTL_COMMON = $(PROJECT_ROOT)/rtl/common
RTL_PART = $(PROJECT_ROOT)/rtl/part
export VERILOG_FILES = $(sort $(wildcard $(RTL_COMMON)/*_pkg.sv)) \
                       $(sort $(wildcard $(RTL_PART)/*_pkg.sv)) \
                       $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_COMMON)/*.sv $(RTL_PART)/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cpr_part.sdc

# Register files
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Cells: slow corner, LVT with SLVT where timing needs it
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Setup at SS, hold at SS and FF. The register files have one view, which
# the constraints derate by 10% at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list over this one, so the build passes it on
# make's command line. DFFHQx4 has no scan twin. The kit's small inverting
# gates (xp) are allowed, since without them every AOI, OAI, NAND and NOR is
# built of x1 cells or larger and the partition starts near 54.6% instead of
# 50.3%. The hold buffers (HB) stay out, because a chain of HB1xp67 that hold
# repair built missed the slew limit.
export DONT_USE_CELLS = *x1p*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis
export SYNTH_NETLIST_FILES = $(WORK_HOME)/../synth/$(DESIGN_NAME).v

# Floorplan
#
# Synthesis at eight test phases gives 3,673 um2 of cells with 3,605 flops.
# The swap to scan flops adds 0.073 um2 a flop (263 um2), and the five
# register files take 643 um2 of the core, 4,579 um2 in all. At 52% that asks
# for 8,805 um2, so the core is 93.96 um square (1,740 sites by 348 rows,
# 8,829 um2, 51.9% before the taps), with four rows of margin to the die. The
# east edge holds three 16.8 um history files, 51.9 um with their gaps, which
# fit the south two thirds (62.6 um).
export DIE_AREA = 0 0 96.12 96.12
export CORE_AREA = 1.08 1.08 95.04 95.04
export POST_FLOORPLAN_TCL = $(CONFIG_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CONFIG_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CONFIG_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Wire parasitics of every stage's estimates, fitted to sign-off's
# extraction of the routed levels (run record *Flow parasitics against
# sign-off's extraction*)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/parasitics.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells, placed after global placement on a grid that puts every
# free site within 20 um of a group (the Spare cells section of the
# specification gives the make-up). One allowance of 1 um covers the
# legalization of the group's cells.
export SPARE_REACH_UM = 20
export SPARE_ALLOWANCE_UM = 1
export SPARE_HALO_UM = 2
export SPARE_CLOCK_PORT = clk
export SPARE_GROUP_CELLS = nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 2 \
                           inv INVx2_ASAP7_75t_L 2 buf BUFx2_ASAP7_75t_L 1 \
                           aoi22 AOI22x1_ASAP7_75t_L 1 oai22 OAI22x1_ASAP7_75t_L 1 \
                           xor2 XOR2x1_ASAP7_75t_L 1 flop SDFHx1_ASAP7_75t_L 2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L

# Scan: eight chains of near-equal length, stitched by location once the
# cells have their first places
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/global_place_finish.tcl
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree
#
# The tree starts at the clk pin in the middle of the north edge and is
# built of LVT buffers, with its wires estimated on M5. Its skew is held to
# 30 ps, which keeps the port registers within 15 ps of the mean arrival
# that the port budgets count from. The register files are hung on the
# register tree after it is built. Timing is repaired once the constraints
# have been read again against the built tree, with 10 ps of hold margin
# for the flat timing of the top.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/clock_tree_start.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/clock_tree_finish.tcl
export CTS_SDC_FILE = $(SDC_FILE)
export CTS_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_SKEW_LIMIT = 30
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# Routing on M2 to M6 over the cells' M1 pins. ASAP7 has no antenna rules,
# so antenna repair finds nothing to do, and the check still runs.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_report.tcl

# Finishing. The flow's own drop analysis is skipped, since sign-off feeds
# the grid at the supply pins and judges the drop itself.
export SKIP_REPORT_METRICS = 1
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
