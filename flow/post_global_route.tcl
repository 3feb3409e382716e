# Repair on the global routes, then congestion and timing

# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), because it also pads ends that already
# meet the hold margin: on the tree of 4c8c5b8 it put in 3,892 hold buffers where 1,601 mend every end
# under the margin. Here hold repair takes HOLD_REPAIR_ARGS, as after the tree and in the ECO round.
# The stage's own metrics are taken before this repair, so the timing report below is the one to read.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] resize_count.tcl]
set before [dpp_masters]
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
set ::env(HOLD_SLACK_MARGIN) $::env(DPP_GLOBAL_ROUTE_HOLD_MARGIN)
dpp_resized global_route_design $before 0
set before [dpp_masters]
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
dpp_resized global_route_timing $before 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

set gcell_file $::env(REPORTS_DIR)/global_route_gcells.tsv
source [file join [file dirname [info script]] gcell_usage.tcl]

set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report

# Spares after global route and its repair
source [file join [file dirname [info script]] spare_check.tcl]
dpp_check_spares "global route"
