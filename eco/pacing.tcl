# Release 1.1, functional ECO on the routed layout of release 1.0: pacing of the base side after a held
# frame start (eco/rtl.patch, DR-21). The cells are added by name beside the blend's issue logic, every
# other cell keeps its place, and only the nets that gain or lose a pin are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "pacing.tcl: no instance $name"
    }
    return $inst
}

# A register by its name in the database (brackets escaped), whatever suffix synthesis gave it
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "pacing.tcl: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "pacing.tcl: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# The register behind a net, through buffers and inverters
proc source_register {net} {
    while {1} {
        set inst [driver $net]
        if {$inst eq "NULL"} {
            return "NULL"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
            return $inst
        }
        set net [pin_net $inst A]
    }
}

# Nets that the change joins

# The blend's issue condition go meets pipe_en at the AND gate that enables its first stage (base_pop).
set stage1_gate [find_inst u_blend.u_stage1_gate.u_cell]
set base_pop [pin_net $stage1_gate ENA]
set base_pop_gate [driver $base_pop]
set pipe_en_copy [find_register {u_out.pipe_en_copy\[3\]}]
set go {}
foreach pin {A B} {
    set net [pin_net $base_pop_gate $pin]
    if {[source_register $net] ne $pipe_en_copy} {
        lappend go $net
    }
}
if {[llength $go] != 1 || [[$base_pop_gate getMaster] getName] ne "AND2x2_ASAP7_75t_R"} {
    error "pacing.tcl: base_pop is not go AND pipe_en at [$base_pop_gate getName]"
}
set go [lindex $go 0]
set go_gate [driver $go]
set readers {}
foreach iterm [$go getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend readers $iterm
    }
}
puts "pacing.tcl: go is [$go getName] from [$go_gate getName], base_pop [$base_pop getName] from [$base_pop_gate getName]"

set head_valid [find_register u_blend.head_valid]
set head_sof [find_register {u_blend.head\[31\]}]
set out_valid [find_register u_out.out_valid]
set base_ready [find_register u_blend.base_ready]
set out_ready_port [$block findBTerm out_ready]
set out_ready_buffer [lindex [lmap iterm [[$out_ready_port getNet] getITerms] { $iterm getInst }] 0]

set nets [dict create \
    go $go \
    base_pop $base_pop \
    head_valid_n [pin_net $head_valid QN] \
    head_sof_n [pin_net $head_sof QN] \
    out_valid_n [pin_net $out_valid QN] \
    out_ready [pin_net $out_ready_buffer Y] \
    reset_n [pin_net $base_ready RESETN] \
    clock [pin_net $head_valid CLK] \
    scan_enable [pin_net $head_valid SE]]

# The router follows the edits from here on.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers
global_route -start_incremental

# New cells

set created {}
proc net_of {name} {
    if {[dict exists $::nets $name]} {
        return [dict get $::nets $name]
    }
    set net [odb::dbNet_create $::block eco11_net_$name]
    dict set ::nets $name $net
    return $net
}

proc add_cell {name master connections} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "pacing.tcl: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [net_of $net]
    }
    lappend ::created $inst
    return $inst
}

set INV INVx1_ASAP7_75t_R
set AND2 AND2x2_ASAP7_75t_R
set AND3 AND3x1_ASAP7_75t_R
set OR2 OR2x2_ASAP7_75t_R
set OR3 OR3x1_ASAP7_75t_R
set OR4 OR4x1_ASAP7_75t_R
set NAND2 NAND2x1_ASAP7_75t_R
set NOR2 NOR2x1_ASAP7_75t_R
set AO22 AO22x1_ASAP7_75t_R
set XOR2 XOR2x1_ASAP7_75t_R
set FLOP SDFHx1_ASAP7_75t_R

# Registers, with the names synthesis gives them, brackets escaped as the database holds them. SDFH has only
# QN, so each state is read through an inverter, and the synchronous reset gates each D input.
set registers {}
lappend registers sof_waited {u_blend.sof_waited$_SDFFE_PP0P_}
lappend registers pacing {u_blend.pacing$_SDFFE_PP0P_}
lappend registers out_taken {u_blend.out_taken$_SDFF_PP0_}
foreach bit {0 1 2 3} {
    lappend registers history$bit [format {u_blend.ready_history\[%d\]$_SDFF_PP0_} $bit]
}
foreach bit {0 1 2} {
    lappend registers count$bit [format {u_blend.on_the_way\[%d\]$_SDFF_PP0_} $bit]
}
foreach {state name} $registers {
    add_cell $name $FLOP [list D ${state}_d CLK clock SE scan_enable QN ${state}_n]
    add_cell eco11_${state} $INV [list A ${state}_n Y $state]
}

