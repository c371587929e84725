Mitre-FFE physical design
=========================

Mitre-FFE is laid out as one flat sky130hd block with eight kit SRAMs in two rows and the datapath
in the band between them, running west to east with the data. This note gives the layout as
built: outline, pins, macros and channels, power grid, clock tree and routing, with the sizes
behind them, and where each release differs from the one before. Release 1.2 keeps release 1.1's
floorplan, grid, clock tree and routing, adds spare cells to the base layers (section Spare
cells) and a third revision, Rev C, built in metal alone (section Rev C). Each figure names the
run in ``runs/`` that made it. Run 016 is the sign-off of release 1.1's layouts in the working
checkout, and run 018 that of release 1.2's. Release 2.0 changes the spare mix and the margin
blocks of the change orders for 10 ns. Their figures come from the trial layouts of section Change
orders at 10 ns, which have no record in ``runs/``. Release 3.0 adds the compact derivative
Mitre-FFE-S, laid out anew on a smaller outline (section Mitre-FFE-S), and release 3.1 gives it a
clock tree with a bounded skew (section Mitre-FFE-S, Clock tree of release 3.1). The flow's stages are ``flow/*.tcl``, run in
order by the Makefile (``make place``, ``make route``, ``make gds``).

.. image:: layout.png
   :alt: Routed layout of Mitre-FFE

The picture is the routed layout of run 016 without its supply wiring, drawn by ``flow/picture.tcl``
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
1,895.84 um. Placement, the tree and repair bring the utilization to 47.8% in release 1.1
(run 016), against 50.9% in release 1.0 (run 007).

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
rather than the plan's, gives 17 mV and agrees. Release 1.1 draws 135.1 mW and drops 15.2 mV,
0.84%, on VPWR (run 016).

Clock tree
----------

The clk pin lies at the middle of the south edge. The north corners of the core are about
3,370 um (Manhattan) from it, beyond what the insertion limit reaches, so placement keeps every
register within 2,600 um of the pin by soft blockages in those corners.

Enable flops are gated before placement. Synthesis keeps each register with an enable as an enable
flop, which is clocked in every cycle and holds its value through its own multiplexer. In the
scan-swap stage, ``flow/enable_gates.tcl`` turns each set of four or more enable flops that share
an enable net and a clock into plain flops behind one kit clock gate (``sdlclkp_4`` with its test
enable on ``scan_en``, as the RTL's gates have). In release 1.1 this puts 9,739 flops behind 225
new gates. 179 of these gates serve flops that stood behind one of 7 RTL gates. Such a gate takes
the AND of the RTL gate's enable and the flops' own enable and is clocked by clk directly, so that
no gate stands behind another. The 7 RTL gates keep their other registers, and the 8 enable flops
left in sets under four keep their enable.

The tree is built by hand in ``flow/cts.tcl``, in seven cell levels from the pin to any register
(runs 006, 007 and 016):

* Each clock gate on clk, the 46 of the RTL and the 225 enable gates, is copied over groups of at
  most 10 registers within 60 um, split by halving along the longer side. Each copy stands at its
  group's centroid and drives the registers itself. A copy's clock input switches in every cycle,
  so the groups are as large as sign-off's 150 ps of clock pin slew at tt allows. Copies of 12 to
  16 registers reached 203 ps (run 015), and in a first layout of run 016 a copy of 8 spread over
  80 um reached 152.6 ps. The 271 gates become 2,863 (release 1.0 had copies of at most 8).
* Registers on no gate get a ``clkbuf_8`` for each group of at most 24 within 120 um, 174 in all,
  and each of the 16 macro clock pins a ``clkbuf_4`` beside it, which keeps the macros, otherwise
  the earliest sinks, near the registers. Release 1.0 had ``clkbuf_16`` leaves. Behind the enable
  gates few registers are left free, and the smaller buffer keeps their clock pins within the
  slew limit.
* Four levels of ``clkinv_16`` with fanouts of 8, 4, 4 and 4 (512, 128, 32 and 8 inverters) join
  those 3,053 drivers. Every path passes four inverters, so every register sees the rising edge.
* Each of the eight top inverters is driven by a ``clkbuf_16`` at the clk pin and a second
  ``clkbuf_16`` halfway along the wire between them. With the buffer at the pin alone, the far end
  of the longest of these wires reached 0.5026 ns of slew at ss in a first layout of run 016, over
  the 0.5 ns limit.
* Inverters whose branch arrives more than 50 ps ahead of the latest register are made smaller
  (``clkinv_8`` at the top two inverter levels, down to ``clkinv_4`` at the third), which brings
  the early branches toward the late.

The tree builder, which this replaced, joins nodes in pairs and needed 8 to 11 levels of 0.25 to
0.35 ns at ss (3.598 ns in run 005). An inverter stage costs 0.2 to 0.35 ns at ss where a
``clkbuf_16`` with the same wire costs 0.45 to 0.75 ns, and a millimetre of met3 or met4 adds about
20 ps, so the insertion is set by the number of cells on the path, not by distance. The ring clock
keeps the builder's tree, with ``clkbuf_8`` and ``clkbuf_16`` only.

After the tree, the constraints are read again so that the port budgets count from the mean clock
arrival, and setup and hold are repaired at ss_100C_1v60 and ff_n40C_1v95 together. Setup repair
here and on the global routes changes only the cells of failing paths, since sizing the whole
netlist for one endpoint 23 ps short had resized 14,217 cells (run 014). Hold is repaired with
0.1 ns of margin before routing and 0.05 ns on extracted wires (0.15 and 0.1 ns in release 1.0).
The margin on extracted wires only has to cover the spread between our extraction and sign-off's,
which read the hold slack at ff within 1 to 6 ps of each other in runs 015 and 016.
``flow/clock_report.tcl`` measures every corner and mode on the extracted layout (the kit's maximum
RC at ss, minimum at ff), macro pins included:

=============  ============  =========  ==================
Corner         Insertion     Skew       Tree slew (worst)
=============  ============  =========  ==================
ss_100C_1v60   2.949 ns      0.613 ns   0.423 ns
tt_025C_1v80   1.646 ns      0.343 ns   0.257 ns
ff_n40C_1v95   1.104 ns      0.225 ns   0.189 ns
=============  ============  =========  ==================

Both modes read the same (``make clock_report``, run 016). Release 1.0 had 2.627 ns of insertion
and 0.603 ns of skew at ss (run 007). The ring clock has 1.255 ns of insertion and 0.653 ns of skew
at ss, between the registers behind its gate and the free ones. Its ports count from the ring_clk
pin with 18 ns on each side. The constraints set no clock-path slew limit, so the clock report
only prints the tree slew. Sign-off's clock pin slew at the typical corner is in the results
table.

Routing
-------

Signals and clocks are routed on met1 to met4, and met5 carries only the grid. Global routing
holds back 45%, 35%, 15% and 10% of met1 to met4 for pin access and the detailed router's detours.
These cuts are set in the global-route stage alone, since the placer would read them too. After
global routing, timing is repaired on the routes and antennas are repaired with a 30% margin.
After detailed routing, a repair on extracted wires routes again and keeps only rounds that gain,
since the fast corner's port hold paths lost their margin between estimate and extraction
(run 004).

Two margins keep the routed layout inside sign-off's 0.5 ns slew limit, which it reads on its own
extraction:

* The repairs on extracted wires hold every slew to 0.47 ns, since our extraction reads slews up
  to 1% under sign-off's.
* The flow's copies of the SRAM Liberty views hold every SRAM input to 0.4 ns (the kit's 0.04 ns
  on address and mask pins is met by no cell). In trial F of run 015, sign-off read a routed chip
  select at 0.5056 ns where our extraction had it under 0.5 ns.

======================================  ==========================  ==========================
Figure                                  Release 1.0, run 007        Release 1.1, run 016
======================================  ==========================  ==========================
global routing overflow                 none (15 tracks over the    none (9 tracks over the
                                        held-back capacity)         held-back capacity)
antenna diodes in the final layout      80                          116
router markers, wiring faults           0, 0                        0, 0
wire length                             3.17 m                      2.87 m
cells (without taps and fillers)        66,128                      57,352
======================================  ==========================  ==========================

Results
-------

==================================  ===========  ===========  ===========  ===========  ===========  ===========
Target                              Limit or     1.0,         1.1,         1.2 Rev A,   1.2 Rev B,   1.2 Rev C,
                                    goal         run 013      run 016      run 018      run 018      run 018
==================================  ===========  ===========  ===========  ===========  ===========  ===========
setup slack, every mode and corner  met          +0.475 ns    +0.239 ns    +0.274 ns    +0.185 ns    +0.185 ns
                                                 (func, ss)   (func, ss)   (func, ss)   (func, ss)   (func, ss)
hold slack, every mode and corner   met          +0.139 ns    +0.099 ns    +0.101 ns    +0.101 ns    +0.101 ns
                                                 (ff)         (ff)         (ff)         (ff)         (ff)
clock insertion at ss               3.2 ns       2.627 ns     2.949 ns     2.879 ns     2.882 ns     2.884 ns
mean clock arrival at ss                         2.289 ns     2.571 ns     2.527 ns     2.537 ns     2.540 ns
clock skew                          0.7 ns       0.603 ns     0.613 ns     0.597 ns     0.598 ns     0.598 ns
clock pin slew at tt                150 ps       123.7 ps     131.4 ps     135.3 ps     135.3 ps     135.3 ps
signal slew                         0.5 ns       met          met          met          met          met
static drop per rail                3%           1.08%        0.84%        0.85%        0.81%        0.81%
                                                 (19.4 mV)    (15.2 mV)    (15.3 mV)    (14.5 mV)    (14.5 mV)
power on the workload               140 mW       162.9 mW     135.1 mW     135.8 mW     131.8 mW     132.0 mW
                                    (goal)
cell area (um2)                     880,000      990,807      814,359      823,728      827,826      827,826
                                    (goal)
signals above met4                  none         none         none         none         none         none
DRC and LVS                         clean        clean        clean        clean        clean        clean
==================================  ===========  ===========  ===========  ===========  ===========  ===========

Release 2.0's layouts are built for 10.0 ns and signed off at 13.333 and 10.0 ns (run 023). At
75 MHz Rev A and Rev B gave SIGNOFF PASS under the release bars, and Rev C failed ``electrical`` on
one net of CO-3's identity patch (0.534 ns of slew at ss; section Rev C and run 023). Release 2.1
keeps Rev A's and Rev B's layouts byte for byte and rebuilds Rev C with the patch moved (run 024):
all three give SIGNOFF PASS at 75 MHz, and at 100 MHz every check of each passes but the
testbench's ``ring`` run (design review, row 47). Release 2.2 keeps the three layouts byte for
byte and changes only that run's stimulus, and all three give SIGNOFF PASS in both grades under
the release bars (run 025). The figures below are the same in run 025.

