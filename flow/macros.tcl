# Macro columns, from the design's column description
#
# Columns stand in the middle of the core's height, or of the column they belong to, with their bottom on
# the M4 pitch so that the macro pins sit on tracks, and their x on the site grid. Stacked macros stand
# ten M4 pitches apart: abutted, the lowest pin of the upper macro (rd_out[0], 48 nm above its edge) could
# not be reached without breaking spacing to the lower one's obstruction, and the router left ten markers
# there. flow/columns.py computes the places.

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set places [exec python3 [file join $::dpp_flow_dir columns.py] $::env(DPP_COLUMNS) --places --core $core_um]

set by_name [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set by_name [dpp_plain_name $inst] $inst
    }
}

set placed 0
foreach line [split $places \n] {
    lassign $line name master x y orient
    if {![dict exists $by_name $name]} {
        error "macros.tcl: no macro $name in the netlist"
    }
    set inst [dict get $by_name $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "macros.tcl: $name is a [[$inst getMaster] getName], not a $master"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed
}

# Every macro of the block must be in a column.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macros.tcl: [$inst getName] is not in a column"
    }
}
puts "macros.tcl: placed $placed macros in the columns of [dpp_column design]"
