# Worst slack of the pipe enable and coefficient broadcast endpoints, the clock gates' enables and the SRAM
# inputs at one corner

set corner $::env(TIMING_CORNER)
if {$corner ni {slow fast}} {
    error "flat_timing.tcl: TIMING_CORNER must be slow or fast, not $corner"
}
proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# Libraries of this corner only
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}

# Design
set layout [setting LAYOUT]
set netlist [setting NETLIST]
set spef [setting SPEF]
foreach file [list $layout $netlist $spef] {
    if {$file ne "" && ![file exists $file]} {
        error "flat_timing.tcl: no file $file"
    }
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
    set design $layout
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    if {$layout ne ""} {
        read_def $layout
        set design $layout
    } elseif {$netlist ne ""} {
        read_verilog $netlist
        link_design $::env(DESIGN_NAME)
        set design $netlist
    } else {
        error "flat_timing.tcl: give NETLIST or LAYOUT"
    }
}

# Functional mode, with the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(DPP_SDC)
set_propagated_clock [all_clocks]

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
    set parasitics "from $spef"
} elseif {$layout ne ""} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    error "flat_timing.tcl: a netlist alone needs SPEF"
}
puts "flat_timing.tcl: $design at the $corner corner, parasitics $parasitics"

# Timing endpoints that the outputs of some registers reach through logic. The scan inputs and the scan
# outputs are left out, because the chain links are timed in shift.
proc fanout_endpoints {registers} {
    set endpoints {}
    set seen [dict create]
    set front [get_pins -of_objects $registers -filter "direction == output"]
    while {[llength $front]} {
        set next {}
        # A cell output that drives nothing, such as an adder's unused carry, has no net to follow.
        set nets {}
        foreach pin $front {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && $net ne "NULL"} {
                lappend nets $net
            }
        }
        foreach net $nets {
            if {[dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
                if {![string match scan_out* [get_full_name $port]]} {
                    lappend endpoints $port
                }
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set timed [expr {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]}]
                if {$timed || [get_property $cell is_memory]} {
                    if {![get_property $load is_clock] && [get_property $load name] ne "SI"} {
                        lappend endpoints $load
                    }
                } else {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set front $next
    }
    return $endpoints
}

# Worst path over every path group, from the sources or from anywhere
proc worst {sources endpoints delay} {
    set worst [list "" ""]
    set from [expr {[llength $sources] ? [list -from $sources] : {}}]
    foreach path [find_timing_paths {*}$from -to $endpoints -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {[lindex $worst 0] eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# Sections: the full-flag register and its copies, and the per-channel coefficient registers, under the
# design's prefix. The patterns can be given as ENABLE_REGISTERS and COEFFICIENT_REGISTERS.
source [file join [file dirname [info script]] .. flow columns.tcl]
set prefix [dpp_literal [dpp_column prefix]]
set sections [dict create \
    "pipe enable" [string cat $prefix {u_out\.pipe_en(_copy\[[0-9]+\])?\$.*}] \
    "coefficient broadcast" [string cat $prefix {u_[vh]filter\.coef\[.*}]]
foreach {section name} {"pipe enable" ENABLE_REGISTERS "coefficient broadcast" COEFFICIENT_REGISTERS} {
    if {[setting $name] ne ""} {
        dict set sections $section [setting $name]
    }
}
set corner_name [dict get {slow SS fast FF} $corner]

set table [open $::env(TABLE) w]
set missing {}
dict for {section pattern} $sections {
    set sources [get_cells -quiet -regexp $pattern]
    set endpoints [fanout_endpoints $sources]
    puts "flat_timing.tcl: $section: [llength $sources] registers matching $pattern reach [llength $endpoints] endpoints"
    if {![llength $sources] || ![llength $endpoints]} {
        lappend missing $section
        continue
    }
    lassign [worst $sources $endpoints max] setup setup_end
    lassign [worst $sources $endpoints min] hold hold_end
    if {$setup eq "" || $hold eq ""} {
        lappend missing $section
        continue
    }
    set row [list $section $corner_name [llength $endpoints] [format %.1f $setup] $setup_end [format %.1f $hold] $hold_end]
    puts $table [join $row \t]
    report_checks -from $sources -to $endpoints -path_delay max -fields {fanout capacitance slew} -digits 1
    report_checks -from $sources -to $endpoints -path_delay min -digits 1
}
# Sections by their endpoints: the enables of every clock gate, those of the SRAM clock gates alone, which
# sit furthest up the tree, and the SRAM inputs, whose hold is the thinnest class
set gate_enables [get_pins -of_objects [get_cells -filter "is_clock_gate == 1"] -filter "direction == input && name == ENA"]
set sram_gate_enables [get_pins -of_objects [get_cells -regexp {.*u_clock_gate\.u_cell}] -filter "name == ENA"]
set sram_inputs [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "direction == input && is_clock == 0"]
foreach {section endpoints} [list "clock gate enables" $gate_enables "SRAM clock gate enables" $sram_gate_enables \
        "SRAM inputs" $sram_inputs] {
    puts "flat_timing.tcl: $section: [llength $endpoints] endpoints"
    if {![llength $endpoints]} {
        lappend missing $section
        continue
    }
    lassign [worst {} $endpoints max] setup setup_end
    lassign [worst {} $endpoints min] hold hold_end
    if {$setup eq "" || $hold eq ""} {
        lappend missing $section
        continue
    }
    set row [list $section $corner_name [llength $endpoints] [format %.1f $setup] $setup_end [format %.1f $hold] $hold_end]
    puts $table [join $row \t]
    report_checks -to $endpoints -path_delay max -fields {fanout capacitance slew} -digits 1
    report_checks -to $endpoints -path_delay min -digits 1
}
close $table
if {[llength $missing]} {
    error "flat_timing.tcl: no registers, endpoints or timed paths for [join $missing { and }]"
}
