# Macro clocks, gates and leaves balanced on the register tree, then setup and hold repair against the built tree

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

# Macro clock branches
# The macros need 50 ps of hold on every input, so they are clocked 25 ps ahead of the mean flop, early in
# the 80 ps window. Their clock pins sit at the top corner of each pin face, a macro height apart in a column,
# and the few ungated tree buffers near them arrive either far too early or as late as the flops. So
# each column gets a branch of its own: a column buffer level with the middle pin drives the clock gate
# of each macro, placed beside its pin. The branch hangs on the tree net that brings its pins nearest the
# aim, and the column buffer and the gates are then sized to trim the pins, both by the arrivals that the
# timer measures. The gates' enables come from registers, so the gates can sit this far up the tree.
set early 25.0
set aim [expr {$flop_mean - $early}]
set master [$db findMaster [lindex $::env(CTS_BUF_LIST) end]]
set width [$master getWidth]
set gap [expr {3 * $dbu}]
# RVT sizes join the LVT ones. The tree nets near a column arrive a level apart, and the slower sizes let
# the branch fill more of that gap.
set trim_masters {}
set gate_masters {}
foreach vt {L R} {
    foreach size {6f 8 10 12 12f 16f 24} {
        lappend trim_masters [$db findMaster BUFx${size}_ASAP7_75t_$vt]
    }
    # Gates of x4 and up keep the macro pin's transition inside its table at SS.
    foreach size {4 5 4DC 5p33DC 6p67DC 8DC} {
        lappend gate_masters [$db findMaster ICGx${size}_ASAP7_75t_$vt]
    }
}
set gate_width [tcl::mathfunc::max {*}[lmap gate_master $gate_masters { $gate_master getWidth }]]

