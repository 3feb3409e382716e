# Spare survival check, run after every stage
#
#   dpp_check_spares LABEL ?-list FILE? ?-except CELLS? ?-enable_open 1?
#
# Every cell of every listed island must be in place with its master, gate inputs and the flop's D on the
# island's own ties and nothing else on those nets, gate outputs open, the flop's CLK reached from clk
# through clock buffers only (an ungated sink), SE from scan_en and SI and QN on a chain. Cells under
# -except or in spares_used.txt beside the list are left to the metal-only change that used them, and
# -enable_open 1 allows an open SE before the placement's repair.

proc dpp_spare_kinds {} {
    return {
        flop SDFHx1 {D lo}
        nand2_0 NAND2x1 {A hi B hi}
        nand2_1 NAND2x1 {A hi B hi}
        nor2_0 NOR2x1 {A lo B lo}
        nor2_1 NOR2x1 {A lo B lo}
        aoi22 AOI22x1 {A1 hi A2 hi B1 hi B2 hi}
        oai22 OAI22x1 {A1 lo A2 lo B1 lo B2 lo}
        xor2 XOR2x1 {A lo B lo}
        inv_0 INVx1 {A hi}
        inv_1 INVx1 {A hi}
        buf BUFx3 {A hi}
        and2 AND2x2 {A hi B hi}
        or2 OR2x2 {A lo B lo}
        tiehi TIEHIx1 {}
        tielo TIELOx1 {}
    }
}

proc dpp_spare_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# The port or non-repeater cell pin that drives a net, past repeaters: {port NAME} or {pin INST PIN}
proc dpp_spare_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return [list none [llength $drivers]]
        }
        set inst [[lindex $drivers 0] getInst]
        if {![dpp_spare_repeater $inst]} {
            return [list pin $inst [[[lindex $drivers 0] getMTerm] getName]]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list none 0]
        }
        set net [$input getNet]
    }
    return [list none deep]
}

# The loads that a net reaches past repeaters, each {port NAME} or {pin INST PIN}
proc dpp_spare_loads {net} {
    set loads {}
    set front [list $net]
    set seen 0
    while {[llength $front] && $seen < 4096} {
        set front [lassign $front current]
        incr seen
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dpp_spare_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend front [$out getNet]
                    }
                }
            } else {
                lappend loads [list pin $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $loads
}

proc dpp_check_spares {label args} {
    set list_file $::env(RESULTS_DIR)/spares.tsv
    set except {}
    set enable_open 0
    foreach {option value} $args {
        switch -- $option {
            -list { set list_file $value }
            -except { set except $value }
            -enable_open { set enable_open $value }
            default { error "spare_check.tcl: unknown option $option" }
        }
    }
    if {![file exists $list_file]} {
        error "spare_check.tcl: $label: no list of islands $list_file"
    }
    # Spares that a metal-only change has used are listed beside the islands, and are checked by that change.
    set used_file [file join [file dirname $list_file] spares_used.txt]
    if {[file exists $used_file]} {
        set handle [open $used_file]
        lappend except {*}[split [string trim [read $handle]]]
        close $handle
    }
    set block [ord::get_db_block]
    set problems {}
    set islands 0
    set cells 0
    set handle [open $list_file]
    gets $handle header
    while {[gets $handle line] >= 0} {
        if {$line eq ""} {
            continue
        }
        set island [lindex [split $line \t] 0]
        incr islands
        set kinds [dpp_spare_kinds]
        # Cells and masters
        set present [dict create]
        foreach {role base pins} $kinds {
            set name ${island}_$role
            if {$name in $except} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend problems "$name is missing"
                continue
            }
            incr cells
            dict set present $role $inst
            set master [[$inst getMaster] getName]
            if {$role eq "flop"} {
                if {![string match SDFH* $master]} {
                    lappend problems "$name is a $master, not a scan flop"
                }
            } elseif {$master ne "${base}_ASAP7_75t_R"} {
                lappend problems "$name is a $master, not ${base}_ASAP7_75t_R"
            }
            if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
                lappend problems "$name is not placed"
            }
        }
        # Tie nets: the tie cell and the listed inputs, nothing else
        foreach level {hi lo} tie {tiehi tielo} pin {H L} {
            set expected {}
            foreach {role base pins} $kinds {
                foreach {input wanted} $pins {
                    if {$wanted eq $level && "${island}_$role" ni $except} {
                        lappend expected ${island}_$role/$input
                    }
                }
            }
            if {![dict exists $present $tie]} {
                continue
            }
            set net [[dict get $present $tie] findITerm $pin]
            set net [$net getNet]
            if {$net eq "NULL"} {
                lappend problems "${island}_$tie drives nothing"
                continue
            }
            set found {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend problems "[$net getName] reaches a port"
            }
            foreach pin_name [lsort $expected] {
                if {$pin_name ni $found} {
                    lappend problems "$pin_name is not on [$net getName]"
                }
            }
            foreach pin_name [lsort $found] {
                if {$pin_name ni $expected} {
                    lappend problems "[$net getName] also reaches $pin_name"
                }
            }
        }
        # Gate outputs open
        dict for {role inst} $present {
            if {$role in {flop tiehi tielo}} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set others [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
                    if {$others > 0} {
                        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
                    }
                }
            }
        }
        # The flop: clock, scan enable, chain
        if {[dict exists $present flop]} {
            set flop [dict get $present flop]
            set name [$flop getName]
            set clock [[$flop findITerm CLK] getNet]
            if {$clock eq "NULL" || [dpp_spare_source $clock] ne {port clk}} {
                lappend problems "$name/CLK is not an ungated sink of clk ([expr {$clock eq "NULL" ? "open" : [dpp_spare_source $clock]}])"
            }
            set enable [[$flop findITerm SE] getNet]
            if {$enable eq "NULL" ? !$enable_open : [dpp_spare_source $enable] ne {port scan_en}} {
                lappend problems "$name/SE is not on scan_en"
            }
            set input [[$flop findITerm SI] getNet]
            if {$input eq "NULL"} {
                lappend problems "$name/SI is open: the flop is on no chain"
            } else {
                set source [dpp_spare_source $input]
                if {!([lindex $source 0] eq "pin" && [[[lindex $source 1] getMaster] isSequential]) \
                    && !([lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]])} {
                    lappend problems "$name/SI is not driven by the chain"
                }
            }
            set output [[$flop findITerm QN] getNet]
            if {$output eq "NULL"} {
                lappend problems "$name/QN is open: the flop is on no chain"
            } else {
                set loads [dpp_spare_loads $output]
                if {![llength $loads]} {
                    lappend problems "$name/QN reaches nothing"
                }
                foreach load $loads {
                    if {!([lindex $load 0] eq "pin" && [string match SDFH* [[[lindex $load 1] getMaster] getName]] \
                        && [lindex $load 2] eq "SI") && !([lindex $load 0] eq "port" && [string match scan_out* [lindex $load 1]])} {
                        lappend problems "$name/QN reaches [expr {[lindex $load 0] eq "pin" ? "[[lindex $load 1] getName]/[lindex $load 2]" : "port [lindex $load 1]"}], which is not the chain"
                    }
                }
            }
        }
    }
    close $handle
    if {$islands == 0} {
        lappend problems "the list $list_file names no island"
    }
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 19] {
            puts "spare_check.tcl: $label: $problem"
        }
        error "spare_check.tcl: $label: [llength $problems] problems with the spares of $islands islands"
    }
    puts "spare_check.tcl: $label: $islands islands, $cells spare cells present, tied, clocked from clk and on the scan chains"
    return $cells
}
