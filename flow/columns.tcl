# The design's column description (DPP_COLUMNS) as a Tcl dict, read once

set ::dpp_flow_dir [file dirname [file normalize [info script]]]

proc dpp_columns {} {
    if {![info exists ::dpp_columns]} {
        set ::dpp_columns [exec python3 [file join $::dpp_flow_dir columns.py] $::env(DPP_COLUMNS) --tcl]
    }
    return $::dpp_columns
}

proc dpp_column {key} {
    dict get [dpp_columns] $key
}

# Instance names as the description writes them, without the escapes of bus indices
proc dpp_plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# A regular expression that matches a name literally
proc dpp_literal {name} {
    regsub -all {[][$^.()*+?{}|\\]} $name {\\&}
}
