source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
load_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_x0 + $core_x1) / 2.0}]

# ROWS
# West to east, by wrapper instance. The south row leaves a gap at the middle of the south edge where
# the ring, clock, reset and scan pins enter. A north macro named with a partner sits above it.
set south_row {u_in_buf1 u_gauss_buf pins u_fused_l0_2 u_fused_l0_3}
set north_row {u_in_buf0 u_fused_l12 u_fused_l0_0 u_fused_l0_1}
set partner {u_in_buf0 u_in_buf1 u_fused_l0_0 u_fused_l0_2 u_fused_l0_1 u_fused_l0_3}
set south_pin_count [llength [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^(clk|rst_n|ring_|scan_|test_mode)}]]

proc find_macro {wrapper} {
    foreach inst [sram_instances] {
        if {[string match "$wrapper/*" [string map {\\ ""} [$inst getName]]]} { return $inst }
    }
    error "no SRAM inside $wrapper"
}

# PIN EDGES
# Signal pins of a master by LEF edge (N, S, E, W), and the edge of its port-1 read data.
proc pin_edges {master} {
    set width [$master getWidth]
    set height [$master getHeight]
    set edges {N 0 S 0 E 0 W 0}
    set read_edge ""
    set clock_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [lindex [lsort -integer -index 1 [list [list S $cy] [list N [expr {$height - $cy}]] [list W $cx] [list E [expr {$width - $cx}]]]] 0 0]
        dict incr edges $side
        if {[string match dout1* [$mterm getName]]} { set read_edge $side }
        if {[string match clk* [$mterm getName]]} { lappend clock_pins [list $cx $cy] }
    }
    return [list $edges $read_edge $clock_pins]
}

proc placed_side {side orient} {
    set flip_y [expr {$orient in {MX R180}}]
    set flip_x [expr {$orient in {MY R180}}]
    if {$flip_y} { set side [string map {N S S N} $side] }
    if {$flip_x} { set side [string map {E W W E} $side] }
    return $side
}

proc placed_point {point orient width height} {
    lassign $point x y
    if {$orient in {MX R180}} { set y [expr {$height - $y}] }
    if {$orient in {MY R180}} { set x [expr {$width - $x}] }
    return [list $x $y]
}

# CHANNELS
# A channel carries the pins on the two edges that face it and half of the pins on each neighbour's
# outer edge, which reach the band round the macro's sides. It is sized at half the track capacity of
# the layers that run along it, and never under the minimum.
proc tracks_per_um {direction} {
    set total 0.0
    foreach name {met1 met2 met3 met4} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {[$layer getDirection] eq $direction} {
            set total [expr {$total + double([[ord::get_db_block] getDbUnitsPerMicron]) / [$layer getPitch]}]
        }
    }
    return $total
}
set vertical_capacity [expr {0.5 * [tracks_per_um VERTICAL]}]
set horizontal_capacity [expr {0.5 * [tracks_per_um HORIZONTAL]}]

proc channel_width {nets capacity {minimum ""}} {
    if {$minimum eq ""} { set minimum $::channel_min }
    set width [expr {max($minimum, $nets / $capacity)}]
    return [expr {ceil($width / $::site_width) * $::site_width}]
}

# ORIENTATION
# The read-data edge faces the band. Of the two orientations that do so, the one whose clock pins lie
# nearest the clock pin at the middle of the south edge is taken, which turns the north row's clock
# pins toward the root of the tree.
set root [list $centre [expr {[[$block getDieArea] yMin] / double($dbu)}]]
proc choose_orient {inst band_side x y} {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($::dbu)}]
    set height [expr {[$master getHeight] / double($::dbu)}]
    lassign [pin_edges $master] edges read_edge clock_pins
    set best ""
    foreach orient {R0 MX MY R180} {
        if {[placed_side $read_edge $orient] ne $band_side} continue
        set reach 0.0
        foreach pin $clock_pins {
            lassign [placed_point [lmap v $pin {expr {$v / double($::dbu)}}] $orient $width $height] px py
            set reach [expr {max($reach, abs($x + $px - [lindex $::root 0]) + abs($y + $py - [lindex $::root 1]))}]
        }
        if {$best eq "" || $reach < [lindex $best 1]} { set best [list $orient $reach] }
    }
    return $best
}

proc side_pins {inst orient side} {
    lassign [pin_edges [$inst getMaster]] edges
    foreach lef_side {N S E W} {
        if {[placed_side $lef_side $orient] eq $side} { return [dict get $edges $lef_side] }
    }
}

# The band side of each row and its outer side. Orientation and place depend on each other through the
# channel widths, so the rows are laid out twice: first with every macro at the core's middle, then
# with each at its first place.
set rows [list south $south_row N S north $north_row S N]
proc choose_orientations {} {
    foreach {row members band_side outer_side} $::rows {
        foreach wrapper $members {
            if {$wrapper eq "pins"} continue
            set x [expr {[dict exists $::x_of $wrapper] ? [dict get $::x_of $wrapper] : $::centre}]
            set y [expr {[dict exists $::y_of $wrapper] ? [dict get $::y_of $wrapper] : ($::core_y0 + $::core_y1) / 2.0}]
            dict set ::orient_of $wrapper [lindex [choose_orient [find_macro $wrapper] $band_side $x $y] 0]
        }
    }
}
set x_of {}
set y_of {}
set orient_of {}

