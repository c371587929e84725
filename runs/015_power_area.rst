Power and area levers
=====================

Run 014 found where release 1.0's cells and power go. This run tried each lever that the
breakdown pointed to, one group at a time, each from release 1.0's floorplan (commit 231f0d9 with
the changes named below), and judged it with sign-off's slack, electrical, clocks, power and ir
checks (``signoff run ... --only``) on the routed layout. Runs A to F used four threads of the
place-and-route tool, G eight, as the release does. Their build folders are outside the
repository; the flow of run G is commit 963e7de.

Levers
------

* **Placement repair left out.** ``global_placement -timing_driven -keep_resize_below_overflow 0``
  weights nets by timing but leaves the netlist alone. The later repair_design rounds then buffer
  only the nets that break a limit.
* **Setup repair on failing paths.** ``repair_timing -few_cells`` after the tree and on global
  routes. Without it the repair sized the whole netlist for one endpoint 23 ps short.
* **Gate copies of up to 16 registers within 80 um**, in place of 8 within 60 um.
* **Leaf buffers** ``clkbuf_8`` in place of ``clkbuf_16``.
* **Enable gates.** Enable flops that share an enable net and a clock become plain flops behind
  a kit clock gate (``flow/enable_gates.tcl``). Run D gated only the flops on the ungated clock,
  2,129 flops behind 46 gates. Runs E to G gated also the flops behind an RTL gate, with a new gate
  on clk whose enable is the AND of the two: 9,739 flops behind 225 gates.
* **Hold margin** 0.1 ns before routing and 0.05 ns on extracted wires, in place of 0.15 and 0.1.
* **Slew margins on routed nets.** The routed repairs hold slews to 0.47 ns and the flow's SRAM
  views hold their inputs to 0.4 ns.

Results
-------

Release 1.0 is run 013. Cell area counts standard cells without taps and fill, as sign-off's
``cell_area_um2`` does, here from each final DEF.

===  ===================================================  ========  =========  =======  ======  ====================================
run  levers                                               power mW  area um2   setup    hold    sign-off checks that failed
===  ===================================================  ========  =========  =======  ======  ====================================
013  release 1.0                                            162.89    990,807   +0.475  +0.139  none
A    placement repair out, few cells after the tree         160.79    937,463   +0.435  +0.142  none
B    A, few cells on routes, copies of 16                   149.48    889,964                   clock pin slew 187 ps at tt
C    A, few cells on routes, ``clkbuf_8`` leaves            158.52    924,568                   clock pin slew 184 ps, slew 0.50 ns
D    A, few cells on routes, enable gates on clk            152.47    909,695                   slew 0.50 ns
E    all of these, copies of 16                             126.83    786,104   +0.259  +0.139  clock pin slew 203 ps, slew 0.502 ns
F    E with copies of 10, hold margins                      134.12    808,589   +0.259  +0.091  slew 0.5056 ns at an SRAM chip select
G    F with the slew margins, eight threads                 134.05    809,514   +0.298  +0.097  none
===  ===================================================  ========  =========  =======  ======  ====================================

Runs B and C judged no slack; their setup and hold are left blank.

What each lever gave
--------------------

* Leaving out the placement repair took 53,000 um2 and 2.1 mW (run A). The buffers of the
  repair that mattered come back in the later rounds: detail placement's repair_design inserted
  6,130 buffers in run G, against 16,822 in the placement.
* Gate copies of 16, with setup repair on failing paths on the routes too, saved 11.3 mW and
  47,500 um2 over A (run B), but copies of 12 to 16 registers reached 0.20 ns of clock pin slew
  at tt against sign-off's 150 ps. Copies of up to 10 reached 136 ps (run F) and 146 ps (run G).
  Between E and F, the smaller copies and the hold margins together cost 7.3 mW and 22,500 um2.
* ``clkbuf_8`` leaves, with setup repair on failing paths on the routes, saved 2.3 mW and
  12,900 um2 over A (run C). On A's placement, where the leaves still drove
  the free enable flops, they broke the clock pin slew; behind the enable gates each leaf drives
  few registers, and they reached 127 ps.
* The enable gates are the main lever. They clock 9,739 flops only in the cycles where their
  enable is high, and an enable-less flop is 10 um2 smaller. Runs B and E differ in the enable
  gates and the leaf buffers, and E is 22.7 mW and 103,900 um2 below B. On the ungated clock alone
  (run D) they saved 6.1 mW and 14,900 um2 over C. The registers' own power fell from 49.9 to
  32.4 mW (runs A and E).
* The hold margins took hold buffers from 1,321 to 995 and hold slack at ff from 0.139 to
  0.097 ns. Our extraction read hold at ff within 1 to 6 ps of sign-off's in runs E, F and G.
* The slew margins mended the two electrical misses; they cost no figure that the table shows.

Run G breaks down as follows (from its final DEF and sign-off's ``power/instances.tsv``):

=============================  =======  =========  ========
class                            cells   area um2  power mW
=============================  =======  =========  ========
registers                       17,329    460,074     32.44
clock gates and copies           2,647     59,615     15.33
clock tree                         888     13,923     14.65
data buffers and inverters      13,293     82,973      7.60
other logic                     22,608    192,114      5.08
diodes and ties                    265        814      0.00
SRAMs (Liberty and 4 mW each)        8                58.95
total                           57,030    809,514    134.05
=============================  =======  =========  ========

The clock tree's power in this table includes the buffers that repairs took from the clock cell
family for data nets. Setup slack is +0.298 ns, hold +0.097 ns, clock insertion at ss 2.35 ns,
skew 0.647 ns and the worst clock pin slew 145.6 ps at tt, 4.4 ps inside the limit. The last two
are the nearest to their limits.

Rev B on run G
--------------

Rebuilt from run G's routed database, CO-1 changed 187 cells and CO-2 200 (release 1.0: 203 and
212), none of Rev A's moved. Two objects had changed under the change-order scripts:

* The port buffer of ``ring_in_data[0]`` is now a ``clkdlybuf4s50`` delay buffer, which CO-2's
  search for the input buffer did not know.
* Rev A's nets now run closer to the slew limit, and the scripts' repair_design, which held the
  start's cells but not its nets, buffered 246 of them between 80% and 100% of the limit. CO-2
  then changed 345 cells, over the 300 allowed. The scripts now hold every net that no new cell
  touches.
