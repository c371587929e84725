source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
read_db $build/detail_place/detail_place.odb
read_corner_libraries
read_constraints $sdc
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [stage_dir cts]

# CLOCK GATE GROUPS
# A gate whose registers spread over the band needs a deep tree of its own below it, which alone takes
# up most of the insertion limit. Such a gate is copied, one copy for each cluster of at most about
# cluster_size registers within cluster_span um, and each copy stands at the centre of its cluster,
# where the tree reaches it as a leaf. The copies share the gate's clock, enable and test enable, so
# every register keeps its clock function.
set cluster_span 350.0
set cluster_size 48
proc sink_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    return $points
}

proc cluster {points count} {
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    lassign $count columns rows
    set centres {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            lappend centres [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    for {set round 0} {$round < 12} {incr round} {
        set members [lrepeat [llength $centres] {}]
        foreach point $points {
            lassign $point iterm x y
            set best 0
            set best_distance Inf
            for {set k 0} {$k < [llength $centres]} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} { set best $k; set best_distance $distance }
            }
            lset members $best [concat [lindex $members $best] [list $point]]
        }
        set kept {}
        set groups {}
        foreach group $members {
            if {![llength $group]} continue
            set sx 0.0
            set sy 0.0
            foreach point $group { set sx [expr {$sx + [lindex $point 1]}]; set sy [expr {$sy + [lindex $point 2]}] }
            lappend kept [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
            lappend groups $group
        }
        set centres $kept
    }
    return [list $centres $groups]
}

set copies 0
set gate_report [open $out/clock_gates.rpt w]
puts $gate_report [format "%-56s %6s %6s" gate sinks copies]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *sdlclkp* [$master getName]]} continue
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "clk"} continue
    set output [[$inst findITerm GCLK] getNet]
    set points [sink_points $output]
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set columns [expr {max(1, int(ceil($width / $cluster_span)))}]
    set rows [expr {max(1, int(ceil($height / $cluster_span)))}]
    set wanted [expr {max($columns * $rows, int(ceil([llength $points] / double($cluster_size))))}]
    set columns [expr {max(1, min($wanted, round(sqrt($wanted * ($width + 1.0) / ($height + 1.0)))))}]
    set rows [expr {max(1, int(ceil($wanted / double($columns))))}]
    lassign [cluster $points [list $columns $rows]] centres groups

    # The gate itself serves the first cluster; each further one gets a copy on a net of its own.
    set name [$inst getName]
    set inputs {}
    foreach pin {CLK GATE SCE VPWR VGND VPB VNB} {
        lappend inputs $pin [[$inst findITerm $pin] getNet]
    }
    for {set k 0} {$k < [llength $groups]} {incr k} {
        lassign [lindex $centres $k] cx cy
        if {$k == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $master ${name}_copy$k]
            foreach {pin net} $inputs { [$gate findITerm $pin] connect $net }
            set net [odb::dbNet_create $block [$output getName]_copy$k]
            [$gate findITerm GCLK] connect $net
            foreach point [lindex $groups $k] {
                set iterm [lindex $point 0]
                set sink [$iterm getInst]
                set dont_touch [$sink isDoNotTouch]
                $sink setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                $sink setDoNotTouch $dont_touch
            }
            incr copies
        }
        $gate setLocation [expr {round($cx - [$master getWidth] / 2)}] [expr {round($cy - [$master getHeight] / 2)}]
        $gate setPlacementStatus PLACED
    }
    puts $gate_report [format "%-56s %6d %6d" [string map {\\ ""} $name] [llength $points] [expr {[llength $groups] - 1}]]
}
close $gate_report
puts "CLOCK GATES $copies copies"
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_connect

# TREE
# The root buffer stands at the clk pin in the middle of the south edge. The builder balances the
# gated groups, the free registers and the 16 macro clock pins under one skew limit, which leaves
# room for routing within the specification's 0.7 ns. Its tree joins nodes in pairs, so each halving
# of the leaves saves a level: leaves drive up to 64 pins over 150 um, with a slew of 0.2 ns at ss,
# which is about 0.13 ns at the typical corner.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_skew 0.4 -apply_ndr none -sink_clustering_size 64 -sink_clustering_max_diameter 150 -max_slew 0.2
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_connect
save_stage cts_tree

# TIMING REPAIR
# Port budgets count from the mean clock arrival once the tree stands, so the constraints are read
# again. Setup and hold are then repaired at the slow and the fast corner together.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3 > $out/latency_before_repair.rpt
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.15
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_clock_latency -digits 3 > $out/latency.rpt
report_clock_skew -digits 3 > $out/skew.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 3 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 > $out/hold_$corner.rpt
}
set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
    puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $summary
check_legal $out/check_placement.rpt
check_supplies
check_constraints $out/check_setup.rpt
save_stage cts
