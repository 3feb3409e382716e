# Placement guides off, any input the port buffering missed, the spare islands, then the scan chains

foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

source [file join [file dirname [info script]] port_buffers.tcl]
dpp_buffer_inputs

# Spare islands, before the chains so that their flops join them
source [file join [file dirname [info script]] spares.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]
dpp_check_spares "global placement" -enable_open 1
