# Placement guides off, any input the port buffering missed, then the scan chains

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

source [file join [file dirname [info script]] scan_stitch.tcl]
