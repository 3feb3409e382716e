# Failing setup paths at the slow corner, one line for each endpoint's worst path

# Functional mode, so that scan_en and scan_mode are held at 0 as the sign-off run holds them. The flow's
# own mode leaves them free, and its paths from scan_mode through the reset bypass exist in no mode.
source $::env(SCRIPTS_DIR)/load.tcl
set ::SIGNOFF_MODE func
file copy -force $::env(DPP_SDC) $::env(RESULTS_DIR)/path_classes.sdc
load_design $::env(PATH_LAYOUT) path_classes.sdc
if {[info exists ::env(PATH_PARASITICS)] && $::env(PATH_PARASITICS) eq "global_route"} {
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    pin_access
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}

set limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 20000}]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
if {![llength $ends]} {
    puts "path_classes.tcl: no failing endpoint"
}

# Depth counts the cells between the launching register and the endpoint.
set table [open $::env(PATH_TABLE) w]
puts $table "slack_ps\tdepth\tstart\tend"
foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $cell} {
            lappend cells $cell
        }
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set depth [expr {max([llength $cells] - 2, 0)}]
    puts $table [format "%.1f\t%d\t%s\t%s" [get_property $end slack] $depth $start $finish]
}
close $table
puts "path_classes.tcl: [llength $ends] failing endpoints, parasitics from $parasitics"
