# Change order CO-3 on Rev B's routed database, in metal alone: the margin blocks of CO-1 are rebuilt
# from spare cells with the quarter margin, and bit 1 of the identity read is set by spare gates on
# the valid input of the gate in front of the ring node's output register. No cell is added, removed,
# moved or resized; spares are taken from their tie nets and wired, and the old margin logic stays in
# place without loads.
source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/eco.tcl
source $flow_dir/spares.tcl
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
set dbu [$block getDbUnitsPerMicron]

# START
# Masters and places of every cell, to prove afterwards that the base layers are untouched.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [eco_net_pins]
follow_edits

# SPARES
# Free spares by cell, nearest first to a place; each one taken is wired by its pins.
proc free_spares {cell x y} {
    set found {}
    foreach inst [spare_insts] {
        if {[string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] ne $cell} continue
        if {[spare_used $inst] || [dict exists $::taken [$inst getName]]} continue
        lassign [$inst getLocation] sx sy
        lappend found [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}
set taken {}

proc connect_held {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    if {$net ne "NULL"} { $iterm connect $net }
}

# Sets a synthesized patch onto the nearest free spares of (x, y). Ports map to nets through
# port_nets; other nets are created under the prefix. Gives the spares used.
proc spare_splice {cells prefix port_nets x y} {
    set net_of $port_nets
    set used {}
    # The scarcest types first, so that they take the spares nearest the anchor
    set free_count {}
    foreach inst [spare_insts] {
        if {![spare_used $inst] && ![dict exists $::taken [$inst getName]]} { dict incr free_count [[$inst getMaster] getName] }
    }
    set order {}
    foreach cell $cells {
        lassign $cell master
        lappend order [list [expr {[dict exists $free_count $master] ? [dict get $free_count $master] : 0}] $cell]
    }
    # Each cell takes the free spare nearest the middle of those taken so far, so that the patch
    # grows as one cluster from the spare nearest (x, y).
    set sum_x 0.0
    set sum_y 0.0
    foreach item [lsort -integer -index 0 $order] {
        lassign [lindex $item 1] master name pins
        set cell [string map {sky130_fd_sc_hd__ ""} $master]
        if {[llength $used]} {
            set x [expr {round($sum_x / [llength $used])}]
            set y [expr {round($sum_y / [llength $used])}]
        }
        set spare [lindex [free_spares $cell $x $y] 0]
        if {$spare eq ""} { error "no free spare $cell is left for $prefix$name" }
        dict set ::taken [$spare getName] 1
        lassign [$spare getLocation] sx sy
        set sum_x [expr {$sum_x + $sx}]
        set sum_y [expr {$sum_y + $sy}]
        $spare setDoNotTouch 0
        foreach {pin net_name} $pins {
            if {![dict exists $net_of $net_name]} {
                if {[string match "1'b*" $net_name]} { error "$name ties $pin to a constant" }
                set net [odb::dbNet_create [ord::get_db_block] "${prefix}n[string trim [regsub -all {[^A-Za-z0-9_]} $net_name _] _]"]
                dict set net_of $net_name $net
            }
            set iterm [$spare findITerm $pin]
            if {$iterm eq "NULL"} { error "$master has no pin $pin" }
            connect_held $iterm [dict get $net_of $net_name]
        }
        $spare setDoNotTouch 1
        lappend used $spare
    }
    return $used
}

# The net that a register's data pin reads, back through buffers, and the cell that drives it.
proc logic_net {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { error "[$net getName] has no driver" }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|dlygate)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]} { return [list $net $driver] }
        set net [[$inst findITerm A] getNet]
    }
    error "no logic behind [[$iterm getInst] getName]"
}

