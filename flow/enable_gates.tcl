# ENABLE GATES
# Synthesis keeps each register with an enable as an enable flop (edfxtp), which is clocked in every
# cycle that its clock runs and holds its value through its own multiplexer. Where at least
# enable_gate_min such flops share one enable net and one clock, they become plain flops behind one
# clock gate of the kit (sdlclkp, test enable on scan_en, as the RTL's own gates), which passes the
# clock only in the cycles where the enable is high. The function is that of the enable flop: the
# gate's latch holds its enable while the clock is high, so the flop takes D at a rising edge where
# the enable was high and keeps Q otherwise; in shift, scan_en opens the gate as it selects the scan
# input. Flops behind one of the RTL's gates get a new gate on clk whose enable is that gate's enable
# AND their own, so that no gate stands behind another; a gate of the RTL left without loads goes.
# The clock tree stage then splits each gate's flops into groups as it does for the RTL's gates.
set enable_gate_min 4
set enable_gate_cell sky130_fd_sc_hd__sdlclkp_4

proc enable_gate_prefix {name} {
    set cut [string last / $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 $cut]}]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $enable_gate_cell]
set and_master [$db findMaster sky130_fd_sc_hd__and2_1]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__edfxtp_(\d+)$} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set outer ""
    if {$clock ne $clock_net} {
        # Behind a gate of the RTL on clk, and nothing else, or left as it is.
        set driver ""
        foreach iterm [$clock getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match *sdlclkp* [[$driver getMaster] getName]]} continue
        if {[[$driver findITerm CLK] getNet] ne $clock_net} continue
        set outer [$driver getName]
    }
    set enable [[$inst findITerm DE] getNet]
    if {$enable eq "NULL"} continue
    dict lappend groups [list $outer [$enable getName]] $inst
}

set gated 0
set outer_gates {}
set gates 0
set kept 0
set gate_report [open [stage_dir scan_swap]/enable_gates.rpt w]
puts $gate_report [format "%-64s %6s" enable flops]
foreach key [lsort [dict keys $groups]] {
    lassign $key outer enable_name
    set flops [dict get $groups $key]
    if {[llength $flops] < $enable_gate_min} { incr kept [llength $flops]; continue }
    set enable [$block findNet $enable_name]
    set prefix [enable_gate_prefix [[lindex $flops 0] getName]]
    set gate [odb::dbInst_create $block $gate_master ${prefix}enable_gate_$gates]
    set gated_clock [odb::dbNet_create $block ${prefix}enable_gclk_$gates]
    $gated_clock setSigType CLOCK
    [$gate findITerm CLK] connect $clock_net
    if {$outer ne ""} {
        set outer_gate [$block findInst $outer]
        set both [odb::dbNet_create $block ${prefix}enable_both_$gates]
        set and [odb::dbInst_create $block $and_master ${prefix}enable_and_$gates]
        [$and findITerm A] connect [[$outer_gate findITerm GATE] getNet]
        [$and findITerm B] connect $enable
        [$and findITerm X] connect $both
        [$gate findITerm GATE] connect $both
        lappend outer_gates $outer
    } else {
        [$gate findITerm GATE] connect $enable
    }
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated_clock
    foreach inst $flops {
        regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
        set plain [$db findMaster sky130_fd_sc_hd__dfxtp_$drive]
        if {$plain eq "NULL"} { error "no dfxtp_$drive for [$inst getName]" }
        set name [$inst getName]
        set d [[$inst findITerm D] getNet]
        set q [[$inst findITerm Q] getNet]
        set dont_touch [$inst isDoNotTouch]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $plain $name]
        [$inst findITerm D] connect $d
        [$inst findITerm Q] connect $q
        [$inst findITerm CLK] connect $gated_clock
        if {$dont_touch} { $inst setDoNotTouch 1 }
        incr gated
    }
    puts $gate_report [format "%-64s %6d %s" [string map {\\ ""} $enable_name] [llength $flops] [string map {\\ ""} $outer]]
    incr gates
}

# Gates of the RTL whose flops all moved behind new gates.
set removed 0
foreach outer [lsort -unique $outer_gates] {
    set outer_gate [$block findInst $outer]
    set out_net [[$outer_gate findITerm GCLK] getNet]
    if {[llength [$out_net getITerms]] > 1} continue
    puts $gate_report "removed $outer"
    odb::dbInst_destroy $outer_gate
    odb::dbNet_destroy $out_net
    incr removed
}
close $gate_report
puts "ENABLE GATES $gates gates over $gated flops, [llength $outer_gates] of them on the enables of [llength [lsort -unique $outer_gates]] gates of the RTL, $removed of which went; $kept enable flops kept in sets under $enable_gate_min"
