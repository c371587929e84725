source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
load_stage global_place
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# REPAIR
# Each port that switches gets a buffer of its own; then slew, load and fan-out are repaired at the
# slow corner and the cells are legalized.
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

# LEGALIZE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
detailed_placement
check_legal [stage_dir detail_place]/check_placement.rpt
check_supplies
check_macros $channel_min
check_constraints [stage_dir detail_place]/check_setup.rpt
save_stage detail_place
