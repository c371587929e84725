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
Rev B's change orders, found by its layout and its testbench. Rows 22 to 40
come from an independent review of the specification as built, with the two
passes, both ``LANES`` values and the change orders, by readers who had no part
in it and had only the statement of work, the specification and the interface
document. Each hunted one kind of fault: ordinary operation, limits and errors
and mode changes, and the budgets. Row 41 gathers the hazards of change order
CO-3 (Rev C), which we worked through while writing its patches, bench and
model. No independent review of CO-3 was made. Rows 42 to 45 come from an
independent review of the 100 MHz speed grade's plan, row 46 gathers the
hazards of the stages that we added for it, and row 47 is a fault of the locked
testbench at 10.0 ns, found by its runs. Row 48 is a fault of CO-3's layout
patch at 10 ns, found by release 2.0's sign-off. Rows 49 to 53 come from an
independent review of the plan of the compact derivative Mitre-FFE-S. A row stays open until
its test or run has landed and passed.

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
     - A stall is carried forward to later stacks
     - high
     - Frame 0 of the next stack waited for the collapse's reads of the L0 banks,
       and the lag settled near twice that stall, about 930 cycles a stack for
       one-frame stacks against 896. A sink stall, of 97 cycles in the shortest
       case found, could let the next-but-one tile start on a set that
       select_l0 had only begun to read. The input then held port 0, select_l0
       read on port 1 alone and took about 438 cycles a frame, and the tiles
       settled at 439 cycles with each one-frame stack leaving 888 cycles after
       its last beat.
     - The collapse takes final L0 quads from select_l0 as they are decided, so
       frame 0 of the next stack never waits for it. select_l12 occupies at most
       377 cycles a frame and select_l0 takes 273 slots. With four lanes the
       input starts on a set that select_l0 still reads only once select_l0 has
       fed 13 of its 16 quad rows, so select_l0 has both ports for all but the
       last three rows and a lag shrinks in every frame.
     - Workload run with one-frame stacks back to back,
       ``FIGURE tile_interval_cycles`` at most 384. ``stalls`` run, which ends
       with one sink stall of 1,000 cycles in 60 one-frame stacks and holds the
       tile interval to 384 and the stack overhead to 512 cycles from 10,000
       cycles after it (384 and 455 at 13.333 and 10.0 ns).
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
     - The clamp counted when the collapse formed the quad. With the sink
       stalled, a write of 1 to ``CLAMP`` while the clamped quad waited in the
       output queue cleared it, and the quad did not set the flag when it left.
       The interface document first gave such a clear as order free, and the
       ``clamp_held`` run, which expected the flag set, failed on the RTL as a
       listed miss.
     - Settled from the firmware's use of the flag, read and then cleared once
       per stack: a clear written late for one stack would erase, or a read
       would claim, a clamp of the next stack's quad waiting behind a stalled
       sink. The clamp now counts when its quad is first presented on
       ``out_data``. Each place of the output queue and its head carry a clamp
       mark, in the RTL patch and in a layout block of its own beside the
       queue's registers.
     - Interface document, sections Registers and Where requests meet. The
       Rev B ``ring`` run (also ``+test=clamp_held``) holds a clamped quad in
       the queue, clears the flag and sees it set after the quad's first
       presentation; the check fails on the earlier patch.

   * - 22
     - The collapse's G1' ring release is not stated
     - medium
     - Read as freeing a whole row at a time, the ring of four G1' rows slows L1
       to 19 or more cycles a row in a last frame, and the last output beat of a
       one-frame stack moves to T + 486 or later, against T + 512.
     - The specification gives the rule that the RTL follows: the ring frees
       column by column, L1 position (r, x) waiting until the L0 stream has taken
       quad (r - 3, x).
     - ``workload``, ``vectors`` and ``backpressure`` runs (every output quad
       against the model; stack overhead 455).
   * - 23
     - Pass 2 of a last frame can start before the residual mean exists
     - medium
     - By the start rule as written, a one-frame stack after idle starts pass 2
       near T + 10, and the collapse takes the mean then, but the mean is ready
       near T + 28.
     - The start rule now names the wait for the mean, which the sequencer has
       (``mean_valid`` in ``l12_ready``).
     - ``workload`` and ``exact`` runs (one-frame stacks after idle, output
       against the model).
   * - 24
     - The two-lane span misses 672N + 512 for more stacks than stated
     - medium
     - By the specification's own figures two lanes miss the span for stacks of
       five frames too, not only one to four.
     - Corrected from the schedule model: one to five frames miss it (3,951
       cycles against 3,872 at five), six meet it (4,521 against 4,544).
     - ``model/ffe_schedule.py --lanes 2 --frames 5,6``.
   * - 25
     - The interface gives the four-lane rates for both ``LANES`` values
     - medium
     - A testbench written from the interface checks 384 and 512 cycles on the
       two-lane build, which gives 580 and 1,215 by design.
     - The interface gives the rates for ``LANES`` = 4, as delivered, and points
       to the specification for two lanes.
     - Interface document, section Pixel streams.
   * - 26
     - The specification gives no physical or timing budgets
     - high
     - The specification names its physical plans but holds no utilization
       definition, outline, stage budget, SRAM read window, clock, drop or port
       budgets, so the outline and every budget that depends on it cannot be
       checked from it.
     - A section Floorplan and budgets in the specification, pointing to the
       physical design note for the derivations, and a section Port timing in the
       interface.
     - Placement check; sign-off; ``make clock_report``.
   * - 27
     - Six misstated figures in the specification
     - low
     - Prefetch depth 19 and 20 words, each stored entry read exactly once
       despite the bottom-row re-reads, write rules naming quad rows 16 and 17,
       select_l12 at 375 cycles below its 377-cycle minimum, and a largest code
       of 10239 that no energy reaches.
     - Corrected: 20 words, the re-reads named, ``min(r + 1, 15)`` and ``min(2t +
       3, 15)``, 377 cycles, and 9791 as the largest code reached.
     - Schedule model; model self-tests (largest code 9791).
   * - 28
     - No stall rule ahead of a right-edge pair
     - low
     - After an output stall select_l0 can run on port 1 of the input buffer
       alone, and the two slots of a right-edge pair need three new words in two
       cycles, so a stall could fall between them and break the 6-cycle bound.
     - The specification states the RTL's rule: the first slot of a pair issues
       only with the G0 words of both slots at hand.
     - RTL assertion of the bound in every run; ``stalls`` and ``backpressure``
       runs.
   * - 29
     - ``ENABLE`` = 0 conflicts with the rules for dropped beats
     - medium
     - With ``ENABLE`` at 0 a stray beat between stacks was both accepted and
       dropped (framing rules) and not accepted (``in_ready`` low).
     - ``ENABLE`` acts only between stacks, and there ``in_ready`` stays low
       whatever ``in_tile_start`` is, as the input unit does.
     - ``resets`` run, which now fails if ``in_ready`` is high between stacks
       while ``ENABLE`` is 0 (seen to fail on a scratch copy that ignores
       ``ENABLE``).
   * - 30
     - A beat held by a cut tile has no outcome with ``ENABLE`` = 0
     - medium
     - A tile start inside a tile is accepted and held. If ``ENABLE`` has fallen
       meanwhile, nothing said whether the next stack starts, waits or drops the
       beat.
     - The held beat waits with ``in_ready`` low until ``ENABLE`` is 1, and the
       stack then takes the depth of that time.
     - ``framing`` run: a tile cut while ``ENABLE`` is 0 holds ``in_ready``
       low until ``ENABLE`` is 1, and the stack takes the depth written during
       the wait.
   * - 31
     - A change of ``ENABLE`` during a stack is undefined
     - medium
     - The rules "a stack starts after an enable" and "the enable holds for that
       stack" disagree for an enable written to 0 and back to 1 in mid-stack.
     - The enable acts only between stacks, and a started stack completes.
     - ``ring`` run: ``ENABLE`` written to 0, and to 0 and back to 1, in a
       4-frame stack, which ends with ``LAST_DEPTH`` 4 and no flag, and no stack
       starting while it is 0.
   * - 32
     - A ``CLAMP`` clear soon after a clamp has the wrong outcome (Rev B)
     - medium
     - A write of 1 to ``CLAMP`` one to three ``ring_clk`` cycles after a clamped
       quad is formed clears the flag before the set arrives, and the flag ends
       at 1 where the interface said 0.
     - A clear 16 ``ring_clk`` cycles or more after the quad is first presented
       clears that clamp, and one less than that after it is order free. Since
       row 21 was settled, a clear before the first presentation leaves the
       flag to be set.
     - Rev B ``ring`` run: four clamps, one behind a stalled sink, each cleared
       16 ``ring_clk`` cycles after it was presented, leave the flag at 0.
   * - 33
     - A core reset just after a clamped quad (Rev B)
     - medium
     - A core reset two ``clk`` cycles after a clamped quad has left gave no flag
       in about a third of clock phases, against the 16-cycle promise, and a flag
       in the others, against "lost".
     - Order free for a quad presented less than 16 ``ring_clk`` cycles before
       the reset or still inside the block.
     - Interface document, section Where requests meet.
   * - 34
     - The firmware's ``CLAMP`` procedure misses a late clamp (Rev B)
     - medium
     - Read as soon as a stack's last quad is taken, ``CLAMP`` can miss that
       quad's clamp, which then counts for the next stack.
     - Firmware reads and clears ``CLAMP`` no earlier than 16 ``ring_clk`` cycles
       after the last quad is taken.
     - Interface document, section Registers.
   * - 35
     - ``STATUS`` and ``LAST_DEPTH`` have no bound, and a stack's end is
       undefined
     - medium
     - A reset of either side near a stack's end could leave its flags present or
       gone, and a verifier could only check "eventually".
     - A stack finishes when its 256th beat is accepted or its padding is done.
       Its status reaches the ring within 16 ``clk`` and 6 ``ring_clk`` cycles,
       and resets or clears inside that time are order free.
     - ``ring`` run: eight stacks, four of them cut, each read at the first
       ``ring_clk`` edge past the bound. A cut tile's end is dated from the next
       rise of ``in_ready``, up to one ``clk`` cycle late.
   * - 36
     - The cycle whose value a read returns is undefined
     - medium
     - With the command and data beats apart, a flag set between them may or may
       not be read.
     - A read returns the register as it stands in the cycle of the data beat,
       and a set in that cycle is order free.
     - Interface document, section Register ring.
   * - 37
     - Ring beats in the first two edges after a ring reset
     - low
     - Nothing said whether such a beat counts, and one lost command beat shifts
       the framing of every later packet.
     - Such beats are neither forwarded nor counted, as the node's reset
       synchronizer gives, and the neighbour must not send them.
     - ``ring`` run: a write at the first two edges after a ring reset does not
       land, and a lone command beat there does not shift the next read.
   * - 38
     - The output stream rule has no reset exception
     - low
     - A core reset drops ``out_valid`` with a beat not accepted, which a stream
       checker built from the rule would flag.
     - The rule excepts a core reset, and the fused tile being sent is abandoned.
     - The testbench's held-beat check already allows it (all runs).
   * - 39
     - Reset pin levels in scan shift are not given
     - low
     - In ``test_mode`` the reset synchronizers are bypassed, so a low reset pin
       holds its flops and the chains do not shift.
     - Both reset pins are held high in shift.
     - ``make scan_shift`` (both pins high).
   * - 40
     - The CO-2 blackout after a ring reset ends later than stated (Rev B)
     - low
     - The specification said 3 ``clk`` cycles after the reset and the interface
       one ``ring_clk`` and 3 ``clk`` cycles. A clamp 4 ``clk`` cycles after the
       reset was lost by one and reported by the other.
     - ``registers_live`` rises at the third ``ring_clk`` edge after the reset,
       so the blackout ends 3 ``ring_clk`` and 3 ``clk`` cycles after it, in both
       documents.
     - Rev B ``resets`` run: six ring resets, each with a clamped quad presented
       just after the blackout, read the flag set. A blackout 10 ``clk`` cycles
       too long was caught and one 6 cycles too long was not.
   * - 41
     - CO-3 hazards: a quarter margin in five places, built from spares, told
       apart by ``IDENT`` alone (Rev C)
     - high
     - A bench, vector set or model left at the eighth fails the Rev C RTL
       or, worse, passes a copy that keeps the eighth in one lane. Run with the
       quarter, Rev B's seven vector stacks settle no decision on the margin
       with a stored mantissa carry in any L0 lane or in L1, and none at all in
       L0 lane 2. The metal-only build has only spare cells for the margin
       logic (34 cells a lane, against 35 for the eighth, in a scratch
       synthesis of the block alone), so its setup slack depends on where they
       lie. Software that does not read ``IDENT`` cannot tell Rev C from Rev B,
       whose fused tiles differ. A stored code at the top exponent that carries
       would raise the exponent past its field.
     - The margin is a named parameter of the model (eighth for Rev B, quarter
       for Rev C). The bench's model follows the same rule, and its ``vectors``
       run compares it with the Python model's outputs, to which eight
       two-frame stacks that put new codes on the quarter margin are added.
       ``IDENT`` reads 0xF3. Codes reach exponent 19, whose quarter margin stays
       within exponent 20, so no code wraps. The margin logic keeps CO-1's
       module, ports and register stage, so the layout change can swap its
       cells.
     - Model self-tests; Rev C ``vectors`` run, which counts the decisions that
       the margin settles in every L0 lane, L1 and L2 and fails without them;
       ``make revc_bench_bad`` (an eighth in each lane in turn, ``IDENT`` with
       bit 1 wrong). Setup slack of the rebuilt stage: Rev C sign-off, open
       until its layout exists.

   * - 42
     - The change orders do not fit 10 ns (speed grade)
     - high
     - Every register-to-register slack falls by 3.333 ns at 100 MHz. CO-1's
       ripple margin read +2.817 ns in Rev B's layout at 75 MHz, about -0.5 ns
       at 10 ns, CO-3's margin from seven ``fa_1`` in ripple +1.414 ns, about
       -1.9 ns, and ``make co1_stage`` asked 11 ns of slack, which no stage has
       at 10 ns.
     - CO-1's margin is a ten-bit prefix adder with the exponent formed beside
       it, synthesized against 5 ns of its stage. The spare modules beside each
       CO-1 stage hold the drive-2 AND-OR-invert, NAND, NOR and XOR gates and
       buffers of the same adder for CO-3. ``make co1_stage`` asks the 7.0 ns
       that CO-3's block took of a lane's empty stage in the trial layout and
       0.5 ns more.
     - Trial CO-1, CO-2 and ``make revc`` on the placed candidate before the
       RTL freeze (physical notes, section Speed grade); sign-off of Rev B and
       Rev C at 10 ns; ``make co1_stage`` and its bad case.
   * - 43
     - CO-2's tap is tied to the 75 MHz collapse
     - high
     - CO-2 tested the carry into bit 18 of each collapse sum, which arrived
       about 11 ns into the cycle and which a faster adder need not have as a
       net; its blocks were constrained at 13.333 ns. A skid register on
       ``out_ready`` changes which quad is first presented.
     - Each pixel's 21-bit sum is registered (``g_clamp[q].sum_q``) and the
       clamp test reads its bits 20 to 18, a whole cycle of room, with its result
       still a cycle after the quad is written. The clamp marks follow the five
       queue places, the skid register and the port register, and read
       ``out_ready`` nowhere. The rules are derived again in the specification,
       section Change orders, and the blocks are constrained at 10.0 ns.
     - The locked Rev B bench patches, unchanged, on the new base at 10.0 and
       13.333 ns; trial CO-2 before the freeze; Rev B sign-off in both grades.
   * - 44
     - The release rule contradicts the fallback
     - high
     - A 100 MHz item left on the pending list makes that grade's run SIGNOFF
       OPEN, so a release that must pass ``--release`` in both grades cannot be
       cut.
     - ``make release RELEASE_100=0`` signed the 75 MHz grade off under the
       release bars and the 100 MHz grade without them, and the README then said
       plainly that the 100 MHz grade was not signed off (releases 2.0 and 2.1).
       With row 47 fixed, release 2.2 drops the switch: ``make release`` holds
       both grades to the release bars.
     - The release runs and the README.
   * - 45
     - The area goal is looser than the power goal
     - medium
     - The unchanged design scales to about 181.6 mW at 100 MHz, which leaves
       about 5 mW under 186.7 mW, roughly 1,000 busy flops.
     - The speed grade keeps the 75 MHz grade's 880,000 um2. The RTL work added
       164 registers (collapse sums and output queue), budgeted from the failing
       endpoints, and synthesis aims at 9.0 ns.
     - Sign-off ``goals`` in both grades.
   * - 46
     - Hazards of the stages added for 10 ns
     - high
     - The collapse's L0 path gains a register (the sums) and the output a skid
       register and a fifth queue place. Credits returned late overflow the
       queue, and credits returned early stall select_l0 in every row. The port
       register must hold its beat while ``out_ready`` is low. The ring
       handshake and the reset lengths, counted in ``clk`` cycles, grow from
       three to four cycles a ``ring_clk`` cycle.
     - No stage is added in the pyramid, the select units or the
       read-modify-write, so their line-buffer and G-level read-after-write
       timing, the right-edge decision and the stall rule are unchanged. The
       credits are returned as a quad leaves the queue, six quads at most
       behind the port. The specification states the handshake and reset
       lengths in cycles of both clocks at each grade.
     - The queue assertion in every run (fires with one credit more in a scratch
       copy); ``backpressure``, ``stalls``, ``workload`` runs (tile interval
       384, stack overhead 455) and the RTL assertion of the 6-cycle bound at
       10.0 and 13.333 ns; ``resets`` and ``ring`` runs at both periods.
   * - 47
     - The ``ring`` run's phase check cannot pass at exactly 10.0 ns
     - medium
     - The locked bench reads each cut stack's status at the first ``ring_clk``
       edge past a bound dated from the rise of ``in_ready``, and asks that
       these reads fall in each of three ``clk`` cycles. At 10.0 ns
       ``ring_clk`` is four ``clk`` cycles with no drift. The runs start in two
       ``clk`` phases (a shift of one cycle meets the source's own edge), and a
       cut tile and its padding take 384 cycles at the input's rate wherever the
       cut falls, so every read lands in one phase ("phases 100"). At 13.333 ns
       the half period's rounding to 1 ps sweeps the phases.
     - None in the design: a design that keeps the input's rate and the bench's
       finishing rule gives the same phases. Release 2.2 changes the bench's
       stimulus alone: each push is dated from a ``ring_clk`` edge and starts a
       chosen number of ``clk`` cycles past the first ``clk`` edge after it, and
       a cut stack takes the shift that puts its read in the lowest phase not
       yet met, from the lead measured on the last cut stack of its depth. The
       check, its bound and the compares are unchanged, and the rows of
       ``tb/pending`` are removed.
     - ``ring`` run on the RTL at 10.0, 10.001, 11.0, 12.0 and 13.333 ns (phases
       111 at each); a scratch copy with every status 26 ``clk`` cycles late
       fails at 10.0 ns and one 23 cycles late at 13.333 ns; release 2.2's
       release run, both grades under the release bars (run 025).
   * - 48
     - CO-3's identity patch hangs a long wire on a weak gate
     - medium
     - Release 2.0 put the identity patch between ``ring_out_data[1]``'s
       register and the ``a32oi_1`` that forms its next state. The gate then
       drove 67 um of wire to the ring node's spare modules, and sign-off read
       0.534 ns of slew at ss against 0.5 ns. The script's slew rounds
       buffered the net four times, each buffer as far from the gate as the
       last, and reported what they left without failing, and the record runs
       of the layout had left out the electrical check.
     - The patch holds the gate's valid input low on an ``IDENT`` read, which
       drives the bit high since the gate's other term reads the complement of
       valid, so the gate keeps its 5 um wire to the register. The script
       stops unless the gate has that form, buffers a net once, and stops if
       a pin is over 0.5 ns at the end.
     - Rev C's sign-off in both grades (release 2.1, run 024), its ``equiv``
       and ``rtl`` checks included; the script's final slew check, which
       counts 2 pins over the limit on release 2.0's Rev C.

   * - 49
     - A turned 32x512 cannot join the grid (Mitre-FFE-S)
     - high
     - The 32x512's met4 supply stripes lie along its short edges, 672 um
       (vccd1) and 679 um (vssd1) apart. Turned by 90 degrees they run
       parallel to the 60 um pitch met5 straps, which the SRAM grid joins only
       where met5 crosses met4, and no placement puts a stripe of each net under
       a strap. The plan's first candidate turns the two input buffers, which
       would keep a supply open; the macro placer tries only R0, MX, MY and
       R180.
     - The derivative turns no macro. It keeps the released two rows in the
       order of the data flow and gives each macro's side toward the west or
       east core edge the width that its nets need at half the track capacity
       (28.52 um) instead of the released 60 um, so that the north row's
       2,326 um of macro fits the 2,585.20 um core with its three 60.26 um
       channels. The released grid and macro placer serve unchanged.
     - The flow's supply check in the grid stage and the floorplan check on the
       derivative; sign-off's ``macros`` and ``ir`` checks on the derivative
       (runs 026 and 027).
   * - 50
     - The band is about 60% full, and the released floorplan check cannot pass
       (Mitre-FFE-S)
     - high
     - With the plan's buffer column the band is about 680 x 2,063 um, and the
       released cells fill 60% of it. The released check faults on a planned
       utilization other than 45% and a placed one over 60%, and the plan gave
       the derivative no bars of its own.
     - Without the column the band is 2,585.20 x 652.96 um (1.69 mm2). The
       derivative's check takes its bars from ``flow/settings_s.tcl``, each
       with its reason: the slot's core, planned utilization 58 to 64%, placed
       utilization at most 68%, band density at most the placer's 60%, and the
       die within 2,620 x 1,640 um and 4,290,000 um2. The physical notes give
       the trial's band and channel densities at placement and global route.
     - ``make s_checks``: the derivative's placement check (band 50.7% on the
       routed layout) and its bad case, which fails on Rev C's outline; the
       trial table in the physical notes, section Mitre-FFE-S.
   * - 51
     - Synthesis at 10.0 ns loses the margin that the 10 ns layouts rely on
       (Mitre-FFE-S)
     - medium
     - The released flow synthesizes at 9.0 ns because the tree and the routed
       wires took 0.3 to 0.45 ns from paths that a 10.0 ns synthesis had met,
       and a denser band only adds wire.
     - The derivative synthesizes Rev C's RTL as the released 10 ns layouts
       are, with the 9.0 ns aim (49,670 cells, as Rev C's released netlist).
     - The derivative's worst paths at global route (physical notes, section
       Mitre-FFE-S) and at sign-off (``slack``, runs 026 and 027).
   * - 52
     - Release 1.2's spare mix is the 75 MHz mix (Mitre-FFE-S)
     - medium
     - Release 1.2's modules hold three ``fa_1`` each for a ripple margin, which
       misses a 10 ns stage by about 1.9 ns.
     - The derivative keeps release 2.0's mix and placement rules. Its grid
       pitch shrinks with the band (283 x 236 um for 360 x 300 um), so that the
       43 modules hold 1,119 spare cells, 1.70% of the cells, as release 2.0's
       1,083 were 1.69%.
     - The derivative's spare report, ``doc/spares/s.rpt``.
   * - 53
     - The fallback cannot be released by ``make release`` (Mitre-FFE-S)
     - medium
     - With the die-area goal pending, the derivative's run could not give
       SIGNOFF PASS under ``--release``, and ``make release`` exits 1 unless
       every run does.
     - Not needed: the derivative meets every goal, the die area included, and
       its run is held to the release bars like the six released runs. Had a
       target stayed open after three arrangements, its run would have gone
       without ``--release``, and the release would have gated on the six
       released runs and the derivative's own checks.
     - The release run (run 027) and the README.

