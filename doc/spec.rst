Mitre-FFE specification
=======================

Mitre-FFE fuses a focus bracket of up to 16 frames into one all-in-focus tile.
The tile DMA sends each frame as a 32x32 tile of 12-bit pixels, one 2x2 quad per
beat. For every frame we build a Laplacian pyramid (L0 32x32, L1 16x16, L2 8x8
and a 4x4 residual G3), choose each coefficient from the new frame or from the
best frame so far, and keep the winners in the fused store. After the last frame
of a stack we collapse the fused pyramid and stream the tile to the ISP back end.

The block is one flat level in sky130hd at 75 MHz (13.333 ns) with eight kit
SRAMs. Ports, streams, the register ring and the register map are given in the
interface document (Mitre-FFE interface). This document gives the arithmetic,
the stack rules, the micro-architecture with its schedules, and the clocking,
reset, scan and physical plans.

Arithmetic
----------

Every value below is an integer. ``>>`` is an arithmetic shift and rounds toward
minus infinity. A level of size ``n x n`` is indexed ``(y, x)`` with row ``y``
and column ``x``, both from 0. ``c(i) = min(max(i, 0), n - 1)`` clamps an index
to the level, which is how every filter treats the tile edge.

Reduce
~~~~~~

``G0`` is the input tile. With ``w = (1, 4, 6, 4, 1)`` for offsets ``-2..2``::

   G[k+1](y, x) = ( sum(i, j in -2..2) w[i] * w[j] * G[k](c(2y+i), c(2x+j)) + 128 ) >> 8

``G1`` is 16x16, ``G2`` 8x8 and ``G3`` 4x4. Each stays in ``0..4095``.

Expand
~~~~~~

``E[k]`` brings ``G[k+1]`` (size ``m``) up to the size of ``G[k]``. For an
output index ``y`` let ``h = y >> 1``. An even ``y`` takes rows ``h-1, h, h+1``
with weights ``1, 6, 1``; an odd ``y`` takes rows ``h, h+1`` with weights
``4, 4``. Columns follow the same rule. Clamped indices are used, and a clamped
duplicate keeps its own weight::

   E[k](y, x) = ( sum over the row taps a and column taps b of
                  wr[a] * wc[b] * G[k+1](c(a), c(b)) + 32 ) >> 6

The weights of one row and one column each sum to 8, so the result stays in
``0..4095``.

Laplacian levels
~~~~~~~~~~~~~~~~

``L[k] = G[k] - E[k]`` for ``k = 0, 1, 2``. Each coefficient lies in
``-4095..4095`` and is held as a 14-bit two's complement value.

Energy and its code
~~~~~~~~~~~~~~~~~~~

The energy of a coefficient is the sum of the squares of the nine coefficients
of its clamped 3x3 window (``c(y-1..y+1)``, ``c(x-1..x+1)``), each clamped
position counted once for every window position that maps to it. It is at most
``9 * 4095^2 < 2^28``.

The stored energy is a 14-bit floating code, so that weak texture keeps its
detail and strong texture keeps its range:

* for ``e < 512`` the code is ``e`` itself;
* otherwise, with ``p`` the index of the highest set bit of ``e`` (9 to 27),
  the code is ``(p - 8) << 9 | (e >> (p - 9)) & 511``.

The code is monotonic in ``e``, exact below 1024, and within 0.2% above. The
largest energy gives code 9791, and the format's largest code is 10239. Codes
are compared as unsigned numbers.

Selection
~~~~~~~~~

Each level keeps, for every position ``p``, a fused entry of 32 bits.

============  ======  =================================
bits          field   meaning
============  ======  =================================
``[13:0]``    coef    coefficient, two's complement
``[27:14]``   code    energy code of the winning frame
``[31:28]``   frame   frame index of the winning frame
============  ======  =================================

For frame ``f > 0`` of a stack, and for each of the nine positions ``q`` of the
clamped 3x3 window around ``p``, the new frame's code at ``q`` is compared with
the stored code at ``q``. The stored codes are those left by frame ``f - 1``,
whatever this frame has already written. The new frame replaces the entry at
``p`` with ``(coef, code, f)`` when at least five of the nine comparisons are
strictly greater. Otherwise the entry is kept. Frame 0 writes every entry. A
clamped duplicate counts as a comparison of its own, so at a corner the
position itself is compared four times.

Residual
~~~~~~~~

The residual is the rounded mean of ``G3`` over the ``n`` frames of the stack::

   R(y, x) = floor( (sum of G3(y, x) over the frames + floor(n / 2)) / n )

Collapse
~~~~~~~~

With ``clamp`` limiting a value to ``0..4095`` and ``F[k]`` the fused
coefficients of level ``k``::

   G3' = R
   G2' = clamp(F2 + E2(G3'))
   G1' = clamp(F1 + E1(G2'))
   G0' = clamp(F0 + E0(G1'))

``G0'`` is the output tile. A stack of one frame returns its input tile exactly,
because each ``E`` is the same function on the same values as in the
decomposition and no clamp acts.

