# Layout settings that dpp and dpp1088 share, included by each design's config.mk after its own

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
ASAP7 = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export NUM_CORES = 8

# Libraries
# LVT comes first, so the taps, tie cells and hold buffers of the flow are LVT. The fakeram views
# are typical only and serve both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach macro,$(DPP_MACROS),$(ASAP7)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DPP_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells barred from repair. The platform sets this list after reading this file, hence the override.
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops and clock gates are never made by repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# Floorplan
# outline.py derives the die and the core from the standard-cell area. The cells and the macros of the
# column description, sized from their LEFs, fill DPP_UTILIZATION of a core DPP_ASPECT times as tall as
# wide in whole sites and rows. macros.tcl then places the columns, whose logic strips scale with the
# core's width.
DPP_OUTLINE := $(shell python3 $(FLOW_DIR)/outline.py --columns $(DPP_COLUMNS) --lef-dir $(ASAP7)/lef \
	--cell-area $(DPP_CELL_AREA) --tap-share $(DPP_TAP_SHARE) --utilization $(DPP_UTILIZATION) \
	--aspect $(DPP_ASPECT) --ring $(DPP_PIN_RING))
ifneq ($(.SHELLSTATUS),0)
$(error outline.py could not derive the outline)
endif
export DIE_AREA = $(wordlist 1,4,$(DPP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(DPP_OUTLINE))
export DPP_COLUMNS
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
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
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
export POST_FILLCELL_TCL = $(FLOW_DIR)/post_fillcell.tcl
# Hold at global route is repaired to the uncertainty alone, with no margin on top. The estimate there reads
# hold a few ps under the extraction (macro inputs about 10 ps), and the ECO round adds the margin on the
# extracted wires.
export DPP_GLOBAL_ROUTE_HOLD_MARGIN = 0

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final_report.tcl
