# Final slacks on the parasitics as the sign-off run extracts them, read for each corner. OpenRCX runs on
# the final DEF in a session of its own, and its SPEF replaces the layout tool's own, so the hand-off views
# and the copies under build/flow/final are made from it too.
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_final.spef
exec openroad -no_splash -exit [file join [file dirname [info script]] extract_rcx.tcl] \
    > $::env(LOG_DIR)/6_extract_rcx.log 2>@1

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

# Spares in the final database
source [file join [file dirname [info script]] spare_check.tcl]
dpp_check_spares "final"
