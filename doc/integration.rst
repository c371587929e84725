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
Rev C).

Release 2.0 adds a speed grade. At 100 MHz ``clk`` runs at 10.0 ns in functional mode, and every
other target, the port budgets included, stays that of the 75 MHz grade. The Makefile's
``CLK_PERIOD`` sets the functional period of the constraints, the views and the checks below. It
is 10.0 ns by default, and ``CLK_PERIOD=13.333`` gives the 75 MHz grade.

The layouts of release 2.0, built for 10 ns, do not exist yet. Every figure below was measured on
release 1.2's layouts of the three revisions (run 018), which were built for 75 MHz, from copies
of their routed databases. We ran ``make views_check``, ``views_check_revb`` and
``views_check_revc`` with their bad cases, and ``make integration_report``,
``integration_report_revb`` and ``integration_report_revc``, each with ``CLK_PERIOD=10.0``. The
views checks and the integration reports were run once more with ``CLK_PERIOD=13.333``. Every
figure must be measured again on release 2.0's layouts.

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
the same models with its own clock. Rev C's views written with 10.0 and with 13.333 ns had the
same SPEF, LEF, netlist, shift constraints and fast model, byte for byte, and slow and typical
models that each differed in the last digit of one table entry.

Each corner is written in a session of its own, since with several corners loaded the fast model
would take the slow clock-to-output delays and hide hold misses at the top. Each session's log
names the libraries that it held. In all three revisions each corner's session held that corner's
cell library and the two SRAM views alone. The fast models carry the fast corner's delays: from
``clk`` to ``out_valid``, at the smallest clock slew and load of the tables, Rev C's models give
4.03 ns at ss, 2.17 ns at tt and 1.42 ns at ff.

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

With ``CLK_PERIOD=10.0`` the models agree with the block at every corner of every revision, and the
three checks fail at ss only, because three input ports miss their budgets in the block itself.

==========  ========  ===========  ===========  ==============================  =======
Revision    Corner    Largest      Largest      Port checks that miss           Result
                      optimism     pessimism    (worst model slack)
==========  ========  ===========  ===========  ==============================  =======
Rev A       ss        0.001 ns     0.004 ns     3 (``out_ready`` -2.751 ns)     FAIL
Rev A       tt        0.001 ns     0.069 ns     none                            PASS
Rev A       ff        0.000 ns     0.001 ns     none                            PASS
Rev B       ss        0.001 ns     0.004 ns     3 (``out_ready`` -2.746 ns)     FAIL
Rev B       tt        0.001 ns     0.070 ns     none                            PASS
Rev B       ff        0.000 ns     0.048 ns     none                            PASS
Rev C       ss        0.001 ns     0.004 ns     3 (``out_ready`` -2.744 ns)     FAIL
Rev C       tt        0.001 ns     0.068 ns     none                            PASS
Rev C       ff        0.000 ns     0.001 ns     none                            PASS
==========  ========  ===========  ===========  ==============================  =======

Each corner has 242 port checks. The three that miss are the setup checks of ``in_valid``,
``in_tile_start`` and ``out_ready`` at ss, the paths from the ports that the 10 ns grade must
close in its own layouts. With ``CLK_PERIOD=13.333`` the same layouts meet every budget, and the
checks of all three revisions pass at every corner with the same optimism and pessimism. The bad
cases failed in all three revisions with 313, 325 and 326 faults at 10.0 ns, and Rev C's bad case
failed at 13.333 ns too.

Rev C's port slacks at 10.0 ns, the worst of each port group, read from its models in the check's
top (``make views_check_revc``). The routed block's own slack agrees with each figure within 2 ps,
except ``in_ready`` setup at tt, where the block reads 2.527 ns and the model 68 ps less.

==================  ==========  =========  ==========  =========  ==========  =========
Ports               ss setup    ss hold    tt setup    tt hold    ff setup    ff hold
==================  ==========  =========  ==========  =========  ==========  =========
``in_*``            -1.240      0.463      1.621       0.182      2.647       0.088
``in_ready``        0.801       1.331      2.459       0.675      3.120       0.421
``out_*``           0.510       0.999      1.634       0.485      2.087       0.293
``out_ready``       -2.744      0.857      0.110       0.373      1.193       0.207
``ring_in_*``       15.518      0.669      18.625      0.333      19.719      0.180
``ring_out_*``      19.710      1.406      20.601      0.711      20.948      0.451
==================  ==========  =========  ==========  =========  ==========  =========

