source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
set out [expr {[info exists ::env(INTEGRATION_OUT)] ? [file normalize $::env(INTEGRATION_OUT)] : [stage_dir integration]}]
file mkdir $out

# LAYOUT
# The final DEF written from the routed database, read as sign-off and the clock report read it.
set layout_def [expr {[info exists ::env(INTEGRATION_DEF)] ? $::env(INTEGRATION_DEF) : "$build/final/mitre_ffe.def"}]
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $view_dir/$master.lef }
read_def $layout_def
set_thread_count $threads
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set corner $::env(INTEGRATION_CORNER)
set faults {}

proc um {value} {
    format %.2f [expr {$value / $::dbu}]
}

# Any figure that could not be measured ends the session with a failure, after the rest is written.
proc finish {name} {
    if {[llength $::faults]} {
        foreach fault $::faults { puts "INTEGRATION FAULT $name: $fault" }
        puts "INTEGRATION FAIL $name: [llength $::faults] figures not measured"
        exit 1
    }
    puts "INTEGRATION PASS $name"
    exit
}

# CLOCK INSERTION
# One corner a session, on wires extracted as sign-off extracts them at the corner's own extreme of
# the kit's rules, with the constraints of the functional mode and their derates, as the clock
# report reads them.
if {$corner ne "layout"} {
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters { read_liberty $view_dir/$master.lib }
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
    read_extracted_parasitics $::env(INTEGRATION_DEF) $out/parasitics_$corner [list {} $rc]

    # Arrivals with the constraints' derates, as the clock report and sign-off read them, then without.
    set arrivals {}
    foreach derate {late nominal} {
        if {$derate eq "nominal"} { unset_timing_derate }
        foreach clock {clk ring_clk} {
            foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
                set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "sram" : "registers"}]
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                    lappend faults "$clock: no arrival at [get_full_name $pin]"
                    continue
                }
                dict lappend arrivals "$clock $kind $derate" $arrival
            }
        }
    }

    set report [open $out/clock_$corner.txt w]
    puts $report "# Written by flow/integration_report.tcl: rising clock arrival in ns at the clock pins, $corner with"
    puts $report "# $rc RC, functional mode; late with the constraints' derates, nominal without."
    puts $report "clock sinks count late_min late_mean late_max nominal_min nominal_mean nominal_max"
    foreach clock {clk ring_clk} {
        foreach kind {registers sram} {
            set line "$clock $kind"
            foreach derate {late nominal} {
                set values [expr {[dict exists $arrivals "$clock $kind $derate"] ? [dict get $arrivals "$clock $kind $derate"] : {}}]
                if {$derate eq "late"} { append line " [llength $values]" }
                if {![llength $values]} {
                    append line " - - -"
                    continue
                }
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                append line [format " %.3f %.3f %.3f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
            }
            puts $report $line
            puts "INTEGRATION $corner $line"
        }
    }
    close $report

    # Both clocks reach registers, and clk reaches both ports of the eight macros. ring_clk reaches no
    # macro, and its line says so.
    set text [read [set in [open $out/clock_$corner.txt]]]
    close $in
    if {![regexp {\nclk registers [1-9]} $text]} { lappend faults "clk reaches no register" }
    if {![regexp {\nclk sram 16 } $text]} { lappend faults "clk does not reach the 16 macro clock pins" }
    if {![regexp {\nring_clk registers [1-9]} $text]} { lappend faults "ring_clk reaches no register" }
    finish $corner
}

