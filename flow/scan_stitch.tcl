# Scan chains: eight chains of equal length, stitched by place after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_q"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "scan_stitch.tcl: [$inst getName] has no output"
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A buffer from one net to another, for the chain ends at the ports
proc add_buffer {master from to name at} {
    set block [$from getBlock]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $to
    $buffer setLocation {*}$at
    $buffer setPlacementStatus PLACED
}

# Where a port's chain end is placed: above its pin, at the core's edge
proc foot {bterm} {
    set core [[$bterm getBlock] getCoreArea]
    lassign [centre [$bterm getBBox]] x y
    list $x [expr {max($y, [$core yMin])}]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Scan flops whose SI is still open
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    error "scan_stitch.tcl: no scan flop to stitch"
}

# Chain heads, from scan_in[i] past its port buffer
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set loads [input_loads $net]
    if {![llength $loads]} {
        set buffered [odb::dbNet_create $block scan_in_${chain}_buffered]
        add_buffer $buffer_master $net $buffered scan_in_${chain}_buffer [foot $port]
        set net $buffered
    } elseif {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        set net [output_net [[lindex $loads 0] getInst]]
    }
    lappend heads $net
}

# A register with a clear or set pin has no scan twin and would be left off the chains.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ([$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL")} {
        error "scan_stitch.tcl: [$inst getName] has a clear or set pin"
    }
}

# Lengths: no two chains differ by more than one
set total [llength $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# Bays: the stretches of the core between the macro columns, numbered from the west. A flop above or
# below a column counts with the nearer side. A short column, such as a bank's tail, stands inside a bay.
set heights [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict incr heights [[$inst getBBox] xMin] [[$inst getBBox] getDY]
    }
}
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && 2 * [dict get $heights [[$inst getBBox] xMin]] > [[$block getCoreArea] dy]} {
        lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set merged {}
foreach column [lsort -integer -index 0 $columns] {
    lassign $column left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
    } else {
        lappend merged [list $left $right]
    }
}

proc bay {x columns} {
    set bay 0
    foreach column $columns {
        lassign $column left right
        if {$x >= $right || ($x > $left && $x - $left > $right - $x)} {
            incr bay
        }
    }
    return $bay
}

# Chains take the flops from west to east, bay by bay, and start and end at their ports on the south
# edge. Within one bay a chain runs north on the west half of its strip and back south on the east
# half. A strip that spans two bays runs north through the western one and south through the eastern
# one instead, so that it crosses the column between them once, at its north end. Zigzagging across a
# column would add a wire over the macros for every flop and crowd M6, their only east-west layer.
set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre [$inst getBBox]] }]]
set by_bay [lsort -integer -index 3 [lmap entry $by_x { list {*}$entry [bay [lindex $entry 1] $merged] }]]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [lindex $heads $chain]
    set count [expr {$base + ($chain < $extra)}]
    set strip [lrange $by_bay $start [expr {$start + $count - 1}]]
    incr start $count

    set legs {}
    foreach entry $strip {
        dict lappend legs [lindex $entry 3] $entry
    }
    set legs [dict values $legs]
    set bays [llength $legs]
    if {$bays == 1} {
        set half [expr {$count / 2}]
        set legs [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]]
    }
    set order {}
    set north 1
    foreach leg $legs {
        if {$north} {
            lappend order {*}[lsort -integer -index 2 $leg]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 2 $leg]
        }
        set north [expr {!$north}]
    }
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The chain's tail replaces the tie cell that holds scan_out[i] low in the RTL.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIELO* [[$inst getMaster] getName]]} {
            error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
        }
        odb::dbInst_destroy $inst
    }
    add_buffer $buffer_master $previous $net scan_out_${chain}_buffer [foot $port]
    puts "scan_stitch.tcl: chain $chain has $count flops in $bays [expr {$bays == 1 ? "bay" : "bays"}]"
}
