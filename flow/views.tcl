# Hand-off views of the final layout at one corner (VIEW_CORNER: SS, TT or FF), each corner in a session
# of its own: with several corners loaded, the fast model would get the slow clock-to-output.

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set libraries [dict get {SS WC TT TC FF BC} $corner]
foreach library [concat $::env(${libraries}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(LAYOUT)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# Constraints without the input drivers. A model written with them counts the slow library's BUFx4
# into every input arc, and a chip that places the block would read hold about 25 ps too optimistic.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set source [open $::env(DPP_SDC)]
set constraints [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set undriven [file join $views dpp_undriven.sdc]
set copy [open $undriven w]
puts $copy $constraints
close $copy
read_sdc $undriven

# The output loads of the constraints are timed right only once the parasitics are read again.
read_spef $::env(SPEF)
write_timing_model -library_name dpp_$corner -cell_name dpp $views/dpp_$corner.lib

# Abstract and the constraints of the block as closed, written once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/dpp.lef

    # M9 holds nothing but the supply straps, which are the block's pins, so the blockage that the
    # abstract puts over the whole block on M9 goes. The chip's own M9 straps land on these pins.
    set file [open $views/dpp.lef]
    set abstract [read $file]
    close $file
    set found [regsub {(\n\s*OBS\M.*?)\n\s*LAYER M9 ;\n\s*RECT[^;]*;} $abstract {\1} abstract]
    if {!$found} {
        error "views.tcl: the abstract has no M9 blockage to take out"
    }
    set file [open $views/dpp.lef w]
    puts -nonewline $file $abstract
    close $file

    read_sdc $::env(DPP_SDC)
    write_sdc -no_timestamp $views/dpp.sdc
}
file delete $undriven