Status
------

At the commit that carries this text:

* Passed: 1, 2 and 15 to 18 (``workload``, ``stalls`` and ``backpressure`` runs:
  tile interval 384, stack overhead 455; schedule model), 3 and 12 (``edges``
  and ``vectors`` runs, model self-tests), 4 (RTL assertion in every run, worst
  count 6 at right-edge decisions), 7 and 8 (``resets`` and ``framing`` runs),
  9 (clock report at every corner and mode: 2.627 ns of insertion and 0.603 ns
  of skew at ss, run 007), 10 (placement check), 14 (``framing`` run), 19
  (``make two_lanes`` and ``make two_lanes_bad``, run 008).
* Passed for Rev A: 5 (``make co1_stage`` on the layout of run 007: 11.319 to
  11.714 ns of slack at ss and 42.8 to 54.8% density at the second registers of
  the four L0 lanes and select_l12).
* Passed for Rev B: 5, 6, 11, 13, 20 (Rev B's sign-off, runs 010 and 011:
  SIGNOFF PASS with the Rev B testbench, setup +0.473 ns at ss, each change
  under 300 cells) and 21 (Rev B ``ring`` and ``stalls`` runs; Rev B signed off
  again with the clamp marks in run 013).
* Second review, fixed in the documents and passed by existing runs: 22, 23 and
  28 (``workload``, ``vectors``, ``stalls`` and ``backpressure`` runs, RTL
  assertion), 24 and 27 (schedule model, model self-tests), 26 (placement
  check, sign-off, clock report), 38 and 39 (all runs, ``make scan_shift``).
  29 passed its new check in the ``resets`` run.
