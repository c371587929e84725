Sign-off again on the RTL with the lanes parameter
==================================================

Run 008 changed ``ffe_select_l0`` and the top (``LANES`` as a parameter, the two-lane build) and the
scan stitching (a flop fed by a constant no longer ends a chain). At four lanes the synthesized
netlist is the file of run 007 byte for byte, and the stitching left the four-lane global placement
database the same file too, so every later stage kept its database. ``make signoff`` from RTL
e4c1859 and the flow of commit 21d2ef3 then ran the sign-off command on run 007's layout with the
new RTL:

::

    PASS  bench        16 of 16 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 1246 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mitre_ffe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run 007's: setup +0.475 ns (ss, func), hold +0.139 ns (ff), IR drop 1.08%,
43,034 cells counted by the command, tile interval 384 and stack overhead 454 cycles. The clock
report, the placement check, the equivalence of the placed netlist, the scan shift and the reset
check passed in the same run. The ``record`` check, which compares the figures with
``runs/signoff.csv``, passed as well. The whole run took 41 minutes with 8 threads.
