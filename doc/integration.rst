Mitre-FFE integration notes
===========================

Mitre-FFE is one flat sky130hd hard block, 3,017.14 by 1,895.84 um, with eight kit SRAMs inside.
It takes the tile DMA's pixel stream on its west edge, sends fused tiles to the ISP back end from
its east edge, and has its clocks, resets, register ring and scan ports on the south edge. This
note gives what the engineer who places the block in the SoC needs: the views, the clocks to
balance to, the resets, the supply, the layers, scan, and what the views leave out. Ports and
their budgets are in the Mitre-FFE interface, section Ports.

Three revisions are delivered. Rev B is Rev A with the change orders CO-1 and CO-2 applied on
the routed database, with the same outline, pins, supply grid and clock tree. Rev C is Rev B with
change order CO-3, made in metal alone from the spare cells in Rev A's base layers (section
Rev C). Release 3.0 adds the compact derivative Mitre-FFE-S, Rev C's function laid out anew on a
smaller outline for the 100 MHz grade, with the same pins, ports, clocks and supply nets (section
Mitre-FFE-S); the sections before it give the three revisions. Release 3.1 gives the derivative
a new clock tree and changes nothing else of its interface. Release 3.2 lays all four out anew
from the mended RTL, with the same outlines, ports, clocks and supply nets; the clock
arrivals, the port slacks and the currents change (sections Clocks, Views check and Power), and
in scan shift ``ring_clk`` must be the same clock as ``clk``, in phase, since shift now times
chain 7's lockup crossing between them (section Scan).

Release 2.0 adds a speed grade. At 100 MHz ``clk`` runs at 10.0 ns in functional mode, and every
other target, the port budgets included, stays that of the 75 MHz grade. The Makefile's
``CLK_PERIOD`` sets the functional period of the constraints, the views and the checks below. It
is 10.0 ns by default, and ``CLK_PERIOD=13.333`` gives the 75 MHz grade.

The figures of the three revisions below were measured at ``CLK_PERIOD=10.0`` on the layouts of
the mended RTL, release 3.2 (the Mitre-FFE README, section Status). The views checks, the clock
tables, the supply pins, the layers and the scan chains come from the working checkout, with ``make
views_check``, ``views_check_revb`` and ``views_check_revc`` and ``make integration_report``,
``integration_report_revb`` and ``integration_report_revc`` (run 030). The supply currents come
from the same integration reports in run 032's release clone, which read them from that clone's
whole 100 MHz sign-off runs of the same layouts, byte for byte. None of them was run with
``CLK_PERIOD=13.333`` on these layouts. The views' SPEF and the integration report read
OpenROAD's extraction, as sign-off does.

Views
-----

``make views``, ``make views_revb`` and ``make views_revc`` write the views of Rev A, Rev B and
Rev C into ``handoff/`` in each revision's build folder (``build/flow``, ``build/revb`` and
``build/revc``). The three sets have the same file names.

==================================  ========================================================
File                                Use
==================================  ========================================================
``mitre_ffe.lef``                   floorplan and top-level routing: the abstract with the
                                    outline, every signal and supply pin, and obstructions
``mitre_ffe_<corner>.lib``          top-level timing, one Liberty model for each of
                                    ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``mitre_ffe_func.sdc``,             the block's own constraints in functional and shift
``mitre_ffe_shift.sdc``             mode with the port budgets, written as read on the layout
``mitre_ffe_<corner>.spef``         extraction: the block's own parasitics for a flat
                                    timing run at the top, with ``mitre_ffe.v``
``mitre_ffe.v``                     netlist for flat timing and for LVS at the top
``mitre_ffe.gds``                   the merged layout, standard cells and SRAMs included,
                                    for the top's GDS, DRC with fill, and LVS
==================================  ========================================================

Of these files only ``mitre_ffe_func.sdc`` depends on the speed grade. It holds the ``clk``
period, and a bound of one ``clk`` period on the paths between ``clk`` and ``ring_clk`` in both
directions. The models carry the block's port paths and no period, so a top at either grade reads
the same models with its own clock. On release 1.2's Rev C, views written with 10.0 and with
13.333 ns had the same SPEF, LEF, netlist, shift constraints and fast model, byte for byte, and
slow and typical models that each differed in the last digit of one table entry.

