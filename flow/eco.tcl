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

source [file join [file dirname [info script]] resize_count.tcl]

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

# Clock skew, before the repair sees the tree
source [file join [file dirname [info script]] clock_trim.tcl]

# Hold margin of the rounds. A chip timed flat reads a block's hold a few ps under the block's own figure,
# so the rounds aim at 8 ps on the sign-off extraction, above the flow's 5 ps after the tree and at global
# route.
set ::env(HOLD_SLACK_MARGIN) 8
# Setup margin of the rounds, 15 ps or about 2% of the period. The routed design of b2fa7ef met setup at SS
# by 5.6 ps, and the sign-off run read 5.8; the margin keeps the few endpoints below it out of the reach
# of a chip's flat timing and of a draw's noise. Only the paths under it are repaired.
set ::env(SETUP_SLACK_MARGIN) 15

# Ends that the repair leaves under the hold margin
# The repair delays an end at its own pin, which the end's long paths share. Where those are near the setup
# margin too, as at the top bits of the vertical filter's pair adder, a short cone from a multiplier's
# output register through one full adder, the repair leaves the end as it is. Such an end gets a buffer
# at the first cell input of its shortest path, on the launch side, where only the paths from that
# register pass, if the late paths through that pin keep the setup margin with the buffer's delay on top.
set ::hold_pad_cell BUFx2_ASAP7_75t_R
proc dpp_pad_hold_ends {} {
    set margin $::env(HOLD_SLACK_MARGIN)
    set padded 0
    foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
            -slack_max $margin] {
        set start_cell [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
        set end_pin [get_full_name [get_property $end endpoint]]
        set pin ""
        foreach point [get_property $end points] {
            set candidate [get_property $point pin]
            if {[get_property $candidate is_port] || [get_property $candidate direction] ne "input"} continue
            if {[get_full_name [get_cells -of_objects $candidate]] ne $start_cell} {
                set pin $candidate
                break
            }
        }
        set text [format "end %s, hold %.1f ps" $end_pin [get_property $end slack]]
        if {$pin eq "" || [get_full_name $pin] eq $end_pin} {
            puts "eco.tcl: $text, no cell between the registers, left to the repair"
            continue
        }
        set late [find_timing_paths -through $pin -path_delay max -corner slow -group_path_count 1]
        set setup [expr {[llength $late] ? [get_property [lindex $late 0] slack] : 1e9}]
        # A buffer of this kind takes at most 25 ps at SS with the loads of a cell input.
        if {$setup - 25.0 < $::env(SETUP_SLACK_MARGIN)} {
            puts [format "eco.tcl: %s, setup through %s %.1f ps, too little for a buffer" $text [get_full_name $pin] $setup]
            continue
        }
        insert_buffer -buffer_cell $::hold_pad_cell -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad
        puts [format "eco.tcl: %s, buffer before %s, setup through it %.1f ps" $text [get_full_name $pin] $setup]
        incr padded
    }
    return $padded
}

# Rounds until setup and hold to their margins, slew, load and the input buffers are met on the extracted
# wires.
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

    if {$setup >= $::env(SETUP_SLACK_MARGIN) && $hold >= $::env(HOLD_SLACK_MARGIN) && $slews == 0 && $caps == 0 && ![llength $unbuffered]} {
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
    set before [dpp_masters]
    repair_design_helper
    repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
    dpp_resized eco_$round $before $::env(SETUP_SLACK_MARGIN)
    puts "eco.tcl: round $round: [dpp_pad_hold_ends] ends padded on the launch side"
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

# Spares after the ECO rounds
source [file join [file dirname [info script]] spare_check.tcl]
file copy -force $::env(ROUTED_DIR)/spares.tsv $::env(RESULTS_DIR)/spares.tsv
dpp_check_spares "ECO round"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
