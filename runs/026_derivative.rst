Mitre-FFE-S: trials and record
==============================

The compact derivative Mitre-FFE-S (Rev C's function on the slot of three quarters of the
released die, at 10.0 ns) was laid out in the working checkout by the flow under ``VARIANT=s``,
each run in a build folder of its own (``make s_trial s S=FOLDER THREADS=8``), judged at global
route, routed, and checked by the clock report, ``make worst_paths`` and sign-off. This record
gives every run; the floorplan's derivation and what each run showed are in the physical notes,
section Mitre-FFE-S.

Runs
----

====  =============================================================  ==============================
run   flow                                                           build folder
====  =============================================================  ==============================
1a    commit f182fa9 with the released spare grid (360 x 300 um)     ``build/s_t1``
1b    commit f182fa9: spare grid 283 x 236 um                        ``build/s``, rebuilt since
1b'   1b, and the balance step also shrinking leaves of up to        ``build/s``, rebuilt since
      four sinks to ``clkbuf_4`` or ``clkbuf_2`` (not committed)
1c    commit 074f2ca: spare flops join the nearest leaf              ``build/s``, rebuilt since
1d    1b, and each spare flop on a ``clkdlybuf4s25_1`` leaf of its   ``build/s_t4``
      own (not committed)
1e    commit 63937e4: each spare flop on a leaf of its own, slowed   ``build/s_t5`` and ``build/s``
      by the balance step with clock delay buffers
====  =============================================================  ==============================

Every run synthesized Rev C's patched RTL at 9.0 ns into the same netlist as Rev C's, byte for byte
(49,670 cells), and placed it on the same floorplan: die 2,605.44 x 1,637.44 um, core 2,585.20 x
1,615.68 um, planned utilization 61.2%, placed 62.2%, band 2,585.20 x 652.96 um. 1e built twice,
in ``build/s_t5`` and ``build/s``, gave the same final DEF and netlist, byte for byte.

At global route
---------------

``flow/trial_report.tcl`` routes the global-route stage's database once more with the stage's
layers and capacity cuts, and reports timing on the global-route estimate at both corners, the
registers with less than 0.5 ns of slack at ss, the clock latency and the cell density by region.
Overflow is the router's count of gcell edges over their real capacity; the stage's log also
counts the edges over the capacity that its cuts leave (GRT-9010), all with free tracks.

====  ========  =====================  ==========  ==========  =========  ===========  ==========
run   overflow  edges over adjusted    setup, ss   hold, ff    band at    channels     latest clk
                capacity (tracks)                              placement               arrival, ss
                                                               / GR
====  ========  =====================  ==========  ==========  =========  ===========  ==========
1a    0         47 (49)                +0.192 ns   +0.099 ns   45.1/50.4  1.9 to 6.0%  2.94 ns
1b    0         not kept               +0.232 ns   +0.101 ns   45.2/50.6  not kept     not kept
1b'   0         not kept               +0.027 ns   +0.095 ns   45.2/50.6  not kept     not kept
1c    0         76 (82)                +0.151 ns   +0.094 ns   45.2/50.6  2.0 to 5.9%  2.93 ns
1d    0         75 (81)                +0.193 ns   +0.099 ns   45.2/50.6  2.0 to 5.9%  3.08 ns
1e    0         68 (71)                +0.208 ns   +0.095 ns   45.2/50.6  2.0 to 5.9%  3.00 ns
====  ========  =====================  ==========  ==========  =========  ===========  ==========

The global-route stage's own summary of 1a read +0.199 ns at ss; the trial report's second route
read +0.192 ns. The released layout of Rev A had 13 edges over the adjusted capacity at the same
stage (release 2.2, run 025) and +0.323 ns at ss.

Registers under 0.5 ns at ss in 1e, by unit (``flow/trial_paths.py``): 27 in 7 classes, the worst
in ``u_pyramid/u_g3`` (+0.208 ns, 5.94 ns of logic, 1.00 ns of buffers, 0.86 ns of wire,
0.48 ns lost to skew) and ``u_select_l12/u_expand`` (+0.245 ns, 4.58 ns of buffers on a 1.2 mm
path from ``u_select_l12/u_control/set_q``).

Routed
------

