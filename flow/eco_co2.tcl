# Change order CO-2 on the routed database of CO-1: the clamp test, the output queue's clamp marks
# and the request in the core, beside the collapse's output registers, and the flag in the ring
# node. Both blocks come from their own synthesized netlists; their registers take the names of the
# full synthesis and join the scan chains and clock leaves of their neighbours.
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
set before_cells [llength [$block getInsts]]

# REGISTER NAMES
# Each new register is named as the full synthesis of the changed RTL names it.
set full_names {}
foreach name [regexp -all -inline {\\\S*clamp\S*\$\S+} [read [open $::env(ECO_SYNTH)]]] {
    set name [string trimleft $name \\]
    regexp {^(.*)\$[^$]*$} $name -> base
    dict set full_names $base $name
}
proc names_for {cells prefix} {
    set names {}
    foreach cell $cells {
        lassign $cell master name
        if {![regexp {^sky130_fd_sc_hd__e?df} $master]} continue
        regexp {^(.*)\$[^$]*$} $name -> base
        if {![dict exists $::full_names "$prefix$base"]} { error "the full synthesis has no register $prefix$base" }
        dict set names $name [dict get $::full_names "$prefix$base"]
    }
    return $names
}

# Places of the start's cells, to count those that the change moves
set start_places {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [$inst getName]]} { dict set start_places [$inst getName] [$inst getLocation] }
}

# The net behind an input port's buffer
proc input_buffer_net {port} {
    set found ""
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} [[[$iterm getInst] getMaster] getName]]} {
            set found [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$found eq ""} { error "no input buffer on $port" }
    return $found
}

set start_pins [eco_net_pins]
follow_edits

# CORE BLOCK
# The test reads bits 18 to 20 of each pixel's sum register and the valid of the same stage.
set anchor [eco_register u_collapse/l0_s4_valid]
set ports [dict create clk [[$anchor findITerm CLK] getNet] rst_n [[$anchor findITerm RESET_B] getNet] \
    valid [[$anchor findITerm Q] getNet] \
    ring_live [eco_register_net u_ring_node/registers_live Q]]
foreach q {0 1 2 3} {
    foreach bit {18 19 20} {
        dict set ports "sum$bit\[$q\]" [eco_register_net "u_collapse/u_quad/g_clamp\[$q\].sum_q\[$bit\]" Q]
    }
}
set clamp_req [odb::dbNet_create $block eco_co2_clamp_req]
set clamp_ack [odb::dbNet_create $block eco_co2_clamp_ack]
set clamp_formed [odb::dbNet_create $block eco_co2_clamp_formed]
set clamp_presented [odb::dbNet_create $block eco_co2_clamp_presented]
dict set ports clamp_req $clamp_req
dict set ports clamp_ack $clamp_ack
dict set ports clamp_formed $clamp_formed
dict set ports clamp_presented $clamp_presented
set clock_driver [[driver_of [dict get $ports clk]] getInst]
if {[string match *clkp* [[$clock_driver getMaster] getName]]} { error "the core leaf [$clock_driver getName] is gated" }
set core_cells [eco_read_block $::env(ECO_CORE_NETLIST)]
lassign [[eco_register "u_collapse/u_quad/g_clamp\[0\].sum_q\[20\]"] getLocation] x y
lassign [eco_splice $core_cells eco_co2_core_ $ports [names_for $core_cells ""] $x $y] core_added core_registers

# OUTPUT BLOCK
# The clamp marks sit beside the output stage's registers and read them alone. A load on out_ready
# slowed the port register's own enable past its budget.
set queue [eco_register u_collapse/u_output/out_valid]
set ports [dict create clk [[$queue findITerm CLK] getNet] rst_n [[$queue findITerm RESET_B] getNet] \
    write_valid [[$anchor findITerm Q] getNet] clamp $clamp_formed clamp_presented $clamp_presented]
foreach bit {0 1 2} {
    dict set ports "count\[$bit\]" [eco_register_net "u_collapse/u_output/count\[$bit\]" Q]
}
foreach bit {0 1 2} {
    dict set ports "read_pointer\[$bit\]" [eco_register_net "u_collapse/u_output/read_pointer\[$bit\]" Q]
    dict set ports "write_pointer\[$bit\]" [eco_register_net "u_collapse/u_output/write_pointer\[$bit\]" Q]
}
dict set ports skid_valid [eco_register_net u_collapse/u_output/skid_valid Q]
set clock_driver [[driver_of [dict get $ports clk]] getInst]
if {[string match *clkp* [[$clock_driver getMaster] getName]]} { error "the queue's leaf [$clock_driver getName] is gated" }
set output_cells [eco_read_block $::env(ECO_OUTPUT_NETLIST)]
lassign [$queue getLocation] x y
lassign [eco_splice $output_cells eco_co2_output_ $ports [names_for $output_cells "u_collapse/u_output/"] $x $y] \
    output_added output_registers
