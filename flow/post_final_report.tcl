# Final slacks on extracted parasitics, read for each corner

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end >> $report
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "post_final_report.tcl: slacks in $report"