proc macro_width {wrapper} {
    expr {[[[find_macro $wrapper] getMaster] getWidth] / double($::dbu)}
}
proc macro_height {wrapper} {
    expr {[[[find_macro $wrapper] getMaster] getHeight] / double($::dbu)}
}
proc outer_pins {wrapper outer_side} {
    side_pins [find_macro $wrapper] [dict get $::orient_of $wrapper] $outer_side
}
proc gap_between {west east outer_side} {
    set nets 0
    if {$west ne ""} {
        set nets [expr {$nets + [side_pins [find_macro $west] [dict get $::orient_of $west] E] + [outer_pins $west $outer_side] / 2.0}]
    }
    if {$east ne ""} {
        set nets [expr {$nets + [side_pins [find_macro $east] [dict get $::orient_of $east] W] + [outer_pins $east $outer_side] / 2.0}]
    }
    return [channel_width $nets $::vertical_capacity]
}
# The keep-out between a macro and the west or east core edge, which carries only its own side's pins
# and half of its outer edge's.
proc edge_gap {wrapper side outer_side} {
    set nets [expr {[side_pins [find_macro $wrapper] [dict get $::orient_of $wrapper] $side] + [outer_pins $wrapper $outer_side] / 2.0}]
    return [channel_width $nets $::vertical_capacity $::edge_channel_min]
}

# The south pin gap is centred on the clock pin and wide enough for the south pins at four vertical
# tracks each, with half as much again for the clock's clearance and for halves of unequal size.
set pin_pitch [expr {4 * [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch] / double($dbu)}]
set pin_span [expr {1.5 * $south_pin_count * $pin_pitch}]
set clock_x $centre

foreach pass {1 2} {
    choose_orientations
    set x_of {}

    # SOUTH ROW
    # West of the pin gap the macros pack from the west edge, east of it they pack from the gap.
    set split [lsearch $south_row pins]
    set west_group [lrange $south_row 0 [expr {$split - 1}]]
    set east_group [lrange $south_row [expr {$split + 1}] end]
    set x [expr {$core_x0 + [edge_gap [lindex $west_group 0] W S]}]
    set previous ""
    foreach wrapper $west_group {
        if {$previous ne ""} { set x [expr {$x + [gap_between $previous $wrapper S]}] }
        dict set x_of $wrapper $x
        set x [expr {$x + [macro_width $wrapper]}]
        set previous $wrapper
    }
    set gap_west [expr {$x + [gap_between [lindex $west_group end] "" S]}]
    if {$clock_at_gap} {
        set clock_x [expr {max($centre, $gap_west + $pin_span / 2.0)}]
        set root [list $clock_x [lindex $root 1]]
    }
    if {$gap_west > $clock_x - $pin_span / 2.0 + 0.01} { error "south row: west macros reach past the pin gap" }
    set x [expr {$clock_x + $pin_span / 2.0 + [gap_between "" [lindex $east_group 0] S]}]
    set previous ""
    foreach wrapper $east_group {
        if {$previous ne ""} { set x [expr {$x + [gap_between $previous $wrapper S]}] }
        dict set x_of $wrapper $x
        set x [expr {$x + [macro_width $wrapper]}]
        set previous $wrapper
    }
    set east_room [expr {$core_x1 - $x}]
    if {$east_room < [edge_gap [lindex $east_group end] E S]} { error "south row: no room east of [lindex $east_group end]" }

    # NORTH ROW
    # The north row packs from the west edge, but a macro named with a partner moves east to stand above
    # it where there is room. The others are then centred between their neighbours.
    set x [expr {$core_x0 + [edge_gap [lindex $north_row 0] W N]}]
    set previous ""
    foreach wrapper $north_row {
        if {$previous ne ""} { set x [expr {$x + [gap_between $previous $wrapper N]}] }
        set at [lsearch -exact $partner $wrapper]
        if {$at >= 0 && $at % 2 == 0} { set x [expr {max($x, [dict get $x_of [lindex $partner [expr {$at + 1}]]])}] }
        dict set x_of $wrapper $x
        set x [expr {$x + [macro_width $wrapper]}]
        set previous $wrapper
    }
    for {set i 1} {$i < [llength $north_row] - 1} {incr i} {
        set wrapper [lindex $north_row $i]
        if {[lsearch -exact $partner $wrapper] >= 0} continue
        set west [lindex $north_row [expr {$i - 1}]]
        set east [lindex $north_row [expr {$i + 1}]]
        set left [expr {[dict get $x_of $west] + [macro_width $west]}]
        set right [dict get $x_of $east]
        dict set x_of $wrapper [expr {($left + $right - [macro_width $wrapper]) / 2.0}]
    }
    set last [lindex $north_row end]
    if {$core_x1 - [dict get $x_of $last] - [macro_width $last] < [edge_gap $last E N] - 0.01} { error "north row: no room east of $last" }
    for {set i 1} {$i < [llength $north_row]} {incr i} {
        set west [lindex $north_row [expr {$i - 1}]]
        set east [lindex $north_row $i]
        set space [expr {[dict get $x_of $east] - [dict get $x_of $west] - [macro_width $west]}]
        if {$space < [gap_between $west $east N] - 0.01} { error "north row: $west and $east are [format %.1f $space] um apart" }
    }

    # HEIGHTS
    # A macro keeps a channel to the core edge where its outer edge has pins, else it sits flush. Its top
    # edge then moves to 0.8 um above a multiple of 6.9 um, which routed clean at the macro pins.
    proc grid_top {top direction} {
        set k [expr {$direction eq "down" ? floor(($top - $::macro_grid_offset) / $::macro_grid) : ceil(($top - $::macro_grid_offset) / $::macro_grid)}]
        return [expr {$k * $::macro_grid + $::macro_grid_offset}]
    }
    proc outer_channel {wrapper outer_side} {
        set pins [outer_pins $wrapper $outer_side]
        if {$pins == 0} { return 0.0 }
        return [channel_width [expr {$pins / 2.0}] $::horizontal_capacity]
    }
    set y_of {}
    foreach wrapper [lsearch -all -inline -not $south_row pins] {
        set top [expr {$core_y0 + [outer_channel $wrapper S] + [macro_height $wrapper]}]
        dict set y_of $wrapper [expr {[grid_top $top up] - [macro_height $wrapper]}]
    }
    foreach wrapper $north_row {
        set top [expr {$core_y1 - [outer_channel $wrapper N]}]
        dict set y_of $wrapper [expr {[grid_top $top down] - [macro_height $wrapper]}]
    }
}

