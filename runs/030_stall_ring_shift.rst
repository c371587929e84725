Stall recovery, held configuration word, shift crossings
========================================================

Four faults of release 3.1 were mended together, and the four layouts were built anew from the
mended RTL. This record gives each fault's cause, the mend and the test that failed before it and
passes after it, then the layouts and the working checkout's ``--record`` sign-off run.

Output stall
------------

With one-frame stacks streaming, one sink stall of 200 cycles or more left the input at 439
cycles a tile, and each stack 888 cycles after its last beat, for as long as the source streamed.
The row limit let the input start the next-but-one tile on a set as soon as select_l0 had fetched
one of its rows. The input then took port 0 of that buffer in every cycle, with priority, and
select_l0 read on port 1 alone, one word a cycle against the 1.5 it needs, so a frame took it
about 438 cycles. select_l12 followed it in last frames, the input waited on the row limit in
turn, and each frame's lag reproduced the next one's.

The sequencer now keeps the row limit of a set that select_l0 still reads at 0 until select_l0
has fetched 13 of its 16 quad rows, with four lanes (commit 082c43e). During a stall the input
waits at the tile start instead, select_l0 reads on both ports, and any lag shrinks in every frame.
A probe in the workload run at 13.333 and 10.0 ns found at least 14 rows fetched whenever the
next-but-one tile started in steady state, so the rule never binds there. The schedule model
keeps the row-by-row limit; a copy of it with the 13-row rule printed the same four-lane figures.

The locked bench's ``stalls`` run now ends with 60 one-frame stacks, one sink stall of 1,000
cycles, and the rate checked from 10,000 cycles after it. Under sign-off, on commit 726b1f6:

::

    fail run/test=stalls,seed=1: BENCH FAIL at 644388000 ns: tile interval 439 cycles after a
      sink stall, limit 384, after: BENCH stalls: tile interval 439, stack overhead 888 cycles

After the mend it gives 384 and 455 cycles at 13.333 and 10.0 ns, in Rev A, Rev B and Rev C.
A scratch copy of the bench, not committed, drove stacks of 1, 2, 4 and 16 frames and a mix of one
and two, with sink stalls of 97 to 3,000 cycles at several places, 170 cases at each period:

==================  ======================================  ==================================
stacks              release 3.1's RTL, after the stall      mended RTL, after the stall
==================  ======================================  ==================================
1 frame             23 of 25 cases at 439 / 888 cycles      all at 384 / 455
mix of 1 and 2      20 of 25 cases at 439 / 888             all at 384 / 455
2 frames            the five 1,000-cycle stalls, 439 / 855  all at 384 / 455
4 frames            12 of 45 cases at 439 / 827             all at 384 / 455
16 frames           9 of 45 cases at 439 / 828              all at 384 / 455
==================  ======================================  ==================================

The mended RTL was back at 384 cycles and at most 461 cycles of overhead within 1,000 cycles of
the stall's end, and at 455 within 2,000, for stalls of 300 to 3,000 cycles. That recovery holds
in general rests on the argument above and these cases, not on a proof. The two-lane trial keeps
the row-by-row limit, and its ``stalls`` run now reports its figures after the stall (580 and
1,216 cycles, as its workload run) instead of failing on the four-lane limits.

Configuration word in a ring reset
----------------------------------

In a ring reset ``cfg_pending`` is 1 and ``cfg_req`` and the node's synchronized acknowledge are
0, so ``cfg_send`` was 1 and ``cfg_word``, which has no reset, loaded the defaults at every
``ring_clk`` edge of the reset, up to the edge at which the bridge could take it. The new assertion
``cfg_word_held`` in the bridge holds ``cfg_word`` from the rise of ``cfg_req`` until ``cfg_ack``
has fallen. On commit 726b1f6 it failed in both ``resets`` runs under sign-off:

::

    fail run/test=resets,seed=1: %Error: ffe_ring_bridge.sv:139: Assertion failed in
      mitre_ffe_tb.dut.u_ring_bridge.cfg_word_held: 'assert' failed.
    fail run/test=resets,seed=2: (the same)

In seed 1 at 13.333 ns the request rose at 2,072,667.8 ns with DEPTH 0, the bridge's first stage
took it at 2,072,673.6 ns, the ring reset fell at 2,072,685.9 ns and the bridge took the word at
2,072,700.3 ns; at the next ring edge, 2,072,707.8 ns, the word changed to the defaults with the
acknowledge high. The simulator showed the same in both seeds at 10.0 ns.

``cfg_send`` now also needs ``registers_live``, which the ring reset clears and the first
``ring_clk`` edge after it sets (commit d4e54a5), so no transfer starts in the reset and the first
one after it starts at the second edge. The status word needed no change: ``status_send`` needs
``status_pending``, which the core reset clears. Its assertion, ``status_word_held`` in the node,
passes on the RTL and failed in the ``ring`` run on a scratch copy whose ``status_send`` ignored
``status_req``.

Scan shift crossings
--------------------

The four crossing exceptions applied in every mode, so chain 7's path from its last ``clk`` flop
through ``scan_lockup_7_0`` into the ring domain had no hold check in shift and a bound that
ignored the clock edges. They now apply in function and in the flow's mode only (commit a4b1d6c).

Taking them all out of shift was not enough. Sign-off then failed hold in shift on 7 endpoints,
-1.153 ns at ss, on a layout of release 3.1's RTL with the mended ring node:

::

    fail hold/shift/ss_100C_1v60: -1.1525 ns (at least 0), u_ring_node/status_ack$_DFF_PP0_/Q to
      u_ring_bridge/u_status_sync/stage1$_DFF_PP0_/D; 7 of 38068 endpoints miss, by 6.768 ns in all