The worst ``in_*`` setup is ``in_valid``, with ``in_tile_start`` at -1.112 ns. At 13.333 ns every
setup slack of ``clk``'s ports is 3.333 ns higher at every corner (``in_valid`` +2.093 and
``out_ready`` +0.589 ns at ss), and the ring ports and every hold slack are unchanged.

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
constraints of the functional mode, by the integration report on release 1.2's layouts. The
arrivals do not depend on the period. The figures include the constraints' 5% late derate, as the
clock report and sign-off read them, so the maximum at ss is the insertion that the README gives.
The report files hold the figures without the derate too. The clock report reads the same
arrivals in shift mode. Registers include the scan lockup latch.

Rev A (``make integration_report``), in ns:

============  ==========  ============  =================  =================
Corner        Clock       Sinks         Registers          SRAM clock pins
                                        min / mean / max   min / mean / max
============  ==========  ============  =================  =================
ss_100C_1v60  clk         17,322 + 16   2.284 2.646 2.879  2.510 2.666 2.746
tt_025C_1v80  clk         17,322 + 16   1.276 1.465 1.612  1.416 1.507 1.561
ff_n40C_1v95  clk         17,322 + 16   0.863 0.988 1.092  0.963 1.026 1.063
ss_100C_1v60  ring_clk    48            0.614 0.800 1.249  none
tt_025C_1v80  ring_clk    48            0.344 0.441 0.673  none
ff_n40C_1v95  ring_clk    48            0.235 0.298 0.449  none
============  ==========  ============  =================  =================

Rev B (``make integration_report_revb``), in ns:

============  ==========  ============  =================  =================
Corner        Clock       Sinks         Registers          SRAM clock pins
                                        min / mean / max   min / mean / max
============  ==========  ============  =================  =================
ss_100C_1v60  clk         17,342 + 16   2.289 2.654 2.882  2.517 2.675 2.749
tt_025C_1v80  clk         17,342 + 16   1.279 1.468 1.613  1.419 1.512 1.562
ff_n40C_1v95  clk         17,342 + 16   0.865 0.990 1.093  0.965 1.028 1.063
ss_100C_1v60  ring_clk    52            0.623 0.797 1.260  none
tt_025C_1v80  ring_clk    52            0.349 0.440 0.678  none
ff_n40C_1v95  ring_clk    52            0.239 0.298 0.453  none
============  ==========  ============  =================  =================

Rev C (``make integration_report_revc``), in ns:

============  ==========  ============  =================  =================
Corner        Clock       Sinks         Registers          SRAM clock pins
                                        min / mean / max   min / mean / max
============  ==========  ============  =================  =================
ss_100C_1v60  clk         17,342 + 16   2.291 2.658 2.884  2.518 2.679 2.753
tt_025C_1v80  clk         17,342 + 16   1.280 1.471 1.615  1.420 1.514 1.563
ff_n40C_1v95  clk         17,342 + 16   0.866 0.991 1.094  0.966 1.030 1.064
ss_100C_1v60  ring_clk    52            0.623 0.797 1.260  none
tt_025C_1v80  ring_clk    52            0.350 0.440 0.679  none
ff_n40C_1v95  ring_clk    52            0.239 0.298 0.453  none
============  ==========  ============  =================  =================

The SRAM clock pins sit inside the registers' spread at every corner, and their mean is within
44 ps of the registers' mean (21 ps at ss). A neighbour balanced to the registers' mean is
therefore balanced to the SRAMs too. ``clk`` arrives within 4 ps of Rev B's in Rev C, and within
9 ps of Rev A's in Rev B.

