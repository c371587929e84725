Release 2.1
===========

``make release THREADS=8`` ran in a fresh clone of commit 3712aaa in a folder of its own, with an empty
build folder (a link to a folder of its own), without interruption. It rebuilt
the three revisions, ran the sign-off command on each in both grades, two runs side by side, the
project's own checks, the integration figures and the mutant proofs. Rev A's and Rev B's DEFs are
byte for byte those of release 2.0 (run 023), and Rev C's those of the working checkout, on which
Rev C's two sign-off runs had been made first.

Verdicts
--------

========  ====================================  =============================================
          75 MHz, ``--release``                 100 MHz, without the release bars
========  ====================================  =============================================
Rev A     SIGNOFF PASS, 30 checks               SIGNOFF OPEN, 26 passed; open: bench, coverage,
                                                mutants, gatesim
Rev B     SIGNOFF PASS, 31 checks               SIGNOFF OPEN, 27 passed; open: the same
Rev C     SIGNOFF PASS, 31 checks               SIGNOFF OPEN, 27 passed; open: the same
========  ====================================  =============================================

The open items of the 100 MHz runs are the rows of ``tb/pending``: the locked testbench's ``ring``
run fails its phase check at exactly 10.0 ns (run 021; design review, row 47), and ``gatesim``,
``coverage`` and ``mutants`` need every run to pass. Every other check of the three 100 MHz runs
passed. Rev C's ``electrical`` check, which failed in run 023, passed in both grades:

::

    PASS  electrical   19 of 19 items passed, 463 s
    SIGNOFF PASS mitre_ffe_revc: 31 passed; not applicable: rebuilt, levels, faults

Before the release, Rev C's two runs on the working checkout's layout, byte for byte this one,
failed only on the Rev C slew row that ``tb/pending`` still held, since nothing failed under it
("nothing fails under the pending row ...: remove the row"). The row was removed in 627d424. The
worst signal slew of Rev C at ss is now 0.339 ns, at an SRAM address pin.

What changed from release 2.0
-----------------------------

Release 2.0's Rev C failed ``electrical`` on one net at 0.534 ns of slew at ss (run 023).
CO-3's identity patch sat between ``ring_out_data[1]``'s register and the ``a32oi_1`` that forms
its next state, so the gate drove 67 um of wire to the spares of the ring node. That gate reads
``ring_in_valid`` in its first term and the complement of valid in its second. An ``IDENT`` read
comes with valid high, so holding the first term's valid input low drives the bit high. The patch
(``eco/co3/eco_co3_ident.sv``, 8 spares: 3 ``nor2_2``, 2 ``nand2_2``, 2 ``inv_2`` and 1
``o21ai_2``) now forms that input, a spare ``inv_2`` drives it over about 80 um, and the gate keeps
its 5 um wire to the register. Sign-off's ``equiv`` and ``rtl`` checks prove the result against
the synthesized netlist and the RTL.

The CO-3 script now stops unless the gate in front of the register has that form, buffers a net at
most once in its slew rounds, and stops if any pin is over 0.5 ns at the end. We saw the two new
stops fail on bad inputs in scratch sessions:

* the gate check, run on each of the eight ``ring_out_data`` bits of Rev B, passes on bit 1 and
  stops on the other seven (five are formed by other cell types, and two gates read valid but not
  its complement);
* the final slew check, run on release 2.0's Rev C database, counts 2 pins over 0.5 ns
  (``_034863_/Y`` and ``spare_m16_buf_4_2/A`` at 0.53 ns).

``make co1_stage``, the integration report and the hand-off SPEF now read OpenROAD's extraction,
as sign-off does, where they read the router's own.

Figures
-------

Sign-off figures of run 024 at ss unless named. Rev A's and Rev B's equal run 023's, since their
layouts are the same byte for byte. The last column is release 2.0's Rev C (run 023). Insertion
comes from the clock report, skew from sign-off's ``clocks``.

