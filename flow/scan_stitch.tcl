# SCAN STITCHING
# Chains are stitched by place after a first global placement. Flops of the main clock fill equal strips
# from west to east, each walked in bands from south to north. The flops of any other clock end the
# chain whose strip lies nearest them, behind a lockup latch. A synchronizer's first stage stays next
# to its second, so that no chain ends on it and its output gains no other load.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set scan_gate_master [$db findMaster sky130_fd_sc_hd__and2_2]

# Scan flops by clock root and edge.
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock_pin [clock_pin_of $inst]
    set root [clock_root [$clock_pin getNet]]
    if {$root eq ""} { error "[$inst getName] has no clock from a port" }
    set domain "$root/[[$clock_pin getMTerm] getName]"
    dict lappend flops $domain $inst
    dict set domain_of $inst $domain
}

# Units: a synchronizer's first stage and the flop that its output alone feeds stay together.
set next_of {}
set has_previous {}
foreach inst [dict keys $domain_of] {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    set net [$q getNet]
    if {[llength [$net getBTerms]]} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set target [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain_of $target]} continue
    if {[dict get $domain_of $target] ne [dict get $domain_of $inst] || $target eq $inst} continue
    if {![is_first_stage $inst]} continue
    dict set next_of $inst $target
    dict set has_previous $target 1
}
proc unit_centre {unit} {
    set x 0.0
    set y 0.0
    foreach inst $unit {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $unit]}] [expr {$y / [llength $unit]}]
}
set units {}
dict for {domain members} $flops {
    foreach inst $members {
        if {[dict exists $has_previous $inst]} continue
        set unit [list $inst]
        set seen [list $inst]
        while {[dict exists $next_of [lindex $unit end]]} {
            set next [dict get $next_of [lindex $unit end]]
            if {$next in $seen} break
            lappend unit $next
            lappend seen $next
        }
        dict lappend units $domain [list [unit_centre $unit] $unit]
    }
}

# Chain quotas: the main domain has the most flops; each other domain joins one chain whole.
set total [llength [dict keys $domain_of]]
set domains [lsort -command {apply {{a b} {expr {[llength [dict get $::flops $b]] - [llength [dict get $::flops $a]]}}}} [dict keys $flops]]
set main [lindex $domains 0]
set main_units [lsort -real -index {0 0} [dict get $units $main]]
set length [expr {double($total) / $scan_chains}]
set strip_x {}
set count 0
set chain 0
foreach unit $main_units {
    if {$count >= ($chain + 1) * [llength [dict get $flops $main]] / double($scan_chains)} { incr chain }
    dict lappend strip_x $chain [lindex $unit 0 0]
    incr count [llength [lindex $unit 1]]
}
# The other domains all join the strip nearest their flops, which becomes the last chain, so that
# the constraints can time its output against the other clock.
set others [lrange $domains 1 end]
set extra_strip -1
set quota {}
for {set k 0} {$k < $scan_chains} {incr k} { dict set quota $k $length }
if {[llength $others]} {
    set other_flops [concat {*}[lmap domain $others {dict get $flops $domain}]]
    lassign [unit_centre $other_flops] dx dy
    set best_distance 1e18
    dict for {k xs} $strip_x {
        set distance [expr {abs(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - $dx)}]
        if {$distance < $best_distance} { set extra_strip $k; set best_distance $distance }
    }
    dict set quota $extra_strip [expr {$length - [llength $other_flops]}]
}

# Main-domain flops into strips by quota, then each strip in bands of 20 rows, alternating direction.
# A unit goes to the next strip once it would end nearer the next boundary than the present one.
set strips {}
set k 0
set boundary [dict get $quota 0]
set filled 0
foreach unit $main_units {
    set size [llength [lindex $unit 1]]
    if {$k < $scan_chains - 1 && $filled + $size / 2.0 > $boundary} {
        incr k
        set boundary [expr {$boundary + [dict get $quota $k]}]
    }
    dict lappend strips $k $unit
    incr filled $size
}
set chain_strips [lsearch -all -inline -not [lsort -integer [dict keys $strips]] $extra_strip]
if {$extra_strip >= 0} { lappend chain_strips $extra_strip }
set band [expr {20 * $row_height * $dbu}]
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign [lindex $unit 0] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [lindex $unit 1]]
    }
    set ordered {}
    foreach item [lsort -command {apply {{a b} {
        if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
        return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
    }}} $keyed] {
        lappend ordered {*}[lindex $item 2]
    }
    return $ordered
}

# STITCH
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}
set lockups 0
set report [open [stage_dir global_place]/scan_chains.rpt w]
for {set k 0} {$k < $scan_chains} {incr k} {
    set strip [lindex $chain_strips $k]
    set pieces [list [serpentine [dict get $strips $strip] $band]]
    if {$strip == $extra_strip} {
        foreach domain $others {
            lappend pieces [serpentine [dict get $units $domain] $band]
        }
    }
    # A flop whose input comes from another clock or a constant may not end a chain. One that the walk
    # leaves last starts its piece instead.
    set last_piece [lindex $pieces end]
    for {set moved 0} {$moved < [llength $last_piece] && [is_first_stage [lindex $last_piece end]]} {incr moved} {
        set last_piece [linsert [lrange $last_piece 0 end-1] 0 [lindex $last_piece end]]
    }
    lset pieces end $last_piece
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $scan_in connect $net
    }
    set length 0
    set previous ""
    foreach piece $pieces {
        if {$previous ne ""} {
            # A lockup latch, open while the launching clock is low, holds the last flop of one
            # domain for half a cycle, so that the first flop of the next domain keeps its hold time.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$k\_$lockups"]
            incr lockups
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[clock_pin_of $previous] getNet]
            set net [odb::dbNet_create $block "scan_lockup_$k\_net"]
            [$latch findITerm Q] connect $net
            $latch setDoNotTouch 1
        }
        foreach inst $piece {
            [$inst findITerm SCD] connect $net
            set net [output_net $inst]
            set previous $inst
            incr length
        }
    }
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbNet_destroy $old
            if {[llength [lsearch -all -inline -not [lmap iterm [$tie getITerms] {expr {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} ? "" : $iterm}}] ""]] == 0} {
                odb::dbInst_destroy $tie
            }
        }
    }
    # The scan output is gated by scan_en, so that it stays low in functional mode as in the RTL. The
    # gate stands at the pin, where scan_en also enters.
    set gate [odb::dbInst_create $block $scan_gate_master "scan_out_gate_$k"]
    set pin [[lindex [$scan_out getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $gate setLocation [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}] [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set net [odb::dbNet_create $block "scan_out_$k\_net"]
    [$gate findITerm X] connect $net
    $scan_out connect $net
    puts $report "chain $k length $length domains [llength $pieces]"
}
close $report
puts "SCAN stitched $total flops into $scan_chains chains with $lockups lockup latches"
