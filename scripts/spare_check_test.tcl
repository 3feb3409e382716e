# The spare check on a layout as it stands, then on the same layout with one spare removed

read_db $::env(LAYOUT)
source $::env(SPARE_CHECK)

if {[catch {dpp_check_spares "as built"} message]} {
    error "spare_check_test.tcl: the check fails on the layout as built: $message"
}

set block [ord::get_db_block]
set victim [$block findInst $::env(SPARE_REMOVED)]
if {$victim eq "NULL"} {
    error "spare_check_test.tcl: no cell $::env(SPARE_REMOVED) to remove"
}
$victim setDoNotTouch 0
foreach iterm [$victim getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $victim
if {![catch {dpp_check_spares "$::env(SPARE_REMOVED) removed"} message]} {
    error "spare_check_test.tcl: the check passes with $::env(SPARE_REMOVED) removed"
}
puts "spare_check_test.tcl: the check fails as it must: $message"
