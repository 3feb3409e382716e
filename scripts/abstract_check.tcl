# The block's abstract placed in an empty chip: pin edges and layers, supplies and obstructions

proc need {file} {
    if {$file eq "" || ![file exists $file]} {
        error "abstract_check.tcl: no file '$file'"
    }
}

set macro $::env(DESIGN_NAME)
set abstract $::env(ABSTRACT)
set top_netlist $::env(TOP_NETLIST)
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $abstract]
foreach file [concat $lefs $top_netlist] {
    need $file
}

# Kit and block views, and a top around the macro
foreach lef $lefs {
    read_lef $lef
}
read_verilog $top_netlist
link_design ${macro}_top

set db [ord::get_db]
set master [$db findMaster $macro]
if {$master eq "NULL"} {
    error "abstract_check.tcl: $abstract has no macro $macro"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
puts [format "abstract_check.tcl: %s is %.3f x %.3f um" $macro $width $height]

# Die 10 um wider than the macro on every side
set margin 10.0
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]] \
    -site asap7sc7p5t
make_tracks
place_macro -macro_name u_dpp -location [list $margin $margin] -orientation R0

set block [ord::get_db_block]
set inst [$block findInst u_dpp]
set box [$inst getBBox]
set faults {}

# Every port of the top reaches a pin of the macro
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] ne [$bterm getNet]} {
        lappend faults "no macro pin for the port $name"
    }
}

# Edge of each stream and control
proc expected_edge {name} {
    foreach {pattern edge} {tile_* west status_* west base_* east out_* east clk south rst_n south scan_* south} {
        if {[string match $pattern $name]} {
            return $edge
        }
    }
    return ""
}

proc touched_edges {shape box} {
    set edges {}
    if {[$shape xMin] == [$box xMin]} { lappend edges west }
    if {[$shape xMax] == [$box xMax]} { lappend edges east }
    if {[$shape yMin] == [$box yMin]} { lappend edges south }
    if {[$shape yMax] == [$box yMax]} { lappend edges north }
    return $edges
}

# Signal pins on M4 to M7, along the layer's direction across the edge
set signal_layers {M4 M5 M6 M7}
set transform [$inst getTransform]
set counts [dict create west 0 east 0 south 0 north 0 inside 0]
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            set shape [$geometry getBox]
            $transform apply $shape
            lappend shapes [list [[$geometry getTechLayer] getName] [[$geometry getTechLayer] getDirection] $shape]
        }
    }
    if {![llength $shapes]} {
        lappend faults "$name has no shape"
        continue
    }
    if {$type in {POWER GROUND}} {
        lappend supplies $name
        foreach shape $shapes {
            if {[lindex $shape 0] ne "M9"} {
                lappend faults "supply $name has a shape on [lindex $shape 0]"
            }
        }
        continue
    }
    set edge [expected_edge $name]
    if {$edge eq ""} {
        lappend faults "$name is no port of a known edge"
        continue
    }
    set along [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
    foreach shape $shapes {
        lassign $shape layer direction rect
        if {$layer ni $signal_layers} {
            lappend faults "$name is on $layer"
        } elseif {$direction ne $along} {
            lappend faults "$name is on $layer, which runs [string tolower $direction] at the $edge edge"
        }
        set touched [touched_edges $rect $box]
        if {![llength $touched]} {
            set touched inside
        }
        if {$edge ni $touched} {
            lappend faults "$name is on the [join $touched { and }] edge, not the $edge"
        }
    }
    dict incr counts [lindex $touched 0]
}
puts "abstract_check.tcl: signal pins west [dict get $counts west], east [dict get $counts east],\
    south [dict get $counts south], north [dict get $counts north], inside [dict get $counts inside]"
foreach supply {VDD VSS} {
    if {$supply ni $supplies} {
        lappend faults "no supply pin $supply"
    }
}

# Obstructions over the whole block on every routing layer below the supply layer
set covered {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 &&
        [$obstruction xMax] >= [$master getWidth] && [$obstruction yMax] >= [$master getHeight]} {
        lappend covered $layer
    }
    if {$layer eq "M9"} {
        lappend faults "M9, the chip's supply layer over the block, is obstructed"
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {$layer ni $covered} {
        lappend faults "the obstruction on $layer does not cover the block"
    }
}
puts "abstract_check.tcl: supplies [join [lsort $supplies] {, }] on M9, whole-block obstructions on\
    [join [lsort -dictionary -unique [lsearch -all -inline -regexp $covered {^M[0-9]+$}]] {, }]"

foreach fault $faults {
    puts "abstract_check.tcl: fault: $fault"
}
if {[llength $faults]} {
    error "abstract_check.tcl: $abstract fails [llength $faults] of its checks"
}
puts "abstract_check.tcl: PASS $abstract"
