Mitre-FFE unit interfaces
=========================

The units of the Mitre-FFE specification connect in ``mitre_ffe`` as below.
Every unit but the ring node runs on ``clk`` with the synchronized core reset
``rst_n`` (active low, asynchronous assertion). Every unit with clock gates also
takes ``scan_en`` for their test enable. Single-cycle events are pulses, and a
``valid``/``ready`` pair moves an item on an edge where both are high. All
memory-side signals are registered in the unit that drives them.

Input to pyramid and sequencer
------------------------------

=======================  ===  =====  ==================================================
signal                   dir  width  meaning
=======================  ===  =====  ==================================================
``quad_valid``           out  1      a quad of the tile (real or padding) is written
``quad_data``            out  48     the quad, pixel format of the ports
``quad_index``           out  8      ``16R + C``
``quad_set``             out  1      set of the tile
``tile_begin``           out  1      first beat of a tile accepted
``tile_last``            out  1      with ``tile_begin``: ``in_last_frame``
``tile_done``            out  1      quad 255 of the tile issued
``tile_truncated``       out  1      with ``tile_done``: the tile was padded
``beat_dropped``         out  1      a beat was dropped for a missing tile start
``stack_open``           in   1      the next tile continues the current stack
``stack_accept``         in   1      a new stack may start (configuration arrived
                                     and ``ENABLE`` set)
``row_limit``            in   2x5    quad rows of set 0 and set 1 that may be written
``ib_wr_en``             out  2      write of input buffer 0 or 1, port 0
``ib_wr_addr``           out  9
``ib_wr_data``           out  32
=======================  ===  =====  ==================================================

The input unit accepts a beat of quad row ``r`` of set ``s`` only when
``r < row_limit[s]``. ``quad_valid`` comes with the accept (or with each
padding quad), at most two quads in three cycles.

The input unit's next state is formed from registers for both outcomes of the
handshake, and ``in_valid`` and ``in_tile_start`` only choose between them. Its
quad count is held as the count of the cycle before and a step, so that no
increment follows the port.

Pyramid
-------

======================  ===  =====  ===================================================
signal                  dir  width  meaning
======================  ===  =====  ===================================================
``quad_*``              in          from the input unit
``gauss_wr_en``         out  1      ``u_gauss_buf`` port 0 write, all bytes
``gauss_wr_addr``       out  8
``gauss_wr_data``       out  32
``pass1_done``          out  1      G3 of the tile complete
``pass1_set``           out  1      with ``pass1_done``
``g2_rd_set``           in   1      G2 bank to read
``g2_rd_row``           in   3      G2 row to read
``g2_rd_data``          out  96     that row, ``x`` = 0 in bits 11:0, read without delay
``g3_bank0``            out  192    G3 of set 0, 16 pixels, raster order, pixel 0 in
                                    bits 11:0
``g3_bank1``            out  192    G3 of set 1
======================  ===  =====  ===================================================

Sequencer
---------

=======================  ===  =====  =================================================
signal                   dir  width  meaning
=======================  ===  =====  =================================================
``l12_start``            out  1      start pass 2 of a frame in select_l12
``l0_start``             out  1      start pass 2 of a frame in select_l0
``pass_set``             out  1      with a start: the set
``pass_frame``           out  4      with a start: frame index in the stack
``pass_first``           out  1      with a start: frame 0
``pass_last``            out  1      with a start: last frame of the stack
``l12_busy``             in   1      select_l12 is working on a frame
``l12_rows_done``        in   5      L1 rows decided in that frame (0 to 16)
``l0_busy``              in   1      select_l0 is working on a frame
``l0_fed_rows``          in   5      quad rows select_l0 has fed completely
``l0_row_allow``         out  5      quad rows of decisions select_l0 may take
``res_add``              out  1      add G3 of ``res_set`` to the stack's sums
``res_set``              out  1
``res_first``            out  1      with ``res_add``: frame 0, sums := G3
``res_last``             out  1      with ``res_add``: form the mean afterwards
``res_count``            out  5      with ``res_add``: frames in the stack (1 to 16)
``res_ready``            in   1      the residual can take ``res_add``
``mean_valid``           in   1      a mean is waiting for the collapse
``cfg_valid``            in   1      a configuration arrived since the core reset
``cfg_enable``           in   1
``cfg_depth``            in   4      depth minus 1
``status_valid``         out  1      a stack finished
``status_flags``         out  4      ``STATUS`` bits of that stack and its tiles
``status_depth``         out  5      frames in that stack
=======================  ===  =====  =================================================

