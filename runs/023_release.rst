Release 2.0
===========

``make release THREADS=8`` ran in a fresh clone of commit 5832af0 in a folder of its own, with an empty
build folder (a link to a folder of its own). It rebuilt the three revisions and
ran the sign-off command on each in both grades, two runs side by side. After the four runs of Rev
A and Rev B had ended, the machine's disk filled with other runs' files while Rev C's two runs and
the own checks were under way: Rev C's 100 MHz run stopped with ``OSError: [Errno 28] No space left
on device`` and the worst-path report could not write its DEF. We stopped the release, freed the
disk and ran the rest of the release's targets in the same clone and build folder, none of whose
layouts changed: ``make -j 3 signoff_c75 signoff_c100 own_checks RELEASE=1``, then the integration
figures of the three revisions with their bad case, then ``make proofs proofs_bad``. The verdicts
and figures below are those of this run.

A first release run, of commit afe778e, was stopped after Rev A's two sign-off runs. The flow's
``CLK_PERIOD=10.0``, which make exports, reached the sign-off command's environment, where the
constraints read it for the 75 MHz configuration, which sets no period: that run timed and powered
Rev A at 10.0 ns and failed ``power``, ``ir``, ``goals`` and ``record``. ``make signoff`` now runs
the command without it (5832af0).

Verdicts
--------

========  ====================================  =============================================
          75 MHz, ``--release``                 100 MHz, without the release bars
========  ====================================  =============================================
Rev A     SIGNOFF PASS, 30 checks               SIGNOFF OPEN, 26 passed; open: bench, coverage,
                                                mutants, gatesim
Rev B     SIGNOFF PASS, 31 checks               SIGNOFF OPEN, 27 passed; open: the same
Rev C     SIGNOFF FAIL, 30 passed; failed:      SIGNOFF FAIL, 26 passed; failed: electrical;
          electrical                            open: bench, coverage, mutants, gatesim
========  ====================================  =============================================

The open items of the 100 MHz runs are the rows of ``tb/pending``: the locked testbench's ``ring``
run fails its phase check at exactly 10.0 ns (run 021; design review, row 47), and ``gatesim``,
``coverage`` and ``mutants`` need every run to pass. Every other check of Rev A's and Rev B's runs
passed, ``drc``, ``lvs``, ``slack``, ``power``, ``ir`` and ``goals`` included, and Rev C's failed
``electrical`` alone (below). A line from Rev A's:

::

    SIGNOFF OPEN mitre_ffe_100 (not signed off): 26 passed; open: bench, coverage, mutants,
    gatesim; not applicable: frozen, rebuilt, levels, faults

Rev C's slew
------------

Rev C's two runs fail ``electrical`` on one net:

::

    FAIL  electrical   17 of 19 items passed, 332 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst spare_m16_buf_4_2/A 0.5339 ns (at most 0.5), _034863_/Y 0.5339 ns (at most 0.5)

CO-3's identity patch takes the next state of ``ring_out_data[1]`` from the ``a32oi_1`` that drives
that register in Rev B, and carries it to spare cells in a module beside the ring node. The nearest
free spare buffer lies 62 um from the gate, so the weak gate drives that wire alone. The script's
slew rounds, which read 0.46 ns as their limit on the router's extraction, put a buffer of that
module on the net in each of four rounds, each further from the gate, and ended with nine pins
over their own limit, which the script reports but does not fail on. The slew check of release
1.2's Rev C passed with the same script, where the patch lay nearer. The item stands in
``tb/pending``, and Rev C is not signed off in either grade. A mend needs a spare buffer beside the
ring node's logic, which changes Rev A's spare plan, or a tap from a stronger driver.

Figures against release 1.2
---------------------------

Sign-off figures of run 023 at ss unless named; release 1.2's are run 019's, at 75 MHz only.
Insertion comes from the clock report, skew from sign-off's ``clocks``.

