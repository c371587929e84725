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

Pixel streams
-------------

A beat moves on a rising edge of ``clk`` where valid and ready are both high.
A quad carries pixels ``(2R, 2C)``, ``(2R, 2C+1)``, ``(2R+1, 2C)`` and
``(2R+1, 2C+1)`` in ``data[11:0]``, ``[23:12]``, ``[35:24]`` and ``[47:36]``.
The 256 quads of a tile come in raster order, 16 to a row. The output stream
uses the same format and order, and ``out_tile_start`` is high on the first quad
of every fused tile and low on the others.

``in_valid`` may rise and fall freely, and the source may change a beat that was
not accepted. The block sets ``in_ready`` independently of ``in_valid``. Once
``out_valid`` is high it stays high with the same beat until the beat is
accepted.

The block accepts at most two beats in three cycles, so a tile takes at least 384
cycles. With the source always valid and the sink always ready, a tile is
accepted every 384 cycles, across stack boundaries too, and the last beat of a
stack's fused tile leaves at most 512 cycles after the stack's last input beat.

Framing
-------

The beat that carries ``in_tile_start`` is the first beat of a tile, whatever
the count of earlier beats, and ``in_last_frame`` is sampled with it. The other
255 beats of a tile carry ``in_tile_start`` low, and their ``in_last_frame`` is
ignored.

=========================================  ========================================
case                                       outcome
=========================================  ========================================
beats after a core reset, before the       accepted and dropped, no flag
first ``in_tile_start``
a beat with ``in_tile_start`` low where a  accepted and dropped, ``DROPPED`` flag;
tile would begin (after the 256th beat)    beats are dropped until a tile start
``in_tile_start`` inside a tile            the beat is accepted and held inside,
                                           and ``in_ready`` stays low while the
                                           missing quads of the current tile are
                                           filled with pixels of value 0; that
                                           frame ends its stack with the
                                           ``TRUNCATED`` flag; the held beat then
                                           starts the next stack as frame 0
tile with ``in_last_frame``                ends its stack
sixteenth frame without ``in_last_frame``  ends its stack, ``LONG_STACK`` flag; the
                                           next tile starts a new stack
stack length differs from the programmed   fused normally, ``DEPTH_MISMATCH`` flag
depth
=========================================  ========================================

``in_ready`` is low while ``rst_n`` is low, after a core reset until the ring's
first configuration has arrived, while padding a cut tile, while the input
buffer that the next beat goes to is still being read, and, at a stack start,
while ``ENABLE`` is 0. A stack that has started always completes.

Fused tiles leave in the order in which their stacks ended. Backpressure on the
output stalls the collapse and then, once the buffers ahead of it are full,
``in_ready``. No beat is lost or reordered at a stack boundary.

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
  For a read, the forwarded data beat carries the register's value. For a write,
  the register takes the data beat, and the data beat is forwarded unchanged.

Registers
~~~~~~~~~

=======  ==============  ======  =======  =================================================
address  name            access  reset    function
=======  ==============  ======  =======  =================================================
0        ``IDENT``       R       0xF1     block identity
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

Bits 7:4 read 0. A flag reaches ``STATUS`` when the stack it belongs to
finishes, together with ``LAST_DEPTH``. A beat dropped while no stack is open
belongs to no stack, so its ``DROPPED`` flag is sent at once and leaves
``LAST_DEPTH`` unchanged.

In Rev B, ``CLAMP`` bit 0 is set when the collapse forms an output quad with a
pixel clamped to 0 or 4095, that is with a sum before the clamp outside 0 to
4095. The quad is formed before it enters the output queue, at most 5 quads
ahead of ``out_data`` when the sink stalls. The flag is set at most 16
``ring_clk`` cycles after the clamped quad is first presented on ``out_data``,
and may be set earlier. Bits 7:1 read 0. Firmware reads and clears ``CLAMP``
once a stack's last quad has been taken.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=====================================  ==========================================
case                                   outcome
=====================================  ==========================================
flag set and ``STATUS`` write 1 in     the flag stays set
the same ``ring_clk`` cycle
clamp flag set and ``CLAMP`` write 1   the flag stays set (Rev B)
in the same ``ring_clk`` cycle
clamps while a clamp is being sent to  sent together once the transfer ends;
the ring                               the flag is set once (Rev B)
``CLAMP`` write 1 while a clamped      the clamp was counted when the quad was
quad waits in the output queue         formed, so the write clears it and the
                                       quad does not set the flag again (Rev B)
write of ``CTRL`` or ``DEPTH`` near a  a stack whose first beat is accepted
stack start                            more than 16 ``clk`` cycles plus 6
                                       ``ring_clk`` cycles after the data beat
                                       uses the new value; an earlier one may
                                       use either value (order free)
core reset alone                       the ring keeps its registers and sends
                                       them again; ``in_ready`` stays low until
                                       they arrive
ring reset alone                       registers return to their reset values
                                       and are sent to the core; the current
                                       stack finishes with the values it took
                                       at its start; status sent by the core
                                       during the reset is delivered after it;
                                       in Rev B the clamp flag is cleared, and
                                       clamps from the reset until one
                                       ``ring_clk`` and 3 ``clk`` cycles after
                                       it are not reported
core reset in Rev B                    the clamp flag keeps its value; a clamp
                                       not yet sent is lost with the stack
both resets                            as after power-up
=====================================  ==========================================

Resets
------

Each reset asserts asynchronously and must stay low for at least 4 cycles of
``clk`` and 4 cycles of ``ring_clk``. After ``rst_n`` rises, the block accepts
a beat no earlier than the third ``clk`` edge, once the configuration has
arrived. After ``ring_rst_n`` rises, the node forwards beats from the third
``ring_clk`` edge on. No port accepts a transfer while the logic behind it is in
reset.