Every routed run ended with 0 router markers and 0 wiring faults. The clock report (``make
clock_report``, at ss with maximum RC) and the worst setup path at ss (``make worst_paths``,
OpenROAD's extraction) read:

====  ==================  ==========  ====================================================
run   clk skew            insertion   worst setup at ss
====  ==================  ==========  ====================================================
1a    0.686 ns            2.927 ns    (sign-off: +0.289 ns)
1b    0.686 ns            2.927 ns    +0.323 ns, ``u_select_l0`` lane 3 coefficient to
                                      partial product
1b'   0.745 ns (FAIL)     2.953 ns    not run
1c    0.591 ns            2.863 ns    +0.115 ns, ``out_ready`` to the output skid register
1d    0.732 ns (FAIL)     2.978 ns    not run
1e    0.682 ns            2.922 ns    +0.314 ns, ``in_tile_start`` to the input's held
                                      register
====  ==================  ==========  ====================================================

In 1a and 1b the earliest sinks were two spare flops alone on ``clkbuf_8`` leaves (2.242 and
2.347 ns), in 1d the latest was a spare flop on its delay buffer (2.978 ns), and in 1c and 1e both
ends were registers of the design.

Sign-off
--------

Three whole runs of ``signoff/mitre_ffe_s.toml`` were made on these layouts, each without
``--release``:

* 1a (``-D s=build/s_t1``): SIGNOFF FAIL, 29 checks passed, failed ``record`` only, since
  ``runs/signoff.csv`` had no row for the derivative. Setup +0.289 ns, hold +0.103 ns, 176.58 mW,
  847,560 um2 of cells.
* 1c with ``--record``: SIGNOFF FAIL, 28 passed, failed ``clocks``: clock pin slew at tt 169.93 ps
  at ``spare_m38_sdfxtp_1_0/CLK``, 46 of 17,565 pins over 150 ps, in both modes. Its rows in
  ``runs/signoff.csv`` were not kept.
* ``--only clocks`` on 1e (``-D s=build/s_t5``): passed 16 of 16 items; clock pin slew at tt
  136.24 ps at worst, 0 of 17,565 pins over 150 ps.
* 1e with ``--record`` (``-D s=build/s``): **SIGNOFF PASS**, 29 checks passed; ``frozen``,
  ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. Its 15 figures are the
  derivative's rows of ``runs/signoff.csv`` (commit 07aab74 onward).

::

    PASS  bench        16 of 16 items passed, 386 s
    PASS  clocks       16 of 16 items passed, 383 s
    PASS  ir           2 of 2 items passed, 731 s
    PASS  gatesim      24 of 24 items passed, 1096 s
    PASS  mutants      2 of 2 items passed, 1271 s
    PASS  drc          3 of 3 items passed, 1306 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mitre_ffe_s: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ===============  ================================
figure (1e, sign-off)              Mitre-FFE-S      Rev C at 100 MHz (run 025)
=================================  ===============  ================================
power on the workload              177.14 mW        175.96 mW
cell area                          850,573 um2      844,972 um2
setup at ss, func                  +0.316 ns        +0.463 ns
hold at ff                         +0.106 ns        +0.090 ns
clock skew (sign-off)              0.650 ns         0.622 ns
clock pin slew at tt               136.2 ps         129.4 ps
static drop                        1.09%            1.03%
lines / branches covered           99.881 / 99.614  99.881 / 99.614
mutants caught, all / control      90.0 / 85.0%     90.0 / 85.0%
=================================  ===============  ================================

The mutant survivors are Rev C's (5, 13, 32, 92, 101 and 105), so no new survivor needs a test.

Own checks on 1e
----------------

``make s_checks`` on ``build/s`` passed: the clock report at every corner and mode (clk at ss
2.922 ns of insertion, 0.682 ns of skew, tree slew 0.360 ns), the placement check on the routed
layout (band 50.7%, placed 64.5%, chains 2,195 or 2,196), its bad case on Rev C's outline (6
faults: core, planned utilization, die width, height and area, clock pin), equivalence of the
placed netlist, scan shift through the eight chains, the four-state reset check, the worst paths,
the supply feed points against ``signoff/mitre_ffe_s.sources.toml``, and the views with their check
and bad case. ``make s_integration_report`` then passed with the rail currents of the record run.
