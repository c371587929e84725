source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
load_stage pins
set block [ord::get_db_block]
set db [ord::get_db]

source $flow_dir/enable_gates.tcl

# SCAN TWINS
# Each flip-flop becomes the scan flop of the same function and drive, with its test enable on
# scan_en. The scan data input stays open until the chains are stitched after placement.
proc twin_of {name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $name -> kind drive]} { return "" }
    return sky130_fd_sc_hd__s${kind}_$drive
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [twin_of [$master getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { lappend missing [$master getName]; continue }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$twin_name has no pin $pin" }
        $iterm connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$dont_touch} { $inst setDoNotTouch 1 }
    incr swapped
}
if {[llength $missing]} { error "flip-flops without a scan twin: [lsort -unique $missing]" }
puts "SCAN swapped $swapped flip-flops"

set report [open [stage_dir scan_swap]/scan_swap.rpt w]
puts $report "scan_flops $swapped"
close $report
save_stage scan_swap