==================================  ===========  ===========  ===========  ===========  ===========  ===========
Target                              Limit or     2.0 Rev A    2.0 Rev A    2.0 Rev B    2.0 Rev B    2.1 Rev C
                                    goal         75 MHz       100 MHz      75 MHz       100 MHz      100 MHz
==================================  ===========  ===========  ===========  ===========  ===========  ===========
setup slack, func, ss               met          +3.274 ns    +0.475 ns    +3.292 ns    +0.461 ns    +0.463 ns
hold slack, ff                      met          +0.097 ns    +0.097 ns    +0.089 ns    +0.089 ns    +0.090 ns
clock insertion at ss               3.2 ns       2.885 ns     2.885 ns     2.897 ns     2.897 ns     2.903 ns
clock skew (sign-off)               0.7 ns       0.613 ns     0.613 ns     0.618 ns     0.618 ns     0.622 ns
clock pin slew at tt                150 ps       129.4 ps     129.4 ps     129.4 ps     129.4 ps     129.4 ps
signal slew                         0.5 ns       met          met          met          met          met
static drop per rail                3%           0.81%        1.08%        0.78%        1.02%        1.03%
power on the workload               140 / 186.7  136.2 mW     181.7 mW     132.2 mW     175.6 mW     176.0 mW
                                    mW (goals)
cell area (um2)                     880,000      839,947      839,947      844,972      844,972      844,972
DRC and LVS                         clean        clean        clean        clean        clean        clean
==================================  ===========  ===========  ===========  ===========  ===========  ===========

Rev C at 75 MHz reads as at 100 MHz but for +3.293 ns of setup, 0.78% of drop and 132.5 mW.
Release 2.0's Rev C read the same within 2 ps and 0.1 mW, but for its slew.

The mended RTL lays the three revisions out anew (run 030), on the same outline, floorplan, flow
and settings. The figures are sign-off's, from the release runs of the three revisions in both
grades, each SIGNOFF PASS under the release bars (Rev A in run 031 and again in run 032, Rev B
and Rev C in run 032), and the insertion the clock report's.

==================================  ===========  ===========  ===========  ===========  ===========  ===========
Target                              Limit or     3.2 Rev A    3.2 Rev A    3.2 Rev B    3.2 Rev B    3.2 Rev C
                                    goal         75 MHz       100 MHz      75 MHz       100 MHz      100 MHz
==================================  ===========  ===========  ===========  ===========  ===========  ===========
setup slack, func, ss               met          +3.129 ns    +0.271 ns    +3.124 ns    +0.279 ns    +0.274 ns
hold slack, ff                      met          +0.101 ns    +0.101 ns    +0.092 ns    +0.092 ns    +0.091 ns
clock insertion at ss               3.2 ns       3.034 ns     3.034 ns     3.061 ns     3.061 ns     3.066 ns
clock skew (sign-off)               0.7 ns       0.649 ns     0.649 ns     0.646 ns     0.646 ns     0.652 ns
clock pin slew at tt                150 ps       139.5 ps     139.5 ps     139.5 ps     139.5 ps     139.5 ps
signal slew                         0.5 ns       met          met          met          met          met
static drop per rail                3%           0.80%        1.06%        0.76%        1.01%        1.01%
power on the workload               140 / 186.7  136.6 mW     182.2 mW     132.6 mW     176.1 mW     176.4 mW
                                    mW (goals)
cell area (um2)                     880,000      844,108      844,108      848,975      848,975      848,975
DRC and LVS                         clean        clean        clean        clean        clean        clean
==================================  ===========  ===========  ===========  ===========  ===========  ===========

Rev C at 75 MHz reads as at 100 MHz but for +3.125 ns of setup, 0.77% of drop and 132.9 mW.
Against release 2.2's layouts, setup at 10.0 ns is about 0.2 ns lower in each revision and the
clock reaches its latest register 0.15 ns later. The flow and its settings are unchanged and the
RTL changes are small, so both are the spread of a new placement.

Insertion is the clock report's, and so is the skew of releases 1.0 and 1.1. Release 1.2's
insertion comes from the clock report on the layouts of run 018 (``make clock_report``,
``revb_checks`` and ``revc_checks`` in the working checkout; run 019 read the same for Rev A and
Rev B), and its skew is sign-off's; the clock report read 0.596, 0.592 and 0.593 ns. The mean clock arrival and the other
figures are sign-off's. The goals on power and cell area are release 1.1's, in every revision's
sign-off configuration. Release 1.0 did not meet them. Run 016 gave SIGNOFF PASS on Rev A's layout
of release 1.1 with 29 checks passed, goals included (``signoff run signoff/mitre_ffe.toml
--record``, without the release bars), and on Rev B's with 30. Rev B reads +0.239 ns of setup,
+0.098 ns of hold, 131.1 mW and 818,360 um2. The clock report and the check of the CO-1 stage
(``make clock_report``, ``make co1_stage``) passed on Rev A's layout. The placement check and the
scan, reset and equivalence checks of ``make signoff`` were not run for this note.

Run 018 signed off release 1.2's layouts in the working checkout in the same way, each with
``--record`` and without the release bars. Rev A gave SIGNOFF PASS with 29 checks passed and Rev B
with 30. Rev C gave SIGNOFF PASS with 30 checks passed, the frozen check included, in its third
run. The first two failed on one slew, and the record of run 018 gives the cause and the mend.
The release run of 1.2 is run 019.

Power and area
--------------

Release 1.1 recovers power and cell area on release 1.0's outline and floorplan. Power is
sign-off's at the typical corner on the testbench's sustained workload, with the 4 mW per SRAM that
the limits add. Cell area counts standard cells without taps and fill, and without the SRAMs, as
sign-off does. We class each instance by its master and name, from sign-off's
``power/instances.tsv`` and from the cells of the final database as ``flow/breakdown.tcl`` writes
them. In both releases the classes add up to sign-off's totals. Areas are in um2.

==============================  ========  =========  ========  ========  =========  ========
Class                           cells     area       power mW  cells     area       power mW
                                1.0       1.0        1.0       1.1       1.1        1.1
==============================  ========  =========  ========  ========  =========  ========
enable flops (``sedfxtp``)         9,752    355,122     33.43        13        472      0.02
other registers                    7,578    205,102     16.23    17,317    459,615     32.43
RTL clock gates and copies         2,885     64,975     19.10     1,277     28,760      7.47
enable gates and copies                                           1,587     35,742      8.48
enable gates' AND cells                                             179      1,189      0.01
clock tree buffers, inverters        939     17,730     19.35       891     14,155     14.81
data buffers and inverters        22,297    141,068     10.72    13,420     82,752      7.81
other logic                       22,477    206,160      5.09    22,428    190,919      5.06
diodes and ties                      200        651      0.00       240        756      0.00
SRAMs, Liberty (8)                                      26.97                           26.95
SRAMs, 4 mW each                                        32.00                           32.00
total                             66,128    990,807    162.89    57,352    814,359    135.05
==============================  ========  =========  ========  ========  =========  ========

The clock network (gates, copies and both trees) fell from 38.45 to 30.77 mW and the registers from
49.67 to 32.45 mW. The SRAMs draw the same 59 mW in both releases, 44% of release 1.1's power.
``flow/breakdown.py`` gives these classes, and the cells of each release by origin, from either
release's build (runs 014 and 017).

Run 015 tried each lever from release 1.0's floorplan, one group at a time, and judged it with
sign-off's slack, electrical, clocks, power and ir checks. What each gave on those trial layouts:

* The enable gates are the main lever. They clock 9,739 flops only in the cycles where their
  enable is high, and a plain flop is 10 um2 smaller than an enable flop. With the smaller leaf
  buffers they took 22.7 mW and 103,900 um2 (runs B and E), and the registers' own power fell from
  49.9 to 32.4 mW (runs A and E).
* Leaving out the placement repair took 53,000 um2 and 2.1 mW (run A). Only the buffers that a
  limit needs come back in the later repairs.
* Setup repair on failing paths on the global routes too, with gate copies of up to 16, saved
  11.3 mW and 47,500 um2 over run A (run B), but broke the clock pin slew.
* Copies of up to 10 and the smaller hold margins together cost 7.3 mW and 22,500 um2 (runs E
  and F). The margins took the hold buffers from 1,321 to 995.
* ``clkbuf_8`` leaves saved 2.3 mW and 12,900 um2 over run A (run C).
* The slew margins mended the slew misses of runs E and F and cost nothing that the figures
  show.

Release 1.1 adds three changes to the last trial (run G, 134.05 mW and 809,514 um2): free sites
around the CO-1 stage, the repeaters on the root wires, and gate copies within 60 um in place of
80 um. Together they give 135.05 mW and 814,359 um2 (run 016).

Worst paths
-----------

The five worst setup paths at ss in func, from the sign-off timing report of run 016, all lie in
the middle of the datapath band:

========  ================================================  ==========================================
Slack     Start                                             End
========  ================================================  ==========================================
+0.239    ``u_select_l12/u_expand`` ``add_index_q[1]``      ``u_select_l12/u_expand`` ``v_next_q[0][12]``
+0.288    ``u_select_l0`` lane 1 ``coef[10]``               lane 1 ``part_high[0][14]``
+0.299    ``u_residual`` ``state[2]``                       ``u_residual`` ``sum[11][13]``
+0.311    ``u_select_l0`` lane 1 ``part_sign[0][0]``        lane 1 ``square_q[0][22]``
+0.324    ``u_select_l12/u_expand`` ``add_index_q[1]``      ``u_select_l12/u_expand`` ``v_next_q[0][14]``
========  ================================================  ==========================================

In release 1.0 the worst path was the L0 expand in ``u_select_l0`` at +0.475 ns (run 013).
In run 016 ``make worst_paths`` timed the layout with the place-and-route tool's own extraction
and the same derates, and found the same worst path. It read each of these paths 0.17 to 0.23 ns
worse than sign-off, all of it in the data path. Its five were the first, third, fourth and fifth
of the table above, and ``add_index_q[1]`` to ``v_next_q[0][13]`` at +0.134 ns in its reading.
They break down as follows (run 016):

* 21 to 29 logic levels, 12.2 to 12.5 ns of cell delay, at most 23 ps of wire delay, and 45 to
  103 um from start to end. The levels are mostly full adders in ripple (0.8 to 1.0 ns a carry at
  ss): the L1 and L2 expand in ``u_select_l12``, the squares of an L0 lane, and the residual's
  sums.
* On the worst path, ``add_index_q[1]`` selects the adder's operands through four buffers that the
  slew repair inserted, which take 1.5 ns before the first of seven carries. Without the
  timing-driven placement's repair, such nets are buffered for their slew alone.
* The launching clock arrives 0.09 to 0.29 ns after the capturing one, less 0.13 to 0.16 ns of
  credit for the clock paths they share.
* The rest of the period goes to the 0.4 ns setup uncertainty and 0.41 to 0.46 ns of setup time of
  the scan flops.

Logic depth therefore still limits the clock period, not wire or placement. A shorter period would
need these adders split over two stages in the RTL.

