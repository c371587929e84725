# Procedures shared by the layout changes of the change orders.

# Cells of a synthesized block as {master name {pin net ...}}.
proc eco_read_block {path} {
    set text [read [open $path]]
    if {[regexp {assign[^;]*;} $text assignment]} { error "$path has an assignment, which a splice cannot take: $assignment" }
    set cells {}
    foreach {all master name body} [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {connection pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)} $body] {
            lappend pins $pin [string trim $net]
        }
        lappend cells [list $master [string trim [string trimleft $name \\]] $pins]
    }
    if {[llength $cells] == 0} { error "no cells in $path" }
    return $cells
}

# Instance of the block by name: every instance whose plain name matches.
proc eco_find {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}

proc eco_one {pattern} {
    set found [eco_find $pattern]
    if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
    return [lindex $found 0]
}

# Register of the synthesized netlist by its RTL name, without the copies that repair may have made.
proc eco_register {base} {
    set found {}
    set head "$base\$_"
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string first $head $plain] == 0 && [regexp {^[A-Z0-9_]+_$} [string range $plain [string length $head] end]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "[llength $found] registers are named $base" }
    return [lindex $found 0]
}

proc eco_register_net {base pin} {
    set net [[[eco_register $base] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$base/$pin has no net" }
    return $net
}

proc eco_net {pattern pin} {
    set net [[[eco_one $pattern] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$pattern/$pin has no net" }
    return $net
}

# Copies the block's cells into the design at (x, y). Ports map to nets through port_nets (a dict of
# port bit name to net); other nets are created under the prefix. A flip-flop becomes its scan twin,
# named as the full synthesis names it (names: a dict of the block's register name to that name),
# and is returned in the list of registers. Gives {cells registers}.
proc eco_splice {cells prefix port_nets names x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net_of $port_nets
    set added {}
    set registers {}
    foreach cell $cells {
        lassign $cell master name pins
        set register [regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master -> kind drive]
        if {$register} {
            set master sky130_fd_sc_hd__s${kind}_$drive
            if {![dict exists $names $name]} { error "no name in the full netlist for register $name" }
            # Written as the design's other names are held, with the separators escaped
            set inst_name [string map {/ \\/ [ \\[ ] \\]} [dict get $names $name]]
        } else {
            set inst_name "${prefix}[string trim [regsub -all {[^A-Za-z0-9_]} $name _] _]"
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
        if {$inst eq "NULL"} { error "cannot create $inst_name of $master" }
        foreach {pin net_name} $pins {
            if {![dict exists $net_of $net_name]} {
                if {[string match "1'b*" $net_name]} { error "$name ties $pin to a constant" }
                set net [odb::dbNet_create $block "${prefix}n[string trim [regsub -all {[^A-Za-z0-9_]} $net_name _] _]"]
                if {$net eq "NULL"} { error "cannot create the net of $net_name" }
                dict set net_of $net_name $net
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "$master has no pin $pin" }
            $iterm connect [dict get $net_of $net_name]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $inst
        if {$register} { lappend registers $inst }
    }

    # Each new cell goes to the centre of the cells it connects to, those of the start first, so that
    # a tap's logic sits beside the tapped net and not at the block's anchor.
    set new {}
    foreach inst $added { dict set new [$inst getName] 1 }
    for {set round 0} {$round < 3} {incr round} {
        foreach inst $added {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 20} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {$round == 0 && [dict exists $new [$neighbour getName]]} continue
                    lassign [$neighbour getLocation] nx ny
                    lappend xs $nx
                    lappend ys $ny
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
                    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            }
        }
    }
    return [list $added $registers]
}

# Puts the registers, in order, into a scan chain just ahead of the scan flop before.
proc eco_scan_insert {registers before} {
    set scd [$before findITerm SCD]
    set previous [$scd getNet]
    set enable [[$before findITerm SCE] getNet]
    $scd disconnect
    foreach inst $registers {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        set previous [[$inst findITerm Q] getNet]
    }
    $scd connect $previous
}

# The scan input that a net reaches through buffers and inverters: an SCD pin or a lockup latch's D.
proc eco_scan_load {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} { return $iterm }
            # Buffers, inverters and delay cells: one signal in, one out
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
                if {[$other isOutputSignal]} { lappend outputs $other } else { incr inputs }
            }
            if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend pending [[lindex $outputs 0] getNet]
            }
        }
    }
    return ""
}

# Members of each scan chain in order, flip-flops and lockup latches, as a list a chain.
proc eco_chain_members {count} {
    set block [ord::get_db_block]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set members {}
        set seen {}
        while {1} {
            set next [eco_scan_load $net]
            if {$next eq ""} break
            set inst [$next getInst]
            if {[dict exists $seen [$inst getName]]} { error "scan chain $k loops at [$inst getName]" }
            dict set seen [$inst getName] 1
            lappend members $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} break
        }
        lappend chains $members
    }
    return $chains
}

# Takes a flip-flop out of its chain: the member after it takes the scan input the flop had.
proc eco_scan_remove {inst after} {
    set scd [$inst findITerm SCD]
    set previous [$scd getNet]
    set pin [expr {[string match *dlxtn* [[$after getMaster] getName]] ? "D" : "SCD"}]
    set load [$after findITerm $pin]
    set held [$after isDoNotTouch]
    $after setDoNotTouch 0
    $load disconnect
    $load connect $previous
    $after setDoNotTouch $held
    $scd disconnect
}

# Scan chains from scan_in[k], as {length domains} for each chain in order.
proc eco_trace_chains {count} {
    set block [ord::get_db_block]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set length 0
        set domains 1
        set seen {}
        while {1} {
            set next [eco_scan_load $net]
            if {$next eq ""} break
            set inst [$next getInst]
            if {[dict exists $seen [$inst getName]]} { error "scan chain $k loops at [$inst getName]" }
            dict set seen [$inst getName] 1
            if {[string match *dlxtn* [[$inst getMaster] getName]]} { incr domains } else { incr length }
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} break
        }
        lappend chains [list $length $domains]
    }
    return $chains
}

# CHANGED NETS
# The pins of every signal net before the edits, to find afterwards the nets that an edit rewired.
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $pins
}

proc eco_changed_nets {before} {
    set changed {}
    dict for {name pins} [eco_net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
    }
    return $changed
}