* Second review, with new checks in existing runs, each seen to fail once on a
  broken copy of the RTL (``tb/README.rst``): 30, 31, 35 and 37 (``framing``
  and ``ring`` runs), 32 and 40 (Rev B ``ring`` and ``resets`` runs).
* Second review, fixed in the documents only: 25, 33, 34 and 36 state outcomes
  that are order free or rules for the neighbours, with nothing more for the
  testbench to check.
* Passed for Rev C, in its sources: 41 (model self-tests, the Rev C bench under
  sign-off and ``make revc_bench_bad``), and in its layout with Rev C's
  sign-off (release 1.2, run 019).
* Speed grade (release 2.0): 42 (trial CO-1, CO-2 and Rev C on the placed
  candidate before the freeze, run 021; ``make co1_stage`` and its bad case;
  Rev B signed off at 75 MHz and every check but row 47's passing at 100 MHz,
  run 023; Rev C signed off at 75 MHz and every check but row 47's passing at
  100 MHz in release 2.1, run 024, after row 48's fix; all three signed off in
  both grades in run 025), 43 (the locked Rev B bench patches pass unchanged at
  13.333 and 10.0 ns, run 025), 44 (runs 023 and 025 and the
  README), 45 (``goals`` in both grades), 46 (every run at both periods, the
  queue assertion seen to fail on a scratch copy), 48 (run 024), 47 (the
  ``ring`` run at five periods and release 2.2's release run, run 025, in which
  the three revisions give SIGNOFF PASS in both grades under the release bars).
