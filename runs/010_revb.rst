Rev B: the change orders on Rev A's routed database
====================================================

``make revb`` applies ``eco/co1`` and ``eco/co2`` (RTL and bench patches) to copies, synthesizes
the changed RTL for the equivalence check and the change blocks alone, and runs
``flow/eco_co1.tcl`` and then ``flow/eco_co2.tcl`` on Rev A's routed database (run 009's, which is
run 007's). ``signoff/mitre_ffe_revb.toml`` holds the same limits, a ``[frozen]`` table against
Rev A's final DEF and the crossings of the clamp flag. Five sign-off runs decided the layout.

==  ====================================================  ==================================
#   what failed                                           fix
==  ====================================================  ==================================
1   timing, clocks and the rest that read parasitics:     the changes' nets are named in
    ``[ERROR STA-1670] ... ss_100C_1v60.spef line 32496,  plain characters, their registers'
    syntax error`` at a net named after an escaped        names escaped as the design's are
    register of the block
2   ``frozen``: 30 start cells moved by up to 2.3 um in   the start's cells are locked while
    legalization, four of them in the clock tree; a       the new cells are legalized; the
    filler exception that matched nothing                 exception is gone
3   ``clocks``: ``slew/func/tt_025C_1v80: 156.65 ps (at   one unit of new registers a leaf,
    most 150), u_ring_node/u_clamp_sync/stage1/CLK; 32    the least loaded near it; the core
    of 17344 pins over``; ``record``: no Rev B row yet    block timed against the carry;
                                                          ``--record``
4   ``equiv`` and ``rtl``: ``1 of 17343 registers' next   a leaf is ungated only if buffers
    states differ ... u_ring_node.clamp_ack``, clocked    and inverters alone lead to the
    from a leaf below the ring node's register gate;      port; the ring registers are
    ``clocks``: 155.82 ps at the ring synchronizer,       legalized beside their leaf's
    drawn 700 um toward the core; ``ir``: the workload    buffer and held there
    on the final netlist read CLAMP 1 with no clamp
5   see below
==  ====================================================  ==================================

Between runs 4 and 5, ``signoff run --only equiv,clocks,slack,electrical`` on trial layouts
(4 minutes each) showed that the delay cells of run 4 were not the cause and that the ring leaf's
slew came back to 0.073 ns at tt (the clock report) with the registers beside its buffer.

Before those runs the first layout of CO-2 missed setup by 0.95 ns in the flow's own timing: the
clamp test and the request logic came after the adders' carry into bit 18, which settles near
11.8 ns at ss. Each pixel's test is now registered beside its adder, in the RTL patch and the
layout block alike (review row 20). Run 3 passed every other check, DRC and LVS included, and
``mutants``, ``gatesim``, ``equiv`` and ``rtl`` on the changed RTL.

Run 5 (``signoff run signoff/mitre_ffe_revb.toml -j 8 --record``, layout of commit 18fdbba's
scripts) passed every check:

::

    PASS  frozen       7 of 7 items passed, 380 s
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed, 479 s
    PASS  mutants      2 of 2 items passed, 1263 s
    PASS  drc          3 of 3 items passed, 2423 s
    SIGNOFF PASS mitre_ffe_revb: 30 passed; not applicable: rebuilt, levels, faults, record

``make revb_checks`` passed on the same layout: the clock report at every corner and mode (clk
2.630 ns of insertion and 0.582 ns of skew at ss), the placement check, the scan shift through the
eight chains and the four-state reset check on the changed RTL and its netlist.

===============================  ==================  ===============================
Figure                           Rev A (run 009)     Rev B (run 010)
===============================  ==================  ===============================
setup slack, ss, func            +0.475 ns           +0.473 ns
hold slack, ff                   +0.139 ns           +0.127 ns
static IR drop                   1.08%               1.03%
power in each workload run       162.9 mW            157.8 mW (its bench adds clamps)
cells counted by the command     43,034              43,050
cells placed, no taps or fill    66,128              66,454
cells added and moved            -                   324 and 0
mutants caught, all and control  26 of 30, 17 of 20  26 of 30, 17 of 20
tile interval, stack overhead    384, 454            384, 454
===============================  ==================  ===============================

Each layout script counts its own cells against the limit of 300 and fails over it: CO-1 added
203 (28 by repair) and moved none; CO-2 added 120 (84 by repair) and moved none. The flow's own
timing after CO-2: WNS +0.440 ns at ss, hold +0.151 ns at ff, no router violation.
Not run on Rev B: the hand-off views (``make views`` builds Rev A's only).