# SUPPLY PINS
# Each box of the block's supply pins, grouped by net, layer and the die edges that it touches.
set report [open $out/supply_pins.txt w]
puts $report "# Written by flow/integration_report.tcl from the routed database's block pins."
puts $report "net layer edges count width_um length_um"
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    set groups {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getDX] == 0 || [$box getDY] == 0} continue
                set edges {}
                if {[$box xMin] <= [$die xMin]} { lappend edges west }
                if {[$box xMax] >= [$die xMax]} { lappend edges east }
                if {[$box yMin] <= [$die yMin]} { lappend edges south }
                if {[$box yMax] >= [$die yMax]} { lappend edges north }
                if {![llength $edges]} { set edges inside }
                set width [expr {min([$box getDX], [$box getDY])}]
                set length [expr {max([$box getDX], [$box getDY])}]
                dict lappend groups "[[$box getTechLayer] getName] [join $edges +] [um $width]" [um $length]
            }
        }
    }
    if {![dict size $groups]} { lappend faults "[$net getName] has no pin" }
    foreach key [lsort [dict keys $groups]] {
        lassign $key layer edges width
        set lengths [lsort -unique -real [dict get $groups $key]]
        set length [expr {[llength $lengths] == 1 ? $lengths : "[lindex $lengths 0]-[lindex $lengths end]"}]
        set line "[$net getName] $layer $edges [llength [dict get $groups $key]] $width $length"
        puts $report $line
        puts "INTEGRATION supply $line"
    }
}
close $report
if {$supply_nets != 2} { lappend faults "$supply_nets supply nets, not 2" }

# SUPPLY CURRENT
# Sign-off's static drop analysis of the same layout, from the workload's power. A rail's current is
# the sum over the 62 sources on its strap ends, the segments that leave the outline's first 5 um.
set signoff_dir [expr {[info exists ::env(INTEGRATION_SIGNOFF)] ? $::env(INTEGRATION_SIGNOFF) : "$root/build/signoff/full"}]
set report [open $out/supply_current.txt w]
puts $report "# Written by flow/integration_report.tcl from sign-off's power and ir reports in $signoff_dir."
set text ""
if {[file exists $signoff_dir/report.json]} { set text [read [set in [open $signoff_dir/report.json]]]; close $in }
# The layout that sign-off analysed must be this one, byte for byte.
set signed_def $signoff_dir/layout/final.def
if {![file exists $signed_def] || [lindex [exec sha256sum $signed_def] 0] ne [lindex [exec sha256sum $layout_def] 0]} {
    lappend faults "sign-off in $signoff_dir did not analyse $layout_def as it is now"
}

# Sign-off runs the workload at its own design file's clock, so its power and currents belong to one
# speed grade. They must be those of the func period in force.
if {[info exists ::CLK_PERIOD]} {
    set period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set period $::env(CLK_PERIOD)
} else {
    set period 13.333
}
if {[regexp {"period_clk_ns": ([0-9.]+)} $text - signed_period]} {
    puts $report "period_clk_ns $signed_period"
    puts "INTEGRATION current sign-off clk period $signed_period ns in $signoff_dir"
    if {abs($signed_period - $period) > 1e-6} {
        lappend faults "sign-off in $signoff_dir ran clk at $signed_period ns, not at $period ns"
    }
} else {
    lappend faults "no clk period in $signoff_dir/report.json"
}
if {[regexp {"power_mw": \{\s*"value": ([0-9.]+)} $text - power]} {
    puts $report [format "power_mw %.1f" $power]
} else {
    lappend faults "no power figure in $signoff_dir/report.json"
}
foreach rail {VPWR VGND} {
    set file $signoff_dir/ir/$rail.current.csv
    if {![file exists $file]} { lappend faults "no $file"; continue }
    set in [open $file]
    gets $in
    set low [expr {[$die xMin] / $dbu + 5.0}]
    set high [expr {[$die xMax] / $dbu - 5.0}]
    set sources 0
    set total 0.0
    set largest 0.0
    while {[gets $in line] >= 0} {
        lassign [split $line ,] layer x0 y0 - x1 y1 current
        if {$layer ne "met5"} continue
        if {min($x0, $x1) < $low || max($x0, $x1) > $high} {
            incr sources
            set total [expr {$total + $current}]
            set largest [expr {max($largest, $current)}]
        }
    }
    close $in
    if {!$sources} { lappend faults "no source segment in $file"; continue }
    set pattern [format {"drop/%s",\s*"status": "\w+",\s*"text": "([0-9.]+) %%[^"]*, ([0-9.]+) mV} $rail]
    if {![regexp $pattern $text - percent millivolts]} { lappend faults "no drop of $rail in $signoff_dir/report.json"; continue }
    set line [format "%s sources %d current_ma %.1f largest_source_ma %.2f drop_pct %.2f drop_mv %.1f" \
        $rail $sources [expr {1000 * $total}] [expr {1000 * $largest}] $percent $millivolts]
    puts $report $line
    puts "INTEGRATION current $line"
}
close $report

