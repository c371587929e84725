Clean rebuild and sign-off after the second review
==================================================

An independent review of the specification as built (design review, rows 22 to 40) changed the
documents and added checks to the testbench (``framing``, ``ring`` and ``resets`` runs, and the
Rev B bench patch). Neither the RTL nor the layout scripts changed. ``make signoff`` then ran in a
fresh clone of commit 7de8a08 with an empty build folder, from synthesis to both revisions' GDS
and sign-off.

Both layouts came out the same files as before: Rev A's final DEF has SHA-256 909aacc3... as in run
007, and Rev B's ff9b8777... as in run 010. The figures below therefore hold for the layouts of
runs 007 and 010, now with the extended testbench.

::

    PASS  bench        16 of 16 items passed, 287 s
    PASS  gatesim      24 of 24 items passed, 969 s
    PASS  mutants      2 of 2 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 2484 s
    SIGNOFF PASS mitre_ffe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 453 s
    PASS  bench        16 of 16 items passed, 135 s
    PASS  mutants      2 of 2 items passed, 1323 s
    SIGNOFF PASS mitre_ffe_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The first four lines are Rev A's, the rest Rev B's.

The ``lock`` check compares the limits with the locked copy that it finds beside the checkout, and
the fresh clone had none, so it was not applicable there. Run in the working checkout on the same
files, ``signoff run --only lock`` passed for both revisions (2 of 2 items for Rev A, 1 of 1 for
Rev B).

=====================================  ===============  ===============
Figure                                 Rev A            Rev B
=====================================  ===============  ===============
setup slack, ss, func                  +0.475 ns        +0.473 ns
hold slack, ff                         +0.139 ns        +0.127 ns
static drop per rail                   1.08%            1.03%
power in the workload                  162.9 mW         157.8 mW
tile interval, stack overhead          384, 454         384, 454
mutants, all and control               26/30, 17/20     26/30, 17/20
whole run, 8 threads                   41 min           40 min
=====================================  ===============  ===============

The project's checks passed in the same ``make signoff``: the clock report at every corner and mode
(2.627 ns of insertion and 0.603 ns of skew at ss for Rev A), the placement check, the CO-1 stage
(11.319 to 11.714 ns of slack), the equivalence of the placed netlist, the scan shift through the
eight chains, the four-state reset check, Rev B's checks (2.630 ns and 0.582 ns at ss), and the
hand-off views of both revisions against their routed blocks (largest difference 0.191 ns at ss).
The whole ``make signoff`` took 88 minutes, of which the layout of both revisions took about 12.
The bench's twelve runs took 9.1 s of simulation for Rev A and 14.1 s for Rev B, against 8.6 s
before the new checks.
