# Trial global route of the placed design, with a map of its congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/trial_route_congestion.rpt \
    -guide_file $::env(RESULTS_DIR)/trial_route.guide

# Demand and capacity of each gcell on each signal layer
set gcell_file $::env(REPORTS_DIR)/trial_route_gcells.tsv
source [file join [file dirname [info script]] gcell_usage.tcl]

# Timing on the global routes at the slow corner
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/trial_route_timing.rpt
report_tns -max -digits 1 >> $::env(REPORTS_DIR)/trial_route_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $::env(REPORTS_DIR)/trial_route_timing.rpt

write_db $::env(RESULTS_DIR)/trial_route.odb
write_def $::env(RESULTS_DIR)/trial_route.def