Stacks and frames
-----------------

A stack starts with the first tile after a core reset or after the end of the
previous stack, and only while the enable is 1. Its frames are numbered 0 to 15. The stack
ends with the first of:

* the frame whose first beat carries ``in_last_frame``;
* frame 15 (a sixteenth frame without ``in_last_frame``), which sets the
  long-stack flag;
* a frame that was cut short by a new ``in_tile_start`` and padded (see the
  interface document), which sets the truncated flag.

A stack whose length differs from the programmed depth is fused all the same,
and the depth-mismatch flag is set. The stack depth is taken from the ring's
registers when a stack starts and holds for that stack. The enable acts only
between stacks, so a change of it during a stack has no effect on that stack.

Micro-architecture
------------------

Units
~~~~~

===================  ============================================================  ========================
unit                 job                                                           memories
===================  ============================================================  ========================
``ffe_input``        handshake, framing and padding, packs two quads into three    ``u_in_buf0``,
                     words, ping-pong writes, quad stream to the pyramid           ``u_in_buf1`` (port 0)
``ffe_pyramid``      reduce chain G0 to G1, G2 and G3 while a tile arrives         ``u_gauss_buf`` (port 0)
``ffe_select_l12``   L2 and L1 generation, windows, votes and read-modify-write    ``u_fused_l12``,
                                                                                   ``u_gauss_buf`` (port 1)
``ffe_select_l0``    L0 generation in ``LANES`` lanes, windows, votes and          ``u_fused_l0_0`` to
                     read-modify-write                                             ``_3``, in-buffer reads
``ffe_residual``     G3 sums over the stack and the rounded mean                   flops
``ffe_collapse``     expand-and-add from G3' to G0', clamp, output stream          flops
``ffe_sequencer``    frames, stacks, sets, pass starts, interlocks, status         none
``ffe_ring_node``    ``ring_clk`` domain, packets, registers, handshakes           none
===================  ============================================================  ========================

Work on a frame falls into two passes.

* Pass 1 runs while the tile arrives. The input unit writes G0 into an input
  buffer, and the pyramid reduces the same quads to G1, G2 and G3.
* Pass 2 runs after pass 1 of the frame has ended. select_l12 generates and
  selects L2 and then L1, and select_l0 generates and selects L0. In the last
  frame of a stack both hand every final coefficient to the collapse, which
  streams the output tile.

Pass 2 of frame ``F`` overlaps pass 1 of frame ``F + 1``. Everything that pass 1
writes and pass 2 reads is kept twice, as set 0 and set 1, and frame ``F`` uses
set ``F mod 2`` counted over all tiles since reset.

==============  ==================================  ===========================
set item        where                               written / read
==============  ==================================  ===========================
G0              ``u_in_buf0`` / ``u_in_buf1``       input unit / select_l0
G1              ``u_gauss_buf`` words 0-127 / 128+  pyramid / select_l12,
                                                    select_l0
G2, G3          flop banks in the pyramid           pyramid / select_l12,
                                                    residual
==============  ==================================  ===========================

Memory map
~~~~~~~~~~

* Input buffer: quad ``(R, C)`` of the tile is quad ``i = 16R + C``. Quads
  ``2j`` and ``2j+1`` fill words ``3j`` to ``3j+2`` as the 96-bit value
  ``{quad 2j+1, quad 2j}`` with word ``3j`` holding bits 31:0. A quad row uses
  24 words.
* ``u_gauss_buf``: G1 of set ``s`` at word ``128s + 8y + (x >> 1)``, even
  ``x`` in bits 11:0 and odd ``x`` in bits 23:12, bits 31:24 zero.
* ``u_fused_l0_0`` to ``_3``: the entry of L0 position ``(2R + a, 2C + b)`` is
  in bank ``2a + b`` at word ``16R + C``.
* ``u_fused_l12``: L1 ``(y, x)`` at word ``16y + x``, L2 ``(y, x)`` at word
  ``256 + 8y + x``. Words 320 to 511 are unused.

Every SRAM is written on port 0 and read on port 1. The input buffers are also
read on port 0, in cycles in which the input unit does not write them. A read
presents its address in cycle ``k``, the macro registers it at the following
edge, drives data after the falling edge, and the reader registers the data at
the end of cycle ``k + 1``. Port 1 of ``u_gauss_buf`` is shared in alternate
cycles: select_l12 owns the cycles in which the phase register is 0, select_l0
those in which it is 1.

Pass 1
~~~~~~

The input unit accepts at most two quads in three cycles, because port 0 takes
one 32-bit word per cycle, so a tile takes 384 cycles. The pyramid consumes each
quad as it is accepted, with no backpressure of its own. It keeps partial
vertical sums of the 5-tap filter and writes each G1 row to ``u_gauss_buf`` as
soon as its last contribution is in, then reduces G1 to G2 and G2 to G3 the same
way into the flop banks. Pass 1 ends, and the pyramid reports it, when G3 of the
tile is complete, at most 24 cycles after the tile's last beat.