# LAYERS
# Per routing layer: signal wire, the supply grid's shapes, the macros' own obstructions, and what
# the abstract view, written as the hand-off does, obstructs.
set tech [ord::get_db_tech]
set layers {met1 met2 met3 met4 met5}
set signal {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} continue
        set long [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        dict incr signal [[$shape getTechLayer] getName] $long
    }
}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            # Straps span at least a fifth of the die; rails and via pads are shorter or narrower.
            if {[$box getDX] > [$box getDY] && [$box getDX] > [$die dx] / 5 && [$box getDY] >= 1000} {
                dict lappend straps $layer "[$net getName] horizontal [$box getDY] [expr {([$box yMin] + [$box yMax]) / 2}]"
            } elseif {[$box getDY] > [$box getDX] && [$box getDY] > [$die dy] / 5 && [$box getDX] >= 1000} {
                dict lappend straps $layer "[$net getName] vertical [$box getDX] [expr {([$box xMin] + [$box xMax]) / 2}]"
            }
        }
    }
}
set macro_area {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach obstruction [[$inst getMaster] getObstructions] {
        dict incr macro_area [[$obstruction getTechLayer] getName] [expr {[$obstruction getDX] * [$obstruction getDY]}]
    }
}
set abstract $out/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set in [open $abstract]
set abstract_text [read $in]
close $in
set obstructed {}
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $abstract_text - obs]} { lappend faults "no obstruction in the abstract view" }
set current ""
foreach line [split $obs \n] {
    if {[regexp {LAYER (\S+)} $line - current]} continue
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line - x0 y0 x1 y1]} {
        dict set obstructed $current [expr {[dict exists $obstructed $current] ? [dict get $obstructed $current] : 0.0} + ($x1 - $x0) * ($y1 - $y0)]
    }
}
set die_area [expr {[$die dx] / $dbu * [$die dy] / $dbu}]

set report [open $out/layers.txt w]
puts $report "# Written by flow/integration_report.tcl from the routed database and its abstract view."
puts $report "layer direction signal_wire_um straps macro_obstruction_pct abstract_obstruction_pct"
foreach layer $layers {
    set direction [string tolower [[$tech findLayer $layer] getDirection]]
    set wire [expr {[dict exists $signal $layer] ? [dict get $signal $layer] / $dbu : 0.0}]
    set strap_text none
    if {[dict exists $straps $layer]} {
        set groups {}
        foreach strap [dict get $straps $layer] {
            lassign $strap net orientation width position
            dict lappend groups "$net $orientation [um $width]" $position
        }
        set parts {}
        dict for {key positions} $groups {
            lassign $key net orientation width
            set positions [lsort -integer -unique $positions]
            set steps {}
            foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] { dict incr steps [expr {$b - $a}] }
            set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
            lappend parts "$net:[llength $positions]x${width}um@[um $pitch]um"
        }
        set strap_text [join $parts ,]
    }
    set macro [expr {[dict exists $macro_area $layer] ? 100.0 * [dict get $macro_area $layer] / $dbu / $dbu / $die_area : 0.0}]
    if {![dict exists $obstructed $layer]} { lappend faults "the abstract view has no obstruction entry on $layer" }
    set abstract_pct [expr {[dict exists $obstructed $layer] ? 100.0 * [dict get $obstructed $layer] / $die_area : 0.0}]
    set line [format "%s %s %.0f %s %.1f %.1f" $layer $direction $wire $strap_text $macro $abstract_pct]
    puts $report $line
    puts "INTEGRATION layer $line"
}
close $report
if {![dict size $signal]} { lappend faults "no signal wire in the database" }

