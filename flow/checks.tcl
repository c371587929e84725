# STRICT CONSTRAINTS
# Every object query in the SDC must find something, so a constraint that matches nothing stops the flow.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} { error "constraints: $message" }
}

# CONSTRAINT COVERAGE
proc check_constraints {report} {
    check_setup -verbose > $report
    set in [open $report]
    set text [string trim [read $in]]
    close $in
    if {$text ne ""} { error "check_setup is not clean, see $report:\n[string range $text 0 600]" }
}

# MACRO LEGALITY
# Each macro lies inside the core on the manufacturing grid, keeps clear of the others by the channel
# minimum, and is placed and fixed.
proc check_macros {channel_min} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set macros [sram_instances]
    if {[llength $macros] != 8} { lappend faults "found [llength $macros] SRAM instances, not 8" }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set o [$other getBBox]
            set gap_x [expr {max([$o xMin] - [$box xMax], [$box xMin] - [$o xMax])}]
            set gap_y [expr {max([$o yMin] - [$box yMax], [$box yMin] - [$o yMax])}]
            set gap [expr {max($gap_x, $gap_y) / double($dbu)}]
            if {$gap < $channel_min - 1e-6} {
                lappend faults "$name and [$other getName] are [format %.2f $gap] um apart"
            }
        }
    }
    if {[llength $faults]} { error "macro placement:\n[join [lsort -unique $faults] \n]" }
}

# SUPPLIES
# Every supply pin of every instance, macros and taps included, is on a net of its kind.
proc check_supplies {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq ""} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $faults]} { error "[llength $faults] supply pins:\n[join [lrange $faults 0 20] \n]" }
}

# PLACEMENT
proc check_legal {report} {
    file delete $report
    check_placement -verbose -report_file_name $report
    if {[file exists $report] && [file size $report] > 0} { error "check_placement failed, see $report" }
}

# CLOCK TRACING
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The port that clocks a net, through clock gates and buffers.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach name {CLK A} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

proc clock_pin_of {inst} {
    foreach name {CLK CLK_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock pin"
}

# The cell or port that drives a net, seen back through buffers and inverters.
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return port }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|bufbuf|inv|clkinv)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# A synchronizer's first stage: its data comes from a port, a tie cell or a flop on another clock.
proc is_first_stage {inst} {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq "port"} { return 1 }
    if {$source eq ""} { return 0 }
    if {[string match *conb* [[$source getMaster] getName]]} { return 1 }
    set clock [$source findITerm CLK]
    if {$clock eq "NULL"} { set clock [$source findITerm CLK_N] }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
    expr {[clock_root [$clock getNet]] ne [clock_root [[clock_pin_of $inst] getNet]]}
}
