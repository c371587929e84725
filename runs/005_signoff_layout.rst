Routed layout for sign-off
==========================

We rebuilt the layout of RTL 2fc725e from synthesis with ``make route gds final_report`` after two
changes from run 004: the tree's leaves now drive up to 64 pins within 150 um at a slew of 0.2 ns
at ss, and every legalization keeps a free site beside ``conb_1`` and ``and2_0``. We then ran the
whole sign-off (``signoff run signoff/mitre_ffe.toml -j 8 --record``), the clock report
(``make clock_report``) and the placement check (``make check_final``).

The testbench files and the bench section of design.json were in the working tree, not yet
committed, when sign-off ran, so the bench, gate simulation, coverage, mutant, power and drop
checks judged that working copy.

Figures
-------

==============================  =================  =================
Figure                          Run 004            Run 005
==============================  =================  =================
setup slack, ss func            +0.652 ns          +0.527 ns
hold slack, ff                  +0.146 ns          +0.132 ns
clock insertion at ss (max)     3.869 ns           3.598 ns
clock skew at ss                0.404 ns           0.376 ns
sign-off clock_latency_ns       3.560 ns           3.316 ns
port register skew              0.237 ns           0.090 ns
global route overflow           none               none
router markers                  0                  0
DRC markers                     5 (npc.2)          0
cells without taps              64,423             62,713
utilization                     50.0%              49.7%
wire length                     3.03 m             3.01 m
==============================  =================  =================

The clock report takes the latest register or macro clock pin as the insertion, with the late
derate, on the kit's maximum RC at ss. Sign-off's ``clock_latency_ns`` is its own figure for the
clock's arrival and reads lower.

Clock report
------------

::

    CLOCK ss_100C_1v60 func clk insertion 3.598 skew 0.376 slew 0.336 (max RC)
    CLOCK FAIL ss_100C_1v60 func: clk insertion 3.598 ns over 3.200
    CLOCK tt_025C_1v80 func clk insertion 1.973 skew 0.186 slew 0.205 (nom RC)
    CLOCK ff_n40C_1v95 func clk insertion 1.320 skew 0.123 slew 0.148 (min RC)

The shift mode reads the same at every corner. The latest pin is
``u_select_l12/u_expand/v_next_q[1][9]`` and the macro pins arrive from 3.222 to 3.538 ns. The
wider leaves took one level off the tree (8 to 11 levels, 1,300 buffers), which gained 0.27 ns. The
script was seen to fail on a tightened limit: at ff with ``CLOCK_INSERTION_LIMIT=1.2`` and
``CLOCK_SKEW_LIMIT=0.1`` it printed ``CLOCK FAIL ff_n40C_1v95 func: clk insertion 1.329 ns over
1.200; clk skew 0.133 ns over 0.100`` and exited 1. Its clock-path slew check did not run, since
the constraints set no clock-path slew limit.

Sign-off
--------

The verdict was ``SIGNOFF FAIL mitre_ffe (not signed off): 28 passed; failed: mutants``. The
pending list was written during the run, so the run did not read it.

::

    FAIL  mutants      1 of 2 items passed, 914 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 2208 s
    PASS  lvs          11 of 11 items passed, 1218 s
    PASS  slack        45 of 45 items passed, 400 s
    PASS  clocks       16 of 16 items passed, 556 s
    PASS  ir           2 of 2 items passed, 824 s

The npc.2 markers of run 004 are gone. The workload gave 145.5 mW (59.0 mW of it in the SRAMs) and
a worst static drop of 1.28 mV, 0.07% of the supply. The bench measured 384 cycles a tile and 454
cycles of stack overhead, and the RTL equivalence left 10 of 52,505 compare points on 20,000 random
cycles. Sign-off's clock pin slew at the typical corner is 126 ps. Its figures are recorded in
``runs/signoff.csv``.

The placement check passed on the final DEF (eight chains of 2,166 or 2,167 flops, 49.7% placed).

Diagnosis and next fix
----------------------

* Clock insertion. Each level of the builder's tree costs 0.25 to 0.35 ns at ss, and wire delay is
  negligible, so the fix must remove levels. The latest register of this layout sits behind a
  gate copy near the middle of the band, yet its path passes ten cells, since the builder gives
  every sink the same depth. Three variants of this layout's tree were routed and measured after
  the sign-off run, each with the clock report at ss (maximum RC); none was taken into the flow:

  ===================================  ============  ========
  Variant                              Insertion     Skew
  ===================================  ============  ========
  run 005 (gate groups of 48)          3.598 ns      0.376 ns
  skew bound 0.55 ns in place of 0.4   3.598 ns      0.376 ns
  gate groups of 100                   4.114 ns      0.433 ns
  gate groups of 24                    3.511 ns      0.343 ns
  ===================================  ============  ========

  Groups of 24 gain 0.09 ns and still miss by 0.31 ns. The next attempt is a tree of wider fanout near the
  leaves, with the long branches of the hand-built trunk of run 004 split by repeaters so that no
  stage drives more than about 300 um of wire.
* Mutants. The six survivors need tests in the testbench; the design is not changed for them.

The hand-off views of this layout were built with ``make views`` (LEF, netlist, both modes'
constraints, and Liberty and SPEF for ss, tt and ff). Not run: reading them back into a top level,
and a comparison of the Liberty models with the flat layout's timing.