Each corner is written in a session of its own, since with several corners loaded the fast model
would take the slow clock-to-output delays and hide hold misses at the top. Each session's log
names the libraries that it held. In all three revisions each corner's session held that corner's
cell library and the two SRAM views alone. The fast models carry the fast corner's delays: from
``clk`` to ``out_valid``, at the smallest clock slew and load of the tables, Rev C's models give
3.587 ns at ss, 1.962 ns at tt and 1.307 ns at ff (the later edge).

The models are written from the constraints without their driving cells, so their clock insertion
counts from an ideal edge at the ``clk`` pin (see What the views leave out). For the top's LVS the
GDS and ``mitre_ffe.v`` go together. The netlist has no supply ports, so the supply pins ``VPWR``
and ``VGND`` are connected at the top by name. The GDS carries its pin shapes on the kit's drawing
datatype as well as the pin datatype. The block has no metal density fill (see Layers and
keep-out), so fill at the top must be drawn over the block's area from the merged GDS, since the
abstract closes every layer.

Views check
~~~~~~~~~~~

``make views_check`` (``views_check_revb``, ``views_check_revc``) reads each corner's model into a
one-instance top, gives the ports their budgets from an ideal clock delayed by the block's mean
arrival, and compares the setup and hold slack of every port with the routed block's own, timed
flat with its SPEF (Mitre-FFE physical design, section Hand-off views). It fails where a check is
more than 0.010 ns optimistic or 0.25 ns pessimistic, where a port misses its budget, and where the
block was timed at another ``clk`` period than the top. Each revision's bad case
(``make views_check_bad``, ``views_check_bad_revb``, ``views_check_bad_revc``) reads the slow
model as the fast one and must fail on the gap between model and block.

With ``CLK_PERIOD=10.0`` the models agree with the block at every corner of every revision, every
port meets its budget, and the three checks pass.

==========  ========  ===========  ===========  =================================  =======
Revision    Corner    Largest      Largest      Check with the largest             Result
                      optimism     pessimism    pessimism
==========  ========  ===========  ===========  =================================  =======
Rev A       ss        0.000 ns     0.138 ns     ``out_data[9]`` hold               PASS
Rev A       tt        0.000 ns     0.002 ns     ``in_ready`` setup                 PASS
Rev A       ff        0.000 ns     0.002 ns     ``in_ready`` setup                 PASS
Rev B       ss        0.000 ns     0.011 ns     ``in_ready`` hold                  PASS
Rev B       tt        0.000 ns     0.001 ns     ``in_ready`` setup                 PASS
Rev B       ff        0.000 ns     0.043 ns     ``out_data[40]`` setup             PASS
Rev C       ss        0.000 ns     0.109 ns     ``out_data[9]`` hold               PASS
Rev C       tt        0.000 ns     0.002 ns     ``in_ready`` setup                 PASS
Rev C       ff        0.000 ns     0.002 ns     ``in_ready`` setup                 PASS
==========  ========  ===========  ===========  =================================  =======

Each corner has 242 port checks. The bad cases failed in all three revisions, with 326 faults
each. At 10.0 ns release 1.2's layouts missed the setup budgets of ``in_valid``,
``in_tile_start`` and ``out_ready`` at ss by up to 2.75 ns (views checks on the layouts of run
018); the layouts of the mended RTL meet them with 0.67 ns or more. With the router's extraction
in the views (release 2.0) the largest pessimism was 0.105 ns and three checks read 1 ps
optimistic.

Rev C's port slacks at 10.0 ns, the worst of each port group, read from its models in the check's
top (``make views_check_revc``). The routed block's own slack agrees with each figure within 4 ps,
but for 13 of the output ports at ss (``out_tile_start`` and ``out_data`` bits 6 to 9 and 40 to
47), which the block reads 0.106 to 0.109 ns better in setup and hold.

==================  ==========  =========  ==========  =========  ==========  =========
Ports               ss setup    ss hold    tt setup    tt hold    ff setup    ff hold
==================  ==========  =========  ==========  =========  ==========  =========
``in_*``            0.673       0.428      2.452       0.165      3.145       0.082
``in_ready``        1.008       2.000      2.563       1.031      3.174       0.648
``out_*``           1.078       0.898      1.932       0.450      2.273       0.271
``out_ready``       1.168       0.697      2.068       0.287      2.375       0.158
``ring_in_*``       15.540      0.667      18.490      0.332      19.654      0.181
``ring_out_*``      19.885      1.368      20.692      0.696      21.004      0.440
==================  ==========  =========  ==========  =========  ==========  =========