proc pin_arrival {pin} {
    arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# Largest distance of a set of clock pins from the aim, or of their mean with -mean
proc error_from {aim pins {how -worst}} {
    set arrivals [lmap pin $pins { pin_arrival $pin }]
    if {$how eq "-mean"} {
        return [expr {abs([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $aim)}]
    }
    tcl::mathfunc::max {*}[lmap value $arrivals { expr {abs($value - $aim)} }]
}

# The master of a buffer or gate from a list that brings the pins nearest the aim
proc trim {buffer masters aim pins how} {
    set best {}
    set best_error 1e9
    foreach master $masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error [error_from $aim $pins $how]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $buffer swapMaster $best
}

# Columns by the macros' west edge, pins from bottom to top, each pin with its gate
set columns [dict create]
set gate_of [dict create]
foreach pin $::macro_clock_pins gate $::macro_clock_gates {
    dict lappend columns [[[$pin getInst] getBBox] xMin] $pin
    dict set gate_of $pin $gate
}

set column_index 0
dict for {edge pins} $columns {
    set pins [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $pins]

    # Gates outside the halo on the pin side, the column buffer one buffer width further out
    set box [[[lindex $pins 0] getInst] getBBox]
    if {[lindex [centre [[lindex $pins 0] getBBox]] 0] < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $gap - $gate_width}]
        set column_x [expr {$x - 2 * $width}]
    } else {
        set x [expr {[$box xMax] + $gap}]
        set column_x [expr {$x + $gate_width + $width}]
    }
    set column_y [lindex [centre [[lindex $pins [expr {[llength $pins] / 2}]] getBBox]] 1]
    set column_net [odb::dbNet_create $block macro_clock_column_$column_index]
    $column_net setSigType CLOCK
    set column_buffer [odb::dbInst_create $block $master macro_clock_column_buffer_$column_index]
    $column_buffer setLocation $column_x $column_y
    $column_buffer setPlacementStatus PLACED
    [$column_buffer findITerm Y] connect $column_net
    set gates {}
    foreach pin $pins {
        set gate [dict get $gate_of $pin]
        $gate setLocation $x [lindex [centre [$pin getBBox]] 1]
        $gate setPlacementStatus PLACED
        [$gate findITerm CLK] connect $column_net
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        lappend gates $gate
    }
    global_connect

    # Delay of the branch, measured on the nearest tree buffer
    set input [$column_buffer findITerm A]
    set nearby {}
    foreach entry $tree {
        lassign [[lindex $entry 0] getLocation] tap_x tap_y
        set distance [expr {double(abs($tap_x - $column_x) + abs($tap_y - $column_y)) / $dbu}]
        lappend nearby [list {*}$entry $distance]
    }
    set nearby [lsort -real -index 2 $nearby]
    set nearest [lindex $nearby 0 0]
    $input connect [[$nearest findITerm Y] getNet]
    estimate_parasitics -placement
    set delays [lmap pin $pins { expr {[pin_arrival $pin] - [arrival [$nearest getName]/Y]} }]

    # Tap: of the tree nets within 100 um, the sixteen that this delay puts nearest the aim are tried, and
    # the one that measures best is kept. A farther net adds more wire delay than the branch can lose.
    set ranked {}
    foreach entry $nearby {
        lassign $entry tap time distance
        if {$distance <= 100.0} {
            lappend ranked [list $tap [tcl::mathfunc::max {*}[lmap delay $delays { expr {abs($time + $delay - $aim)} }]]]
        }
    }
    set best {}
    set best_error 1e9
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 15] {
        set tap [lindex $entry 0]
        $input connect [[$tap findITerm Y] getNet]
        estimate_parasitics -placement
        set error [error_from $aim $pins]
        if {$error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    $input connect [[$best findITerm Y] getNet]

    # Trim the column as a whole, then each pin by its gate
    trim $column_buffer $trim_masters $aim $pins -mean
    foreach gate $gates pin $pins {
        trim $gate $gate_masters $aim [list $pin] -worst
    }
    foreach cell [concat $column_buffer $gates] {
        set_dont_touch [get_cells [$cell getName]]
    }
    estimate_parasitics -placement
    puts [format "post_cts.tcl: column %d on %s, pins %.1f ps from the aim at most" \
        $column_index [$best getName] [error_from $aim $pins]]
    incr column_index
}

foreach pin $::macro_clock_pins {
    set name [[$pin getInst] getName]/clk
    puts [format "post_cts.tcl: %s clocked at %.1f ps, %.1f ps from the mean flop" \
        $name [arrival $name] [expr {[arrival $name] - $flop_mean}]]
}

# Stage gates of each multiplier on one leaf
# A multiplier's stages hang on gates of their own (one each in the filters and the layer FIFO), whose
# registers sit together, but the tree builder puts the gates on leaves of different branches, so that a
# path from one stage to the next runs between clocks that part near the root: at b2fa7ef the worst setup
# path at SS, a vertical multiplier's middle to lower product, lost 50 ps between its two clocks. The
# gates of each multiplier, found by their names, are moved onto the leaf net of the one nearest their
# centre, so that the two clocks share all but the gate and the buffers below it. A gate's clock pin is a
# light load, and the leaves keep their buffers.
set groups [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*\.u_mul)\.g_stage_gates\.g_stage\[[0-9]+\]\.u_stage_gate\.u_cell$} $name -> multiplier]} {
        dict lappend groups $multiplier $inst
    }
}
if {![dict size $groups]} {
    error "post_cts.tcl: no multiplier stage gates found"
}
set moved 0
set spread_before {}
set spread_after {}
proc gate_spread {gates} {
    set arrivals [lmap gate $gates { arrival [$gate getName]/CLK }]
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}
dict for {multiplier gates} $groups {
    lappend spread_before [gate_spread $gates]
    set nets [lsort -unique [lmap gate $gates { [[$gate findITerm CLK] getNet] getName }]]
    if {[llength $nets] == 1} {
        lappend spread_after [gate_spread $gates]
        continue
    }
    set x 0
    set y 0
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
    }
    set x [expr {$x / [llength $gates]}]
    set y [expr {$y / [llength $gates]}]
    set best {}
    set best_distance {}
    foreach gate $gates {
        set net [[$gate findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq {}} {
        error "post_cts.tcl: the gates of $multiplier have no driven clock net"
    }
    foreach gate $gates {
        set pin [$gate findITerm CLK]
        if {[$pin getNet] ne $best} {
            $pin connect $best
            incr moved
        }
    }
}
estimate_parasitics -placement
dict for {multiplier gates} $groups {
    if {[llength [lsort -unique [lmap gate $gates { [[$gate findITerm CLK] getNet] getName }]]] != 1} {
        error "post_cts.tcl: the gates of $multiplier are still on several nets"
    }
    lappend spread_after [gate_spread $gates]
}
puts [format "post_cts.tcl: %d multipliers, %d stage gates moved onto their group's leaf, gate clock spread %.1f ps at most before, %.1f after" \
    [dict size $groups] $moved [tcl::mathfunc::max {*}$spread_before] [tcl::mathfunc::max {*}$spread_after]]

# Gated subtrees to the flops' mean
# The tree builder balances each gate's subtree on its own and hangs the gate on a leaf. A gate whose
# registers spread over several leaves of its own then ends late, and a multiplier's stage gates on an early
# leaf end early: at 4589c65 the configuration bus gate's registers arrived 56 ps after the mean flop at SS
# after routing and one horizontal multiplier's 44 ps before it, 101.7 ps of skew against 80. Each gate, or
# the stage gates of one multiplier together, whose registers lie more than 15 ps from the mean flop is
# moved onto the ungated tree net within 50 um that the timer puts nearest the mean.
proc gate_sinks {gate} {
    set sinks {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set front [lassign $front net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend front [[$inst findITerm Y] getNet]
            } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [$inst getName]/CLK
            }
        }
    }
    return $sinks
}

proc sinks_mean {sinks} {
    expr {[tcl::mathop::+ {*}[lmap sink $sinks { arrival $sink }]] / [llength $sinks]}
}

