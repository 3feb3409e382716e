# Macro clocks on the register tree, then setup and hold repair against the built tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean flop clock arrival at the slow corner
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend arrivals $value
    }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Ungated tree buffers, from clk down to the first clock gate on each branch
set tree {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            lappend tree [list $inst [arrival [$inst getName]/Y]]
            lappend front [$output getNet]
        }
    }
}
if {![llength $tree]} {
    error "post_cts.tcl: clk has no tree"
}

# Macro clock buffers
# The macros need 50 ps of hold on every input, so each is clocked 25 ps ahead of the mean flop, inside
# the 80 ps skew window. Each clock pin gets a buffer of its own, fed from the ungated tree net whose
# arrival plus that buffer's delay comes nearest to the aim. Distance costs 0.5 ps a micron, so a net
# farther away is taken only when it is much closer in time. Tapping a tree net with the 25 fF pin
# itself would slow every flop on that net.
set early 25.0
set aim [expr {$flop_mean - $early}]
set master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc nearest_in_time {tree x y delay aim dbu} {
    set best {}
    set best_cost 1e9
    foreach entry $tree {
        lassign $entry inst time
        lassign [$inst getLocation] bx by
        set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $dbu}]
        set cost [expr {abs($time + $delay - $aim) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    return $best
}

set buffers {}
set index 0
foreach pin $::macro_clock_pins {
    set macro [$pin getInst]
    lassign [centre [$pin getBBox]] x y
    set tap [nearest_in_time $tree $x $y 30.0 $aim $dbu]

    # Outside the macro's halo, on the side of its pins
    set box [$macro getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - 3 * $dbu - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + 3 * $dbu}]
    }
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $pin $buffer $tap]
    incr index
}
global_connect
estimate_parasitics -placement

# Second pick, with each buffer's delay as measured from its first tap to the macro pin
set moved 0
foreach entry $buffers {
    lassign $entry pin buffer tap
    set delay [expr {[arrival [[$pin getInst] getName]/clk] - [arrival [$tap getName]/Y]}]
    lassign [$buffer getLocation] x y
    set better [nearest_in_time $tree $x $y $delay $aim $dbu]
    if {$better ne $tap} {
        [$buffer findITerm A] connect [[$better findITerm Y] getNet]
        incr moved
    }
}
foreach entry $buffers {
    set_dont_touch [get_cells [[lindex $entry 1] getName]]
}
estimate_parasitics -placement
puts "post_cts.tcl: $moved macro clock buffers moved to another tap"

foreach pin $::macro_clock_pins {
    set name [[$pin getInst] getName]/clk
    puts [format "post_cts.tcl: %s clocked at %.1f ps, %.1f ps from the mean flop" \
        $name [arrival $name] [expr {[arrival $name] - $flop_mean}]]
}

# Port budgets now count from the clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(DPP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Timing after the tree
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
estimate_parasitics -placement
puts "post_cts.tcl: slacks in $report"
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end >> $report
}
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
