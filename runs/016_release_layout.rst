Release 1.1 layouts
===================

Run 015's layout G passed the sign-off checks it was judged by, but the project's own checks and
whole sign-off runs of both revisions found six misses more. This run mended each at its cause,
rebuilt both revisions in the working checkout at eight threads, and ran the whole sign-off of
each with ``--record``, which wrote their figures into ``runs/signoff.csv``. Rev A is the layout of
commit 90fdefc, Rev B that of the same commit with the change to ``flow/eco_co2.tcl`` that the next
commit carries.

Misses and mends
----------------

============================================  ==========================================  ===================================
miss                                          cause                                       mend
============================================  ==========================================  ===================================
CO-1 stage, lane 0: 62.1% of cell area        nothing kept room beside the stage's        three free sites on each side of
around the capturing registers (limit 60%)    capturing registers                         these registers (57.8%)
slew 0.5026 ns at ss on ``cts_l5_7/A``        one ``clkbuf_16`` drove each root wire      a second ``clkbuf_16`` halfway
                                              from the clk pin into the band              along each root wire
clock pin slew 152.6 ps at tt                 a gate copy of 8 registers spread over      copies within 60 um (131.4 ps)
                                              80 um
Rev B: slew 2.6 ns at ss on scan nets, 180    CO-2's scan splices joined registers far    the scripts repair every net that
fF on a register's output                     apart; the repair held all nets of Rev A    the change rewired
                                              that no new cell touched
Rev B: clock pin slew 182 ps at tt on the     drawn toward the core, far from its leaf    beside the leaf buffer
clamp request's synchronizer
Rev B: clock pin slew 170 ps at tt on a       free leaves stand further apart behind      beside the leaf buffer where the
clamp queue register                          the enable gates                            leaf would reach 0.2 ns at ss
============================================  ==========================================  ===================================

The repeaters took the clock insertion at ss from 2.35 to 2.57 ns (sign-off's mean arrival), and
the smaller copies took power from 134.05 to 135.05 mW.

Sign-off
--------

::

    Rev A, signoff run signoff/mitre_ffe.toml --record
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitre_ffe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    Rev B, signoff run signoff/mitre_ffe_revb.toml -D revb=build/revb --record
    PASS  frozen       7 of 7 items passed, 300 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitre_ffe_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check of each run passed. ``lock`` was judged (the working checkout sits beside the
locked limits).

Figures
-------

=======================================  ==============  ==============  ==============
figure (sign-off)                        release 1.0     Rev A           Rev B
=======================================  ==============  ==============  ==============
power on the workload                    162.89 mW       135.05 mW       131.12 mW
cell area                                990,807 um2     814,359 um2     818,360 um2
placed cells                             66,128          57,352          57,769
setup at ss, func and shift (ns)         +0.475, +2.116  +0.239, +5.015  +0.239, +5.010
hold at ff, both modes (ns)              +0.139          +0.099          +0.098
mean clock arrival at ss                 2.289 ns        2.571 ns        2.586 ns
clock skew                               0.621 ns        0.612 ns        0.612 ns
worst clock pin slew at tt               123.7 ps        131.4 ps        131.4 ps
static drop, worst rail                  1.08%           0.84%           0.80%
wire length                              3.17 m          2.87 m          2.94 m
clock, register, logic, SRAM power (mW)  38.5, 49.7,     30.8, 32.5,     30.2, 30.2,
                                         15.8, 59.0      12.9, 59.0      11.7, 58.9
=======================================  ==============  ==============  ==============

Release 1.0's column is Rev A of run 013. The tile interval (384 cycles), the stack overhead (454),
the die area and the mutant scores (26 of 30, 17 of 20) are unchanged in both revisions. CO-1
changed 186 cells and CO-2 228, none of Rev A's moved.
