# Masters before the placement's repair of slews, loads and long wires
source [file join [file dirname [info script]] resize_count.tcl]
set ::dpp_masters_before_resize [dpp_masters]
