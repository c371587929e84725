Release 3.0
===========

``make release THREADS=8`` ran in a fresh clone of commit 71693b5 with an empty build folder (its
build folder a link to a folder of its own), without interruption, and exited 0 after 129 minutes.
It built the derivative Mitre-FFE-S first, then rebuilt the three revisions, ran the sign-off
command on the three revisions in both grades and on the derivative at 100 MHz, all under the
release bars and two runs side by side, the project's own checks of all four layouts, the
integration figures and the mutant proofs.

Verdicts
--------

=============  ====================================  ====================================
               75 MHz, ``--release``                 100 MHz, ``--release``
=============  ====================================  ====================================
Rev A          SIGNOFF PASS, 30 checks               SIGNOFF PASS, 30 checks
Rev B          SIGNOFF PASS, 31 checks               SIGNOFF PASS, 31 checks
Rev C          SIGNOFF PASS, 31 checks               SIGNOFF PASS, 31 checks
Mitre-FFE-S    not signed off in this grade          SIGNOFF PASS, 30 checks
=============  ====================================  ====================================

Rev A's and the derivative's runs list ``frozen``, ``rebuilt``, ``levels`` and ``faults`` as not
applicable, Rev B's and Rev C's ``rebuilt``, ``levels`` and ``faults``. From the derivative's log:

::

    PASS  bench        16 of 16 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  slack        45 of 45 items passed, 343 s
    PASS  clocks       16 of 16 items passed, 670 s
    PASS  ir           2 of 2 items passed, 918 s
    PASS  gatesim      24 of 24 items passed, 1114 s
    PASS  mutants      2 of 2 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mitre_ffe_s: 30 passed; not applicable: frozen, rebuilt, levels, faults

``tb/pending`` is empty. The derivative's bench, coverage and mutants are judged at 10.0 ns on Rev
C's bench; its mutant survivors are Rev C's (5, 13, 32, 92, 101 and 105), with 99.881% of lines
and 99.614% of branches covered and 90.0% of all and 85.0% of control mutants caught.

Layouts
-------

* The final DEFs of Rev A, Rev B and Rev C equal release 2.2's (run 025) byte for byte. Their GDS
  files differ only in the dates of their library and structure records; with those blanked they
  hash the same.
* The derivative's final DEF equals that of run 026 (run 1e) byte for byte, and its GDS with the
  dates blanked.
* Every figure of the six released sign-off runs equals run 025's but the RTL simulation time;
  every figure of the derivative's run equals run 026's but the same.
* The handoff and integration files (Liberty, LEF, SPEF, netlists, SDC and the tables), 90 of the
  three revisions and 28 of the derivative, equal release 2.2's and run 026's file for file, but
  the date lines of the SPEF files.

Own checks
----------

All passed (``build/own_checks.log`` ends ``OWN CHECKS PASS``): those of the three revisions as in
run 025, and the derivative's: the clock report at every corner and mode (clk at ss 2.922 ns of
insertion and 0.682 ns of skew), the placement check on the routed layout (die 2,605.44 x 1,637.44
um, 4,266,252 um2, core 1.6001:1, placed 64.5%, band 50.7%, chains of 2,195 or 2,196) and its bad
case (``s_check_bad: the derivative's check fails on Rev C's outline``), equivalence of the placed
netlist, scan shift, the four-state reset check, the worst paths, the supply feed points
(``s_sources_check``) and the views with their check and bad case. The integration figures of
the four layouts passed, and their bad case failed as it must. The four mutant proofs passed and
their broken copies failed.

Mitre-FFE-S beside Rev C at 100 MHz
-----------------------------------

Sign-off figures of this run, the layout's own reports where named.

===================================  ==========================  ==========================
figure                               Mitre-FFE-S                 Rev C, 100 MHz
===================================  ==========================  ==========================
die                                  2,605.44 x 1,637.44 um,     3,017.14 x 1,895.84 um,
                                     4,266,252 um2               5,720,015 um2
core                                 2,585.20 x 1,615.68 um      2,996.90 x 1,874.08 um
utilization, placed                  64.5%                       48.3%
band density (placement check)       50.7%                       31.7%
wire length                          2,968,011 um                3,036,695 um
overflow at global route             0                           0
cells placed / at synthesis          66,107 / 49,662             64,528 / 49,662
cell area without taps and fill      850,573 um2                 844,972 um2
power on the workload                177.14 mW                   175.96 mW
setup func ss / tt / ff              +0.316 / +1.860 / +2.245    +0.463 / +1.913 / +2.275
hold func ss / tt / ff               +0.447 / +0.215 / +0.106    +0.407 / +0.171 / +0.090
setup shift ss / tt / ff             +3.211 / +6.274 / +7.554    +4.117 / +6.784 / +7.905
hold shift ss / tt / ff              +0.447 / +0.215 / +0.106    +0.407 / +0.171 / +0.090
clock insertion at ss (clock         2.922 ns                    2.903 ns
report)
clock skew at ss, clock report /     0.682 / 0.650 ns            0.652 / 0.622 ns
sign-off
clock pin slew at tt                 136.2 ps                    129.4 ps
worst signal slew at ss              0.320 ns (SRAM address)     0.339 ns (SRAM address)
static drop VPWR / VGND              1.05 / 1.09%                1.03 / 1.00%
scan chains                          8, 2,195 or 2,196 flops     8, 2,194 to 2,196 flops
spare cells                          1,119 in 43 modules         1,083 in 40 (Rev A's)
layout, synthesis to GDS             4 min                       4 min for Rev A's layout,
                                                                 then the three change-order
                                                                 scripts (not timed apart)
sign-off run                         23 min                      28 min
===================================  ==========================  ==========================

Slacks are in ns. The setup figures include recovery and the port paths, the hold figures
removal. The layout times come from the build logs' dates in this run, the sign-off times from
the last check of each run; two sign-off runs went side by side throughout.
