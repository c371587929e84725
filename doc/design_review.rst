Design review
=============

The architecture plan was reviewed before any design work by readers who had no
part in it and had only the statement of work and the plan. Each finding below
has its failing case, the fix that the plan or our specification now carries,
and the test or run that covers it. A second reading of the plan produced four
more cases (rows 11 to 14). While writing the specification we replaced the
plan's single streaming pass by two passes (see the Mitre-FFE specification,
section Micro-architecture). Rows 15 to 18 are faults of that change that we
found by working its schedule through cycle by cycle. Row 19 is a fault of the
two-lane select_l0, found while writing it, and rows 20 and 21 are faults of
Rev B's change orders, found by its layout and its testbench. An independent review of the
two-pass change and of the two-lane select_l0 has not been run yet. A row stays
open until its test or run has landed and passed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 18 6 30 26 16

   * - #
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - The L1 and L2 tail breaks the stack latency
     - high
     - A decision needs the coefficient two positions below and to the right, so
       the last L1 rows and all of L2 depend on the last input row. Decided at one
       a cycle after the tile and re-read by the collapse, the stack ended 525 to
       570 cycles after its last beat, against 512.
     - select_l12 decides L2 first and hands every final L1 and L2 value to the
       collapse, which never reads ``u_fused_l12``. In the schedule model output
       starts 188 cycles after the last beat and ends 443 cycles after it.
     - Workload run, ``FIGURE stack_overhead_cycles`` at most 512; schedule
       model.
   * - 2
     - A stall at a stack boundary is carried forward
     - high
     - Frame 0 of the next stack waited for the collapse's reads of the L0 banks,
       and the lag settled near twice that stall, about 930 cycles a stack for
       one-frame stacks against 896.
     - The collapse takes final L0 quads from select_l0 as they are decided, so
       frame 0 of the next stack never waits for it. Each select unit occupies
       less than 384 cycles a frame.
     - Workload run with one-frame stacks back to back,
       ``FIGURE tile_interval_cycles`` at most 384.
   * - 3
     - select_l12 triggered one row early
     - medium
     - Decision (4, 4) of L1 needs the energy at (5, 5), which sums rows 4 to 6.
       Triggered by the arrival of (5, 5) it votes on an incomplete energy.
     - The decision for (y, x) is taken in the slot that feeds (y+2, x+2) and
       reads the stored entry (y+1, x+1).
     - Edge-heavy tiles in the testbench (``edges`` run), every output quad
       compared with the model.
   * - 4
     - The bottom row and right edge break the 6-cycle bound
     - high
     - In the last row the final read completes two windows, and one decision
       waited about 20 cycles after its last read.
     - Bottom-row slots re-read the last stored entry of their window, which this
       frame has not written yet. Right-edge decisions have no later read. Every
       decision is five cycles from its last read.
     - RTL assertion of the bound in every run; worst count from the schedule
       model in the run record.
   * - 5
     - CO-1 does not fit the slack and the 300-cell limit
     - high
     - A 14-bit margin adder is 13 carry stages, about 10 to 12 ns at ss, and a
       fast adder in every lane is 500 cells or more.
     - Stored energies pass an empty second register stage beside the
       comparators, which CO-1 fills. With the floating code of row 12 the margin
       is a 10-bit mantissa add with renormalization.
     - Rev A: ``make co1_stage`` on the routed layout, at least 11 ns of slack
       at ss and under 60% density at each lane's second register. Rev B ECO
       run.
   * - 6
     - CO-2 flops on gated leaves lose clears, and read-then-clear loses clamps
     - high
     - The collapse's gate is off most of the time, so a flag flop on its leaf
       misses a clear, and a clear sent after a read erases a clamp that
       happened in between.
     - The sticky flag lives in the ring domain on an ungated leaf, and a set wins
       over a clear. The crossing is the level handshake of row 11.
     - Rev B testbench (``eco/co2/tb.patch``): clears in the same ``ring_clk``
       cycle as a set and around it, then reads; ``make signoff_revb``.
   * - 7
     - A reset of one side leaves depth and enable out of step
     - high
     - After the ring writes enable and depth, a core reset alone returned the
       core's copies to defaults, and nothing resent them.
     - The ring node resends its registers after its own reset, after each write
       and on each rise of the synchronized core-ready level. ``in_ready`` stays
       low until the first set arrives.
     - ``resets`` run: each reset alone at each handshake phase, then a stack
       checked against the programmed depth.
   * - 8
     - Framing by beat count misframes after a reset
     - high
     - A core reset at beat 100 with the DMA resuming at beat 100 made the core
       count beat 100 as a first beat, and every later tile was shifted.
     - ``in_tile_start`` defines the first beat. After a core reset beats are
       dropped until one carries it, a first beat without it is dropped and
       flagged, and a tile start inside a tile ends the stack.
     - ``framing`` run.
   * - 9
     - Clock insertion has no margin at the north corners
     - medium
     - The north corners are about 3.1 mm from the south clock pin, and a sink
       there reached 2.6 to 3.1 ns at ss against 3.2.
     - Clock sinks stay within about 2.6 mm of the pin. North-row macros have
       their clock pins toward the root, and no flops sit in the north corners.
     - Insertion and skew script at every corner and mode (open until the first
       clock tree).
   * - 10
     - SRAM pin edges misdescribed
     - low
     - The plan put port 1 on the top and right edges, but in the LEFs most of it
       is on the right and bottom edges.
     - Orientation is chosen by the read data edge, from the LEFs.
     - Placed-design check (macro orientation, channel widths).
   * - 11
     - The CO-2 toggle crossing loses clamps and a reset sets the flag
     - high
     - Two clamps within one ``ring_clk`` period flip the toggle twice, and the
       ring sees no change. A core reset alone with the toggle at 1 returns it to
       0, which the ring takes as a clamp.
     - Rev B uses a request level that a clamp sets and that holds until a
       synchronized acknowledge returns, and remembers a clamp that arrives
       during the handshake. Resets clear request and acknowledge and never
       set the flag.
     - Rev B testbench: clamps during a transfer, reads at each synchronizer
       phase, ring and core resets at each phase of a transfer; ``make
       signoff_revb``.
   * - 12
     - The 14-bit energy code was left open, and truncation loses weak texture
     - high
     - Dropping the low 14 bits gives code 0 to every energy below 16,384, so a
       blurred frame 0 is never replaced by texture of amplitude 40.
     - A floating code with 5 exponent and 9 mantissa bits, exact below 1024
       (specification, section Energy and its code).
     - Model self-test of the code; ``edges`` and ``vectors`` runs.
   * - 13
     - The CO-1 ripple adder cannot fit the reserved stage
     - high
     - 11 full adders at 1.2 ns are 13.2 ns, more than the 10.5 ns of a stage.
     - With the floating code the margin is a 10-bit add on the mantissa and a
       renormalizing shift, about four adder levels. Its timing must be shown on
       Rev A's placement before the freeze.
     - Rev B's layout change on Rev A's routed database: 35 cells a lane,
       margin stage +2.09 ns at ss in the flow's timing; sign-off slack of
       Rev B.
   * - 14
     - A truncated tile makes the collapse stream stale data
     - high
     - Frame 0 of a stack cut after 64 beats left most entries from the previous
       stack, and the output mixed two stacks and depended on timing.
     - The input unit holds the new tile start, pads the cut tile with zero
       pixels and finishes that frame normally, and the stack ends with it.
     - ``framing`` run with tile starts inside frame 0 and later frames.
   * - 15
     - Input buffer port 0 is short of reads at a frame's end
     - high
     - select_l0 reads G0 at 1.5 words a slot. In its last 30 slots the
       next-but-one tile already writes the same buffer on port 0, so port 1
       alone leaves it 15 words short.
     - A 24-word prefetch FIFO in select_l0, filled while port 0 is free. The
       input unit keeps priority on port 0.
     - Schedule model (minimum FIFO depth); workload run.
   * - 16
     - Two readers on port 1 of ``u_gauss_buf``
     - medium
     - select_l12 and select_l0 both read G1 at half a word a slot from the same
       read port.
     - Port 1 alternates between them cycle by cycle, each with a small prefetch.
     - Workload run (no stall at full rate).
   * - 17
     - The next-but-one tile can overwrite G1 and G2 still in use
     - high
     - Pass 1 of frame F+2 writes the same set as pass 2 of frame F, which is
       still reading near the end of a frame.
     - Row limits per set keep the writer behind select_l0, and select_l0 stays
       behind select_l12, so every G0, G1 and G2 row is rewritten only after its
       last read (specification, section Pass 2 order and interlocks).
     - ``backpressure`` run with random stalls on both streams.
   * - 18
     - A residual mean can be overwritten before the collapse takes it
     - medium
     - With the sink stalled, a later stack's last frame could finish pass 1
       before the collapse had copied the previous mean.
     - The residual holds a mean until the collapse takes it and refuses a new
       add meanwhile, and a last frame's pass 2 waits for its mean.
     - ``backpressure`` run.
   * - 19
     - Two lanes break the 6-cycle bound at the right edge
     - high
     - With a slot every other cycle, a right-edge decision is two cycles after
       the slot whose read ends its window, and its write-back comes 7 cycles
       after that read.
     - The first slot of a right-edge pair enters the stored-entry pipeline a
       cycle later than the others, so that the pair's decisions stay back to
       back (specification, section Level-0 lanes and size).
     - ``make two_lanes``: the twelve bench runs at two lanes, RTL assertion in
       each; ``make two_lanes_bad`` sees the assertion fail without the delay.
   * - 20
     - CO-2's clamp test after the adders misses setup
     - high
     - The carry into bit 18 of a pixel's sum settles near 11.8 ns at ss. The
       test of the four pixels and the request logic behind it missed setup by
       0.95 ns on the first layout change.
     - Each pixel's test is registered beside its adder (``clamp_pixels`` in the
       collapse), in the RTL patch and in the layout block alike, so the four
       meet a cycle later.
     - Rev B sign-off slack; the flow's own timing after the change, +0.440 ns
       at ss.
   * - 21
     - A clear can erase a clamp that has not reached the port
     - low
     - The clamp counts when the collapse forms the quad. With the sink stalled,
       a write of 1 to ``CLAMP`` while the clamped quad waits in the output
       queue clears it, and the quad does not set the flag when it leaves.
     - Specified as the outcome in the interface document, with firmware reading
       and clearing ``CLAMP`` after a stack's last quad. Counting at the port
       would widen every entry of the output queue, which the layout change does
       not do.
     - Interface document, section Where requests meet. The CO-2 bench's
       ``clamp_held`` run, outside the twelve, expects the count at the port and
       fails; it stays as a listed miss.

