source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
set corner $::env(PATHS_CORNER)
set out [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : [stage_dir paths]}]
file mkdir $out
read_db [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build/route/route.odb"}]
set_thread_count $threads

# TIMING OF ONE CORNER
# As the sign-off timing reads it: extracted afresh, propagated clocks, 5% derates early and late,
# and 10% on the SRAMs, which have only a typical view.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $view_dir/$master.lib }
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach master $sram_masters {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}

# PATHS
# Five worst of clk: setup at the slow corner, hold at the fast one.
set delay [expr {$rc eq "max" ? "max" : "min"}]
set report $out/${delay}_$corner.rpt
report_checks -path_delay $delay -path_group clk -group_path_count 5 -format full -fields {input_pin slew cap fanout} -digits 3 > $report

# Places of the cells on the paths, in um
set block [ord::get_db_block]
set places [open $out/${delay}_$corner.places w]
set seen {}
foreach line [split [read [open $report]] \n] {
    if {![regexp {\s(\S+)/\w+ \((sky130\w+)\)$} $line - name]} continue
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name on the paths" }
    lassign [[$inst getBBox] xMin] x
    set box [$inst getBBox]
    set units [$block getDbUnitsPerMicron]
    puts $places [format "%s %.1f %.1f" $name [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
close $places
puts "PATHS $corner $delay [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]"
