# PATHS
set flow_dir [file normalize [file dirname [info script]]]
set root [file dirname $flow_dir]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/flow"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
# The SRAM views are run-time copies made by the floorplan stage, with the address and mask slew
# limit and the antenna areas that the kit's views lack.
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set view_dir $build/views
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set netlist $build/synth/mitre_ffe.v
set sdc $root/constraints/mitre_ffe.sdc

# SITES AND LAYERS
set site unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set signal_layers met1-met4
set pin_layer_vertical met2
set pin_layer_horizontal met3

# FLOORPLAN
set utilization 0.45
set aspect 1.6
# Fixed at the RTL freeze from the measured cell area at 45%: the core and die of every revision
# and both speed grades.
set core_size {2996.90 1874.08}
set core_margin 10.12

# MACROS
set channel_min 60.0
# A macro's side toward the west or east core edge keeps at least this much, and the clock pin stands
# at the middle of the core's south edge (0) or of the south row's pin gap (1).
set edge_channel_min 60.0
set clock_at_gap 0
set halo 5.0
set macro_grid 6.9
set macro_grid_offset 0.8
set clock_reach 2600.0

# FLOORPLAN CHECK
# Planned utilization (synthesized cells, taps and macros over the core) and placed utilization (all
# cells but fill) in percent; an empty band bar leaves the band's standard-cell density unchecked.
set check_planned {44.5 46.0}
set check_placed_max 60.0
set check_band_max {}
# The die's largest width and height and its largest area, or empty for the frozen core alone.
set check_die_max {}

# PLACEMENT
set place_density 0.60
set dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*clkp_* sky130_fd_sc_hd__dl*}

# LEGALIZATION
# These cells break the n-implant spacing rule (npc.2) where they abut some neighbours, so each keeps
# a free site on both sides.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# The capturing registers of the stage that change order CO-1 fills keep eight free sites on each
# side, so that the cells around them stay under 60% of the area and the change finds room there.
# Without it, lane 0's registers were packed to 62.1% (run 016). Three sites left 57.7% in release
# 1.1, and with the spare modules and the stronger launching registers of release 1.2 three and four
# sites reached 60.7%. With the larger 10 ns netlist six sites left lane 3 at 61.0% (run 021).
set co1_stage_registers {u_select_l0/g_lane?*?.read_hold* u_select_l12/u_vote/stored_near_q*}
proc set_padding {} {
    set_placement_padding -masters $::padded_masters -left 1 -right 1
    set_placement_padding -instances [get_cells $::co1_stage_registers] -left 8 -right 8
}

# CLOCK TREE AND REPAIR
# Spare flops are grouped into leaves with the other free registers (empty), or each gets a leaf of
# its own, which the balance step may swap to these cells, given in order of their delay.
set spare_leaf_sizes {}
# LEAF DELAYS
# Where a window (ns) is given, each leaf of the clock tree whose earliest sink arrives more than the
# window before the tree's latest gets a clock delay cell ahead of it, the slowest of
# balance_leaf_delays that keeps its latest sink balance_leaf_margin ahead of the tree's latest
# (flow/leaf_delays.tcl). Empty: no leaf delays.
set balance_leaf_window {}
set balance_leaf_delays {}
set balance_leaf_margin 0.05
# Setup repair on the global routes works on paths with less slack than this (ns).
set repair_setup_margin_global_route 0.05

# Hold repair may use the delay cells, which placement keeps out of the logic with the latches.
set repair_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*clkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp*}

# SCAN
set scan_chains 8

# PARASITICS
# Timing on routed wires reads OpenROAD's extraction, as sign-off does, with the kit's rules at each
# corner's own extreme and the kit's contact resistances, which its technology LEF leaves out. The
# router's own extractor gave 10% more capacitance on the same wires with the same rules (533
# against 483 pF), most of it on the metal around vias, and read setup at ss 0.19 ns pessimistic.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set contact_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc rc_rules {rc} {
    return $::rc_rules_dir/rules.openrcx.sky130A.$rc.calibre
}
proc corner_rc {corner} {
    return [dict get {ss max tt nom ff min slow max typical nom fast min} [regsub {_.*} $corner ""]]
}

# Extracts the layout of DEF with OpenROAD and reads the SPEF into the session, for each pair of
# a timing corner of the session and the kit's RC corner (min, nom or max). An empty timing corner
# takes the file for all corners.
proc read_extracted_parasitics {def dir corners} {
    file mkdir $dir
    set jobs {}
    set threads [expr {max(1, $::threads / ([llength $corners] / 2))}]
    foreach {corner rc} $corners {
        set spef $dir/$rc.spef
        file delete $spef
        set ::env(EXTRACT_DEF) $def
        set ::env(EXTRACT_RC) $rc
        set ::env(EXTRACT_SPEF) $spef
        lappend jobs [open "|openroad -no_splash -no_init -threads $threads -exit $::flow_dir/extract.tcl >& $dir/extract_$rc.log" w]
    }
    foreach job $jobs { close $job }
    foreach {corner rc} $corners {
        if {$corner eq ""} { read_spef $dir/$rc.spef } else { read_spef -corner $corner $dir/$rc.spef }
    }
}

# Has every later extract_parasitics of the session, those of the repair on routed wires included,
# read OpenROAD's extraction over the router's. The router's own run stays, since the repair takes
# the nets it judges from it, but timing and repair then read OpenROAD's parasitics.
proc follow_openroad_extraction {dir corners} {
    rename ::extract_parasitics ::router_extract_parasitics
    proc ::extract_parasitics {args} [string map [list DIR $dir CORNERS $corners] {
        ::router_extract_parasitics {*}$args
        file mkdir DIR
        write_def DIR/layout.def
        read_extracted_parasitics DIR/layout.def DIR {CORNERS}
    }]
}

proc stage_dir {name} {
    set dir $::build/$name
    file mkdir $dir
    return $dir
}

proc read_libraries {{with_lef 1}} {
    if {$with_lef} {
        read_lef $::tech_lef
        read_lef $::cell_lef
        foreach master $::sram_masters { read_lef $::view_dir/$master.lef }
    }
    read_liberty $::slow_lib
    foreach master $::sram_masters { read_liberty $::view_dir/$master.lib }
}

# Both timing corners, each with the SRAMs' typical views.
proc read_corner_libraries {} {
    define_corners slow fast
    read_liberty -corner slow $::slow_lib
    read_liberty -corner fast $::fast_lib
    foreach master $::sram_masters {
        read_liberty -corner slow $::view_dir/$master.lib
        read_liberty -corner fast $::view_dir/$master.lib
    }
}

proc load_stage {name} {
    read_db $::build/$name/$name.odb
    read_libraries 0
    read_constraints $::sdc
    source $::platform/setRC.tcl
    set_thread_count $::threads
}

proc save_stage {name} {
    write_db [stage_dir $name]/$name.odb
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# VARIANT
# A layout variant, named by the make variable VARIANT, sets its own values after these.
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : ""}]
if {$variant ne ""} { source $flow_dir/settings_$variant.tcl }
