# Trial global route of the placed design, with a map of its congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/trial_route_congestion.rpt \
    -guide_file $::env(RESULTS_DIR)/trial_route.guide

# Demand and capacity of each gcell on each signal layer. Blocked tracks, as under the macros and the
# grid, count as demand.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        lappend layers $layer
    }
}
set map [open $::env(REPORTS_DIR)/trial_route_gcells.tsv w]
set header {x_um y_um w_um h_um}
foreach layer $layers {
    lappend header "[$layer getName]_[string tolower [string index [$layer getDirection] 0]]_usage" \
        "[$layer getName]_[string tolower [string index [$layer getDirection] 0]]_capacity"
}
puts $map [join $header "\t"]
set dbu [$block getDbUnitsPerMicron]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set row [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
        foreach layer $layers {
            lappend row [$grid getUsage $layer $i $j] [$grid getCapacity $layer $i $j]
        }
        puts $map [join $row "\t"]
    }
}
close $map

# Timing on the global routes at the slow corner
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/trial_route_timing.rpt
report_tns -max -digits 1 >> $::env(REPORTS_DIR)/trial_route_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $::env(REPORTS_DIR)/trial_route_timing.rpt

write_db $::env(RESULTS_DIR)/trial_route.odb
write_def $::env(RESULTS_DIR)/trial_route.def
