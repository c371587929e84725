# Breaks the core clock's arrival at each sink of a routed layout into its branch: the root and its
# repeater, the inverter levels, and the leaf (leaf buffer, clock gate copy, spare leaf or macro
# leaf) with its wire. Reads the routed DEF at one corner with sign-off's extraction, as the clock
# report does, and writes per-leaf and per-branch tables for the physical notes.
source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss_100C_1v60"}]
set out [file normalize $::env(BRANCH_OUT)]
file mkdir $out

# A stage's database (BRANCH_DB) is read with the placement estimate of its wires, as the tree
# script's balance step sees them; a routed DEF (CLOCK_DEF) with sign-off's extraction.
if {[info exists ::env(BRANCH_DB)]} {
    read_db $::env(BRANCH_DB)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters { read_lef $view_dir/$master.lef }
    read_def $::env(CLOCK_DEF)
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $view_dir/$master.lib }
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_thread_count $threads
if {[info exists ::env(BRANCH_DB)]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    set rc [corner_rc $corner]
    read_extracted_parasitics $::env(CLOCK_DEF) $out/parasitics_$corner [list {} $rc]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_name {iterm} {
    return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}
# The arrival of the edge that reaches the sinks as a rising one: after an odd number of inverters
# that is the falling edge.
proc arrival {iterm inverted} {
    set edge [expr {$inverted % 2 ? "fall" : "rise"}]
    return [get_property [get_pins [pin_name $iterm]] arrival_max_$edge]
}
proc kind {name master} {
    foreach {pattern kind} {cts_root_repeater_* repeater cts_root_* root cts_spare_leaf_* spare_leaf
                            cts_macro_leaf_* macro_leaf cts_leaf_* leaf cts_l* inverter} {
        if {[string match $pattern $name]} { return $kind }
    }
    if {[string match *sdlclkp* $master]} { return gate }
    return other
}

# Walks the tree from clk, keeping for each node its chain of tree cells with input and output
# arrivals. A leaf is the tree cell that drives a sink.
set leaves [dict create]
set chains [dict create]
set pending [list [list [[$block findBTerm clk] getNet] {} 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net chain inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *diode* $master]} continue
        set output ""
        if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s|dlygate|dlymetal)[a-z0-9]*_\d+$} $master]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
        } elseif {[string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } elseif {[string match *sdlclkp* $master]} {
            continue
        }
        if {$output ne ""} {
            set flip [expr {[string match *inv* $master] ? 1 : 0}]
            set name [string map {\\ ""} [$inst getName]]
            lassign [$output getAvgXY] found x y
            set node [list $name [regsub {sky130_fd_sc_hd__} $master ""] [kind $name $master] \
                [arrival $iterm $inverted] [arrival $output [expr {$inverted + $flip}]] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            lappend pending [list [$output getNet] [concat $chain [list $node]] [expr {$inverted + $flip}]]
        } else {
            set leaf [lindex $chain end]
            set leaf_name [lindex $leaf 0]
            lassign [$iterm getAvgXY] found x y
            set distance [expr {(abs($x / double($dbu) - [lindex $leaf 5]) + abs($y / double($dbu) - [lindex $leaf 6]))}]
            set slew [get_property [get_pins [pin_name $iterm]] slew_max_rise]
            dict lappend leaves $leaf_name [list [pin_name $iterm] [arrival $iterm $inverted] $distance $slew]
            if {![dict exists $chains $leaf_name]} { dict set chains $leaf_name $chain }
        }
    }
}

