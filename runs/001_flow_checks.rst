Flow stops and the placement check
==================================

Before the RTL landed we ran the stages on a placeholder netlist that had the block's ports, the
eight SRAM wrappers with their macros and about 36,000 cells of unrelated logic. It served only to
exercise the scripts and is not part of the project. Each stop that CI relies on was then seen to
fail once, in a scratch copy of ``flow/`` and ``constraints/`` with its own build folder.

=====================================  =========================  =====================================
Fault planted                          Stage that stopped         Message of the flow
=====================================  =========================  =====================================
``get_ports in_date*`` in the SDC      floorplan                  ``get_ports in_date* matches nothing``
``out_*`` output delay ``-max`` gone   global_place               ``check_setup is not clean``, 50 output
                                                                  ports missing set_output_delay
``u_fused_l0_1`` moved 100 um west     macros                     ``u_fused_l0_0 and u_fused_l0_1 are
                                                                  -39.74 um apart``
``global_connect`` after placement     global_place               36 supply pins unconnected, first
left out                                                          ``scan_out_gate_0/VGND``
=====================================  =========================  =====================================

The placement check, ``flow/check_floorplan.tcl``, passed on the placed layout and failed on a copy of
its DEF with three faults: ``u_fused_l0_0`` turned to R0, ``in_valid`` moved to the south edge and one
scan data connection removed. It reported all three (a turned read-data edge, a pin on the wrong
edge, chain 0 stopping after 137 flops and the flops left off it).

The same placeholder layout showed two faults that the flow then fixed. Sign-off's early run found
taps missing beside the corners beyond the clock reach, where taps under hard blockages had been
deleted (7% of rows over 15 um from a tap). Rows are now cut out of hard blockages before the taps go
in. It also refused delays on the scan ports in func, which the limits give no budget, so the scan
outputs are now gated by ``scan_en`` and constant in func, and the scan inputs are held there.

Not run: routing, so no DRC count exists for these layouts.
