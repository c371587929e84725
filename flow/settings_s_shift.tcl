# SPARE GRID SHIFTED
# A trial layout of the derivative, not released: its settings, with the spare grid's points moved
# by half a pitch in both directions, so that the spare modules, and the cells around them, stand
# elsewhere. The clock tree is read on this placement against its trial bar.
source $flow_dir/settings_s.tcl
set spare_grid_start_variant {1.0 1.0}
