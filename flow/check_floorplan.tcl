# Holds a placed layout (CHECK_DEF) and the flow settings to the floorplan and scan targets; it was
# seen to fail on a layout with a turned macro, a moved pin and a broken chain. Its bars are those of
# the flow's settings, the derivative's own under VARIANT=s.
source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $view_dir/$master.lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {$value / double($::dbu)} }

# SETTINGS
if {$utilization != 0.45} { fault "flow utilization is $utilization, not 0.45" }
if {$aspect != 1.6} { fault "flow aspect is $aspect, not 1.6" }
if {$signal_layers ne "met1-met4"} { fault "signal layers are $signal_layers, not met1-met4" }
if {$channel_min < 60} { fault "channel minimum is $channel_min um, under 60" }
if {$scan_chains != 8} { fault "flow asks for $scan_chains chains, not 8" }

# OUTLINE AND UTILIZATION
# The floorplan's utilization counts the synthesized cells, the taps and the macros; placement adds
# repair buffers on top, which must leave room for the tree and routing.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 1.6) > 0.01} { fault "core aspect [format %.3f $ratio], not 1.6" }
set floorplan_report [open $build/floorplan/floorplan.rpt]
set figures [dict create {*}[join [split [read $floorplan_report] \n]]]
close $floorplan_report
set planned [expr {100.0 * ([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2] + [dict get $figures tap_area_um2]) / $core_area}]
# The outline was fixed at the RTL freeze at 45%, and the 100 MHz netlist fills it to about 45.5%. A
# sizing trial with another LANES value gets a core of its own at 45%.
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    if {abs($planned - 45.0) > 0.5} { fault "floorplan utilization [format %.2f $planned]%, not 45%" }
} else {
    lassign $core_size frozen_width frozen_height
    if {abs([um [$core dx]] - $frozen_width) > 0.005 || abs([um [$core dy]] - $frozen_height) > 0.005} {
        fault "core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um, not the frozen $frozen_width x $frozen_height um"
    }
    lassign $check_planned low high
    if {$planned < $low || $planned > $high} { fault "floorplan utilization [format %.2f $planned]%, not $low% to $high%" }
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $used / $core_area}]
if {$placed > $check_placed_max} { fault "placed utilization [format %.1f $placed]% leaves too little room" }

# DIE
# The die's sides and area against the slot, where the settings give one.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {[llength $check_die_max]} {
    lassign $check_die_max max_width max_height max_area
    if {$die_width > $max_width + 1e-6} { fault "die width [format %.2f $die_width] um over $max_width um" }
    if {$die_height > $max_height + 1e-6} { fault "die height [format %.2f $die_height] um over $max_height um" }
    if {$die_width * $die_height > $max_area + 1e-3} { fault "die area [format %.0f [expr {$die_width * $die_height}]] um2 over $max_area um2" }
}

# PINS
set top_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set clock_place "the middle of the south edge"
if {$clock_at_gap} {
    # The middle of the widest space between south-row macros.
    set clock_place "the middle of the south pin gap"
    set south {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax]) / 2.0 < ([$core yMin] + [$core yMax]) / 2.0} { lappend south [list [$box xMin] [$box xMax]] }
    }
    set south [lsort -integer -index 0 $south]
    set widest 0
    for {set i 1} {$i < [llength $south]} {incr i} {
        set space [expr {[lindex $south $i 0] - [lindex $south [expr {$i - 1}] 1]}]
        if {$space > $widest} { set widest $space; set centre [expr {([lindex $south $i 0] + [lindex $south [expr {$i - 1}] 1]) / 2.0}] }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : "north"}]
    set wanted [expr {[string match in_* $name] ? "west" : [string match out_* $name] ? "east" : "south"}]
    if {$side ne $wanted} { fault "pin $name is on the $side edge, not the $wanted" }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} { fault "pin $name is on [$layer getName]" }
    if {$name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2.0 - $centre) > 5 * $dbu} { fault "clk is not at $clock_place" }
}

# MACROS
# Orientation: the port-1 read data faces the band. Spacing: the channel minimum between macros and to
# the south and north core edges, and the edge minimum to the west and east ones, where a macro edge
# with pins faces them. No cell stands inside a macro's halo.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} { lappend macros $inst }
}
if {[llength $macros] != 8} { fault "[llength $macros] SRAMs, not 8" }
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set read_y {}
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        lappend read_y [lindex [$iterm getAvgXY] 2]
    }
    set read_at [expr {[tcl::mathop::+ {*}$read_y] / double([llength $read_y])}]
    set band_side [expr {([$box yMin] + [$box yMax]) / 2.0 < $middle ? [$box yMax] : [$box yMin]}]
    if {abs($read_at - $band_side) > 2 * $dbu} { fault "$name ([$inst getOrient]) turns its read data away from the band" }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        set gap [expr {max([$o xMin] - [$box xMax], [$box xMin] - [$o xMax], [$o yMin] - [$box yMax], [$box yMin] - [$o yMax])}]
        if {[um $gap] < $channel_min - 0.01} { fault "$name and [$other getName] are [format %.2f [um $gap]] um apart" }
    }
    foreach {edge gap} [list S [expr {[$box yMin] - [$core yMin]}] N [expr {[$core yMax] - [$box yMax]}] W [expr {[$box xMin] - [$core xMin]}] E [expr {[$core xMax] - [$box xMax]}]] {
        set least [expr {$edge in {W E} ? $edge_channel_min : $channel_min}]
        if {[um $gap] < $least - 0.01 && [um $gap] > 0.01} { fault "$name is [format %.2f [um $gap]] um from the core's $edge edge" }
    }
    if {[um [expr {min([$box yMin] - [$core yMin], [$core yMax] - [$box yMax], [$box xMin] - [$core xMin], [$core xMax] - [$box xMax])}]] < 0.01} {
        fault "$name sits on the core edge, where its pins would have no channel"
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set b [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$b xMax] > [$m xMin] - $halo * $dbu && [$b xMin] < [$m xMax] + $halo * $dbu &&
            [$b yMax] > [$m yMin] - $halo * $dbu && [$b yMin] < [$m yMax] + $halo * $dbu} {
            fault "[$inst getName] stands in the halo of [$macro getName]"
        }
    }
}

