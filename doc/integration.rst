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
change order CO-3, made in metal alone from spare cells that release 1.2 puts into Rev A's base
layers (section Rev C). Where only one figure is given, it is Rev A's.

Every figure outside section Rev C was measured on the layouts of release 1.1 (``make
integration_report`` for Rev A, ``make integration_report_revb`` for Rev B, which write
``integration/`` in each revision's build folder), or comes from the sign-off reports of the same
layouts where so named. Run 016 is the sign-off of these layouts in the working checkout. Release
1.2 adds the spare cells to the layouts of Rev A and Rev B. The integration report has not been
run on them, and the figures that sign-off gives for the three revisions of release 1.2 (run 018)
are in section Rev C.

Views
-----

``make views`` writes Rev A's views into ``build/flow/handoff``, and ``make views_revb`` writes
Rev B's into ``build/revb/handoff``. Both sets have the same file names.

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

The models are written from the constraints without their driving cells, one corner a session,
so their clock insertion counts from an ideal edge at the ``clk`` pin (see What the views leave
out).
Each model of both releases has been read into a one-instance top and compared with the routed
block, port by port (Mitre-FFE physical design, section Hand-off views; run 017 for release 1.1).
None has been read into an SoC.

For the top's LVS the GDS and ``mitre_ffe.v`` go together. The netlist has no supply ports, so
the supply pins ``VPWR`` and ``VGND`` are connected at the top by name. The GDS carries its pin
shapes on the kit's drawing datatype as well as the pin datatype. The block has no metal density
fill (see Layers and keep-out), so fill at the top must be drawn over the block's area from the
merged GDS, since the abstract closes every layer.

Clocks
------

``clk`` (75 MHz) clocks every register but the ring node, and both ports of every SRAM.
``ring_clk`` (25 MHz) clocks the ring node alone and no SRAM. The DMA and ISP neighbours are
balanced to ``clk``'s insertion delay, since the port budgets of the pixel streams count from the
mean arrival of ``clk`` at the block's registers (Mitre-FFE interface, section Port timing). The
ring ports count from the ``ring_clk`` pin and need no balancing.

The tables give the rising arrival at the clock pins, measured with wires extracted at the
corner's extreme of the kit's rules (maximum RC at ss, minimum at ff), propagated clocks and the
constraints of the functional mode. The figures include the constraints' 5% late derate, as the
clock report and sign-off read them, so the maximum at ss is the insertion that the README gives.
Without the derate every figure is the same divided by 1.05 (the report files hold both). The
clock report reads the same arrivals in shift mode. Registers include the scan lockup latch.

Rev A (layout of run 016, ``make integration_report``), in ns:

============  ==========  ============  =================  =================
Corner        Clock       Sinks         Registers          SRAM clock pins
                                        min / mean / max   min / mean / max
============  ==========  ============  =================  =================
ss_100C_1v60  clk         17,282 + 16   2.336 2.701 2.949  2.522 2.693 2.857
tt_025C_1v80  clk         17,282 + 16   1.303 1.488 1.646  1.416 1.516 1.619
ff_n40C_1v95  clk         17,282 + 16   0.879 1.000 1.104  0.962 1.027 1.095
ss_100C_1v60  ring_clk    48            0.601 0.793 1.255  none
tt_025C_1v80  ring_clk    48            0.337 0.437 0.676  none
ff_n40C_1v95  ring_clk    48            0.231 0.296 0.452  none
============  ==========  ============  =================  =================

Rev B (layout of run 016, ``make integration_report_revb``), in ns:

============  ==========  ============  =================  =================
Corner        Clock       Sinks         Registers          SRAM clock pins
                                        min / mean / max   min / mean / max
============  ==========  ============  =================  =================
ss_100C_1v60  clk         17,302 + 16   2.351 2.715 2.959  2.561 2.709 2.888
tt_025C_1v80  clk         17,302 + 16   1.307 1.495 1.650  1.436 1.524 1.636
ff_n40C_1v95  clk         17,302 + 16   0.881 1.004 1.106  0.975 1.032 1.105
ss_100C_1v60  ring_clk    52            0.607 0.786 1.260  none
tt_025C_1v80  ring_clk    52            0.342 0.434 0.679  none
ff_n40C_1v95  ring_clk    52            0.234 0.294 0.454  none
============  ==========  ============  =================  =================

The SRAM clock pins sit inside the registers' spread at every corner, and their mean is within
29 ps of the registers' mean. A neighbour balanced to the registers' mean is therefore balanced to
the SRAMs too.

The clock arrives later than in release 1.0, whose registers saw a mean of 2.386 ns and a latest
arrival of 2.627 ns at ss in Rev A (run 013). The tree of release 1.1 has one more buffer level
(Mitre-FFE physical design, section Clock tree). A top that was balanced to release 1.0 must
therefore be balanced again to the figures above.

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
met4 stubs on the north and south edges:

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

======================================  ============  ============
Figure (sign-off reports, run 016)      Rev A         Rev B
======================================  ============  ============
power in the workload, tt               135.1 mW      131.1 mW
of which the SRAMs                      59.0 mW       58.9 mW
current per rail                        75.0 mA       72.8 mA
of which the SRAMs                      32.8 mA       32.7 mA
largest current at one strap end        3.03 mA       3.00 mA
static drop, VPWR                       0.84%         0.80%
                                        (15.2 mV)     (14.5 mV)
static drop, VGND                       0.82%         0.78%
                                        (14.7 mV)     (14.0 mV)
drop left for the SoC, worst rail       2.16%         2.20%
                                        (38.8 mV)     (39.5 mV)
======================================  ============  ============

The current per rail is the sum over the 62 sources of sign-off's drop analysis, as
``make integration_report`` reads it from the reports, and equals the power over 1.8 V. The
largest single source is a VGND strap end (2.49 mA on VPWR in Rev A). The workload is the
testbench's sustained run of back-to-back stacks at 75 MHz.
The drop limit of 3% (54 mV) holds per rail from the SoC's supply to any cell, so the block's
drop and the SoC's drop up to the strap ends add. The SoC's grid must keep its own drop at the
block's strap ends within what is left.

The SRAMs' share is an upper estimate. Sign-off counts each SRAM's power from its Liberty view on
the workload (26.95 mW for the eight in Rev A) and then adds the 4 mW per macro that the
specification asks us to assume (32 mW), so both are in the power, the current and the drop above.
The SRAMs thus make up 44% of Rev A's power and current, and the added 32 mW alone 17.8 mA per
rail. Without that addition the current per rail would be 17.8 mA lower. Release 1.0's 90.5 mA
per rail in Rev A (run 013) held the same 32.8 mA of the SRAMs, 17.8 mA of it from the added
4 mW per macro.

Layers and keep-out
-------------------

Signals and clocks use met1 to met4, and met5 carries only the supply straps. Measured on the
layout of run 016 (Rev A; Rev B's signal wire is up to 5% longer on each layer):

=====  ==========  ================  ==========================  =======================
Layer  Direction   Signal wire       Supply shapes               Abstract obstruction
=====  ==========  ================  ==========================  =======================
met1   horizontal  0.88 m            0.48 um rails in every row  whole outline
met2   vertical    1.05 m            via stack pads              whole outline
met3   horizontal  0.55 m            via stack pads              whole outline
met4   vertical    0.39 m            22 VPWR and 23 VGND straps  whole outline
                                     of 1.6 um, 150 um apart
                                     per net, cut by the SRAMs
met5   horizontal  none              32 VPWR and 31 VGND straps  whole outline
                                     of 1.6 um, 60 um apart per
                                     net
=====  ==========  ================  ==========================  =======================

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

Full scan runs on eight chains, each from ``scan_in[k]`` to ``scan_out[k]``. The chains were
walked pin to pin in each routed layout of run 016 (``make integration_report``). The last chain
holds the ring node's registers at its end, behind a lockup latch.

In both revisions the walk reaches the gate in front of ``scan_out[3]``, ``scan_out[5]`` and
``scan_out[6]`` but not the port, and ``make integration_report`` and
``make integration_report_revb`` fail for it.
The slew repair has put five or six buffers on each of these outputs, and one net of each carries
an antenna diode or an antenna load, which the walk does not pass. We followed the three in the
final netlists by hand, each through its buffers to its own port. The flop counts below are the
walk's, which counts every flop up to the gate.

=====  ==============  ===============  ===========  ===========  ==================  ==================
Chain  Scan in         Scan out         Rev A flops  Rev B flops  Clock domains       Lockup latch
=====  ==============  ===============  ===========  ===========  ==================  ==================
0      ``scan_in[0]``  ``scan_out[0]``  2,166        2,170        ``clk``             none
1      ``scan_in[1]``  ``scan_out[1]``  2,166        2,170        ``clk``             none
2      ``scan_in[2]``  ``scan_out[2]``  2,166        2,169        ``clk``             none
3      ``scan_in[3]``  ``scan_out[3]``  2,166        2,169        ``clk``             none
4      ``scan_in[4]``  ``scan_out[4]``  2,166        2,169        ``clk``             none
5      ``scan_in[5]``  ``scan_out[5]``  2,166        2,169        ``clk``             none
6      ``scan_in[6]``  ``scan_out[6]``  2,166        2,169        ``clk``             none
7      ``scan_in[7]``  ``scan_out[7]``  2,167        2,168        ``clk``, then       ``scan_lockup_7_0``
                                                                  ``ring_clk``
=====  ==============  ===============  ===========  ===========  ==================  ==================

In release 1.2 the 40 spare flops join the chains when they are stitched. The stitching then
gives 2,171 flops to each chain and 2,172 to chain 7 in Rev A, and CO-2's chain report 2,173 to
2,175 in Rev B (layouts of run 018). The walk has not been run on these layouts. Rev C changes no
scan connection, so its chains are Rev B's.

The lockup latch is a ``sky130_fd_sc_hd__dlxtn_1``, open while ``clk`` is low, between the last
``clk`` flop and the first ``ring_clk`` flop of chain 7. ``scan_in`` and ``scan_out[6:0]`` belong
to ``clk`` and ``scan_out[7]`` to ``ring_clk``.

Shift runs both clocks at 25 MHz with ``scan_en`` and ``test_mode`` high and both resets high.
Each scan port, and each pixel and ring port, has 40% of the period (16 ns) outside the block in
shift (Mitre-FFE interface, section Port timing).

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
tree, pins, pin order and outline unchanged, and met5 and via4 as well (run 018). Rev C therefore
has Rev B's outline, pins and pin order, supply grid and clock tree, and it is timed with the same
constraints in both modes.

The Makefile writes Rev C's DEF, netlist, GDS and spare report into ``build/revc/final``
(``make revc``), but no LEF, Liberty model, SPEF or SDC of its own. With the same outline and pins,
Rev B's abstract LEF describes Rev C as well, since it closes every layer over the whole outline.
Rev B's Liberty models and SPEF do not describe Rev C exactly. The identity bit puts spare gates
on the path from ``ring_in_valid`` to the register of ``ring_out_data[1]``, so that input's setup
and hold arcs can differ, and the rewired nets change the parasitics inside the block. Views of
Rev C have not been written or checked in this release.

Sign-off's figures of release 1.2 (run 018), the clock arrival counted as in section Clocks:

===========================================  ===========  ===========  ===========
Figure (sign-off, run 018)                   Rev A        Rev B        Rev C
===========================================  ===========  ===========  ===========
mean ``clk`` arrival at ss, tt, ff (ns)      2.527,       2.537,       2.540,
                                             1.417,       1.423,       1.425,
                                             0.960        0.964        0.965
clock skew (ns)                              0.597        0.598        0.598
``clk`` port register skew at ss (ns)        0.178        0.179        0.182
``ring_clk`` port register skew at ss (ns)   0.422        0.435        0.434
worst clock pin slew at tt (ps)              135.3        135.3        135.3
power in the workload, tt (mW)               135.8        131.8        132.0
static drop, worst rail                      0.85%        0.81%        0.81%
                                             (15.3 mV)    (14.5 mV)    (14.5 mV)
===========================================  ===========  ===========  ===========

Rev C's clock arrives within 3 ps of Rev B's at every corner, and its power and drop are Rev B's
within 0.2 mW and 0.1 mV. Sign-off gave SIGNOFF PASS on Rev C with 30 checks passed, the frozen
check included (run 018). These figures are sign-off's, with its ``buf_4`` at the ``clk`` pin as in
section Clocks. The integration report, which gives the tables of sections Clocks and Power, has
not been run on release 1.2.

Every revision's last layout step writes a spare report, one line a spare cell:
``build/flow/final/spares.rpt`` (Rev A), ``build/revb/co2/spares.rpt`` (Rev B) and
``build/revc/final/spares.rpt`` (Rev C). Its columns are the instance, the cell without the
library prefix, the lower left corner in um (x and y), the status (``fixed`` for every spare)
and the use, ``used`` once an input leaves the module's tie net (a diode once its pin has a net)
and ``free`` otherwise. Of the 1,084 spares, none is used in Rev A and Rev B and 261 in Rev C.
The spares are ordinary cells in the netlist and the GDS, so the top's LVS and DRC see them as
such. The 40 spare flops sit in the scan chains (section Scan).

A Rev C stepping from Rev B's wafers takes nine new masks, li1, mcon, met1, via, met2, via2,
met3, via3 and met4 (``make masks``, run 018). Every front-end mask, via4 and met5 stay those of
Rev B. li1 and mcon change only where the router's vias onto cell pins changed, since each such
via carries an li1 and an mcon square of the same size.

What the views leave out
------------------------

* Rev C has no views of its own (see Rev C).
* The SRAMs have typical Liberty views only, so every SRAM path in the models and in the block's
  own timing rests on that view with a 10% derate at every corner. SRAM timing is an estimate.
* SRAM power is their Liberty power with the specification's 4 mW per macro added on top, so the
  power, rail currents and drop above are upper estimates (see Power).
* The models carry no arc from ``rst_n`` or ``ring_rst_n`` (see Resets).
* The models' setup and hold arcs hold the block's own 5% derates, and their clock-to-output
  arcs are nominal, so the top must put its 5% early and late cell derate on the block's
  instance as on every cell. Read so, no port check of a model of either release was more than
  10 ps optimistic against the routed block, and in release 1.1 none more than 2 ps (Mitre-FFE
  physical design, section Hand-off views; run 017).
* The models and the SPEF are written without a driving cell on the ports, so their clock
  insertion counts from an ideal edge at the ``clk`` pin. The tables under Clocks, like sign-off
  and the clock report, put a ``sky130_fd_sc_hd__buf_4`` at the pin. In release 1.0 that cell
  added about 0.39 ns at ss: with the views' SPEF and no driver, the registers saw a mean ``clk``
  arrival of 1.996 ns and a latest one of 2.239 ns, against 2.386 and 2.627 ns (run 013). In
  release 1.1 the views check reads a mean arrival of 2.196 ns at ss without the driver, against
  the table's 2.701 ns, 0.51 ns apart (run 017). In the top, the SoC's own clock net and driver take the place
  of that cell, so a top balanced with the models is balanced to the clock that its own tree
  delivers.
* No metal density fill (see Layers and keep-out).
* The open items of the Mitre-FFE README, section Closed and open, hold for these views too.
  Those that touch integration are given above. The others concern the testbench, the number of
  level-0 lanes, the surviving mutants and the proof of the layout after the clock tree, and
  change no view.