# Inputs
add_cell eco11_head_valid $INV {A head_valid_n Y head_valid}
add_cell eco11_head_sof $INV {A head_sof_n Y head_sof}
add_cell eco11_out_valid $INV {A out_valid_n Y out_valid}
add_cell eco11_go_n $INV {A go Y go_n}
add_cell eco11_take $AND2 {A out_valid B out_ready Y take}
add_cell eco11_queue_pop $AND2 {A base_pop B head_sof Y queue_pop}
add_cell eco11_queue_pop_n $INV {A queue_pop Y queue_pop_n}

# sof_waited: set while a base_sof waits at the head, cleared when a sof is popped
add_cell eco11_waiting $AND3 {A head_valid B head_sof C go_n Y waiting}
add_cell eco11_waited_hold $AND2 {A sof_waited B queue_pop_n Y waited_hold}
add_cell eco11_waited_next $OR2 {A waiting B waited_hold Y sof_waited_next}
add_cell eco11_waited_reset $AND2 {A reset_n B sof_waited_next Y sof_waited_d}

# pacing: loaded at a frame start, cleared by takes on two edges in a row
add_cell eco11_second_take_n $NAND2 {A out_taken B take Y second_take_n}
add_cell eco11_pacing_hold $AND3 {A pacing B second_take_n C queue_pop_n Y pacing_hold}
add_cell eco11_pacing_load $AND2 {A queue_pop B sof_waited Y pacing_load}
add_cell eco11_pacing_next $OR2 {A pacing_hold B pacing_load Y pacing_next}
add_cell eco11_pacing_reset $AND2 {A reset_n B pacing_next Y pacing_d}

# out_taken and the history of out_ready
add_cell eco11_taken_reset $AND2 {A reset_n B take Y out_taken_d}
add_cell eco11_history0_reset $AND2 {A reset_n B out_ready Y history0_d}
add_cell eco11_history1_reset $AND2 {A reset_n B history0 Y history1_d}
add_cell eco11_history2_reset $AND2 {A reset_n B history1 Y history2_d}
add_cell eco11_history3_reset $AND2 {A reset_n B history2 Y history3_d}

# Pixels on their way out: one up for each base pop, one down for each take
add_cell eco11_take_n $INV {A take Y take_n}
add_cell eco11_pop_n $INV {A base_pop Y pop_n}
add_cell eco11_up $AND2 {A base_pop B take_n Y up}
add_cell eco11_down $AND2 {A take B pop_n Y down}
add_cell eco11_step $OR2 {A up B down Y step}
add_cell eco11_count0_next $XOR2 {A count0 B step Y count0_next}
add_cell eco11_count0_n $INV {A count0 Y count0_low}
add_cell eco11_carry1 $AO22 {A1 up A2 count0 B1 down B2 count0_low Y carry1}
add_cell eco11_count1_next $XOR2 {A count1 B carry1 Y count1_next}
add_cell eco11_count1_n $INV {A count1 Y count1_low}
add_cell eco11_up2 $AND3 {A up B count0 C count1 Y up2}
add_cell eco11_down2 $AND3 {A down B count0_low C count1_low Y down2}
add_cell eco11_carry2 $OR2 {A up2 B down2 Y carry2}
add_cell eco11_count2_next $XOR2 {A count2 B carry2 Y count2_next}
foreach bit {0 1 2} {
    add_cell eco11_count${bit}_reset $AND2 [list A reset_n B count${bit}_next Y count${bit}_d]
}

# pace_ok: not pacing, or at most one pixel on its way, or no more than the takes of the last four clocks
add_cell eco11_few $NOR2 {A count2 B count1 Y few}
add_cell eco11_pair01 $AND2 {A history0 B history1 Y pair01}
add_cell eco11_pair23 $AND2 {A history2 B history3 Y pair23}
add_cell eco11_any01 $OR2 {A history0 B history1 Y any01}
add_cell eco11_any23 $OR2 {A history2 B history3 Y any23}
add_cell eco11_across $AND2 {A any01 B any23 Y across}
add_cell eco11_two_taken $OR3 {A pair01 B pair23 C across Y two_taken}
add_cell eco11_three_taken $AO22 {A1 pair01 A2 any23 B1 pair23 B2 any01 Y three_taken}
add_cell eco11_four_taken $AND2 {A pair01 B pair23 Y four_taken}
add_cell eco11_count2_low $INV {A count2 Y count2_low}
add_cell eco11_two_out $AND3 {A count2_low B count1 C count0_low Y two_out}
add_cell eco11_three_out $AND3 {A count2_low B count1 C count0 Y three_out}
add_cell eco11_four_out $AND3 {A count2 B count1_low C count0_low Y four_out}
add_cell eco11_two_ok $AND2 {A two_out B two_taken Y two_ok}
add_cell eco11_three_ok $AND2 {A three_out B three_taken Y three_ok}
add_cell eco11_four_ok $AND2 {A four_out B four_taken Y four_ok}
add_cell eco11_room $OR4 {A few B two_ok C three_ok D four_ok Y room}
add_cell eco11_pace_ok $OR2 {A pacing_n B room Y pace_ok}