The worst ``in_*`` setup at ss is ``in_valid``, with ``in_tile_start`` at 0.682 ns. On the pixel
ports Rev A and Rev B read within 20 ps of these figures. The ring ports differ more, since CO-2
and CO-3 add logic behind them. The worst ``ring_in_*`` setup at ss is 17.231 ns in Rev A and
15.852 ns in Rev B. At 13.333 ns every setup slack of ``clk``'s ports is 3.333 ns higher at every
corner, and the ring ports and every hold slack are unchanged, as the checks showed on release
1.2's layouts.

Clocks
------

``clk`` (100 MHz in the speed grade, 75 MHz in the other) clocks every register but the ring
node, and both ports of every SRAM. ``ring_clk`` (25 MHz) clocks the ring node alone and no SRAM.
The DMA and ISP neighbours are balanced to ``clk``'s insertion delay, since the port budgets of the
pixel streams count from the mean arrival of ``clk`` at the block's registers (Mitre-FFE
interface, section Port timing). The ring ports count from the ``ring_clk`` pin and need no
balancing.

The tables give the rising arrival at the clock pins, measured with wires extracted at the
corner's extreme of the kit's rules (maximum RC at ss, minimum at ff), propagated clocks and the
constraints of the functional mode, by the integration report on release 3.2's layouts. The
arrivals do not depend on the period. The figures include the constraints' 5% late derate, as the
clock report and sign-off read them, and the report files hold them without the derate too.
Registers include the scan lockup latch. The report reads OpenROAD's extraction, as sign-off and
the clock report do (Mitre-FFE physical design, section Worst paths), and the latest arrival at ss
equals the clock report's insertion in each revision (3.034, 3.061 and 3.066 ns).

Rev A (``make integration_report``), in ns:

============  ==========  ============  =================  =================
Corner        Clock       Sinks         Registers          SRAM clock pins
                                        min / mean / max   min / mean / max
============  ==========  ============  =================  =================
ss_100C_1v60  clk         17,486 + 16   2.353 2.662 3.034  2.514 2.721 2.912
tt_025C_1v80  clk         17,486 + 16   1.333 1.485 1.757  1.425 1.556 1.710
ff_n40C_1v95  clk         17,486 + 16   0.905 1.007 1.193  0.971 1.061 1.167
ss_100C_1v60  ring_clk    48            0.607 0.791 1.223  none
tt_025C_1v80  ring_clk    48            0.342 0.437 0.660  none
ff_n40C_1v95  ring_clk    48            0.234 0.296 0.442  none
============  ==========  ============  =================  =================

Rev B (``make integration_report_revb``), in ns:

============  ==========  ============  =================  =================
Corner        Clock       Sinks         Registers          SRAM clock pins
                                        min / mean / max   min / mean / max
============  ==========  ============  =================  =================
ss_100C_1v60  clk         17,510 + 16   2.384 2.673 3.061  2.521 2.735 2.937
tt_025C_1v80  clk         17,510 + 16   1.349 1.492 1.772  1.426 1.564 1.724
ff_n40C_1v95  clk         17,510 + 16   0.917 1.011 1.203  0.972 1.066 1.176
ss_100C_1v60  ring_clk    52            0.614 0.784 1.232  none
tt_025C_1v80  ring_clk    52            0.346 0.434 0.665  none
ff_n40C_1v95  ring_clk    52            0.237 0.295 0.445  none
============  ==========  ============  =================  =================

Rev C (``make integration_report_revc``), in ns:

============  ==========  ============  =================  =================
Corner        Clock       Sinks         Registers          SRAM clock pins
                                        min / mean / max   min / mean / max