In release 1.2 we found the cause of the difference in the extraction. The place-and-route tool's
own extractor put 10% more capacitance on the same wires, with the same rules, than OpenROAD's
extractor, which sign-off uses (533 against 483 pF in total, and up to a third more on short
nets). With sign-off's parasitics read into the same session, the worst path read +0.237 ns
against sign-off's +0.239 ns. Setting the contact resistances, or extracting from the final DEF,
changed nothing. ``make worst_paths`` now extracts with OpenROAD's extractor and so reads the same
parasitics as sign-off. On release 1.1's layouts (run 017) it reads +0.237 ns of setup at ss and
+0.098 ns of hold at ff in both revisions, where sign-off read +0.239 and +0.099 ns in Rev A and
+0.239 and +0.098 ns in Rev B. Port paths, none of them among the five, still read about 0.26 ns
worse than in sign-off. In release 2.0 the repair after detailed routing, the final summary and
the clock report read OpenROAD's extraction too (run 020), and in release 2.1 ``make co1_stage``,
the integration report and the hand-off SPEF. The change-order scripts keep the tool's own
extraction for their repairs and summaries, which read about 0.2 ns pessimistic.

The five worst hold paths at ff in func (sign-off, run 016) are back-to-back registers with no
logic between them, where hold repair left about the 0.1 ns it keeps before routing:

========  ==============================================================================
Slack     Start and end
========  ==============================================================================
+0.099    ``u_select_l0`` lane 3 ``stored_coef[2][11]`` to ``stored_coef[3][11]``
+0.099    ``u_pyramid/u_g1`` ``column_early[11][3]`` to ``column_early[10][3]``
+0.100    ``u_select_l0`` lane 2 ``stored_delay[10][9]`` to ``stored_delay[11][9]``
+0.102    ``u_select_l0`` lane 0 ``stored_coef[14][11]`` to ``stored_coef[15][11]``
+0.103    ``u_select_l12/u_energy`` ``coef_q[7][12]`` to ``coef_q[8][12]``
========  ==============================================================================

In each pair the two registers hang on different copies of one clock gate, an enable gate in four
of the pairs and an RTL gate in ``u_pyramid/u_g1``. In the reading of ``make worst_paths`` the
capturing register's clock arrives 0.15 to 0.16 ns after the launching one's at ff.

Speed grade
-----------

Release 2.0 builds each revision for a core clock of 10.0 ns and signs the same layouts off at
13.333 and 10.0 ns. Release 1.2's layouts missed 10.0 ns by 3.06 ns at 3,671 endpoints, in every
class of logic (specification, section Speed grades; run 021). The changes below closed the
grade, each judged by ``make worst_paths``, whose extraction is sign-off's (run 020).

=================================================  ============================================
Change                                             Effect at ss, 10.0 ns
=================================================  ============================================
synthesis against 10.0 ns (was 13.333 ns)          routed WNS -3.06 to -0.77 ns, 3,671 to 113
                                                   failing endpoints (trial t100); 46,478 cells
                                                   at synthesis against 43,042
synthesis aims at 9.0 ns                           -0.77 to -0.20 ns, only ``out_ready`` paths
                                                   left (t90); 48,786 cells
skid register and port register without reset,     port paths from -1.21 and -0.73 ns to +1.19
input unit's next state from registers             and +0.84 ns at placement; routed WNS +0.476
                                                   ns, no failing endpoint (a21)
outline frozen at the RTL freeze                   core 2,996.90 x 1,874.08 um, where a core
                                                   sized from the 10 ns netlist grew to
                                                   3,014.38 x 1,884.96 um; utilization 45.5%
routed timing on OpenROAD's extraction             the repair and the reports read sign-off's
                                                   slacks within a few ps (run 020)
=================================================  ============================================

In t100 the register paths that still failed lost 0.29 to 0.37 ns to the clock: the launching
register of the worst, an L0 lane's square, was clocked 0.37 ns after its capturing register, and
three repair buffers on its start took 1.0 ns. A tighter aim for synthesis gave the logic that
room, for 2,300 more cells and no register. The RTL changes added 164 registers and one cycle
to the collapse's output path.

