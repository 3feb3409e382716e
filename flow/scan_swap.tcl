# Scan flops: every DFFHQNx<n> becomes SDFHx<n> of the same Vt, with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "scan_swap.tcl: port scan_en drives nothing"
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
        if {[$master isSequential]} {
            dict incr kept $name
        }
        continue
    }

    # The scan twin has the same CLK, D and QN pins, and SE and SI besides.
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en
    if {$status ne "NONE"} {
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }
    incr swapped
}

puts "scan_swap.tcl: $swapped flops swapped to SDFH"
dict for {name count} $kept {
    puts "scan_swap.tcl: $count $name left as they are"
}
if {$swapped == 0} {
    error "scan_swap.tcl: no flop was swapped"
}
