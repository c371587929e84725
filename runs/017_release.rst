Release 1.1
===========

Release 1.1 is commit 301ecc4; the previous release, 1.0, is commit ee330ab (run 013). ``make
release THREADS=8`` ran in a fresh clone of 301ecc4, beside the working checkout, with an empty
build folder. It built both revisions to GDS and ran the sign-off command on each under its
release bars (``--release``), under which nothing may be open. It then ran the project's own
checks, wrote both revisions' hand-off views and checked them against their routed blocks, wrote
the worst paths and the integration figures, and ran the mutant proofs and their broken copies.
It ended with exit 0 after 58 minutes 39 seconds.

Release 1.1 keeps release 1.0's RTL, testbench, constraints, outline, pins, SRAM places and power
grid. Its layout flow differs in the steps that runs 014 to 016 chose: enable flops that share an
enable stand behind new kit clock gates, placement leaves the netlist alone, setup repair changes
only the cells of failing paths, hold keeps less margin, the clock tree's gate copies and leaves
are smaller and each root wire has a repeater, the CO-1 stage keeps room around it, and the
change-order scripts repair only what they rewire.

Both revisions' final DEFs came out byte for byte those of run 016 (Rev A SHA-256 9c7793a4...,
Rev B 00c90419...).

Verdicts
--------

::

    Rev A, signoff run signoff/mitre_ffe.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 935 s
    PASS  drc          3 of 3 items passed, 1521 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mitre_ffe: 30 passed; not applicable: frozen, rebuilt, levels, faults

    Rev B, signoff run signoff/mitre_ffe_revb.toml --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 1527 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mitre_ffe_revb: 31 passed; not applicable: rebuilt, levels, faults

Every other check of each run passed. ``lock`` was judged, and ``goals`` holds the die area to the
locked outline and the power and cell area to release 1.1's goals. ``record`` compared the figures
with those that run 016 wrote. Nothing is on the pending list.

Before and after
----------------

Sign-off's figures of run 013 (release 1.0) and of this run:

===========================  =========  =========  =========  =========
figure                       1.0 Rev A  1.0 Rev B  1.1 Rev A  1.1 Rev B
===========================  =========  =========  =========  =========
setup, func, ss (ns)            +0.475     +0.474     +0.239     +0.239
setup, func, tt (ns)            +3.743     +3.658     +3.510     +3.500
setup, func, ff (ns)            +4.705     +4.649     +4.574     +4.567
setup, shift, ss (ns)           +2.116     +2.114     +5.015     +5.010
setup, shift, tt (ns)           +5.611     +5.609     +7.243     +7.241
setup, shift, ff (ns)           +7.088     +7.088     +8.171     +8.170
hold, func, ss (ns)             +0.538     +0.582     +0.418     +0.454
hold, func, tt (ns)             +0.259     +0.259     +0.197     +0.207
hold, func, ff (ns)             +0.139     +0.138     +0.099     +0.098
hold, shift, ss (ns)            +0.588     +0.591     +0.448     +0.454
hold, shift, tt (ns)            +0.260     +0.259     +0.206     +0.207
hold, shift, ff (ns)            +0.139     +0.138     +0.099     +0.098
mean clk arrival, ss (ns)        2.289      2.293      2.571      2.586
mean clk arrival, tt (ns)        1.294      1.296      1.436      1.444
mean clk arrival, ff (ns)        0.881      0.882      0.969      0.974
clock skew (ns)                  0.621      0.601      0.612      0.612
clock pin slew at tt (ps)        123.7      123.7      131.4      131.4
port skew (ns)                   0.423      0.436      0.432      0.444
static drop, worst rail (%)       1.08       1.03       0.84       0.80
static drop (mV)                  19.4       18.5       15.2       14.5
power (mW)                      162.89     157.95     135.05     131.12
clock power (mW)                 38.45      37.76      30.77      30.18
register power (mW)              49.67      46.85      32.45      30.25
logic and buffer power (mW)      15.80      14.38      12.89      11.75
SRAM power (mW)                  58.97      58.96      58.95      58.95
cell area (um2)                990,807    994,754    814,359    818,360
placed cells                    66,128     66,544     57,352     57,769
synthesized cells               43,034     43,517     43,034     43,517
wire length (um)             3,167,936  3,238,988  2,868,930  2,941,086
vias                           559,998    566,213    502,369    507,987
routed utilization (%)            50.9       51.0       47.8       47.9
===========================  =========  =========  =========  =========

Global routing left 9 gcell edges over the adjusted capacity by 9 tracks, each with free tracks,
against 14 edges by 15 tracks in release 1.0, and the router left no markers in either. CO-1
changed 186 cells and CO-2 228 (release 1.0: 203 and 212), none of Rev A's moved.

Rev A's cells, cell area and power by class (``flow/breakdown.py`` on each release's build; the
4 mW per SRAM is what the block's limits add to their Liberty power):

==============================  ========  =========  ========  ========  =========  ========
class                           cells     area um2   power mW  cells     area um2   power mW
                                1.0       1.0        1.0       1.1       1.1        1.1
==============================  ========  =========  ========  ========  =========  ========
enable flops (``sedfxtp``)         9,752    355,122     33.43        13        472      0.02
other registers                    7,578    205,102     16.23    17,317    459,615     32.43
RTL clock gates and copies         2,885     64,975     19.10     1,277     28,760      7.47
enable gates and copies                                           1,587     35,742      8.48
enable gates' AND cells                                             179      1,189      0.01
clock tree buffers, inverters        939     17,730     19.35       891     14,155     14.81
data buffers and inverters        22,297    141,068     10.72    13,420     82,752      7.81
other logic                       22,477    206,160      5.09    22,428    190,919      5.06
diodes and ties                      200        651      0.00       240        756      0.00
SRAMs, Liberty (8)                                      26.97                           26.95
SRAMs, 4 mW each                                        32.00                           32.00
total                             66,128    990,807    162.89    57,352    814,359    135.05
==============================  ========  =========  ========  ========  =========  ========

By origin, the placement repair's 16,182 cells (100,580 um2) are gone. Detail placement's
repair_design now adds 6,519 buffers (49,133 um2) and the global-route stage's 1,050, against
805 and 39 before. The tree has 1,230 copies of the RTL's gates and 1,362 of the enable gates
(58,376 um2, against 2,838 copies and 63,916 um2). The clock tree stage resized 381 cells and its
setup repair rebuilt none, where release 1.0's resized 13,180 and rebuilt 1,149. Hold repair added
972 cells over the three stages, against 1,323.

Own checks
----------

In the same run, each of these passed:

* the clock report at every corner and mode (clk insertion at ss 2.949 ns in Rev A and 2.959 ns in
  Rev B, skew 0.613 and 0.608 ns), the placement check, and the CO-1 stage (11.479 ns of slack and
  57.7% of cell area at worst);
* the equivalence of the placed netlist with the RTL, with each of the 225 enable gates checked
  against the flow's pattern and folded back into enable flops for the proof, the scan shift
  through all eight chains of both revisions, and the four-state reset check; each fails on its
  broken copy (``make dft_bad``, run on the same layout in the working checkout after this run);
* both revisions' hand-off views and their check: no port check more than 0.000 ns optimistic in
  Rev A and 0.002 ns in Rev B, largest pessimism 0.103 ns (Rev A, ``out_data[47]`` hold at ss);
  the slow model read as the fast one fails;
* the worst paths, and both revisions' integration figures, with the report failing on another
  layout's sign-off;
* the four mutant proofs, each failing on its broken copy.
