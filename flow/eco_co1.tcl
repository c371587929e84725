# Change order CO-1 on Rev A's routed database: the margin block goes between each stored-energy
# register and its second register, in the four level-0 lanes and in select_l12. The block's cells
# come from the synthesized netlist of ffe_stored_margin, one copy a lane.
source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/eco.tcl
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build
read_db $::env(ECO_DB)
read_corner_libraries
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]

# MARGIN BLOCK
# Ports code and margined; no registers.
set cells [eco_read_block $::env(ECO_NETLIST)]

# LANES
# Tag, launching register group and capturing register group of each lane.
set lanes {
    l0_0 {u_select_l0/g_lane[0].read_data} {u_select_l0/g_lane[0].read_hold}
    l0_1 {u_select_l0/g_lane[1].read_data} {u_select_l0/g_lane[1].read_hold}
    l0_2 {u_select_l0/g_lane[2].read_data} {u_select_l0/g_lane[2].read_hold}
    l0_3 {u_select_l0/g_lane[3].read_data} {u_select_l0/g_lane[3].read_hold}
    l12  {u_select_l12/u_vote/stored_q} {u_select_l12/u_vote/stored_near_q}
}
set register_of {}
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\[(\d+)\]\$_[A-Z0-9_]+$} $plain -> group bit]} {
        dict set register_of "$group $bit" $inst
    }
}

# Follow the edits from here, so that placement and routing take only what changes.
# Places of the start's cells, to count those that the change moves
set start_places {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [$inst getName]]} { dict set start_places [$inst getName] [$inst getLocation] }
}

set start_pins [eco_net_pins]
follow_edits
set added {}
foreach {tag launch capture} $lanes {
    set xs {}
    set ys {}
    set ports {}
    for {set k 0} {$k < 14} {incr k} {
        set bit [expr {14 + $k}]
        if {![dict exists $register_of "$capture $bit"]} { error "no register $capture\[$bit\]" }
        set target [dict get $register_of "$capture $bit"]
        set d [$target findITerm D]
        set code_net [$d getNet]
        if {[driver_of $code_net] ne [[dict get $register_of "$launch $bit"] findITerm Q]
            && ![regexp {__(buf|clkbuf|dlygate|dlymetal)} [[[[driver_of $code_net] getInst] getMaster] getName]]} {
            error "$capture\[$bit\] is not fed by $launch\[$bit\]"
        }
        # Rev A delays some of these bare register-to-register paths by hold buffers. The block's own
        # delay takes their place, so it reads the stored code at the register itself: fed from such a
        # buffer, its inputs broke the slew limit on their tens of um (40 repair buffers, 310 cells).
        dict set ports "code\[$k\]" [[[dict get $register_of "$launch $bit"] findITerm Q] getNet]
        $d disconnect
        set margined [odb::dbNet_create $block "eco_co1_${tag}_margined_$k"]
        $d connect $margined
        dict set ports "margined\[$k\]" $margined
        lassign [$target getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    lassign [eco_splice $cells "eco_co1_${tag}_" $ports {} $x $y] lane_added
    lappend added {*}$lane_added
}
global_connect
puts "ECO CO-1 added [llength $added] cells in [expr {[llength $lanes] / 3}] lanes"

set is_new {}
foreach inst $added { dict set is_new $inst 1 }

# PLACE AND ROUTE
# The start's cells are locked while the new ones are legalized, so that none of them moves and the
# frozen placement and clock tree hold.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [$inst getName]] && ![dict exists $is_new $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
set result [follow_edits -detailed -route_args $route_args]
puts "ECO CO-1 placed and routed: $result"

# SIZING
# The block is synthesized for short wires, but in place its nets run tens of um, where its weakest
# cells miss the slew limit. Each new cell that drives a net over the limit less repair's margin takes
# the next drive of its kind first, which adds no cell.
proc stronger_master {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> kind drive]} { return "" }
    foreach next {1 2 4} {
        if {$next <= $drive} continue
        set candidate [[ord::get_db] findMaster ${kind}_$next]
        if {$candidate ne "NULL"} { return $candidate }
    }
    return ""
}
set is_added {}
foreach inst $added { dict set is_added $inst 1 }
set_max_transition 0.4 [current_design]
set resized 0
for {set round 0} {$round < 3} {incr round} {
    report_check_types -max_slew -violators > $eco_build/slew_$round.rpt
    set drivers {}
    foreach line [split [read [open $eco_build/slew_$round.rpt]] \n] {
        if {![regexp {^(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin]} continue
        set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} { error "no instance $inst_name in the slew report" }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver ne "" && [dict exists $is_added [$driver getInst]]} { dict set drivers [$driver getInst] 1 }
    }
    set grown 0
    foreach inst [dict keys $drivers] {
        set master [stronger_master [$inst getMaster]]
        if {$master eq ""} continue
        $inst swapMaster $master
        incr grown
    }
    incr resized $grown
    if {$grown == 0} break
}
set_max_transition 0.5 [current_design]
puts "ECO CO-1 sized $resized new cells up"