These are the functional paths from the ring node into the bridge's synchronizers and
configuration registers, with ``ring_clk``'s tree about 2 ns shorter than ``clk``'s. The timer
checks a scan flop's D input whatever ``scan_en`` selects, and in shift these paths carry nothing,
so shift keeps a hold exception from ``ring_clk`` to ``clk`` alone. ``make shift_crossings``
proves its reason on each layout: every endpoint from ``ring_clk`` to ``clk`` is the D input of a
scan flop whose scan enable traces back through buffers to ``scan_en``. It finds 7 such endpoints
in Rev A and 9 in Rev B, Rev C and the derivative (CO-2's clamp synchronizer), and from ``clk``
to ``ring_clk`` it fails as it must, on chain 7's first ring flop, whose scan input the lockup
latch drives. On that layout sign-off's ``slack``, ``exceptions``, ``constrained`` and ``sdc``
passed in both modes.

Coverage in the landing checks
------------------------------

``make ci`` ran the sign-off command with ``--only lock,design,bench,mutants`` and the other five
bench runs with ``--only design,bench``. Coverage now runs in all six (commit 7d437b3). Beside the
bench runs it took 117 s for Rev A.

CO-3 on the new layout
----------------------

Rev C's metal-only script stopped twice on the new Rev B layout, and was mended for both (commit
2c2c741):

* Synthesis now forms ``ring_out_data[1]``'s next state with an ``a31oi_1`` whose second term is a
  ``nor2_1`` of ``ring_in_valid``, where the script expected an inverter of it. Either term is low
  while valid is high, as an ``IDENT`` read has it, so the script accepts both and names the form
  it found.
* The identity patch reads four ring node registers (``execute_address[0]``, ``[2]``, ``[3]`` and
  ``data_beat``), ``sdfrtp_1`` cells that drive six to eight loads. With the spare buffer taking
  the patch's loads alone they read 0.54 ns of slew at ss, against 0.5 ns. A register's net that
  misses the limit behind its buffer now moves its other loads behind the same buffer, once, and
  all four met the limit in the next round.

Layouts
-------

The four layouts were built in the working checkout at ``THREADS=8`` from commit 2c2c741: ``make
revc`` (Rev A, then Rev B and Rev C on its routed database) and ``make s``. The flow, its settings
and the derivative's clock tree rules are release 3.1's; only the RTL and the CO-3 script changed.

=======================================  ==============  ==============  ==============  ==============
figure                                   Rev A           Rev B           Rev C           Mitre-FFE-S
=======================================  ==============  ==============  ==============  ==============
cells at synthesis                       48,939          49,090          49,273          49,273
cells placed                             64,328          64,872          64,872          66,255
clock insertion at ss, ns (clock         3.034           3.061           3.066           2.899
report)
clock skew at ss, ns (clock report)      0.682           0.676           0.682           0.435
=======================================  ==============  ==============  ==============  ==============

CO-1 added 272 cells and CO-2 266, and neither moved one. CO-3 wired 496 spares (93 of them
buffers) and changed 592 nets, and no cell was added, removed, moved or resized.

Rev C changes the nine masks li1 to met4 from Rev B, as in every release since 1.2. The CO-1 stage
of Rev A kept 7.961 ns of slack at 10.0 ns at worst (lane 1) and a density of 56.1% at worst
(``make co1_stage``). Rev A's clock skew of 0.682 ns at ss is nearer the specification's 0.7 ns
than release 3.1's 0.636 ns.

Recorded figures
----------------

The derivative's layout had a whole sign-off run with ``--record`` in the working checkout:
SIGNOFF PASS, 29 checks, ``record`` not applicable since it wrote the figures. A whole run of
``make signoff RECORD=1`` was stopped after it, since the sign-off command refuses ``--record`` in
a release run and the release had to follow. The six revision configurations were therefore
recorded by runs with ``--only bench,size,placement,routing,power,slack,exceptions`` and then
``--only sdc,constrained`` with ``--record``, which renew exactly the figures that
``runs/signoff.csv`` holds. Every check in them passed. ``runs/signoff.csv`` was compared with
each run's report afterwards, figure by figure.

===========================  ===============  ===============  ===============  ===============
sign-off figure              Rev A 75 / 100   Rev B 75 / 100   Rev C 75 / 100   Mitre-FFE-S
===========================  ===============  ===============  ===============  ===============
power on the workload, mW    136.58 / 182.19  132.59 / 176.07  132.87 / 176.43  179.52
setup at ss, func, ns        +3.129 / +0.271  +3.124 / +0.279  +3.125 / +0.274  +0.464
setup at ss, shift, ns       +6.621           +6.333           +6.330           +3.384
hold at ff, ns               +0.101           +0.092           +0.091           +0.099
cell area, um2               844,108          848,975          848,975          869,817
wire length, um              2,930,750        3,019,380        3,057,480        2,950,289
===========================  ===============  ===============  ===============  ===============

Against release 3.1 (run 029) at 100 MHz, Rev A's setup at ss fell from +0.475 to +0.271 ns and
its power rose from 181.69 to 182.19 mW. The derivative's setup fell from +0.527 to +0.464 ns and
its power from 183.73 to 179.52 mW. A layout of release 3.1's RTL with only the ring node mended
had given the derivative +0.063 ns of setup at ss in the flow's own timing; a new layout moves
these margins by tenths of a nanosecond either way.

The landing checks (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit 2c2c741
in 16 minutes, with coverage in all six bench runs.
