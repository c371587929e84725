First clock tree and route
==========================

We built the clock tree, routed the placed layout of RTL 2fc725e with ``make route gds final_report``
and ran the whole sign-off once (``signoff run signoff/mitre_ffe.toml -j 8``). Routing closed on the
first attempt. The clock tree did not meet the insertion limit, and the sign-off run found five
implant spacing markers.

Clock tree
----------

The tree builder on its own gave far too deep a tree. Its estimate after placement, before any
extraction, put the latency at 3.85 to 4.01 ns at ss, with 14 levels. Tracing the latest registers
showed why: one clock gate served registers spread over the whole band (a select_l0 lane gate
reached from x = 744 to 2,595 um), so the tree behind the gate alone took 2 ns.

::

    u_select_l0/g_gate[2].u_gate/u_cell   1489 sinks  gate at 1.87 ns  registers at 4.13 to 4.20 ns
    u_collapse/u_gate/u_cell              2650 sinks  gate at 2.18 ns  registers at 4.11 to 4.14 ns

The stage now copies each such gate, one copy for each cluster of at most 48 registers within
350 um, each copy at the centre of its cluster. The copies share the gate's clock, enable and test
enable. Sign-off's RTL equivalence passed with the copies in (52,505 compare points, nine of them
on 20,000 random cycles).

=============================================  ==============  ===================
Tree                                           ss insertion    measured on
=============================================  ==============  ===================
builder alone                                  3.85 to 4.01    placement estimate
gate copies within 350 um                      3.96            nominal extraction
gate copies of at most 48 registers            3.87            maximum RC
plan's trunk and regions built by hand         4.57            placement estimate
=============================================  ==============  ===================

The hand-built tree (root at the pin, a trunk to the band, a west and an east branch, regions and
taps) lost because its long branches each drove several loads over 500 to 1,000 um, with slews of
0.5 to 1.4 ns at ss. The builder's own tree joins nodes in pairs and stays within 0.25 to 0.35 ns a
level, but needs nine or ten levels. Extracted wire delay is a few picoseconds a stage, so the
insertion is set by the number of cells in the path, not by distance.

Routing
-------

Global routing reported no overflow: 22 gcell edges went over the adjusted capacity, each with free
tracks left. Antenna repair after global routing added 66 diodes and 15 repeaters. The detailed
router ended with no marker, and the wiring check found no fault. The fast corner's hold slack on
the input ports fell to 0 ps once the wires were extracted, since the estimate had put the capture
registers 0.15 ns later than extraction did. A repair on extracted wires, which routes again and
keeps only what gains, now runs after detailed routing (1,499 hold buffers in its first round).

Sign-off
--------

=============  =========================================================================
Check          Result
=============  =========================================================================
slack          pass, setup +0.652 ns (func, ss), hold +0.146 ns (ff)
clocks         pass, port registers 0.237 ns from the mean arrival, clock pin slew 106 ps
routing, lvs   pass, no router marker, LVS clean with the SRAMs as black boxes
drc            fail, five npc.2 markers
bench and      error, the design's bench section listed no files at the time of the run
power, ir
record         error, no row yet in runs/signoff.csv
=============  =========================================================================

::

    FAIL  drc          3 of 4 items passed, 2494 s
            fail rule/npc.2: 5 of 'npc.2 : min. npc spacing ...' at (805.54, 814.51),
            (2124.36, 1184.46), (1613.30, 906.86) and 2 more

Every marker lay on the left edge of an ``and2_0`` abutting another cell (``a32oi_1``,
``o21ai_0``, a hold ``clkbuf_1``). The layout held 107 such abutments with ``and2_0`` or ``conb_1``.
Every legalization now keeps a free site on both sides of these two cells, the repair on extracted
wires included, and the next layout has no such abutment (run 005).

Not run: the project's clock report at tt and ff on this layout, and the hand-off views.
