First synthesis of the RTL
==========================

We synthesized the committed RTL at 7650da0 (the top, its units and the wrappers, as design.json
lists them) at ss_100C_1v60 with ``make synth``, from a copy of the committed files.

=====================  ============
Figure                 Value
=====================  ============
cells                  43,083
registers              17,381
clock gates            47
cell area              658,878 um2
SRAM area              1,807,178 um2
estimate at 13.333 ns  met, 0.08 ns spare
=====================  ============

The count is 20% over the planned 36,000 and the cell area is half as much again as the plan's
0.43 mm2, since registers make up 40% of the cells. The outline follows from the measured area, so
the core came out at 2,998.74 by 1,876.80 um, against the plan's first sketch of 2,820 by 1,760 um.

The top has no ``LANES`` parameter, and ``ffe_select_l0`` stops its elaboration for any value but 4,
so ``make synth LANES=2`` fails (``no top has a parameter 'LANES'``). Only the four-lane count
exists.
