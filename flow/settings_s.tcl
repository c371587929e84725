# OUTLINE
# The released margins (22 sites west and east, four rows south and north) leave at most 1,618.24 um
# of core height inside 1,640 um, which is 594 rows (1,615.68 um). 1.6 times that is 2,585.09 um,
# and the nearest site count, 5,620, gives 2,585.20 um (1.60007:1). The die is then 2,605.44 x
# 1,637.44 um, 4,266,252 um2.
set core_size {2585.20 1615.68}

# MACROS
# Two rows as released, in the order of the data flow, with no turned macro. The released keep-out
# of 60 um at the west and east core edges does not fit the north row (2,326 um of macro and three
# 60 um channels in 2,585 um), so a macro's side toward those edges takes the width that its nets
# need at half the track capacity, as every channel is sized, with 20 um at least so that the rows
# beside it keep their taps. The channels between macros keep the 60 um minimum.
set edge_channel_min 20.0
# The south row's west group (input buffer and Gaussian buffer) ends east of the core's middle, so
# the pin gap follows it and the clock pin stands at the gap's middle.
set clock_at_gap 1

# FLOORPLAN CHECK
# The slot fixes the core, so the planned utilization is what Rev C's netlist, its taps and the eight
# SRAMs take of it: 61.2% in run 026. It is held between 58% and 64%, the share that the slot's statement
# gives for the released layouts' cells, taps and SRAMs. All cells but fill may take 68% of the core,
# and the standard cells may fill the band between the macro rows to the placer's target density of
# 60%, at which the released layouts were placed.
set check_planned {58.0 64.0}
set check_placed_max 68.0
set check_band_max 60.0
set check_die_max {2620.0 1640.0 4290000.0}

# SPARES
# Release 2.0's mix and placement rules. On the released outline its grid of control modules (360 x
# 300 um) gave 19 modules in a band of 2.74 mm2, and all spares came to 1.69% of the cells. The band
# here is 1.69 mm2, so the grid's pitch shrinks by the square root of the ratio, 0.785, to keep about
# as many modules and the same share.
set spare_grid_pitch_variant {283.0 236.0}

# CLOCK TREE
# In the first routed layouts the earliest clk sinks at ss were two spare flops, each alone on a
# clkbuf_8 leaf of its own, since no other free register stood within a leaf's 120 um (2.242 and
# 2.347 ns), against 2.365 ns for the earliest register of the design and 2.927 ns for the latest:
# 0.686 ns of skew against the 0.7 ns limit. Hung on the nearest leaf of the design's registers
# instead, they gave 0.591 ns of skew, but their long wires broke sign-off's 150 ps clock pin slew
# at tt on 46 pins; on a fixed clock delay buffer each, the farthest became the latest sink (0.732
# ns). So each spare flop keeps a leaf of its own, and the balance step slows it like the early
# inverters, with clock delay buffers, as far as the tree's latest register less 50 ps allows.
set spare_leaf_sizes {clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1}
# In release 3.0 the skew at ss was 0.682 ns, between a register alone on a leaf near the clk pin
# (2.240 ns) and the prefetch queue behind a clock gate copy in the far west (2.922 ns). The balance
# step could not narrow it: it slows only inverters, each of which carries early and late leaves
# (a leaf of one register is 0.2 ns faster than one of ten), and the routed arrivals differed from
# its placement estimate by -0.14 to +0.14 ns. So each leaf whose earliest register is more than
# 0.40 ns before the tree's latest gets a clock delay cell, the slowest that keeps it 0.12 ns ahead
# of the latest, first on the placement estimate and again on the global routes' estimate, which
# was within -0.16 to +0.01 ns of the routed arrivals (run 028). Skew is then the window plus that
# error, about 0.56 ns at most against the bar of 0.60 ns, whatever the branches above the leaves
# hold; the margin keeps a delayed leaf from becoming the latest once routed.
set balance_leaf_window 0.40
set balance_leaf_margin 0.12
set balance_leaf_delays {clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}

# REPAIR
# The delays move the launching registers of some of the worst paths later: without more repair,
# setup at ss came out at +0.21 to +0.28 ns against +0.32 ns in release 3.0. Setup repair on the
# global routes therefore works on every path under 0.35 ns, which gave +0.50 ns and more (run 028).
set repair_setup_margin_global_route 0.35

# LEGALIZATION
# No stage is kept free for a change order, so only the npc.2 padding stays.
set co1_stage_registers {}
proc set_padding {} {
    set_placement_padding -masters $::padded_masters -left 1 -right 1
}