The pixel ports reach only shallow logic in the input unit. Its next state is
formed from registers for both outcomes of the handshake, and ``in_valid`` and
``in_tile_start`` only choose between the two. The quad count is held as the
count of the cycle before and a step, and the write address is formed from the
issued quad's index, so that no increment follows the ports. The step is the
one register this adds.

Pass 2 windows
~~~~~~~~~~~~~~

Both select units work on the same principle. A decision at position ``p``
needs the new codes and the stored codes of the 3x3 window around ``p``, and
the new codes need the squares of a 5x5 window. Each unit streams its level in
raster order, one position (L1, L2) or one quad (L0) per slot, and keeps rows of
squares, codes, stored codes and coefficients in registers. Each stored entry is
read once per frame, and again by the bottom-row slots described below, and the
windows are built from those registers.

The decision for position ``(y, x)`` of L1 or L2 is taken in the slot that
feeds position ``(y + 2, x + 2)`` and reads the stored entry ``(y + 1, x + 1)``.
The decision for L0 quad ``(R, C)`` is taken in the slot that feeds quad
``(R + 1, C + 1)`` and reads the stored quad ``(R + 1, C + 1)``. An index beyond
the level is clamped, so at the right edge the slot that would feed a column
past the edge instead feeds the first columns of the next row, and a level has
exactly one slot per position once its window is primed.

* L1 and L2 prime with two rows and two positions (34 and 18 slots), L0 with one
  quad row and one quad (17 slots).
* In the bottom row(s) there is nothing new to feed. Each of those slots re-reads
  the last stored entry of its window, which this frame has not written yet, so
  the read returns the value already held and the decision is one pipeline
  length from its last read.

Slots per frame are therefore 18 + 64 (L2) and 34 + 256 (L1) in select_l12, and
17 + 256 in select_l0.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window of a decision is complete with the stored read of its slot. From
that read to the write-back of the decided entry there are five cycles:

======  =====================================================================
cycle   action
======  =====================================================================
0       stored read address presented
1       read data registered beside the macro
2       stored codes registered beside the lane's comparators (no logic)
3       nine comparisons registered
4       vote, write data registered
5       write-back presented on port 0
======  =====================================================================

The bound of the statement of work is 6 cycles. Stage 2 carries no logic in
Rev A and is the stage that change order CO-1 fills. A stall is applied only
ahead of the read, so an issued decision always completes in five cycles. A
right-edge decision has no read of its own, because the last entry of its window
was read in the slot before it, so its count is 6. A stall must therefore never
fall between those two slots. An
assertion in each select unit checks, for every written entry, that the cycle
count from the last stored read of its window to its write-back is at most 6.
The schedule model reports the largest count.

Pass 2 order and interlocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer starts pass 2 of frame ``F`` in select_l12 when pass 1 of ``F``
has ended and select_l12 has finished frame ``F - 1``, and in the last frame of
a stack also the residual mean is ready, since the collapse takes it at that
start. select_l12 does L2 then
L1. It reports the number of L1 rows it has decided in the current frame.

select_l0 starts frame ``F`` once select_l12 has started it and select_l0 has
finished ``F - 1``. It may take the decisions of quad row ``R`` only when
select_l12 has decided L1 rows up to ``R + 1`` of the same frame, or has left
that frame. This keeps select_l0 behind select_l12 in every frame, which the
collapse needs in a last frame and which lets the next pass 1 reuse a set
safely:

* The input unit may write quad row ``r`` of a set only after select_l0 has fed
  quad row ``r`` of the frame that last used that set, and with four lanes only
  once select_l0 has fed 13 of its 16 quad rows (the sequencer gives a row limit
  for each set).
* Once the input unit has written quad row ``min(r + 1, 15)``, the pyramid
  writes G1 row ``r`` of the same set. select_l0 has then fed quad row ``r + 1`` and needs no
  G1 row below ``r + 1``, and select_l12 has decided L1 row ``r + 1``, so it has
  fed L1 row ``r + 3`` and needs no G1 row below it.
* The pyramid writes G2 row ``t`` of a set after the input unit has written quad
  row ``min(2t + 3, 15)``. By then select_l12 has decided L1 row ``2t + 3`` and no longer
  reads G2 row ``t``, whose last use is for L1 row ``2t + 2``.

select_l0 reads G0 at 1.5 words a slot. Port 1 gives one word a cycle, and port
0 of the same buffer gives the rest whenever the input unit is not writing that
buffer. The input unit has priority. Near the end of a frame the next-but-one
tile may already be writing the same buffer, so select_l0 keeps a prefetch FIFO
of 24 words, filled while port 0 is free. With the source valid and the sink
ready the overlap is at most the last 33 feed slots of select_l0, and the
schedule model needs at least 20 words. With four lanes the row limit leaves
select_l0 at most the last three quad rows to read during the overlap, whatever
the sink does, and after a stall at the output the input waits at the tile start
instead. A longer overlap would leave select_l0 on port 1 alone at one word a
cycle, so that a frame took it longer than a tile and each frame's lag passed to
the next. A slot issues only with its G0 words at hand, and the first slot of a
right-edge pair only with the words of both slots (four), so that the second
slot follows it without a stall.

