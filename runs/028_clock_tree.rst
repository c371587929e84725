Mitre-FFE-S: clock tree trials
==============================

Release 3.0's derivative had 0.682 ns of clock skew at ss by the clock report, against the
specification's 0.7 ns. These runs looked for the cause on release 3.0's routed layout and then
tried rules for the tree, each on Rev C's function at 10.0 ns on the derivative's floorplan, in the
working checkout, each in a build folder of its own (``make s S=FOLDER S_VARIANT=NAME THREADS=8``
with a scratch settings file ``flow/settings_s_NAME.tcl`` that read ``flow/settings_s.tcl`` and
set the values below; none of these files is committed). Each was judged by the clock report at
ss on its routed layout (``make s_clock_report``, at ss alone for the scratch runs) and by the
final report's setup at ss and hold at ff on OpenROAD's extraction. The cause and the rule chosen
are in the physical notes, section Mitre-FFE-S, Clock tree of release 3.1.

Cause
-----

``flow/clock_branches.tcl`` on release 3.0's final DEF (run 027's layout, rebuilt byte for byte in
the working checkout), at ss with sign-off's extraction, and on the same layout's tree-stage
database with the placement estimate that the tree script's balance step reads:

* The routed arrivals of the 3,138 leaves differed from the placement estimate by -0.143 to
  +0.138 ns, by -0.073 (root branch 5) to +0.089 ns (root branch 2) on average over a root
  branch's leaves.
* Swapped one at a time on that database, ``cts_l5_4`` as ``clkinv_8`` would have moved its 2,310
  sinks from 2.280 to 2.436 ns at the earliest with its latest at 2.843 ns, under the balance
  step's limit of 2.880 ns; the step does not take the top inverters. ``cts_l4_18`` as
  ``clkinv_8`` gave a latest of 2.749 ns, also under the limit, yet the step had kept
  ``clkinv_16`` there: it decided the level before the levels below it lightened its load.

Runs
----

====  =========================================================  ==========  ======  =========  =======  ======
run   change                                                     delayed     skew    insertion  setup    hold
                                                                 leaves      ss      ss         ss       ff
====  =========================================================  ==========  ======  =========  =======  ======
A     every inverter level from the top one down, the leaf       none        0.716   2.930      not      not
      buffers and the clock gate copies made smaller where the               (est.)  (est.)     routed   routed
      branch's latest sink allows, with slew bounds
b     delay cells ahead of leaves: window 0.45 ns, margin        843         0.561   3.004      not      not
      0.05 ns (Rev A's function, see below)                                                     kept     kept
t1    window 0.45 ns, margin 0.15 ns                             506         0.567   2.924      +0.284   +0.099
t2    window 0.40 ns, margin 0.12 ns, setup repair after the     1,184       0.518   2.934      +0.250   +0.098
      tree on paths under 0.3 ns
t3    t1, and no leaf delayed by more than the setup slack of    488         0.561   2.922      +0.262   +0.099
      the paths its registers start, less 0.5 ns
t4    t3 with window 0.40 ns and margin 0.12 ns                  1,158       0.543   2.921      +0.205   +0.098
t5    t3, and setup repair on the global routes on paths under   488         0.565   2.924      +0.512   +0.098
      0.35 ns
t6    t5, and the repair on extracted wires on paths under       488         0.565   2.924      +0.512   +0.098
      0.3 ns: the same DEF as t5, byte for byte
t7    t4 with t5's repair                                        1,158       0.556   2.933      +0.541   +0.098
t8    t7 with window 0.35 ns and margin 0.10 ns                  1,714       0.600   2.962      +0.501   +0.098
t9    t5, with the global router's clock layers met3 to met4     488         0.565   2.927      +0.579   +0.098
t10   t7, with the clock layers of t9                            1,158       0.544   2.919      +0.433   +0.098
t11   t5 without the setup bound of t3                           506         0.576   2.932      +0.528   +0.098
t12   t11, and the delays taken out and placed again on the      484 / 956   0.543   2.958      +0.500   +0.098
      global routes' estimate
t13   t12 with window 0.40 ns and margin 0.12 ns                 1,147 /     0.417   2.919      +0.527   +0.097
                                                                 1,584
====  =========================================================  ==========  ======  =========  =======  ======

Window: a leaf gets a delay cell where its earliest sink arrives more than this before the tree's
latest. Margin: the delay chosen keeps the leaf's latest sink this far ahead of the tree's latest.
Delayed leaves: at the tree stage, and at the global route stage where the delays are placed
again. Skew and insertion in ns by the clock report at ss on the routed layout, setup and hold in
ns by the final report; run A was not routed, and its figures are the placement estimate's after
the tree. The delay cells are ``clkbuf_1``, ``clkdlybuf4s15_1``, ``clkdlybuf4s18_1``,
``clkdlybuf4s25_1`` and ``clkdlybuf4s50_1``, the slowest that the margin allows.

What the runs showed:

* **Smaller cells do not slow a branch** (run A). A leaf of one register is as fast on a small
  buffer or gate as on a large one, and the smaller inputs sped the inverters above them, so the
  earliest sink came earlier (2.214 ns against 2.280 ns before).
* **Delay cells ahead of the early leaves** bound the skew at the estimate by the window, whatever
  the branches above hold (t1 to t4). What is left once routed is the estimate's error.
* **Setup** lost up to 0.11 ns against release 3.0 (t1 to t4), since the launching registers of
  some of the worst paths sat on delayed leaves. Bounding the delay by the launch slack (t3, t4)
  did not bring it back; setup repair on the global routes on every path under 0.35 ns did (t5,
  t7, t11), to +0.50 ns and more. More repair on extracted wires found nothing left to do (t6).
* **The clock layers were not the cause** (t9, t10): the long root nets already ran on met3 and
  met4 in t5.
* **The routes' estimate is nearer the routed wires**: on t9's global-route database the leaves'
  routed arrivals differed from it by -0.101 to +0.032 ns (standard deviation 0.025 ns), against
  -0.142 to +0.134 ns (0.046 ns) from the placement estimate; on t12's, by -0.161 to +0.006 ns
  (0.024 ns), the outliers all under one inverter whose branch runs 413 um to the south edge.
  Placing the delays again there (t12, t13) gave the lowest skew, 0.417 ns, with window 0.40 ns
  and margin 0.12 ns, which the derivative's settings now hold. A smaller window (t8) made more
  delayed leaves late once routed, and the insertion rose.
* **Run b** was a slip: a clock report called without the derivative's source list rebuilt its
  folder with Rev A's function. With a margin of 0.05 ns a delayed leaf became the latest sink
  once routed (3.004 ns, over the 3.0 ns bar), which set the margins of the later runs.

The derivative built with the committed settings (window 0.40 ns, margin 0.12 ns, the repair on the
global routes), in ``build/s``, gave t13's final DEF byte for byte: 1,147 leaves delayed at the tree
stage and 1,584 at global route, skew 0.417 ns at 2.919 ns of insertion at ss.
