# Placement guides for the words that cross the bank columns

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Extent of the two banks
set west [$core xMax]
set east [$core xMin]
set bottom [$core yMax]
set top [$core yMin]
foreach inst [$block getInsts] {
    if {[string match *bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set west [expr {min($west, [$box xMin])}]
        set east [expr {max($east, [$box xMax])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
    }
}

# Halo, from where the rows beside bank 0 are cut
set halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box xMax] < $west} {
        set halo [expr {max($halo, $west - [$box xMax])}]
    }
}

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
set columns {
    {u_rotbuf\.g_bank\[0\]\.word\[(\d+)\]} west 3.0 0 256
    {u_rotbuf\.g_bank\[1\]\.data\[(\d+)\]} west 6.0 0 256
    {u_rotbuf\.a_word\[(\d+)\]} east 3.0 0 256
    {u_rotbuf\.b_rest\[(\d+)\]} east 6.0 32 224
    {u_rotbuf\.g_bank\[1\]\.word\[(\d+)\]} east 9.0 0 256
}
foreach {pattern side distance offset bits} $columns {
    set placed 0
    foreach inst [$block getInsts] {
        if {![regexp "^$pattern" [string map {\\ {}} [$inst getName]] -> bit]} {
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
# The strip west of bank 0 holds about 2,500 um2 of logic in 10,900 um2. At the flow's density of 0.6
# the placer packs it into the middle 120 um of the height, and the vertical wires of bank 0's pins
# must then squeeze past it. A limit of 45% of that density (27% of the strip) spreads it over the
# full height. The detailed placer counts the taps under such a limit as misplaced, so it is lifted
# after global placement.
create_blockage -region [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double($west - $halo) / $dbu}] [expr {double([$core yMax]) / $dbu}]] -max_density 45