Last frame and collapse
~~~~~~~~~~~~~~~~~~~~~~~

In the last frame of a stack, select_l12 hands each final L2 and L1 entry
(kept or replaced) to the collapse in raster order, and select_l0 hands each
final L0 quad. Each hand-off is a valid/ready stream, and a select unit stalls
its feed when the collapse cannot take what its pipeline will produce.

The collapse takes the residual mean when the last frame's pass 2 starts, forms
G2' from the final L2 values, then G1' row by row from the final L1 values, and
G0' quad by quad. Output quad row ``R`` needs G1' rows ``R - 1`` to ``R + 1``.
The collapse keeps G3' (16), G2' (64) and a ring of four G1' rows, and
accepts the final L2 values of the next stack only after it has formed the
last G1' row of the current one. The ring frees column by column: L1 position
``(r, x)`` from row 4 on takes the place of ``(r - 4, x)`` and is accepted once
the L0 stream of the same stack has taken quad ``(r - 3, x)``, the last output
quad that reads that column. Rows 0 to 3 wait until the previous stack has
left the L0 stream. A ring of three rows would hold L1 row ``y``
until output row ``y - 2`` has left, which stretches every L1 row to about 28
cycles. The collapse also takes at least six final L0 quads ahead of its
output (the five-cycle pipeline and one more), or select_l0 stalls in every
row.

An L0 quad takes five cycles from its accept to the port register: the
window, the vertical taps, the horizontal parts, the sum register and then the
clamp with the queue write. Each pixel's 21-bit sum is registered before its
clamp (``sum_q``), so that the clamp and the queue write have a cycle of their
own and change order CO-2 tests a register rather than a net inside an adder.
The L1 and L2 expand (``ffe_collapse_point``) keeps its sum and clamp in one
stage.

The clamped quads pass an output queue of five places and a skid register on
their way to the port register.

* The queue hands its head to the skid register and the port register whenever
  the skid register is empty. A quad written into an empty queue goes on in the
  same cycle.
* The port register loads whenever it is free (``out_valid`` low or
  ``out_ready`` high), from the skid register if that holds a quad and from the
  queue's head otherwise.
* The skid register keeps the quad that the queue handed on in a cycle where
  the port register was full and not taken.

``out_ready`` therefore reaches only the port register's load and the skid
register's valid, and the queue's pointers and the collapse's credits depend
on registers alone. The collapse accepts an L0 quad only against one of five
credits, and a credit returns when its quad leaves the queue. A credit comes
back five cycles after its accept, so one quad a cycle passes with the sink
always ready, and the queue never holds more than five quads, which an
assertion checks. Behind a stalled sink the block holds up to seven quads past
the L0 accept: five in the pipeline and queue, one in the skid register and one
at the port.

The port register has no reset, so that its load is its own enable. Since
``out_valid`` is low in a core reset, the register loads at every edge of the
reset, and ``out_tile_start``, which is kept low whenever nothing valid is
loaded, reads 0 from the first edge on. The sum registers, the skid register
and the fifth queue place were added for the 10.0 ns clock. They add 163
registers after synthesis (62 in the L0 pipeline, where the sums' six low bits
are unused, and 101 in the output stage) and one cycle to the latency from the
last input beat to the last output beat.

Schedule and rates
~~~~~~~~~~~~~~~~~~

Times count cycles from ``T``, the cycle of the last beat of a frame, with the
source always valid and the sink always ready. The first column is the schedule
model (``model/ffe_schedule.py``) with the latencies of the built units (pass 1
in 9 cycles, the mean in 19), the second the testbench's measurement on the RTL,
from its workload run under sign-off, which gives the same figures at 13.333 ns
and at 10.0 ns.

==========================  =======================  ==============  ===============
event                       model                    RTL bench       limit
==========================  =======================  ==============  ===============
pass 1 ends, G3 ready       T + 9                                    T + 24
select_l12 starts           T + 30
L1 row ``r`` decided        T + 166 + 16r
L0 quad row ``R`` decided   after L1 row ``R + 1``
last output beat            T + 446                  T + 455         T + 512
tile interval               384                      384             384
==========================  =======================  ==============  ===============

select_l12 occupies at most 377 cycles a frame from its start to its last
write-back (372 slots and the five-cycle pipeline), so it never falls behind the
input's 384. select_l0 needs 273 slots but follows select_l12
and is busy for most of a frame, overlapping the next frame's start, which its
own start rule allows. The next-but-one tile starts on a set that select_l0
still reads only once select_l0 has fed 13 of its quad rows. In steady state it
has fed at least 14 by then (run 030, a probe on the workload run at 13.333 and
10.0 ns), so the input never waits, and after a stall at the output the same
schedule returns once the backlog has left (``stalls`` run). The schedule model
keeps the row-by-row limit alone, and with the 13-row rule added it printed the
same four-lane figures (run 030). The model's largest
read-modify-write count is 6, at right-edge decisions, and its smallest
sufficient prefetch depth is 20 words against the 24 built.