# CLOCK REACH
# Every register lies within the clock reach (Manhattan) of the clk pin.
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set root_y [$clock_box yMin]
set beyond 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    set far [expr {max(abs([$box xMin] - $root_x), abs([$box xMax] - $root_x)) + [$box yMax] - $root_y}]
    if {[um $far] > $clock_reach} { incr beyond; fault "[$inst getName] lies [format %.0f [um $far]] um from the clock pin" }
}

# ROUTING LAYERS
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} { fault "net [$net getName] has a wire on [$layer getName]"; break }
    }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through scan data pins to scan_out[k]. A chain changes clock only
# through a lockup latch, all chains are within two flops of each other (a synchronizer's two stages
# stay together), and none ends on a synchronizer's first stage.

# Loads of a net, seen through the buffers and inverters that repair and port buffering put on it,
# and through the gate that holds each scan output low in functional mode.
proc pass_through {inst} {
    if {[string match scan_out_gate_* [$inst getName]]} { return [[$inst findITerm X] getNet] }
    if {![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|bufbuf|inv|clkinv)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]} { return "" }
    foreach name {X Y} {
        set output [$inst findITerm $name]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { return [$output getNet] }
    }
    return ""
}
proc load_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set next [pass_through [$iterm getInst]]
        if {$next ne ""} {
            lappend found {*}[load_pins $next]
        } else {
            lappend found $iterm
        }
    }
    return $found
}
proc reaches {net target} {
    if {$net eq $target} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set next [pass_through [$iterm getInst]]
        if {$next ne "" && [reaches $next $target]} { return 1 }
    }
    return 0
}
proc is_latch {inst} { string match *dlxtn* [[$inst getMaster] getName] }
set on_chain {}
set lengths {}
for {set k 0} {$k < 8} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set scan_out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set length 0
    set root ""
    set latched 0
    set last ""
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} { fault "chain $k is open after $length flops"; break }
        set next ""
        foreach iterm [load_pins $net] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([is_latch [$iterm getInst]] && $pin eq "D")} { set next $iterm }
        }
        if {$next eq ""} {
            if {![reaches $net $scan_out_net]} { fault "chain $k stops after $length flops" }
            break
        }
        set inst [$next getInst]
        if {[is_latch $inst]} {
            set latched 1
        } else {
            set clock_root [clock_root [[clock_pin_of $inst] getNet]]
            if {$root ne "" && $clock_root ne $root && !$latched} { fault "chain $k passes from $root to $clock_root without a lockup latch" }
            set root $clock_root
            set latched 0
            set last $inst
            incr length
            dict set on_chain [$inst getName] $k
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL" || ![reaches $net $scan_out_net]} { fault "chain $k does not reach scan_out\[$k\]" }
    if {$last ne "" && [is_first_stage $last]} { fault "chain $k ends on [$last getName], a synchronizer's first stage" }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { fault "[$inst getName] is on no chain" }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    fault "chain lengths $lengths are not balanced"
}

# BAND
# Standard cells (taps included, fill not) whose middle lies between the macro rows, over the band's
# area between the rows' facing edges.
set band_text ""
if {[llength $check_band_max] && [llength $macros]} {
    set band_low [tcl::mathfunc::max {*}[lmap m $macros {expr {([[$m getBBox] yMin] + [[$m getBBox] yMax]) / 2.0 < $middle ? [[$m getBBox] yMax] : [$core yMin]}}]]
    set band_high [tcl::mathfunc::min {*}[lmap m $macros {expr {([[$m getBBox] yMin] + [[$m getBBox] yMax]) / 2.0 >= $middle ? [[$m getBBox] yMin] : [$core yMax]}}]]
    set band_cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set b [$inst getBBox]
        set y [expr {([$b yMin] + [$b yMax]) / 2.0}]
        if {$y > $band_low && $y < $band_high} { set band_cells [expr {$band_cells + [um [$master getWidth]] * [um [$master getHeight]]}] }
    }
    set band [expr {100.0 * $band_cells / ([um [$core dx]] * [um [expr {$band_high - $band_low}]])}]
    if {$band > $check_band_max} { fault "band density [format %.1f $band]% over $check_band_max%" }
    set band_text [format ", band %.2f x %.2f um at %.1f%%" [um [$core dx]] [um [expr {$band_high - $band_low}]] $band]
}

puts "CHECK die [format %.2f $die_width] x [format %.2f $die_height] um ([format %.0f [expr {$die_width * $die_height}]] um2), core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um ([format %.4f $ratio]:1), floorplan utilization [format %.1f $planned]%, placed [format %.1f $placed]%$band_text, chains $lengths"
if {[llength $faults]} {
    puts "CHECK FAIL [llength $faults] faults"
    foreach text [lrange $faults 0 40] { puts "  $text" }
    exit 1
}
puts "CHECK PASS"
