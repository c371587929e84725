source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
load_stage macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# BAND
# West and east pins stay within the height of the band between the macro rows, so that their nets
# run straight into the logic. East pins also stay within the clock reach.
set south_top 0.0
set north_bottom 1e9
foreach inst [sram_instances] {
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] + ([$core yMax] - [$core yMin]) / 2} {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    }
}
set band_low [expr {$south_top + $channel_min}]
set band_high [expr {$north_bottom - $channel_min}]

# SOUTH GAP
# The widest space between south-row macros that holds the core's middle. Where the clock stands at
# the pin gap, the widest space of all is the gap, and the clock moves to its middle.
set south [lsort -real -index 0 [lmap inst [sram_instances] {
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) > $south_top + 1} continue
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}]]
if {$clock_at_gap} {
    set widest 0.0
    for {set i 1} {$i < [llength $south]} {incr i} {
        set low [lindex $south [expr {$i - 1}] 1]
        set high [lindex $south $i 0]
        if {$high - $low > $widest} { set widest [expr {$high - $low}]; set centre [expr {($low + $high) / 2.0}] }
    }
}
set east_high [expr {min($band_high, $die_y0 + $clock_reach - ([$die xMax] / double($dbu) - $centre) - $channel_min)}]
set gap_low ""
for {set i 1} {$i < [llength $south]} {incr i} {
    set low [lindex $south [expr {$i - 1}] 1]
    set high [lindex $south $i 0]
    if {$low < $centre && $high > $centre} { set gap_low [expr {$low + $channel_min}]; set gap_high [expr {$high - $channel_min}] }
}
if {$gap_low eq ""} { error "no gap in the south row at the core's middle" }

# CLOCK
# clk enters at the middle of the south gap, where the tree's trunk starts.
set pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch] / double($dbu)}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre $die_y0] -force_to_die_boundary

# OTHER PINS
proc ports {pattern} {
    lsort -dictionary [lsearch -all -inline -regexp [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] $pattern]
}
set clear [expr {4 * $pitch}]
set_io_pin_constraint -pin_names [ports {^in_}] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [ports {^out_}] -region right:$band_low-$east_high
set south_west [ports {^(rst_n|ring_rst_n|ring_clk|ring_in|scan_in)}]
set south_east [ports {^(ring_out|scan_out|scan_en|test_mode)}]
# The south pins take a window centred on clk, as wide as the nearer side of the gap allows.
set half [expr {min($centre - $gap_low, $gap_high - $centre)}]
set_io_pin_constraint -pin_names $south_west -region bottom:[expr {$centre - $half}]-[expr {$centre - $clear}]
set_io_pin_constraint -pin_names $south_east -region bottom:[expr {$centre + $clear}]-[expr {$centre + $half}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 4 -min_distance_in_tracks

# PIN SIDES
set faults {}
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set name [$bterm getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string match in_* $name] && $x > $die_x0 + 1} { lappend faults "$name is not on the west edge" }
    if {[string match out_* $name] && $x < [$die xMax] / double($dbu) - 1} { lappend faults "$name is not on the east edge" }
    if {![string match in_* $name] && ![string match out_* $name] && $y > $die_y0 + 1} { lappend faults "$name is not on the south edge" }
}
if {[llength $faults]} { error [join $faults \n] }

save_stage pins
