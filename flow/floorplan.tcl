source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl

# RUN-TIME SRAM VIEWS
# The Liberty copy holds every input to 0.4 ns. The kit's 0.04 ns on address and mask pins is met by
# no cell and stops repair, and sign-off holds these pins to the SDC's 0.5 ns. Sign-off's extraction
# read a routed wire into a chip select 0.5056 ns where ours had it under 0.5 (run 015), so repairs
# keep a fifth of the limit in hand on the nets into the macros. The LEF copy gives each input pin a
# gate area, which the kit's LEF lacks, so that antenna repair sees the nets into the macros.
file mkdir $view_dir
foreach master $sram_masters {
    set lib [glob $kit/sky130_sram_macros/lib/${master}_TT_*.lib]
    set text [read [set in [open $lib]]]
    close $in
    set out [open $view_dir/$master.lib w]
    puts -nonewline $out [string map {"max_transition       : 0.04;" "max_transition       : 0.4;" \
        "default_max_transition   : 0.5 ;" "default_max_transition   : 0.4 ;"} $text]
    close $out

    set lines {}
    set in [open $kit/sky130_sram_macros/lef/$master.lef]
    foreach line [split [read $in] \n] {
        lappend lines $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend lines "      ANTENNAGATEAREA 0.06 ;"
        }
    }
    close $in
    set out [open $view_dir/$master.lef w]
    puts -nonewline $out [join $lines \n]
    close $out
}

# NETLIST
read_libraries
read_verilog $netlist
link_design mitre_ffe
read_constraints $sdc
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# Taps stand every 2 x tap_distance in each row, so they take a fixed share of the free rows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set i 0} {$i < 20} {incr i} {
    set tap_area [expr {$tap_share * ($core_area - $macro_area)}]
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
}
set sized_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set sized_height [expr {ceil($sized_width / $aspect / $row_height) * $row_height}]
puts [format "FLOORPLAN at %.0f%% this netlist would take a core of %.2f x %.2f um" [expr {100 * $utilization}] $sized_width $sized_height]

# The outline was fixed at the RTL freeze, so every netlist of the design gets the same core. A
# sizing trial with another LANES value is sized from its own netlist.
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    set core_width $sized_width
    set core_height $sized_height
} else {
    lassign $core_size core_width core_height
}
set core_y_margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_y_margin}]
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $tap_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_y_margin [expr {$core_margin + $core_width}] [expr {$core_y_margin + $core_height}]]
source $platform/make_tracks.tcl

set report [open [stage_dir floorplan]/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "tap_area_um2 [format %.1f $tap_area]"
puts $report "core_um [format %.2f $core_width] [format %.2f $core_height]"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
close $report

save_stage floorplan
