# Input port buffers. Every input but the clock meets one buffer or inverter of its own before any logic,
# so that the block's input pins present one known load to the chip. The flow buffers the ports at global
# placement, but its later steps may take a buffer out or fold it into the logic behind it (status_ready
# met an AND2 and an OR2 directly in the final layout of 859e6e9). Sourced by the hooks that end with a
# legalization, and by the ECO round, which fails if a port is still unbuffered after it.

# The cell that the flow's own port buffering uses
set ::dpp_port_buffer_cell BUFx3_ASAP7_75t_SL

# Inputs whose net reaches anything but a single buffer or inverter
proc dpp_unbuffered_inputs {} {
    set block [ord::get_db_block]
    set clock [$block findBTerm clk]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || $bterm eq $clock} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
            set master [[[lindex $loads 0] getInst] getMaster]
            if {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                continue
            }
        }
        lappend ports $bterm
    }
    return $ports
}

# Puts a buffer beside each unbuffered input's pin; returns how many it put in
proc dpp_buffer_inputs {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ports [dpp_unbuffered_inputs]
    foreach bterm $ports {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set name [$bterm getName]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::dpp_port_buffer_cell \
            -location [list $x $y] -buffer_name input_[regsub -all {\W} $name _]
        puts "port_buffers.tcl: buffered input $name"
    }
    return [llength $ports]
}
