# Clock tree settings and the macro clock pins

# Clock wires are estimated on M5, where the tree is routed. The platform's clock value assumes a far
# more resistive layer and would have the tree builder insert more levels than it needs.
set_wire_rc -clock -layer M5

# Macro clock pins off clk
# Left on clk, the nine SRAM clock pins would get a tree of their own and be clocked well apart from
# the flops. They are taken off here and hung on the register tree in post_cts.tcl.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        error "pre_cts.tcl: [$inst getName] is not clocked by clk"
    }
    $pin disconnect
    lappend ::macro_clock_pins $pin
}
puts "pre_cts.tcl: [llength $::macro_clock_pins] macro clock pins taken off clk"
