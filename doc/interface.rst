Mitre-FFE interface
===================

Mitre-FFE takes focus brackets from the tile DMA on a valid/ready pixel stream,
returns one fused tile per stack to the ISP back end on a second stream, and is
configured through an 8-bit register ring on its own clock. This document gives
everything that is seen at the ports, fully enough to verify the block from.
The arithmetic of the fused tile is in the Mitre-FFE specification, section
Arithmetic.

Ports
-----

=======================  ===  =====  ======  ==========  ==============================
port                     dir  width  edge    clock       function
=======================  ===  =====  ======  ==========  ==============================
``clk``                  in   1      south               core clock, 75 MHz
``rst_n``                in   1      south   async       core reset, active low
``in_valid``             in   1      west    clk         pixel beat valid
``in_ready``             out  1      west    clk         pixel beat accepted
``in_data``              in   48     west    clk         one 2x2 quad
``in_tile_start``        in   1      west    clk         first beat of a tile
``in_last_frame``        in   1      west    clk         tile ends its stack
``out_valid``            out  1      east    clk         fused beat valid
``out_ready``            in   1      east    clk         fused beat accepted
``out_data``             out  48     east    clk         one 2x2 quad
``out_tile_start``       out  1      east    clk         first beat of a fused tile
``ring_clk``             in   1      south               ring clock, 25 MHz
``ring_rst_n``           in   1      south   async       ring reset, active low
``ring_in_valid``        in   1      south   ring_clk    ring beat valid
``ring_in_data``         in   8      south   ring_clk    ring beat
``ring_out_valid``       out  1      south   ring_clk    forwarded beat valid
``ring_out_data``        out  8      south   ring_clk    forwarded beat
``scan_en``              in   1      south               scan shift enable
``test_mode``            in   1      south               test mode, bypasses reset sync
``scan_in``              in   8      south   both        scan chain inputs
``scan_out``             out  8      south   both        scan chain outputs
=======================  ===  =====  ======  ==========  ==============================

In functional mode ``scan_en`` and ``test_mode`` are low.

Port timing
~~~~~~~~~~~

Each budget below is the part of the clock period that lies outside the block.
In functional mode ``clk`` runs at 75 MHz and ``ring_clk`` at 25 MHz. The
pixel and output ports count from the mean arrival of ``clk`` at the block's
registers, because the DMA and ISP neighbours are balanced to the block's
insertion delay. The ring ports count from the ``ring_clk`` pin. Every input is
timed with a ``sky130_fd_sc_hd__buf_4`` driver and every output with a 10 fF
load. Every minimum (hold) budget is 0 ns.

===============================================================  ===  ==========  ====================
ports                                                            dir  functional  counted from
===============================================================  ===  ==========  ====================
``in_valid``, ``in_tile_start``, ``in_last_frame``, ``in_data``  in   5.3 ns      mean ``clk`` arrival
``in_ready``                                                     out  5.3 ns      mean ``clk`` arrival
``out_valid``, ``out_tile_start``, ``out_data``                  out  6.7 ns      mean ``clk`` arrival
``out_ready``                                                    in   6.7 ns      mean ``clk`` arrival
``ring_in_valid``, ``ring_in_data``                              in   18 ns       ``ring_clk`` pin
``ring_out_valid``, ``ring_out_data``                            out  18 ns       ``ring_clk`` pin
===============================================================  ===  ==========  ====================

In scan shift ``ring_clk`` must be the same 25 MHz clock as ``clk``, in phase,
since chain 7 crosses from ``clk`` to ``ring_clk`` through a lockup latch. Each
of these ports and each scan port then has 40% of the period (16 ns) outside
the block, counted from the mean arrival of its own clock. ``scan_in`` and ``scan_out[6:0]`` belong to ``clk``
and ``scan_out[7]`` to ``ring_clk``. ``scan_en`` and ``test_mode`` are static in
each mode. The reset pins are asynchronous and take no time outside the block,
and their assertion reaches every register within 10 ns.

Pixel streams
-------------

A beat moves on a rising edge of ``clk`` where valid and ready are both high.
A quad carries pixels ``(2R, 2C)``, ``(2R, 2C+1)``, ``(2R+1, 2C)`` and
``(2R+1, 2C+1)`` in ``data[11:0]``, ``[23:12]``, ``[35:24]`` and ``[47:36]``.
The 256 quads of a tile come in raster order, 16 to a row. The output stream
uses the same format and order, and ``out_tile_start`` is high on the first quad
of every fused tile and low on the others.

