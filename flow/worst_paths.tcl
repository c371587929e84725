set script [file normalize [info script]]
source [file dirname $script]/settings.tcl
set corner $::env(PATHS_CORNER)
set out [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : [stage_dir paths]}]
set rc [dict get {ss max tt nom ff min} [string range $corner 0 1]]
set def $out/$corner.def
set spef $out/$corner.spef

# EXTRACTION
# This part runs in OpenROAD itself, started below with PATHS_EXTRACT set. Sign-off extracts with
# OpenROAD's extractor, and the place-and-route tool's own extraction of the same wires with the same
# rules gave 10% more capacitance (up to a third more on short nets), which read the worst setup
# paths at ss 0.17 to 0.22 ns worse. The contact resistances are the kit's, which its technology LEF
# leaves out.
if {[info exists ::env(PATHS_EXTRACT)]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters { read_lef $view_dir/$master.lef }
    read_def $def
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $rc
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
    exit
}

source $flow_dir/checks.tcl
file mkdir $out
read_db [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : "$build/route/route.odb"}]
set_thread_count $threads

# PARASITICS
# The kit's rules at the corner's own extreme: maximum RC at ss, minimum at ff.
file delete $spef
write_def $def
set ::env(PATHS_EXTRACT) 1
exec openroad -no_splash -no_init -threads $threads -exit $script >& $out/extract_$corner.log
unset ::env(PATHS_EXTRACT)
file delete $def

# TIMING OF ONE CORNER
# As the sign-off timing reads it: propagated clocks, and the SDC's derates, 5% early and late and
# 10% on the SRAMs, which have only a typical view. The parasitics are read ahead of the SDC, so that
# its port budgets take their reference register from the extracted clock arrivals.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters { read_liberty $view_dir/$master.lib }
read_spef $spef
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# PATHS
# Five worst of clk: setup at the slow corner, hold at the fast one.
set delay [expr {$rc eq "max" ? "max" : "min"}]
set report $out/${delay}_$corner.rpt
report_checks -path_delay $delay -path_group clk -group_path_count 5 -format full -fields {input_pin slew cap fanout} -digits 3 > $report

# Places of the cells on the paths, in um
set block [ord::get_db_block]
set places [open $out/${delay}_$corner.places w]
set seen {}
foreach line [split [read [open $report]] \n] {
    if {![regexp {\s(\S+)/\w+ \((sky130\w+)\)$} $line - name]} continue
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name on the paths" }
    set box [$inst getBBox]
    set units [$block getDbUnitsPerMicron]
    puts $places [format "%s %.1f %.1f" $name [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}
close $places
puts "PATHS $corner $delay [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]"

# FAILING ENDPOINTS
# Every setup endpoint of clk under zero slack, one line each, for the count by unit and class.
# Those from the ports, to the ports and from the SRAMs' read data are listed again on their own.
if {$delay eq "max"} {
    set failing {-path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 3}
    report_checks {*}$failing -path_group clk > $out/failing_$corner.rpt
    report_checks {*}$failing -from [all_inputs] > $out/failing_from_ports_$corner.rpt
    report_checks {*}$failing -to [all_outputs] > $out/failing_to_ports_$corner.rpt
    report_checks {*}$failing -from [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] > $out/failing_from_srams_$corner.rpt
}
