# Metal-only change on the final database: spare cells rewired by an edit file, the changed nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set base $::env(BASE_DIR)
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/8_metal_eco.rpt
close [open $report w]

proc report_heading {text} {
    set handle [open $::env(REPORTS_DIR)/8_metal_eco.rpt a]
    puts $handle "\n$text"
    close $handle
}

# Every cell of the base, fill and taps included
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
puts "metal_eco.tcl: base $base/6_final.odb, [dict size $cells] cells"

# Spare islands of the base
source [file join [file dirname [info script]] spare_check.tcl]
set spares $::env(RESULTS_DIR)/spares.tsv
file copy -force $base/spares.tsv $spares
file delete $::env(RESULTS_DIR)/spares_used.txt
set islands {}
set handle [open $spares]
gets $handle
while {[gets $handle line] >= 0} {
    if {$line ne ""} {
        lappend islands [lindex [split $line \t] 0]
    }
}
close $handle
dpp_check_spares "base"

# Edit commands. Each records the nets whose pins change and the cells it rewires. Spare gates and their
# tie nets are dont_touch, which the database enforces on every connection, so the flag is lifted around
# the change and set again.
set ::edited_nets [dict create]
set ::edited_cells [dict create]
set ::edited_pins {}

proc metal_eco_iterm {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco.tcl: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal_eco.tcl: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "metal_eco.tcl: $inst_name/$pin_name is a supply pin"
    }
    return $iterm
}

proc metal_eco_rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::edited_nets [$old getName] 1
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::edited_nets [$net getName] 1
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    dict set ::edited_cells [$inst getName] 1
}

proc pin_net {inst_name pin_name} {
    set net [[metal_eco_iterm $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "metal_eco.tcl: $inst_name/$pin_name is open"
    }
    return [$net getName]
}

proc create_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "metal_eco.tcl: net $name exists already"
    }
    if {$::planning} {
        dict set ::planned_new $name 1
        return
    }
    odb::dbNet_create $block $name
    dict set ::edited_nets $name 1
    puts "metal_eco.tcl: edit: new net $name"
}

proc connect_pin {inst_name pin_name net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$::planning && [dict exists $::planned_new $net_name]} {
        set net NULL
    } elseif {$net eq "NULL"} {
        error "metal_eco.tcl: no net $net_name"
    }
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        error "metal_eco.tcl: $net_name is a supply or special net"
    }
    set iterm [metal_eco_iterm $inst_name $pin_name]
    set old [$iterm getNet]
    if {$::planning} {
        metal_eco_plan $old
        metal_eco_plan $net
        return
    }
    metal_eco_rewire $iterm $net
    lappend ::edited_pins $inst_name/$pin_name
    puts "metal_eco.tcl: edit: $inst_name/$pin_name from [expr {$old eq "NULL" ? "open" : [$old getName]}] to $net_name"
}

set ::route_layers ""
proc route_layers {range} {
    set ::route_layers $range
}

proc disconnect_pin {inst_name pin_name} {
    set iterm [metal_eco_iterm $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "metal_eco.tcl: $inst_name/$pin_name is open already"
    }
    if {$::planning} {
        metal_eco_plan $old
        return
    }
    metal_eco_rewire $iterm NULL
    puts "metal_eco.tcl: edit: $inst_name/$pin_name off [$old getName]"
}

# Existing nets that gain or lose a pin, from a first reading of the edit file that changes nothing. The
# router draws each of them again, whole, so every endpoint behind them can move.
proc metal_eco_plan {net} {
    if {$net ne "NULL"} {
        dict set ::planned_nets [$net getName] 1
    }
}

set ::planning 1
set ::planned_nets [dict create]
set ::planned_new [dict create]
source $::env(EDITS)
set ::planning 0
set rerouted [lsort [dict keys $::planned_nets]]
puts "metal_eco.tcl: [llength $rerouted] existing nets will be rerouted: $rerouted"

# Worst slack of every endpoint behind a net, setup at the slow corner and hold at the fast one
proc endpoint_slacks {names} {
    set slacks [dict create]
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            continue
        }
        foreach {delay corner} {max slow min fast} {
            foreach path [find_timing_paths -through $net -path_delay $delay -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set endpoint [get_full_name [get_property $path endpoint]]
                dict set slacks $name $endpoint $delay [get_property $path slack]
            }
        }
    }
    return $slacks
}

# Before the edit: the base's extracted slack, and the slack on wires estimated from the placement. Both
# are read in the functional mode of sign-off, where scan_en and scan_mode are held low, since the flow's
# own mode leaves them free and would report paths from scan_mode that no sign-off mode times.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(DPP_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $base/6_final.spef
}
set extracted [endpoint_slacks $rerouted]
estimate_parasitics -placement
set estimated_before [endpoint_slacks $rerouted]

