source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
set corner $::env(VIEW_CORNER)
set part $::env(VIEW_PART)
set views [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build/handoff"}]
set model_lib [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$views/mitre_ffe_$corner.lib"}]
set flat_file $views/check_flat_$corner.txt

# Optimism is the model's slack less the flat block's, for setup and hold alike. A top timed by the
# model must never pass a path that fails flat, so optimism is held to rounding. Pessimism costs the
# top margin only, and its bound catches a view of another corner or of an older layout, which is
# off by a nanosecond or more.
set optimism_limit 0.010
set pessimism_limit 0.25
set_thread_count $threads

# The func period of the speed grade, as the constraints take it.
if {[info exists ::CLK_PERIOD]} {
    set period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set period $::env(CLK_PERIOD)
} else {
    set period 13.333
}

# Worst slack of every timed port, as {port max_slack min_slack}. A port with no path gives "none".
proc port_slacks {} {
    set found {}
    foreach port [lsort [lmap p [get_ports *] { get_full_name $p }]] {
        set direction [get_property [get_ports $port] direction]
        set slacks {}
        foreach delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from [get_ports $port] -path_delay $delay]
            } else {
                set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
            }
            if {[llength $paths]} {
                lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
            } else {
                lappend slacks none
            }
        }
        lappend found [list $port {*}$slacks]
    }
    return $found
}

# FLAT TIMING
# The routed block with its own parasitics and the constraints that the views were written from.
# The session also writes the one-instance top that the model is read into, and the mean clock
# arrival behind the port budgets, which the top gives its inputs and outputs instead. That
# arrival is derated like every clock path, late where the budget launches data and early where
# it captures, so both values are kept.
if {$part eq "flat"} {
    read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/route/route.odb"}]
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters { read_liberty $view_dir/$master.lib }
    read_spef $views/mitre_ffe_$corner.spef
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    read_constraints $views/constraints_without_drivers.sdc
    set_propagated_clock [all_clocks]

    lassign [at_mean_arrival clk] - - - reference
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]

    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(\w+)\[(\d+)\]$} $name - base index]} {
            dict lappend buses $base $index
        } else {
            dict set buses $name {}
        }
        dict set directions [lindex [split $name {[}] 0] [string tolower [$bterm getIoType]]
    }
    set top [open $views/check_top.v w]
    puts $top "module mitre_ffe_top ([join [dict keys $buses] {, }]);"
    dict for {base indices} $buses {
        set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:0\] " : ""}]
        puts $top "  [dict get $directions $base] $range$base;"
    }
    puts $top "  mitre_ffe u_block ([join [lmap base [dict keys $buses] { string cat . $base ( $base ) }] {, }]);"
    puts $top "endmodule"
    close $top

    set out [open $flat_file w]
    puts $out "period [get_property [get_clocks clk] period]"
    puts $out "latency $late $early"
    foreach line [port_slacks] { puts $out $line }
    close $out
    puts "VIEWS $corner flat: clk period [get_property [get_clocks clk] period] ns"
    puts "VIEWS $corner flat: mean clock arrival [format %.3f $late] ns late, [format %.3f $early] ns early at [get_full_name $reference]"
    exit
}

# MODEL AT A TOP
# The corner's Liberty model in a one-instance top, with the port budgets counted from an ideal
# clock delayed by the block's mean arrival, as a top balanced to the block would see them. The
# model's setup and hold arcs already hold the block's own derates, and its clock-to-output arcs
# take the top's, as every cell's delay does.
read_lef $tech_lef
read_lef $views/mitre_ffe.lef
read_liberty $model_lib
read_verilog $views/check_top.v
link_design mitre_ffe_top

# A flat table without its period and both arrivals, or with a line of another shape, fails the
# check. A table timed at another period than the top's belongs to the other speed grade.
set in [open $flat_file]
set flat {}
set faults {}
foreach line [split [string trim [read $in]] \n] {
    if {[lindex $line 0] eq "period" && [llength $line] == 2} {
        set flat_period [lindex $line 1]
    } elseif {[lindex $line 0] eq "latency" && [llength $line] == 3} {
        lassign $line - late early
    } elseif {[llength $line] == 3} {
        dict set flat [lindex $line 0] [lrange $line 1 2]
    } else {
        lappend faults "unread line in $flat_file: $line"
    }
}
close $in
if {![info exists early] || ![info exists flat_period]} {
    puts "VIEWS $corner FAIL: no clk period or mean clock arrival in $flat_file"
    exit 1
}
if {abs($flat_period - $period) > 1e-6} {
    lappend faults "the flat block was timed with clk at $flat_period ns, the top at $period ns"
}

