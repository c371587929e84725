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

# CLOCK TREE BY HAND
# The builder joins nodes in pairs, which gave 8 to 11 levels of 0.25 to 0.35 ns at ss. This tree is
# built in seven levels: a gate copy or a leaf buffer over each small group of registers, four levels
# of clkinv_16 with wide fanout over the band, and two clkbuf_16 from the clk pin to each top inverter. An
# inverter stage costs 0.2 to 0.35 ns at ss where a clkbuf_16 with the same wire costs 0.45 to 0.75.
# Every path passes four inverters, so every register sees the rising clock.
set gate_group 10
set gate_span 60.0
set leaf_size 24
set leaf_span 120.0
set level_fanouts {8 4 4 4}
set level_cell clkinv_16
set leaf_cell clkbuf_8
set macro_leaf_cell clkbuf_4
set root_cell clkbuf_16
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]

proc master {name} {
    return [$::db findMaster sky130_fd_sc_hd__$name]
}

proc out_pin {inst} {
    set pin [$inst findITerm X]
    if {$pin eq "NULL"} { set pin [$inst findITerm Y] }
    return $pin
}

proc item {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $iterm $x $y]
}

proc centroid {group} {
    set sx 0.0
    set sy 0.0
    foreach i $group { set sx [expr {$sx + [lindex $i 1]}]; set sy [expr {$sy + [lindex $i 2]}] }
    return [list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]]
}

proc move_pin {iterm net} {
    set sink [$iterm getInst]
    set dont_touch [$sink isDoNotTouch]
    $sink setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $sink setDoNotTouch $dont_touch
}

# Halves a list of {iterm x y} across its longer side until each part has at most fanout items
# within span um.
proc bisect {items fanout span} {
    set n [llength $items]
    set xs [lmap i $items {lindex $i 1}]
    set ys [lmap i $items {lindex $i 2}]
    set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$n <= $fanout && ($n == 1 || max($w, $h) <= $span * $::dbu)} { return [list $items] }
    set axis [expr {$w >= $h ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {$n / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $fanout $span] [bisect [lrange $sorted $half end] $fanout $span]]
}

