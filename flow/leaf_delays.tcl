# LEAF DELAYS OF THE CLOCK TREE
# A leaf is a cell of clk's tree (a leaf buffer, a clock gate or its copy, a spare or a macro leaf)
# that drives registers or macro clock pins itself. Each leaf whose earliest sink arrives more than
# a window before the tree's latest sink gets a clock delay cell ahead of its input: the slowest of
# the given cells that keeps the leaf's latest sink a margin ahead of the tree's latest. A leaf's
# sinks lie within its span, so what is left of the spread is the window and the steps between the
# delay cells, whatever the branches above the leaf hold. The tree stage places the delays on the
# placement estimate; the global route stage takes them out and places them again on the routes'
# estimate, which is nearer the routed wires. Sourced by flow/cts.tcl and flow/global_route.tcl.

proc leaf_out_pin {inst} {
    foreach name {X Y GCLK} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} { return $pin }
    }
    return NULL
}

proc leaf_sta_pin {iterm} {
    return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# The cells of the tree: buffers, inverters, clock delay cells and clock gates (through CLK).
proc leaf_tree_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|clkdlybuf4s\d+)_\d+$} $master]} { return [leaf_out_pin $inst] }
    if {[string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} { return [$inst findITerm GCLK] }
    return ""
}

# The leaves of the tree from the net given, each with the STA pins of its sinks.
proc leaf_list {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set output [leaf_tree_output $iterm]
            if {$output ne ""} {
                lappend pending [$output getNet]
            } elseif {![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]] &&
                      ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks [leaf_sta_pin $iterm]
            }
        }
        if {[llength $sinks]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend leaves [list [$iterm getInst] $sinks] }
            }
        }
    }
    return $leaves
}

proc leaf_latest {pins} {
    set late 0.0
    foreach pin $pins { set late [expr {max($late, [get_property $pin arrival_max_rise])}] }
    return $late
}

proc leaf_earliest {pins} {
    set early Inf
    foreach pin $pins { set early [expr {min($early, [get_property $pin arrival_max_rise])}] }
    return $early
}

proc leaf_move {iterm net} {
    set inst [$iterm getInst]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $dont_touch
}

proc leaf_input {leaf} {
    set input [$leaf findITerm A]
    if {$input eq "NULL"} { set input [$leaf findITerm CLK] }
    return $input
}

# Takes out the delay cells of an earlier run, places the delays and returns how many leaves have
# one. The names of the new cells and nets begin with the prefix.
proc leaf_delays {clock_net window margin cells prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set leaves [leaf_list $clock_net]
    foreach item $leaves {
        set input [leaf_input [lindex $item 0]]
        set feed [$input getNet]
        foreach iterm [$feed getITerms] {
            if {![$iterm isOutputSignal] || ![string match cts_delay* [[$iterm getInst] getName]]} continue
            set delay [$iterm getInst]
            leaf_move $input [[$delay findITerm A] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $feed
            break
        }
    }
    set tree_latest 0.0
    foreach item $leaves { set tree_latest [expr {max($tree_latest, [leaf_latest [lindex $item 1]])}] }
    set limit [expr {$tree_latest - $margin}]
    set k 0
    foreach item $leaves {
        lassign $item leaf pins
        if {[leaf_earliest $pins] >= $tree_latest - $window} continue
        set input [leaf_input $leaf]
        set feed [$input getNet]
        set delay [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__[lindex $cells 0]] ${prefix}_$k]
        $delay setLocation {*}[$leaf getLocation]
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_net_$k]
        $net setSigType CLOCK
        [$delay findITerm A] connect $feed
        [leaf_out_pin $delay] connect $net
        leaf_move $input $net
        set kept ""
        foreach cell [lreverse $cells] {
            $delay swapMaster [$db findMaster sky130_fd_sc_hd__$cell]
            if {[leaf_latest $pins] <= $limit} { set kept $cell; break }
        }
        if {$kept eq ""} {
            leaf_move $input $feed
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
        } else {
            incr k
        }
    }
    puts [format "CLOCK %s: %d leaves delayed, latest sink %.3f ns" $prefix $k $tree_latest]
    return $k
}