============  ==========  ============  =================  =================
ss_100C_1v60  clk         17,510 + 16   2.384 2.676 3.066  2.521 2.737 2.942
tt_025C_1v80  clk         17,510 + 16   1.349 1.493 1.775  1.426 1.565 1.727
ff_n40C_1v95  clk         17,510 + 16   0.921 1.012 1.204  0.972 1.066 1.178
ss_100C_1v60  ring_clk    52            0.616 0.786 1.234  none
tt_025C_1v80  ring_clk    52            0.347 0.435 0.666  none
ff_n40C_1v95  ring_clk    52            0.237 0.295 0.446  none
============  ==========  ============  =================  =================

The SRAM clock pins sit inside the registers' spread at every corner, and their mean is 54 to 72
ps later than the registers' mean. A neighbour balanced to the registers' mean is therefore
balanced to the SRAMs within that. ``clk``'s mean arrival in Rev C is within 3 ps of Rev B's, and
in Rev B within 11 ps of Rev A's.

The clock arrives later than in the layouts of releases 2.1 to 3.1, whose registers saw a mean of
2.606 ns at ss in Rev A. A top that was balanced to those must therefore be balanced again.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low. The rules below
are the Mitre-FFE specification's (section Clocks, resets and crossings) and the Mitre-FFE
interface's (section Resets).

* Assertion is asynchronous. Inside the block it reaches every register within 10 ns of the pin.
* Release goes through a two-flop synchronizer of the reset's own clock, so the top needs no
  timing relation between a reset pin and either clock.
* Each reset must stay low for at least 4 cycles of ``clk`` and 4 cycles of ``ring_clk``
  (160 ns with the ring clock at 25 MHz), with both clocks running.
* After ``rst_n`` rises the block accepts a pixel beat no earlier than the third ``clk`` edge,
  and only once the ring has sent its configuration, so ``in_ready`` stays low until then.
* After ``ring_rst_n`` rises the ring node forwards beats from the third ``ring_clk`` edge on.
  Beats at the first and second edges are ignored.
* Either reset may be asserted alone. What each does alone is given in the interface, section
  Where requests meet.
* In scan shift both resets are held high, since ``test_mode`` takes the synchronizers out of the
  path.

The Liberty models carry no arc from either reset pin, so the top's timing sees no path through
them. The top must therefore time its own reset nets up to the block's pins itself, keep them
free of pulses shorter than the minimum length, since any pulse asserts a reset, and hold them
high whenever ``test_mode`` is high.

Power
-----

The block has one supply, ``VPWR`` and ``VGND`` at 1.8 V, which also feed the SRAMs. The grid is
met1 rails, vertical met4 straps and horizontal met5 straps of 1.6 um (Mitre-FFE physical design,
section Power grid). Its pins are the met5 straps, which reach the west and east edges, and short
met4 stubs on the north and south edges. The integration report found the same pins in all three
revisions:

======  =====  ==============================================  =====  ==================
Net     Layer  Where                                           Count  Size (um)
======  =====  ==============================================  =====  ==================
VPWR    met5   strap across the whole width, west to east      31     1.6 x 3,017.14
VPWR    met5   strap end square on the west edge               31     1.6 x 1.6
VPWR    met5   strap end square on the east edge               31     1.6 x 1.6
VPWR    met5   strap near the south edge, touching no edge     1      1.6 x 2,700.8
VPWR    met4   strap end on the north edge                     19     1.6 x 0.3
VPWR    met4   strap end on the south edge                     19     1.6 x 0.3
VGND    met5   strap across the whole width, west to east      31     1.6 x 3,017.14
VGND    met5   strap end square on the west edge               31     1.6 x 1.6
VGND    met5   strap end square on the east edge               31     1.6 x 1.6
VGND    met4   strap end on the north edge                     20     1.6 x 0.3
VGND    met4   strap end on the south edge                     20     1.6 x 0.3
======  =====  ==============================================  =====  ==================

The met5 straps of the two nets alternate every 30 um, each net at a 60 um pitch. The SoC feeds
the block at the 62 met5 strap ends of each rail on the west and east edges. Sign-off's static
drop analysis assumes exactly that, with ideal sources at those points, and the figures below hold
only for it. The met4 stubs were not used as sources.

