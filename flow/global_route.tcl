source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
read_db $build/cts/cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $repair_dont_use
set out [stage_dir global_route]

# LAYERS
# Signals and clocks stay on met1 to met4, and met5 carries only the grid. The capacity cuts hold
# back room on the lower layers for pin access and the detailed router's detours. They are set here
# and not before placement, where the placer would read them too and spread the cells.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10

# FIRST ROUTE
set_padding
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# LEAF DELAYS
# Where the settings give a window, the tree stage's leaf delays are placed again on the routes'
# estimate (flow/leaf_delays.tcl).
if {$balance_leaf_window ne ""} {
    source $flow_dir/leaf_delays.tcl
    leaf_delays [[[ord::get_db_block] findBTerm clk] getNet] $balance_leaf_window $balance_leaf_margin $balance_leaf_delays cts_delay_gr
}

# TIMING REPAIR ON ROUTES
# Routes add wire after the last extraction, so slews keep a fifth of the limit in hand.
repair_design -slew_margin 20
repair_timing -setup -setup_margin $repair_setup_margin_global_route -few_cells
repair_timing -hold -hold_margin 0.1
detailed_placement
global_connect
global_route -congestion_report_file $out/congestion.rpt

# ANTENNAS
# The margin keeps the ratios clear of the limit, since the detailed router's wires differ a little
# from the guides.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
global_connect
check_legal $out/check_placement.rpt
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_clock_latency -digits 3 > $out/latency.rpt
set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 3 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 3 > $out/hold_$corner.rpt
    puts $summary [format "%s wns_ns %.3f tns_ns %.3f hold_ns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
save_stage global_route