``in_valid`` may rise and fall freely, and the source may change a beat that was
not accepted. The block sets ``in_ready`` independently of ``in_valid``,
``in_tile_start`` and ``in_last_frame``. Once ``out_valid`` is high it stays
high with the same beat until the beat is accepted or a core reset drops it.

The block accepts at most two beats in three cycles, so a tile takes at least 384
cycles. With ``LANES`` = 4, as the block is delivered, and with the source
always valid and the sink always ready, a tile is accepted every 384 cycles,
across stack boundaries too, and the last beat of a stack's fused tile leaves at
most 512 cycles after the stack finishes, that is after its last input beat or,
for a cut tile, after the padding ends. The same holds once the backlog of a
stall at the output has drained.
The two-lane build (``LANES`` = 2) is a sizing trial with lower rates, which the
Mitre-FFE specification gives in section Level-0 lanes and size.

Framing
-------

The beat that carries ``in_tile_start`` is the first beat of a tile, whatever
the count of earlier beats, and ``in_last_frame`` is sampled with it. The other
255 beats of a tile carry ``in_tile_start`` low, and their ``in_last_frame`` is
ignored.

``ENABLE`` acts only between stacks, that is after a core reset and after the
last tile of a stack. While it is 0 there, ``in_ready`` is low, so no beat is
accepted, dropped or flagged. Once a stack has started it always completes,
whatever ``ENABLE`` does meanwhile, unless a core reset ends it. The table gives
the outcome of each accepted beat.

============================================================  ============================================
case                                                          outcome
============================================================  ============================================
beats after a core reset, before the first ``in_tile_start``  accepted and dropped, no flag
``in_tile_start`` low where a tile would begin                accepted and dropped, ``DROPPED`` flag. A
                                                              tile would begin after the 256th beat of a
                                                              tile, and beats are dropped until a tile
                                                              start.
``in_tile_start`` inside a tile                               the beat is accepted and held inside, and
                                                              ``in_ready`` stays low while the missing
                                                              quads of the current tile are filled with
                                                              pixels of value 0, at the input's rate (two
                                                              quads in three cycles) and waiting for the
                                                              input buffers as beats do. That frame ends
                                                              its stack with the ``TRUNCATED`` flag. The
                                                              held beat then starts the next stack as
                                                              frame 0 once ``ENABLE`` is 1, and
                                                              ``in_ready`` stays low until then. That
                                                              stack takes ``DEPTH`` when it starts.
tile with ``in_last_frame``                                   ends its stack
sixteenth frame without ``in_last_frame``                     ends its stack, ``LONG_STACK`` flag. The
                                                              next tile starts a new stack.
stack length differs from the programmed depth                fused normally, ``DEPTH_MISMATCH`` flag
============================================================  ============================================

``in_ready`` is low while ``rst_n`` is low, after a core reset until the ring's
first configuration has arrived, while padding a cut tile, while the input
buffer that the next beat goes to is still being read, and between stacks while
``ENABLE`` is 0.

Fused tiles leave in the order in which their stacks ended. Backpressure on the
output stalls the collapse and then, once the buffers ahead of it are full,
``in_ready``. No beat is lost or reordered at a stack boundary. A core reset
abandons the fused tile being sent and every stack inside the block, and the
next fused tile starts with ``out_tile_start``.

Register ring
-------------

The ring carries packets of two beats on ``ring_clk``: a command beat and a
data beat. Beats are counted from the ring reset, and each beat with
``ring_in_valid`` high is the next beat of the current packet. The node forwards
every beat one ``ring_clk`` cycle later on ``ring_out_valid`` and
``ring_out_data``, with the changes below.

Command beat:

======  =========  ===========================================================
bits    field      meaning
======  =========  ===========================================================
7       write      1 write, 0 read
6       done       set by the node that executed the packet
5:4     hop        number of nodes still to pass before the target
3:0     address    register address
======  =========  ===========================================================

* ``done`` = 1: forwarded unchanged.
* ``done`` = 0, ``hop`` > 0: forwarded with ``hop`` one less.
* ``done`` = 0, ``hop`` = 0: executed here and forwarded with ``done`` set.
  For a read, the forwarded data beat carries the value that the register holds
  in the cycle of the data beat, before any set or clear at the end of that
  cycle. For a write, the register takes the data beat, and the data beat is
  forwarded unchanged.

