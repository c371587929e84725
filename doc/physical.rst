Mitre-FFE physical design
=========================

Mitre-FFE is laid out as one flat sky130hd block with eight kit SRAMs in two rows and the datapath
in the band between them, running west to east with the data. This note gives the layout as built:
outline, pins, macros and channels, power grid, clock tree and routing, with the sizes behind them.
Each figure names the run in ``runs/`` that made it. The flow's stages are ``flow/*.tcl``, run in
order by the Makefile (``make place``, ``make route``, ``make gds``).

.. image:: layout.png
   :alt: Routed layout of Mitre-FFE

The picture is the routed layout of run 007 without its supply wiring, drawn by ``flow/picture.tcl``
from the final DEF (``make build/flow/final/layout.png``).

Outline
-------

The outline follows from the measured cell area at 45% utilization and a 1.6:1 aspect, as the
specification fixes it. In run 005 synthesis gave 656,059 um2 of cells and the SRAMs take
1,807,178 um2. Taps stand every 28 um in each row, one 0.46 um site each, so they take 1.6% of the
area left to cells, or 62,521 um2. The core is then

* area (656,059 + 1,807,178 + 62,521) / 0.45 = 5,612,800 um2,
* width sqrt(1.6 x 5,612,800) = 2,996.9 um, a whole number of sites,
* height 2,996.9 / 1.6 = 1,873.1 um, rounded up to 689 rows of 2.72 um, or 1,874.08 um.

The die adds 10.12 um on each side and four rows at the top and bottom, for 3,017.14 by
1,895.84 um. Placement, the tree and repair bring the utilization to 50.9% (run 007).

Pins
----

=========================================  ======  ==========================================
Pins                                       Edge    Placement
=========================================  ======  ==========================================
``in_*``                                   west    within the height of the band
``out_*``                                  east    within the band and the clock reach
``clk``                                    south   middle of the core, at the trunk's root
``rst_n``, ``ring_*``, ``scan_*``,         south   a 110.4 um window centred on ``clk``
``test_mode``
=========================================  ======  ==========================================

The south window holds its 40 pins at four met2 tracks each (1.84 um), with half as much again for
the clock's clearance and unequal halves. Pins are on met2 (south) and met3 (west and east).

Macros and channels
-------------------

The south row holds ``u_in_buf1``, ``u_gauss_buf``, ``u_fused_l0_2`` and ``u_fused_l0_3``, the
north row ``u_in_buf0``, ``u_fused_l12``, ``u_fused_l0_0`` and ``u_fused_l0_1``. Each macro is
turned so that its port 1 read data face the band, and of the two orientations that do so the
one with its clock pins nearer the clk pin is kept. The band runs from y = 490.7 um to 1,405.9 um,
915 um high. A 330.7 um gap between ``u_gauss_buf`` and ``u_fused_l0_2`` leaves room for the south
pins and the clock trunk.

A channel between two macros carries the pins on the two edges that face it and half the pins of
each neighbour's outer edge. We size it at half the track capacity of the layers that run along it:

* vertical channels have met2 (0.46 um pitch) and met4 (0.92 um), 3.26 tracks/um, so 1.63 nets/um,
* the two L0 banks of a row face each other with 9 + 4 pins and 74 outer pins each, so 87 nets need
  53 um,
* the input buffer and ``u_gauss_buf`` need 6 + 9 + (72 + 74) / 2 = 88 nets, or 54 um.

Every channel therefore takes the 60 um minimum (60.26 um on the site grid), except the north
row's, which are wider where ``u_fused_l0_0`` stands above ``u_fused_l0_2``. Macros keep 60 um to the
core edge on their pin edges, and their top edges sit 0.8 um above a multiple of 6.9 um. A 5 um
hard halo and soft blockages over the channels and their mouths keep the placer out of the tracks
that the crossing nets need.

Power grid
----------

Cells take met1 rails. Straps of 1.6 um run vertically on met4 at a 150 um pitch and horizontally
on met5 at a 60 um pitch, and met5 crosses each SRAM to join its met4 supply pins. The met5 ends on
the west and east edges are the block's supply pins.

