Clock-pin and data slew on the hand-built tree
==============================================

The tree of run 006 met the insertion limit, but sign-off's ``clocks`` check failed on the clock-pin
slew at tt:

::

    fail slew/func/tt_025C_1v80: 213.98 ps (at most 150),
         u_pyramid/u_g2_bank/g_set[0].g_row[0].row_data[4]$_DFF_P_/CLK; 2139 of 17330 pins over

Each gate copy drove up to 16 registers spread over 120 um, so a ``sdlclkp_4`` saw the pins and
about 250 um of wire. We traced one of the worst pins: its copy drove 6 registers over 124 by 114 um.
Three rounds on the layout of RTL 2fc725e followed, each judged with
``signoff run --only clocks,slack,electrical`` (about 5 minutes).

==================================================  ===================  ======================  ===========
Change                                              clock pins over at   data or tree pins over  insertion /
                                                    tt (worst)           0.5 ns at ss (worst)    skew at ss
==================================================  ===================  ======================  ===========
run 006: copies of 16 within 120 um                 2,139 (214 ps)       not judged              2.599 / 0.549
copies of 8 within 120 um                           32 (192 ps)          10 (0.687 ns)           2.828 / 0.639
copies of 8 within 60 um, level 4 kept at clkinv_8  14 (155 ps)          10 (0.51 ns)            2.787 / 0.574
ring gate's output listed for the ring tree,        0                    33 (0.585 ns)           2.776 / 0.584
repair with a 20% slew margin
tie cells split per load after placement            see sign-off below                           2.627 / 0.603
==================================================  ===================  ======================  ===========

* The 0.687 ns pins were inputs of level-3 inverters whose level-4 driver the balancing step had
  shrunk to ``clkinv_4``. Level 4 now stays at ``clkinv_8``.
* The last 14 clock pins were the ring node's registers behind its own clock gate. The tree builder
  builds a tree behind a gate only for a listed net, so the gate's output is now listed beside
  ``ring_clk``. This left the ring clock with 0.64 ns of skew between its gated and free registers,
  which the ring's budgets, counted from its pin with 18 ns on each side, easily absorb.
* The remaining data pins were the D inputs of registers kept with a constant value. One ``conb_1``
  drove 45 of them across the collapse. ``repair_tie_fanout`` now gives each load its own tie cell
  after global placement (91 cells).

The clock report after the last change, routed with maximum RC at ss:

::

    CLOCK ss_100C_1v60 func clk insertion 2.627 skew 0.603 slew 0.449 (max RC)
    CLOCK tt_025C_1v80 func clk insertion 1.475 skew 0.333 slew 0.281 (nom RC)

Sign-off on this layout (``signoff run signoff/mitre_ffe.toml -j 12 --record``, flow of commit
a2d587b) passed every check:

::

    PASS  electrical   19 of 19 items passed, 272 s
    PASS  slack        45 of 45 items passed, 277 s
    PASS  clocks       16 of 16 items passed, 458 s
    PASS  ir           2 of 2 items passed, 732 s
    PASS  drc          3 of 3 items passed, 2231 s
    SIGNOFF PASS mitre_ffe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========================  ==================
Figure                       Run 007
===========================  ==================
setup slack, ss func         +0.475 ns
setup slack, ss shift        +2.116 ns
hold slack, ff               +0.139 ns
port registers from mean     0.423 ns
static drop per rail         1.08% (19.4 mV)
power, workload              162.9 mW
cells without taps           66,128
utilization                  50.9%
===========================  ==================

``make check_final dft`` then passed: the placement check on the final DEF, equivalence of the
placed netlist, the scan shift through all eight chains and the four-state reset check. The ring
clock's skew rose to 0.64 ns with its gate's output in the tree; no limit applies to it, and its
paths pass with the port budgets counted from the ring_clk pin.