The rail currents come from a whole sign-off run of the same layout, byte for byte, at the
speed grade's clock, since sign-off's workload runs at its configuration's period. The integration
report reads them from the folders that ``INTEGRATION_SIGNOFF``, ``INTEGRATION_SIGNOFF_REVB`` and
``INTEGRATION_SIGNOFF_REVC`` name, by default the 100 MHz sign-off folders of the three
revisions, and fails where that run's ``clk`` period is not ``CLK_PERIOD``. In run 032 they read
the release clone's own 100 MHz runs, each SIGNOFF PASS under the release bars, and given Rev B's
run for Rev A's layout the report failed, as it must.

======================================  ============  ============  ============
Figure at 100 MHz (run 032)             Rev A         Rev B         Rev C
======================================  ============  ============  ============
power in the workload, tt               182.2 mW      176.1 mW      176.4 mW
of which the SRAMs                      79.1 mW       79.1 mW       79.1 mW
current per rail                        101.2 mA      97.8 mA       98.0 mA
of which the SRAMs                      43.9 mA       43.9 mA       43.9 mA
largest current at one strap end        4.14 mA       4.09 mA       4.09 mA
static drop, VPWR                       1.06%         1.01%         1.01%
                                        (19.1 mV)     (18.1 mV)     (18.2 mV)
static drop, VGND                       1.04%         0.99%         0.99%
                                        (18.7 mV)     (17.7 mV)     (17.8 mV)
drop left for the SoC, worst rail       1.94%         1.99%         1.99%
                                        (34.9 mV)     (35.9 mV)     (35.8 mV)
======================================  ============  ============  ============

The current per rail is the sum over the 62 sources of sign-off's drop analysis, and equals the
power over 1.8 V. The largest single source is a VGND strap end (3.29 mA on VPWR in Rev A). The
workload is the testbench's sustained run of back-to-back stacks. The power is within the speed
grade's goal of 186.7 mW, which bounds the current at 103.7 mA per rail. At 75 MHz the same
layouts drew 136.6, 132.6 and 132.9 mW in run 032, with a static drop of at most 14.4 mV
(0.80%). The integration report did not read those runs.

The drop limit of 3% (54 mV) holds per rail from the SoC's supply to any cell, so the block's
drop and the SoC's drop up to the strap ends add. The SoC's grid must keep its own drop at the
block's strap ends within what is left.

The SRAMs' share is an upper estimate. Sign-off counts each SRAM's power from its Liberty view on
the workload and then adds the power per macro that the specification asks us to assume, 4 mW at
75 MHz, which the 100 MHz configurations scale with the clock to 5.4 mW. Both are in the power,
the current and the drop above. The SRAMs thus make up 43% of Rev A's power and current at
100 MHz, and the added 43.2 mW for the eight alone 24.0 mA per rail.

Layers and keep-out
-------------------

Signals and clocks use met1 to met4, and met5 carries only the supply straps. Measured by the
integration report on the layouts of release 3.2 (run 030):

=====  ==========  ===============================  ==========================  ================
Layer  Direction   Signal wire (Rev A, B, C)        Supply shapes               Abstract
                                                                                obstruction
=====  ==========  ===============================  ==========================  ================
met1   horizontal  0.90, 0.93 and 0.94 m            0.48 um rails in every row  whole outline
met2   vertical    1.08, 1.09 and 1.11 m            via stack pads              whole outline
met3   horizontal  0.55, 0.58 and 0.59 m            via stack pads              whole outline
met4   vertical    0.40, 0.42 and 0.42 m            22 VPWR and 23 VGND straps  whole outline
                                                    of 1.6 um, 150 um apart
                                                    per net, cut by the SRAMs
met5   horizontal  none                             32 VPWR and 31 VGND straps  whole outline
                                                    of 1.6 um, 60 um apart per
                                                    net
=====  ==========  ===============================  ==========================  ================

The SRAMs' own obstructions cover 30.5 to 31.4% of the outline on each of met1 to met4. The
abstract LEF is written with every occupied layer closed over the whole outline, so with these
views the SoC routes over the block on no layer, met5 included. On met5 the block itself has only
the straps, with 28.4 um between neighbours, but a view that opens those gaps has not been
written or checked.

The block keeps its own margin inside the outline: the core starts 10.12 um inside the west and
east edges and 10.88 um inside the south and north edges, and no cell lies outside the core.
The signal pins lie on the outline, on met3 on the west and east edges and on met2 on the south
edge. The block asks for no halo outside its outline. Its DRC ran on the block alone, so
spacing to the SoC's cells and wires at the outline has not been checked.

