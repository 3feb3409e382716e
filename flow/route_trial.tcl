# Detailed-route trial: the router on the global route of the layout, as the flow runs it, with the
# violations written after every pass into a folder of the trial's own

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set trial $::env(TRIAL_DIR)
file mkdir $trial
detailed_route -output_drc $trial/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 64 -verbose 1
write_def $trial/route_trial.def
