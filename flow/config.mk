# Layout settings for dpp on ASAP7, read by the flow's make

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
ASAP7 = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = dpp
export DESIGN_NICKNAME = dpp
export PLATFORM = asap7
export NUM_CORES = 8

# Libraries
# LVT comes first, so the taps, tie cells and hold buffers of the flow are LVT. The fakeram views
# are typical only and serve both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram7_256x256.lef $(ASAP7)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram7_256x256.lib $(ASAP7)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells barred from repair. The platform sets this list after reading this file, hence the override.
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops and clock gates are never made by repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# Synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/dpp.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dpp.sdc

# Floorplan
# The core is sized from a trial layout of the final RTL (5cfc453) with this flow (70eb62c), taken through the
# ECO round on a 187.11 x 299.43 um core. Its standard cells (clock tree, hold and repair buffers included,
# taps, fill and decap left out) took 9,929.6 um2 and the macros 20,971.4 um2, 30,901.0 um2 together, and the
# taps 0.39% of the core. For all of them to fill 56%, the core needs 30,901.0 / (0.56 - 0.0039) = 55,570 um2,
# which at height over width 1.6 is 186.4 x 298.2 um. That is 3451 sites of 0.054 um (186.35 um) by 1104 rows
# of 0.27 um (298.08 um), height over width 1.600. The die adds 1.08 um round the core for the pins, so it is
# 188.51 x 300.24 um, 56,599 um2, inside the 57,300 um2 goal of the limits.
export DIE_AREA = 0 0 188.514 300.24
export CORE_AREA = 1.08 1.08 187.434 299.16
# Macro columns from the core's west edge. The logic strips of the first 182 um core (36, 45.5 and 17.3 um)
# scale with the logic's share of the width, (186.35 - 83.22) / (181.98 - 83.22) = 1.044, and the columns
# (two of 33.25 um for the banks, 16.68 um for the line buffers) stand in the middle of the height with
# 22.5 um above and below.
export DPP_BANK0_X = 37.59
export DPP_LINE_X = 151.61
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Clock tree
# One tree of LVT buffers with its skew held to 40 ps, so that the macros, clocked about 25 ps ahead of
# the flops, stay inside the 80 ps window. The tree builder sizes each buffer by its load from BUFx4 to
# BUFx12. With BUFx12 alone, the tree drew a fifth more power for the same skew and latency.
# Ports are timed against the built tree, so the constraints are read again after it, before setup and
# hold repair at both corners.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export DPP_CLOCK_SKEW = 40
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export DPP_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5

# Routing: signals on M2 to M7, M8 and M9 for the grid only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# Repair at global route runs in the hook, so that its hold repair takes HOLD_REPAIR_ARGS.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Hold at global route is repaired to the uncertainty alone, with no margin on top. The estimate there reads
# hold a few ps under the extraction (macro inputs about 10 ps), and the ECO round adds the margin on the
# extracted wires.
export DPP_GLOBAL_ROUTE_HOLD_MARGIN = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final_report.tcl
