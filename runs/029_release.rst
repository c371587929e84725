Release 3.1
===========

``make release THREADS=8`` ran in a fresh clone of commit b5f8999 in a folder of its own, with an
empty build folder (a link to a folder of its own), without interruption, and exited 0 after 137
minutes. It built the derivative Mitre-FFE-S with its new clock tree, then its two clock tree trial
layouts, rebuilt the three revisions, ran the sign-off command on the three revisions in both
grades and on the derivative at 100 MHz, all under the release bars and two jobs side by side, the
project's own checks of all four layouts, the integration figures and the mutant proofs.

Verdicts
--------

=============  ====================================  ====================================
               75 MHz, ``--release``                 100 MHz, ``--release``
=============  ====================================  ====================================
Rev A          SIGNOFF PASS, 29 checks               SIGNOFF PASS, 29 checks
Rev B          SIGNOFF PASS, 30 checks               SIGNOFF PASS, 30 checks
Rev C          SIGNOFF PASS, 30 checks               SIGNOFF PASS, 30 checks
Mitre-FFE-S    not signed off in this grade          SIGNOFF PASS, 29 checks
=============  ====================================  ====================================

Every run lists ``lock`` as not applicable, with ``frozen`` for Rev A and the derivative, and
``rebuilt``, ``levels`` and ``faults`` for all. The sign-off command compares the locked files
with a lock folder beside the checkout's folder, and the release clone's folder had none; in
release 3.0 (run 027) the clone stood beside it, and ``lock`` passed in every run, which is the one
check by which the counts differ. ``signoff run --only lock`` on commit b5f8999, from a second
clone beside the lock folder, passed for all seven configurations: 3 of 3 items for Rev A at both
grades and for the derivative, 2 of 2 for Rev B and Rev C at both grades. A run with ``--only``
cannot carry ``--release``, so the lock's pass and the release's verdicts come from different
runs of the same commit.

From the derivative's log:

::

    PASS  bench        16 of 16 items passed, 99 s
    PASS  slack        45 of 45 items passed, 245 s
    PASS  clocks       16 of 16 items passed, 373 s
    PASS  lvs          11 of 11 items passed, 683 s
    PASS  ir           2 of 2 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 1289 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mitre_ffe_s: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` compares with the figures that the working checkout's ``--record`` run of the same
layout wrote to ``runs/signoff.csv`` (run 028). ``tb/pending`` is empty.

Layouts
-------

* The final DEFs of Rev A, Rev B and Rev C equal release 3.0's (run 027) byte for byte, and so
  release 2.2's. Their GDS files hash the same once the dates of their library and structure
  records are blanked. Every figure of their six sign-off runs equals run 027's but the RTL
  simulation time; the only check that changed is ``lock`` (pass to not applicable).
* The derivative's final DEF and netlist equal the working checkout's (run 028, trial t13's
  settings) byte for byte, and its GDS once the dates are blanked. Every figure of its sign-off
  run equals the working checkout's ``--record`` run but the RTL simulation time.
* The hand-off and integration files (Liberty, LEF, SPEF, netlists, SDC and the tables), 57 of the
  three revisions and 28 of the derivative, equal release 3.0's and the working checkout's file for
  file, but the date lines of the SPEF files.

Own checks and trials
---------------------

All passed (``build/own_checks.log`` ends ``OWN CHECKS PASS``): those of the three revisions as in
run 027, and the derivative's: the clock report at every corner and mode under its new bars of
0.60 ns of skew and 3.0 ns of insertion, the branch report, the placement check on the routed
layout (die 2,605.44 x 1,637.44 um, 4,266,252 um2, core 1.6001:1, routed 64.8%, band 51.4%, chains
of 2,195 or 2,196) and its bad case, equivalence of the placed netlist, scan shift, the four-state
reset check, the worst paths, the supply feed points (``s_sources_check``) and the views with
their check and bad case. ``build/s_trials.log`` ends ``S TRIALS PASS``: both trial layouts passed
the clock report at every corner and mode under 0.63 ns of skew. The integration figures of the
four layouts passed, and their bad case failed as it must. The four mutant proofs passed and
their broken copies failed.

Mitre-FFE-S before and after
----------------------------

Release 3.0 (run 027) against release 3.1 (this run). Clock figures are the clock report's on the
routed layout, ``clk`` with the macro clock pins; func and shift read the same at every corner.
Slacks are sign-off's, in ns.

=======================================  =========================================  =========================================
figure                                   release 3.0                                release 3.1
=======================================  =========================================  =========================================
insertion / skew at ss, func and shift   2.922 / 0.682 ns                           2.919 / 0.417 ns
insertion / skew at tt, func and shift   1.646 / 0.392 ns                           1.643 / 0.237 ns
insertion / skew at ff, func and shift   1.122 / 0.268 ns                           1.119 / 0.165 ns
sign-off's skew figure                   0.650 ns                                   0.608 ns
mean arrival at the registers, ss        2.593 ns                                   2.710 ns
clock pin slew at tt (sign-off)          136.2 ps                                   135.6 ps
earliest sink at ss                      ``u_select_l0/bank_rd_addr[16]``,          ``u_select_l0/g_lane[3].write_data[22]``,
                                         2.240 ns                                   2.501 ns
latest sink at ss                        ``u_select_l0/u_prefetch/queue[14][27]``,  ``u_select_l0/u_prefetch/queue[14][2]``,
                                         2.922 ns                                   2.919 ns
macro clock pins at ss                   2.397 to 2.756 ns                          2.538 to 2.850 ns
cells of clk's tree                      3,834                                      5,418
of them gate copies                      2,916                                      2,916
of them buffers, inverters, delay cells  918                                        2,502 (1,584 delay cells)
clk's tree wire (traced from the DEF)    281,317 um                                 291,709 um
setup func ss / tt / ff                  +0.316 / +1.860 / +2.245                   +0.527 / +1.981 / +2.324
setup shift ss / tt / ff                 +3.211 / +6.274 / +7.554                   +2.999 / +6.141 / +7.478
hold func and shift, ss / tt / ff        +0.447 / +0.215 / +0.106                   +0.445 / +0.205 / +0.097
power on the workload                    177.14 mW                                  183.73 mW
clock power                              41.86 mW                                   48.46 mW
cell area without taps and fill          850,573 um2                                862,380 um2
cells placed                             66,107                                     68,076
wire length                              2,968,011 um                               2,970,935 um
static drop VPWR / VGND                  1.05 / 1.09%                               1.14 / 1.19%
overflow at global route                 0                                          0
=======================================  =========================================  =========================================

The two trial layouts of this run, at ss (``build/s_trials.log``; their clock reports at tt and
ff passed too):

==========================================  ==========  ===========  ==============================
trial                                       skew        insertion    delayed leaves (tree / route)
==========================================  ==========  ===========  ==============================
Rev B's function (``make s_trial_revb``)    0.392 ns    2.998 ns     1,162 / 1,757
spare grid moved by half a pitch            0.440 ns    2.858 ns     212 / 437
(``make s_trial_shift``)
==========================================  ==========  ===========  ==============================

The derivative's layout took 4 minutes from synthesis to GDS and its sign-off run 22 minutes,
with another run beside it; the release as a whole 137 minutes, against 129 for release 3.0, the
trials adding a job of their own.