* Mitre-FFE-S (release 3.0): 49 (the flow's supply check in the grid stage,
  the floorplan check, sign-off's ``macros`` and ``ir`` on the derivative), 50
  (the derivative's floorplan check, band 50.7%, and its bad case; the trial
  table of run 026), 51 (worst paths at global route and sign-off's ``slack``,
  +0.316 ns), 52 (spare report: 1,119 cells, 1.70%), 53 (not needed, since no
  target stayed open), each first in the working checkout (run 026) and then
  in release 3.0's release run, where the derivative gave SIGNOFF PASS under
  the release bars (run 027).

Checked and found sound by the first review: the input packing (three words a
quad pair, 384 cycles a tile), the L0 window and trigger, port use of the L0
banks, read-after-write order between frames, entry widths, a one-frame stack
returning its input exactly, the outline and macro rows, the busiest channel's
track count, the stage budget and the SRAM read window, the port budgets and the
static IR drop estimate.

Checked and found sound by the second review: the 6-cycle bound at every level,
edge and flush slot with both ``LANES`` values (worked by script), the SRAM port
use cycle by cycle, the arithmetic with a one-frame stack returning its input,
the four-lane rates (384 cycles a tile, stacks ending by 384N + 443), memory
capacities and field widths, the reset minimum lengths, the configuration and
clamp crossings with their bounds, the seventeenth frame and the tile-start
errors, backpressure at stack boundaries, and the room and slack kept for CO-1
(about 175 cells) and CO-2. The configuration bound of 16 ``clk`` and 6
``ring_clk`` cycles was met with no margin in that review's own model of the
crossing with one extra synchronizer cycle.