# MARGIN BLOCKS
# Each lane's new block reads the codes that CO-1's block reads and takes over the nets that its
# outputs drive. The old block's output pins are left open.
set margin_cells [eco_read_block $::env(ECO_MARGIN_NETLIST)]
set old_cells [eco_read_block $::env(ECO_OLD_MARGIN_NETLIST)]
set lanes {
    l0_0 {u_select_l0/g_lane[0].read_hold}
    l0_1 {u_select_l0/g_lane[1].read_hold}
    l0_2 {u_select_l0/g_lane[2].read_hold}
    l0_3 {u_select_l0/g_lane[3].read_hold}
    l12  {u_select_l12/u_vote/stored_near_q}
}
set register_of {}
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.*)\[(\d+)\]\$_[A-Z0-9_]+$} $plain -> group bit]} {
        dict set register_of "$group $bit" $inst
    }
}
# SCOPE
# The registers whose data the patch re-drives are those that the comparison of Rev C's RTL with Rev
# B's netlist found changed, no more and no fewer.
set redriven {u_ring_node/ring_out_data[1]}
foreach {tag capture} $lanes {
    for {set bit 14} {$bit < 28} {incr bit} { lappend redriven "$capture\[$bit\]" }
}
set found [split [string trim [read [open $::env(ECO_CHANGED)]]] \n]
if {[lsort $redriven] ne [lsort $found]} {
    error "the patch re-drives [llength $redriven] registers, the comparison found [llength $found] changed"
}
puts "ECO CO-3 scope: [llength $found] registers changed, as the comparison found"

