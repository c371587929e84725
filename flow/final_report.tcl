source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
read_db $build/route/route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $threads
set out [stage_dir final]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
# Wires are extracted as sign-off extracts them, maximum RC at ss and minimum at ff.
write_def $out/parasitics.def
read_extracted_parasitics $out/parasitics.def $out/parasitics {slow max fast min}
file delete $out/parasitics.def
set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -digits 3 > $out/hold_$corner.rpt
    report_clock_latency -corner $corner -digits 3 > $out/latency_$corner.rpt
    puts $summary [format "%s_wns_ns %.3f" $corner [worst_slack -corner $corner -max]]
    puts $summary [format "%s_tns_ns %.3f" $corner [total_negative_slack -corner $corner -max]]
    puts $summary [format "%s_hold_ns %.3f" $corner [worst_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# AREA AND WIRES
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    if {$type ne "CORE_WELLTAP"} { incr cells }
    if {[string match *clkbuf* [$master getName]]} { incr clock_buffers }
}
set wire 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set routed [$net getWire]
    if {$routed ne "NULL"} { set wire [expr {$wire + [$routed getLength]}] }
}
puts $summary [format "cells %d" $cells]
puts $summary [format "clock_buffers %d" $clock_buffers]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "core_um %.2f %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "wire_length_um %.0f" [expr {$wire / double($dbu)}]]
close $summary
