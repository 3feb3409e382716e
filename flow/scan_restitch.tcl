# Scan chains in clock-leaf order, once the tree is built

# Each chain keeps its flops and its bays, and only its order changes: the flops of one leaf buffer
# follow one another, and the leaves come in the order in which the chain first reached them. A link
# between two leaves can see the tree's full skew and needs hold buffers at the fast corner, while a
# link within one leaf needs none.

set block [ord::get_db_block]

proc restitch_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc restitch_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The scan flop that drives a net, past buffers and inverters, or nothing
proc restitch_source {net} {
    while {$net ne "NULL"} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1} {
            return {}
        }
        set inst [lindex $drivers 0]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![restitch_repeater $inst]} {
            return {}
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# Links from each stitched flop to the next
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        error "scan_restitch.tcl: [$inst getName] has no scan input"
    }
    set previous [restitch_source $net]
    if {$previous eq ""} {
        lappend heads $inst
    } else {
        if {[dict exists $next $previous]} {
            error "scan_restitch.tcl: [$previous getName] drives two scan inputs"
        }
        dict set next $previous $inst
    }
}
if {[llength $heads] != 8} {
    error "scan_restitch.tcl: [llength $heads] chain heads, not 8"
}

# The buffer or gate that clocks a flop
proc restitch_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Each chain keeps its first and last flop, so that its head and tail nets stay as they are.
set links_before 0
set links_after 0
set old_nets {}
foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
        lappend chain [dict get $next [lindex $chain end]]
    }
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set leaf_of [dict create]
    foreach inst $chain {
        dict set leaf_of $inst [restitch_leaf $inst]
    }

    # Leaves in the order the chain first reaches them, the first flop's leaf first and the last flop's last
    set leaves [dict create [dict get $leaf_of $first] {}]
    foreach inst [lrange $chain 1 end-1] {
        dict lappend leaves [dict get $leaf_of $inst] $inst
    }
    set last_leaf [dict get $leaf_of $last]
    if {[dict exists $leaves $last_leaf] && $last_leaf ne [dict get $leaf_of $first]} {
        set members [dict get $leaves $last_leaf]
        dict unset leaves $last_leaf
        dict set leaves $last_leaf $members
    }
    set order [list $first {*}[concat {*}[dict values $leaves]] $last]
    if {[llength $order] != [llength $chain]} {
        error "scan_restitch.tcl: the chain from [$first getName] lost flops"
    }

    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
        incr links_before [expr {[dict get $leaf_of $a] ne [dict get $leaf_of $b]}]
    }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        incr links_after [expr {[dict get $leaf_of $a] ne [dict get $leaf_of $b]}]
    }

    # Stitch again: every flop after the first takes the output of the one before it
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        set si [$b findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
        $si connect [restitch_output $a]
    }
}

# Repeaters that served only a link of the old order
set removed 0
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![restitch_repeater $inst]} {
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
}
puts "scan_restitch.tcl: links between clock leaves, $links_before before and $links_after after; $removed repeaters removed"
