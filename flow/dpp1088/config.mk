# Layout settings for dpp1088 on ASAP7, read by the flow's make

SETTINGS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = dpp1088
export DESIGN_NICKNAME = dpp1088
DPP_COLUMNS = $(SETTINGS_DIR)/columns.json
DPP_MACROS = fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram7_128x64

# Synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/dpp1088/synth/dpp1088.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dpp1088.sdc

# Outline
# Standard cells of the final layout besides taps, with the tree, the hold and repair buffers and the
# spares: 11,412 um2 in the first full pass of the flow on a core of 216.11 x 345.87 um, and the same to
# within 1 um2 on the core that this figure gives
DPP_CELL_AREA = 11412
DPP_TAP_SHARE = 0.0039
DPP_UTILIZATION = 0.56
# Height over width at the low end of 1.6 to 1.7. The bank columns are 337.4 um tall and leave 5.4 um above
# and below at 1.6, where neither route was congested. What needs room is width: the tails and their
# faces stand in the strips beside the banks, and at 1.7 the strips lose 6.5 um, tail 0 comes within
# 4.7 um of the west edge and the tile port's control paths around it missed by 49 ps at placement.
DPP_ASPECT = 1.6
DPP_PIN_RING = 1.08

# Placement
export PLACE_DENSITY = 0.60
export DPP_SPARE_ISLANDS = 64

include $(SETTINGS_DIR)/../common.mk
