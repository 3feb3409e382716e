# Demand and capacity of each gcell on each signal layer, into $gcell_file. Blocked tracks, as under
# the macros and the grid, count as demand.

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
set map [open $gcell_file w]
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
