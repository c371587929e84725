Release 3.2 run, unfinished
===========================

``make release THREADS=8`` was started at 08:45 in a fresh clone of commit 5228cf2, in a folder
beside the lock folder, with an empty build folder (a link to a folder of its own). It built the
derivative Mitre-FFE-S, its two clock tree trial layouts and Rev A, and ran the sign-off command
under the release bars, two runs side by side. The runs took far longer here than on the machine of
release 3.1: the derivative's 41 minutes, and Rev A's 115 and 120 minutes, over 80 of them in
``drc``, against about 22 minutes for a whole run there. At 10:04, with the derivative signed off and both
of Rev A's runs under way, the release's make was stopped so that the remaining runs could be put
in the order that mattered most; the two running sign-off runs were left to finish. In the same
clone, ``make revb revc`` then built Rev B and Rev C, and the sign-off command was started by hand
with the commands of the Makefile's ``SIGNOFF_RUN`` (``--release``) on Rev B and Rev C at 100 MHz.
Memory ran short with four runs side by side (47 of 47 GB), so Rev C's run was stopped, and the
first start of Rev B's too. Rev A's two runs then passed. When this record was written, Rev B's
run at 100 MHz was in its timing checks, and Rev B at 75 MHz and Rev C had no run. ``make proofs proofs_bad`` ran in the same clone.

Verdicts
--------

=============  ============================================  ============================================
               75 MHz, ``--release``                         100 MHz, ``--release``
=============  ============================================  ============================================
Rev A          SIGNOFF PASS, 30 checks                       SIGNOFF PASS, 30 checks
Rev B          not run                                       11 checks passed, unfinished
Rev C          not run                                       stopped for memory
Mitre-FFE-S    not signed off in this grade                  SIGNOFF PASS, 30 checks
=============  ============================================  ============================================

The derivative passed every check, ``lock`` and ``record`` included (``record`` compares with the
figures that run 030 wrote), with ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not
applicable. So did Rev A's two runs, with the goals of each grade met: 136.58 and 182.19 mW,
844,108 um2, setup at ss +3.129 and +0.271 ns, hold +0.101 ns, clock skew 0.649 ns and clock pin
slew 139.5 ps by sign-off, static drop 0.80 and 1.06%, coverage 99.88% of lines and 99.60% of
branches, 26 of 30 mutants and 17 of 20 control mutants caught.

::

    SIGNOFF PASS mitre_ffe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mitre_ffe_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mitre_ffe_s: 30 passed; not applicable: frozen, rebuilt, levels, faults

Rev B's run at 100 MHz had passed ``lock``, ``design``, ``size``, ``structure``, ``grid``,
``antenna``, ``crossings``, ``equiv``, ``placement``, ``frozen`` and ``bench``.

The four mutant proofs passed and their four broken copies failed, as they must. The derivative's
two clock tree trials passed (``build/s_trials.log`` ends ``S TRIALS PASS``): Rev B's function at
0.426 ns of skew and 2.888 ns of insertion at ss, the spare grid moved at 0.421 and 2.828 ns.

Layouts
-------

The final DEFs of Rev A, Rev B, Rev C and the derivative in the release clone equal the working
checkout's of run 030 byte for byte.

Not run in the clone
--------------------

The project's own checks (``own_checks``, ``s_checks_run``), the views and the integration reports
did not run in the clone. In the working checkout, on the same layouts, run 030's stopped ``make
signoff`` had run the own checks of the three revisions through the worst paths, all passing: the
clock reports at every corner and mode, the placement checks, the CO-1 stage, ``shift_crossings``
with its bad case, the four-state reset, equivalence and scan shift checks, the masks, and the
views of all three with their checks and bad cases (largest pessimism 0.138 ns, no optimism). The
derivative's own checks were stopped at its clock report; ``make s_clock_report`` and ``make
shift_crossings`` on the derivative passed afterwards, and its scan shift, reset, equivalence,
worst-path and views checks were not run on the new layout. The integration reports' clock tables
were written for all four layouts, and the rail currents for the derivative only.
