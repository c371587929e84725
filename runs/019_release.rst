Release 1.2
===========

Release 1.2 is commit 7f21064; the previous release, 1.1, is commit 301ecc4 (run 017). ``make
release THREADS=8`` ran in a fresh clone of 7f21064, beside the working checkout, with an empty
build folder. It built the three revisions to GDS and ran the sign-off command on each under its
release bars (``--release``), under which nothing may be open. It then ran the project's own
checks, Rev C's comparison of masks with Rev B and its spare picture, wrote the hand-off views of
Rev A and Rev B and checked them against their routed blocks, wrote the worst paths and the
integration figures, and ran the mutant proofs and their broken copies. It ended with exit 0
after 92 minutes 2 seconds.

Release 1.2 adds 1,084 spare cells to Rev A's base layers, rebuilds Rev A and Rev B with them
(CO-1 and CO-2 unchanged in function), and makes Rev C, change order CO-3, from Rev B's routed
database with the spares and new wires alone (physical notes, sections Spare cells and Rev C;
run 018). The three final DEFs came out byte for byte those of run 018 (SHA-256 Rev A
60c8a0ed..., Rev B 306530b5..., Rev C c60af540...).

Verdicts
--------

::

    Rev A, signoff run signoff/mitre_ffe.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 989 s
    PASS  drc          3 of 3 items passed, 1610 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mitre_ffe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    Rev B, signoff run signoff/mitre_ffe_revb.toml --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 282 s
    PASS  mutants      2 of 2 items passed, 1062 s
    PASS  drc          3 of 3 items passed, 1615 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mitre_ffe_revb: 31 passed; not applicable: rebuilt, levels, faults

    Rev C, signoff run signoff/mitre_ffe_revc.toml --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 236 s
    PASS  mutants      2 of 2 items passed, 1033 s
    PASS  drc          3 of 3 items passed, 1464 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mitre_ffe_revc: 31 passed; not applicable: rebuilt, levels, faults

Every other check of each run passed. ``goals`` holds the die area to the locked outline and the
power and cell area to release 1.1's goals in all three. ``record`` compared the figures with
``runs/signoff.csv`` as commit 7f21064 holds it: Rev A's and Rev B's rows from run 018, and Rev
C's from a run 018 sign-off of the layout before the last slew mend, within 2% of this one (the
working checkout's rows were renewed after 7f21064 from Rev C's passing run). Rev C's frozen table
against Rev B's final DEF judged ports, placement, base layers, clock tree, pins, pin order,
outline, and met5 and via4 by layer. Nothing is on the pending list.

Own checks
----------

=================================  ===================================================
Check                              Result
=================================  ===================================================
clock report, Rev A, B, C          PASS at every corner and mode; at ss insertion
                                   2.879, 2.882 and 2.884 ns, skew 0.596, 0.592 and
                                   0.593 ns
placement check, Rev A, B, C       PASS
CO-1 stage (Rev A)                 PASS: +11.501 ns at worst, 57.3% at most
equivalence, scan shift, reset     PASS (Rev A); scan shift and reset PASS for Rev B
                                   and Rev C
registers changed by CO-3          71, as ``eco/co3/changed_registers.txt`` lists
masks, Rev B to Rev C              li1, mcon, met1, via, met2, via2, met3, via3, met4
                                   change; library placements the same
hand-off views, Rev A and Rev B    PASS at every corner, at most 0.001 ns optimistic;
                                   the bad case fails as it must
worst paths (Rev A)                +0.273 ns setup at ss, +0.101 ns hold at ff
integration figures, Rev A and B   PASS; the bad case fails as it must
mutant proofs                      four PASS, their broken copies FAIL as they must
=================================  ===================================================

Before and after
----------------

Sign-off's figures of run 017 (release 1.1) and of this run:

===========================  =========  =========  =========  =========  =========
figure                       1.1 Rev A  1.1 Rev B  1.2 Rev A  1.2 Rev B  1.2 Rev C
===========================  =========  =========  =========  =========  =========
placed cells                    57,352     57,769     58,297     58,723     58,723
spare cells                          -          -      1,084      1,084      1,084
spares in use                        -          -          0          0        261
cell area (um2)                814,359    818,360    823,728    827,826    827,826
power (mW)                      135.05     131.12     135.78     131.84     132.00
setup, func, ss (ns)            +0.239     +0.239     +0.274     +0.185     +0.185
setup, func, tt (ns)            +3.510     +3.500     +3.425     +3.426     +3.428
setup, func, ff (ns)            +4.574     +4.567     +4.510     +4.509     +4.510
setup, shift, ss (ns)           +5.015     +5.010     +4.724     +4.719     +4.701
setup, shift, tt (ns)           +7.243     +7.241     +7.094     +7.092     +7.083
setup, shift, ff (ns)           +8.171     +8.170     +8.089     +8.087     +8.082
hold, func, ss (ns)             +0.418     +0.454     +0.507     +0.504     +0.504
hold, func, tt (ns)             +0.197     +0.207     +0.216     +0.215     +0.215
hold, func, ff (ns)             +0.099     +0.098     +0.101     +0.101     +0.101
hold, shift, ss (ns)            +0.448     +0.454     +0.507     +0.504     +0.504
hold, shift, tt (ns)            +0.206     +0.207     +0.216     +0.215     +0.215
hold, shift, ff (ns)            +0.099     +0.098     +0.101     +0.101     +0.101
clock insertion, ss (ns)         2.949      2.959      2.879      2.882      2.884
clock skew, ss (ns)              0.613      0.608      0.597      0.598      0.598
static drop, worst rail         0.84%      0.80%      0.85%      0.81%      0.81%
scan chains (flops a chain)  2,166-67   2,168-70   2,171-72   as A with  as B
                                                              CO-2
===========================  =========  =========  =========  =========  =========

Insertion is the clock report's, the rest sign-off's. Release 1.1's skew is the clock report's.

Rev C's frozen figures, from sign-off: 0 cells added, 0 removed, 0 moved, 0 resized, 404 nets
rerouted. The CO-3 script used 261 spares, 53 of them buffers, and changed 391 nets. The masks that
change from Rev B, with the area of their difference, are in the physical notes (section Rev C);
via4 and met5 are unchanged.
