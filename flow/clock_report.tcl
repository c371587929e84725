# Measures insertion delay, skew and clock-tree slew of the routed layout at one corner and mode, and
# fails above the limits. It was seen to fail on a tightened insertion limit.
source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.2}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.7}]
set out [expr {[info exists ::env(CLOCK_OUT)] ? [file normalize $::env(CLOCK_OUT)] : [stage_dir clock_report]}]
file mkdir $out

# LAYOUT AND TIMING VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $view_dir/$master.lef }
read_def $::env(CLOCK_DEF)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $view_dir/$master.lib }
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_thread_count $threads

# PARASITICS
# As sign-off extracts them, at the corner's own extreme: maximum RC at ss, minimum at ff.
set rc [corner_rc $corner]
read_extracted_parasitics $::env(CLOCK_DEF) $out/parasitics_${corner}_$mode [list {} $rc]
set parasitics "$rc RC"

# CLOCK NETWORK
# From each clock port through buffers, inverters and clock gates. Every pin met on the way belongs
# to the tree; a pin of any other cell is a sink.
set block [ord::get_db_block]
proc pin_name {iterm} {
    return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}
proc trace {net} {
    set tree {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            lappend tree $iterm
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *diode* $master]} continue
            set output ""
            if {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s|dlygate|dlymetal)[a-z0-9]*_\d+$} $master]} {
                set output [$inst findITerm X]
                if {$output eq "NULL"} { set output [$inst findITerm Y] }
            } elseif {[string match *sdlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {[string match *sdlclkp* $master]} {
                continue
            }
            if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } elseif {$output eq ""} {
                lappend sinks $iterm
            }
        }
    }
    return [list $tree $sinks]
}

# SLEW LIMIT
# A clock-path slew limit in the constraints binds every pin of the tree.
set in [open $sdc]
set text [read $in]
close $in
if {[regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)[^\n]*-clock_path} $text -> clock_slew_limit] ||
    [regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> clock_slew_limit]} {
    puts "CLOCK slew limit $clock_slew_limit ns from the constraints"
}

# MEASUREMENT
set faults {}
set report [open $out/${corner}_$mode.rpt w]
foreach clock {clk ring_clk} {
    lassign [trace [[$block findBTerm $clock] getNet]] tree sinks
    set latest 0.0
    set earliest Inf
    set latest_pin ""
    set earliest_pin ""
    set macro_low Inf
    set macro_high 0.0
    foreach iterm $sinks {
        set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} { lappend faults "$clock: no arrival at [pin_name $iterm]"; continue }
        if {$arrival > $latest} { set latest $arrival; set latest_pin [pin_name $iterm] }
        if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [pin_name $iterm] }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_low [expr {min($macro_low, $arrival)}]
            set macro_high [expr {max($macro_high, $arrival)}]
        }
    }
    set skew [expr {$latest - $earliest}]
    set slowest 0.0
    set slowest_pin ""
    foreach iterm $tree {
        foreach edge {rise fall} {
            set slew [get_property [get_pins [pin_name $iterm]] slew_max_$edge]
            if {$slew ne "" && $slew > $slowest} { set slowest $slew; set slowest_pin [pin_name $iterm] }
        }
    }
    puts $report [format "%s sinks %d macro_pins_ns %.3f %.3f" $clock [llength $sinks] $macro_low $macro_high]
    puts $report [format "%s insertion_ns %.3f at %s" $clock $latest $latest_pin]
    puts $report [format "%s earliest_ns %.3f at %s" $clock $earliest $earliest_pin]
    puts $report [format "%s skew_ns %.3f" $clock $skew]
    puts $report [format "%s tree_pins %d slew_ns %.3f at %s" $clock [llength $tree] $slowest $slowest_pin]
    puts [format "CLOCK %s %s %s insertion %.3f skew %.3f slew %.3f (%s)" $corner $mode $clock $latest $skew $slowest $parasitics]

    # The specification's limits bind the core clock; the ring clock is reported only.
    if {$clock eq "clk"} {
        if {$latest > $insertion_limit} { lappend faults [format "%s insertion %.3f ns over %.3f" $clock $latest $insertion_limit] }
        if {$skew > $skew_limit} { lappend faults [format "%s skew %.3f ns over %.3f" $clock $skew $skew_limit] }
    }
    if {[info exists clock_slew_limit] && $slowest > $clock_slew_limit} {
        lappend faults [format "%s slew %.3f ns at %s over %.3f" $clock $slowest $slowest_pin $clock_slew_limit]
    }
}
close $report

if {[llength $faults]} {
    puts "CLOCK FAIL $corner $mode: [join $faults {; }]"
    exit 1
}
puts "CLOCK PASS $corner $mode"