The pitches come from the drop budget of 3% per rail, 54 mV at 1.8 V. With the plan's 65 mW,
36 mA flows in each rail over 31 met5 straps, 1.2 mA a strap. A 1.6 um met5 strap has 0.018 ohm/um,
so a 3,000 um strap fed at both ends and loaded evenly drops I R / 8 = 1.2 mA x 53 ohm / 8 = 8 mV.
A met1 rail between met4 straps 150 um apart carries a few microamperes and adds under 0.1 mV. The
grid thus needs only sparse met4 straps, which leaves met4 to the signals. Sign-off measured
145.5 mW in the testbench's workload. Fed over the whole length of its met5 straps, as the pins
that pdngen writes allow, the grid dropped 1.28 mV (0.07%, run 005), which says nothing about the
SoC's connection. The SoC joins the block only at the strap ends on the west and east edges, so
``signoff/mitre_ffe.sources.toml`` (written by ``scripts/power_sources.py`` from the routed DEF)
feeds the analysis at those 62 points per rail. The drop is then 16.8 mV, 0.94% per rail, on the
layout of run 005 (``signoff run --only power,ir``), and 19.4 mV, 1.08%, at 162.9 mW on the final
layout of run 007. The hand figure above, at the measured power
rather than the plan's, gives 17 mV and agrees.

Clock tree
----------

The clk pin lies at the middle of the south edge. The north corners of the core are about
3,370 um (Manhattan) from it, beyond what the insertion limit reaches, so placement keeps every
register within 2,600 um of the pin by soft blockages in those corners.

The tree is built by hand in ``flow/cts.tcl``, in six cell levels from the pin to any register
(runs 006 and 007):

* Each clock gate is copied over groups of at most 8 registers within 60 um, split by halving
  along the longer side, and each copy stands at its group's centroid and drives the registers
  itself. Larger groups left the clock pins above the 150 ps that sign-off allows at tt (run 007).
  The 47 gates of the netlist become about 2,900.
* Registers on no gate get a ``clkbuf_16`` for each group of at most 24 within 120 um, and each of
  the 16 macro clock pins a ``clkbuf_4`` beside it, which keeps the macros, otherwise the earliest
  sinks, near the registers.
* Four levels of ``clkinv_16`` with fanouts of 8, 4, 4 and 4 join those 1,721 drivers, and a
  ``clkbuf_16`` at the clk pin drives each of the four top inverters. Every path passes four
  inverters, so every register sees the rising edge.
* Inverters whose branch arrives more than 50 ps ahead of the latest register are made smaller
  (``clkinv_8`` at the top two inverter levels, down to ``clkinv_4`` at the third), which brings
  the early branches toward the late.

The tree builder, which this replaced, joins nodes in pairs and needed 8 to 11 levels of 0.25 to
0.35 ns at ss (3.598 ns in run 005). An inverter stage costs 0.2 to 0.35 ns at ss where a
``clkbuf_16`` with the same wire costs 0.45 to 0.75 ns, and a millimetre of met3 or met4 adds about
20 ps, so the insertion is set by the number of cells on the path, not by distance. The ring clock
keeps the builder's tree, with ``clkbuf_8`` and ``clkbuf_16`` only.