lappend core_added {*}$output_added
lappend core_registers {*}$output_registers

# RING BLOCK
# The read of address 5 goes into bit 0 of the forwarded data ahead of its register.
set forward [eco_register u_ring_node/ring_out_valid]
set data_register [eco_register {u_ring_node/ring_out_data[0]}]
set data_d [$data_register findITerm D]
set read_bit [$data_d getNet]
$data_d disconnect
set read_bit_flag [odb::dbNet_create $block eco_co2_ring_read_bit]
$data_d connect $read_bit_flag
set in_data0 [input_buffer_net "ring_in_data\[0\]"]
set ports [dict create ring_clk [[$forward findITerm CLK] getNet] ring_rst_n [[$forward findITerm RESET_B] getNet] \
    clamp_req $clamp_req clamp_ack $clamp_ack ring_in_valid [[$forward findITerm D] getNet] ring_in_data0 $in_data0 \
    data_beat [eco_register_net u_ring_node/data_beat Q] execute_here [eco_register_net u_ring_node/execute_here Q] \
    execute_write [eco_register_net u_ring_node/execute_write Q] read_bit $read_bit read_bit_flag $read_bit_flag]
foreach bit {0 1 2 3} {
    dict set ports "execute_address\[$bit\]" [eco_register_net "u_ring_node/execute_address\[$bit\]" Q]
}
set clock_driver [[driver_of [dict get $ports ring_clk]] getInst]
if {[string match *clkp* [[$clock_driver getMaster] getName]]} { error "the ring leaf [$clock_driver getName] is gated" }
set ring_cells [eco_read_block $::env(ECO_RING_NETLIST)]
lassign [$forward getLocation] x y
lassign [eco_splice $ring_cells eco_co2_ring_ $ports [names_for $ring_cells "u_ring_node/"] $x $y] ring_added ring_registers

set is_added {}
foreach inst [concat $core_added $ring_added] { dict set is_added $inst 1 }

