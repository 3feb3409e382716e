# Spare islands after global placement, ahead of the scan chains
#
# Gates and ties are dont_touch. The flops are not, because the tree builder rejects a dont_touch sink, and
# their SE is joined only after the placement's repair (post_resize.tcl). spare_check.tcl reads the list of
# islands that this stage writes to RESULTS_DIR.

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_target [expr {[info exists ::env(DPP_SPARE_ISLANDS)] ? $::env(DPP_SPARE_ISLANDS) : 64}]
set spare_vt R
source [file join [file dirname [info script]] spare_check.tcl]
set spare_kinds [dpp_spare_kinds]
# Cells of the two rows of an island, west to east
set spare_rows {
    {flop nand2_0 nand2_1 nor2_0 nor2_1 tiehi}
    {aoi22 oai22 xor2 inv_0 inv_1 buf and2 or2 tielo}
}

# Units by register prefix, and their island density
set spare_units [dpp_column units]

# Register and cell counts in 2 um bins, summed from the core's corner
set bin [expr {2 * $dbu}]
set bins_x [expr {[$core dx] / $bin + 1}]
set bins_y [expr {[$core dy] / $bin + 1}]
# Hooks are sourced inside a procedure, so what the procedures below share is global.
set ::spare_core $core
set ::spare_bin $bin
set ::spare_bins_x $bins_x
set ::spare_bins_y $bins_y
set unit_names [concat [lmap {unit prefix kind} $spare_units { set unit }] *]
foreach layer $unit_names {
    for {set i 0} {$i <= $bins_x} {incr i} {
        for {set j 0} {$j <= $bins_y} {incr j} {
            set ::spare_sum($layer,$i,$j) 0
        }
    }
}
set cell_count 0
set seen [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    set i [expr {min($bins_x - 1, max(0, ($x - [$core xMin]) / $bin)) + 1}]
    set j [expr {min($bins_y - 1, max(0, ($y - [$core yMin]) / $bin)) + 1}]
    incr ::spare_sum(*,$i,$j)
    incr cell_count
    if {![$master isSequential]} {
        continue
    }
    set name [$inst getName]
    foreach {unit prefix kind} $spare_units {
        if {[string match "${prefix}.*" $name]} {
            incr ::spare_sum($unit,$i,$j)
            dict lappend seen $unit [list $x $y]
            break
        }
    }
}
foreach {unit prefix kind} $spare_units {
    if {![dict exists $seen $unit]} {
        error "spares.tcl: no registers of $unit ($prefix) in the placement"
    }
}
foreach layer $unit_names {
    for {set i 1} {$i <= $bins_x} {incr i} {
        for {set j 1} {$j <= $bins_y} {incr j} {
            set ::spare_sum($layer,$i,$j) [expr {$::spare_sum($layer,$i,$j) + $::spare_sum($layer,[expr {$i - 1}],$j) \
                + $::spare_sum($layer,$i,[expr {$j - 1}]) - $::spare_sum($layer,[expr {$i - 1}],[expr {$j - 1}])}]
        }
    }
}

# Count of a layer (a unit's registers, or * for all cells) in the square of half-side half around x y
proc spare_count {layer x y half} {
    set core $::spare_core
    set bin $::spare_bin
    set bins_x $::spare_bins_x
    set bins_y $::spare_bins_y
    set i0 [expr {max(0, min($bins_x, ($x - $half - [$core xMin]) / $bin))}]
    set i1 [expr {max(0, min($bins_x, ($x + $half - [$core xMin]) / $bin + 1))}]
    set j0 [expr {max(0, min($bins_y, ($y - $half - [$core yMin]) / $bin))}]
    set j1 [expr {max(0, min($bins_y, ($y + $half - [$core yMin]) / $bin + 1))}]
    expr {$::spare_sum($layer,$i1,$j1) - $::spare_sum($layer,$i0,$j1) - $::spare_sum($layer,$i1,$j0) + $::spare_sum($layer,$i0,$j0)}
}

