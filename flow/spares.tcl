# SPARE MODULES
# A change after the base layers can use only cells that are already there. The mixes follow what a
# late change here would need: the AND-OR-invert gates, XOR gates and inverters of a prefix adder for
# the datapath, NAND, NOR and XOR gates for control, drivers, a delay cell for hold, diodes for
# antennas and a scan flop. The datapath gates have drive 2, since a patch from spares spreads over
# three modules and its nets run tens of um. Three datapath modules hold the 79 gates of CO-3's
# quarter margin at 10 ns with eight to spare, and 27 buffers for its wires to the registers, which
# run up to 250 um. The two modules at the ring node hold the gates of a register bit twice over and
# twelve buffers for the ring's registers and ports.
set spare_mixes {
    datapath {a21oi_2 2 o21ai_2 9 nand2_2 8 nor2_2 4 xor2_2 1 xnor2_2 1 inv_2 4 buf_2 2 buf_4 7 dlygate4sd3_1 1 diode_2 2 sdfxtp_1 1}
    ring {o21ai_2 1 nand2_2 3 nor2_2 3 inv_2 1 buf_2 2 buf_4 4 dlygate4sd3_1 1 diode_2 2 sdfxtp_1 1}
    control {xor2_1 1 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 inv_2 1 buf_4 1 diode_2 1 sdfxtp_1 1}
}

# Three datapath modules side by side beside each stage that CO-1 filled, outside the room kept
# for it.
set spare_stages {
    l0_lane0 {u_select_l0/g_lane?0?.read_hold*}
    l0_lane1 {u_select_l0/g_lane?1?.read_hold*}
    l0_lane2 {u_select_l0/g_lane?2?.read_hold*}
    l0_lane3 {u_select_l0/g_lane?3?.read_hold*}
    l12 {u_select_l12/u_vote/stored_near_q*}
}
set spare_stage_modules 3
set spare_stage_clearance 70.0
set spare_stage_step 15.0

# Regular grid over the standard-cell area, away from the SRAMs, inside the clock reach. A layout
# variant may set its own pitch (spare_grid_pitch_variant).
set spare_grid_pitch [expr {[info exists ::spare_grid_pitch_variant] ? $::spare_grid_pitch_variant : {360.0 300.0}}]
# The grid's first point, in pitches from the core's lower left corner; a variant may move it.
set spare_grid_start [expr {[info exists ::spare_grid_start_variant] ? $::spare_grid_start_variant : {0.5 0.5}}]
set spare_grid_clearance 80.0
set spare_sram_clearance 30.0

# The registers that launch the stored codes into those stages drive 4: a patch from the spares
# beside the stage reads them over up to 200 um of wire, which a drive-1 flop takes past the 0.5 ns
# slew limit.
set spare_stage_launch {^(u_select_l0/g_lane\[\d\]\.read_data|u_select_l12/u_vote/stored_q)\[(\d+)\]\$}
set spare_stage_launch_bits {14 27}
set spare_stage_launch_master sky130_fd_sc_hd__sdfxtp_4

proc strengthen_stage_launch {} {
    set master [[ord::get_db] findMaster $::spare_stage_launch_master]
    lassign $::spare_stage_launch_bits low high
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $::spare_stage_launch [spare_name $inst] -> group bit]} continue
        if {$bit < $low || $bit > $high} continue
        if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} { error "[spare_name $inst] is not a plain scan flop" }
        $inst swapMaster $master
        incr swapped
    }
    set expected [expr {[dict size [present_stages]] * ($high - $low + 1)}]
    if {$swapped != $expected} { error "found $swapped launching registers of the CO-1 stages, not $expected" }
    puts "SPARE stage launch registers swapped to [$master getName]: $swapped"
}

# The stages that the design has: all five, or fewer in the two-lane sizing trial.
proc present_stages {} {
    set present {}
    dict for {stage pattern} $::spare_stages {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match $pattern [spare_name $inst]]} {
                dict set present $stage $pattern
                break
            }
        }
    }
    if {[dict size $present] == 0} { error "the design has none of the CO-1 stages" }
    return $present
}

proc spare_master {cell} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} { error "no cell sky130_fd_sc_hd__$cell" }
    return $master
}

proc spare_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc spare_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc spare_is_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL"}
}

proc spare_tie_of {inst} {
    regexp {^(spare_m\d+)_} [$inst getName] -> module
    return [[ord::get_db_block] findInst ${module}_tie]
}

