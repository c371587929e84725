Speed grade at 100 MHz
======================

Release 2.0 adds a 100 MHz grade (``clk`` at 10.0 ns in func) to the three revisions on the same
outline, pins, SRAM places and power grid. This record covers the measurement of release 1.2
against 10.0 ns, the trial layouts that decided what to change, and the layouts that release 2.0
builds. Each revision now has one layout, built for 10.0 ns, which both grades sign off.

Before: release 1.2 at 10.0 ns
------------------------------

Sign-off timed release 1.2's layouts against 10.0 ns (``--only timing`` with
``signoff/mitre_ffe_100*.toml``), and ``make worst_paths`` listed the failing endpoints, which
``flow/census.py`` counts by class. The two agree within four endpoints.

========================================  ========  ========  ========
figure at ss, 10.0 ns                     Rev A     Rev B     Rev C
========================================  ========  ========  ========
setup slack (sign-off)                    -3.059    -3.148    -3.148
failing endpoints (sign-off)              3,668     3,683     3,729
total negative slack, ns (sign-off)       -4,799    -4,890    -4,935
========================================  ========  ========  ========

=====================================  ============  ===========  ==============
class (Rev A, ``make worst_paths``)    endpoints     worst, ns    total, ns
=====================================  ============  ===========  ==============
collapse                               1,850         -2.992       -2,693.0
Gaussian reduce                        230           -3.060       -382.3
select_l0 squares and energy           211           -2.986       -346.7
residual                               154           -2.930       -286.7
select_l12 expand                      138           -2.998       -210.6
select_l0 expand                       62            -3.023       -103.9
select_l12 energy and vote             67            -2.721       -89.0
from a port                            95            -2.697       -159.2
other control and queues               864           -2.924       -538.0
=====================================  ============  ===========  ==============

No failing path started at SRAM read data. In Rev B the CO-1 margin stage failed at 15 endpoints
(-0.471 ns) and CO-2's clamp test at 4 (-2.733 ns), and in Rev C the quarter margin at 60
(-1.851 ns). The collapse's count is mostly the G1' and G2' stores (1,536 enable flops behind one
sum and clamp) and the output queue.

Trials
------

Each trial is Rev A from synthesis to the routed database, timed by ``make worst_paths``, whose
extraction equals sign-off's (run 020).

=====  ======================  ==========  ===========  ==========  =====================
trial  RTL, synthesis aim      placed WNS  routed WNS   failing     what failed
=====  ======================  ==========  ===========  ==========  =====================
t100   release 1.2, 10.0 ns    -1.136      -0.770       113         ``out_ready`` (84),
                                                                    ``in_*``, L0 squares
t90    release 1.2, 9.0 ns                 -0.199       86          ``out_ready`` only
a21    7228916, 9.0 ns                     +0.476       0
=====  ======================  ==========  ===========  ==========  =====================

* Synthesis against 10.0 ns chose faster adder forms by itself (43,042 cells at 13.333 ns,
  46,478 at 10.0 ns, 48,786 at 9.0 ns). In t100 the register paths that still failed after
  routing, the L0 lanes' squares (-0.442 ns) and a collapse adder (-0.012 ns), lost 0.29 to
  0.37 ns to the clock tree's skew and buffered wires. Synthesis now aims at 9.0 ns
  (``SYNTH_PERIOD``), and in t90 no register path failed.
* ``out_ready`` has 6.7 ns outside the block, so about 2.2 ns inside. It drove the queue's
  pointers, count, the port register's 49 loads and the collapse's credits. The skid register,
  the fifth queue place and a port register without reset (commits 5dbd5b0 and 7228916) leave it
  the port register's load and the skid valid alone. The input unit's next state was formed
  from registers for both outcomes of an accepted beat (74b848b, 7228916).
* The sums of the collapse are registered for CO-2's clamp test, which adds a cycle to the
  output path (stack overhead 455 cycles, 454 before).
* Power on the workload at 100 MHz: 182.83 mW for t90, 181.74 mW for a21, against the goal of
  186.7 mW.

A first trial of the new RTL (a20) sized its core from its netlist at 45% and grew the outline
to 3,014.38 x 1,884.96 um, which the die area goal does not allow. The floorplan now keeps the
core frozen at the RTL freeze, 2,996.90 x 1,874.08 um, which the 10 ns netlist fills to 45.5%.

Change orders on the candidate
------------------------------

On the candidate's routed database (build of the RTL freeze below) the change orders ran as the
release builds them, against 10.0 ns, in the flow's timing.

* CO-1 first added 310 cells, over its limit of 300: 270 in the five margin blocks and 40 repair
  buffers, which Rev A's hold buffers on the bare register-to-register paths needed once they
  drove the blocks' inputs over tens of um. CO-1 now reads each stored code at its register,
  since the block's delay takes the hold buffers' place: 273 cells, 0 moved, margin stage
  +3.136 ns, hold +0.102 ns.
* CO-2: 286 cells, 0 moved; its test, mark, request and ring stages +6.46, +1.53, +7.08 and
  +7.49 ns.
* CO-3 (Rev C): 515 spares wired (112 buffers), 611 nets rerouted, no cell added, removed,
  moved or resized; margin stage +1.292 ns.
* ``make co1_stage`` on Rev A: 8.039 to 8.253 ns of slack against its 7.5 ns, and lane 3 at
  61.0% density with six free sites beside the capturing registers, 59.7% with eight.

RTL freeze of the speed grade
-----------------------------

With the placed base at +0.476 ns and every change order within 5% of the period at ss, the
speed grade's RTL was frozen at commit 7228916. Later commits change no file of ``rtl/``.

The ring run at 10.0 ns
-----------------------

The locked testbench passes every run at 13.333 ns. At 10.0 ns its ``ring`` run fails one check,
``cut stacks' status reads met only phases 100 of ring_clk``, on the RTL of release 1.2 and on
every RTL since, and the Rev B and Rev C benches fail it alike. The check reads each cut stack's
status at the first ``ring_clk`` edge past a bound dated from the rise of ``in_ready``, and asks
that these reads fall in each of three ``clk`` cycles.

* At 10.0 ns ``ring_clk`` is exactly four ``clk`` cycles, so the phase between the clocks never
  drifts. At 13.333 ns the half period rounds to 1 ps and sweeps the phases.
* The runs shift their push by 0, 1 or 2 cycles, but a shift of one cycle resumes at the edge
  where the source takes the beat, so the stacks start in two phases.
* From a stack's first beat to the rise of ``in_ready`` after the padding takes 767 or 1,151
  cycles, both 3 modulo 4. A cut tile and its padding take 384 cycles wherever the cut falls,
  since both run at the input's rate of two quads in three cycles.

Every read therefore lands in one phase. A scratch copy of the bench with the tie broken gave
``110``, and a 10.001 ns clock ``110``; neither passes. No design that keeps the input's rate
and the bench's finishing rule can pass the check at exactly 10.0 ns, so it stands in
``tb/pending`` for the 100 MHz configurations (with the ``gatesim``, ``coverage`` and
``mutants`` items that need every run to pass), and the 100 MHz grade is not signed off.
Every other check of those runs passes (design review, row 47).

Not run or not checked
----------------------

* The trials t100, t90, a20 and a21 were not signed off whole. a21 had one whole sign-off run at
  10.0 ns on its DEF, which passed every check but the ring run's items, and ``drc`` and ``lvs``,
  which read a GDS that the trial had not yet rewritten.
* The scratch benches of the phase analysis are not kept.