# One driver at the centroid of each group, on a net of its own; returns the drivers' inputs.
proc drive_groups {groups cell tag} {
    set made {}
    set k 0
    foreach group $groups {
        lassign [centroid $group] cx cy
        set m [master $cell]
        set inst [odb::dbInst_create $::block $m cts_${tag}_$k]
        $inst setLocation [expr {$cx - [$m getWidth] / 2}] [expr {$cy - [$m getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $::block cts_${tag}_net_$k]
        $net setSigType CLOCK
        [out_pin $inst] connect $net
        foreach i $group { move_pin [lindex $i 0] $net }
        lappend made [list [$inst findITerm A] $cx $cy]
        incr k
    }
    return $made
}

# Sinks of clk
set gates {}
set macro_pins {}
set free {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [$iterm getInst]
    set master [$master getMaster]
    if {[string match *sdlclkp* [$master getName]]} {
        lappend gates $iterm
    } elseif {[$master isBlock]} {
        lappend macro_pins [item $iterm]
    } else {
        lappend free [item $iterm]
    }
}

# CLOCK GATE COPIES
# Each gate's registers are split into groups of at most gate_group within gate_span um. Each group
# gets a copy of the gate at its centroid, on the gate's clock, enable and test enable, and the copy
# drives the registers itself. A copy's clock input switches in every cycle, so groups are as large
# as the 150 ps clock pin slew at tt allows: copies of up to ten registers reached 136 ps, and of 12
# to 16 up to 203 ps (run 015). Spread over 80 um, one copy of eight reached 153 ps (run 016).
set level {}
set copies 0
set gate_report [open $out/clock_gates.rpt w]
puts $gate_report [format "%-56s %6s %6s" gate sinks copies]
foreach iterm $gates {
    set inst [$iterm getInst]
    set m [$inst getMaster]
    set output [[$inst findITerm GCLK] getNet]
    set items {}
    foreach sink [$output getITerms] {
        if {![$sink isOutputSignal]} { lappend items [item $sink] }
    }
    set inputs {}
    foreach pin {GATE SCE VPWR VGND VPB VNB} { lappend inputs $pin [[$inst findITerm $pin] getNet] }
    set name [$inst getName]
    set groups [bisect $items $gate_group $gate_span]
    for {set k 0} {$k < [llength $groups]} {incr k} {
        set group [lindex $groups $k]
        if {$k == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $m ${name}_copy$k]
            foreach {pin net} $inputs { [$gate findITerm $pin] connect $net }
            [$gate findITerm CLK] connect $clock_net
            set net [odb::dbNet_create $block [$output getName]_copy$k]
            [$gate findITerm GCLK] connect $net
            foreach i $group { move_pin [lindex $i 0] $net }
            incr copies
        }
        lassign [centroid $group] cx cy
        $gate setLocation [expr {$cx - [$m getWidth] / 2}] [expr {$cy - [$m getHeight] / 2}]
        $gate setPlacementStatus PLACED
        lappend level [item [$gate findITerm CLK]]
    }
    puts $gate_report [format "%-56s %6d %6d" [string map {\\ ""} $name] [llength $items] [expr {[llength $groups] - 1}]]
}
close $gate_report
puts "CLOCK GATES $copies copies"

# LEAVES
# The free registers get a clkbuf_8 for each group of at most leaf_size within leaf_span um. Each
# macro clock pin gets a clkbuf_4 of its own beside it, which is slower and keeps the macros, the
# earliest sinks otherwise, nearer the registers.
# Where the settings give sizes for spare leaves, spare flops stay out of the grouping and each gets
# a leaf of its own, which the balance step below may slow down.
set spare_items {}
if {[llength $spare_leaf_sizes]} {
    set kept {}
    foreach i $free {
        if {[string match spare_* [[[lindex $i 0] getInst] getName]]} { lappend spare_items $i } else { lappend kept $i }
    }
    set free $kept
}
set level [concat $level [drive_groups [bisect $free $leaf_size $leaf_span] $leaf_cell leaf]]
if {[llength $spare_items]} {
    set level [concat $level [drive_groups [lmap i $spare_items {list $i}] $leaf_cell spare_leaf]]
    puts "CLOCK [llength $spare_items] spare flops on leaves of their own"
}
set level [concat $level [drive_groups [lmap p $macro_pins {list $p}] $macro_leaf_cell macro_leaf]]

# INVERTER LEVELS
set depth 2
foreach fanout $level_fanouts {
    set level [drive_groups [bisect $level $fanout 1e9] $level_cell l$depth]
    incr depth
}

# ROOTS
# One clkbuf_16 at the clk pin for each top-level inverter, so that no root drives more than one
# long wire into the band. A second clkbuf_16 halfway along each of these wires keeps its far end
# under the 0.5 ns slew limit at ss: a single driver reached 0.5026 ns at the far end of the longest
# (run 016).
set pin_box [[$block findBTerm clk] getBBox]
set m [master $root_cell]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$m getWidth] / 2}]
set root_y [[$block getCoreArea] yMin]
set k 0
foreach i $level {
    lassign $i top_input x y
    set root [odb::dbInst_create $block $m cts_root_$k]
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    set net [odb::dbNet_create $block cts_root_net_$k]
    $net setSigType CLOCK
    [out_pin $root] connect $net
    [$root findITerm A] connect $clock_net
    set repeater [odb::dbInst_create $block $m cts_root_repeater_$k]
    $repeater setLocation [expr {($root_x + $x) / 2}] [expr {($root_y + $y) / 2}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set far [odb::dbNet_create $block cts_root_far_net_$k]
    $far setSigType CLOCK
    [out_pin $repeater] connect $far
    move_pin $top_input $far
    incr k
}
set_padding
detailed_placement
global_connect

# RING CLOCK
# The builder gives a net behind a clock gate a tree only if it is listed, so the ring gate's output
# is listed beside ring_clk itself.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_nets [list $ring_net]
foreach iterm [$ring_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend ring_nets [[$inst findITerm GCLK] getNet]
    }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $ring_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -apply_ndr none -max_slew 0.2
set_padding
detailed_placement
global_connect

# BALANCE
# Branches that arrive early take smaller inverters, from the upper levels down, as long as their own
# latest register stays 50 ps ahead of the tree's latest. Smaller inverters also load the level
# above less. clkinv_2 is left out, since its edges broke the 0.5 ns slew limit once routed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]} {
                lappend pending [[out_pin $inst] getNet]
            } elseif {[string match *sdlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {![string match *sdlclkp* [[$inst getMaster] getName]]} {
                lappend sinks [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc latest {pins} {
    set late 0.0
    foreach pin $pins { set late [expr {max($late, [get_property $pin arrival_max_rise])}] }
    return $late
}

set limit [expr {[latest [tree_sinks $clock_net]] - 0.05}]
# Spare leaves come last, with the sizes of the settings in order of their delay.
set balanced {cts_l4_* {clkinv_8} cts_l3_* {clkinv_8 clkinv_4} cts_l2_* {clkinv_8}}
if {[llength $spare_leaf_sizes]} { lappend balanced cts_spare_leaf_* $spare_leaf_sizes }
foreach {pattern sizes} $balanced {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set pins [tree_sinks [[out_pin $inst] getNet]]
        set kept [$inst getMaster]
        foreach size $sizes {
            $inst swapMaster [master $size]
            if {[latest $pins] > $limit} break
            set kept [$inst getMaster]
        }
        $inst swapMaster $kept
    }
}
# LEAF DELAYS
# Where the settings give a window, the early leaves take clock delay cells (flow/leaf_delays.tcl).
if {$balance_leaf_window ne ""} {
    source $flow_dir/leaf_delays.tcl
    leaf_delays $clock_net $balance_leaf_window $balance_leaf_margin $balance_leaf_delays cts_delay
}
save_stage cts_tree
# TIMING REPAIR
# Port budgets count from the mean clock arrival once the tree stands, so the constraints are read
# again. Setup and hold are then repaired at the slow and the fast corner together.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3 > $out/latency_before_repair.rpt
repair_design -slew_margin 20
# Setup repair changes only the cells of failing paths: sizing the whole netlist for one endpoint
# 23 ps short resized 14,217 cells (run 014). Hold keeps 0.1 ns in hand for the routes to come.
repair_timing -setup -setup_margin 0.1 -few_cells
repair_timing -hold -hold_margin 0.1
set_padding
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