Registers
~~~~~~~~~

=======  ==============  ======  =======  =================================================
address  name            access  reset    function
=======  ==============  ======  =======  =================================================
0        ``IDENT``       R       0xF1     block identity, 0xF3 in Rev C (section
                                          Revisions)
1        ``CTRL``        RW      0x01     bit 0 ``ENABLE``: new stacks may start
2        ``DEPTH``       RW      0x0F     bits 3:0 programmed stack depth minus 1
3        ``STATUS``      RW1C    0x00     sticky flags, write 1 to clear
4        ``LAST_DEPTH``  R       0x00     frames in the last finished stack (1 to 16)
5        ``CLAMP``       RW1C    0x00     Rev A: reserved, reads 0 and ignores writes;
                                          Rev B: bit 0 sticky clamp flag, write 1 to
                                          clear
6-15     reserved        R       0x00     read 0, writes ignored
=======  ==============  ======  =======  =================================================

Bits of ``CTRL`` and ``DEPTH`` outside their fields read 0 and ignore writes.

``STATUS`` bits:

===  ==================  ========================================================
bit  name                set when
===  ==================  ========================================================
0    ``DEPTH_MISMATCH``  a finished stack's length differs from its depth
1    ``TRUNCATED``       a tile was cut short by a new tile start
2    ``DROPPED``         a beat was dropped for a missing tile start
3    ``LONG_STACK``      a stack reached 16 frames without ``in_last_frame``
===  ==================  ========================================================

Bits 7:4 read 0. A stack finishes when its last tile is complete at the input,
that is when its 256th beat is accepted or, for a cut tile, when the padding
ends. Where the held beat can start the next stack at once, ``in_ready`` rises
2 ``clk`` cycles after the padding ends, and otherwise later. Its flags reach ``STATUS``
together with ``LAST_DEPTH`` at most 16 ``clk`` cycles plus 6 ``ring_clk``
cycles after it finishes, and a read whose data beat comes later returns them.
A beat dropped while no stack is open belongs to no stack, so its ``DROPPED``
flag is sent at once and leaves ``LAST_DEPTH`` unchanged.

In Rev B, ``CLAMP`` bit 0 is set when an output quad with a pixel clamped to 0
or 4095, that is with a sum before the clamp outside 0 to 4095, is first
presented on ``out_data``. A clamped quad that still waits in the output queue,
up to 6 quads behind the port while the sink stalls, has not set the flag. The
flag is set at most 16 ``ring_clk`` cycles after the quad is first presented,
and not before. Bits 7:1 read 0. Firmware reads and clears ``CLAMP`` no earlier
than 16 ``ring_clk`` cycles after a stack's last quad has been taken.

The clamp counts at the port rather than when the quad is formed because
firmware reads and then clears the flag once per stack. When it does so late,
quads of the next stack may already wait behind a stalled sink. Counted when
formed, their clamps would be read as the finished stack's or erased by its
clear. Counted at the port, they set the flag after the clear and are read with
their own stack.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================================  ============================================
case                                                       outcome
=========================================================  ============================================
flag set and ``STATUS`` write 1 in one ``ring_clk`` cycle  the flag stays set
clamp set and ``CLAMP`` write 1 in one ``ring_clk`` cycle  the flag stays set (Rev B)
flag set in the cycle of a read's data beat                the read returns the value before the set,
                                                           and the next read returns the flag
``STATUS`` write 1 soon after a stack finishes             a write whose data beat comes more than 16
                                                           ``clk`` cycles plus 6 ``ring_clk`` cycles
                                                           after the stack finished clears its flags.
                                                           An earlier one may leave them set (order
                                                           free).
clamps while a clamp is being sent to the ring             sent together once the transfer ends, and
                                                           the flag is set once (Rev B)
``CLAMP`` write 1 near a clamp                             a write whose data beat comes 16
                                                           ``ring_clk`` cycles or more after the
                                                           clamped quad was first presented on
                                                           ``out_data`` clears the flag, and that quad
                                                           does not set it again. A write whose data
                                                           beat comes before the quad is first
                                                           presented, also while it waits in the
                                                           output queue, leaves the flag set once the
                                                           quad is presented. A write in between may
                                                           leave the flag set (order free, Rev B).