set used {}
set opened 0
foreach {tag capture} $lanes {
    set ports {}
    set code_pins {}

    # Codes, as the old block's cells read them
    foreach cell $old_cells {
        lassign $cell master name pins
        set inst [eco_one "eco_co1_${tag}_[string trim [regsub -all {[^A-Za-z0-9_]} $name _] _]"]
        foreach {pin net_name} $pins {
            if {![regexp {^code\[(\d+)\]$} $net_name]} continue
            dict lappend code_pins $net_name [$inst findITerm $pin]
        }
    }
    # The new block reads each code at its register, ahead of the buffers that repair put in front of
    # the old cells for slew or hold: their weak drivers would not reach the spares.
    dict for {net_name iterms} $code_pins {
        set sources [lsort -unique [lmap iterm $iterms {lindex [logic_net $iterm] 0}]]
        if {[llength $sources] != 1} { error "$tag: $net_name goes back to [llength $sources] nets" }
        dict set ports $net_name [lindex $sources 0]
    }

    # Outputs, taken from the old block's drivers
    set xs {}
    set ys {}
    for {set k 0} {$k < 14} {incr k} {
        set target [dict get $register_of "$capture [expr {14 + $k}]"]
        lassign [logic_net [$target findITerm D]] net driver
        if {![string match "eco_co1_${tag}_*" [[$driver getInst] getName]]} {
            error "$capture\[[expr {14 + $k}]\] is not driven by CO-1's block but by [[$driver getInst] getName]"
        }
        dict set ports "margined\[$k\]" $net
        lassign [[$driver getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach name [dict keys $ports margined*] {
        set driver [driver_of [dict get $ports $name]]
        if {$driver ne ""} {
            $driver disconnect
            incr opened
        }
    }
    if {[llength [dict keys $ports code*]] != 14} { error "$tag: the old block reads [llength [dict keys $ports code*]] of 14 code bits" }
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set lane_used [spare_splice $margin_cells "eco_co3_${tag}_" $ports $x $y]
    lappend used {*}$lane_used
    puts "ECO CO-3 $tag: [llength $lane_used] spares"
}

# IDENTITY
# Bit 1 of the ring's output data is formed by an AND-OR-invert whose first term reads ring_in_valid
# and whose second term is low while valid is high: it reads valid's complement, or a NOR of valid.
# An IDENT read comes with valid high, which holds the second term low, so holding the first term's
# valid input low drives the bit high. The patch forms
# that input beside the spares and the gate keeps its short wire to the register; a patch behind the
# gate would hang a long wire on its weak output.
proc unbuffered {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|clkdlybuf4s\d+|dlygate)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    error "no logic behind [$net getName]"
}
set ident_cells [eco_read_block $::env(ECO_IDENT_NETLIST)]
set output_register [eco_register u_ring_node/ring_out_data\[1\]]
set gate [[lindex [logic_net [$output_register findITerm D]] 1] getInst]
set gate_master [[$gate getMaster] getName]
if {![regexp {__a(\d)(\d)oi_\d+$} $gate_master -> first_count second_count]} {
    error "ring_out_data\[1\] is formed by $gate_master, not by the AND-OR-invert that the patch is built for"
}
set valid_net [eco_register_net u_ring_node/ring_out_valid D]
set valid [unbuffered $valid_net]
set valid_pins {}
for {set k 1} {$k <= $first_count} {incr k} {
    if {[unbuffered [[$gate findITerm A$k] getNet]] eq $valid} { lappend valid_pins A$k }
}
set complement_pins {}
for {set k 1} {$k <= $second_count} {incr k} {
    set driver [driver_of [unbuffered [[$gate findITerm B$k] getNet]]]
    if {$driver eq ""} continue
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if {[string match *__inv_* $source_master]} {
        set inputs {A}
    } elseif {[regexp {__nor\d_\d+$} $source_master]} {
        set inputs {A B C D}
    } else {
        continue
    }
    foreach input $inputs {
        set iterm [$source findITerm $input]
        if {$iterm ne "NULL" && [unbuffered [$iterm getNet]] eq $valid} {
            lappend complement_pins "B$k ($source_master)"
            break
        }
    }
}
if {[llength $valid_pins] != 1 || [llength $complement_pins] != 1} {
    error "[$gate getName] reads valid on [llength $valid_pins] pins of its first term, and its complement or a NOR of it on [llength $complement_pins] of its second"
}
set gated [odb::dbNet_create $block eco_co3_ident_valid_gated]
set ports [dict create ring_in_valid $valid_net valid_gated $gated \
    data_beat [eco_register_net u_ring_node/data_beat Q] \
    execute_here [eco_register_net u_ring_node/execute_here Q] \
    execute_write [eco_register_net u_ring_node/execute_write Q]]
for {set k 0} {$k < 4} {incr k} {
    dict set ports "execute_address\[$k\]" [eco_register_net "u_ring_node/execute_address\[$k\]" Q]
}
set held [$gate isDoNotTouch]
$gate setDoNotTouch 0
connect_held [$gate findITerm [lindex $valid_pins 0]] $gated
$gate setDoNotTouch $held
puts "ECO CO-3 identity: [$gate getName] ($gate_master) reads the gated valid on [lindex $valid_pins 0], its complement or a NOR of it on [lindex $complement_pins 0]"
lassign [$gate getLocation] x y
set ident_used [spare_splice $ident_cells eco_co3_ident_ $ports $x $y]
lappend used {*}$ident_used
puts "ECO CO-3 identity: [llength $ident_used] spares"
puts "ECO CO-3 used [llength $used] spares, opened $opened old outputs"

# ROUTE
# Only the rewired nets are routed, on met1 to met3 where they can be, so that met4 changes as little
# as the router allows. Antennas are cured by layer changes, which add no cell.
set changed [eco_changed_nets $start_pins]
set changed_nets [lmap name $changed {$block findNet $name}]
set_net_routing -layers met1-met3 $changed_nets
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas]
set result [follow_edits -detailed -route_args $route_args]
puts "ECO CO-3 routed [llength $changed] nets: $result"

# SLEW
# A spare gate that drives a long wire to the registers, or a register whose net now reaches spares,
# can miss the slew limit. The nearest free spare buffer to the driver takes the net's loads (of a
# spare's net) or only the spares that the patch added (of another net), and the nets are routed
# again. Where a weak register still misses the limit on its own loads and the wire to the buffer,
# the buffer takes every load in a later round, so that the register drives the buffer alone.
proc slew_violators {file} {
    set nets {}
    report_check_types -max_slew -violators > $file
    set lines [split [read [open $file]] \n]
    if {[llength [lsearch -all $lines *VIOLATED*]] > 0 && [llength [lsearch -all -regexp $lines {^\S+/\w+\s}]] == 0} {
        error "the slew report $file lists violations in a form not read here"
    }
    foreach line $lines {
        if {![regexp {^(\S+)/(\w+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin]} continue
        set inst [[ord::get_db_block] findInst [string map {/ \\/ [ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} { error "no instance $inst_name in the slew report" }
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    return [dict values $nets]
}

# Within 80 um of the driver, or of the patch's loads on a register's net; a buffer further away
# would only move the long wire.
proc nearest_buffer {x y} {
    set best ""
    set best_distance [expr {80.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach cell {buf_4 buf_2} {
        set spare [lindex [free_spares $cell $x $y] 0]
        if {$spare eq ""} continue
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} { set best $spare; set best_distance $distance }
    }
    return $best
}
# Slews are held to 0.46 ns, read on a whole extraction each round: sign-off read a patch output at
# 0.508 ns that a whole extraction here put at 0.48 ns and the selective one of the route under 0.47.
set_max_transition 0.46 [current_design]
set buffered 0
set buffered_nets {}
for {set round 0} {$round < 5} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set nets [slew_violators $eco_build/slew_$round.rpt]
    if {[llength $nets] == 0} break
    foreach net $nets {
        if {[lsearch -exact $changed [$net getName]] < 0} {
            puts "ECO CO-3 note: [$net getName] misses the slew limit here but was not rewired"
            continue
        }
        # A net that a round has buffered already would only get a second buffer at the same distance.
        # Its buffer takes the other loads too, once.
        if {[dict exists $buffered_nets [$net getName]]} {
            set buffer [dict get $buffered_nets [$net getName]]
            if {$buffer eq "" || [string match spare_* [[[driver_of $net] getInst] getName]]} {
                puts "ECO CO-3 note: [$net getName] misses the slew limit behind its buffer"
                continue
            }
            set inner [[$buffer findITerm X] getNet]
            set moved 0
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal] || $load eq $buffer} continue
                set held [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $inner
                $load setDoNotTouch $held
                incr moved
            }
            dict set buffered_nets [$net getName] ""
            puts "ECO CO-3 buffer [$buffer getName] on [$net getName] takes its $moved other loads"
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} { error "[$net getName] has no driver" }
        set driver_inst [$driver getInst]
        lassign [$driver_inst getLocation] x y
        set buffer [nearest_buffer $x $y]
        # A register of the start with no free buffer near it reaches the patch over a long wire,
        # which it drives within the limit alone; the buffer then goes beside the patch's spares.
        if {$buffer eq "" && ![string match spare_* [$driver_inst getName]]} {
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || ![string match spare_* [[$iterm getInst] getName]]} continue
                lassign [[$iterm getInst] getLocation] load_x load_y
                lappend xs $load_x
                lappend ys $load_y
            }
            if {[llength $xs]} {
                set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
                set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
                set buffer [nearest_buffer $x $y]
            }
        }
        if {$buffer eq ""} { error "no free spare buffer is left within 80 um of [$net getName]'s driver or patch" }
        dict set taken [$buffer getName] 1
        set inner [odb::dbNet_create $block "eco_co3_drive_$buffered"]
        $buffer setDoNotTouch 0
        if {[string match spare_* [$driver_inst getName]]} {
            # The buffer drives the loads; the spare drives the buffer
            $driver_inst setDoNotTouch 0
            $driver disconnect
            $driver connect $inner
            $driver_inst setDoNotTouch 1
            connect_held [$buffer findITerm A] $inner
            [$buffer findITerm X] connect $net
        } else {
            # The spares of the patch move behind the buffer
            connect_held [$buffer findITerm A] $net
            [$buffer findITerm X] connect $inner
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[$iterm isOutputSignal] || $load eq $buffer || ![string match spare_* [$load getName]]} continue
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $inner
                $load setDoNotTouch 1
            }
        }
        $buffer setDoNotTouch 1
        dict set buffered_nets [$net getName] $buffer
        lappend used $buffer
        incr buffered
        puts "ECO CO-3 buffer [$buffer getName] on [$net getName]"
    }
    set changed [eco_changed_nets $start_pins]
    set_net_routing -layers met1-met3 [lmap name $changed {$block findNet $name}]
    set result [follow_edits -detailed -route_args $route_args]
    puts "ECO CO-3 slew round $round: $result"
}

# ANTENNAS
# A net that still breaks the ratio gets the nearest free spare diode beside its gate, and is routed
# again.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $eco_build/antenna_$round.rpt]
    if {$violations == 0} break
    set nets {}
    foreach line [split [read [open $eco_build/antenna_$round.rpt]] \n] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} { lappend nets $name }
    }
    if {[llength $nets] == 0} { error "check_antennas found $violations violations, but the report names no net" }
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        set load ""
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { set load $iterm; break } }
        lassign [[$load getInst] getLocation] x y
        set diode [lindex [free_spares diode_2 $x $y] 0]
        if {$diode eq ""} { error "no free spare diode is left for $name" }
        dict set taken [$diode getName] 1
        $diode setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        $diode setDoNotTouch 1
        lappend used $diode
        puts "ECO CO-3 diode [$diode getName] on $name"
    }
    set result [follow_edits -detailed -route_args $route_args]
    puts "ECO CO-3 antenna round $round: $result"
}
global_route -end_incremental
if {[dict get $result violations] > 0} { error "the router left [dict get $result violations] violations" }

