# Extraction of a routed DEF as the sign-off run extracts it: OpenRCX with each cut layer's resistance from
# the platform. The layout tool's own extraction spreads the capacitance of long clock wires differently, and
# read the SRAM clocks 7 ps earlier against their writers than sign-off did.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# setRC.tcl gives the cuts in kilohms and stops at V8; the database holds ohms, and V9 takes V8's value.
set tech [ord::get_db_tech]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc_file
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
