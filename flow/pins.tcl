# Pins of dpp by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Ports matching a pattern, buses in bit order
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Spread ports evenly along an edge from one point {x y} to another, onto the layer's tracks
proc spread {names layer from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set steps [expr {max([llength $names] - 1, 1)}]
    set index 0
    foreach name $names {
        set x [expr {$x0 + ($x1 - $x0) * $index / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $index / $steps}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# West: tile input from the bottom, then status, beside the transposer
set west [concat [ports_like tile_valid] [ports_like tile_ready] [ports_like tile_tag*] \
    [ports_like tile_data*] [ports_like status_*]]
spread $west M4 {0 3.0} [list 0 [expr {$height - 3.0}]]

# East: base input below the middle and output above it, beside the blend
set middle [expr {$height / 2.0}]
spread [ports_like base_*] M4 [list $width [expr {$middle - 70.0}]] [list $width [expr {$middle - 2.0}]]
spread [ports_like out_*] M4 [list $width [expr {$middle + 2.0}]] [list $width [expr {$middle + 70.0}]]

# South: the clock in the middle with reset and test controls beside it
set centre [expr {$width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre - 4.0}] 0] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$centre + 4.0}] 0] -force_to_die_boundary
place_pin -pin_name scan_mode -layer M5 -location [list [expr {$centre + 8.0}] 0] -force_to_die_boundary

# South: each chain's ports at the foot of its eighth of the die, where the stitching starts and ends
for {set chain 0} {$chain < 8} {incr chain} {
    set foot [expr {($chain + 0.5) * $width / 8.0}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$foot - 1.0}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$foot + 1.0}] 0] -force_to_die_boundary
}

# Nothing may be left for the pin placer.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pins.tcl: [$bterm getName] has no place"
    }
}