# UNITS
# A synchronizer's two stages stay together on one clock leaf and next to each other in a chain.
proc chain_order {registers} {
    return [lsort -command {apply {{a b} {
        regsub {stage(\d)\\?\[(\d+)\\?\]} [$a getName] {[\2]stage\1} ka
        regsub {stage(\d)\\?\[(\d+)\\?\]} [$b getName] {[\2]stage\1} kb
        string compare $ka $kb
    }}} $registers]
}
proc units_of {registers} {
    set units {}
    set ordered [chain_order $registers]
    for {set i 0} {$i < [llength $ordered]} {incr i} {
        set inst [lindex $ordered $i]
        if {[string match *stage1* [$inst getName]] && $i + 1 < [llength $ordered]} {
            lappend units [list $inst [lindex $ordered [incr i]]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# CLOCK LEAVES
# Each new register takes an ungated leaf of its clock near it, the one whose clock pins see the
# smallest slew at ss now, with 0.1 ns added for every 150 um of distance, and no leaf takes more
# than one unit. The leaves of
# Rev A were built up to the slew limit at tt, so the first layout put all of a block's registers
# on one leaf and took 32 clock pins over it.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set leaf_slew {}
proc leaf_slew {net} {
    if {[dict exists $::leaf_slew $net]} { return [dict get $::leaf_slew $net] }
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    dict set ::leaf_slew $net $worst
    return $worst
}
# The clock port that reaches a net through buffers and inverters alone; empty behind a clock gate.
proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match *clkp* [[$inst getMaster] getName]]} { return "" }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Registers of the start on ungated leaves: {x y leaf root}
set sinks {}
set root_of {}
foreach inst [$block getInsts] {
    if {[dict exists $is_added $inst] || [string match FILLER* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$inst findITerm Q] eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {![dict exists $root_of $net]} { dict set root_of $net [ungated_root $net] }
    if {[dict get $root_of $net] eq ""} continue
    lassign [$inst getLocation] x y
    lappend sinks [list $x $y $net [dict get $root_of $net]]
}
set taken {}
set beside_leaf {}
set radius [expr {round(150 * [$block getDbUnitsPerMicron])}]
foreach unit [concat [units_of $core_registers] [units_of $ring_registers]] {
    set register [lindex $unit 0]
    set root [clock_root [[$register findITerm CLK] getNet]]
    lassign [$register getLocation] rx ry
    set near {}
    foreach sink $sinks {
        lassign $sink x y net sink_root
        if {$sink_root ne $root || [dict exists $taken $net]} continue
        lappend near [list [expr {abs($x - $rx) + abs($y - $ry)}] $net]
    }
    set best ""
    set best_score 1e18
    set seen {}
    foreach candidate [lrange [lsort -integer -index 0 $near] 0 59] {
        lassign $candidate distance net
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set score [expr {[leaf_slew $net] + $distance / double($radius) * 0.1}]
        if {$score < $best_score} { set best $net; set best_score $score }
    }
    if {$best eq ""} { error "no ungated leaf of $root for [$register getName]" }
    # A ring register, a synchronizer of clk, and a register whose leaf would reach 0.2 ns at ss with
    # its wire also move beside the leaf's buffer, so that they add little wire to the leaf. Drawn
    # toward the core, a ring synchronizer had lengthened a leaf past the clock-pin slew limit. Behind
    # Rev A's enable gates free leaves stand further apart, and a clamp queue register 218 um from its
    # leaf took that leaf to 170 ps at tt.
    set beside ""
    if {$root eq "ring_clk" || [is_first_stage $register] || $best_score > 0.2} {
        set beside [[[driver_of $best] getInst] getLocation]
    }
    foreach member $unit {
        set clock_iterm [$member findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect $best
        if {$beside ne ""} {
            $member setLocation {*}$beside
            lappend beside_leaf $member
        }
    }
    dict set taken $best 1
}

# SCAN
# The ring registers join the ring piece of the last chain. That chain gives up to three registers of
# clk to the others, as many as bring its flops, the lockup latch aside, nearest the mean length that
# chains 0 to 6 will have: three always left it three short of the others on release 2.0's Rev A.
# The core's new registers spread over chains 0 to 6, each unit ahead of the nearest member of a
# chain at most one longer than the shortest, so that the chains stay within two of each other. Sent
# to the shortest chain alone, a unit could be wired to a member across the core. A synchronizer's
# first stage keeps its second right behind it, and no unit goes between them.
proc second_stage {inst} {
    set source [driver_of [[$inst findITerm D] getNet]]
    expr {$source ne "" && [[$source getInst] findITerm CLK] ne "NULL" && [is_first_stage [$source getInst]]}
}
eco_scan_insert [chain_order $ring_registers] $forward

set chains [eco_chain_members $scan_chains]
set last [lindex $chains end]
set latch_index [lsearch -glob [lmap inst $last {[$inst getMaster] getName}] *dlxtn*]
if {$latch_index < 4} { error "chain [expr {$scan_chains - 1}] has no lockup latch with registers of clk ahead of it" }
set core_total [llength $core_registers]
for {set k 0} {$k < $scan_chains - 1} {incr k} { incr core_total [llength [lindex $chains $k]] }
set give 0
set best_gap 1e18
for {set count 0} {$count <= 3} {incr count} {
    set gap [expr {abs([llength $last] - 1 - $count - ($core_total + $count) / double($scan_chains - 1))}]
    if {$gap < $best_gap} { set give $count; set best_gap $gap }
}
set moved {}
set index [expr {$latch_index - 1}]
while {[llength $moved] < $give && $index > 0} {
    set inst [lindex $last $index]
    set before [lindex $last [expr {$index - 1}]]
    if {![is_first_stage $inst] && ![is_first_stage $before] && ![second_stage $inst]} {
        eco_scan_remove $inst [lindex $last [expr {$index + 1}]]
        lappend moved [list $inst]
        set last [lreplace $last $index $index]
    }
    incr index -1
}
if {[llength $moved] != $give} { error "found [llength $moved] registers of clk to move out of the last chain" }
puts "ECO CO-2 moves $give registers of clk out of the last chain"

set lengths {}
for {set k 0} {$k < $scan_chains - 1} {incr k} { lappend lengths [llength [lindex $chains $k]] }
foreach unit [concat [units_of $core_registers] $moved] {
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [[lindex $unit 0] getLocation] ux uy
    set best ""
    set best_chain -1
    set best_distance 1e18
    for {set k 0} {$k < [llength $lengths]} {incr k} {
        if {[lindex $lengths $k] > $shortest + 1} continue
        foreach member [lindex $chains $k] {
            if {[string match *dlxtn* [[$member getMaster] getName]] || [second_stage $member] || [string match spare_* [$member getName]]} continue
            lassign [$member getLocation] mx my
            set distance [expr {abs($mx - $ux) + abs($my - $uy)}]
            if {$distance < $best_distance} { set best $member; set best_chain $k; set best_distance $distance }
        }
    }
    eco_scan_insert $unit $best
    lset lengths $best_chain [expr {[lindex $lengths $best_chain] + [llength $unit]}]
}
global_connect
set added [concat $core_added $ring_added]
puts "ECO CO-2 added [llength $added] cells, [llength $core_registers] registers in the core and [llength $ring_registers] in the ring node"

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
# The registers beside their leaf are legalized there first and held, since the placement of the
# changes would draw the synchronizers toward the core and lengthen their clock wire.
remove_fillers
detailed_placement
set held {}
foreach inst $beside_leaf {
    $inst setPlacementStatus FIRM
    lappend held $inst
}
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
set result [follow_edits -detailed -route_args $route_args]
puts "ECO CO-2 placed and routed: $result"

# REPAIR
# As in CO-1: the cells of the start are held, so that repair sizes only new cells and buffers the
# nets that miss. A delay cell of a port's hold repair would otherwise become a plain buffer.
set before [llength [$block getInsts]]
set frozen {}
set is_added {}
foreach inst $added { dict set is_added $inst 1 }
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

# The new registers sit on other leaves than their neighbours, so the reset's removal and the
# synchronizers' hold come closer than in the rest of the design. A delay cell in front of each
# pin under 0.15 ns at ff restores the margin. A general hold repair was tried and buffered over
# two thousand paths of the start that meet with less than that margin.
set delayed 0
foreach register [concat $core_registers $ring_registers] {
    foreach pin_name {D RESET_B} {
        if {[$register findITerm $pin_name] eq "NULL"} continue
        set pin [get_pins [string map {\\ ""} [$register getName]]/$pin_name]
        if {[get_property $pin slack_min] < 0.15} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin -buffer_name eco_co2_hold -net_name eco_co2_hold
            incr delayed
        }
    }
}
puts "ECO CO-2 delay cells at $delayed register pins"
foreach inst $frozen { $inst setDoNotTouch 0 }
set repaired [expr {[llength [$block getInsts]] - $before}]
set result [follow_edits -detailed -route_args $route_args]
global_route -end_incremental
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $held { $inst setPlacementStatus PLACED }
puts "ECO CO-2 repair added $repaired cells: $result"
if {[dict get $result violations] > 0} { error "the router left [dict get $result violations] violations" }

# LIMIT
# A change may add or move at most 300 cells; fillers are not counted.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} { incr moved }
}
set changed [expr {[llength $added] + $repaired + $moved}]
puts "ECO CO-2 changed $changed cells: [llength $added] added, $repaired added by repair, $moved moved"
if {$changed > 300} { error "the change adds or moves $changed cells, over 300" }
if {$moved > 0} { error "the change moved $moved cells of the start" }

# FILL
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
puts $summary "wiring_faults $open_wires"

# CO-2 STAGES
# Setup slack at ss of the paths into and out of each group of the change's registers, with the
# register of ring_out_data[0] in the ring's group, since its input now passes the flag's read.
set stages [dict create test {u_collapse/clamp_pixels*} marks {u_collapse/u_output/u_clamp_queue/*} \
    request {u_clamp_report/*} ring {u_ring_node/clamp_* u_ring_node/u_clamp_sync/*}]
foreach {stage patterns} $stages {
    set registers {}
    foreach inst [concat $core_registers $ring_registers $data_register] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name] || ($stage eq "ring" && $inst eq $data_register)} { lappend registers $name }
        }
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} { error "no register of CO-2 in the $stage group" }
    set into [find_timing_paths -to [get_pins [lmap name $registers {string cat $name /D}]] -path_delay max -group_path_count 1 -corner slow]
    set from [find_timing_paths -from [get_cells $registers] -path_delay max -group_path_count 1 -corner slow]
    puts $summary [format "stage_%s registers %d into_ns %.3f from_ns %.3f" $stage [llength $registers] \
        [get_property [lindex $into 0] slack] [get_property [lindex $from 0] slack]]
    report_checks -to [get_pins [lmap name $registers {string cat $name /D}]] -path_delay max -corner slow -digits 3 \
        -fields {slew cap fanout} > $eco_build/stage_${stage}_into.rpt
    report_checks -from [get_cells $registers] -path_delay max -corner slow -digits 3 \
        -fields {slew cap fanout} > $eco_build/stage_${stage}_from.rpt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/electrical.rpt
set chains [open $eco_build/scan_chains.rpt w]
set k 0
foreach chain [eco_trace_chains $scan_chains] {
    puts $chains "chain $k length [lindex $chain 0] domains [lindex $chain 1]"
    incr k
}
close $chains
puts [read [open $eco_build/summary.rpt]]
write_db $eco_build/co2.odb
write_def $eco_build/mitre_ffe.def
write_verilog $eco_build/mitre_ffe.v
source $flow_dir/spares.tcl
write_spare_report $eco_build/spares.rpt
if {$open_wires > 0} { error "the edits left $open_wires wiring faults" }
