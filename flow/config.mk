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
# A column of three 84 um macros with 19 um above and below sets the core height, 1074 rows of
# 0.27 um (289.98 um). The width is 3370 sites of 0.054 um (181.98 um), so height over width is 1.59.
# Macros and cells fill 56% of this core with 8,580 um2 of cells, taps and buffers in the final
# layout. The die leaves 1.08 um round the core for the pins.
export DIE_AREA = 0 0 184.14 292.14
export CORE_AREA = 1.08 1.08 183.06 291.06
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Clock tree: ports are timed against the built tree, so the constraints are read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export DPP_SDC = $(SDC_FILE)

# Routing: signals on M2 to M7, M8 and M9 for the grid only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
