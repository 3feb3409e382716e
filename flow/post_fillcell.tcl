# Spares after detailed routing and filler cells
source [file join [file dirname [info script]] spare_check.tcl]
dpp_check_spares "detailed route"