proc spare_group_box {pattern} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [spare_name $inst]]} continue
        set b [$inst getBBox]
        if {$box eq ""} {
            set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
        }
    }
    if {$box eq ""} { error "no instance matches $pattern" }
    return $box
}

# A module target is good inside the core, clear of the SRAMs and of other modules, and inside the
# clock reach of the register tree.
proc spare_target_ok {x y targets clearance {clear_of_stages 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set edge [expr {round(30.0 * $dbu)}]
    if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge} { return 0 }
    set keep [expr {round($::spare_sram_clearance * $dbu)}]
    foreach macro [sram_instances] {
        set m [$macro getBBox]
        if {$x > [$m xMin] - $keep && $x < [$m xMax] + $keep && $y > [$m yMin] - $keep && $y < [$m yMax] + $keep} { return 0 }
    }
    set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set reach [expr {abs($x - ([$clock_box xMin] + [$clock_box xMax]) / 2) + $y - [$clock_box yMin]}]
    if {$reach > ($::clock_reach - 100.0) * $dbu} { return 0 }
    # Only a stage's own modules come near a CO-1 stage
    set keep [expr {round($::spare_stage_clearance * $dbu)}]
    foreach box [expr {$clear_of_stages ? $::spare_stage_boxes : {}}] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $keep && $x < $x1 + $keep && $y > $y0 - $keep && $y < $y1 + $keep} { return 0 }
    }
    set apart [expr {$clearance * $dbu}]
    foreach target $targets {
        lassign $target - - tx ty
        if {abs($x - $tx) < $apart && abs($y - $ty) < $apart} { return 0 }
    }
    return 1
}

