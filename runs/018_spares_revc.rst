Spare cells and Rev C
=====================

Release 1.2 puts 1,084 spare cells in 40 modules into Rev A's base layers, rebuilds Rev A and Rev
B with them, and adds Rev C, which is Rev B with change order CO-3 built in metal alone from those
spares (``make revc``). CO-1 and CO-2 do what they did in release 1.1, and only their scripts were
mended for the spares. This run built the three layouts in the working checkout and ran the whole
sign-off of each with ``--record``, which wrote their figures into ``runs/signoff.csv``. Rev A and
Rev B are the layouts of commit 85c4243, whose flow later commits leave unchanged. Rev C's
sign-off failed twice on one slew, and Rev C is the layout of commit aa57f9b, which mended it.
Release 1.1 is commit 301ecc4 (run 017), and the release run of 1.2, in a fresh clone, is run
019.

Sign-off
--------

::

    Rev A, signoff run signoff/mitre_ffe.toml --record --out build/signoff/full
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitre_ffe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    real    27m14.331s

    Rev B, signoff run signoff/mitre_ffe_revb.toml -D revb=build/revb --record --out build/signoff/revb
    PASS  frozen       7 of 7 items passed, 350 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitre_ffe_revb: 30 passed; not applicable: rebuilt, levels, faults, record
    real    29m46.765s

    Rev C, signoff run signoff/mitre_ffe_revc.toml -D revc=build/revc -D revb=build/revb --record --out build/signoff/revc
    PASS  electrical   19 of 19 items passed, 279 s
    PASS  frozen       9 of 9 items passed, 309 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitre_ffe_revc: 30 passed; not applicable: rebuilt, levels, faults, record
    real    28m2.304s

Rev C's lines are those of its third run, on the layout of commit aa57f9b. The two before it
failed on one slew (below).

Rev C's misses and mends
------------------------

==============================================  ==========================================  ==========================================
miss                                            cause                                       mend
==============================================  ==========================================  ==========================================
layout of 585d4e8 (258 spares), first sign-off  the router's own timing of the edits read   slews held to 0.47 ns while the script
with ``--record``: slew 0.5083 ns at ss on      the net under 0.5 ns, so no spare buffer    buffers (commit 7482340)
``u_select_l12/u_vote/stored_near_q[18]``,      was put on it
driven by ``spare_m12_mux2_1_0``, 190 um away
(Manhattan)
layout of 7482340 (259 spares), second          the buffering rounds still read the         each round reads the slews on a whole
sign-off: the same pin at 0.5083 ns; the run    router's timing, under 0.47 ns, where a     extraction and holds them to 0.46 ns
ended after 22 minutes without a verdict        whole extraction after the change read      (commit aa57f9b): 261 spares, 53
                                                0.48 ns                                     buffers, no net over 0.46 ns in the
                                                                                            script's own report
==============================================  ==========================================  ==========================================

The first Rev C run started on the layout of commit 585d4e8, and ``make revc`` rebuilt the layout
at commit 7482340 while the run was going. Its checks up to ``mutants`` ended before the rebuild
and ``drc`` after it, so its figures are not used here. Its verdict was ``SIGNOFF FAIL mitre_ffe_revc (not signed off): 29
passed; failed: electrical`` after 31 minutes 18 seconds.

Every other check of the three passing runs passed. ``lock`` was judged, and ``goals`` held the
die area to the locked outline and power and cell area to release 1.1's goals (140 mW and
880,000 um2). Rev C's frozen check found no change in the ports, placement, base layers, clock
tree, pins, pin order, outline, met5 or via4 against Rev B's final DEF.

Spare plan and its trials
-------------------------

The plan in ``flow/spares.tcl`` was reached in trials on scratch builds while release 1.2 was
prepared. Their layouts were not kept, so the figures below are those the trials printed.

