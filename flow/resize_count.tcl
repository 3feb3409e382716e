# Cells that a repair resized, and the setup slack of the paths through them afterwards
#
#   set before [dpp_masters]
#   ... a repair ...
#   dpp_resized LABEL $before MARGIN_PS
#
# A cell counts as resized when it keeps its name and changes master: up or down in drive within one Vt,
# a swap of Vt at the same size, or both (counted with the size). Cells that the repair added or removed
# are not counted here (its own log gives them). The list goes to REPORTS_DIR/resized_LABEL.tsv with the
# worst setup slack through each cell's output after the repair, and one line of the log gives the counts
# and how many of the resized cells lie on paths that end more than 50 ps above MARGIN_PS.

proc dpp_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc dpp_cell_parts {master} {
    if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
        return [list $base $vt]
    }
    return [list $master {}]
}

proc dpp_resized {label before margin} {
    set block [ord::get_db_block]
    set counts [dict create up 0 down 0 vt 0]
    set vt_counts [dict create]
    set far 0
    set unknown 0
    set table [open $::env(REPORTS_DIR)/resized_$label.tsv w]
    puts $table "cell\tbefore\tafter\tkind\tslack_ps"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        set was [dict get $before $name]
        set master [$inst getMaster]
        set now [$master getName]
        if {$was eq $now} {
            continue
        }
        lassign [dpp_cell_parts $was] was_base was_vt
        lassign [dpp_cell_parts $now] now_base now_vt
        if {$was_base eq $now_base} {
            set kind vt
            dict incr vt_counts "$was_vt>$now_vt"
        } else {
            set old [[ord::get_db] findMaster $was]
            set old_area [expr {$old eq "NULL" ? 0 : [$old getWidth]}]
            set kind [expr {[$master getWidth] >= $old_area ? "up" : "down"}]
        }
        dict incr counts $kind
        # Worst setup slack through the cell: the least of its output pins' slacks
        set slack {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
                if {[llength $pin]} {
                    set value [get_property $pin slack_max]
                    if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq {} || $value < $slack)} {
                        set slack $value
                    }
                }
            }
        }
        if {$slack eq {}} {
            incr unknown
            set shown -
        } else {
            set shown [format %.1f $slack]
            if {$slack > $margin + 50.0} {
                incr far
            }
        }
        puts $table "$name\t$was\t$now\t$kind\t$shown"
    }
    close $table
    set total [expr {[dict get $counts up] + [dict get $counts down] + [dict get $counts vt]}]
    puts [format "resize_count.tcl: %s: %d cells resized (%d up, %d down, %d Vt swaps: %s); %d on paths more than 50 ps above the %.0f ps margin, %d untimed" \
        $label $total [dict get $counts up] [dict get $counts down] [dict get $counts vt] \
        [join [lmap {swap count} [lsort -stride 2 $vt_counts] { set _ "$swap $count" }] ", "] $far $margin $unknown]
    return $total
}
