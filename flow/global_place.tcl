source [file dirname [info script]]/settings.tcl
source $flow_dir/checks.tcl
load_stage pdn
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# FIRST PLACEMENT
# A quick placement by wire length gives the flops the places by which the chains are stitched, and
# the spare modules the places of the logic they stand beside. The spares are fixed from here on.
global_placement -density $place_density
source $flow_dir/spares.tcl
strengthen_stage_launch
place_spares
source $flow_dir/scan_stitch.tcl
hold_spare_flops

# TIMING-DRIVEN PLACEMENT
# Timing weights the nets, but the netlist stays as it is. The placer's own repair buffered 9,397 nets
# for 13% of the cell area, and 6,688 of them broke no limit (run 014); slew, load and setup are
# repaired after placement and after the tree instead.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
global_connect
check_constraints [stage_dir global_place]/check_setup.rpt
check_supplies
check_macros $channel_min
save_stage global_place
