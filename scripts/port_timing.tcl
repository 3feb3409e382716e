# Setup, hold and clock-to-output of every stream port at one corner, from a timing model or the netlist

proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc need {file} {
    if {$file eq "" || ![file exists $file]} {
        error "port_timing.tcl: no file '$file'"
    }
}

set corner [setting TIMING_CORNER]
if {$corner ni {SS TT FF}} {
    error "port_timing.tcl: TIMING_CORNER must be SS, TT or FF, not '$corner'"
}
set model [setting MODEL]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting PORT_SDC]
need $sdc

# Technology and the block's abstract or the kit's cells
need $::env(TECH_LEF)
read_lef $::env(TECH_LEF)
if {$model ne ""} {
    set abstract [setting ABSTRACT]
    set top_netlist [setting TOP_NETLIST]
    foreach file [list $model $abstract $top_netlist] {
        need $file
    }
    read_lef $abstract
    read_liberty $model
    read_verilog $top_netlist
    link_design $::env(DESIGN_NAME)_top
    set source "model $model"
} elseif {$netlist ne ""} {
    foreach file [list $netlist $spef] {
        need $file
    }
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    set libraries [dict get {SS WC TT TC FF BC} $corner]
    foreach library [concat $::env(${libraries}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }
    read_verilog $netlist
    link_design $::env(DESIGN_NAME)
    set source "netlist $netlist with $spef"
} else {
    error "port_timing.tcl: give MODEL or NETLIST"
}

read_sdc $sdc

# The netlist's SRAM macros get the block's 10%, as in its own constraints
if {$netlist ne ""} {
    set typical_only [get_lib_cells {*/fakeram*}]
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
    set_timing_derate -early -cell_check 1.10 $typical_only
    set_timing_derate -late -cell_check 1.10 $typical_only
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $spef
}
puts "port_timing.tcl: $corner corner, $source"

# Worst slack over the paths from or to one port, or nothing where no path is timed
proc worst_slack {direction port delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# An input's setup and hold times and an output's longest and shortest clock-to-output time, from the
# slacks at zero port delay: setup and longest are the period less the setup slack, hold is the hold
# slack negated and shortest is the hold slack.
set period [get_property [get_clocks clk] period]
set table [open [setting TABLE] w]
set timed 0
foreach port [get_ports {tile_* status_* base_* out_*}] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set setup [worst_slack $direction $port max]
    set hold [worst_slack $direction $port min]
    if {$setup eq "" || $hold eq ""} {
        puts $table [join [list $name $direction - -] \t]
        continue
    }
    incr timed
    set late [expr {$period - $setup}]
    set early [expr {$direction eq "input" ? -$hold : $hold}]
    puts $table [join [list $name $direction [format %.2f $late] [format %.2f $early]] \t]
}
close $table
puts "port_timing.tcl: $timed stream ports timed"
if {!$timed} {
    error "port_timing.tcl: no stream port is timed"
}
