Two-lane trial
==============

The sizing rule compares the placed cell counts of two and four level-0 lanes against the planned
36,000. Until this run select_l0 built four lanes only, so the first synthesis (run 002) had no
two-lane count. select_l0 now also builds two lanes (RTL e4c1859, specification section Level-0
lanes and size), and ``make two_lanes`` synthesizes and places that design in a build folder of its
own, with the flow of the four-lane block, and runs the schedule model and the testbench on it.

At four lanes the synthesized netlist is the same file as before, byte for byte, so the layout of run
007 stands for the four-lane block.

=======================================  ===================  ===================
Figure                                   four lanes           two lanes
=======================================  ===================  ===================
cells after synthesis                    43,042               41,677
registers after synthesis                17,329               17,053
cells placed, without taps               60,579               58,851
core                                     2,996.90 x 1,874.08  2,988.16 x 1,868.64
setup WNS at placement, ss               +0.415 ns            +0.666 ns
hold WNS at placement                    +0.305 ns            +0.483 ns
tile interval, model / bench             384 / 384            580 / 580
stack overhead, model / bench            445 / 454            1,181 / 1,215
one-frame stacks, first beat to end      827 (limit 896)      1,674 (limit 1,184)
read-modify-write worst, model / RTL     6 / 6                6 / 6
=======================================  ===================  ===================

The four-lane placement figures are those of the flow of run 007 at detailed placement. The bench
ran in the simulator through ``tools/two_lanes.sh``. Eleven runs passed, and the workload run printed its
figures and failed only on the bench's four-lane limits:

::

    TWO LANES +test=workload: FIGURE tile_interval_cycles 580 stack_overhead_cycles 1215
    TWO LANES PASS: 11 runs pass, workload tile_interval_cycles 580 stack_overhead_cycles 1215

The schedule model with ``--lanes 2`` gives the same tile interval, and its stacks of 1, 2 and 4
frames end after the two-lane span of 672N + 512 cycles (1,674, 2,251 and 3,381 cycles against
1,184, 1,856 and 3,200). With two passes a stack's L0 pass waits for the one before it, which the
streaming plan behind the 672N + 512 figure did not have.

Two faults came up on the way:

* The first two-lane RTL let each slot enter the stored-entry pipeline one cycle after its issue.
  A right-edge decision then wrote back 7 cycles after the read that ended its window, and the RTL
  assertion fired in eleven of the twelve runs. The first slot of a right-edge pair now enters a
  cycle later, and ``make two_lanes_bad`` repeats the failing case on a copy (review row 19).
* The placement check failed on the two-lane layout: chain 7 ended on ``u_ring_node/registers_live``,
  a flop whose input is a constant, which the check treats as a synchronizer's first stage. The
  stitch kept a first stage beside its second, but a flop with no second stage could still end a
  chain. It now starts its piece of the chain instead (commit 21d2ef3). The four-lane chains did not
  end on such a flop, and their global placement database came out the same file as in run 007.

Decision: ``LANES`` stays 4. Two lanes save 1,365 synthesized and 1,728 placed cells (3.2% and
2.9%), which brings the count no nearer the plan in any useful sense: both are over 60% above 36,000,
since registers and the placement's 17,500 buffers and inverters set the size. For that saving two
lanes would miss the tile interval and stack overhead limits of the specification. The planned size
is corrected to the measured one in the specification.

Not run on the two-lane design: the clock tree, routing and sign-off.