=========================  ===========  =======  ===========  =======  ===========  =======  ===============
figure                     A 75         A 100    B 75         B 100    C 75         C 100    2.0 C, 75 / 100
=========================  ===========  =======  ===========  =======  ===========  =======  ===============
setup func ss, ns          +3.274       +0.475   +3.292       +0.461   +3.293       +0.463   +3.293 / +0.462
setup func tt, ns          +4.481       +1.910   +4.492       +1.912   +4.492       +1.913   +4.493 / +1.914
setup func ff, ns          +4.960       +2.275   +4.968       +2.275   +4.968       +2.275   +4.968 / +2.276
setup shift ss, ns         +5.558       +5.558   +4.133       +4.133   +4.117       +4.117   +4.112
hold func ss, ns           +0.422       +0.422   +0.404       +0.404   +0.407       +0.407   +0.407
hold func ff, ns           +0.097       +0.097   +0.089       +0.089   +0.090       +0.090   +0.090
clock skew, ns             0.613        0.613    0.618        0.618    0.622        0.622    0.623
insertion at ss, ns        2.885        2.885    2.897        2.897    2.903        2.903    2.905
clock pin slew tt, ps      129.4        129.4    129.4        129.4    129.4        129.4    129.4
worst signal slew ss, ns   0.339        0.339    0.339        0.339    0.339        0.339    0.534
power, mW                  136.19       181.69   132.22       175.58   132.50       175.96   132.50 / 175.95
cell area, um2             839,947      839,947  844,972      844,972  844,972      844,972  844,972
placed cells               63,973       63,973   64,528       64,528   64,528       64,528   64,528
static drop, %             0.81         1.08     0.78         1.02     0.78         1.03     0.78 / 1.03
tile interval, cycles      384          384      384          384      384          384      384
stack overhead, cycles     455          455      455          455      455          455      455
mutants, all / control, %  86.7 / 85.0           90.0 / 85.0           90.0 / 85.0           90.0 / 85.0
scan chains, flops         2,191-2,192           2,194-2,196           2,194-2,196           2,194-2,196
=========================  ===========  =======  ===========  =======  ===========  =======  ===============

CO-3 in the release's layout: no cell added, removed, moved or resized (sign-off's ``frozen``),
512 spares wired (109 of them buffers, where release 2.0 took 516 and 113), 608 nets rewired by the
script and 663 rerouted by sign-off's count (612 and 670), margin stage +1.175 ns at 10.0 ns in the
flow's timing (+1.198 ns), no pin over 0.5 ns in the script's own last extraction, and masks li1
to met4 changed (met4 by 190.1 um2 of XOR area, against 174.1), via4 and met5 unchanged.

Own checks
----------

All passed in the clone (``build/own_checks.log``): the clock report of the three revisions at
every corner and mode, the placement check, ``make co1_stage``, the scan shift through the eight
chains, the four-state reset check and the equivalence of the placed netlist (``make dft``),
``revb_checks`` and ``revc_checks`` with the mask comparison and the spare picture, the views of
the three revisions with their checks and bad cases, and the worst paths. Lines from the log:

::

    CLOCK ss_100C_1v60 func clk insertion 2.903 skew 0.652 slew 0.412 (max RC)
    CO1 l0_lane3  slack 8.014 ns  density 59.7%  box 209.5 x 96.2 um  registers 28 to 28
    CO1 STAGE PASS
    MASKS 9 changed: li1 mcon met1 via met2 via2 met3 via3 met4; library placements same
    PICTURE 40 spare modules, 512 spares in use
    VIEWS ss_100C_1v60 largest pessimism 0.004 ns at out_valid setup
    views_check_revc: fails with the slow model read as the fast one
    OWN CHECKS PASS

The integration figures of the three revisions passed at every corner, and their bad case failed
as it must. The clock arrivals and the views checks' port tables are, file for file, those that
the working checkout gave for the integration notes. The four mutant proofs passed and their
broken copies failed (``make proofs proofs_bad``). The whole release took 120 minutes.

With OpenROAD's extraction, ``make co1_stage`` reads 8.014 to 8.262 ns where it read 8.039 to
8.253 ns, and the integration report's latest ``clk`` arrival at ss equals the clock report's
insertion in each revision (2.885, 2.897 and 2.903 ns; release 2.0 read 2.836 ns for Rev A). The
views checks' largest pessimism is 0.108 ns (Rev B, ``out_valid`` setup at ss), against 0.105 ns in
release 2.0, Rev A's at ss fell from 0.060 to 0.003 ns, and no check reads optimistic (release
2.0: three by 1 ps). ``make co1_stage_bad`` failed as it
must on the working checkout.

Not run or not checked
----------------------

* The 100 MHz grade is not signed off: its runs were made without the release bars, and the four
  open items of ``tb/pending`` stand (design review, row 47).
* Coverage and mutants are judged at 13.333 ns only, where every run passes; the RTL and the bench
  are the same at both periods.
* The SRAMs' power and timing rest on typical-only views and the specification's 5.4 mW (100 MHz)
  and 4 mW (75 MHz) for each, so power, drop and SRAM paths are estimates.
* The two scratch checks above are not part of the build.