# go goes on only with pace_ok: every former reader of go now reads go_paced.
add_cell eco11_go_paced $AND2 {A go B pace_ok Y go_paced}
foreach iterm $readers {
    $iterm disconnect
    $iterm connect [net_of go_paced]
}
puts "pacing.tcl: [llength $readers] readers of go moved to go_paced"

# Scan: each new register joins the chain that is shortest at that point, right before that chain's scan
# flop nearest to go's gate, so that the chains stay within one flop of each other. The chains of release 1.0
# come from its netlist (CHAINS, written by scripts/scan_chains.py), with the database's escaped names.
set chain_file [open $::env(CHAINS)]
set lengths [dict create]
set members [dict create]
foreach line [split [string trim [read $chain_file]] \n] {
    lassign [split $line \t] chain position name
    dict incr lengths $chain
    dict lappend members $chain [string map {[ \\[ ] \\]} $name]
}
close $chain_file
if {[dict size $lengths] != 8} {
    error "pacing.tcl: [dict size $lengths] chains in $::env(CHAINS), 8 expected"
}

lassign [$go_gate getLocation] site_x site_y
proc nearest_scan_flop {names} {
    set best ""
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "pacing.tcl: chain member $name is not in the database"
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $::site_x) + abs($y - $::site_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return [lindex $best 1]
}

# Where a chain's nearest flop is far from the change, the link runs through a buffer at each end, so that
# neither the flop ahead nor the new register drives the long wire itself.
set FAR 20000
set BUF BUFx2_ASAP7_75t_R
set place_at [dict create]
set chain_links {}
foreach {state name} $registers {
    set shortest ""
    dict for {chain length} $lengths {
        if {$shortest eq "" || $length < [dict get $lengths $shortest]} {
            set shortest $chain
        }
    }
    set next [nearest_scan_flop [dict get $members $shortest]]
    set link [[$next findITerm SI] getNet]
    lappend chain_links $link
    [$next findITerm SI] disconnect
    lassign [$next getLocation] next_x next_y
    if {abs($next_x - $site_x) + abs($next_y - $site_y) > $FAR} {
        dict set nets ${state}_link_in $link
        set buffer [add_cell eco11_${state}_scan_in $BUF [list A ${state}_link_in Y ${state}_scan_in]]
        dict set place_at $buffer [list $next_x $next_y]
        [[find_inst $name] findITerm SI] connect [net_of ${state}_scan_in]
        set buffer [add_cell eco11_${state}_scan_out $BUF [list A ${state}_n Y ${state}_scan_out]]
        [$next findITerm SI] connect [net_of ${state}_scan_out]
    } else {
        [[find_inst $name] findITerm SI] connect $link
        [$next findITerm SI] connect [net_of ${state}_n]
    }
    dict incr lengths $shortest
    puts "pacing.tcl: $name joins chain $shortest before [$next getName]"
}
puts "pacing.tcl: chain lengths [dict values $lengths]"

# Supplies of the new cells
global_connect

# Placement beside the issue logic. Every cell of release 1.0 is locked, and only the new cells are
# legalised, into sites that the fill gives up.
set origin [$go_gate getLocation]
foreach inst $created {
    if {[dict exists $place_at $inst]} {
        $inst setLocation {*}[dict get $place_at $inst]
    } else {
        $inst setLocation {*}$origin
    }
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $created $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $created {
    set target [expr {[dict exists $place_at $inst] ? [dict get $place_at $inst] : $origin}]
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))}]
}
puts "pacing.tcl: [llength $created] cells placed, each within [expr {$moved / 1000.0}] um of its spot"

# Routing of every net that gained or lost a pin
set touched {}
foreach name [dict keys $nets] {
    set net [dict get $nets $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched [$net getName]
}
foreach link [lsort -unique $chain_links] {
    if {[$link getWire] ne "NULL"} {
        odb::dbWire_destroy [$link getWire]
    }
    lappend touched [$link getName]
}
puts "pacing.tcl: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_pacing_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/7_pacing_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/7_pacing.odb
write_verilog $::env(RESULTS_DIR)/7_pacing.v