write of ``CTRL`` or ``DEPTH`` near a stack start          a stack whose first beat is accepted more
                                                           than 16 ``clk`` cycles plus 6 ``ring_clk``
                                                           cycles after the data beat uses the new
                                                           value. An earlier one may use either value
                                                           (order free).
core reset alone                                           the ring keeps its registers and sends them
                                                           again, and ``in_ready`` stays low until
                                                           they arrive. Where ``ENABLE`` is 1 and
                                                           nothing else holds it low, ``in_ready``
                                                           rises at most 8 ``clk`` cycles plus 5
                                                           ``ring_clk`` cycles after ``rst_n`` rises.
                                                           A stack that finished less than 16 ``clk``
                                                           cycles plus 6 ``ring_clk`` cycles before
                                                           ``rst_n`` falls may or may not be reported
                                                           (order free).
ring reset alone                                           registers return to their reset values and
                                                           are sent to the core. A stack whose first
                                                           beat is accepted more than 16 ``clk``
                                                           cycles plus 6 ``ring_clk`` cycles after the
                                                           third ``ring_clk`` edge after
                                                           ``ring_rst_n`` rises uses the defaults, and
                                                           an earlier one the old values or the
                                                           defaults (order free). The current stack
                                                           finishes with the values it took at its
                                                           start. A stack that finishes during the
                                                           reset is reported within 16 ``clk`` cycles
                                                           plus 6 ``ring_clk`` cycles after the third
                                                           ``ring_clk`` edge after ``ring_rst_n``
                                                           rises, and a later ring reset treats that
                                                           edge as its finish. One that finished less
                                                           than 16 ``clk`` cycles plus 6 ``ring_clk``
                                                           cycles before ``ring_rst_n`` fell is
                                                           reported after the reset or lost,
                                                           ``STATUS`` and ``LAST_DEPTH`` alike (order
                                                           free).
ring reset in Rev B                                        the clamp flag is cleared. Clamps of quads
                                                           first presented before or during the reset
                                                           are not reported, nor, depending on clock
                                                           phase, those first presented up to 3
                                                           ``ring_clk`` cycles and 3 ``clk`` cycles
                                                           after ``ring_rst_n`` rises (order free).
                                                           Clamped quads presented later set the flag,
                                                           also those formed before the reset.
core reset in Rev B                                        the clamp flag keeps its value. Clamps of
                                                           quads first presented on ``out_data`` 16
                                                           ``ring_clk`` cycles or more before ``rst_n``
                                                           falls have set it. A clamp of a quad
                                                           presented later may or may not set it
                                                           (order free), and one of a quad still inside
                                                           the block does not.
both resets                                                as after power-up
=========================================================  ============================================

Revisions
---------

Three revisions of the block are delivered, and they differ at the ports only
in the fused tile, in ``IDENT`` and in ``CLAMP``. In Rev B and Rev C a stored
entry is replaced only where the new frame's energy code exceeds the stored code
raised by a margin, in at least five of the nine comparisons (Mitre-FFE
specification, section Change orders). The same tiles therefore fuse to
different outputs in each revision.

========  ==================  ==========  ===================================
revision  replacement margin  ``IDENT``   ``CLAMP``
========  ==================  ==========  ===================================
Rev A     none                0xF1        reserved, reads 0
Rev B     an eighth           0xF1        sticky clamp flag
Rev C     a quarter           0xF3        sticky clamp flag, as in Rev B
========  ==================  ==========  ===================================

``IDENT`` is the only register that tells Rev C from Rev B, so software reads it
to learn which margin the block applies. What this document gives for Rev B
holds for Rev C as well, and every other port, register, rate and rule holds for
all three revisions.

Resets
------

Each reset asserts asynchronously and must stay low for at least 4 cycles of
``clk`` and 4 cycles of ``ring_clk``. After ``rst_n`` rises, the block accepts
a beat no earlier than the third ``clk`` edge, once the configuration has
arrived. After ``ring_rst_n`` rises, the node forwards beats from the third
``ring_clk`` edge on. Beats at the first and second edges are ignored. They are
neither forwarded nor counted, so the first packet's command beat comes at the
third edge or later. No port accepts a transfer while the logic behind it is in
reset.

In scan shift ``rst_n`` and ``ring_rst_n`` are held high. ``test_mode`` takes
the reset synchronizers out of the path, so a low reset pin would hold the
chains' registers in reset.