# KEEP-OUT
# Distance from each die edge to the nearest placed cell or macro, and to the core.
set nearest [dict create west Inf east Inf south Inf north Inf]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach {edge distance} [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] {
        dict set nearest $edge [expr {min([dict get $nearest $edge], $distance)}]
    }
}
set core [$block getCoreArea]
set report [open $out/outline.txt w]
puts $report "# Written by flow/integration_report.tcl from the routed database."
puts $report "die_um [um [$die dx]] [um [$die dy]]"
puts $report "core_um [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
set core_gap [dict create west [expr {[$core xMin] - [$die xMin]}] east [expr {[$die xMax] - [$core xMax]}] \
    south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}]]
foreach edge {west east south north} {
    puts $report "$edge core_um [um [dict get $core_gap $edge]] nearest_cell_um [um [dict get $nearest $edge]]"
}
close $report

# SCAN CHAINS
# Each chain is walked from its scan input through buffers, inverter pairs and lockup latches to the
# next scan data pin, and ends at the scan_en gate in front of its scan output.
proc passes_through {inst} {
    regexp {__(buf|clkbuf|inv|clkinv|bufinv|dlygate|dlymetal|clkdlybuf4s|dlxtn)[a-z0-9]*_\d+$} [[$inst getMaster] getName]
}
proc output_of {inst} {
    foreach name {X Y Q} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}
set report [open $out/scan_chains.txt w]
puts $report "# Written by flow/integration_report.tcl: each chain walked in the routed database."
puts $report "chain scan_in scan_out length clocks lockup_latches"
for {set k 0} {$k < $scan_chains} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend faults "scan_in\[$k\] is not connected"; continue }
    set net [$port getNet]
    set length 0
    set clocks {}
    set latches {}
    set end ""
    set visited {}
    while {$end eq ""} {
        # The next scan data pin or output gate, through buffers and latches only
        set pending [list $net]
        set found {}
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $visited $net]} continue
            dict set visited $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend found $iterm
                } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
                    lappend found $iterm
                } elseif {[passes_through $inst] && $pin in {A D}} {
                    if {[string match *dlxtn* [[$inst getMaster] getName]]} { lappend latches [$inst getName] }
                    set output [output_of $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
        if {[llength $found] != 1} {
            lappend faults "chain $k: [llength $found] next scan pins after $length flops"
            break
        }
        set inst [[lindex $found 0] getInst]
        if {[string match scan_out_gate_* [$inst getName]]} {
            set net [[$inst findITerm X] getNet]
            # Antenna diodes, and antenna loads whose output drives nothing, hang on the path to the port.
            for {set depth 0} {$depth < 8 && ![llength [$net getBTerms]]} {incr depth} {
                set loads {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    set load [$iterm getInst]
                    if {[string match *diode* [[$load getMaster] getName]]} continue
                    set load_output [output_of $load]
                    if {$load_output eq "NULL" || [$load_output getNet] eq "NULL"} continue
                    lappend loads $load
                }
                if {[llength $loads] != 1 || ![passes_through [lindex $loads 0]]} break
                set net [[output_of [lindex $loads 0]] getNet]
            }
            set end [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : "no port"}]
            break
        }
        incr length
        set root [clock_root [[clock_pin_of $inst] getNet]]
        if {$root ni $clocks} { lappend clocks $root }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} { lappend faults "chain $k: [$inst getName] drives nothing"; break }
    }
    if {$end ne "scan_out\[$k\]"} { lappend faults "chain $k ends at '$end'" }
    set line "$k scan_in\[$k\] $end $length [join $clocks +] [expr {[llength $latches] ? [join $latches +] : "none"}]"
    puts $report $line
    puts "INTEGRATION scan $line"
}
close $report

finish layout