Level-0 lanes and size
~~~~~~~~~~~~~~~~~~~~~~

``LANES`` is a parameter of the top, 4 or 2, and the block is delivered with 4.
With four lanes each lane takes one quad phase, and a slot issues in every cycle.
With two lanes lane ``c`` takes quad column ``c``, the top row of the quad in
the cycle after the slot issues and the bottom row in the cycle after that, so
slots issue every other cycle. Only L0 generation is shared this way: the G0
expand, the coefficient, the two squares and the column sums. The energies,
codes, comparisons, stored reads and write-back stay four wide and run one cycle
behind the issue. The first slot of a right-edge pair runs two cycles behind,
so that the pair's decisions stay back to back and the right-edge write-back
stays 6 cycles after the window's last read. Every register that hands a slot
from the shared part to the four-wide part holds for two cycles, which serves
both delays. ``make two_lanes`` builds and measures the two-lane design.

=====================================  ===============  ===============
figure                                 four lanes       two lanes
=====================================  ===============  ===============
cells after synthesis                  43,042           41,677
registers after synthesis              17,329           17,053
cells placed, without taps             60,579           58,851
tile interval, model and bench         384, 384         580, 580
stack overhead, model and bench        446, 455         1,182, 1,216
one-frame stacks, first beat to end    828 (896)        1,675 (1,184)
read-modify-write, worst               6                6
=====================================  ===============  ===============

The model's figures come from ``model/ffe_schedule.py`` with ``--lanes``, the
bench's from its workload run, and the limits in parentheses are N tiles plus
512 cycles, with 384 or 672 cycles a tile as the statement of work gives them.
Two lanes save 3.2% of the synthesized cells and 2.9% of the placed ones. The
size is set by registers (two fifths of the synthesized cells), by the 17,500
buffers and inverters that placement adds to meet the slew and fan-out limits,
and by the units outside select_l0, not by the lanes' arithmetic. Both counts lie far from the planned
36,000 placed cells: two lanes 63% over and four lanes 68% over. The planned
size is therefore corrected to the measured one, about 43,000 cells after
synthesis and 61,000 placed, and no logic is added or removed to reach another.

Two lanes come nearer 36,000 by 1,728 placed cells, but we keep four. The rate
of 580 cycles a tile is within the 672 that the statement of work allows for two
lanes, but stacks of one to five frames miss the two-lane span of 672N + 512
cycles (3,952 cycles against 3,872 at five frames, and 4,522 against 4,544 at
six, ``model/ffe_schedule.py --lanes 2 --frames 5,6``), because with two passes
each stack waits for the previous stack's L0 pass. Four lanes meet their span
for every stack length, and the sign-off limits of 384 cycles a tile and 512
cycles of stack overhead are those of four lanes.

Clocks, resets and crossings
----------------------------

* ``clk`` clocks everything but the ring node, and both ports of every macro.
* ``ring_clk`` clocks the ring node alone.
* Each reset asserts asynchronously and is released through a two-flop reset
  synchronizer of its own clock. In ``test_mode`` the synchronizer is bypassed.

A core reset alone clears both passes, the collapse and the sequencer, drops
``in_ready`` and ``out_valid``, abandons the fused tile being sent, and keeps the
ring registers. A ring reset alone
returns the ring registers to their defaults and holds ``ring_out_valid`` low,
and the core finishes the current stack with the values it took at its start.

The ring node sends its whole configuration (enable and depth) to the core
through a request/acknowledge handshake with two-flop synchronizers after its
own reset, after each write, and on each rise of the synchronized core-ready
level. The core holds ``in_ready`` low after its reset until the first
configuration has arrived. Status flags and the depth of each finished stack
cross back the same way. The data register of each handshake has no reset. It
is loaded only while its request and acknowledge are both low and its own side
is out of reset, and it holds through a reset of either side, so a reset of
either side during a transfer loses or repeats nothing that the other side
accepted. Two assertions check this in every testbench run: ``cfg_word_held``
in the bridge and ``status_word_held`` in the node hold each word from the rise
of its request until its acknowledge has fallen. The ``resets`` run drops
``ring_rst_n`` inside configuration transfers, after the bridge has seen the
request in both seeds.

Minimum reset length: ``rst_n`` and ``ring_rst_n`` must each stay low for at
least 4 cycles of ``clk`` and 4 cycles of ``ring_clk`` (160 ns at the 40 ns
ring period), which covers both synchronizers and both handshake sides.

Scan and clock gating
---------------------