# Keep-outs: each macro column over the core's height and 4 um to each side (the macro, its halo and the
# channels above and below it), and a band of 12 um in front of each pin face (the west edge in R0, the
# east edge in MY). A short column, such as a bank's tail, keeps out its own height and 4 um round it,
# since logic fills the core above and below it.
set face_band [expr {round(12.0 * $dbu)}]
set side [expr {round(4.0 * $dbu)}]
set column_heights [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr column_heights [[$inst getBBox] xMin] [[$inst getBBox] getDY]
    }
}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {2 * [dict get $column_heights [$box xMin]] > [$core dy]} {
        lappend keepouts [list [expr {[$box xMin] - $side}] [$core yMin] [expr {[$box xMax] + $side}] [$core yMax]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $side}] \
            [expr {[$box xMax] + $side}] [expr {[$box yMax] + $side}]]
    }
    if {[$inst getOrient] in {MY R180}} {
        lappend keepouts [list [$box xMax] [$box yMin] [expr {[$box xMax] + $face_band}] [$box yMax]]
    } else {
        lappend keepouts [list [expr {[$box xMin] - $face_band}] [$box yMin] [$box xMin] [$box yMax]]
    }
}

proc spare_kept_out {x y keepouts} {
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The unit with the most registers in the square around a point, empty if it holds none
proc spare_owner {x y half spare_units} {
    set best {}
    set best_count 0
    foreach {unit prefix kind} $spare_units {
        set count [spare_count $unit $x $y $half]
        if {$count > $best_count} {
            set best $unit
            set best_count $count
        }
    }
    return $best
}

# Island points for one pitch: a list of {unit x y}
proc spare_points {pitch keepouts registers spare_units} {
    set core $::spare_core
    set kinds [dict create]
    foreach {unit prefix kind} $spare_units {
        dict set kinds $unit $kind
    }
    set half [expr {$pitch / 2}]
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $rows}]
    set xs {}
    for {set i 0} {$i < $columns} {incr i} {
        lappend xs [expr {round([$core xMin] + ($i + 0.5) * $step_x)}]
    }
    # A strip between full-height keep-outs that no grid column falls in, such as a narrow one beside the
    # east edge, gets a column of its own at its middle, so that its logic is not left without islands.
    set tall {}
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$y0 <= [$core yMin] && $y1 >= [$core yMax]} {
            lappend tall [list $x0 $x1]
        }
    }
    set edge [$core xMin]
    foreach box [concat [lsort -integer -index 0 $tall] [list [list [$core xMax] [$core xMax]]]] {
        lassign $box x0 x1
        set covered 0
        foreach x $xs {
            if {$x > $edge && $x < $x0} {
                set covered 1
            }
        }
        if {!$covered && $x0 - $edge > 2 * $::spare_island_width} {
            lappend xs [expr {($edge + $x0) / 2}]
        }
        set edge [expr {max($edge, $x1)}]
    }
    set points {}
    set candidates {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set x [lindex $xs $i]
            set y [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
            if {[spare_kept_out $x $y $keepouts] || [spare_count * $x $y $half] == 0} {
                continue
            }
            set unit [spare_owner $x $y $half $spare_units]
            if {$unit eq {}} {
                continue
            }
            lappend candidates [list $unit $x $y]
            if {[dict get $kinds $unit] ne "array" || ($i + $j) % 2 == 0} {
                lappend points [list $unit $x $y]
            }
        }
    }
    # A unit without an island gets one at the free candidate nearest its registers' centre
    dict for {unit places} $registers {
        if {[llength [lsearch -all -index 0 $points $unit]]} {
            continue
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
        set best {}
        set best_distance {}
        foreach candidate $candidates {
            lassign $candidate owner x y
            if {[llength [lsearch -all -index 1 [lsearch -all -inline -index 2 $points $y] $x]]} {
                continue
            }
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq {} || $distance < $best_distance} {
                set best [list $unit $x $y]
                set best_distance $distance
            }
        }
        if {$best eq {}} {
            error "spares.tcl: no place for an island of $unit"
        }
        lappend points $best
    }
    return $points
}

