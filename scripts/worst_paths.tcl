# The worst setup endpoints of a layout at one corner in the functional mode, one line for each
# endpoint's worst path: slack, depth, the late clock arrival at the launching register and the early one at
# the capturing register, and the
# clock gate that each of the two hangs on

set corner $::env(TIMING_CORNER)
if {$corner ni {slow fast}} {
    error "worst_paths.tcl: TIMING_CORNER must be slow or fast, not $corner"
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

set netlist $::env(NETLIST)
set spef $::env(SPEF)
foreach file [list $netlist $spef] {
    if {![file exists $file]} {
        error "worst_paths.tcl: no file $file"
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(DPP_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts "worst_paths.tcl: $netlist at the $corner corner, parasitics from $spef"

# The clock gate above a register's clock pin: the first cell on the way up the tree that is a clock gate,
# or "-" for a register on the free tree
proc gate_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne "" && $net ne "NULL"} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            return -
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell is_clock_gate]} {
            return [get_full_name $cell]
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return -
        }
        set net [get_nets -quiet -of_objects $inputs]
    }
    return -
}

proc clock_pin {cell_pin} {
    set cell [get_cells -of_objects $cell_pin]
    lindex [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] 0
}

# Clock arrival at a register's clock pin, late for the launch and early for the capture, as a setup
# check takes them (before the common path's pessimism is given back)
proc arrival_ps {pin edge} {
    if {$pin eq ""} {
        return -
    }
    set value [get_property $pin arrival_${edge}_rise]
    if {![string is double -strict $value]} {
        return -
    }
    format %.1f $value
}

# Optionally only the paths from and to registers whose names match Tcl regular expressions
set count $::env(PATH_COUNT)
set through {}
foreach {variable option} {PATH_FROM -from PATH_TO -to} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set cells [get_cells -quiet -regexp $::env($variable)]
        if {![llength $cells]} {
            error "worst_paths.tcl: no register matches $::env($variable)"
        }
        lappend through $option $cells
    }
}
set ends [find_timing_paths {*}$through -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $cell} {
            lappend cells $cell
        }
    }
    set depth [expr {max([llength $cells] - 2, 0)}]
    set start_clock [expr {[get_property $start_pin is_port] ? "" : [clock_pin $start_pin]}]
    set end_clock [expr {[get_property $end_pin is_port] ? "" : [clock_pin $end_pin]}]
    lappend rows [list [get_property $end slack] $depth [arrival_ps $start_clock max] [arrival_ps $end_clock min] \
        [expr {$start_clock eq "" ? "-" : [gate_of $start_clock]}] [expr {$end_clock eq "" ? "-" : [gate_of $end_clock]}] \
        [get_full_name $start_pin] [get_full_name $end_pin]]
}
set rows [lsort -real -index 0 $rows]
set table [open $::env(TABLE) w]
puts $table "slack_ps\tdepth\tlaunch_ps\tcapture_ps\tlaunch_gate\tcapture_gate\tstart\tend"
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    puts $table [join [lreplace $row 0 0 [format %.1f [lindex $row 0]]] \t]
}
close $table
set written [llength [lrange $rows 0 [expr {$count - 1}]]]
puts "worst_paths.tcl: $written endpoints written"

# The paths of the worst endpoints in full, with the clock paths, in the log
set shown [expr {[info exists ::env(PATH_SHOWN)] ? $::env(PATH_SHOWN) : 5}]
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
    report_checks -to [lindex $row end] -path_delay max -path_group clk -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1
}
