source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
read_db $build/global_route/global_route.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $threads
set_dont_use $repair_dont_use
set out [stage_dir route]

# DETAILED ROUTE
# met5 holds only the grid, so the router stops at met4.
set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out/route_drc.rpt -droute_time_limit 3600 -verbose 1

# TIMING ON EXTRACTED WIRES
set_padding
# Extracted wires differ from the global-route estimate most at the fast corner, where the port hold
# paths had no slack left. Each round repairs, routes again and keeps only what gained. The rounds
# read OpenROAD's extraction at maximum RC for ss and minimum for ff, as sign-off does. Hold keeps
# 0.05 ns in hand, and slews are held 6% under the limit for the wires that fill and the last
# repairs add after the last extraction.
follow_openroad_extraction $out/parasitics {slow max fast min}
set_max_transition 0.47 [current_design]
repair_routed_timing -setup_margin 0.05 -hold_margin 0.05 \
    -extract_args [list -ext_model_file [rc_rules max]] \
    -route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
set markers [finish_route]
puts "ROUTE $markers markers left"

# FILL
# Filler cells close every row gap, so that wells and implants run on.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_legal $out/check_placement.rpt
check_supplies

# CHECKS
set open_wires [check_wiring]
check_antennas -report_file $out/antenna.rpt
drt::check_drc -output_file $out/drc.rpt

# FINAL DATABASE
save_stage route
set final [stage_dir final]
write_def $final/mitre_ffe.def
write_verilog $final/mitre_ffe.v
source $flow_dir/spares.tcl
write_spare_report $final/spares.rpt
set summary [open $out/summary.rpt w]
puts $summary "router_markers $markers"
puts $summary "wiring_faults $open_wires"
close $summary
if {$markers > 0 || $open_wires > 0} { error "routing left $markers markers and $open_wires wiring faults, see $out" }
