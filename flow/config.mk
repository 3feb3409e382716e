# Layout settings for dpp on ASAP7, read by the flow's make

SETTINGS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = dpp
export DESIGN_NICKNAME = dpp
DPP_COLUMNS = $(SETTINGS_DIR)/dpp/columns.json
DPP_MACROS = fakeram7_256x256 fakeram_256x128

# Synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/dpp.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dpp.sdc

# Outline
# Cell area of a sizing layout of release 2.0's RTL (dac2360), taken through the ECO round on the core of the
# first full pass, with the clock tree and the hold and repair buffers, without taps, fill and decap
DPP_CELL_AREA = 10929.6
# Taps are counted as a share of the core, because their number follows the rows and not the logic.
DPP_TAP_SHARE = 0.0039
DPP_UTILIZATION = 0.56
DPP_ASPECT = 1.6
DPP_PIN_RING = 1.08

# Placement
export PLACE_DENSITY = 0.60
# Spare islands made after global placement (spares.tcl): about 1.5% of the placed cells
export DPP_SPARE_ISLANDS = 64

include $(SETTINGS_DIR)/common.mk
