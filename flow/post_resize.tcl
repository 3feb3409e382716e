# Cells that the placement's repair resized
source [file join [file dirname [info script]] resize_count.tcl]
estimate_parasitics -placement
dpp_resized placement_design $::dpp_masters_before_resize 0

# Spare flops' scan enable, from the nearest scan flop's leaf of the enable's tree
set block [ord::get_db_block]
set enables {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* $name]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL"} {
            lappend enables [list {*}[$inst getLocation] $net]
        }
    }
}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best {}
    set best_distance {}
    foreach entry $enables {
        lassign $entry flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "post_resize.tcl: no scan enable for [$inst getName]"
    }
    [$inst findITerm SE] connect $best
    incr spare_flops
}
puts "post_resize.tcl: $spare_flops spare flops on the scan enable's leaves"

source [file join [file dirname [info script]] spare_check.tcl]
dpp_check_spares "placement repair"