==============================================  ==========================================  ========================================
trial                                           what it gave                                change
==============================================  ==========================================  ========================================
spare modules 45 um either side of each CO-1    a patch scattered over 300 um and missed    three modules side by side, 15 um apart,
stage                                           setup by 1.5 ns                             70 um from the stage
modules clustered, launching registers of the   setup met, slew misses on the codes and on  launching registers ``sdfxtp_4`` (70
stage at drive 1                                the patch outputs                           flops)
slew repair with any free spare buffer          far buffers taken, 2.5 to 10 ns of setup    nearest free buffer within 80 um only
                                                lost
ring modules at the ring node's top edge        100 to 135 um from the gate ahead of        15 um either side of the registers at
                                                ``ring_out_data[1]``                        mid height, datapath mix for buffers
three or four free sites beside each            60.5 to 60.7% of the area around lane 0     six free sites a side (57.3% at most)
capturing register                              and ``select_l12``, limit 60%
==============================================  ==========================================  ========================================

CO-1's script was mended to accept a delay or clock buffer, besides a plain one, between a
launching register and its stage register, and CO-2's to splice no new register into a chain
ahead of a spare flop, since the spare flops are held.

The CO-1 stage check on Rev A's layout (``make co1_stage``) read:

::

    CO1 l0_lane0  slack 11.501 ns  density 53.8%  box 233.9 x 85.3 um  registers 28 to 28
    CO1 l0_lane1  slack 11.653 ns  density 40.9%  box 189.7 x 115.2 um  registers 28 to 28
    CO1 l0_lane2  slack 11.552 ns  density 44.6%  box 222.9 x 101.6 um  registers 28 to 28
    CO1 l0_lane3  slack 11.598 ns  density 51.5%  box 210.4 x 82.6 um  registers 28 to 28
    CO1 l12       slack 11.651 ns  density 57.3%  box 348.0 x 69.0 um  registers 28 to 28
    CO1 STAGE PASS

It ran on the Rev A layout built just before this run at commit 350f7cc. Commit 85c4243 then
rebuilt it from global placement, since the spare plan now reads which CO-1 stages the design has,
and the final summary came out the same in every figure. The check was not run again on the
rebuilt layout.

Figures
-------

===================================  ===========  ===========  ===========  ===========  ===========
figure (sign-off)                    1.1 Rev A    1.1 Rev B    1.2 Rev A    1.2 Rev B    1.2 Rev C
===================================  ===========  ===========  ===========  ===========  ===========
setup, func, ss (ns)                 +0.239       +0.239       +0.274       +0.185       +0.185
setup, func, tt (ns)                 +3.510       +3.500       +3.425       +3.426       +3.428
setup, func, ff (ns)                 +4.574       +4.567       +4.510       +4.509       +4.510
setup, shift, ss (ns)                +5.015       +5.010       +4.724       +4.719       +4.701
hold, func, ss (ns)                  +0.418       +0.454       +0.507       +0.504       +0.504
hold, func, ff (ns)                  +0.099       +0.098       +0.101       +0.101       +0.101
mean clk arrival, ss (ns)            2.571        2.586        2.527        2.537        2.540
clock skew (ns)                      0.612        0.612        0.597        0.598        0.598
clock pin slew at tt (ps)            131.4        131.4        135.3        135.3        135.3
port skew (ns)                       0.432        0.444        0.422        0.435        0.434
static drop, worst rail              0.84%        0.80%        0.85%        0.81%        0.81%
static drop (mV)                     15.2         14.5         15.3         14.5         14.5
power (mW)                           135.05       131.12       135.78       131.84       132.00
clock power (mW)                     30.77        30.18        31.51        30.92        30.94
register power (mW)                  32.45        30.25        32.60        30.39        30.44
logic and buffer power (mW)          12.89        11.75        12.73        11.59        11.68
spare cells' power (mW)                                        0.120        0.120        0.205
cell area (um2)                      814,359      818,360      823,728      827,826      827,826
placed cells                         57,352       57,769       58,297       58,723       58,723
wire length (um)                     2,868,930    2,941,086    2,887,600    2,962,117    2,989,216
vias                                 502,369      507,987      503,424      509,150      511,085
routed utilization (%)               47.8         47.9         48.0         48.0         48.0
cells added, moved (frozen check)                                           424, 0       0, 0
nets rerouted (frozen check)                                                804          404
===================================  ===========  ===========  ===========  ===========  ===========