# PER LEAF
# One line per leaf: its kind and cell, its input arrival, its own delay to its output, its sinks'
# earliest and latest arrivals, its farthest sink (Manhattan um from its output), and the inverter
# of the first level above it.
set rows {}
dict for {leaf sinks} $leaves {
    set chain [dict get $chains $leaf]
    lassign [lindex $chain end] name cell kind in_arrival out_arrival
    set arrivals [lmap s $sinks {lindex $s 1}]
    set far [tcl::mathfunc::max {*}[lmap s $sinks {lindex $s 2}]]
    set parent [expr {[llength $chain] > 1 ? [lindex $chain end-1 0] : "-"}]
    set slew [tcl::mathfunc::max {*}[lmap s $sinks {lindex $s 3}]]
    lappend rows [list $leaf $kind $cell [llength $sinks] $in_arrival [expr {$out_arrival - $in_arrival}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $far $parent [lindex $chain 0 0] $slew]
}
set rows [lsort -real -index 7 $rows]
set report [open $out/leaves_$corner.rpt w]
puts $report [format "%-44s %-10s %-16s %5s %8s %8s %8s %8s %7s %-14s %-12s %s" leaf kind cell sinks in_ns cell_ns early_ns late_ns far_um level2 root slew_ns]
foreach row $rows {
    puts $report [format "%-44s %-10s %-16s %5d %8.3f %8.3f %8.3f %8.3f %7.1f %-14s %-12s %.3f" {*}$row]
}
close $report

# PER SINK
# Each sink's leaf and arrival, and the clock delay cell of its leaf's input, if any.
set fh [open $out/sinks_$corner.rpt w]
dict for {leaf sinks} $leaves {
    set delay [lindex [dict get $chains $leaf] end-1 0]
    if {![string match cts_delay_* $delay]} { set delay - }
    foreach s $sinks { puts $fh [format "%s %s %s %.3f" [lindex $s 0] $leaf $delay [lindex $s 1]] }
}
close $fh

# PER KIND
# Earliest and latest sink, and the spread of the leaves' input arrivals, for each kind of leaf.
set summary [open $out/summary_$corner.rpt w]
foreach kind {leaf gate spare_leaf macro_leaf} {
    set of [lsearch -all -inline -index 1 $rows $kind]
    if {![llength $of]} continue
    set early [tcl::mathfunc::min {*}[lmap r $of {lindex $r 6}]]
    set late [tcl::mathfunc::max {*}[lmap r $of {lindex $r 7}]]
    set in_low [tcl::mathfunc::min {*}[lmap r $of {lindex $r 4}]]
    set in_high [tcl::mathfunc::max {*}[lmap r $of {lindex $r 4}]]
    set cell_low [tcl::mathfunc::min {*}[lmap r $of {lindex $r 5}]]
    set cell_high [tcl::mathfunc::max {*}[lmap r $of {lindex $r 5}]]
    set sinks 0
    foreach r $of { incr sinks [lindex $r 3] }
    puts $summary [format "BRANCH %s %s leaves %d sinks %d sink_ns %.3f %.3f input_ns %.3f %.3f cell_ns %.3f %.3f" \
        $corner $kind [llength $of] $sinks $early $late $in_low $in_high $cell_low $cell_high]
}

# CHAINS OF THE EXTREME SINKS
# The five earliest and five latest leaves, each with its chain from clk: cell, input and output
# arrival of every stage.
foreach {label list} [list earliest [lrange [lsort -real -index 6 $rows] 0 4] latest [lrange [lsort -real -decreasing -index 7 $rows] 0 4]] {
    foreach row $list {
        set leaf [lindex $row 0]
        puts $summary [format "CHAIN %s %s sinks %d early %.3f late %.3f far %.1f um" $label $leaf [lindex $row 3] [lindex $row 6] [lindex $row 7] [lindex $row 8]]
        foreach node [dict get $chains $leaf] {
            lassign $node name cell kind in_arrival out_arrival x y
            puts $summary [format "    %-40s %-16s in %.3f out %.3f (%.3f) at %.0f %.0f" $name $cell $in_arrival $out_arrival [expr {$out_arrival - $in_arrival}] $x $y]
        }
    }
}

# MIXED BRANCHES
# The balance step can slow a branch only as far as its latest sink allows. For each inverter of each
# level and each root, the spread between its earliest and latest sinks and the kinds of leaf under it.
foreach {level pattern} {level2 cts_l2_* level3 cts_l3_* level4 cts_l4_* level5 cts_l5_* root cts_root_?*} {
    set by_node [dict create]
    foreach row $rows {
        foreach node [dict get $chains [lindex $row 0]] {
            set name [lindex $node 0]
            if {[string match $pattern $name] && ![string match cts_root_repeater* $name]} { dict lappend by_node $name $row }
        }
    }
    set mixed {}
    dict for {node of} $by_node {
        set early [tcl::mathfunc::min {*}[lmap r $of {lindex $r 6}]]
        set late [tcl::mathfunc::max {*}[lmap r $of {lindex $r 7}]]
        set sinks 0
        foreach r $of { incr sinks [lindex $r 3] }
        set kinds [lsort -unique [lmap r $of {lindex $r 1}]]
        lappend mixed [list $node [llength $of] $sinks $early $late [expr {$late - $early}] $kinds]
    }
    set mixed [lsort -real -decreasing -index 5 $mixed]
    set fh [open $out/${level}_$corner.rpt w]
    puts $fh [format "%-16s %6s %6s %8s %8s %8s %s" $level leaves sinks early_ns late_ns spread kinds]
    foreach m $mixed { puts $fh [format "%-16s %6d %6d %8.3f %8.3f %8.3f %s" {*}$m] }
    close $fh
}
# HISTOGRAM
# Sinks by arrival, in steps of 25 ps.
set counts [dict create]
foreach row $rows {
    foreach s [dict get $leaves [lindex $row 0]] {
        dict incr counts [expr {int(floor([lindex $s 1] / 0.025))}]
    }
}
foreach bin [lsort -integer [dict keys $counts]] {
    puts $summary [format "HISTOGRAM %.3f %6d" [expr {$bin * 0.025}] [dict get $counts $bin]]
}
close $summary
puts "BRANCHES $corner: [llength $rows] leaves"
