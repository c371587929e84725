source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
set stage $::env(REPORT_STAGE)
load_stage $stage
set out [stage_dir report]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
# The slow corner with scan flops, clock gates, derates and uncertainty in, clocks still ideal.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/hold.rpt
report_checks -path_delay max -format end -group_path_count 200 > $out/setup_ends.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
report_wns > $out/summary.rpt
report_tns >> $out/summary.rpt
report_worst_slack -min >> $out/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# AREA AND ROUTING
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set routable [check_routability -report_file $out/congestion.rpt]

set summary [open $out/summary.rpt a]
puts $summary [format "stage %s" $stage]
puts $summary [format "wns_ns %.3f" $wns]
puts $summary [format "tns_ns %.3f" $tns]
puts $summary [format "hold_wns_ns %.3f" $hold]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "core_um %.2f %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary [format "routable %d" $routable]
close $summary

# LAYOUT FOR THE PICTURE AND THE CHECKS
write_def $out/placed.def
