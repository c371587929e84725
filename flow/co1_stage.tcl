# Setup slack and cell density of the stage that change order CO-1 fills: the second register on the
# stored energies, in each level-0 lane and in select_l12. Rev A keeps that stage free of logic, with
# room for the margin block of CO-1 or CO-3 and under 60% of cell area around it.
source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl

# The slack that the slowest margin block takes in place at ss, and 0.5 ns for the spread between
# layouts. In the 10 ns trial layouts CO-3's block from spares took 7.0 ns in L0 lane 3 (Rev A's slack
# less Rev C's) and CO-1's 5.4 ns at most.
set slack_limit 7.5
set density_limit 0.60
set margin 10.0
set out [stage_dir co1_stage]

# STAGES
# Each entry names a register group that launches and the group that captures. CO1_STAGES replaces
# the list, which serves to see the check fail on a stage that carries logic.
set stages {
    l0_lane0 {u_select_l0/g_lane\[0\].read_data*} {u_select_l0/g_lane\[0\].read_hold*}
    l0_lane1 {u_select_l0/g_lane\[1\].read_data*} {u_select_l0/g_lane\[1\].read_hold*}
    l0_lane2 {u_select_l0/g_lane\[2\].read_data*} {u_select_l0/g_lane\[2\].read_hold*}
    l0_lane3 {u_select_l0/g_lane\[3\].read_data*} {u_select_l0/g_lane\[3\].read_hold*}
    l12      {u_select_l12/u_vote/stored_q*} {u_select_l12/u_vote/stored_near_q*}
}
if {[info exists ::env(CO1_STAGES)]} { set stages $::env(CO1_STAGES) }

# LAYOUT AND TIMING VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef $view_dir/$master.lef }
read_def $::env(CO1_DEF)
read_liberty $slow_lib
foreach master $sram_masters { read_liberty $view_dir/$master.lib }
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_thread_count $threads
# Wires as sign-off extracts them, at maximum RC
read_extracted_parasitics $::env(CO1_DEF) $out/parasitics [list {} max]

# CHECK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/co1_stage.rpt w]
set failed 0
foreach {name from_pattern to_pattern} $stages {
    set launch {}
    set capture {}
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        if {[string match $from_pattern $inst_name]} { lappend launch $inst }
        if {[string match $to_pattern $inst_name]} { lappend capture $inst }
    }
    if {[llength $launch] == 0 || [llength $capture] == 0} {
        puts "CO1 FAIL $name: no registers match ([llength $launch] launching, [llength $capture] capturing)"
        set failed 1
        continue
    }

    # Worst setup slack into the capturing registers, from the launching group only
    set from_pins [get_pins [lmap inst $launch {string cat [string map {\\ ""} [$inst getName]] /CLK}]]
    set to_pins [get_pins [lmap inst $capture {string cat [string map {\\ ""} [$inst getName]] /D}]]
    set paths [find_timing_paths -from $from_pins -to $to_pins -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "CO1 FAIL $name: no timed path from the launching to the capturing registers"
        set failed 1
        continue
    }
    set slack [get_property [lindex $paths 0] slack]

    # Cell area in the capturing registers' box, grown by the margin on each side
    set xs {}
    set ys {}
    foreach inst $capture {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set grow [expr {round($margin * $dbu)}]
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $grow}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $grow}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $grow}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $grow}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set box [$inst getBBox]
        set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$w > 0 && $h > 0} { set used [expr {$used + double($w) * $h}] }
    }
    set density [expr {$used / (double($x1 - $x0) * ($y1 - $y0))}]

    set line [format "CO1 %-9s slack %.3f ns  density %.1f%%  box %.1f x %.1f um  registers %d to %d" $name $slack \
        [expr {100 * $density}] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
        [llength $launch] [llength $capture]]
    puts $line
    puts $report $line
    if {$slack < $slack_limit} {
        puts "CO1 FAIL $name: slack $slack ns under $slack_limit ns"
        set failed 1
    }
    if {$density > $density_limit} {
        puts "CO1 FAIL $name: density [format %.1f [expr {100 * $density}]]% over [expr {100 * $density_limit}]%"
        set failed 1
    }
}
close $report
if {$failed} {
    puts "CO1 STAGE FAIL"
    exit 1
}
puts "CO1 STAGE PASS"
