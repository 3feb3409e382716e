# Macro columns of dpp

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Columns in the middle of the core's height, their bottom on the M4 pitch so that the macro pins sit
# on tracks. Stacked macros stand ten M4 pitches apart: abutted, the lowest pin of the upper macro
# (rd_out[0], 48 nm above its edge) could not be reached without breaking spacing to the lower one's
# obstruction, and the router left ten markers there.
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set stack_gap [expr {10 * $m4_pitch}]
set core_height [expr {double([$core dy]) / $dbu}]
set column_height [expr {3 * double([[$db findMaster fakeram7_256x256] getHeight]) / $dbu + 2 * $stack_gap}]
set bottom [expr {round(($core_y + ($core_height - $column_height) / 2) / $m4_pitch) * $m4_pitch}]

# Sites along x, so that the cut rows line up with the placement grid
set site [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Macros of one master whose names contain a pattern, ordered by name
proc column_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Columns from the core's west edge: bank 0 with its pins facing west, bank 1 back to back with it
# and mirrored so that its pins face east, and the line buffers facing west.
set bank0_x [expr {round(($core_x + $::env(DPP_BANK0_X)) / $site) * $site}]
set bank0 [column_macros fakeram7_256x256 *bank0*]
set bank0_width [expr {double([[[lindex $bank0 0] getMaster] getWidth]) / $dbu}]
set columns [list \
    [list $bank0_x R0 $bank0] \
    [list [expr {$bank0_x + $bank0_width}] MY [column_macros fakeram7_256x256 *bank1*]] \
    [list [expr {round(($core_x + $::env(DPP_LINE_X)) / $site) * $site}] R0 [column_macros fakeram_256x128 *line*]]]

set placed 0
foreach column $columns {
    lassign $column x orient insts
    if {[llength $insts] != 3} {
        error "macros.tcl: expected 3 macros at x $x, found [llength $insts]"
    }
    set y $bottom
    foreach inst $insts {
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + $height + $stack_gap}]
        incr placed
    }
}

# Every macro of the block must be in a column.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macros.tcl: [$inst getName] is not in a column"
    }
}
puts "macros.tcl: placed $placed macros in three columns"
