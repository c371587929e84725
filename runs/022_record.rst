Record of release 2.0's layouts
===============================

The sign-off command's ``record`` check holds each configuration's main figures within 2% of
``runs/signoff.csv`` (a slack within 2% of the period). Release 2.0 moves every figure and adds
three configurations, so each of the six ran with ``--record`` on the layouts of the working
checkout before the release, with the checks that give recorded figures: ``bench``, ``size``,
``placement``, ``routing``, ``power``, ``slack``, ``constrained`` and ``exceptions``.

The first pass ran on layouts whose Rev B took three registers of ``clk`` out of the last scan
chain, which left the chains 2,193 to 2,196 flops long and failed the placement check's balance
in ``revb_checks``. CO-2 now gives as many as bring the last chain nearest the others' mean, one
here (chains 2,194 to 2,196), and Rev B and Rev C ran again. Rev B's setup slack at 13.333 ns
moved by 0.29 ns between the two layouts, more than the record allows, so the second pass's rows
stand.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
figure                 Rev A 75    Rev A 100   Rev B 75    Rev B 100   Rev C 75    Rev C 100
=====================  ==========  ==========  ==========  ==========  ==========  ==========
power, mW              136.19      181.69      132.22      175.58      132.50      175.95
setup at ss, ns        +3.274      +0.475      +3.292      +0.461      +3.293      +0.462
hold at ff, ns         +0.097      +0.097      +0.089      +0.089      +0.090      +0.090
cell area, um2         839,947     839,947     844,972     844,972     844,972     844,972
cells at synthesis     49,320      49,320      49,894      49,894      49,662      49,662
wire length, um        2,905,270   2,905,270   2,999,280   2,999,280   3,036,980   3,036,980
stack overhead         455         455         455         455         455         455
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The 100 MHz runs end OPEN on the ``bench`` item of ``tb/pending`` (the ring run's phase check,
run 021). Rev B's first-pass figures, on the layout with unbalanced chains, were 131.97 and
175.25 mW and +2.999 and +0.322 ns.

Not run in this pass: ``lock``, ``design``, ``coverage``, ``mutants``, ``gatesim``, the
equivalence and structure checks, ``frozen``, the layout checks, DRC and LVS. Run 023 runs them
all.
