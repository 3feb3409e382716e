# Taps and end caps, with rows cut 2 um clear of the macros

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Every row piece keeps a tap within 30 um of each of its sites, the short ones beside the macros too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set rows 0
set bare {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs {}
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend xs $x
            }
        }
    }
    set xs [lsort -integer $xs]
    incr rows
    if {![llength $xs]} {
        lappend bare "[$row getName] (no tap)"
        continue
    }
    set gaps [list [expr {[lindex $xs 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $xs end]}]]
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        lappend gaps [expr {($right - $left) / 2}]
    }
    set worst [tcl::mathfunc::max {*}$gaps]
    if {$worst > $reach} {
        lappend bare [format "%s (%.1f um from a tap)" [$row getName] [expr {double($worst) / $dbu}]]
    }
}
puts "tapcell.tcl: [dict size $taps] tapped row heights, [llength $bare] of $rows rows beyond 30 um"
foreach row $bare {
    puts "tapcell.tcl: $row"
}
if {[llength $bare]} {
    error "tapcell.tcl: [llength $bare] rows have cells beyond the reach of a tap"
}