No metal density fill is drawn in the block. The sign-off command does not check density, so the
density of met1 to met5 inside the outline is unchecked and is left to the SoC's fill and DRC.

Scan
----

Full scan runs on eight chains, each from ``scan_in[k]`` to ``scan_out[k]``. The integration
report walked every chain pin to pin in the routed layout of each revision, through buffers,
antenna diodes and the lockup latch, and each reached its own port. The last chain holds the ring
node's registers at its end, behind a lockup latch. The 40 spare flops sit in the chains. Rev C
changes no scan connection, so its chains are Rev B's.

=====  ==============  ===============  ===========  ===================  ==================  ==================
Chain  Scan in         Scan out         Rev A flops  Rev B and C flops    Clock domains       Lockup latch
=====  ==============  ===============  ===========  ===================  ==================  ==================
0      ``scan_in[0]``  ``scan_out[0]``  2,192        2,194                ``clk``             none
1      ``scan_in[1]``  ``scan_out[1]``  2,191        2,195                ``clk``             none
2      ``scan_in[2]``  ``scan_out[2]``  2,192        2,196                ``clk``             none
3      ``scan_in[3]``  ``scan_out[3]``  2,191        2,195                ``clk``             none
4      ``scan_in[4]``  ``scan_out[4]``  2,192        2,195                ``clk``             none
5      ``scan_in[5]``  ``scan_out[5]``  2,191        2,196                ``clk``             none
6      ``scan_in[6]``  ``scan_out[6]``  2,192        2,195                ``clk``             none
7      ``scan_in[7]``  ``scan_out[7]``  2,192        2,195                ``clk``, then       ``scan_lockup_7_0``
                                                                          ``ring_clk``
=====  ==============  ===============  ===========  ===================  ==================  ==================

The lockup latch is a ``sky130_fd_sc_hd__dlxtn_1``, open while ``clk`` is low, between the last
``clk`` flop and the first ``ring_clk`` flop of chain 7. ``scan_in`` and ``scan_out[6:0]`` belong
to ``clk`` and ``scan_out[7]`` to ``ring_clk``. ``mitre_ffe_shift.sdc`` times the paths from
``clk`` to ``ring_clk`` whole between the two in-phase clocks, the lockup crossing among them. Every
path from ``ring_clk`` to ``clk`` ends on the D input of a scan flop, which ``scan_en`` deselects,
and carries no hold check in shift (``make shift_crossings`` lists them on each layout).

In shift ``ring_clk`` must be the same 25 MHz clock as ``clk``, in phase, in both speed grades,
since chain 7 crosses from ``clk`` to ``ring_clk`` through the lockup latch. ``scan_en`` and
``test_mode`` are high and both resets high. Each scan port, and each pixel and ring port, has 40% of the period (16 ns)
outside the block in shift (Mitre-FFE interface, section Port timing).

* ``scan_en`` high selects the scan data of every flop, opens every clock gate through its test
  enable, and lets each chain's last flop reach ``scan_out``. While it is low each ``scan_out``
  is held low.
* ``test_mode`` high takes both reset synchronizers out of the path, so the reset pins reach the
  registers directly.
* In functional mode both are low. Each is static within a mode, and sign-off times only the
  functional and shift modes.

Rev C
-----

Rev C raises the replacement margin of CO-1 to a quarter and reads 0xF3 at ``IDENT``, which is the
only register that tells it from Rev B (Mitre-FFE interface, section Revisions). It is built on
Rev B's routed database without adding, removing, moving or resizing a cell. Sign-off's frozen
check compared Rev C's layout with Rev B's and found the ports, placement, base layers, clock
tree, pins, pin order and outline unchanged, and met5 and via4 as well, with 663 nets rerouted
(run 024). Rev C therefore has Rev B's outline, pins and pin order, supply grid and clock tree,
and it is timed with the same constraints in both modes.