The clock arrives earlier than in release 1.1, whose registers saw a mean of 2.701 ns at ss in
Rev A (run 016). A top that was balanced to release 1.1 must therefore be balanced again, and
once more to the layouts of release 2.0.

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
``INTEGRATION_SIGNOFF_REVC`` name, by default the 75 MHz sign-off folders of the three revisions,
and fails where that run's ``clk`` period is not ``CLK_PERIOD``. No whole sign-off of these
layouts has been run at 10 ns, so with ``CLK_PERIOD=10.0`` every other figure of the three reports was measured and each
report failed on that alone. With ``CLK_PERIOD=13.333`` the three reports passed and gave the 75 MHz
figures below, from the sign-off runs of run 018.

======================================  ============  ============  ============
Figure at 75 MHz (run 018)              Rev A         Rev B         Rev C
======================================  ============  ============  ============
power in the workload, tt               135.8 mW      131.8 mW      132.0 mW
of which the SRAMs                      59.0 mW       59.0 mW       59.0 mW
current per rail                        75.4 mA       73.2 mA       73.3 mA
of which the SRAMs                      32.8 mA       32.8 mA       32.8 mA
largest current at one strap end        3.03 mA       3.00 mA       3.00 mA
static drop, VPWR                       0.85%         0.81%         0.81%
                                        (15.3 mV)     (14.5 mV)     (14.5 mV)
static drop, VGND                       0.81%         0.77%         0.78%
                                        (14.7 mV)     (13.9 mV)     (14.0 mV)
drop left for the SoC, worst rail       2.15%         2.19%         2.19%
                                        (38.7 mV)     (39.5 mV)     (39.5 mV)
======================================  ============  ============  ============

The current per rail is the sum over the 62 sources of sign-off's drop analysis, and equals the
power over 1.8 V. The largest single source is a VGND strap end (2.49 mA on VPWR in Rev A). The
workload is the testbench's sustained run of back-to-back stacks.

The figures at 100 MHz need each revision's whole sign-off run under its 100 MHz configuration,
on the layout that the report reads. Until then the speed grade's power goal of 186.7 mW bounds
the current at 103.7 mA per rail. That run also counts 5.4 mW for each SRAM in place of 4 mW,
the 75 MHz figure scaled with the clock.

The drop limit of 3% (54 mV) holds per rail from the SoC's supply to any cell, so the block's
drop and the SoC's drop up to the strap ends add. The SoC's grid must keep its own drop at the
block's strap ends within what is left.

The SRAMs' share is an upper estimate. Sign-off counts each SRAM's power from its Liberty view on
the workload and then adds the power per macro that the specification asks us to assume (32 mW
for the eight at 75 MHz), so both are in the power, the current and the drop above. The SRAMs thus
make up 43% of Rev A's power and current, and the added 32 mW alone 17.8 mA per rail.

Layers and keep-out
-------------------

Signals and clocks use met1 to met4, and met5 carries only the supply straps. Measured by the
integration report on release 1.2's layouts:

=====  ==========  ===============================  ==========================  ================
Layer  Direction   Signal wire (Rev A, B, C)        Supply shapes               Abstract
                                                                                obstruction
=====  ==========  ===============================  ==========================  ================
met1   horizontal  0.89, 0.92 and 0.92 m            0.48 um rails in every row  whole outline
met2   vertical    1.06, 1.07 and 1.08 m            via stack pads              whole outline
met3   horizontal  0.55, 0.58 and 0.59 m            via stack pads              whole outline
met4   vertical    0.39, 0.40 and 0.40 m            22 VPWR and 23 VGND straps  whole outline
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
0      ``scan_in[0]``  ``scan_out[0]``  2,171        2,175                ``clk``             none
1      ``scan_in[1]``  ``scan_out[1]``  2,171        2,175                ``clk``             none
2      ``scan_in[2]``  ``scan_out[2]``  2,171        2,174                ``clk``             none
3      ``scan_in[3]``  ``scan_out[3]``  2,171        2,174                ``clk``             none
4      ``scan_in[4]``  ``scan_out[4]``  2,171        2,174                ``clk``             none
5      ``scan_in[5]``  ``scan_out[5]``  2,171        2,174                ``clk``             none
6      ``scan_in[6]``  ``scan_out[6]``  2,171        2,174                ``clk``             none
7      ``scan_in[7]``  ``scan_out[7]``  2,172        2,173                ``clk``, then       ``scan_lockup_7_0``
                                                                          ``ring_clk``
=====  ==============  ===============  ===========  ===================  ==================  ==================

