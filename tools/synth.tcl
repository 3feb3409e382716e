# gatesyn script for dpp and dpp1088: gatesyn tools/synth.tcl ?design.json|files.f? ?outdir?

set design [expr {[llength $argv] > 0 ? [lindex $argv 0] : "design.json"}]
set out [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/synth"}]
file mkdir $out

# Sources
set fh [open $design]
set text [read $fh]
close $fh
set macros {fakeram7_256x256 fakeram_256x128}
set constraints {constraints/dpp.sdc}
if {[file extension $design] eq ".json"} {
    # The flow's constraints, taken before the nested objects are cut
    if {[regexp {"flow"\s*:\s*\{([^{}]*)\}} $text -> flow] && [regexp {"sdc"\s*:\s*\[([^\]]*)\]} $flow -> listed]} {
        set constraints [regexp -all -inline {[^",\s]+} $listed]
    }
    # Keys of the top level only: nested objects such as the bench's are cut out first.
    set body [string range $text [string first "\{" $text]+1 [string last "\}" $text]-1]
    while {[regsub -all {\{[^{}]*\}} $body {} body]} {}
    if {![regexp {"top"\s*:\s*"([^"]+)"} $body -> top]} {
        error "$design names no top"
    }
    set sources {}
    if {[regexp {"files"\s*:\s*\[([^\]]*)\]} $body -> listed]} {
        set sources [regexp -all -inline {[^",\s]+} $listed]
    }
    set includes {}
    if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $body -> listed]} {
        set includes [regexp -all -inline {[^",\s]+} $listed]
    }
    if {[regexp {"macros"\s*:\s*\[([^\]]*)\]} $body -> listed]} {
        set macros [regexp -all -inline {[^",\s]+} $listed]
    }
} else {
    set top dpp
    set sources [regexp -all -inline {\S+} [regsub -all -line {#.*$} $text {}]]
    set includes {}
}
if {![llength $sources]} {
    error "$design lists no sources"
}

set_thread_count 8

# Libraries: slow corner (SS, 0.63 V, 100 C), LVT first, the design's fakeram views last
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $macros {
    read_liberty $nldm/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells
# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4, DFFLQx4, DFFASRHQNx1 and the latches
# are barred.
# The scan flops and the clock gates come in later or from the RTL, never from mapping.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers stay by name and polarity, so that the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set include_args {}
foreach folder $includes {
    lappend include_args -include $folder
}
set_reset_inputs rst_n
read_rtl -top $top {*}$include_args $sources
foreach constraint $constraints {
    read_sdc -read_dir /opt/signoff $constraint
}

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
report_results
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.txt

# Cell counts: total, flops, Vt
set total 0
set flops 0
set by_vt [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    incr total
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
        dict incr by_vt $tag
    }
}
set counts [open $out/counts.txt w]
puts $counts "cells $total"
puts $counts "flops $flops"
dict for {tag count} $by_vt {
    puts $counts [format "vt_%s %d %.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}
close $counts
set counts [open $out/counts.txt]
puts [read -nonewline $counts]
close $counts