Release 2.0's Rev C (run 023) was not signed off: sign-off read 0.534 ns of slew at ss, over its
0.5 ns limit, on the net from the gate in front of ``ring_out_data[1]``'s register to CO-3's
identity patch. Release 2.1 sets the identity bit on that gate's valid input instead, and Rev C
gives SIGNOFF PASS at 75 MHz. In release 2.1 the 100 MHz run left the bench, coverage, mutant and
gate-level checks open on the ring run's phase check, as it did for Rev A and Rev B. Release 2.2
changes that run's stimulus alone, and Rev C gives SIGNOFF PASS in both grades (run 025).
Release 3.2's Rev C, built by the same CO-3 script on the new Rev B, gives SIGNOFF PASS in both
grades under the release bars (run 032).

Rev C has views of its own (``make views_revc``), written from CO-3's database. Rev B's models do
not stand in for them. The identity bit puts spare gates on the ring node's paths, and the
rewired nets change the parasitics inside the block. At 10.0 ns Rev B's models give
``ring_in_valid`` 0.312 ns more setup slack at ss than Rev C's routed block has (0.162 ns at tt,
0.101 ns at ff), far beyond the check's 0.010 ns. In release 2.0, whose patch sat on the data path
of ``ring_in_data[1]``, that port read 1.716 ns more. These figures compare the tables of ``make
views_check_revb`` and ``views_check_revc`` of run 030. Rev B's models
were not read into Rev C's check itself.

Every revision's last layout step writes a spare report, one line a spare cell:
``build/flow/final/spares.rpt`` (Rev A), ``build/revb/co2/spares.rpt`` (Rev B) and
``build/revc/final/spares.rpt`` (Rev C). Its columns are the instance, the cell without the
library prefix, the lower left corner in um (x and y), the status (``fixed`` for every spare)
and the use, ``used`` once an input leaves the module's tie net (a diode once its pin has a net)
and ``free`` otherwise. Of the 1,083 spares, none is used in Rev A and Rev B and 512 in Rev C.
``make spare_reports`` copies the three reports into ``doc/spares/``. The spares are ordinary
cells in the netlist and the GDS, so the top's LVS and DRC see them as such.

A Rev C stepping from Rev B's wafers takes nine new masks, li1, mcon, met1, via, met2, via2,
met3, via3 and met4 (``make masks``, run 024). Every front-end mask, via4 and met5 stay those of
Rev B. li1 and mcon change only where the router's vias onto cell pins changed, since each such
via carries an li1 and an mcon square of the same size.

Mitre-FFE-S
-----------

Mitre-FFE-S is one flat sky130hd hard block of 2,605.44 by 1,637.44 um (4,266,252 um2), with the
same eight SRAMs, pins, port names, clocks, modes, resets and supply nets as Rev C, and Rev C's
function and ``IDENT`` (0xF3). It is built for and signed off at 100 MHz alone. Its views come
from ``make s_checks`` (``views``, ``views_check`` and the bad case, under ``VARIANT=s`` in
``build/s/handoff``) and its figures from ``make s_integration_report``, which read the rail
currents from the derivative's own sign-off run at 10.0 ns. All figures below are those of release
3.2's layout, built in the working checkout (run 030) and rebuilt byte for byte by release 3.2's
run (run 031).

What differs from Rev C for the SoC:

* **Outline and pins.** The core starts 10.12 um inside the west and east edges and 10.88 um
  inside the south and north edges, as in the revisions, and no cell lies outside it. ``in_*`` lie
  on the west edge and ``out_*`` on the east edge within y = 550.70 to 1,083.66 um. ``clk`` stands
  on the south edge at x = 1,377.47 um, 74.8 um east of the core's middle, at the middle of the
  south row's pin gap, with ``rst_n``, ``ring_*``, ``scan_*`` and ``test_mode`` in a 110.4 um
  window centred on it.
* **Views check.** With ``CLK_PERIOD=10.0`` the models agree with the block at every corner, over
  242 port checks at each, none of them optimistic: largest pessimism 0.003 ns (``out_data[0]``
  hold) at ss, 0.002 ns (``in_ready`` setup) at tt and 0.046 ns (``out_data[15]`` setup) at ff
  (run 032). The bad case, the slow model read as the fast one, failed as it must.
