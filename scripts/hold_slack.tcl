# Hold slack behind each hold buffer at one corner and mode, summed up by the classes of hold_buffers.py

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
if {$corner ni {slow fast} || $mode ni {func shift}} {
    error "hold_slack.tcl: TIMING_CORNER must be slow or fast and TIMING_MODE func or shift"
}
proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}
foreach name {BUFFERS TABLE} {
    if {[setting $name] eq ""} {
        error "hold_slack.tcl: give $name"
    }
}
set netlist [setting NETLIST]
set layout [setting LAYOUT]
set spef [setting SPEF]
foreach file [list $::env(BUFFERS) $netlist $layout $spef] {
    if {$file ne "" && ![file exists $file]} {
        error "hold_slack.tcl: no file $file"
    }
}

# Libraries of this corner only
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

# A netlist with parasitics from SPEF, or a layout database with the flow's own estimate
if {$netlist ne "" && $spef ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $::env(DESIGN_NAME)
    set parasitics [file tail $spef]
} elseif {[file extension $layout] eq ".odb"} {
    read_db $layout
    set parasitics [expr {[setting ESTIMATE] eq "placement" ? "placement" : "global_routing"}]
} else {
    error "hold_slack.tcl: give NETLIST and SPEF, or LAYOUT as a database"
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(DPP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -$parasitics
    set parasitics "estimated from $parasitics"
}

# Margin that the flow aims at above the 8 ps uncertainty, in ps
set target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 5.0}]

# Buffers and their classes
set buffers [open $::env(BUFFERS)]
gets $buffers header
if {[lrange [split $header \t] 0 3] ne {buffer master stage class}} {
    error "hold_slack.tcl: $::env(BUFFERS) is not a table of hold_buffers.py"
}
set rows {}
while {[gets $buffers line] >= 0} {
    lassign [split $line \t] name master stage class endpoints
    lappend rows [list $name $stage $class $endpoints]
}
close $buffers
if {![llength $rows]} {
    error "hold_slack.tcl: no buffer in $::env(BUFFERS)"
}

# Worst hold slack through each buffer and the buffer's own early delay, in ps as the SDC is
set table [open $::env(TABLE) w]
puts $table "buffer\tstage\tclass\tslack\tdelay"
set groups [dict create]
set untimed 0
foreach row $rows {
    lassign $row name stage class endpoints
    set input [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/Y]
    if {![llength $input] || ![llength $output]} {
        error "hold_slack.tcl: $name is not in the design"
    }
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr untimed
        puts $table "$name\t$stage\t$class\t\t"
        continue
    }
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    puts $table [format "%s\t%s\t%s\t%.2f\t%.2f" $name $stage $class $slack $delay]
    dict lappend groups [list $class $endpoints] [list $slack $delay]
}
close $table
if {![dict size $groups]} {
    error "hold_slack.tcl: no hold buffer is timed in $mode"
}

# Surplus: buffers in a chain (the buffers in front of one set of endpoints) whose delay the worst
# endpoint could give up and still meet the target
set summary [dict create]
dict for {key entries} $groups {
    set class [lindex $key 0]
    set slack [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
    set delay [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries]}]
    set surplus [expr {$delay > 0 ? min([llength $entries], int(floor(($slack - $target) / $delay))) : 0}]
    dict lappend summary $class [list $slack [llength $entries] [expr {max($surplus, 0)}]]
}

puts [format "hold_slack.tcl: %s, %s corner, %s; target %.1f ps above the uncertainty; %d buffers untimed" \
    $mode $corner $parasitics $target $untimed]
puts [format "%-22s %8s %7s %10s %10s %9s %8s" Class Buffers Chains "Worst" "Median" "Over 20" Surplus]
foreach class {"port input" "macro input" "scan shift" "register to register" "other"} {
    if {![dict exists $summary $class]} {
        continue
    }
    set chains [dict get $summary $class]
    set slacks [lsort -real [lmap chain $chains { lindex $chain 0 }]]
    set buffers [tcl::mathop::+ {*}[lmap chain $chains { lindex $chain 1 }]]
    set surplus [tcl::mathop::+ {*}[lmap chain $chains { lindex $chain 2 }]]
    set over [llength [lmap value $slacks { if {$value > 20.0} { set value } else continue }]]
    puts [format "%-22s %8d %7d %10.1f %10.1f %9d %8d" $class $buffers [llength $chains] [lindex $slacks 0] \
        [lindex $slacks [expr {[llength $slacks] / 2}]] $over $surplus]
}