# PLACE
set report [open [stage_dir macros]/macros.rpt w]
puts $report [format "%-14s %-8s %10s %10s %10s %10s" instance orient x y x_east y_north]
dict for {wrapper x} $x_of {
    set inst [find_macro $wrapper]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [dict get $y_of $wrapper]
    $inst setOrient [dict get $orient_of $wrapper]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $report [format "%-14s %-8s %10.3f %10.3f %10.3f %10.3f" $wrapper [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# HALOS AND CHANNEL BLOCKAGES
# A hard halo keeps cells off the macro pins. Soft blockages over the channels keep global placement
# out of them, so that their tracks stay free for the nets that cross, while repair may still buffer there.
proc blockage {x0 y0 x1 y1 soft} {
    if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} return
    set b [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    if {$soft} { $b setSoft }
}
foreach inst [sram_instances] {
    set box [$inst getBBox]
    blockage [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}] 0
}
proc box_of {wrapper} {
    set box [[find_macro $wrapper] getBBox]
    lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($::dbu)}}
}
foreach {row members band_side outer_side} $rows {
    set members [lsearch -all -inline -not $members pins]
    set low [tcl::mathfunc::min {*}[lmap w $members {lindex [box_of $w] 1}]]
    set high [tcl::mathfunc::max {*}[lmap w $members {lindex [box_of $w] 3}]]
    if {$row eq "south"} { set low $core_y0 } else { set high $core_y1 }
    foreach wrapper $members {
        lassign [box_of $wrapper] x0 y0 x1 y1
        blockage [expr {max($core_x0, $x0 - $channel_min)}] $low [expr {$x0 - $halo}] $high 1
        blockage [expr {$x1 + $halo}] $low [expr {min($core_x1, $x1 + $channel_min)}] $high 1
        if {$row eq "south"} {
            blockage [expr {$x0 - $halo}] $core_y0 [expr {$x1 + $halo}] [expr {$y0 - $halo}] 1
        } else {
            blockage [expr {$x0 - $halo}] [expr {$y1 + $halo}] [expr {$x1 + $halo}] $core_y1 1
        }
    }
}

# CLOCK REACH
# No register is placed where the Manhattan distance to the clock pin exceeds the tree's reach. The
# corners beyond it take soft blockages in steps of 40 um, which keep placement out and still let
# repair buffer the macro pins there.
set step 40.0
for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + $step}]} {
    set top [expr {min($y + $step, $core_y1)}]
    set spare [expr {$clock_reach - ($top - [lindex $root 1])}]
    blockage $core_x0 $y [expr {min($core_x1, [lindex $root 0] - $spare)}] $top 1
    blockage [expr {max($core_x0, [lindex $root 0] + $spare)}] $y $core_x1 $top 1
}

puts $report "south_pin_gap_um [format %.2f [expr {$pin_span}]] east_room_um [format %.2f $east_room]"
close $report
check_macros $channel_min
save_stage macros