* **Clocks**, in ns, with the constraints' 5% late derate (the report files hold them without it
  too):

  ============  ==========  ============  =================  =================
  Corner        Clock       Sinks         Registers          SRAM clock pins
                                          min / mean / max   min / mean / max
  ============  ==========  ============  =================  =================
  ss_100C_1v60  clk         17,513 + 16   2.463 2.651 2.899  2.534 2.664 2.836
  tt_025C_1v80  clk         17,513 + 16   1.386 1.487 1.636  1.439 1.521 1.597
  ff_n40C_1v95  clk         17,513 + 16   0.939 1.009 1.110  0.982 1.038 1.083
  ss_100C_1v60  ring_clk    52            0.622 0.794 1.250  none
  tt_025C_1v80  ring_clk    52            0.349 0.438 0.673  none
  ff_n40C_1v95  ring_clk    52            0.239 0.297 0.451  none
  ============  ==========  ============  =================  =================

  The registers' mean arrival of ``clk`` at ss is 2.651 ns, 59 ps earlier than in release 3.1's
  layout (2.710 ns), so a top balanced to release 3.1 must be balanced again. The early leaves
  wait on clock delay cells, as in release 3.1. The SRAM clock pins sit inside the registers'
  spread, their mean within 34 ps of the registers' at every corner. The 17,513 registers include
  43 spare flops, each on a clock delay buffer of its own.
* **Supply.** The met5 straps reach the west and east edges, 26 for VPWR and 27 for VGND, each
  2,605.44 um long, with one more VPWR strap near the south edge touching no edge (2,400.8 um); the
  met4 stubs are 17 a net on the north and south edges. The SoC feeds the block at the 52 VPWR
  and 54 VGND strap ends, as ``signoff/mitre_ffe_s.sources.toml`` assumes. At 100 MHz on the
  workload the block draws 179.5 mW, 99.7 mA a rail, with at most 3.78 mA (VPWR) and 4.75 mA
  (VGND) at one strap end. The static drop is 1.12% (20.1 mV) on VPWR and 1.18% (21.3 mV) on
  VGND, which leaves the SoC 1.82% (32.7 mV) on the worse rail.
* **Layers.** Signal wire: 0.93 m on met1, 1.06 m on met2, 0.61 m on met3 and 0.36 m on met4;
  none on met5. met4 holds 20 VPWR and 23 VGND straps, met5 27 of each net. The SRAMs' own
  obstructions cover 40.9 to 42.1% of the outline on met1 to met4. The abstract LEF closes every
  occupied layer over the whole outline, as for the revisions.
* **Scan.** Eight chains of 2,195 or 2,196 flops from ``scan_in[k]`` to ``scan_out[k]``; chain 7
  passes from ``clk`` to ``ring_clk`` through the lockup latch ``scan_lockup_7_0``, as in the
  revisions.

Everything else in this note, the resets, the SRAMs' power estimate, the keep-out rules, fill and
what the views leave out, holds for the derivative as for the revisions.

What the views leave out
------------------------

* The SRAMs have typical Liberty views only, so every SRAM path in the models and in the block's
  own timing rests on that view with a 10% derate at every corner. SRAM timing is an estimate.
* SRAM power is their Liberty power with the specification's power per macro added on top, so the
  power, rail currents and drop above are upper estimates (see Power).
* The models carry no arc from ``rst_n`` or ``ring_rst_n`` (see Resets).
* The models' setup and hold arcs hold the block's own 5% derates, and their clock-to-output
  arcs are nominal, so the top must put its 5% early and late cell derate on the block's
  instance as on every cell. Read so, no port check of any revision's models was optimistic
  against the routed block at 10.0 ns (see Views check).
* The models and the SPEF are written without a driving cell on the ports, so their clock
  insertion counts from an ideal edge at the ``clk`` pin. The tables under Clocks, like sign-off
  and the clock report, put a ``sky130_fd_sc_hd__buf_4`` at the pin. The views check reads a
  mean arrival of 2.279 ns at ss in Rev A without the driver (2.293 ns in Rev C), against the
  table's 2.662 ns (2.676 ns), 0.38 ns apart. In the top, the SoC's own clock net and driver take
  the place of that cell, so a top balanced with the models is balanced to the clock that its
  own tree delivers.
* No metal density fill (see Layers and keep-out).
* None of the models has been read into an SoC.
* The open items of the Mitre-FFE README, section Closed and open, hold for these views too.
  Those that touch integration are given above. The others concern the testbench, the number of
  level-0 lanes, the surviving mutants, the project's own equivalence check and the margins of the
  layout, and change no view.