# Creates the modules at their targets after the first placement, legalizes them with the rest, fixes
# them and ties their inputs.
proc place_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set targets {}

    # Beside each CO-1 stage, side by side, so that a patch there stays within a few tens of um. The
    # side away from the nearest SRAM is tried first.
    set ::spare_stage_boxes {}
    dict for {stage pattern} [present_stages] {
        lappend ::spare_stage_boxes [spare_group_box $pattern]
    }
    dict for {stage pattern} [present_stages] {
        lassign [spare_group_box $pattern] x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        set gap [expr {round($::spare_stage_clearance * $dbu)}]
        set step [expr {round($::spare_stage_step * $dbu)}]
        set south [expr {$y0 - $gap}]
        set north [expr {$y1 + $gap}]
        set sides [expr {$cy > [[$block getCoreArea] dy] / 2 ? [list $south $north] : [list $north $south]}]
        set placed 0
        foreach y $sides {
            set row {}
            for {set n 0} {$n < $::spare_stage_modules} {incr n} {
                set x [expr {$cx + ($n - ($::spare_stage_modules - 1) / 2.0) * $step}]
                if {![spare_target_ok [expr {round($x)}] $y [concat $targets $row] 0.0 0]} break
                lappend row [list datapath $stage [expr {round($x)}] $y]
            }
            if {[llength $row] == $::spare_stage_modules} {
                lappend targets {*}$row
                set placed 1
                break
            }
        }
        if {!$placed} { error "the spare modules of $stage fit on neither side of its registers" }
    }

    # Ring node: on both sides of its registers
    lassign [spare_group_box u_ring_node/*] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set gap [expr {round(15.0 * $dbu)}]
    set placed 0
    foreach candidate [list [list [expr {$x0 - $gap}] $cy] [list [expr {$x1 + $gap}] $cy] [list $cx [expr {$y1 + $gap}]]] {
        if {$placed == 2} break
        lassign $candidate x y
        if {![spare_target_ok $x $y $targets 20.0]} continue
        lappend targets [list ring ring $x $y]
        incr placed
    }
    if {$placed < 2} { error "only $placed spare modules fit beside the ring node" }

    # Datapath band between the fused banks, at a third and two thirds of its height
    set north {}
    set south {}
    foreach macro [sram_instances] {
        if {![string match u_fused_l0_* [spare_name $macro]]} continue
        set m [$macro getBBox]
        if {[$m yMin] > [[$block getCoreArea] dy] / 2} { lappend north $m } else { lappend south $m }
    }
    set band_y0 [tcl::mathfunc::max {*}[lmap m $south {$m yMax}]]
    set band_y1 [tcl::mathfunc::min {*}[lmap m $north {$m yMin}]]
    foreach m $north {
        set x [expr {([$m xMin] + [$m xMax]) / 2}]
        foreach y [list [expr {$band_y0 + ($band_y1 - $band_y0) / 3}] [expr {$band_y0 + 2 * ($band_y1 - $band_y0) / 3}]] {
            if {![spare_target_ok $x $y $targets 40.0]} { error "no room for a spare module in the datapath band at $x $y" }
            lappend targets [list datapath band $x $y]
        }
    }

    # Grid
    set core [$block getCoreArea]
    lassign $::spare_grid_pitch pitch_x pitch_y
    lassign $::spare_grid_start start_x start_y
    for {set y [expr {[$core yMin] + $pitch_y * $dbu * $start_y}]} {$y < [$core yMax]} {set y [expr {$y + $pitch_y * $dbu}]} {
        for {set x [expr {[$core xMin] + $pitch_x * $dbu * $start_x}]} {$x < [$core xMax]} {set x [expr {$x + $pitch_x * $dbu}]} {
            set ix [expr {round($x)}]
            set iy [expr {round($y)}]
            if {[spare_target_ok $ix $iy $targets $::spare_grid_clearance]} {
                lappend targets [list control grid $ix $iy]
            }
        }
    }

    # Cells of each module, started at its target and legalized with the rest
    set clock_net [[$block findBTerm clk] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set k 0
    set made {}
    foreach target $targets {
        lassign $target kind place x y
        set module spare_m$k
        set cells [list [odb::dbInst_create $block [spare_master conb_1] ${module}_tie]]
        foreach {cell count} [dict get $::spare_mixes $kind] {
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block [spare_master $cell] ${module}_${cell}_$n]
                if {[spare_is_flop $inst]} {
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SCE] connect $scan_enable
                }
                lappend cells $inst
            }
        }
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        lappend made {*}$cells
        puts [format "SPARE module %s %s %s at %.1f %.1f" $module $kind $place [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr k
    }
    set_padding
    detailed_placement
    foreach inst $made {
        $inst setPlacementStatus FIRM
        if {![spare_is_flop $inst]} { $inst setDoNotTouch 1 }
    }
    puts "SPARE [llength $targets] modules, [llength $made] cells"
    tie_spares
}

# Each module's inputs on the low output of its own tie cell, whose net is held, so that the repair of
# tie fan-out leaves it whole. The flops' data too; their scan input, test enable and clock are those
# of a chain and a free leaf.
proc tie_spares {} {
    set block [ord::get_db_block]
    set tied 0
    set lows {}
    foreach inst [spare_insts] {
        if {[string match *_tie [$inst getName]]} continue
        set tie [spare_tie_of $inst]
        set low [[$tie findITerm LO] getNet]
        if {$low eq "NULL"} {
            set low [odb::dbNet_create $block "[$tie getName]_low"]
            $tie setDoNotTouch 0
            [$tie findITerm LO] connect $low
            $tie setDoNotTouch 1
            lappend lows $low
        }
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
            if {[[$iterm getMTerm] getName] in {DIODE SCD}} continue
            $iterm connect $low
            incr tied
        }
        $inst setDoNotTouch $dont_touch
    }
    foreach low $lows { $low setDoNotTouch 1 }
    puts "SPARE tied $tied inputs"
}

# The flops are free while the chains are stitched and the tree is built; after that they are held.
proc hold_spare_flops {} {
    foreach inst [spare_insts] {
        if {[spare_is_flop $inst]} { $inst setDoNotTouch 1 }
    }
}

# A spare is used once an input leaves its tie net (a diode once its pin has a net).
proc spare_used {inst} {
    if {[string match *_tie [$inst getName]]} {
        return [expr {[[$inst findITerm HI] getNet] ne "NULL"}]
    }
    set tie [spare_tie_of $inst]
    set low [[$tie findITerm LO] getNet]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        if {$name in {SCD SCE CLK}} continue
        set net [$iterm getNet]
        if {$name eq "DIODE"} {
            if {$net ne "NULL"} { return 1 }
            continue
        }
        if {$net ne $low} { return 1 }
    }
    return 0
}

# The hand-off list of spares: instance, cell, place in um and use.
proc write_spare_report {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $file w]
    puts $report "# instance cell x_um y_um status use"
    set count 0
    set used 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
        lassign [$inst getLocation] x y
        set use [expr {[spare_used $inst] ? "used" : "free"}]
        puts $report [format "%s %s %.3f %.3f %s %s" [$inst getName] [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[$inst getPlacementStatus] eq "FIRM" ? "fixed" : [string tolower [$inst getPlacementStatus]]}] $use]
        incr count
        if {$use eq "used"} { incr used }
    }
    close $report
    puts "SPARE report $count cells, $used used"
    return [list $count $used]
}
