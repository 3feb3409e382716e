# Power of a layout at TT on the activity of one bench run

set run $::env(POWER_RUN)
set activity $::env(ACTIVITY)
if {![file exists $activity]} {
    error "power_report.tcl: no activity $activity"
}

# Libraries at TT, every Vt, and the macros
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}

# Layout
set layout $::env(LAYOUT)
if {![file exists $layout]} {
    error "power_report.tcl: no layout $layout"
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

# Constraints. The layout's driving cells name the SS library, so those lines are left out and the
# inputs switch with no transition time.
set constraints [open $::env(CONSTRAINTS)]
set kept [file join $::env(LOG_DIR) ${run}.sdc]
set output [open $kept w]
foreach line [split [read $constraints] \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $output $line
    }
}
close $constraints
close $output
read_sdc $kept

# The clock at the period of the run, which the layout's constraints may not share
set period [expr {$::env(PERIOD_NS) * 1000.0}]
set clock [get_clocks clk]
if {![llength $clock]} {
    error "power_report.tcl: the constraints define no clock clk"
}
if {abs([get_property $clock period] - $period) > 0.01} {
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [get_clocks clk]
}
puts [format "power_report.tcl: clock clk at %.1f ps" [get_property [get_clocks clk] period]]

read_spef $::env(SPEF)

# Activity, with densities in transitions per ns. The simulator writes no scope for a kit cell, so read_saif finds only the ports and the
# macro pins. Every pin of a net then takes the activity that the file gives the net.
read_saif -scope $::env(ACTIVITY_SCOPE) $activity

set scope [split $::env(ACTIVITY_SCOPE) /]
set open {}
set records [dict create]
set saif [open $activity]
while {[gets $saif line] >= 0} {
    if {[regexp {^\(TIMESCALE (\d+) (\w+)\)} $line -> count unit]} {
        set timescale [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
        set duration [expr {$duration * $timescale}]
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
        lappend open $name
    } elseif {$line eq "(NET"} {
        lappend open NET
    } elseif {$line eq ")"} {
        set open [lrange $open 0 end-1]
    } elseif {$open eq [concat $scope NET]
              && [regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)} $line -> name high toggles]} {
        dict set records [string map {\\ {}} $name] [list $high $toggles]
    }
}
close $saif
set_cmd_units -time ns

foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $records $name]} {
        continue
    }
    lassign [dict get $records $name] high toggles
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
        set_power_activity -pins $pins -density [expr {$toggles / $duration}] \
            -duty [expr {$high * $timescale / $duration}]
    }
}
puts [format "power_report.tcl: %d nets in the activity, over %.1f ns" [dict size $records] $duration]

puts "power_report.tcl: $layout, $::env(SPEF), activity of $run from $activity"
report_power -digits 3

# Pins by the origin of their activity. The timer gives the pins of the ungated tree the clock's own
# activity, which equals the run's.
set origins [dict create user 0 saif 0 clock 0]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "internal" && [get_nets -quiet -of_objects $pin] ne ""} {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
set others [expr {$pins - [dict get $origins user] - [dict get $origins saif] - [dict get $origins clock]}]
puts [format "power_report.tcl: %d pins, %d with the run's activity, %d with the clock's, %d with neither" \
    $pins [expr {[dict get $origins user] + [dict get $origins saif]}] [dict get $origins clock] $others]

# Groups and total in mW. The timer lists the total first, then sequential, combinational, clock and
# macro, each as internal, switching, leakage and total.
set table [open $::env(TABLE) w]
set groups [sta::design_power [sta::cmd_scene]]
puts $table [join [list run sequential combinational clock macro total] \t]
set values {}
foreach index {1 2 3 4 0} {
    lappend values [format %.3f [expr {1e3 * [lindex $groups [expr {4 * $index + 3}]]}]]
}
puts $table [join [concat $run $values] \t]
close $table

# Each macro: power, the chip enable's duty and the share of cycles with a clock edge
set clock_density [lindex [get_property [get_ports clk] activity] 0]
set macros [open $::env(MACRO_TABLE) w]
puts $macros [join [list run macro cell total_mw enable_duty clock_duty] \t]
foreach cell [get_cells -filter "is_memory == 1"] {
    set power [sta::instance_power $cell [sta::cmd_scene]]
    set enable [get_property [get_pins -of_objects $cell -filter "lib_pin_name == ce_in"] activity]
    set clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == clk"] activity]
    puts $macros [join [list $run [get_full_name $cell] [get_property $cell ref_name] \
        [format %.3f [expr {1e3 * [lindex $power 3]}]] [format %.3f [lindex $enable 1]] \
        [format %.4f [expr {[lindex $clock 0] / $clock_density}]]] \t]
}
close $macros
puts "power_report.tcl: done"