=========================  ===========  =======  ===========  =======  ===========  =======  =======================
figure                     A 75         A 100    B 75         B 100    C 75         C 100    1.2 (A B C, 75)        
=========================  ===========  =======  ===========  =======  ===========  =======  =======================
period, ns                 13.333       10.000   13.333       10.000   13.333       10.000   13.333
setup func ss, ns          +3.274       +0.475   +3.292       +0.461   +3.293       +0.462   +0.274 +0.185 +0.185
setup func tt, ns          +4.481       +1.910   +4.492       +1.912   +4.493       +1.914   +3.425 +3.426 +3.428
setup func ff, ns          +4.960       +2.275   +4.968       +2.275   +4.968       +2.276   +4.510 +4.509 +4.510
setup shift ss, ns         +5.558       +5.558   +4.133       +4.133   +4.112       +4.112   +4.724 +4.719 +4.701
hold func ss, ns           +0.422       +0.422   +0.404       +0.404   +0.407       +0.407
hold func tt, ns           +0.181       +0.181   +0.170       +0.170   +0.171       +0.171
hold func ff, ns           +0.097       +0.097   +0.089       +0.089   +0.090       +0.090   +0.101 each
hold shift ff, ns          +0.097       +0.097   +0.089       +0.089   +0.090       +0.090   +0.101 each
clock skew, ns             0.613        0.613    0.618        0.618    0.623        0.623    0.597 0.598 0.598
clock pin slew tt, ps      129.4        129.4    129.4        129.4    129.4        129.4    135.3
power, mW                  136.19       181.69   132.22       175.58   132.50       175.95   135.78 131.84 132.00
cell area, um2             839,947      839,947  844,972      844,972  844,972      844,972  823,728 827,826 827,826
cells at synthesis         49,320       49,320   49,894       49,894   49,662       49,662   43,034 43,517 42,788
placed cells               63,973       63,973   64,528       64,528   64,528       64,528   58,297 58,723 58,723
utilization, %             48.2         48.2     48.3         48.3     48.3         48.3
static drop, %             0.81         1.08     0.78         1.02     0.78         1.03     0.85 0.81 0.81
tile interval, cycles      384          384      384          384      384          384      384
stack overhead, cycles     455          455      455          455      455          455      454
mutants, all / control, %  86.7 / 85.0           90.0 / 85.0           90.0 / 85.0           86.7 / 85.0
insertion at ss, ns        2.885        2.885    2.897        2.897    2.905        2.905    2.879 2.882 2.884
registers at synthesis     17,493       17,493                                               17,329 (A)
registers added by RTL     164          164      164          164      164          164
scan chains, flops         2,191-2,192           2,194-2,196           2,194-2,196           2,171-2,172 (A)
CO-1 stage, ns and %       8.039, 59.7                                                       11.501, 57.3 (A)
CO-1 / CO-2 cells                                273 / 280                                   183 / 240
Rev C spares, nets                                                     516, 612              261, 404
=========================  ===========  =======  ===========  =======  ===========  =======  =======================

Own checks
----------

All passed in the clone (``build/own_checks.log``): the clock report of the three revisions at
every corner and mode, the placement check, ``make co1_stage`` and its bad case, the scan shift
through the eight chains, the four-state reset check and the equivalence of the placed netlist
(``make dft``), ``revb_checks`` and ``revc_checks`` with the mask comparison and the spare picture,
the views of the three revisions with their checks and bad cases, and the worst paths. Lines from
the log:

::

    CLOCK ss_100C_1v60 func clk insertion 2.885 skew 0.636 slew 0.412 (max RC)
    CHECK core 2996.90 x 1874.08 um, floorplan utilization 45.5%, placed 48.2%, chains 2192 2191 2192 2191 2192 2191 2192 2192
    CO1 l0_lane3  slack 8.039 ns  density 59.7%  box 209.5 x 96.2 um  registers 28 to 28
    CO1 STAGE PASS
    CHECK core 2996.90 x 1874.08 um, floorplan utilization 45.5%, placed 48.3%, chains 2194 2195 2196 2195 2195 2195 2196 2195
    MASKS 9 changed: li1 mcon met1 via met2 via2 met3 via3 met4; library placements same
    views_check_revc: fails with the slow model read as the fast one
    OWN CHECKS PASS

The integration figures of the three revisions passed at every corner, and their bad case
failed as it must. The four mutant proofs passed and their broken copies failed (``make proofs
proofs_bad``, exit 0).

The change orders in the release's layouts: CO-1 273 cells added, 0 moved, margin stage +3.136 ns
at 10.0 ns in the flow's timing; CO-2 280 cells added, 0 moved; CO-3 no cell added, removed, moved
or resized, 516 spares wired (113 of them buffers), 612 nets rerouted, margin stage +1.198 ns, and
masks li1 to met4 changed (met4 by 174.1 um2 of XOR area), via4 and met5 unchanged. The three DEF
files are byte for byte those of the working checkout on which run 022 recorded the figures.

Not run or not checked
----------------------

* Rev C is not signed off in either grade: its ``electrical`` check failed on one net (above).
* The 100 MHz grade is not signed off: its runs were made without the release bars, and the four
  open items above stand.
* The release was not one uninterrupted ``make release``: Rev C's runs, the own checks, the
  integration figures and the proofs ran again in the same clone after the disk filled.
* Coverage and mutants are judged at 13.333 ns only, where every run passes; the RTL and the bench
  are the same at both periods.
* The SRAMs' power and timing rest on typical-only views and the specification's 5.4 mW (100 MHz)
  and 4 mW (75 MHz) for each, so power, drop and SRAM paths are estimates.