``l12_start`` for frame ``F`` waits for ``pass1_done`` of ``F``, an idle
select_l12, an accepted ``res_add`` of ``F`` and, for a last frame, ``mean_valid``.
``l0_start`` for ``F`` waits for ``l12_start`` of ``F`` and an idle select_l0.
``l0_row_allow`` is ``max(l12_rows_done - 1, 0)`` while select_l12 works on
select_l0's frame, and 16 otherwise. For the tile that the input unit writes
next on set ``s``, frame ``g`` counted over all tiles, ``row_limit[s]`` refers to
frame ``g - 2``: 16 when select_l0 has finished it (or there is none),
``l0_fed_rows`` while select_l0 reads it, and 0 while it waits for select_l0.
With four lanes (the sequencer's ``LANES``) the limit also stays 0 while
select_l0 reads that frame and ``l0_fed_rows`` is below 13.

select_l12
----------

======================  ===  =====  ===================================================
signal                  dir  width  meaning
======================  ===  =====  ===================================================
``gauss_phase``         in   1      port 1 of ``u_gauss_buf`` is this unit's when 0
``gauss_rd_en``         out  1
``gauss_rd_addr``       out  8
``gauss_rd_data``       in   32     port 1 data, register at the end of the next cycle
``g2_*``, ``g3_bank*``  i/o         pyramid banks
``fused_rd_en``         out  1      ``u_fused_l12`` port 1
``fused_rd_addr``       out  9
``fused_rd_data``       in   32
``fused_wr_en``         out  1      ``u_fused_l12`` port 0
``fused_wr_addr``       out  9
``fused_wr_data``       out  32
``final_valid``         out  1      final entry for the collapse (last frame only)
``final_ready``         in   1
``final_level``         out  1      0 for L2, 1 for L1
``final_first``         out  1      first entry of the level
``final_coef``          out  14
======================  ===  =====  ===================================================

select_l0
---------

The parameter ``LANES`` (4 or 2) sets the number of lanes, as the
specification gives in section Level-0 lanes and size. The ports are the same
for both.

======================  ===  =====  ===================================================
signal                  dir  width  meaning
======================  ===  =====  ===================================================
``ib_rd1_en``           out  1      port 1 of the input buffer of the current set
``ib_rd1_addr``         out  9
``ib_rd1_data``         in   32
``ib_rd0_en``           out  1      port 0 of that buffer, read
``ib_rd0_addr``         out  9
``ib_rd0_data``         in   32
``ib_wr_busy``          in   1      the input unit writes that buffer in this cycle;
                                    a port 0 read asked in the same cycle is not done
``gauss_*``             i/o         as select_l12, owner when ``gauss_phase`` is 1
``bank_rd_en``          out  4      ``u_fused_l0_0`` to ``_3`` port 1
``bank_rd_addr``        out  4x8
``bank_rd_data``        in   4x32
``bank_wr_en``          out  4      port 0
``bank_wr_addr``        out  4x8
``bank_wr_data``        out  4x32
``final_valid``         out  1      final quad for the collapse (last frame only)
``final_ready``         in   1
``final_first``         out  1      quad (0, 0)
``final_coef``          out  56     four coefficients, bank order
``l0_set``              out  1      set being read, for the top's buffer muxes
======================  ===  =====  ===================================================

Residual
--------

=================  ===  =====  ====================================================
signal             dir  width  meaning
=================  ===  =====  ====================================================
``res_*``          in          from the sequencer
``g3_bank0``       in   192    G3 of set 0
``g3_bank1``       in   192    G3 of set 1
``res_ready``      out  1
``mean_valid``     out  1      the mean of a finished stack is held
``mean_data``      out  192    16 pixels, raster order
``mean_take``      in   1      the collapse has copied the mean
=================  ===  =====  ====================================================

Collapse
--------

The collapse takes the ``final_*`` streams of both select units, the residual's
``mean_*`` and drives ``out_valid``, ``out_data``, ``out_tile_start`` and
takes ``out_ready``. It raises ``mean_take`` when it copies the mean, with the
first L2 entry of a stack. The output ports leave registers, and ``out_ready``
reaches only the load of the port register and the valid of the skid register
ahead of it (``ffe_collapse_output``).

Registers added for 10 ns
-------------------------

The 100 MHz grade's power goal leaves about 5 mW, roughly 1,000 busy flops, over the unchanged
design at 100 MHz (specification, section Speed grades). The RTL spent 164 of them, all on the
failing port paths and CO-2's tap, and none in the pyramid, the select units or the
read-modify-write.

=====================  =========  ============================================================
unit                   registers  purpose
=====================  =========  ============================================================
collapse, L0 pipeline  62         each pixel's sum (``g_clamp[q].sum_q``, 15 bits used) and
                                  the stage's valid and first flags, ahead of the clamp
collapse, output       101        the fifth queue place, the skid register and the 3-bit
                                  pointers, so that ``out_ready`` reaches only the port load
input                  1          the count step, so that ``in_valid`` reaches no increment
=====================  =========  ============================================================

Ring bridge and ring node
-------------------------

``ffe_ring_node`` runs on ``ring_clk`` and holds the registers. ``ffe_ring_bridge``
runs on ``clk``, holds the core side of both handshakes, and gives the sequencer
``cfg_valid``, ``cfg_enable`` and ``cfg_depth`` and takes the ``status_*``
signals. Flags that arrive while a status transfer is in flight are collected and
sent with the next one.

Rev B
-----

The patches of ``eco/`` add two modules and change four. ``ffe_stored_margin`` raises a stored
code by an eighth; one instance sits in the second register stage of each L0 lane and of
select_l12's vote. In Rev C the patch of ``eco/co3`` makes it raise the code by a quarter, with the
same ports. ``ffe_clamp_report`` holds the core side of the clamp flag on ungated ``clk``.

=================  ===  =====  ====================================================
signal             dir  width  meaning
=================  ===  =====  ====================================================
``clamp``          in   1      a quad formed in the cycle before had a clamped
                               pixel (the collapse's ``clamp_pixels``)
``ring_live``      in   1      the ring node's ``registers_live``, not synchronized
``clamp_req``      out  1      request level to the ring node
``clamp_ack``      in   1      the ring node's acknowledge, not synchronized
=================  ===  =====  ====================================================

The collapse gains the ``clamp`` output, ``ffe_collapse_quad`` the four pixels'
``out_of_range`` tests, and ``ffe_ring_node`` the ``clamp_req`` input, the
``clamp_ack`` and ``ring_live`` outputs and the ``CLAMP`` register.
