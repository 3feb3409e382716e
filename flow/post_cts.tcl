# After the tree, the port budgets count from the clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(DPP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
