# Clock skew and insertion delay of a layout at one corner

set skew_limit 80.0
set corner $::env(TIMING_CORNER)
if {$corner ni {slow fast}} {
    error "clock_skew.tcl: TIMING_CORNER must be slow or fast, not $corner"
}

# Libraries of this corner only
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

# Layout
set layout $::env(LAYOUT)
if {![file exists $layout]} {
    error "clock_skew.tcl: no layout $layout"
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_def $layout
}

# Functional mode, with the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(DPP_SDC)
set_propagated_clock [all_clocks]

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

puts "clock_skew.tcl: $layout at the $corner corner, parasitics $parasitics"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Clock pins by kind
set groups [dict create flops {} macros {} "clock gates" {}]
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        dict lappend groups macros $pin
    } else {
        dict lappend groups flops $pin
    }
}
foreach cell [get_cells -filter "is_clock_gate == 1"] {
    dict lappend groups "clock gates" [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
}

# Insertion delay of the rising edge, midway between the early and late arrival
set sinks {}
puts [format "%-12s %7s %9s %9s %9s" "Clock pins" Count "Min (ps)" "Max (ps)" "Mean (ps)"]
dict for {group pins} $groups {
    if {![llength $pins]} {
        error "clock_skew.tcl: no $group found"
    }
    set latencies {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "clock_skew.tcl: [get_full_name $pin] has no clock arrival"
        }
        lappend latencies [expr {($early + $late) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "%-12s %7d %9.1f %9.1f %9.1f" $group [llength $pins] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean]
    # A clock gate sits at the top of its own subtree, so its clock pin is early by that subtree's delay.
    # The gating checks time it, and the skew below is taken over the flops and macros only.
    if {$group ne "clock gates"} {
        lappend sinks {*}$latencies
    }
}

# Transition and place of each SRAM clock pin, which its clock gate drives. The macro models' tables end at
# 227 ps of clock transition.
set flop_latencies {}
foreach pin [dict get $groups flops] {
    lappend flop_latencies [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_latencies] / [llength $flop_latencies]}]
set macro_table_end 227.0
set worst_transition 0.0
foreach pin [dict get $groups macros] {
    set transition [get_property $pin slew_max]
    set worst_transition [tcl::mathfunc::max $worst_transition $transition]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    puts [format "clock_skew.tcl: %s from %s (%s), transition %.1f ps, %.1f ps from the mean flop" \
        [get_full_name $pin] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
        $transition [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 - $flop_mean}]]
}
puts [format "clock_skew.tcl: SRAM clock transition at most %.1f ps, table end %.0f ps" $worst_transition $macro_table_end]
if {$worst_transition > $macro_table_end} {
    error "clock_skew.tcl: FAIL, an SRAM clock transition beyond the macro model's table"
}

set skew [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]
puts [format "clock_skew.tcl: skew over flops and macros %.1f ps at the %s corner, limit %.0f ps" \
    $skew $corner $skew_limit]
if {$skew > $skew_limit} {
    error "clock_skew.tcl: FAIL, skew over the limit"
}
puts "clock_skew.tcl: PASS"
