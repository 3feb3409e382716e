# Placement guides for the words that cross the bank columns

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Extent of the two banks, from the description's bank columns, so that the tails do not count
set bank_macros [dpp_column bank_macros]
set west [$core xMax]
set east [$core xMin]
set bottom [$core yMax]
set top [$core yMin]
set found 0
foreach inst [$block getInsts] {
    if {[dpp_plain_name $inst] in $bank_macros} {
        incr found
        set box [$inst getBBox]
        set west [expr {min($west, [$box xMin])}]
        set east [expr {max($east, [$box xMax])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
    }
}
if {$found != [llength $bank_macros]} {
    error "pre_global_place.tcl: $found of the [llength $bank_macros] bank macros found"
}

# Halo, from where the rows beside bank 0 are cut
set halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMax] < $west && [$box xMax] > $west - 10 * $dbu} {
        set halo [expr {max($halo, $west - [$box xMax])}]
    }
}
puts [format "pre_global_place.tcl: banks from x %.3f to %.3f and y %.3f to %.3f, halo %.3f um" \
    [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($top) / $dbu}] [expr {double($halo) / $dbu}]]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows [dict create]
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
}

# Bank registers in columns
# The words that cross the banks are bank 1's write data and bank 0's read word, which meets bank 1's
# read word at the serializers east of bank 1. Left to the placer, these registers clump in the middle
# of their strips (or bank 0's read register goes east, and its macro select crosses instead), and M6,
# the only east-west layer over the banks, overflows there. For global placement each register is held
# as a column beside the halo, every bit at the same height on both sides, so that the wires cross
# straight and evenly spread. The eight pixels of a word are interleaved bit by bit, so that the 8-to-1
# pixel select of a serializer takes eight neighbours. The detailed placer is free to move them again.
foreach {registers side distance offset bits} [dpp_column crossing_registers] {
    set pattern "[dpp_literal $registers]\\\[(\\d+)\\\]"
    set placed 0
    foreach inst [$block getInsts] {
        if {![regexp "^$pattern" [dpp_plain_name $inst] -> bit]} {
            continue
        }
        set bit [expr {$bit + $offset}]
        set slot [expr {($bit % 32) * 8 + $bit / 32}]
        if {$side eq "west"} {
            set x [expr {$west - $halo - round($distance * $dbu) - [[$inst getMaster] getWidth]}]
        } else {
            set x [expr {$east + $halo + round($distance * $dbu)}]
        }
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
        set y [expr {$bottom + ($slot + 0.5) * ($top - $bottom) / 256.0}]
        set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height}]
        $inst setOrient [dict get $rows $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr placed
    }
    if {$placed != $bits} {
        error "pre_global_place.tcl: $placed registers match $pattern, not $bits"
    }
}

# West strip density
# In dpp the strip west of bank 0 holds about 2,500 um2 of logic in 10,900 um2. At the flow's density of
# 0.6 the placer packs it into the middle 120 um of the height, and the vertical wires of bank 0's pins
# must then squeeze past it. A limit of 45% of that density (27% of the strip) spreads it over the
# full height. The detailed placer counts the taps under such a limit as misplaced, so it is lifted
# after global placement.
create_blockage -region [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double($west - $halo) / $dbu}] [expr {double([$core yMax]) / $dbu}]] \
    -max_density [dpp_column west_strip_density]