Full scan runs on eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced
and stitched by placement after the netlist is synthesized. A chain that changes
clock domain does so through a lockup latch, and no chain ends on the first stage
of a synchronizer. In shift mode both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` high, and ``rst_n`` and ``ring_rst_n`` are held high, because
``test_mode`` bypasses the reset synchronizers.

Clock gates are ``ffe_clock_gate`` instances (a ``sky130_fd_sc_hd__sdlclkp_4``
with its test enable on ``scan_en``), one for each register group with a common
enable: the input packer, the pyramid, each L0 lane, the L12 lane, the residual,
the collapse and the ring registers.

Floorplan and budgets
---------------------

The layout as built, with the derivation of every size, is in the note
Mitre-FFE physical design. It works to the budgets below, and the port budgets
are in the interface document, section Port timing.

* Utilization counts cells, taps and macros over the core area, as the placer
  computes it. The outline is a 1.6:1 rectangle at 45%, fixed at the RTL freeze
  from the measured cell area: 0.66 mm2 of cells, 0.06 mm2 of taps and 1.81 mm2
  of SRAMs give a core of 5.61 mm2, 2,996.9 by 1,874.1 um.
* The SRAMs stand in a north and a south row with the datapath in the band
  between them. Each turns its read data toward the band, and each channel is
  sized at half the track capacity of the layers along it, and at least 60 um.
* A register-to-register stage at ss has 13.333 ns less 0.4 ns of setup
  uncertainty, about 0.65 ns of clock-to-output and 0.45 to 0.7 ns of setup of a
  scan flop, and 5% of on-chip variation, which leaves about 10.5 ns of logic,
  or eight full-adder levels.
* An SRAM drives read data after the falling edge, 6.667 ns into the cycle,
  plus 0.34 to 0.48 ns in its typical view and the 10% derate. The reader then
  has about 5 ns, an estimate, so read data are registered beside the macro
  with at most one mux ahead.
* The clock reaches every register and the 16 macro clock pins with at most
  3.2 ns of insertion and 0.7 ns of skew at ss. Every clock sink stays within
  2,600 um (Manhattan) of the ``clk`` pin at the middle of the south edge (in
  Mitre-FFE-S, at the middle of the south row's pin gap).
* The static drop is at most 3% per rail (54 mV at 1.8 V) with 4 mW for each
  SRAM, and the grid is fed only at the met5 strap ends on the outline.

Speed grades
------------

Each revision has one layout, built for a core clock of 10.0 ns, and it is
signed off in two speed grades: 75 MHz (13.333 ns) and 100 MHz (10.0 ns). The
100 MHz grade keeps every other target of the 75 MHz one, the outline, pins,
SRAM places and power grid, and the function of all three revisions. Its limits
differ only in the period, 5.4 mW for each active SRAM (4 mW scaled with the
clock), and its power goal of 186.7 mW (140 mW scaled, so a tile costs no more
energy). The cell area goal stays at 880,000 um2. The testbench runs, their
coverage and the mutants are judged at both periods. Releases 2.0 and 2.1 signed
off the 75 MHz grade alone, since the testbench's ``ring`` run could not meet its
phase check at exactly 10.0 ns; release 2.2 changed that run's stimulus, and both
grades are held to the release bars (design review, row 47).

At 10.0 ns a register-to-register stage at ss keeps about 7.9 ns of logic, six
full-adder levels, after the uncertainty, clock-to-output, a scan flop's setup
and 5% of on-chip variation. An SRAM's read data arrive after the falling edge
at 5.0 ns and leave the reader about 3.3 ns. Inside the block the ports keep
about 3.6 ns for ``in_*``, 3.4 ns for ``in_ready``, 1.5 ns for ``out_*`` and
2.2 ns for ``out_ready``, since the neighbours' delays are those of 75 MHz.

Release 1.2's layouts, timed against 10.0 ns, failed at 3,671 endpoints in Rev
A, 3,685 in Rev B and 3,734 in Rev C, by up to 3.06 ns. Every class of logic
failed: the collapse (1,850 endpoints, mostly the G1' and G2' stores and the
output queue), the Gaussian reduce (230), the squares and energies of the L0
lanes (211), the residual (154), select_l12's expand (138) and the rest of the
control. 95 came from the ports and none from SRAM read data. In Rev B CO-1's
stage read -0.47 ns and CO-2's clamp test -2.73 ns, and in Rev C CO-3's margin
-1.85 ns. The counts are those of ``make worst_paths`` (run 021).

The power of the unchanged design scales to about 181.6 mW at 100 MHz, which
leaves about 5 mW under the goal, or roughly 1,000 busy flops with their clock.
We spent the budget as follows.

* Synthesis aims at 9.0 ns, 1 ns under the layout's period, and chooses faster
  adder forms where the reports place the long arithmetic. The clock tree's
  skew and the routed wires took 0.3 to 0.45 ns from register paths that a
  synthesis at 10.0 ns had met. This adds about 6,000 cells and no register.
* The output port gets a skid register and the queue a fifth place, so that
  ``out_ready`` reaches only the port register's load, and the collapse's sums
  are registered before the clamp (101 and 62 registers).
* The input unit forms its next state from registers for both outcomes of an
  accepted beat, so that ``in_valid`` and ``in_tile_start`` reach a shallow cone
  (one register).
* No stage is added in the pyramid, the select units or their
  read-modify-write, whose bound stays 6 cycles.

The change orders were fitted to 10 ns before the RTL freeze of the speed grade,
as the next section describes: CO-1's margin is a prefix adder, CO-2's clamp
test reads the registered sums, and the spare modules beside each CO-1 stage
hold the gates of a prefix adder for CO-3.

Compact derivative
------------------

Mitre-FFE-S is the function of the newest stepping, Rev C, laid out anew for the
SoC's next product on a slot of three quarters of the released die: a die
within 2,620 x 1,640 um and of at most 4,290,000 um2, with a 1.6:1 core on the
site and row grid. Its core is 2,585.20 x 1,615.68 um and its die 2,605.44 x
1,637.44 um (4,266,252 um2). It has Rev C's RTL, registers and ``IDENT`` (0xF3),
since firmware sees the same block, and Rev C's testbench. It is signed off in
the 100 MHz grade alone (``signoff/mitre_ffe_s.toml``): every target but the
outline is that grade's, the pins keep their edges and names, and the clocks,
modes, resets and memories are unchanged. Its netlist is synthesized as the
released 10 ns layouts are, and CO-1's quarter margin stands in it from
synthesis. It keeps base-layer spares for later metal-only changes, with
release 2.0's mix, but no free sites for change orders. The floorplan, with the
SRAMs in the released two rows and no turned macro, is derived in the note
Mitre-FFE physical design, section Mitre-FFE-S. From release 3.1 its clock tree
is held to 0.60 ns of skew and 3.0 ns of insertion at ss in both modes, macro
clock pins included, so that a metal-only change that hangs new loads on its
leaves keeps room under the grade's 0.7 ns.

Change orders
-------------

CO-1 and CO-2 are scripts on Rev A's routed database and make up Rev B.
Their rules were fixed here before Rev A's freeze, so that Rev A left room for
them. CO-3 changes CO-1's margin on Rev B and makes up Rev C. The RTL and
testbench changes are patches in ``eco/``, which make applies to copies, Rev C's
after Rev B's. The three revisions differ as follows, and Rev A and Rev B stay
as released.

========  =============  ==================  ==========
revision  change orders  replacement margin  ``IDENT``
========  =============  ==================  ==========
Rev A     none           none                0xF1
Rev B     CO-1, CO-2     an eighth           0xF1
Rev C     CO-1 to CO-3   a quarter           0xF3
========  =============  ==================  ==========

CO-1 replaces an entry only where the new energy exceeds the stored one by an
eighth. The comparison becomes ``new code > margin(stored code)``, where
``margin`` decodes the stored code into its exponent ``e`` and mantissa ``m``
(with the leading one restored above code 511), forms ``m + (m >> 3)`` and
renormalizes: when the sum carries out of the mantissa, it is shifted right by
one and ``e`` grows by one. A code below 512 is exact and takes
``c + (c >> 3)`` directly. Since codes up to 1023 equal their energy, a sum of
512 or more is already the code of exponent 1 and needs no shift. Both shifts
round down, so the margin is at most one eighth of the energy. The margin sits on the
stored codes in the empty second register stage of each lane's read-modify-write
pipeline, a 10-bit add and a one-bit shift, so that the pipeline keeps five
cycles.

The add is a prefix adder whose carries settle in four levels, and the raised
exponent is formed beside it, so that the carry out of the mantissa only
selects between the two results. The ripple adder of release 1.2 took about
8.7 ns of the stage and would miss 10 ns by about 0.5 ns. The block is
synthesized alone against 5 ns of the 10 ns stage
(``constraints/eco_co1_margin.sdc``).

Rev A keeps the stage free of logic, with the setup slack at ss that the
slowest margin block takes in place and 0.5 ns more, and with under 60% of the
area around the second registers under cells (``make co1_stage``). The slowest
block is CO-3's, built from spare cells, which took 7.0 ns of L0 lane 3's
slack at 10 ns, so the check asks 7.5 ns. CO-1's block took 4.6 to 5.4 ns. The
figures are those of the 10 ns trial layouts in the physical notes (Mitre-FFE
physical design, section Change orders at 10 ns).

CO-2 adds a sticky clamp flag at ring address 5 (``CLAMP`` bit 0), read and
cleared through the ring, set when a quad of ``G0'`` with a clamped pixel is
first presented on ``out_data``, that is in its first cycle in the port register
with ``out_valid`` high. A clamped quad's first cycle at the port sets a
request level in the core on an ungated ``clk`` leaf, and the request holds
until a synchronized acknowledge returns from the ring domain. A clamp that comes
during the handshake is remembered and sent with the next request. The ring
domain sets the flag from the request on an ungated ``ring_clk`` leaf, and a set
wins over a clear in the same cycle. No clear crosses to the core, and a reset of
either side clears request and acknowledge without setting the flag.

The clamp test reads bits 20 to 18 of each pixel's registered sum (``sum_q``).
The pixel is clamped exactly when one of them is set, since bit 20 is the sign
and bits 19 and 18 stand for 4096 and more after the shift by 6. The sums are
registered at the end of stage 3 of the L0 pipeline, and the quad is written
into the output stage at the end of stage 4 (``l0_s4_valid``). The four tests
are registered (``clamp_pixels``) at that same edge, so the test has a whole
cycle from registers to registers for an OR of three bits and the valid. Their
OR, ``clamp``, tells in cycle t + 1 whether the quad written in cycle t
clamped, so the place written in the cycle before takes the test's result
directly.

Each place of the output stage carries a clamp mark beside its quad: the five
places of the queue and the skid register, and the port register through the
mark of the quad offered to it. The marks follow the quads by these rules.

* A place written with a quad from the collapse in cycle t takes ``clamp`` as
  its mark in cycle t + 1. A written flag beside the mark tells that cycle.
  The skid register and the port's offer are written this way when a quad goes
  through an empty queue in the cycle of its write.
* A quad that moves takes its source's mark as it stands in that cycle, that is
  ``clamp`` where the source was written in the cycle before.
* Every cycle the marks keep the mark of the quad offered to the port register
  (from the skid register if it holds one, else from the queue's head) and
  whether a quad was offered. An offered quad that is not in the skid register
  in the next cycle was taken by the port register, and that cycle is its first
  on ``out_data`` with ``out_valid`` high. The offered mark is then the port's
  mark, and it goes to the request. No later cycle of the quad needs it.
* The marks form the queue's moves again from its registers. They never read
  ``out_ready``, whose load stays that of Rev A's port register.

The core learns of a ring reset from the ring node's ``registers_live`` level,
which falls with ``ring_rst_n`` and rises at the third ``ring_clk`` edge after
``ring_rst_n`` rises, one edge after the node's reset synchronizer releases it.
Through a two-flop synchronizer it holds the request low, and drops remembered
clamps, from about 3 ``clk`` cycles after the ring reset starts until 3
``ring_clk`` cycles and 3 ``clk`` cycles after ``ring_rst_n`` rises.
The minimum reset of 4 ``ring_clk`` cycles (12 ``clk`` cycles at 75 MHz and 16
at 100 MHz) is longer, so the
ring sees the request low when it leaves reset and no request from before the
reset can set the flag after it. A core reset drops the request, and the ring's
acknowledge falls within three ``ring_clk`` edges. The core sends nothing while
its synchronized acknowledge is high, and the collapse gives no quad for far
longer than that after a core reset.

In the layout the clamp test is a block of its own beside the sum registers,
which the layout script finds by name, with the request logic. The clamp marks
are a block beside the output stage's registers, whose outputs they read. Both
blocks are synthesized against the 10.0 ns clock, with input delays taken from
their tap points in the layout. A first version of the marks read ``out_ready``
for the port's mark, and its extra load on the port's input buffer took the
port register's own enable 0.13 ns past its setup at ss, so the marks now
follow the port from the valids alone.

A trial layout of Rev B at 10.0 ns, on a Rev A built from the RTL with the sum
registers and the skid register, gave these figures for CO-2 (the Rev B steps
of ``make revb`` on a CO-1 database whose own limit was lifted for the trial,
since CO-1 added 310 cells there, and the flow's timing at ss after the change).
The worst setup slack of the whole layout stayed at +0.216 ns, that of CO-1
alone. The 75 MHz grade gains 3.333 ns on each stage.

======================================  =================================
item                                    figure
======================================  =================================
cells added                             284 (80 of the blocks, 204 buffers
                                        of the repair)
cells of the start moved                0
setup slack into the test registers     6.458 ns
setup slack into the marks              1.527 ns
setup slack into the request            7.081 ns
setup slack in the ring node            7.081 to 7.488 ns
======================================  =================================

CO-3 raises the margin of CO-1 to a quarter. ``margin`` forms ``m + (m >> 2)``
instead of ``m + (m >> 3)``, and a code below 512 takes ``c + (c >> 2)``. The
carry and exponent rules stay as CO-1 gives them. A code below 512 gives a sum of
at most 638, so from code 410 on the sum is already the code of exponent 1. A
mantissa carries from 820 on (code 820 at exponent 1, 1332 at exponent 2, and so
on). The largest code that an energy reaches, 9791, has the margin 9934, and the
format's largest, 10239, has 10367, whose exponent 20 still fits the five
exponent bits, so the exponent never wraps. Both shifts round down, so the
margin is at most a quarter of the energy. The margin stays where CO-1 put it,
on the stored codes of the four L0 lanes and of select_l12 in the second
register stage, in the same module with the same ports, so the
read-modify-write keeps five cycles and the bound of 6.

CO-3 also sets ``IDENT`` to 0xF3. Software has no other way to tell Rev C from
Rev B, and the fused tiles of the two differ, so firmware reads ``IDENT`` before
it relies on either margin.

Rev C is built on Rev B's routed database as a metal-only change. Its placement,
base layers, clock tree and pins are those of Rev B (``signoff/mitre_ffe_revc.toml``,
table ``frozen``), so the new margin logic and the identity bit can only be built
from spare cells already placed in that layout. At 10 ns its margin is the
same prefix adder as CO-1's, with the quarter, built from the spare gates of
drive 2 that Rev A places beside each stage.