# BASE LAYERS
# Every cell of the start stands as it stood, of the same size, and there is no other.
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { puts "ECO CO-3 FAULT added $name"; incr faults; continue }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "ECO CO-3 FAULT changed $name"
        incr faults
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    puts "ECO CO-3 FAULT [dict size $start_cells] cells before, [llength [$block getInsts]] after"
    incr faults
}
if {$faults} { error "the change touched $faults cells of the base layers" }

# CHECKS AND TIMING
set open_wires [check_wiring]
drt::check_drc -output_file $eco_build/drc.rpt
set antenna_left [check_antennas -report_file $eco_build/antenna.rpt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $eco_build/summary.rpt w]
puts $summary "cells_changed 0"
puts $summary "spares_used [llength $used]"
puts $summary "spare_buffers $buffered"
puts $summary "nets_changed [llength $changed]"
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 3 > $eco_build/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 > $eco_build/hold_$corner.rpt
    puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
set stage_pins {}
foreach {tag capture} $lanes {
    for {set bit 14} {$bit < 28} {incr bit} {
        lappend stage_pins [string map {\\ ""} [[dict get $register_of "$capture $bit"] getName]]/D
    }
}
set stage_paths [find_timing_paths -to [get_pins $stage_pins] -path_delay max -group_path_count 1 -corner slow]
puts $summary [format "margin_stage_slack_ns %.3f" [get_property [lindex $stage_paths 0] slack]]
report_checks -to [get_pins $stage_pins] -path_delay max -corner slow -digits 3 -fields {slew cap fanout} > $eco_build/margin_stage.rpt
puts $summary "antenna_violations $antenna_left"
puts $summary "wiring_faults $open_wires"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/electrical.rpt
puts $summary "electrical_violations [llength [lsearch -all [split [read [open $eco_build/electrical.rpt]] \n] *VIOLATED*]]"
# The rounds aim below the limit; a pin over the specification's 0.5 ns stops the change
set_max_transition 0.5 [current_design]
report_check_types -max_slew -violators > $eco_build/slew_limit.rpt
set slew_over [llength [lsearch -all [split [read [open $eco_build/slew_limit.rpt]] \n] *VIOLATED*]]
puts $summary "slew_over_limit $slew_over"
close $summary
puts [read [open $eco_build/summary.rpt]]
write_db $eco_build/co3.odb
write_def $eco_build/mitre_ffe.def
write_verilog $eco_build/mitre_ffe.v
write_spare_report $eco_build/spares.rpt
if {$open_wires > 0} { error "the edits left $open_wires wiring faults" }
if {$antenna_left > 0} { error "$antenna_left antenna violations are left" }
if {$slew_over > 0} { error "$slew_over pins are over the 0.5 ns slew limit (slew_limit.rpt)" }