Release 1.1's columns are run 017's. The tile interval (384 cycles), the stack overhead (454),
the die area and the mutant scores (26 of 30, 17 of 20) are the same in all five columns.
Rev C's cells and cell area are Rev B's, since no cell changed. It draws 0.16 mW more than Rev B.
Its spares draw 0.205 mW, of which the 261 in use take 0.085 mW, and we did not break the rest
down.

The spares take 1,084 of Rev A's 58,297 placed cells (1.9%) and 8,158 um2 of cell area by the
kit's Liberty areas (1.0%). Their power in Rev A and Rev B, 0.120 mW, is the clock pins of the 40
spare flops, which are on free clk leaves. Rev A draws 0.73 mW more than in release 1.1 and has
9,369 um2 more cell area. The spares account for 0.12 mW and 8,158 um2 of it and the stronger
launching registers for 263 um2, and we did not break the rest down.

Rev A's worst setup path at ss runs from ``u_input`` ``quad_data[24]`` to ``u_pyramid/u_g1``
``row_bottom[15]`` (+0.274 ns). Rev B's and Rev C's runs from ``u_collapse/u_quad``
``held_coef[0]`` of phase 1 to the output register ``out_data[18]`` in ``u_collapse/u_output``
(+0.185 ns). In release 1.1 Rev A's worst path was the L1 and L2 expand at +0.239 ns (run 016).
We have not analysed these paths further.

Rev C
-----

``make revc`` at commit aa57f9b printed this summary of the change (flow's own timing, about
0.2 ns pessimistic):

::

    cells_changed 0
    spares_used 261
    spare_buffers 53
    nets_changed 391
    slow wns_ns 0.055 tns_ns 0.000 hold_ns 0.510
    fast wns_ns 4.413 tns_ns 0.000 hold_ns 0.105
    margin_stage_slack_ns 1.414
    antenna_violations 0
    wiring_faults 0

The script's log reads ``ECO CO-3 scope: 71 registers changed, as the comparison found``. The
margin blocks took 200 spares, the identity bit 8 and the slew repair 53 buffers (30 ``buf_2``, 23
``buf_4``). No diode was needed. After the first slew round the incremental global route reported
an overflow of 2 on 2 edges, and the router left no violation. ``make masks`` found nine masks
changed and every library placement the same:

::

    MASKS 9 changed: li1 mcon met1 via met2 via2 met3 via3 met4; library placements same

=======  ================
Mask     XOR area (um2)
=======  ================
li1      21.480
mcon     21.480
met1     962.901
via      36.502
met2     2,541.454
via2     36.600
met3     2,677.272
via3     1.280
met4     85.643
=======  ================

A comparison of Rev B's and Rev C's final DEFs, net by net, with a short script that is not kept,
found 404 nets whose wiring differs: the 391 rewired nets and 13 that the router rerouted with the
same pins, three of them clock nets. No clock or scan pin changed its net. met4 differs on 13 nets
(via3 on the same 13). Five are rewired nets whose met4 was taken away, since no rewired net uses
met4 in Rev C, and eight are rerouted nets. Keeping met4 and via3 unchanged would need every other
net held as fixed wiring while the changed nets are routed on met1 to met3, which was not tried.

Rev C's worst setup path at ss and worst hold path at ff are Rev B's (+0.185 and +0.101 ns in
sign-off). Sign-off counted 404 nets rerouted, as the comparison of the DEFs did, and no cell
added, removed, moved or resized.

Not run
-------

The hand-off views and their check and the integration figures were not run on these layouts in
this run. After the sign-off runs, the clock report (``make clock_report``: insertion at ss 2.879
ns, skew 0.596 ns), ``make worst_paths`` (+0.273 ns setup at ss, +0.101 ns hold at ff, against
sign-off's +0.274 and +0.101 ns), ``make revb_checks`` (2.882 ns) and ``make revc_checks``
(2.884 ns, placement check, scan shift and reset check passing) ran on them in the working
checkout. Run 019 ran every check of ``make signoff`` on the same layouts. The Makefile has no target for Rev C's views or integration figures.