The five worst setup paths of Rev A at ss, 10.0 ns (``make worst_paths`` on the release's layout):

========  =========================================================  ===============================
Slack     Start                                                      End
========  =========================================================  ===============================
+0.475    ``u_select_l12/u_control`` ``set_q``                       ``u_select_l12/u_expand``
                                                                     ``v_next_q[3][14]``
+0.513    ``in_tile_start``                                          ``u_input/u_packer_gate`` copy 2
+0.513    ``in_tile_start``                                          ``u_input/u_packer_gate`` copy 1
+0.527    ``in_tile_start``                                          ``u_input/u_packer_gate`` copy 7
+0.533    ``u_select_l12/u_control`` ``set_q``                       ``u_select_l12/u_expand``
                                                                     ``v_next_q[1][14]``
========  =========================================================  ===============================

The L1 and L2 expand of select_l12 now limits the period: 21 to 27 levels and 8.4 to 8.5 ns of
cell delay from the set select to the expanded row, which synthesis built from faster adders than
at 13.333 ns. Next come the input's clock gate enables, which ``in_tile_start`` reaches within its
5.3 ns budget through eight levels. A shorter period would need the expand split over two stages.
The worst hold paths at ff are ``in_data`` into the input's held register, +0.097 ns, and back-to-
back registers on copies of one clock gate, +0.102 ns.

The clock tree is built as in release 1.2. At ss it reaches the registers and macro pins of Rev A
with 2.885 ns of insertion and 0.636 ns of skew (``make clock_report``), against 2.879 and 0.597
ns in release 1.2, and the clock pin slew at tt stays under its 150 ps.

Spare cells
-----------

A change made after the base layers can only use cells that are already in them. From release
1.2, Rev A's base layers therefore hold spare cells in 40 modules, and Rev B and Rev C keep them
where they stand. Rev C is the first change built from them (section Rev C).

Each module is a small group of cells with a tie cell of its own. The mixes follow what a late
change here would need: the gates of a fast adder for the datapath, NAND, NOR and AND-OR-invert
gates for control, buffers for long wires, a delay cell for hold, diodes for antennas and a scan
flop for a new register.

Release 1.2 gave each datapath module three full adders, since the quarter margin of CO-3 built
from its cell types was seven full adders in ripple. At 10 ns that ripple would miss its stage by
about 1.9 ns. Release 2.0 therefore gives the datapath modules the AND-OR-invert, NAND, NOR and XOR
gates and inverters of a prefix adder instead, all of drive 2, since a patch spreads over three
modules and its nets run tens of um. The quarter margin then takes 79 gates (section Rev C), which
the three modules beside a stage hold with eight to spare, and their 27 buffers take the long nets
from the patch to the registers. The two modules at the ring node hold the gates of a register bit
twice over and twelve buffers. The control modules were cut to twelve cells, so that the spares
stay within release 1.2's count, area and flops.

===================  ===============  ===========  ===============
Cell                 Datapath module  Ring module  Control module
===================  ===============  ===========  ===============
``a21oi_2``          2
``o21ai_2``          9                1
``nand2_2``          8                3
``nor2_2``           4                3
``xor2_2``           1
``xnor2_2``          1
``inv_2``            4                1            1
``xor2_1``                                         1
``nand2_1``                                        2
``nor2_1``                                         2
``a21oi_1``                                        1
``o21ai_1``                                        1
``buf_2``            2                2
``buf_4``            7                4            1
``dlygate4sd3_1``    1                1
``diode_2``          2                2            1
``sdfxtp_1``         1                1            1
``conb_1`` (tie)     1                1            1
cells in a module    43               19           12
modules              19               2            19
===================  ===============  ===========  ===============

In release 1.2 a datapath module held 29 cells (three ``fa_1``) and a control module 25, and the
two modules at the ring node were datapath modules.

The modules stand where a change is most likely, and ``flow/spares.tcl`` finds each place by
query:

* Three datapath modules, side by side and 15 um apart, stand 70 um from the capturing registers
  of each stage that CO-1 filled (the four L0 lanes and ``select_l12``), on the side away from the
  nearest SRAM. A patch of a stage then stays one cluster beside its registers, and the room kept
  around the stage (section Rev B) stays free.
* Four datapath modules stand in the band between the fused L0 banks, at a third and two thirds of
  its height, under the centres of the north banks.
* The two ring modules stand 15 um either side of the ring node's registers at the south edge,
  where the ring ports need drivers as much as logic.
* Nineteen control modules lie on a grid of 360 by 300 um, at every grid point that is 30 um clear
  of the SRAMs, 70 um clear of the CO-1 stages, 80 um from other modules and inside the clock
  reach.

The modules are placed after the first global placement, which places by wire length alone and
so gives the stages and the ring node their places. Each module's cells start at its target, are
legalized with the rest, and are then fixed (``FIRM``) and marked dont_touch, so that no later
step moves, sizes or removes them. Every input is tied to the low output of the module's own tie
cell. That net is dont_touch as well, so ``repair_tie_fanout``, which gives every other tie load a
tie cell of its own, leaves it whole. The diodes stay unconnected.

Each spare flop takes ``CLK`` from ``clk`` at a free leaf of the hand-built tree and ``SCE`` from
``scan_en``, and has its data input tied. The flops join the eight scan chains when they are
stitched and are held from then on. The chains then hold 2,171 flops each and 2,172 in chain 7 in
Rev A.

=====================================  ===================================  ===================================
Figure                                 Release 1.2 (Rev A, run 018)         Release 2.0 (Rev A, 10 ns trial)
=====================================  ===================================  ===================================
cells                                  1,084 of 58,297 placed cells (1.9%)  1,083 of 61,880 placed cells (1.8%)
area (the kit's Liberty areas)         8,158 um2, 1.0% of the cell area     7,949 um2
spare flops                            40                                   40
power on the workload                  0.120 mW of 135.78 mW                not measured
=====================================  ===================================  ===================================

The power is sign-off's, summed over the ``spare_*`` instances. All of it is drawn by the 40 spare
flops, whose clock pins switch in every cycle. Rev B's spares draw the same 0.120 mW. Release 2.0
keeps the 40 flops and adds no switching spare, so we expect the same power, but no sign-off run
has measured it. The 10 ns trial layout is described in section Change orders at 10 ns.

Release 1.2 also changes two things around the CO-1 stages, both for the spares:

* The registers that launch the stored codes into the stages (``read_data[27:14]`` of the four L0
  lanes and ``stored_q[27:14]`` of ``select_l12``, 70 flops) are ``sdfxtp_4`` in place of
  ``sdfxtp_1``. A patch built from the spares beside a stage reads these codes over up to 200 um
  of wire, and in trials with drive 1 those nets missed the 0.5 ns slew limit. The 70 stronger
  flops take 263 um2 more (Liberty areas).
* The capturing registers of the stages keep six free sites on each side, where release 1.1 kept
  three. With the spare modules, the stronger launching registers and their hold buffers beside
  the stages, trials with three and four sites put 60.5 to 60.7% of the area around lane 0 and
  ``select_l12`` under cells, over the 60% that the stage needs. With six sites ``make co1_stage``
  reads the figures below on release 1.2's Rev A layout (run 018).

=============  ===============  =================
CO-1 stage     Setup at ss      Cell area around
                                its registers
=============  ===============  =================
L0 lane 0      +11.501 ns       53.8%
L0 lane 1      +11.653 ns       40.9%
L0 lane 2      +11.552 ns       44.6%
L0 lane 3      +11.598 ns       51.5%
select_l12     +11.651 ns       57.3%
=============  ===============  =================

These trials ran on scratch builds while release 1.2 was prepared, and their layouts were not
kept. The trials that set the places are in the record of run 018.

At 10 ns the stage keeps the slack that the slowest margin block takes in place, and 0.5 ns for
the spread between layouts. In the trial layouts of section Change orders at 10 ns, CO-3's block
from spares took 6.0 to 7.0 ns of the five stages' slack and CO-1's block 4.6 to 5.4 ns (Rev A's
slack less Rev C's or Rev B's, read by ``make co1_stage``'s script on each layout), so the check
asks 7.5 ns. Its bad case, lane 0's comparison stage, reads 4.610 ns there and fails.

=============  ============  ============  ============  =================
CO-1 stage     Rev A at ss   Rev B at ss   Rev C at ss   Cell area around
               (10 ns)       (10 ns)       (10 ns)       its registers
=============  ============  ============  ============  =================
L0 lane 0      +7.683 ns     +2.321 ns     +1.645 ns     36.2%
L0 lane 1      +8.308 ns     +3.102 ns     +1.383 ns     38.1%
L0 lane 2      +8.067 ns     +3.422 ns     +1.338 ns     45.4%
L0 lane 3      +8.246 ns     +3.607 ns     +1.230 ns     52.7%
select_l12     +8.192 ns     +3.311 ns     +1.601 ns     56.5%
=============  ============  ============  ============  =================

The cell area is Rev A's. These figures are the flow's own timing, which reads about 0.2 ns
pessimistic (section Worst paths).

.. image:: spares.png
   :alt: Spare modules of Rev C, with the spares in use

The picture shows Rev C's layout with each spare module as a red box and each spare in use as a
blue one. ``make spare_picture`` writes it (``flow/spare_picture.py``) from Rev C's final GDS and
spare report, and ``doc/spares.png`` is a copy of that file.

The last layout step of each revision writes a spare report, one line a spare:
``build/flow/final/spares.rpt`` for Rev A, ``build/revb/co2/spares.rpt`` for Rev B and
``build/revc/final/spares.rpt`` for Rev C. ``make spare_reports`` copies the three into
``doc/spares/``, where the reports of release 1.2 are kept.

==========  ===========================================================================
Column      Meaning
==========  ===========================================================================
instance    instance name, ``spare_m<module>_<cell>_<n>``, or ``spare_m<module>_tie``
cell        cell name without the library prefix
x_um, y_um  lower left corner in um
status      ``fixed`` for every spare
use         ``used`` once an input leaves the tie net (a diode once its pin has a net),
            else ``free``
==========  ===========================================================================

In Rev A and Rev B every one of the 1,084 spares reads ``free``.

Rev B
-----

Rev B is Rev A's routed database with the two change orders applied by scripts, ``flow/eco_co1.tcl``
and then ``flow/eco_co2.tcl`` (``make revb``). Each script copies the cells of a block that
synthesis builds alone (``eco/co2/`` holds the blocks of CO-2; the margin block of CO-1 is the
patched RTL's ``ffe_stored_margin``), connects its ports to the nets of existing registers, and
places each new cell at the centre of the cells it connects to. The start's cells are locked and
held from repair, so only new cells are legalized, sized and buffered. The start's nets are held
too, except those that a change rewired (scan chain splices included), since they met every limit
in Rev A and a repair over the whole design had buffered Rev A's nets between 80% and 100% of the
slew limit (run 015). The changes are placed and routed incrementally, fillers are put back, and
the router, wiring and legality checks run again.

Rev A keeps room for CO-1. The capturing registers of the stage that CO-1 fills keep free sites
on each side (``set_padding`` in ``flow/settings.tcl``), which keeps the cells around them under
the 60% that the stage needs. Without the padding, lane 0's registers were packed to 62.1% in a
first layout of run 016. With three sites on each side, ``make co1_stage`` read 43.8% to 57.7% in
the five lanes and at least 11.48 ns of setup slack at ss in that stage (run 016). Release 1.2
keeps six sites, for the spare cells beside the stage (section Spare cells), and release 2.0
eight, since the 10 ns netlist took lane 3 to 61.0% with six. Release 2.0's Rev A reads 43.5% to
59.7% and 8.039 to 8.253 ns at 10.0 ns against the 7.5 ns that the check asks (run 021). Since
release 2.1 the check reads OpenROAD's extraction, as sign-off does, and reads 8.014 to 8.262 ns
on the same layout (run 024).

* CO-1 puts one copy of the margin block (54 cells from release 2.0, 35 before) between each
  stored-energy register and its second register, in the four L0 lanes and in select_l12.
* CO-2 registers each pixel's clamp test beside the collapse's adders, and puts the clamp marks of
  the output queue in a second core block beside the queue's registers, about 600 um further
  east, where it reads their outputs (``eco/co2/eco_co2_output.sv``). From release 2.0 the test
  reads bits 20 to 18 of each pixel's registered sum (``g_clamp[q].sum_q``), which the script
  finds by name, and the marks read no ``out_ready``. Release 1.2 read the carry into bit 18
  inside the adder, which settled near 11.8 ns at ss and which a faster adder need not form as a
  net. Both blocks are synthesized against 10.0 ns (``constraints/eco_co2_core.sdc``). The request and its
  synchronizers sit in the core and the flag with its synchronizer in the ring node. The flag's
  read goes into bit 0 of the forwarded data ahead of its register. The script finds the net of
  ``ring_in_data[0]`` behind its port buffer, and takes a ``clkdlybuf`` delay buffer there as
  well, which the last trial layout of run 015 had in that place.
* Each new register, or synchronizer pair, takes an ungated leaf of its clock near it, the one
  whose clock pins see the least slew, one unit a leaf. A leaf counts as ungated only when buffers
  and inverters alone lead from it to the clock port; a leaf below the ring node's register gate
  once passed for ungated and clocked the acknowledge with the gate, which sign-off's equivalence
  check caught. The ring registers, the first stages of the synchronizers of clk, and every
  register whose wire would take its leaf to 0.2 ns of slew at ss are legalized beside their
  leaf's buffer and held there. Drawn toward the core, a ring synchronizer had lengthened its leaf
  to 160.55 ps of clock-pin slew at tt. In first layouts of run 016 the clamp request's
  synchronizer took a ``clkbuf_8`` leaf to 182 ps, and a register of the clamp queue took its leaf
  to 170 ps, against 150. Behind the enable gates the free leaves stand further apart than in
  release 1.0. A delay cell would go in front of any new register pin under 0.15 ns of hold at ff;
  with these leaves none is needed.
* The 24 new registers join the scan chains: the ring node's four the last chain's ring piece,
  which gives three registers of ``clk`` to other chains, and the core's twenty the shortest
  chains, ahead of their nearest member. The chains then hold 2,168 to 2,170 flops.

================================  ============  ============
Figure (flow's own timing)        CO-1          CO-2
================================  ============  ============
cells added, of which repair      186, 11       228, 162
start cells moved                 0             0
setup WNS at ss after the change  +0.151 ns     +0.151 ns
hold WNS at ff after the change   +0.103 ns     +0.103 ns
margin stage slack at ss          +2.626 ns
router violations, wiring faults  0, 0          0, 0
================================  ============  ============

CO-2's repair buffers mostly drive the scan enable and scan data pins of the new registers and of
the spliced chains, and the inputs of the new blocks. These figures are the layout script's own,
in run 016 (release 1.0: 203 and 212 cells). The sign-off figures of Rev B are in ``runs/``.

In release 1.2 both changes do what they did, on the layout with the spare cells. Two mends to
the scripts came with the spares. CO-1 accepts a delay or clock buffer, besides a plain buffer,
between a launching register and its stage register. CO-2 splices no new register into a chain
ahead of a spare flop, since the spare flops are held. On the layout of run 018, CO-1 added 183
cells and CO-2 240, none of the start moved, the margin stage read +2.817 ns at ss in the flow's
timing, and the chains held 2,173 to 2,175 flops. Sign-off's frozen check counted 424 cells added
and none removed, moved or resized (run 018).

Release 2.0 builds CO-1's block as a prefix adder against 5 ns of the 10 ns stage (Mitre-FFE
specification, section Change orders), 54 cells a lane. Synthesized alone, its cells are sized
for short wires, but in place its nets run tens of um. In a first trial on release 1.2's Rev A at
10 ns, repair found 93 slew violations against the limit less its margin, added 79 buffers and
took the change to 364 cells. The script now gives each new cell that drives a net over 0.4 ns
the next drive of its kind before repair, which adds no cell. On the same layout 109 cells grew,
repair added 3 buffers, the change came to 273 cells and the margin stage read +3.063 ns at ss in
the flow's timing, where the ripple adder reads about -0.5 ns at 10 ns. On the trial layout of
section Change orders at 10 ns, CO-1 added 273 cells (270 and 3 by repair), moved none and read
+2.429 ns.

Rev C
-----

Rev C is Rev B with change order CO-3, which raises the margin of CO-1 to a quarter and sets
``IDENT`` to 0xF3 (Mitre-FFE specification, section Change orders). It is built on Rev B's routed
database in metal alone: no cell is added, removed, moved, resized or turned, and the new logic is
made of spare cells (section Spare cells). This is the way a later change is made too, and the
steps below are those of ``make revc``.

#. The RTL and bench changes are patches in ``eco/co3``, which make applies to copies after Rev
   B's patches. Logic that the RTL has no module for, such as the identity bit here
   (``eco/co3/eco_co3_ident.sv``), is written as a small module of its own.
#. The whole changed RTL is synthesized (``build/revc/synth``). Sign-off's equivalence and RTL
   checks read this netlist.
#. ``make co3_diff`` compares Rev C's RTL with Rev B's netlist and lists the registers whose next
   state differs. For CO-3 these are 71 registers: ``read_hold[27:14]`` of the four L0 lanes,
   ``stored_near_q[27:14]`` of ``select_l12`` and ``ring_out_data[1]``. The list must equal
   ``eco/co3/changed_registers.txt``, and ``make co3_diff_bad``, which compares Rev B's own RTL,
   must fail.
#. Each patch is synthesized alone onto the logic types of the spare modules (``SPARE_CELLS`` in
   the Makefile), so that each of its cells can be a spare. In release 2.0 the margin block, from
   Rev C's RTL and against the same 5 ns of the stage as CO-1's, takes 79 cells (26 ``o21ai_2``,
   22 ``nand2_2``, 11 ``nor2_2``, 11 ``inv_2``, 5 ``a21oi_2``, 3 ``xor2_2`` and 1 ``xnor2_2``),
   and the identity bit 8 (3 ``nor2_2``, 2 ``nand2_2``, 2 ``inv_2`` and 1 ``o21ai_2``). In
   release 1.2 the margin block took 40 cells with 7 ``fa_1`` in ripple.
#. ``flow/eco_co3.tcl`` makes the change on Rev B's database. It records the cell, place and
   orientation of every instance, and checks that the registers it will re-drive are exactly
   those of the comparison.
#. For each lane it follows the code inputs of CO-1's margin block back through the buffers that
   repair put ahead of them to their register, and takes over the nets that the old block's outputs
   drove. The old outputs are left open, and the old cells stay in place without loads. The patch
   is then wired into the nearest free spares, the scarcest types first, each cell
   taking the free spare nearest the cells already taken, so that the patch grows as one cluster
   from the spare nearest the old block.
#. The identity bit is set at the gate that forms ``ring_out_data[1]``'s next state, an
   AND-OR-invert whose first term reads ``ring_in_valid`` and whose second term is low while valid
   is high: an ``a31oi_1`` whose second term is a ``nor2_1`` of valid in release 3.2, an
   ``a32oi_1`` with an inverter of valid before. An ``IDENT`` read comes with valid high, which
   holds the second term low, so the patch forms ``ring_in_valid`` held low on an ``IDENT`` read
   (``eco/co3/eco_co3_ident.sv``) and the gate reads it in place of valid. The gate keeps its short
   wire to the register, and the patch's output, a spare ``inv_2``, drives the wire from the ring
   node's spare modules. The script stops unless the gate has one of these forms, and sign-off's
   equivalence checks prove the result. Release 2.0 put the patch between the gate and the
   register, so the ``a32oi_1`` drove 67 um of wire to the spares and read 0.534 ns of slew at ss
   (run 023).
#. Only the changed nets are routed. The router is asked to keep them on met1 to met3, and
   antenna violations are cured by layer changes, which add no cell.
#. Each rewired net that misses the slew limit gets the nearest free spare buffer within 80 um of
   its driver. Where a spare drives the net, the buffer takes the loads. Where another cell does,
   the buffer takes only the patch's spares, and where no buffer is free near that cell, one within
   80 um of the patch's spares on the net. The nets are routed again, five rounds at most. Each
   round reads the slews on a whole extraction and holds them to 0.46 ns, since sign-off read a
   patch output at 0.508 ns that a whole extraction here put at 0.48 ns, and the router's own
   timing of the edits under 0.47 ns (run 018). A net is buffered once, since a second buffer
   would stand as far from its driver as the first. Where a register's net still misses the limit
   on its own loads and the wire to the buffer, the buffer takes every load of the net in the next
   round, so that the register drives the buffer alone (four ring node registers read by the
   identity patch in release 3.2, run 030). The script stops if a pin is still over the
   specification's 0.5 ns at the end.
#. A net that still breaks an antenna ratio gets the nearest free spare diode.
#. The script then proves that every cell stands as it stood, with the same master and
   orientation, and that there is no other, and writes the DEF, the netlist and the spare report.
#. ``make revc`` writes the GDS, and ``make masks`` compares Rev B's GDS with Rev C's layer by
   layer (``flow/mask_diff.py``). It fails if a placement of a library cell differs.
#. Sign-off runs with ``signoff/mitre_ffe_revc.toml``. Its ``frozen`` table compares the layout
   with Rev B's final DEF and keeps the ports, placement, base layers, clock tree, pins, pin order
   and outline, and the met5 and via4 layers.

The layout of run 018 (``make revc`` at commit aa57f9b) uses 261 spares:

==================  ==============  ==============  ==============  ==============
Cell                In the layout   Margin blocks   Identity bit    Buffers
==================  ==============  ==============  ==============  ==============
``fa_1``            82              35
``nand2_1``         120             40              3
``nor2_1``          120             30              3
``mux2_1``          80              30
``inv_2``           101             25              1
``xor2_1``          61              15
``o21ai_1``         40              10              1
``a21oi_1``         40              10
``xnor2_1``         40              5
``buf_2``           82                                              30
``buf_4``           61                                              23
other types         297
total               1,084           200             8               53
==================  ==============  ==============  ==============  ==============

Each lane's patch takes 49 to 54 spares, its 40 cells and 9 to 14 buffers, within a box of at
most 50 by 16 um. 38 of the buffers drive the nets from a patch to the stage's registers, and the
other 15 drive nets inside a patch. No diode was needed. Beside each CO-1 stage Rev C leaves two
full adders, one NAND gate and no multiplexer, so a further change of the margin would draw on the
band modules and the grid.

==========================================  =============================================
Figure                                      Rev C
==========================================  =============================================
spares used, of which buffers               261, 53
nets rewired by the script                  391
nets rerouted (sign-off)                    404
cells added, removed, moved, resized        0, 0, 0, 0 (sign-off)
margin stage slack at ss                    +1.414 ns (flow's timing; Rev B +2.817 ns)
setup at ss, hold at ff (sign-off)          +0.185 ns, +0.101 ns
==========================================  =============================================

The flow's figures are from ``build/revc/co3/summary.rpt`` and read about 0.2 ns pessimistic
(section Worst paths). The script's own last report lists no slew over 0.46 ns.

The base layers are those of Rev B, and nine masks change, li1 to met4 (``make masks``, run 018):

=======  ================
Mask     XOR area (um2)
=======  ================
li1      21.480
mcon     21.480
met1     962.901
via      36.502
met2     2,541.454
via2     36.600
met3     2,677.272
via3     1.280
met4     85.643
=======  ================

Every other layer of the GDS is the same, the front-end masks (nwell, diff, tap, poly, licon1,
nsdm, psdm), via4 and met5 among them, and so are the 484,131 placements of library cells. li1
and mcon change with equal areas because the router reaches each cell pin through an
``L1M1_PR`` via, whose li1 and mcon squares are the same size, and every rewired pin gets a new
one. A Rev C stepping from Rev B's wafers therefore takes nine new masks, in the order of the
stack: li1, mcon, met1, via, met2, via2, met3, via3 and met4.

We compared the final DEFs of Rev B and Rev C net by net (run 018). 404 nets differ in wiring.
391 are the rewired nets, and the router rerouted 13 more whose pins did not change, among them
three clock nets (``cts_l3_net_57``, ``cts_leaf_net_114`` and ``cts_leaf_net_117``). No clock or
scan pin changed its net. met4 differs on 13 nets, 293 um of met4 wire in Rev B against 107 um in
Rev C, and via3 on the same 13. Five are rewired nets whose met4 was taken away, since no rewired
net uses met4 in Rev C, and eight are rerouted nets. Keeping met4 and via3 as they are would save
two masks. It would need every net but the changed ones held as fixed wiring, for instance written
as special nets in a scratch session from the DEF, the changed nets routed on met1 to met3 alone,
and their wiring spliced back into the database. We have not tried it in this release.

Change orders at 10 ns
----------------------

Release 2.0's change orders were tried at 10 ns on a Rev A layout of their own. It is the RTL of
commit 2023c6c synthesized against 10.0 ns and laid out with release 2.0's spare mix, CO-1 on its
routed database and CO-3 on CO-1's (``make gds``, the CO-1 stage of ``make revb`` and the CO-3 stage
of ``make revc``, each in build folders of their own). CO-2 was left out, since release 1.2's CO-2
script found the carries of only three of the four pixels in a netlist synthesized at 10 ns. Rev C's
start is therefore CO-1's database where it would be Rev B's, and its masks are compared with that
layout. The flow's timing below reads about 0.2 ns pessimistic.

CO-3 took the spares below. Each lane's patch took its 79 gates from the three modules beside its
stage, and 90 buffers took the slew misses, 35 of them on the nets from a patch to the registers.

==================  ==============  ==============  ==============  ==============
Cell                In the layout   Margin blocks   Identity bit    Buffers
==================  ==============  ==============  ==============  ==============
``o21ai_2``         173             130             1
``nand2_2``         158             110             3
``nor2_2``          82              55              3
``inv_2``           97              55              1
``a21oi_2``         38              25
``xor2_2``          19              15
``xnor2_2``         19              5
``buf_4``           160                                             81
``buf_2``           42                                              9
other types         295
total               1,083           395             8               90
==================  ==============  ==============  ==============  ==============

==========================================  =============================================
Figure (10 ns trial)                        CO-3
==========================================  =============================================
spares used, of which buffers               493, 90
nets rewired by the script                  589
cells added, removed, moved, resized        0, 0, 0, 0 (sign-off's frozen check passed)
margin stage slack at ss, flow's timing     +1.383 ns (CO-1 alone +2.429 ns)
margin stage slack at ss, sign-off's        +1.462 to +1.856 ns in the five stages
parasitics
setup at ss, sign-off                       -0.958 ns at ``out_ready``, 128 endpoints
hold at ff, sign-off                        +0.096 ns
electrical, clocks, sdc (sign-off)          passed
==========================================  =============================================

The sign-off figures come from ``signoff run signoff/mitre_ffe_100_revc.toml --only
frozen,timing`` on the trial's layouts. Its worst setup paths are the port paths of Rev A's RTL of
that commit, which later RTL changes address, and no margin stage is among them. The stage slacks
with sign-off's parasitics were read in an OpenROAD session from that run's database and SPEF with
the project's constraints. The script left five pins at 0.46 ns on ``square_q[1][19]`` of lane 2,
a net that the router rerouted but the change did not rewire, and sign-off read no slew over its
limit.

Nine masks change, li1 to met4, and every placement of a library cell stays (``flow/mask_diff.py``
on the trial's GDS files):

=======  ================
Mask     XOR area (um2)
=======  ================
li1      44.302
mcon     44.302
met1     1,672.045
via      62.847
met2     3,034.776
via2     55.120
met3     3,640.592
via3     2.800
met4     111.771
=======  ================

CO-1 took 4.6 to 5.4 ns of the five stages' slack and CO-3 6.0 to 7.0 ns (section Spare cells).
CO-3's worst path runs through 19 gates of the patch and 6 of the buffers that the slew rounds
added. Beside each stage CO-3 leaves 8 of the 87 datapath gates of its modules and the unused
buffers, so a further change of the margin would draw on the band modules as well.

Hand-off views
--------------

``make views`` writes the hand-off views of Rev A from its routed database, and ``make views_revb``
and ``make views_revc`` those of Rev B and Rev C from the last change's: the GDS, an abstract LEF,
the netlist, the SDC of each mode, and for each corner a SPEF and a Liberty timing model. Each
corner is written in a session of its own, since with several corners loaded the fast model would
take slow clock-to-output delays, and the models are written from the SDC without its driving
cells, which the model would otherwise count into every arc. From release 2.1 the SPEF, and the
models written from it, carry OpenROAD's extraction, as sign-off does, where they carried the
router's own. The figures of this section were measured at 10.0 ns on release 2.1's layouts, which
run 024 rebuilt byte for byte, except those on the arcs and their derates, which come from release
1.0's layouts (runs 011 and 012).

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

``make views_check`` (``views_check_revb``, ``views_check_revc``) reads each corner's model into a
one-instance top and compares the setup and hold slack of every port with the routed block's own,
timed flat with its SPEF, its derates and propagated clocks. The top gives the ports their budgets
from an ideal clock delayed by the block's mean arrival. The block's constraints take that arrival
from a reference register, so it is derated like any clock path, late where the budget launches
data (input setup, output hold) and early where it captures (input hold, output setup). The top
uses both values, for Rev A 2.216 and 2.005 ns at ss, 1.247 and 1.128 ns at tt, and 0.849 and
0.768 ns at ff (release 1.1: 2.196 and 1.986 ns at ss, on the router's extraction).

The optimism of a check is the model's slack less the block's, for setup and hold alike. The check
fails where:

* a check is more than 0.010 ns optimistic,
* a check is more than 0.25 ns pessimistic, as a view of another corner or of an older layout is,
* the model's slack is negative,
* a port is timed on one side only, or the flat table lacks an arrival or has a line it can't read.

Each corner's log gives the largest optimism and pessimism and the check that gave each. ``make
views_check_bad`` reads the slow model as the fast one and fails, and a model written without the
derates failed with 0.316 ns of optimism at ``in_valid`` setup at ss.

=============  =====================================  =====================================
Corner         Largest optimism                       Largest pessimism
=============  =====================================  =====================================
Rev A, ss      0.000 ns, none optimistic              0.003 ns, ``out_data[12]`` hold
Rev A, tt      0.000 ns, none optimistic              0.002 ns, ``out_valid`` hold
Rev A, ff      0.000 ns, none optimistic              0.001 ns, ``out_data[14]`` setup
Rev B, ss      0.000 ns, none optimistic              0.108 ns, ``out_valid`` setup
Rev B, tt      0.000 ns, none optimistic              0.062 ns, ``out_valid`` hold
Rev B, ff      0.000 ns, none optimistic              0.003 ns, ``in_ready`` hold
Rev C, ss      0.000 ns, none optimistic              0.004 ns, ``out_valid`` setup
Rev C, tt      0.000 ns, none optimistic              0.050 ns, ``in_ready`` setup
Rev C, ff      0.000 ns, none optimistic              0.035 ns, ``in_ready`` setup
=============  =====================================  =====================================

The figures come from ``make views_check``, ``views_check_revb`` and ``views_check_revc`` with
``CLK_PERIOD=10.0``, over 242 port checks at each corner, and every port met its budget. Run
024's own checks read the same, and there the bad cases failed with 323, 323 and 324 faults. No
check read optimistic. With the router's extraction in the views (release 2.0) the largest
pessimism was 0.105 ns and three checks read 1 ps optimistic. In
release 1.0 the largest pessimism, 0.140 ns at ss on ``in_ready`` hold, was clock reconvergence
credit: the reference register of the budgets shares the first stages of the tree with the
register that drives the port, and the flat hold check takes back the derate on the common
stages. The neighbour of a top shares no stage inside the block, so the model's figure is the one
a top sees. Which register is the reference depends on the layout, so the figure moves between
corners and revisions. We did not trace the cause of Rev B's 0.108 ns at ``out_valid`` setup at
ss.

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

Mitre-FFE-S
-----------

Mitre-FFE-S is a compact derivative for the SoC's next product: Rev C's function (the released
RTL with the patches of ``eco/co1``, ``eco/co2`` and ``eco/co3``) laid out anew at 10.0 ns on a
slot of three quarters of the released die. It is synthesized and laid out from the start, by the
flow's stages under the make variable ``VARIANT=s``, which reads ``flow/settings_s.tcl`` after the
released settings (``make s``, in ``build/s``). Synthesis aims at 9.0 ns, as for the released
10 ns layouts (design review, row 51), and gives the same netlist as Rev C's, byte for byte
(49,670 cells). The bench is Rev C's, unchanged. The released layouts are not touched: with the
variant unset, Rev A, Rev B and Rev C rebuild with final DEFs byte-identical to release 2.2's, and
with release 3.1's flow to release 3.0's.

.. image:: s/layout.png
   :alt: Routed layout of Mitre-FFE-S

The picture is the routed layout of run 026 without its supply wiring, drawn by
``flow/picture.tcl`` from the final DEF at 4 um a pixel (``make s_pictures``).

Outline
~~~~~~~

The slot is a die within 2,620 x 1,640 um and of at most 4,290,000 um2, with a 1.6:1 core on the
site and row grid. With the released margins (22 sites west and east, four rows south and north)
the height binds first:

* core height at most 1,640 - 2 x 10.88 = 1,618.24 um, or 594 rows of 2.72 um, 1,615.68 um;
* core width 1.6 x 1,615.68 = 2,585.09 um, rounded to the nearest site count, 5,620 sites or
  2,585.20 um (1.60007:1);
* die 2,605.44 x 1,637.44 um, 4,266,252 um2, 75% of the released 5,720,100 um2.

Synthesis gives 686,247 um2 of cells, the SRAMs take 1,807,178 um2 and the floorplan reckons
63,665 um2 of taps, so the planned utilization is 61.2% (45.5% on the released outline). The
placed layout reaches 62.2%, and the routed one 64.5%.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The released rows do not fit as they stand. The north row holds 2 x 683.1 + 2 x 479.78 =
2,325.76 um of macro; with three 60.26 um channels and the released 60 um keep-out at each end it
needs 2,626 um, against a core of 2,585.20 um. The plan's first candidate turns the two input
buffers into a column at the west edge, but a turned 32x512 cannot join the grid (design review,
row 49). No macro is turned here. The released rows stay, in the order of the data flow, and only
the keep-outs at the west and east core edges change: they are sized like every channel, from the
nets they carry at half the track capacity of the layers along them, instead of the 60 um minimum
that holds between two macros.

* Vertical channels have met2 and met4, 3.26 tracks/um, so 1.63 nets/um at half capacity.
* A keep-out at a west or east edge carries the pins of the macro's side edge and half the pins of
  its outer edge, which go round that side: for ``u_in_buf1`` 10 + 72 / 2 = 46 nets, 28.2 um,
  28.52 um on the site grid. Every end macro gets 28.52 um or more, and none less than the 20 um
  at which the rows beside it keep their taps.
* Between two macros the count is that of the released rows (up to 88 nets, 54 um), so every
  channel keeps the 60 um minimum, 60.26 um on the site grid.

The north row then needs 2,325.76 + 3 x 60.26 + 2 x 28.52 = 2,563.6 um and has 21.6 um to spare.
The south row holds the pin gap: 40 south pins at four met2 tracks each and half as much again,
110.4 um, with a 60.26 um channel on each side, 230.92 um between ``u_gauss_buf`` and
``u_fused_l0_2``. Packed from the west, the gap's middle falls at x = 1,377.24 um, 74.5 um east of
the core's middle, and the clock pin stands there, at x = 1,377.47 um on its track (at the core's
middle in the released layouts).
The outer channels to the south and north edges keep the released 60 um and the 6.9 um grid of the
top edges, 61.6 to 66.4 um.

=============  ======  ==========  ==========  =====================================
Macro          Orient  x, um       y, um       Neighbour to the east
=============  ======  ==========  ==========  =====================================
u_in_buf1      R0      38.64       74.16       60.26 um channel
u_gauss_buf    R0      782.00      72.50       230.92 um pin gap
u_fused_l0_2   MY      1,492.70    72.50       60.26 um channel
u_fused_l0_3   MY      2,032.74    72.50       82.80 um to the core edge
u_in_buf0      R180    38.64       1,143.66    60.26 um channel
u_fused_l12    R180    782.00      1,143.66    60.26 um channel
u_fused_l0_0   MX      1,525.36    1,162.70    60.26 um channel
u_fused_l0_1   MX      2,065.40    1,162.70    50.14 um to the core edge
=============  ======  ==========  ==========  =====================================

The band between the rows runs from y = 490.70 to 1,143.66 um, 652.96 um high and 2,585.20 um
wide, 1.69 mm2, against 915 x 2,997 um in the released layouts. Rev C's cells with their taps,
clock tree and repair, about 850,000 um2, fill about half of it. The plan's column candidate would
have left a band of about 680 x 2,063 um, filled to about 60%.

Pins, clock reach and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin rules are the released ones: ``in_*`` on the west edge and ``out_*`` on the east edge
within the band's height less a channel (y = 550.70 to 1,083.66 um), and ``rst_n``, ``ring_*``,
``scan_*`` and ``test_mode`` in the 110.4 um window centred on ``clk``. Every site of the band lies
within 2,511 um (Manhattan) of the clock pin, the farthest being the band's north-west corner, and
every macro clock pin within 2,454 um (``u_in_buf0``'s second port). The released outline needed
soft blockages to keep registers within the tree's reach of 2,600 um; here the same rule cuts only
into the macro rows, and no band site is lost to it.

Power grid and spares
~~~~~~~~~~~~~~~~~~~~~

The grid keeps its pitches: met1 rails, met4 straps every 150 um, met5 straps every 60 um whose ends
on the west and east edges are the supply pins, 26 for VPWR and 27 for VGND, against 31 each on the
released die. ``signoff/mitre_ffe_s.sources.toml`` feeds sign-off's drop analysis at those ends,
written by ``scripts/power_sources.py`` from the derivative's routed DEF (``make s_sources``;
``make s_sources_check`` fails if the committed file differs from the layout's). Rev C drops
1.03% on VPWR at 176 mW over 31 straps of 3,017 um. With 26 straps of 2,605 um the current per strap
rises by 19% and the strap shortens by 14%, so about 1.0 to 1.1% was expected. Sign-off measured
1.05% (18.9 mV) on VPWR and 1.09% (19.7 mV) on VGND at 177.1 mW (runs 026 and 027).

The base layers hold release 2.0's spare mix and placement rules: three datapath modules beside each
stage that CO-1 filled, two beside the ring node, four in the datapath band and control modules on
a grid. The grid's pitch shrinks with the band, from 360 x 300 um to 283 x 236 um (the square root
of 1.69 / 2.74 mm2), so that the grid keeps about its 19 modules: 43 modules and 1,119 spare cells
in all, 1.70% of the cells, against 1,083 and 1.69% in release 2.0 (design review, row 52). With the
released pitch the first trial had 31 modules and 975 cells, 1.48%. The spare report is
``doc/spares/s.rpt``.

Floorplan check
~~~~~~~~~~~~~~~

``make s_checks`` runs the placement check with the derivative's bars, each set in
``flow/settings_s.tcl`` with its reason (design review, row 50):

* the core is the slot's 2,585.20 x 1,615.68 um, 1.6:1 within 0.01;
* the die is within 2,620 x 1,640 um and 4,290,000 um2;
* the planned utilization lies between 58% and 64%, the share that the slot's statement gives for
  the released layouts' cells, taps and SRAMs; the released 45% belongs to the released outline;
* all cells but fill take at most 68% of the core;
* the standard cells fill the band to at most the placer's target density of 60%;
* the west and east keep-outs are at least 20 um, the channels and the south and north keep-outs
  60 um, and the clock pin stands at the middle of the south pin gap;
* pins, macro orientations, halos, the clock reach, routing layers and the scan chains as in the
  released check.

``make s_check_bad`` runs the same check on Rev C's routed layout, whose die is the released one,
and it fails on the die's width (3,017.14 um) and area.

Trials
~~~~~~

The runs below (run 026) were made in the working checkout: 1b and 1c are the flow of commits
f182fa9 and 074f2ca, 1a is f182fa9 with the released spare grid, 1b' and 1d were scratch changes
that were not committed, and 1e is the flow of the release. Each was judged at global route against 10.0 ns at ss, with scan flops,
clock gates, OCV and uncertainty in (``make s_trial``: ``flow/trial_report.tcl``,
``flow/trial_map.py`` and ``flow/trial_paths.py``). The congestion map colours each gcell by the
use of its busier edge, from the route's guides against the tracks that the global route's
capacity cuts leave; the router's own count of edges over that adjusted capacity is marked in
magenta. Overflow is the router's count of edges over their real capacity.

.. list-table::
   :header-rows: 1

   * - run
     - change from the run before
     - overflow; edges over the adjusted capacity
     - setup / hold at global route (ss / ff)
     - band density at placement / global route
     - channels
     - latest clock arrival at global route (ss)
     - routed
   * - 1a
     - two rows, no turned macro; spare grid 360 x 300 um (975 spares)
     - 0; 47 edges by 49 tracks, all with free tracks
     - +0.192 / +0.099 ns
     - 45.1 / 50.4%
     - 1.9 to 6.0%
     - 2.94 ns
     - 0 markers; skew 0.686 ns at 2.927 ns insertion; sign-off: every check but ``record``
       passed, setup +0.289 ns
   * - 1b
     - spare grid 283 x 236 um (1,119 spares)
     - 0; not kept
     - +0.232 / +0.101 ns
     - 45.2 / 50.6%
     - not kept
     - not kept
     - 0 markers; skew 0.686 ns; setup +0.323 ns
   * - 1b'
     - the balance step also shrinks leaves of up to four sinks, to ``clkbuf_2``
     - 0
     - +0.027 / +0.095 ns
     - 45.2 / 50.6%
     - not kept
     - not kept
     - skew 0.745 ns, over the limit: dropped
   * - 1c
     - from 1b, spare flops join the nearest leaf of the design's registers
     - 0; 76 edges by 82 tracks
     - +0.151 / +0.094 ns
     - 45.2 / 50.6%
     - 2.0 to 5.9%
     - 2.93 ns
     - skew 0.591 ns at 2.863 ns; setup +0.115 ns; sign-off failed ``clocks``: 46 clock pins
       over 150 ps of slew at tt, up to 169.93 ps: dropped
   * - 1d
     - from 1b, each spare flop on a ``clkdlybuf4s25_1`` leaf of its own
     - 0; 75 edges by 81 tracks
     - +0.193 / +0.099 ns
     - 45.2 / 50.6%
     - 2.0 to 5.9%
     - 3.08 ns
     - skew 0.732 ns, the farthest spare flop now the latest sink: dropped
   * - 1e
     - each spare flop on a leaf of its own, slowed by the balance step with clock delay buffers
     - 0; 68 edges by 71 tracks
     - +0.208 / +0.095 ns
     - 45.2 / 50.6%
     - 2.0 to 5.9%
     - 3.00 ns
     - 0 markers; skew 0.682 ns at 2.922 ns; setup +0.314 ns; sign-off ``clocks`` passed: the
       released layout (run 027)

.. image:: s/trial1_placed.png
   :alt: Run 1a at placement

.. image:: s/trial1_congestion.png
   :alt: Congestion map of run 1a at global route

Run 1a at placement (``flow/picture.tcl`` on its placed DEF at 4 um a pixel) and its congestion
map at global route (``flow/trial_map.py``). The map of run 1e, ``doc/s/congestion.png``, which
``make s_pictures`` writes with the layout picture, differs only in detail: no gcell edge over 100%
of the adjusted tracks, 574 gcells over 80%, against 527 in run 1a.

What the trials showed:

* **No overflow.** The router left no gcell edge over its real capacity in any run. The hot spots
  of the map lie inside the band, over the pyramid's G3 bank and the L0 lanes' register files,
  where the logic itself is dense; the channels hold 2 to 6% of cells and their mouths stay under
  the adjusted capacity. The released layout had 13 edges over the adjusted capacity at the same
  stage.
* **Timing at global route was met in every run**, by +0.15 to +0.23 ns at ss (1b' aside),
  against +0.32 ns for Rev A on the released outline. No second arrangement was needed, and the
  plan's turned column was not tried.
* **The spare grid** needed the smaller pitch to keep release 2.0's share of spares (1b).
* **Skew** was the thinnest margin. In 1a and 1b the earliest ``clk`` sinks at ss were two spare
  flops, each alone on a ``clkbuf_8`` leaf, since no other free register stood within a leaf's
  120 um (2.242 and 2.347 ns, against 2.365 ns for the earliest register of the design and 2.927
  ns for the latest): 0.686 ns against 0.7 ns. Shrinking every small leaf (1b') made the lone
  leaves no slower, since a leaf with one load is fast at any size, and sped their neighbours by
  their smaller input load. Hanging the spare flops on the nearest leaf (1c) gave 0.591 ns, but
  their long wires broke sign-off's clock pin slew at tt. A fixed delay buffer on each (1d) made
  the farthest spare flop the latest sink. In 1e each spare flop keeps a leaf of its own, and the
  tree's balance step, which already slows the inverters of early branches as long as their
  latest register stays 50 ps ahead of the tree's latest, takes these leaves too, through
  ``clkdlybuf4s15_1``, ``clkdlybuf4s18_1`` and ``clkdlybuf4s25_1``. The spare flops then sit
  inside the registers' spread, and the skew is the design's own, 0.682 ns, between an L0 bank's
  read address register (2.240 ns) and the prefetch queue behind a clock gate copy (2.922 ns).
  Runs 1b to 1e show that this spread moves by up to 0.1 ns with any change of the netlist or
  placement; none of these runs found a rule that narrows it in every run. Release 3.1's leaf delays
  do (section Clock tree of release 3.1).

What limited the outline: the slot's height binds the core (594 rows), and with it the band; the
row widths left 21.6 um in the north row once the edge keep-outs were sized from their nets.
What limits timing is in section Mitre-FFE-S results below.

Results
~~~~~~~

Release 3.0's layout is that of run 1e, signed off with ``--record`` (SIGNOFF PASS, run 026) and
under ``--release`` on the same layout, rebuilt byte for byte (run 027). Release 3.1 changes its
clock tree and the repair on the global routes (section Clock tree of release 3.1); its layout
was signed off with ``--record`` in the working checkout (SIGNOFF PASS, run 028) and under
``--release`` on the same layout rebuilt in a fresh clone (run 029). Beside Rev C at 100 MHz (run
025):

=================================  ====================  ====================  ====================
figure                             Mitre-FFE-S, 3.1      Mitre-FFE-S, 3.0      Rev C, 100 MHz
=================================  ====================  ====================  ====================
die, um2                           4,266,252             4,266,252             5,720,015
core utilization, routed           64.8%                 64.5%                 48.3%
band density (routed)              51.4%                 50.7%                 31.7%
wire length, um                    2,970,935             2,968,011             3,036,695
wire capacitance at ss, pF         518.8                 518.1                 511.4
cells placed / at synthesis        68,076 / 49,662       66,107 / 49,662       64,528 / 49,662
cell area, um2                     862,380               850,573               844,972
power on the workload, mW          183.73                177.14                175.96
clock power, mW                    48.46                 41.86                 40.37
setup at ss, func / shift, ns      +0.527 / +2.999       +0.316 / +3.211       +0.463 / +4.117
hold at ff, both modes, ns         +0.097                +0.106                +0.090
clock insertion at ss, ns          2.919                 2.922                 2.903
clock skew at ss, ns (sign-off)    0.417 (0.608)         0.682 (0.650)         0.652 (0.622)
clock pin slew at tt, ps           135.6                 136.2                 129.4
static drop VPWR / VGND            1.14 / 1.19%          1.05 / 1.09%          1.03 / 1.00%
=================================  ====================  ====================  ====================

Release 3.2 lays the derivative out anew from the mended RTL, with release 3.1's flow, settings
and clock tree rules (run 030), and release 3.2's run rebuilt it byte for byte and signed it off (run 031). Beside Rev C at
100 MHz on the mended RTL (its release run, run 032):

=================================  ====================  ====================
figure                             Mitre-FFE-S, 3.2      Rev C, 100 MHz, 3.2
=================================  ====================  ====================
die, um2                           4,266,252             5,720,015
wire length, um                    2,950,289             3,057,480
wire capacitance at ss, pF         513.2                 515.4
cells placed / at synthesis        66,255 / 49,273       64,872 / 49,273
cell area, um2                     869,817               848,975
power on the workload, mW          179.52                176.43
clock power, mW                    43.33                 40.61
setup at ss, func / shift, ns      +0.464 / +3.384       +0.274 / +6.330
hold at ff, both modes, ns         +0.099                +0.091
clock insertion at ss, ns          2.899                 3.066
clock skew at ss, ns (sign-off)    0.435 (0.597)         0.682 (0.652)
clock pin slew at tt, ps           142.6                 139.5
static drop VPWR / VGND            1.12 / 1.18%          1.01 / 0.99%
=================================  ====================  ====================

Against release 3.1 the derivative lost 0.063 ns of setup and gained 0.002 ns of hold, draws 4.2 mW
less and takes 7,437 um2 more of cells; its clock pin slew at tt rose from 135.6 to 142.6 ps. The
figures, tables and paths below are release 3.1's unless marked.

Skew is the clock report's, with sign-off's own figure in brackets; the two are measured
differently, and sign-off's fell less (0.650 to 0.608 ns). The wires are only 2% shorter than on
the released die, though the outline is a quarter smaller: the band's logic is the same and packs
closer, and the longer detours around its dense spots (the map's hot spots) take back most of what
the shorter outline gives. In release 3.1 the tree holds 1,584 clock delay cells more than in
release 3.0, 854 ``clkbuf_1``, 471 ``clkdlybuf4s18_1``, 235 ``clkdlybuf4s15_1`` and 24
``clkdlybuf4s25_1``, on 10,392 um more clock wire (291,709 against 281,317 um, traced from the
final DEFs); they switch in every cycle, and the clock's power rises by 6.6 mW, which is all of the
rise. They and the setup repair on the global routes add 11,807 um2 of cells. The band density
figures are those of the derivative's floorplan check, which reads Rev C's band in its bad case
(``make s_check_bad``).

The five worst setup paths at ss, 10.0 ns, in release 3.1 (``make worst_paths`` in ``make
s_checks``, OpenROAD's extraction):

========  ==========================================  =====================================
Slack     Start                                       End
========  ==========================================  =====================================
+0.527    ``u_select_l12/u_control/set_q``            ``u_select_l12/u_expand``
                                                      ``g2_line_q[91]``
+0.529    ``u_pyramid/u_g2/main_value[3]``            ``u_pyramid/u_g3/row_odd[15]``
+0.533    ``u_select_l0`` lane 3 ``pixel[2][0]``      lane 3 ``coef[13]``
+0.536    ``u_select_l0`` lane 3 ``pixel[2][0]``      lane 3 ``coef[12]``
+0.541    ``u_collapse/l12_s0_column[0]``             ``u_collapse/l12_window[2][2][0]``
========  ==========================================  =====================================

These are 8.1 to 8.3 ns of cell delay in 17 to 24 levels, less 0.2 to 0.5 ns that the tree gives
the launching register over the capturing one. In release 3.0 the worst were the input port
(+0.314 ns), the residual's sums and the L0 lanes' partial products, 8.4 to 8.8 ns of cell delay;
the repair on the global routes took those above +0.5 ns. The worst hold paths at ff are
back-to-back registers of select_l12's vote and the L0 lanes, +0.097 ns. A shorter period would
need these paths split over two stages, which is an RTL change.

Clock tree of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's derivative had 0.682 ns of ``clk`` skew at ss by the clock report, against the
specification's 0.7 ns, and runs 1b to 1e had shown that this spread moved by up to 0.1 ns with
small changes of the netlist or placement. A metal-only change that hangs new loads on the leaves
could then take it over. Release 3.1 changes the derivative's tree alone, by a rule that bounds
the spread whatever the branches above the leaves hold (run 028).

**Cause.** The clock report of release 3.0's routed layout at ss, the same in both modes (run 027):

.. code-block:: text

   clk sinks 17529 macro_pins_ns 2.397 2.756
   clk insertion_ns 2.922 at u_select_l0/u_prefetch/queue[14][27]$_DFFE_PP_/CLK
   clk earliest_ns 2.240 at u_select_l0/bank_rd_addr[16]$_DFF_PP0_/CLK
   clk skew_ns 0.682

``flow/clock_branches.tcl`` (``make s_clock_branches``) breaks each sink's arrival into its branch
on the same layout, at ss with sign-off's extraction. The earliest register, an L0 bank's read
address, is alone on the leaf buffer ``cts_leaf_104``, 3.3 um away, in the branch of root 4 east of
the ``clk`` pin; the next two are alone on ``cts_leaf_103`` and on a copy of an L0 lane's clock
gate (2.241 and 2.245 ns). The latest are the prefetch queue's registers, eight behind the gate
copy ``enable_gate_218_copy3`` at the west end of the band, within 42.4 um of it, in the branch of
root 0. Arrival at each stage's output, in ns:

========================================  ======================  ===========================
Stage                                     earliest register       latest register
========================================  ======================  ===========================
root ``clkbuf_16`` at the ``clk`` pin     0.641                   0.716
repeater ``clkbuf_16``                    0.993                   1.208
top inverter (level 5)                    1.297 (x 1,674 um)      1.612 (x 419 um)
level 4                                   1.541                   1.979
level 3                                   1.802                   2.290
level 2                                   2.014 (``clkinv_8``)    2.483 (``clkinv_16``)
leaf and its wire                         2.240 (``clkbuf_8``,    2.922 (``sdlclkp_4``,
                                          1 register, 0.226)      8 registers, 0.439)
========================================  ======================  ===========================

Of the 0.682 ns, 0.315 ns lies between the two top inverters, 0.154 ns in levels 4 to 2 and 0.213
ns in the leaves. The balance step could not take it back, for four reasons:

* It slows inverters of levels 4 to 2 only. The roots, their repeaters and the eight top
  inverters are never slowed, so root 4's branch, nearer the pin, keeps its 0.315 ns lead.
* Every inverter carries early and late leaves, and slows them alike until its latest leaf meets
  the limit. A leaf's own delay follows its load: a ``clkbuf_8`` with one register takes
  0.23 ns on average (0.21 to 0.29 ns) and with 14 registers 0.34 ns (0.32 to 0.39 ns), a gate
  copy with one register 0.30 ns (0.29 to 0.36 ns) and with ten 0.41 ns (0.40 to 0.49 ns). Level 3's
  ``cts_l3_68`` holds the two earliest registers' leaves beside gate copies and a macro leaf, 24
  leaves from 2.240 to 2.655 ns.
* It decides each level once, from the top. On the tree stage's database, with the placement
  estimate that it reads, ``cts_l4_18`` as ``clkinv_8`` would have left its latest sink at
  2.749 ns and ``cts_l5_4`` at 2.843 ns, both under its limit of 2.880 ns. ``cts_l4_18`` had been
  kept at ``clkinv_16`` when its level was decided, before the smaller inverters below it lightened
  its load.
* The routed arrivals of the leaves differ from that estimate by -0.143 to +0.138 ns, and by
  -0.073 (root 5) to +0.089 ns (root 2) on average over a root's branch.

Not the cause: the macro clock pins (2.397 to 2.756 ns) and the spare leaves (2.498 to 2.876 ns)
lie inside the registers' spread, and the gate copies stand at their registers' centroid.

**Rule: leaf delays.** ``flow/leaf_delays.tcl``, with the window and margin of
``flow/settings_s.tcl``. A leaf is a cell of ``clk``'s tree that drives registers or macro clock
pins itself: a leaf buffer, a clock gate or its copy, a spare leaf or a macro leaf. Each leaf whose
earliest sink arrives more than the window, 0.40 ns, before the tree's latest sink gets a clock
delay cell ahead of its input, the slowest of ``clkbuf_1``, ``clkdlybuf4s15_1``,
``clkdlybuf4s18_1``, ``clkdlybuf4s25_1`` and ``clkdlybuf4s50_1`` that keeps the leaf's latest sink
the margin, 0.12 ns, ahead of the tree's latest. A leaf's sinks lie within its span (at most 10
registers within 60 um behind a gate copy, 24 within 120 um on a leaf buffer), so what the rule
leaves of the spread is the window and the steps between the delay cells, whatever the branches
above hold. The tree stage places the delays on the placement estimate, so that its repair sees
them; the global-route stage takes them out and places them again on the routes' estimate, whose
error against the routed arrivals was -0.161 to +0.006 ns in run 028 (standard deviation 0.024 ns),
against -0.140 to +0.149 ns (0.052 ns) for the placement estimate. The bound is then the window and
that error, 0.56 ns at most, under the goal of 0.60 ns. The margin keeps a delayed leaf from
becoming the latest sink once routed: with 0.05 ns one did (3.004 ns, run 028, run b). One
approximation stands in the second placement: the nets that it changes keep the routes of the
first global route until the stage routes again, and the router warns so (in release 3.1's build,
250 nets whose pins left their routes and 894 new nets without a route, which the timer gives no
wire). Each delay cell stands at its leaf, so these wires are a few um long; the routed result
above is the measure.

The delays move the launching registers of some of the worst paths later. With the released
repair, setup at ss came out at +0.21 to +0.28 ns (run 028, runs t1 to t4), against +0.316 ns in
release 3.0 and the goal of +0.25 ns. Setup repair on the global routes therefore works on every
path under 0.35 ns in the derivative (0.05 ns in the released layouts), which gave +0.50 ns and
more. Bounding each delay by the setup slack of the paths that its registers start did not bring
setup back, and was dropped.

What was tried and dropped (run 028): making the inverters of every level, the leaf buffers and the
gate copies smaller (run A) made the earliest sink earlier, since a leaf with one load is as fast
on a small cell, and the smaller inputs sped the inverters above; keeping the clock nets on met3 and
met4 changed nothing, since the long root nets already ran there; a window of 0.35 ns gave more
delayed leaves late once routed and 0.600 ns of skew.

**Trial layouts.** Two layouts that are not released, each the derivative with one deliberate
change, built and measured by ``make s_trials`` (also part of ``make release``), whose clock
report fails above 0.63 ns of skew:

* ``make s_trial_revb``: Rev B's function on the derivative's outline, another netlist (in
  ``build/s_revb``);
* ``make s_trial_shift``: the derivative with its spare grid moved by half a pitch in both
  directions (``flow/settings_s_shift.tcl``), another placement of the spares and of the cells
  around them (in ``build/s_shift``).

**Results.** The clock report on the routed layouts of release 3.0 (run 027) and release 3.1 (run
029), ``clk`` with its 16 macro clock pins; both modes read the same at every corner:

==============  ====================  ====================  ====================  ====================
Corner          insertion, 3.0        skew, 3.0             insertion, 3.1        skew, 3.1
==============  ====================  ====================  ====================  ====================
ss_100C_1v60    2.922 ns              0.682 ns              2.919 ns              0.417 ns
tt_025C_1v80    1.646 ns              0.392 ns              1.643 ns              0.237 ns
ff_n40C_1v95    1.122 ns              0.268 ns              1.119 ns              0.165 ns
==============  ====================  ====================  ====================  ====================

At ss the earliest sink is now an L0 lane's write data register behind a gate copy of eight in
root 6's branch (2.501 ns; 2.240 ns before), and the latest is still the prefetch queue (2.919 ns).
The macro clock pins lie at 2.538 to 2.850 ns. The clock report holds the derivative to 0.60 ns of
skew and 3.0 ns of insertion (``make s_clock_report``). Sign-off's ``clocks`` passed at every
corner in both modes, with 135.6 ps of clock pin slew at tt. Global routing left no overflow, and
74 gcell edges over the adjusted capacity, all with free tracks (68 in release 3.0).

The two trial layouts, at ss, with the same rule:

======================================  ===========  ===========  ==============================
Trial                                   skew         insertion    delayed leaves (tree / route)
======================================  ===========  ===========  ==============================
Rev B's function (``s_trial_revb``)     0.392 ns     2.998 ns     1,162 / 1,757
spare grid moved (``s_trial_shift``)    0.440 ns     2.858 ns     212 / 437
======================================  ===========  ===========  ==============================

Both lie under the trial bar of 0.63 ns and the goal of 0.60 ns. The Rev B trial's insertion,
2.998 ns, lies 2 ps under the derivative's bar of 3.0 ns: its latest sinks, the prefetch queue,
arrive 0.08 ns later than in the derivative on the same rule, and the leaf delays do not speed
the latest branch. The trial's own bar is the skew alone.
