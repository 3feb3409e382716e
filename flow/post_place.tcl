# Supply pins of the cells added since the grid was built
global_connect

# Spares after detailed placement
source [file join [file dirname [info script]] spare_check.tcl]
dpp_check_spares "detailed placement"
