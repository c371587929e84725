set script [file normalize [info script]]
source [file dirname $script]/settings.tcl
source $flow_dir/checks.tcl
set from [expr {[info exists ::env(SHIFT_FROM)] ? $::env(SHIFT_FROM) : "ring_clk"}]
set to [expr {[info exists ::env(SHIFT_TO)] ? $::env(SHIFT_TO) : "clk"}]

# DESIGN IN SHIFT
# Structure alone is judged, so one corner and no parasitics serve.
read_db [expr {[info exists ::env(SHIFT_DB)] ? $::env(SHIFT_DB) : "$build/route/route.odb"}]
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters { read_liberty $view_dir/$master.lib }
set ::SIGNOFF_MODE shift
read_constraints $sdc

# ENDPOINTS
# The SDC takes the hold check off every path from ring_clk to clk in shift and keeps setup, so the
# setup paths list every endpoint. Each must be the D input of a scan flop whose scan enable comes
# from scan_en alone: in shift the flop then takes its scan input and the path carries nothing.
set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set endpoints {}
foreach path $paths {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
set endpoints [lsort -unique $endpoints]

# The net at a scan enable, traced back through buffers and inverters to the port that drives it.
# Returns the port and the number of inversions, or what stopped the trace.
proc enable_source {instance} {
    set net [[[[ord::get_db_block] findInst $instance] findITerm SCE] getNet]
    set inversions 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} { return "no net" }
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list [[lindex $ports 0] getName] $inversions] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "no driver on [$net getName]" }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)} $master]} { return "$master [[$driver getInst] getName]" }
        if {[regexp {__(clk)?inv} $master]} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return "a chain of 64 buffers"
}

set faults 0
foreach name $endpoints {
    set instance [file dirname $name]
    set pin [file tail $name]
    set master [get_property [get_cells $instance] ref_name]
    set source [expr {[llength [get_pins -quiet $instance/SCE]] ? [enable_source $instance] : "a cell with no scan enable"}]
    if {$pin ne "D"} {
        puts "SHIFT CROSSINGS FAULT $name ($master): the path ends on $pin, not on a D input"
        incr faults
    } elseif {$source ne {scan_en 0}} {
        puts "SHIFT CROSSINGS FAULT $name ($master): the scan enable comes from $source, not from scan_en"
        incr faults
    } else {
        puts "SHIFT CROSSINGS $name ($master)"
    }
}

if {![llength $endpoints]} {
    puts "SHIFT CROSSINGS FAIL: no path from $from to $to was found"
    exit 1
}
if {$faults} {
    puts "SHIFT CROSSINGS FAIL: $faults of [llength $endpoints] endpoints from $from to $to are not deselected in shift"
    exit 1
}
puts "SHIFT CROSSINGS PASS: [llength $endpoints] endpoints from $from to $to, each the D input of a scan flop that scan_en deselects"
exit 0
