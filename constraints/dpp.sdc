# dpp constraints, in ps and fF

# Mode: func or shift from SIGNOFF_MODE. Without it the layout flow gets func with scan_en left free.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "dpp.sdc: unknown mode $mode"
}

# Clock clk
if {$mode eq "shift"} {
    set period 5000
} else {
    set period 723
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram timing views are typical only, so the macros carry 10% instead of 5%. Their setup and
# hold times grow by 10% in both analyses, since shrinking a hold time would be optimistic.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
if {![llength $typical_only]} {
    error "dpp.sdc: the fakeram libraries are not loaded"
}
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# Test mode
if {$mode eq "shift"} {
    # Shift mode: every scan flop takes its SI pin and the clock gates are forced open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the synchronized reset is held inactive and the macro chip enables are held off.
    set_case_analysis 1 [get_ports scan_mode]
}
if {$mode eq "func"} {
    # Functional mode: scan_en is tied low. The layout flow leaves it free, so that the shift paths
    # between scan flops get their hold repair at the functional clock too.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: scan_mode is tied low, so the reset passes the synchronizer and the macros
    # are enabled. The layout flow leaves it free as well, because repair skips a net held constant
    # and its inverter's slew was then left over the limit.
    set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {outside budget ports} {
    set inputs [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

if {$mode eq "shift"} {
    # Every port but the clock and the reset
    port_budget $outside 2000 {tile_* status_* base_* out_* scan_*}
} else {
    # Tile input
    port_budget $outside [expr {0.4033 * $period}] {tile_*}

    # Status
    port_budget $outside [expr {0.3514 * $period}] {status_*}

    # Base input
    port_budget $outside [expr {0.5012 * $period}] {base_*}

    # Output
    port_budget $outside [expr {0.4494 * $period}] {out_*}

    # Scan ports at half the period. scan_en and scan_mode switch only in test, so the flow times them
    # from the clock edge: half a functional cycle would only cost buffers on their trees.
    if {$mode eq "flow"} {
        port_budget $outside [expr {$period / 2.0}] {scan_in* scan_out*}
        port_budget $outside 0 {scan_en scan_mode}
    } else {
        port_budget $outside [expr {$period / 2.0}] {scan_*}
    }
}

# Reset
# rst_n is asynchronous to clk and reaches only the first flop of the reset synchronizer, where the second
# flop resolves it. Its wire gets one period, so that the edge at which the block first sees a fall or a rise
# is the first or second edge after it, as the interface states. It has no hold relation to clk.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