create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 0.010 [all_outputs]
set in_ports [get_ports {in_valid in_tile_start in_last_frame in_data[*]}]
set out_ports [get_ports {out_valid out_tile_start out_data[*]}]
set_input_delay -clock clk -max [expr {$late + 5.3}] $in_ports
set_input_delay -clock clk -min $early $in_ports
set_output_delay -clock clk -max [expr {5.3 - $early}] [get_ports in_ready]
set_output_delay -clock clk -min [expr {-$late}] [get_ports in_ready]
set_input_delay -clock clk -max [expr {$late + 6.7}] [get_ports out_ready]
set_input_delay -clock clk -min $early [get_ports out_ready]
set_output_delay -clock clk -max [expr {6.7 - $early}] $out_ports
set_output_delay -clock clk -min [expr {-$late}] $out_ports
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock ring_clk -max 18.0 $ring_in
set_input_delay -clock ring_clk -min 0.0 $ring_in
set_output_delay -clock ring_clk -max 18.0 $ring_out
set_output_delay -clock ring_clk -min 0.0 $ring_out

# COMPARISON
# Every port that the flat block times must be timed by the model, within both limits, and meet its
# budget. Each check goes to a table beside the logs.
puts "VIEWS $corner sign: optimism = model slack - flat slack, setup and hold alike, at most $optimism_limit ns"
puts "VIEWS $corner top: clk period $period ns"
set compared 0
set optimistic 0
set missed {}
set optimism {-1e9 none}
set pessimism {-1e9 none}
set table_file $views/check_compare_$corner.txt
if {[info exists ::env(VIEW_LIB)]} { set table_file $views/check_compare_${corner}_[file rootname [file tail $model_lib]].txt }
set table [open $table_file w]
puts $table "port check flat model optimism"
# The model has no arc from either reset, which asserts asynchronously, so those ports are reported
# and left to the top's own bound on them.
set asynchronous {rst_n ring_rst_n}
set unseen [dict keys $flat]
foreach line [port_slacks] {
    lassign $line port model_max model_min
    if {![dict exists $flat $port]} { lappend faults "$port: not a port of the routed block"; continue }
    set unseen [lsearch -all -inline -exact -not $unseen $port]
    if {$port in $asynchronous} {
        puts "VIEWS $corner NOT COMPARED $port: no arc in the model, flat slack [dict get $flat $port]"
        continue
    }
    foreach kind {setup hold} model [list $model_max $model_min] reference [dict get $flat $port] {
        if {$reference eq "none" && $model eq "none"} continue
        if {$reference eq "none" || $model eq "none"} {
            lappend faults "$port $kind: flat $reference, model $model"
            continue
        }
        incr compared
        set gap [expr {$model - $reference}]
        puts $table "$port $kind $reference $model [format %.3f $gap]"
        if {$gap > 0.0005} { incr optimistic }
        if {$gap > [lindex $optimism 0]} { set optimism [list $gap "$port $kind"] }
        if {-$gap > [lindex $pessimism 0]} { set pessimism [list [expr {-$gap}] "$port $kind"] }
        if {$gap > $optimism_limit + 1e-9} {
            lappend faults "$port $kind: optimistic by [format %.3f $gap], flat $reference, model $model"
        }
        if {-$gap > $pessimism_limit} {
            lappend faults "$port $kind: pessimistic by [format %.3f [expr {-$gap}]], flat $reference, model $model"
        }
        if {$model < 0} {
            lappend faults "$port $kind: model slack $model"
            lappend missed [list $model "$port $kind"]
        }
    }
}
close $table
foreach port $unseen { lappend faults "$port: a port of the routed block, not of the model" }
if {$compared == 0} {
    lappend faults "no port timed"
} else {
    puts "VIEWS $corner model: $compared port checks, $optimistic of them optimistic"
    puts "VIEWS $corner largest optimism [format %.3f [lindex $optimism 0]] ns at [lindex $optimism 1]"
    puts "VIEWS $corner largest pessimism [format %.3f [lindex $pessimism 0]] ns at [lindex $pessimism 1]"
    if {[llength $missed]} {
        set worst [lindex [lsort -real -index 0 $missed] 0]
        puts "VIEWS $corner budget: [llength $missed] port checks miss, worst model slack [lindex $worst 0] ns at [lindex $worst 1]"
    } else {
        puts "VIEWS $corner budget: every port check meets"
    }
}
foreach fault [lrange $faults 0 400] { puts "VIEWS $corner FAULT $fault" }
if {[llength $faults]} {
    puts "VIEWS $corner FAIL: [llength $faults] faults"
    exit 1
}
puts "VIEWS $corner PASS"
