# Clock tree Vt trim on the extracted wires of the routed design

# The tree stage balances on placement parasitics, and routing moves each gated subtree and SRAM clock by 10
# to 30 ps from that estimate. Here the clock cells above the earliest and the latest sinks are swapped to
# another threshold voltage of the same footprint, one at a time, while the sign-off skew falls. Pins and
# wires stay as routed, so the extraction still holds and no net is routed again.
set trim_target 74.0
set trim_fast_limit 76.0
set trim_steps_most 40

set trim_sinks [all_registers -clock_pins -edge_triggered]
set trim_vts {SL L R}

# Sink arrival at one corner, midway between the early and late rising edge, as make skew takes it
proc trim_latencies {scene} {
    set latencies {}
    foreach pin $::trim_sinks {
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "clock_trim.tcl: no rising clock arrival at [get_full_name $pin]"
        }
        lappend latencies [expr {($early + $late) / 2.0}]
    }
    return $latencies
}

proc trim_spread {latencies} {
    set sorted [lsort -real -indices $latencies]
    list [expr {[lindex $latencies [lindex $sorted end]] - [lindex $latencies [lindex $sorted 0]]}] \
        [lindex $sorted 0] [lindex $sorted end]
}

# Clock cells from a sink up to the root, nearest first
proc trim_ancestors {pin} {
    set block [ord::get_db_block]
    set iterm [$block findITerm [get_full_name $pin]]
    set cells {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return $cells
        }
        set inst [$driver getInst]
        lappend cells $inst
        set iterm {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                set iterm $input
            }
        }
        if {$iterm eq {}} {
            return $cells
        }
    }
}

# The same cell at the next threshold voltage, faster (-1) or slower (+1), or nothing
proc trim_neighbour {inst step} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem vt]} {
        return {}
    }
    set index [expr {[lsearch $::trim_vts $vt] + $step}]
    if {$index < 0 || $index >= [llength $::trim_vts]} {
        return {}
    }
    set master [[ord::get_db] findMaster $stem[lindex $::trim_vts $index]]
    if {$master eq "NULL"} {
        return {}
    }
    return $master
}

proc trim_swap {inst master} {
    set locked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $locked
}

set slow_latencies [trim_latencies slow]
lassign [trim_spread $slow_latencies] slow_skew earliest latest
lassign [trim_spread [trim_latencies fast]] fast_skew
puts [format "clock_trim.tcl: skew %.1f ps at SS and %.1f ps at FF before the trim" $slow_skew $fast_skew]
set trimmed {}
set step 0
while {$step < $trim_steps_most && ($slow_skew > $trim_target || $fast_skew > $trim_fast_limit)} {
    incr step

    # A cell above the latest sink is made faster, one above the earliest slower, unless it drives both.
    set early_cells [trim_ancestors [lindex $trim_sinks $earliest]]
    set late_cells [trim_ancestors [lindex $trim_sinks $latest]]
    set candidates {}
    foreach inst $late_cells {
        if {$inst ni $early_cells && $inst ni $trimmed} {
            lappend candidates [list $inst -1]
        }
    }
    foreach inst $early_cells {
        if {$inst ni $late_cells && $inst ni $trimmed} {
            lappend candidates [list $inst 1]
        }
    }

    # Each candidate is measured at SS and the best kept, if FF stays within its limit.
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate inst direction
        set master [trim_neighbour $inst $direction]
        if {$master eq {}} {
            continue
        }
        set was [$inst getMaster]
        trim_swap $inst $master
        lappend ranked [list $inst $master [lindex [trim_spread [trim_latencies slow]] 0]]
        trim_swap $inst $was
    }
    set accepted 0
    foreach entry [lsort -real -index 2 $ranked] {
        lassign $entry inst master skew
        if {$skew > $slow_skew - 0.2} {
            break
        }
        set was [$inst getMaster]
        trim_swap $inst $master
        set fast [lindex [trim_spread [trim_latencies fast]] 0]
        if {$fast <= max($fast_skew, $trim_fast_limit)} {
            puts [format "clock_trim.tcl: %s %s to %s, skew %.1f ps at SS and %.1f ps at FF" \
                [$inst getName] [$was getName] [$master getName] $skew $fast]
            lappend trimmed $inst
            set fast_skew $fast
            set accepted 1
            break
        }
        trim_swap $inst $was
    }
    if {!$accepted} {
        break
    }
    set slow_latencies [trim_latencies slow]
    lassign [trim_spread $slow_latencies] slow_skew earliest latest
}
puts [format "clock_trim.tcl: %d clock cells swapped, skew %.1f ps at SS and %.1f ps at FF after the trim, aim %.0f ps" \
    [llength $trimmed] $slow_skew $fast_skew $trim_target]
