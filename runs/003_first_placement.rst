First placement of the RTL
==========================

We placed the netlist of run 002 with ``make place``: floorplan, macros, pins, scan swap, taps and
power grid, a first global placement, chain stitching, timing-driven global placement, repair and
detailed placement. Timing is at ss_100C_1v60 with scan flops, clock gates, 5% derates (10% on the
SRAMs), uncertainty and ideal clocks, in the flow's mode where ``scan_en`` and ``test_mode`` are free.
The SRAM figures rest on their typical-only Liberty, so they are estimates.

The first layout, from the working tree of that commit with some unit edits not yet committed, missed
by 0.42 ns on paths from ``scan_en`` to the scan outputs only:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: scan_out[5] (output port clocked by clk)
      5.360 ^ scan_en (in)            ... through the scan_en buffer tree ...
      7.333 ^ scan_out_gate_5/X
      8.019 ^ scan_out[5] (out)       -0.419 slack (VIOLATED)

These paths exist only in the flow's mode: func holds ``scan_en`` low and shift holds it high. The
gates now stand at their pins and the flow times ``scan_en`` and ``test_mode`` from the start of the
period. The same layout had 32 load misses on ``u_in_buf0`` read data, whose port-0 edge faces the
north corner beyond the clock reach, where a hard blockage kept repair from buffering. The corners
now have soft blockages, registers that placement draws beyond the reach are moved back before
legalization (four write-data registers of lane 1), and a second repair after legalizing cleared
the slew misses.

==========================  =======================  ===========================
Figure                      First                    Last
==========================  =======================  ===========================
setup WNS                   -0.419 ns                +0.441 ns
setup TNS                   -0.463 ns                0
hold WNS                    +0.433 ns                +0.332 ns
slew, load, fan-out misses  32                       0
cells (no taps)             60,470                   60,919
taps                        45,944                   50,015
core                        2,998.74 x 1,876.80 um   same
utilization, floorplan      44.9%                    44.9%
utilization, placed         48.8%                    48.8%
routing estimate            0% of the die over 100%  0% over 100%, tightest 107%
==========================  =======================  ===========================

The worst paths of the last layout all meet with about 0.44 ns to spare: ``u_select_l12/u_expand``
(``tap_b_q`` to ``sum_q``), ``u_collapse`` (``l12_window`` to ``u_point/vertical``) and ``u_input``
``quad_index`` to ``u_pyramid/u_g1/spill_bottom``. The placement check passed, with eight chains of
2,172 or 2,173 flops, the ring flops at the end of chain 7 behind one lockup latch. Sign-off's early
run on this DEF passed lock, sdc, constrained, exceptions and the tap rule, and
``signoff run signoff/mitre_ffe.toml --only crossings,structure,size,macros,grid`` passed all five, with
the reset bypass of the shift mode listed and not verified.

Not run: clock tree, routing and parasitic extraction, so these slacks leave out the tree's skew and
the extracted wires.