# REPAIR
# Each copy's outputs run to registers up to 400 um apart, further than its small cells can drive
# within the slew limit. The cells of the start are held, so that repair sizes only new cells and
# buffers the nets that miss.
set before [llength [$block getInsts]]
set frozen {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend frozen $inst
    }
}
# Nets of the start that the change did not rewire are held as well: they met every limit in Rev
# A, and a repair over the whole design buffered Rev A's nets between 80% and 100% of the slew limit.
set touched {}
foreach name [eco_changed_nets $start_pins] { dict set touched $name 1 }
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
repair_design -slew_margin 20
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $frozen { $inst setDoNotTouch 0 }
set repaired [expr {[llength [$block getInsts]] - $before}]
set result [follow_edits -detailed -route_args $route_args]
global_route -end_incremental
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "ECO CO-1 repair added $repaired cells: $result"
if {[dict get $result violations] > 0} { error "the router left [dict get $result violations] violations" }

# LIMIT
# A change may add or move at most 300 cells; fillers are not counted.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} { incr moved }
}
set changed [expr {[llength $added] + $repaired + $moved}]
puts "ECO CO-1 changed $changed cells: [llength $added] added, $repaired added by repair, $moved moved"
if {$changed > 300} { error "the change adds or moves $changed cells, over 300" }

# FILL
# The edits took the fillers out; they close the row gaps again around the new cells.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# CHECKS AND TIMING
check_legal $eco_build/check_placement.rpt
check_supplies
set open_wires [check_wiring]
drt::check_drc -output_file $eco_build/drc.rpt
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $eco_build/summary.rpt w]
puts $summary "cells_added [expr {[llength $added] + $repaired}]"
puts $summary "cells_moved $moved"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 3 > $eco_build/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 > $eco_build/hold_$corner.rpt
    puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
set stage_pins {}
foreach {tag launch capture} $lanes {
    for {set bit 14} {$bit < 28} {incr bit} {
        lappend stage_pins [string map {\\ ""} [[dict get $register_of "$capture $bit"] getName]]/D
    }
}
set stage_paths [find_timing_paths -to [get_pins $stage_pins] -path_delay max -group_path_count 1 -corner slow]
puts $summary [format "margin_stage_slack_ns %.3f" [get_property [lindex $stage_paths 0] slack]]
report_checks -to [get_pins $stage_pins] -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $eco_build/margin_stage.rpt
puts $summary "wiring_faults $open_wires"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/electrical.rpt
close $summary
puts [read [open $eco_build/summary.rpt]]
write_db $eco_build/co1.odb
write_def $eco_build/mitre_ffe.def
write_verilog $eco_build/mitre_ffe.v
if {$open_wires > 0} { error "the edits left $open_wires wiring faults" }