# Width of an island's wider row
set base_of [dict create]
foreach {role base pins} $spare_kinds {
    dict set base_of $role $base
}
set ::spare_island_width 0
foreach row $spare_rows {
    set width 0
    foreach role $row {
        incr width [[$db findMaster [dict get $base_of $role]_ASAP7_75t_$spare_vt] getWidth]
    }
    set ::spare_island_width [expr {max($::spare_island_width, $width)}]
}

# The pitch whose count comes nearest the target, from 16 to 32 um in steps of 0.5 um
set best_points {}
set best_pitch 0
for {set step 0} {$step <= 32} {incr step} {
    set pitch [expr {round((16.0 + 0.5 * $step) * $dbu)}]
    set points [spare_points $pitch $keepouts $seen $spare_units]
    if {$best_points eq {} || abs([llength $points] - $spare_target) < abs([llength $best_points] - $spare_target)} {
        set best_points $points
        set best_pitch $pitch
    }
}

# The flops take clk before the tree. Their SE stays open until the placement's repair has built the scan
# enable's tree (post_resize.tcl): on the one scan_en net of this stage, that repair strung the spares'
# enables on a chain of buffers across the die, 350 ps late.
set clock_net [[$block findBTerm clk] getNet]

# Rows by their y, for the orientation
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set list_file [open $::env(RESULTS_DIR)/spares.tsv w]
puts $list_file "island\tunit\tx_um\ty_um"
set counters [dict create]
set islands 0
foreach point [lsort -index 2 -integer [lsort -index 1 -integer $best_points]] {
    lassign $point unit x y
    dict incr counters $unit
    set index [expr {[dict get $counters $unit] - 1}]
    set island spare_${unit}_$index
    set hi [odb::dbNet_create $block ${island}_hi]
    set lo [odb::dbNet_create $block ${island}_lo]
    set nets [dict create hi $hi lo $lo]
    set cell_of [dict create]
    foreach {role base pins} $spare_kinds {
        set master [$db findMaster ${base}_ASAP7_75t_$spare_vt]
        if {$master eq "NULL"} {
            error "spares.tcl: no master ${base}_ASAP7_75t_$spare_vt"
        }
        set inst [odb::dbInst_create $block $master ${island}_$role]
        foreach {pin level} $pins {
            [$inst findITerm $pin] connect [dict get $nets $level]
        }
        dict set cell_of $role $inst
    }
    [[dict get $cell_of tiehi] findITerm H] connect $hi
    [[dict get $cell_of tielo] findITerm L] connect $lo
    set flop [dict get $cell_of flop]
    [$flop findITerm CLK] connect $clock_net

    # Two rows, centred on the point
    set base_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
    foreach row $spare_rows offset {0 1} {
        set row_y [expr {min($base_y + $offset * $row_height, [$core yMax] - $row_height)}]
        set width 0
        foreach role $row {
            incr width [[[dict get $cell_of $role] getMaster] getWidth]
        }
        set row_x [expr {$x - $width / 2}]
        set row_x [expr {[$core xMin] + ($row_x - [$core xMin]) / $site_width * $site_width}]
        foreach role $row {
            set inst [dict get $cell_of $role]
            $inst setOrient [dict get $row_orient $row_y]
            $inst setLocation $row_x $row_y
            $inst setPlacementStatus PLACED
            incr row_x [[$inst getMaster] getWidth]
        }
    }
    dict for {role inst} $cell_of {
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    $hi setDoNotTouch 1
    $lo setDoNotTouch 1
    puts $list_file [format "%s\t%s\t%.3f\t%.3f" $island $unit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr islands
}
close $list_file
global_connect

puts [format "spares.tcl: %d islands of %d cells at a pitch of %.1f um, beside %d placed cells" \
    $islands [expr {[llength $spare_kinds] / 3}] [expr {double($best_pitch) / $dbu}] $cell_count]
dict for {unit count} $counters {
    puts "spares.tcl: $unit $count"
}
