source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
# Rev A by default, or the database and folder of another revision.
set out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : [stage_dir handoff]}]
file mkdir $out
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/route/route.odb"}]
set_thread_count $threads
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]

# ABSTRACT, NETLIST AND CONSTRAINTS
# Without a corner the session writes the constraints of one mode, and with func also the views that
# hold for every corner. Each mode has a session of its own, so that no constraint of one stays in
# the other.
if {$corner eq ""} {
    read_libraries 0
    set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/mitre_ffe_$mode.sdc
    puts "VIEWS $mode: clk period [get_property [get_clocks clk] period] ns"
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $out/mitre_ffe.lef
        write_verilog $out/mitre_ffe.v
    }
    exit
}

# TIMING VIEW OF ONE CORNER
# One corner a session, since with several loaded the fast view takes the slow clock-to-output. The
# constraints are read without their driving cells, which a model would otherwise count into every
# arc at the clock port. Their derates go into the model's setup and hold arcs only, and its
# clock-to-output arcs stay nominal for the top to derate as any cell.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $view_dir/$master.lib }
set in [open $sdc]
set lines {}
foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { lappend lines $line }
}
close $in
set free_sdc $out/constraints_without_drivers.sdc
set copy [open $free_sdc w]
puts $copy [join $lines \n]
close $copy
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints $free_sdc
set_propagated_clock [all_clocks]

set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
# Wires as sign-off extracts them, from a DEF of this database
set scratch $out/extract_$corner
file mkdir $scratch
write_def $scratch/layout.def
read_extracted_parasitics $scratch/layout.def $scratch [list {} $rc]
file rename -force $scratch/$rc.spef $out/mitre_ffe_$corner.spef
file delete -force $scratch
write_timing_model -library_name mitre_ffe_$corner $out/mitre_ffe_$corner.lib

# The log names every library that the session held, so that a view of two corners shows.
puts "VIEWS $corner: clk period [get_property [get_clocks clk] period] ns"
puts "VIEWS $corner: libraries [lsort [lmap library [get_libs *] { get_name $library }]]"