set units [dict values $groups]
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && $inst ni $::macro_clock_gates
            && ![regexp {\.u_stage_gate\.u_cell$} [$inst getName]]} {
        lappend units [list $inst]
    }
}
set balance_limit 15.0
set balanced 0
set worst_before 0.0
set worst_after 0.0
foreach gates $units {
    set sinks {}
    foreach gate $gates {
        lappend sinks {*}[gate_sinks $gate]
    }
    if {![llength $sinks]} {
        continue
    }
    set before [expr {[sinks_mean $sinks] - $flop_mean}]
    set worst_before [tcl::mathfunc::max $worst_before [expr {abs($before)}]]
    if {abs($before) <= $balance_limit} {
        continue
    }
    set nets [lmap gate $gates { [$gate findITerm CLK] getNet }]
    set gate_in [expr {[tcl::mathop::+ {*}[lmap gate $gates { arrival [$gate getName]/CLK }]] / [llength $gates]}]
    set x 0
    set y 0
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        incr x $gate_x
        incr y $gate_y
    }
    set x [expr {$x / [llength $gates]}]
    set y [expr {$y / [llength $gates]}]

    # Four nets that the gate's own delay puts nearest the mean are tried, and the best measured is kept.
    set ranked {}
    foreach entry $tree {
        set tap [lindex $entry 0]
        lassign [$tap getLocation] tap_x tap_y
        if {abs($tap_x - $x) + abs($tap_y - $y) <= 50 * $dbu} {
            set expected [expr {$before + [arrival [$tap getName]/Y] - $gate_in}]
            lappend ranked [list $tap [expr {abs($expected)}]]
        }
    }
    set best_nets $nets
    set best_error [expr {abs($before)}]
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 3] {
        set net [[[lindex $entry 0] findITerm Y] getNet]
        foreach gate $gates {
            [$gate findITerm CLK] connect $net
        }
        estimate_parasitics -placement
        set error [expr {abs([sinks_mean $sinks] - $flop_mean)}]
        if {$error < $best_error - 3.0} {
            set best_nets [lrepeat [llength $gates] $net]
            set best_error $error
        }
    }
    foreach gate $gates net $best_nets {
        [$gate findITerm CLK] connect $net
    }
    estimate_parasitics -placement
    set after [expr {[sinks_mean $sinks] - $flop_mean}]
    if {$best_nets ne $nets} {
        incr balanced
        puts [format "post_cts.tcl: %s moved onto %s, registers %.1f ps from the mean flop, %.1f before" \
            [[lindex $gates 0] getName] [[lindex $best_nets 0] getName] $after $before]
    }
    set worst_after [tcl::mathfunc::max $worst_after [expr {abs($after)}]]
}
puts [format "post_cts.tcl: %d gate groups moved; registers of a gate %.1f ps from the mean flop at most before, %.1f after among those over %.0f ps" \
    $balanced $worst_before $worst_after $balance_limit]

# Leaf buffers to the flops' mean
# The leaves of the ungated tree still spread: at 4589c65, after routing, the registers of one leaf near the
# line column arrived 437 ps at SS and those of another in the west 350 ps, with the gates balanced. Each
# leaf buffer whose own registers lie more than 15 ps from the mean flop is sized, LVT and RVT from x4 to
# x12, to the master that the timer puts nearest the mean.
set leaf_masters {}
foreach vt {L R} {
    foreach size {4 6f 8 10 12} {
        set leaf_master [$db findMaster BUFx${size}_ASAP7_75t_$vt]
        if {$leaf_master ne "NULL"} {
            lappend leaf_masters $leaf_master
        }
    }
}
set trimmed 0
set leaf_worst_before 0.0
set leaf_worst_after 0.0
foreach entry $tree {
    set leaf [lindex $entry 0]
    set sinks {}
    set sink_pins {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]
                && ![regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [$inst getName]/CLK
            lappend sink_pins $iterm
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set before [expr {abs([sinks_mean $sinks] - $flop_mean)}]
    set leaf_worst_before [tcl::mathfunc::max $leaf_worst_before $before]
    if {$before <= $balance_limit} {
        continue
    }
    set original [$leaf getMaster]
    trim $leaf $leaf_masters $flop_mean $sink_pins -mean
    estimate_parasitics -placement
    set after [expr {abs([sinks_mean $sinks] - $flop_mean)}]
    if {$after > $before} {
        $leaf swapMaster $original
        estimate_parasitics -placement
        set after $before
    }
    if {[$leaf getMaster] ne $original} {
        incr trimmed
    }
    set leaf_worst_after [tcl::mathfunc::max $leaf_worst_after $after]
}
puts [format "post_cts.tcl: %d leaf buffers resized; a leaf's registers %.1f ps from the mean flop at most before, %.1f after among those over %.0f ps" \
    $trimmed $leaf_worst_before $leaf_worst_after $balance_limit]

# Scan chains along the tree's leaves
source [file join [file dirname [info script]] scan_restitch.tcl]

# Port budgets now count from the clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(DPP_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] resize_count.tcl]
set before [dpp_masters]
repair_timing_helper {*}$::env(POST_CTS_REPAIR_ARGS)
dpp_resized post_tree $before [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
source [file join [file dirname [info script]] port_buffers.tcl]
dpp_buffer_inputs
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

# Spares after the tree and its repair
source [file join [file dirname [info script]] spare_check.tcl]
dpp_check_spares "clock tree"