After the tree, the constraints are read again so that the port budgets count from the mean clock
arrival, and setup and hold are repaired at ss_100C_1v60 and ff_n40C_1v95 together, with 0.15 ns of
hold margin. ``flow/clock_report.tcl`` measures every corner and mode on the extracted layout (the
kit's maximum RC at ss, minimum at ff), macro pins included:

=============  ============  =========  ==================
Corner         Insertion     Skew       Tree slew (worst)
=============  ============  =========  ==================
ss_100C_1v60   2.627 ns      0.603 ns   0.449 ns
tt_025C_1v80   1.475 ns      0.333 ns   0.281 ns
ff_n40C_1v95   1.016 ns      0.234 ns   0.207 ns
=============  ============  =========  ==================

Both modes read the same (run 007). The ring clock has 1.293 ns of insertion and 0.639 ns of skew at
ss, between the registers behind its gate and the free ones; its ports count from the ring_clk pin
with 18 ns on each side. The constraints set no clock-path slew limit, so the clock report only prints the tree slew;
sign-off's clock pin slew at the typical corner is in the results table.

Routing
-------

Signals and clocks are routed on met1 to met4, and met5 carries only the grid. Global routing
holds back 45%, 35%, 15% and 10% of met1 to met4 for pin access and the detailed router's detours.
These cuts are set in the global-route stage alone, since the placer would read them too. After
global routing, timing is repaired on the routes and antennas are repaired with a 30% margin.
After detailed routing, a repair on extracted wires routes again and keeps only rounds that gain,
since the fast corner's port hold paths lost their margin between estimate and extraction
(run 004).

======================================  ==============================================
Figure (run 007)                        Value
======================================  ==============================================
global routing overflow                 none (15 gcell edges over the held-back
                                        capacity, each with free tracks)
antenna diodes                          75 after global routing
router markers, wiring faults           0, 0
wire length                             3.17 m
cells (without taps and fillers)        66,128
======================================  ==============================================

Results
-------

===================================  =========  ==========================
Target                               Limit      Run 007
===================================  =========  ==========================
setup slack, every mode and corner   met        +0.475 ns (func, ss)
hold slack, every mode and corner    met        +0.139 ns (ff)
clock insertion at ss                3.2 ns     2.627 ns
clock skew                           0.7 ns     0.603 ns (ss)
static drop per rail                 3%         1.08% (19.4 mV)
signals above met4                   none       none
DRC and LVS                          clean      clean
===================================  =========  ==========================

The whole sign-off run on this layout gave SIGNOFF PASS, and the clock report,
the placement check and the scan, reset and equivalence checks passed on it. Run 013, release
1.0, rebuilt the same layout byte for byte from a fresh clone and gave the same figures under the
sign-off command's release bars.

Worst paths
-----------

The five worst setup paths at ss in func, from the sign-off timing report of run 013 (release
1.0, the same layout and paths as run 011), all lie in the datapath band and span at most 231 um:

========  ==========================================  ==========================================
Slack     Start                                       End
========  ==========================================  ==========================================
+0.475    ``u_select_l0`` lane 2 ``vertical[1][3]``   lane 2 ``expand[11]``
+0.694    ``u_pyramid/u_g2`` ``row_odd[0]``           ``u_pyramid/u_g2`` ``edge_value[11]``
+0.708    ``u_select_l0`` lane 2 ``vertical[1][3]``   lane 2 ``expand[10]``
+0.736    ``u_select_l0/u_gauss`` ``tap[0][1][2]``    lane 1 ``vertical[1][13]``
+0.744    ``u_select_l0`` lane 0 ``vertical[0][4]``   lane 0 ``expand[11]``
========  ==========================================  ==========================================

``make worst_paths`` times the same layout in the way sign-off does, but without its credit for
clock reconvergence, so it reads each path about 0.08 ns worse. It finds the same worst path and
breaks the five down as follows (the first, second, third and fifth of the table above, and
``u_pyramid/u_g1`` ``row_bottom[2]`` to ``edge_value[11]`` at +0.636 ns in its reading):

* 14 to 27 logic levels, 11.5 to 11.7 ns of cell delay, and at most 3 ps of wire delay. The
  levels are mostly full adders in ripple (0.75 to 0.95 ns a carry at ss): the L0 expand's
  vertical-to-horizontal sums in ``u_select_l0`` and the edge arithmetic of the pyramid's G1 and
  G2 rows.
* The launching clock arrives 0.22 to 0.36 ns after the capturing one, of which the 5% derate on
  the two clock paths gives about 0.23 ns.
* The rest of the period goes to the 0.4 ns setup uncertainty and 0.45 ns of setup time of the
  scan flops.

Logic depth therefore limits this layout's clock period, not wire or placement: the paths are
short, and placement or a better clock tree could win back at most the skew, about 0.35 ns. A
shorter period would need the expand adders split over two stages in the RTL.

The five worst hold paths at ff in func (sign-off, run 013) are back-to-back registers with no
logic between them, 6 to 43 um apart, where hold repair left the margin it was asked for:

========  ==========================================================================
Slack     Start and end
========  ==========================================================================
+0.139    ``u_select_l0`` lane 1 ``write_code[0]`` to ``write_data[14]``
+0.139    ``u_select_l0`` lane 3 ``read_hold[22]`` to ``read_data[22]``
+0.139    ``u_select_l0`` lane 3 ``read_hold[24]`` to ``read_data[24]``
+0.140    ``u_select_l0`` lane 3 ``stored_delay[8][2]`` to ``read_data[13]``
+0.141    ``u_pyramid/u_g1`` ``column_pending[3][1]`` to ``column_pending[10][0]``
========  ==========================================================================

In each pair the two registers hang on different copies of one clock gate, and the capturing
register's clock arrives 0.14 to 0.16 ns after the launching one's at ff.

Rev B
-----

Rev B is Rev A's routed database with the two change orders applied by scripts, ``flow/eco_co1.tcl``
and then ``flow/eco_co2.tcl`` (``make revb``). Each script copies the cells of a block that
synthesis builds alone (``eco/co2/`` holds the blocks of CO-2; the margin block of CO-1 is the
patched RTL's ``ffe_stored_margin``), connects its ports to the nets of existing registers, and
places each new cell at the centre of the cells it connects to. The start's cells are locked and
held from repair, so only new cells are legalized, sized and buffered. The changes are placed and
routed incrementally, fillers are put back, and the router, wiring and legality checks run again.

* CO-1 puts one copy of the margin block (35 cells) between each stored-energy register and its
  second register, in the four L0 lanes and in select_l12.
* CO-2 registers each pixel's clamp test beside the collapse's adders, and puts the clamp marks of
  the output queue in a second core block beside the queue's registers, about 600 um further
  east, where it reads their outputs and the sink's ready (``eco/co2/eco_co2_output.sv``). The
  test reads the carry into bit 18 of the pixel's sum, which Rev A's adder already forms;
  ``flow/eco_co2_taps.py`` finds
  those nets by simulating the start netlist with 512 random states and comparing every net with
  the carries that the RTL's sums give. The carries settle near 11.8 ns at ss, so the core block
  is synthesized against that arrival (``constraints/eco_co2_core.sdc``). The request and its
  synchronizers sit in the core and the flag with its synchronizer in the ring node. The flag's
  read goes into bit 0 of the forwarded data ahead of its register.
* Each new register, or synchronizer pair, takes an ungated leaf of its clock near it, the one
  whose clock pins see the least slew, one unit a leaf. A leaf counts as ungated only when buffers
  and inverters alone lead from it to the clock port; a leaf below the ring node's register gate
  once passed for ungated and clocked the acknowledge with the gate, which sign-off's equivalence
  check caught. The ring registers are legalized beside their leaf's buffer and held there: drawn
  toward the core, the synchronizer had lengthened its leaf to 160.55 ps of clock-pin slew at tt,
  against 150. A delay cell would go in front of any new register pin under 0.15 ns of hold at ff;
  with these leaves none is needed.
* The 24 new registers join the scan chains: the ring node's four the last chain's ring piece,
  which gives three registers of ``clk`` to other chains, and the core's twenty the shortest
  chains, ahead of their nearest member. The chains then hold 2,168 to 2,170 flops.

================================  ============  ============
Figure (flow's own timing)        CO-1          CO-2
================================  ============  ============
cells added, of which repair      203, 28       212, 146
start cells moved                 0             0
setup WNS at ss after the change  +0.440 ns     +0.442 ns
hold WNS at ff after the change   +0.151 ns     +0.151 ns
margin stage slack at ss          +1.930 ns
router violations, wiring faults  0, 0          0, 0
================================  ============  ============

Most of CO-2's repair buffers drive the scan connections of the core's registers to chains in
other strips, and the marks block's inputs from the queue's registers. These figures are the
layout script's own, in run 013; the sign-off figures of Rev B are in ``runs/``.

Hand-off views
--------------

``make views`` writes the hand-off views of Rev A from its routed database, and ``make views_revb``
those of Rev B from the last change's: the GDS, an abstract LEF, the netlist, the SDC of each mode,
and for each corner a SPEF and a Liberty timing model. Each corner is written in a session of its
own, since with several corners loaded the fast model would take slow clock-to-output delays, and
the models are written from the SDC without its driving cells, which the model would otherwise
count into every arc.

The writing session holds the block's 5% early and late derates, and the model writer folds them
into some arcs only. We checked each arc type by writing the ss and ff models once more without
the derates. Every setup and hold arc at an input moved (by 0.03 to 0.34 ns at ss), while every
clock-to-output arc, early and late, and both clock-tree arcs stayed the same to the last digit.
The setup and hold arcs therefore carry the variation of the block's own clock tree and paths, and
the clock-to-output arcs are nominal. A top must derate the block's instance as it derates every
cell (5% early and late on cell delays), which completes the clock-to-output arcs, and needs no
derate on the block's checks. A top that leaves the instance out of its derates reads the outputs
optimistic, by up to 0.272 ns at ss (``in_ready`` setup, seen with a copy of the check below
whose top had no derates).

``make views_check`` (``views_check_revb`` for Rev B) reads each corner's model into a one-instance
top and compares the setup and hold slack of every port with the routed block's own, timed flat
with its SPEF, its derates and propagated clocks. The top gives the ports their budgets from an
ideal clock delayed by the block's mean arrival. The block's constraints take that arrival from a
reference register, so it is derated like any clock path, late where the budget launches data
(input setup, output hold) and early where it captures (input hold, output setup). The top uses
both values, for Rev A 1.996 and 1.806 ns at ss, 1.114 and 1.008 ns at tt, and 0.757 and 0.685 ns
at ff.

The optimism of a check is the model's slack less the block's, for setup and hold alike. The check
fails where:

* a check is more than 0.010 ns optimistic,
* a check is more than 0.25 ns pessimistic, as a view of another corner or of an older layout is,
* the model's slack is negative,
* a port is timed on one side only, or the flat table lacks an arrival or has a line it can't read.

Each corner's log gives the largest optimism and pessimism and the check that gave each. ``make
views_check_bad`` reads the slow model as the fast one and fails, and a model written without the
derates failed with 0.316 ns of optimism at ``in_valid`` setup at ss.

=============  =================================  ================================
Corner         Largest optimism                   Largest pessimism
=============  =================================  ================================
Rev A, ss      0.000 ns, none optimistic          0.140 ns, ``in_ready`` hold
Rev A, tt      0.000 ns, none optimistic          0.002 ns, ``out_data[39]`` setup
Rev A, ff      0.000 ns, none optimistic          0.002 ns, ``out_data[22]`` setup
Rev B, ss      0.000 ns, none optimistic          0.003 ns, ``out_data[0]`` setup
Rev B, tt      0.000 ns, none optimistic          0.068 ns, ``in_ready`` hold
Rev B, ff      0.001 ns, ``in_data[24]`` hold     0.002 ns, ``out_data[4]`` setup
=============  =================================  ================================

The figures come from ``make views_check`` and ``make views_check_revb`` on the layouts of run 011,
over 242 port checks at each corner. The two large pessimisms are clock reconvergence credit. The
reference register of the budgets shares the first stages of the tree with the register that
drives ``in_ready``, and the flat hold check of that port takes back the derate on the common
stages (0.140 ns at ss in Rev A, 0.067 ns at tt in Rev B). The neighbour of a top shares no stage
inside the block, so the model's figure is the one a top sees. Which register is the reference
depends on the layout, so the figure moves between corners and revisions.

Before the check counted the budgets from both arrivals, it used the late one throughout. The
models then read input hold and output setup optimistic by exactly the difference of the two
(0.190 ns at ss, 0.106 ns at tt, 0.072 ns at ff), which the earlier tolerance of 0.25 ns let
through and the 0.010 ns limit failed on 103 checks at each corner.

The models still leave out:

* arcs from either reset, since both resets assert asynchronously, so the top must bound them
  itself from the pins (10 ns to every register in the block's own constraints),
* the shift mode, since the models are written in func, where the scan ports are held,
* any reconvergence credit inside the block, which makes them pessimistic where a budget's
  reference register shares clock stages with a port's register,
* SRAM timing beyond the typical view with its 10% derate.

They have been read into the one-instance top of the check, not into an SoC.
