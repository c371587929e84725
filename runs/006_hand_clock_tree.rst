Clock tree by hand
==================

Run 005 missed the insertion limit: 3.598 ns at ss with maximum RC, against 3.2 ns. We traced the
latest path at ss. It passed 10 cells from the clk pin: the root ``clkbuf_0`` (0.40 ns, about
1.1 mm of wire), eight ``clkbuf_16`` stages of fanout 2 or 3 at 0.26 to 0.46 ns each, then the
``sdlclkp_4`` copy (0.42 ns) and a leaf buffer. A ``clkbuf_16`` costs 0.17 to 0.26 ns at ss even
unloaded, and the builder joins nodes in pairs, so each level pays that. A millimetre of met3 or met4
adds about 20 ps, so repeaters on a long trunk would only add levels.

The fix builds the tree in six cell levels (``flow/cts.tcl``, commit 991e505): gate copies
over groups of at most 16 registers within 120 um that drive their registers directly, a
``clkbuf_16`` over each group of at most 24 free registers and a ``clkbuf_4`` at each macro clock pin,
four levels of ``clkinv_16`` with fanouts 8, 4, 4 and 4, and four ``clkbuf_16`` roots at the pin.
Inverters of early branches are made smaller where the branch stays 50 ps ahead of the latest
register.

Attempts
--------

"Placed" is ss after the tree on estimated parasitics; "routed" is ss with maximum RC after a full
route, as the clock report measures. Insertion and skew in ns. These trials ran in a scratch copy of
the flow on the layout of run 005.

=====================================================  ==============  ==============
Tree                                                   placed          routed
=====================================================  ==============  ==============
builder, as in run 005                                 3.755 / 0.378   3.598 / 0.376
builder, clkbuf_8 and clkbuf_16 only                   3.661 / 0.354
builder, clkbuf_16 only, clusters of 64 in 300 um      3.872 / 0.499
builder with inverters in its list                     4.171 / 0.336
by hand, clkbuf_16 levels over copies of 48            3.830
by hand, clkinv_16 levels over copies of 48            3.384
by hand, clkbuf_16 roots, four inverter levels         3.087 / 0.545   3.009 / 0.582
copies of at most 16 driving registers directly        2.792 / 0.646
copies of at most 24                                   2.853 / 0.661
resizing down to clkinv_2                              2.774 / 0.563   2.818 / 0.658
clkbuf_4 macro leaves, smaller levels 4 and 3          2.790 / 0.574   2.688 / 0.591
the same and level 2 smaller (adopted)                 2.724 / 0.600   2.599 / 0.549
=====================================================  ==============  ==============

The resizing to ``clkinv_2`` was dropped because its slew reached 0.607 ns and 95 pins went over
their limits. ``repair_clock_tree`` changed no cell.

Result
------

``make route gds final_report clock_report check_final`` on RTL 2fc725e:

::

    CLOCK ss_100C_1v60 func clk insertion 2.599 skew 0.549 slew 0.423 (max RC)
    CLOCK tt_025C_1v80 func clk insertion 1.467 skew 0.322 slew 0.264 (nom RC)
    CLOCK ff_n40C_1v95 func clk insertion 1.012 skew 0.229 slew 0.192 (min RC)
    CHECK PASS

==========================  =================  =================
Figure                      Run 005            Run 006
==========================  =================  =================
clock insertion at ss       3.598 ns           2.599 ns
clock skew at ss            0.376 ns           0.549 ns
clock gates                 245                1,463
clock buffers, inverters    1,300              602
setup slack, ss (flow)      +0.546 ns          +0.451 ns
hold slack, ff (flow)       +0.133 ns          +0.127 ns
cells without taps          62,713             63,546
utilization                 49.7%              50.1%
==========================  =================  =================

The skew grew, which costs about 0.1 ns of setup slack, and the enable and test-enable nets now reach
six times as many gates, which repair buffers. Sign-off on this layout stopped at once on every
netlist check, because each new driver and its net had the same name, which a Verilog netlist cannot
hold (commit 611fbba renames the nets). With that fixed, sign-off's ``clocks`` check failed: 2,139 of
17,330 register clock pins were over 150 ps at tt, worst 214 ps. Run 007 follows.
