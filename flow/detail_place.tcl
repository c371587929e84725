source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
load_stage global_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# REPAIR
# Each port that switches gets a buffer of its own; then slew, load and fan-out are repaired at the
# slow corner and the cells are legalized.
estimate_parasitics -placement
buffer_ports
# Registers kept with a constant input share one tie cell per value, whose net then spans the band.
# Each load gets a tie cell of its own beside it; the spare modules keep theirs.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_design
global_connect

# CLOCK REACH
# Placement may draw a register toward a macro pin beyond the clock reach, such as the write data of
# a north-row bank. Such a register moves south until it is 25 um inside the reach, and below the
# macro if that spot lies on one, before each legalization.
proc pull_into_reach {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
    set root_y [$clock_box yMin]
    set limit [expr {round(($::clock_reach - 25.0) * $dbu)}]
    set pulled 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} continue
        set box [$inst getBBox]
        set dx [expr {max(abs([$box xMin] - $root_x), abs([$box xMax] - $root_x))}]
        set over [expr {$dx + [$box yMax] - $root_y - $limit}]
        if {$over <= 0} continue
        lassign [$inst getLocation] x y
        set y [expr {$y - $over}]
        foreach macro [sram_instances] {
            set m [$macro getBBox]
            set margin [expr {round($::halo * $dbu)}]
            if {$x + [$box dx] > [$m xMin] - $margin && $x < [$m xMax] + $margin && $y + [$box dy] > [$m yMin] - $margin && $y < [$m yMax] + $margin} {
                set y [expr {[$m yMin] - $margin - [$box dy]}]
            }
        }
        $inst setLocation $x $y
        incr pulled
    }
    puts "REACH pulled $pulled registers inside the clock reach"
}

# LEGALIZE
set_padding
pull_into_reach
detailed_placement
improve_placement
detailed_placement

# Legalizing lengthens some wires, so slew and load are repaired once more on the final places.
estimate_parasitics -placement
repair_design
global_connect
pull_into_reach
detailed_placement
check_legal [stage_dir detail_place]/check_placement.rpt
check_supplies
check_macros $channel_min
check_constraints [stage_dir detail_place]/check_setup.rpt
save_stage detail_place
