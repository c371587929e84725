Release 1.0
===========

Release 1.0 is commit ee330ab. ``make release THREADS=8`` ran in a fresh clone of that commit,
beside the working checkout, with an empty build folder. It built both revisions to GDS and ran
the sign-off command on each under its release bars (``--release``), under which nothing may be
open. It then ran the project's own checks, wrote both revisions' hand-off views and checked them
against their routed blocks, wrote the worst paths and the integration figures, and ran the mutant
proofs and their broken copies. It ended with exit 0 after 68 minutes 48 seconds.

Since run 011, CO-2 counts a clamp when its quad is first presented at the port, which adds the
clamp marks of the output queue to Rev B's RTL patch and layout. The views check allows 10 ps of
optimism (run 012), the bench dates a cut stack's status bound from the end of its padding, and
Rev B's bench checks the clamp blackout after a ring reset to the cycle and takes clamped quads
through every place of the output queue.

Rev A's final DEF came out byte for byte that of runs 007 and 011 (SHA-256 909aacc3...). Rev B's
is new (8cfeecf8...), and the same file as a build of the same commit in the working checkout.

Verdicts
--------

::

    Rev A, signoff run signoff/mitre_ffe.toml --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 893 s
    PASS  drc          3 of 3 items passed, 1824 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mitre_ffe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    Rev B, signoff run signoff/mitre_ffe_revb.toml --release
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 319 s
    PASS  bench        16 of 16 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 1073 s
    PASS  drc          3 of 3 items passed, 1819 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mitre_ffe_revb: 31 passed; not applicable: rebuilt, levels, faults

Every other check of each run passed too. The clone stands beside the folder that holds the
locked limits, so ``lock`` was judged this time (in run 011 it was not applicable), and ``goals``
holds the die area to the locked outline. Nothing is on the pending list.

Figures
-------

===================================  ==================  ==================  ==================
Figure                               Rev A, run 013      Rev B, run 013      Rev B, run 011
===================================  ==================  ==================  ==================
setup slack, func, ss / tt / ff      +0.475 +3.743       +0.474 +3.658       +0.473 at ss
                                     +4.705 ns           +4.649 ns
setup slack, shift, ss / tt / ff     +2.116 +5.611       +2.114 +5.609
                                     +7.088 ns           +7.088 ns
hold slack, func, ss / tt / ff       +0.538 +0.259       +0.582 +0.259       +0.127 at ff
                                     +0.139 ns           +0.138 ns
hold slack, shift, ss / tt / ff      +0.588 +0.260       +0.591 +0.259
                                     +0.139 ns           +0.138 ns
clk insertion, ss / tt / ff          2.627 1.475         2.631 1.476         2.630 at ss
                                     1.016 ns            1.017 ns
clk skew, ss / tt / ff               0.603 0.333         0.581 0.320         0.582 at ss
                                     0.234 ns            0.227 ns
static drop, worst rail              1.08% (19.4 mV)     1.03% (18.5 mV)     1.03%
power in the workload                162.9 mW            157.9 mW            157.8 mW
cells placed (sign-off)              66,128              66,544              66,454
cells synthesized (sign-off)         43,034              43,517              43,050
die area                             5,720,015 um2       5,720,015 um2       same
mutants, all and control             26/30, 17/20        26/30, 17/20        26/30, 17/20
tile interval, stack overhead        384, 454            384, 454            384, 454
===================================  ==================  ==================  ==================

Rev A's figures equal run 011's. Rev B's CO-2 now adds 212 cells (66 of the change, 146 of
repair) where it added 120, and moves none; its setup slack moved by +1 ps and its hold slack by
+11 ps. The clock insertion and skew come from the clock report (``make clock_report``,
``make revb_checks``), the rest from the sign-off command.

Hand-off models
---------------

Largest difference between each corner's Liberty model in a one-instance top and the routed
block with its own parasitics, over 242 port checks (``make views_check``,
``views_check_revb``), in ns:

============  ======================  ======================
Corner        Rev A                   Rev B
              optimism / pessimism    optimism / pessimism
============  ======================  ======================
ss_100C_1v60  0.000 / 0.140           0.000 / 0.004
tt_025C_1v80  0.000 / 0.002           0.000 / 0.002
ff_n40C_1v95  0.000 / 0.002           0.000 / 0.034
============  ======================  ======================

No port check of either revision reads optimistic at any corner; the check fails above 10 ps.
``views_check_bad`` failed, as it must, with the slow model read as the fast one.

Own checks
----------

All passed in the same run: the clock report at every corner and mode of both revisions, the
placement check of both (chains of 2,166 or 2,167 flops in Rev A, 2,168 to 2,170 in Rev B), the
CO-1 stage (11.319 to 11.714 ns of slack at ss), the equivalence of the placed netlist with the
RTL, the scan shift through the eight chains and the four-state reset check of both revisions,
the worst paths, the integration figures of both revisions and their bad case, the four mutant
proofs (the slowest in 84 s) and each proof's failure on its broken copy.
