# The floorplan step repairs timing before any step has barred the cells of DONT_USE_CELLS.
set_dont_use $::env(DONT_USE_CELLS)
