# ECO rounds on the routed design: repair on extracted parasitics, route what changed, extract again

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed $::env(ROUTED_DIR)
read_db $routed/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/7_eco.rpt
close [open $report w]

# Worst slacks in ps (the timer's own unit is the second), and counts of slew and load violations
proc violations {} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    list $setup $hold $slews $caps
}

proc pins_of {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc describe {figures} {
    lassign $figures setup hold slews caps
    format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slews $caps
}

# Inputs that reach logic with no buffer of their own
source [file join [file dirname [info script]] port_buffers.tcl]

# The rounds judge the wires as the sign-off run extracts them: OpenRCX on the DEF, in a session of its
# own (extract_rcx.tcl). The layout tool's own extraction spreads the capacitance of long clock wires
# differently, and read the SRAM clocks 7 ps earlier against their writers. Each extraction is read for
# both corners.
set ::extract_script [file join [file dirname [info script]] extract_rcx.tcl]
proc extract_wires {} {
    set def $::env(RESULTS_DIR)/7_eco_round.def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/7_eco_round.spef
    write_def $def
    exec openroad -no_splash -exit $::extract_script > $::env(LOG_DIR)/7_eco_extract.log 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(EXTRACT_SPEF)
    }
}

# The port budgets count from the register nearest the mean clock arrival, so the constraints are read
# on the extracted wires, as sign-off reads them, and the parasitics again for the port loads.
extract_wires
set ::clock_tree_built 1
read_sdc $::env(DPP_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
}

# Hold margin of the rounds. A chip timed flat reads a block's hold a few ps under the block's own figure,
# so the rounds aim at 8 ps on the sign-off extraction, above the flow's 5 ps after the tree and at global
# route.
set ::env(HOLD_SLACK_MARGIN) 8

# Rounds until setup, hold to that margin, slew, load and the input buffers are met on the extracted wires.
# A round's new cells and wires move the slacks a little, so each round is judged on a new extraction.
set rounds_most 3
set round 0
while {1} {
    set before [violations]
    lassign $before setup hold slews caps
    set unbuffered [lmap bterm [dpp_unbuffered_inputs] { $bterm getName }]
    set state [expr {$round ? "after round $round, extracted" : "routed design"}]
    puts "eco.tcl: $state: [describe $before], [llength $unbuffered] unbuffered inputs $unbuffered"
    report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
    report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
    report_check_types -max_slew -max_capacitance -violators >> $report

    if {$setup >= 0 && $hold >= $::env(HOLD_SLACK_MARGIN) && $slews == 0 && $caps == 0 && ![llength $unbuffered]} {
        if {!$round} {
            puts "eco.tcl: nothing to fix, the routed design goes on unchanged"
        }
        break
    }
    if {$round == $rounds_most} {
        puts "eco.tcl: $rounds_most rounds left this to the final report and sign-off"
        break
    }
    incr round

    # Each cell's master and place, and each net's pins, before the repair
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [pins_of $net]
        }
    }

    # Repair on the extracted parasitics
    if {$round == 1} {
        source $::env(FASTROUTE_TCL)
        source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    remove_fillers
    global_route -start_incremental
    repair_design_helper
    repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
    dpp_buffer_inputs

    # Only new and resized cells move: the rest is locked for legalizing.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
                && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net whose pins changed or moved
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [pins_of $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set was [dict get $cells [$inst getName]]
                if {[lindex $was 0] ne [[$inst getMaster] getName] || [lindex $was 1] ne [$inst getLocation]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched $changed
    }
    puts "eco.tcl: round $round: $touched nets to route again"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    extract_wires
}

set unbuffered [lmap bterm [dpp_unbuffered_inputs] { $bterm getName }]
if {[llength $unbuffered]} {
    error "eco.tcl: inputs still unbuffered after the round: $unbuffered"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