The lockup latch is a ``sky130_fd_sc_hd__dlxtn_1``, open while ``clk`` is low, between the last
``clk`` flop and the first ``ring_clk`` flop of chain 7. ``scan_in`` and ``scan_out[6:0]`` belong
to ``clk`` and ``scan_out[7]`` to ``ring_clk``.

Shift runs both clocks at 25 MHz in both speed grades, with ``scan_en`` and ``test_mode`` high and
both resets high. Each scan port, and each pixel and ring port, has 40% of the period (16 ns)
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
tree, pins, pin order and outline unchanged, and met5 and via4 as well (run 018). Rev C therefore
has Rev B's outline, pins and pin order, supply grid and clock tree, and it is timed with the same
constraints in both modes.

Rev C has views of its own (``make views_revc``), written from CO-3's database. Rev B's models do
not stand in for them. The identity bit puts spare gates on the path from ``ring_in_valid`` to the
register of ``ring_out_data[1]``, and the rewired nets change the parasitics inside the block. We
read Rev B's models into Rev C's check at 10.0 ns, and they were optimistic at ``ring_in_valid``
setup by 0.033 ns at ss and 0.014 ns at tt, beyond the check's 0.010 ns, and by 0.006 ns at ff.

Every revision's last layout step writes a spare report, one line a spare cell:
``build/flow/final/spares.rpt`` (Rev A), ``build/revb/co2/spares.rpt`` (Rev B) and
``build/revc/final/spares.rpt`` (Rev C). Its columns are the instance, the cell without the
library prefix, the lower left corner in um (x and y), the status (``fixed`` for every spare)
and the use, ``used`` once an input leaves the module's tie net (a diode once its pin has a net)
and ``free`` otherwise. Of the 1,084 spares, none is used in Rev A and Rev B and 261 in Rev C.
The spares are ordinary cells in the netlist and the GDS, so the top's LVS and DRC see them as
such.

A Rev C stepping from Rev B's wafers takes nine new masks, li1, mcon, met1, via, met2, via2,
met3, via3 and met4 (``make masks``, run 018). Every front-end mask, via4 and met5 stay those of
Rev B. li1 and mcon change only where the router's vias onto cell pins changed, since each such
via carries an li1 and an mcon square of the same size.

What the views leave out
------------------------

* The layouts of release 2.0 have not been built. The views of release 1.2's layouts miss the
  setup budgets of ``in_valid``, ``in_tile_start`` and ``out_ready`` at 10 ns (see Views check),
  and no figure here holds for the layouts that will close them.
* The rail currents at 100 MHz have not been measured (see Power).
* The SRAMs have typical Liberty views only, so every SRAM path in the models and in the block's
  own timing rests on that view with a 10% derate at every corner. SRAM timing is an estimate.
* SRAM power is their Liberty power with the specification's power per macro added on top, so the
  power, rail currents and drop above are upper estimates (see Power).
* The models carry no arc from ``rst_n`` or ``ring_rst_n`` (see Resets).
* The models' setup and hold arcs hold the block's own 5% derates, and their clock-to-output
  arcs are nominal, so the top must put its 5% early and late cell derate on the block's
  instance as on every cell. Read so, no port check of any revision's models was more than 1 ps
  optimistic against the routed block at either grade (see Views check).
* The models and the SPEF are written without a driving cell on the ports, so their clock
  insertion counts from an ideal edge at the ``clk`` pin. The tables under Clocks, like sign-off
  and the clock report, put a ``sky130_fd_sc_hd__buf_4`` at the pin. The views check reads a
  mean arrival of 2.174 ns at ss in Rev A without the driver (2.183 ns in Rev C), against the
  table's 2.646 ns (2.658 ns), 0.47 ns apart. In the top, the SoC's own clock net and driver take
  the place of that cell, so a top balanced with the models is balanced to the clock that its
  own tree delivers.
* No metal density fill (see Layers and keep-out).
* None of the models has been read into an SoC.
* The open items of the Mitre-FFE README, section Closed and open, hold for these views too.
  Those that touch integration are given above. The others concern the testbench, the number of
  level-0 lanes, the surviving mutants and the proof of the layout after the clock tree, and
  change no view.