Status
------

At the commit that carries this text:

* Passed: 1, 2 and 15 to 18 (``workload``, ``stalls`` and ``backpressure`` runs:
  tile interval 384, stack overhead 454; schedule model), 3 and 12 (``edges``
  and ``vectors`` runs, model self-tests), 4 (RTL assertion in every run, worst
  count 6 at right-edge decisions), 7 and 8 (``resets`` and ``framing`` runs),
  9 (clock report at every corner and mode: 2.627 ns of insertion and 0.603 ns
  of skew at ss, run 007), 10 (placement check), 14 (``framing`` run), 19
  (``make two_lanes`` and ``make two_lanes_bad``, run 008).
* Passed for Rev A: 5 (``make co1_stage`` on the layout of run 007: 11.319 to
  11.714 ns of slack at ss and 42.8 to 54.8% density at the second registers of
  the four L0 lanes and select_l12).
* Passed for Rev B: 5, 6, 11, 13, 20 (Rev B's sign-off, run 010: SIGNOFF PASS
  with the Rev B testbench, setup +0.473 ns at ss, each change under 300
  cells) and 21 (specified; the ``clamp_held`` run is a listed miss).

Checked and found sound by the first review: the input packing (three words a
quad pair, 384 cycles a tile), the L0 window and trigger, port use of the L0
banks, read-after-write order between frames, entry widths, a one-frame stack
returning its input exactly, the outline and macro rows, the busiest channel's
track count, the stage budget and the SRAM read window, the port budgets and the
static IR drop estimate.