# The router keeps its state from here, so that only the nets without wires are routed.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Clock, scan enable and chain of every spare flop, which a change may only add loads to
set chains [dict create]
foreach island $islands {
    set flop [$block findInst ${island}_flop]
    foreach pin {CLK SE SI QN} {
        set net [[$flop findITerm $pin] getNet]
        dict set chains ${island}_flop $pin [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set chains ${island}_flop loads [lmap iterm [[[$flop findITerm QN] getNet] getITerms] \
        { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

puts "metal_eco.tcl: edits from $::env(EDITS)"
source $::env(EDITS)
if {![dict size $::edited_nets]} {
    error "metal_eco.tcl: $::env(EDITS) changes nothing"
}

# Every changed net has one driver, no rewired cell has an open input, and a used spare flop keeps its
# clock, scan enable and chain.
set problems {}
foreach name [dict keys $::edited_nets] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        lappend problems "$name has $drivers drivers and $loads loads"
    }
}
foreach name [dict keys $::edited_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend problems "$name/[[$iterm getMTerm] getName] is open"
        }
    }
    if {![dict exists $chains $name]} {
        continue
    }
    set flop [$block findInst $name]
    foreach pin {CLK SE SI QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $chains $name $pin]} {
            lappend problems "$name/$pin is off [dict get $chains $name $pin]"
        }
    }
    set loads [lmap iterm [[[$flop findITerm QN] getNet] getITerms] \
        { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    foreach load [dict get $chains $name loads] {
        if {$load ni $loads} {
            lappend problems "$name/QN no longer reaches $load"
        }
    }
}
if {[llength $problems]} {
    error "metal_eco.tcl: the edits leave [join $problems {, }]"
}

# Spare cells that the edits use
set used {}
foreach name [lsort [dict keys $::edited_cells]] {
    foreach island $islands {
        if {[string match ${island}_* $name]} {
            lappend used $name
            break
        }
    }
}
set handle [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $handle [join $used \n]
close $handle
set handle [open $::env(RESULTS_DIR)/metal_eco_nets.txt w]
puts $handle [join [lsort [dict keys $::edited_nets]] \n]
close $handle
puts "metal_eco.tcl: [dict size $::edited_nets] nets changed, [llength $used] spare cells used: $used"

# Timing of the new paths on wires estimated from the placement, before anything is routed
estimate_parasitics -placement
set edited_pins [get_pins [lsort -unique $::edited_pins]]
report_heading "Paths through the rewired pins, wires estimated from the placement"
foreach {delay corner} {max slow min fast} {
    report_checks -path_delay $delay -corner $corner -through $edited_pins -group_path_count 10 -format end >> $report
    report_checks -path_delay $delay -corner $corner -through $edited_pins -digits 1 >> $report
}
foreach {delay corner check} {max slow setup min fast hold} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -through $edited_pins -group_path_count 1]
    if {[llength $worst]} {
        puts [format "metal_eco.tcl: estimated %s at the %s corner through the rewired pins %.1f ps" $check $corner \
            [get_property [lindex $worst 0] slack]]
    }
}
# Endpoints behind the rerouted nets: the base's extracted slack moved by the change of the estimate. A
# tap that takes one below the bar must move to another net.
set estimated_after [endpoint_slacks $rerouted]
set setup_bar [expr {[info exists ::env(SETUP_BAR_PS)] ? $::env(SETUP_BAR_PS) : 15.0}]
set hold_bar [expr {[info exists ::env(HOLD_BAR_PS)] ? $::env(HOLD_BAR_PS) : 6.0}]
set table [open $::env(REPORTS_DIR)/8_metal_eco_rerouted.tsv w]
puts $table "net\tendpoint\tcheck\textracted_ps\testimate_before_ps\testimate_after_ps\tpredicted_ps"
set below {}
set worst [dict create max 1e9 min 1e9]
set count 0
set predictions [dict create]
foreach name $rerouted {
    if {![dict exists $estimated_after $name]} {
        continue
    }
    dict for {endpoint checks} [dict get $estimated_after $name] {
        dict for {delay after} $checks {
            if {![dict exists $extracted $name $endpoint $delay] || ![dict exists $estimated_before $name $endpoint $delay]} {
                continue
            }
            set base_slack [dict get $extracted $name $endpoint $delay]
            set before [dict get $estimated_before $name $endpoint $delay]
            set predicted [expr {$base_slack + $after - $before}]
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $endpoint $check $base_slack $before $after $predicted]
            dict set predictions $name $endpoint $delay $predicted
            incr count
            if {$predicted < [dict get $worst $delay]} {
                dict set worst $delay $predicted
            }
            if {($delay eq "max" && $predicted < $setup_bar) || ($delay eq "min" && $predicted < $hold_bar)} {
                lappend below "$name $endpoint $check [format %.1f $predicted]"
            }
        }
    }
}
close $table
puts [format "metal_eco.tcl: %d endpoint checks behind the rerouted nets, predicted worst setup %.1f ps, hold %.1f ps" \
    $count [dict get $worst max] [dict get $worst min]]
