# Congestion and timing on the global routes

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
