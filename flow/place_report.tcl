# Reports and checks of the placed design, and its DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set faults {}

# Setup at the slow corner, with the derates and uncertainty of the constraints
set timing $reports/place_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_tns -max -digits 1 >> $timing
report_checks -path_delay max -corner slow -group_path_count 100 -format end >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $timing

# Endpoints without a constraint
set unconstrained $reports/place_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $unconstrained
if {[file size $unconstrained] > 0} {
    lappend faults "unconstrained endpoints or clock pins, see $unconstrained"
}

# Macros: fixed, upright, inside the core, on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name is not inside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Cells
if {[catch {check_placement -verbose -report_file_name $reports/place_check_placement.rpt} message]} {
    lappend faults "illegal placement: $message"
}

# Supplies: every supply pin on its net, and each net's grid whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/place_grid_$net.rpt} message]} {
        lappend faults "supply $net: $message"
    }
}

report_design_area
write_db $::env(RESULTS_DIR)/3_place_checked.odb
write_def $::env(RESULTS_DIR)/3_place.def

foreach fault $faults {
    puts "place_report.tcl: $fault"
}
if {[llength $faults]} {
    error "place_report.tcl: [llength $faults] faults in the placed design"
}
puts "place_report.tcl: placed design passes"

# The shift mode's constraints, read last so that a name that matches nothing shows in this log
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(DPP_SDC)