if {[llength $below]} {
    puts "metal_eco.tcl: below the bar ($setup_bar ps setup, $hold_bar ps hold): [join $below {; }]"
    if {![info exists ::env(DRY_RUN)] || !$::env(DRY_RUN)} {
        error "metal_eco.tcl: [llength $below] endpoints behind rerouted nets are predicted below the bar"
    }
}

if {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN)} {
    puts "metal_eco.tcl: dry run, nothing routed"
    exit
}

# Wires of every changed net
foreach name [dict keys $::edited_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The edited nets keep to the layers that the edit file gives (route_layers), so that fewer masks change
if {$::route_layers ne ""} {
    set_routing_layers -signal $::route_layers
    puts "metal_eco.tcl: edited nets routed on $::route_layers"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_metal_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/8_metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "metal_eco.tcl: nets are left unrouted"
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/8_metal_eco_drc.rpt]} {
    set handle [open $::env(REPORTS_DIR)/8_metal_eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "metal_eco.tcl: router violations: $violations"
if {$violations} {
    error "metal_eco.tcl: the router left $violations violations ($::env(REPORTS_DIR)/8_metal_eco_drc.rpt)"
}
check_antennas -report_file $::env(REPORTS_DIR)/8_metal_eco_antennas.log

# The base layers: every cell in its place with its master and orientation, none added or removed
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells $name]} {
        lappend moved "$name added"
    } elseif {[dict get $cells $name] ne $now} {
        lappend moved "$name was [dict get $cells $name], is $now"
    }
}
set count [llength [$block getInsts]]
if {$count != [dict size $cells]} {
    lappend moved "[dict size $cells] cells before, $count after"
}
if {[llength $moved]} {
    puts "metal_eco.tcl: [join [lrange $moved 0 19] \n]"
    error "metal_eco.tcl: the base layers changed in [llength $moved] places"
}
puts "metal_eco.tcl: $count cells in their places with their masters"

# Extraction as the sign-off run does it, in a session of its own, read for both corners. The port budgets
# count from the clock arrivals, so the constraints are read again on the extracted wires.
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/8_metal_eco.def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/8_metal_eco.spef
write_def $::env(EXTRACT_DEF)
exec openroad -no_splash -exit [file join [file dirname [info script]] extract_rcx.tcl] \
    > $::env(LOG_DIR)/8_metal_eco_extract.log 2>@1
foreach corner {slow fast} {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
}
read_sdc $::env(DPP_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(EXTRACT_SPEF)
}

# Slack on the extracted wires. A metal-only change can add no buffer, so a miss is reported here and
# left to sign-off.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "metal_eco.tcl: extracted: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# The same endpoints on the extracted wires, against their prediction
set extracted_after [endpoint_slacks $rerouted]
set table [open $::env(REPORTS_DIR)/8_metal_eco_extracted.tsv w]
puts $table "net\tendpoint\tcheck\tpredicted_ps\textracted_ps"
set worst [dict create max 1e9 min 1e9]
dict for {name endpoints} $predictions {
    dict for {endpoint checks} $endpoints {
        dict for {delay predicted} $checks {
            if {![dict exists $extracted_after $name $endpoint $delay]} {
                error "metal_eco.tcl: no extracted path from $name to $endpoint"
            }
            set slack [dict get $extracted_after $name $endpoint $delay]
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            puts $table [format "%s\t%s\t%s\t%.1f\t%.1f" $name $endpoint $check $predicted $slack]
            if {$slack < [dict get $worst $delay]} {
                dict set worst $delay $slack
            }
        }
    }
}
close $table
puts [format "metal_eco.tcl: extracted behind the rerouted nets: worst setup %.1f ps, hold %.1f ps" \
    [dict get $worst max] [dict get $worst min]]
report_heading "Paths through the rewired pins, extracted"
foreach {delay corner} {max slow min fast} {
    report_checks -path_delay $delay -corner $corner -through $edited_pins -digits 1 >> $report
}
report_heading "Worst paths of the design, extracted"
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# Spares that the change left alone, without those in spares_used.txt
dpp_check_spares "metal ECO"

# The constraints written with the layout are the flow's own mode again
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports {scan_en scan_mode}]
read_sdc $::env(DPP_SDC)

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
