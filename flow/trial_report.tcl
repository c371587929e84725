# TRIAL REPORT
# An arrangement judged at global route (TRIAL_OUT names the folder for the results): the route's
# guides and the gcell edges over the adjusted capacity, setup and hold at both corners on the
# global-route estimate, the registers whose worst late path has less than 0.5 ns of slack at ss with
# where their time goes, the clock latency that the tree gives, and the standard-cell density in the
# band between the macro rows and in each channel beside a macro.
source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
read_db $build/global_route/global_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $threads
set out $::env(TRIAL_OUT)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# ROUTE
# The stage's last global route again, with the same layers and capacity cuts, for its guides.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
set_padding
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# TIMING
set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
    puts $summary [format "timing %s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
report_failing_paths -format tsv -slack_max 0.5 -scene slow -file $out/near_paths.tsv
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $out/setup_slow.rpt
report_clock_latency -digits 3 > $out/latency.rpt

# DENSITY
# Cell area (taps in, fill out) by the place of each cell's middle.
set macros [sram_instances]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set south {}
set north {}
foreach m $macros {
    set b [$m getBBox]
    if {([$b yMin] + [$b yMax]) / 2.0 < $middle} { lappend south $b } else { lappend north $b }
}
set band_low [tcl::mathfunc::max {*}[lmap b $south {$b yMax}]]
set band_high [tcl::mathfunc::min {*}[lmap b $north {$b yMin}]]
set regions [list band [list [$core xMin] $band_low [$core xMax] $band_high]]
foreach {row boxes} [list south $south north $north] {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    set low [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]
    set high [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
    set x [$core xMin]
    set k 0
    foreach b $boxes {
        if {[$b xMin] - $x > $dbu} { lappend regions ${row}_$k [list $x $low [$b xMin] $high] }
        set x [$b xMax]
        incr k
    }
    if {[$core xMax] - $x > $dbu} { lappend regions ${row}_$k [list $x $low [$core xMax] $high] }
}
set area {}
foreach {name box} $regions { dict set area $name 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set b [$inst getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2.0}]
    set y [expr {([$b yMin] + [$b yMax]) / 2.0}]
    foreach {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            dict set area $name [expr {[dict get $area $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
            break
        }
    }
}
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set size [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    puts $summary [format "density %s x %.1f-%.1f y %.1f-%.1f um cells %.0f um2 of %.0f um2 %.1f%%" $name \
        [um $x0] [um $x1] [um $y0] [um $y1] [dict get $area $name] $size [expr {100.0 * [dict get $area $name] / $size}]]
}
close $summary
puts "TRIAL report in $out"
