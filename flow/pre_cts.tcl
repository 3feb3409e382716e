# Clock tree settings and the macro clock pins

# Clock wires are estimated on M5, where the tree is routed. The platform's clock value assumes a far
# more resistive layer and would have the tree builder insert more levels than it needs.
set_wire_rc -clock -layer M5

# Macro clock gates off clk
# Each SRAM's clock pin is driven by the clock gate of its wrapper. Left on clk, these gates would be
# balanced as ordinary sinks and their macros clocked a gate delay after the flops. They are taken off
# here and hung on the register tree in post_cts.tcl, each beside its macro's clock pin.
set ::macro_clock_pins {}
set ::macro_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set gate {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq {}} {
        error "pre_cts.tcl: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "clk"} {
        error "pre_cts.tcl: the clock gate [$gate getName] is not clocked by clk"
    }
    $gate_clock disconnect
    lappend ::macro_clock_pins $pin
    lappend ::macro_clock_gates $gate
}
puts "pre_cts.tcl: [llength $::macro_clock_gates] macro clock gates taken off clk"
