Parasitics of the flow
======================

The flow's timing on routed wires (the repair after detailed routing, the final summary and the
clock report) read the router's own extraction, while sign-off extracts with OpenROAD's extractor
and the kit's ``*.calibre`` rules. On release 1.2's Rev A the router's extraction gave 10% more
capacitance on the same wires with the same rules, and its setup figures at ss read about 0.2 ns
worse than sign-off's. We measured the cause on a copy of that routed database and moved every
timing on routed wires to OpenROAD's extraction.

All figures below are from this run, on a copy of release 1.2 Rev A's ``route.odb`` (the layout of
run 018), timed at 10.0 ns against sign-off's ``--only timing`` run of the same layout at 10.0 ns.

Cause
-----

We extracted the layout with both extractors and compared the SPEF files net by net, and fitted
each net's capacitance to its wire length by layer and its cuts by layer over all 60,528 nets.

* The wires themselves agree within a few percent a micron (met1 0.149 against 0.142 fF/um, met4
  0.119 against 0.134).
* The router's extractor adds about 0.07 fF for each ``mcon`` and 0.24 fF for each met1 to met2
  via, which is the metal around the cuts. OpenROAD's extractor leaves it out. With 216,000
  ``mcon`` cuts and 224,000 vias that is about 65 pF.
* The excess is therefore largest on short nets: 34% on nets under 2 fF, 12% on nets of 10 to
  20 fF and none above 50 fF. The paths that limit the clock are ripple adders with short nets.
* Coupling is not the cause. The router's extractor keeps less of the capacitance as coupling
  (139 against 171 pF at maximum RC), but its reach (``-cc_model``), context depth and coupling
  threshold moved the total by at most 9 pF. The kit's contact resistances changed resistance by
  1% and capacitance not at all.

The route stage's repair used the platform's ``rcx_patterns.rules`` for both corners, and the
final summary did the same. Those rules give less capacitance than the kit's maximum, which hid
part of the excess at ss and put 6% too much at ff.

Fix
---

* ``flow/extract.tcl`` runs in OpenROAD and extracts a DEF with the kit's rules at one RC corner
  and the kit's contact resistances, as sign-off and ``make worst_paths`` do.
* ``read_extracted_parasitics`` in ``flow/settings.tcl`` takes a DEF and runs that script for each
  pair of a timing corner and an RC corner (maximum RC for ss, minimum for ff), side by side, and
  reads each SPEF into the session.
* ``follow_openroad_extraction`` has every later ``extract_parasitics`` of a session read
  OpenROAD's extraction over the router's. The repair after detailed routing calls
  ``extract_parasitics`` in each round and judges its nets from the router's own run, so that run
  stays and the timing it repairs on is OpenROAD's.
* The route stage calls ``follow_openroad_extraction`` before its repair. The final summary and
  the clock report read ``read_extracted_parasitics`` in place of their own extraction.

The placement report (``flow/report.tcl``) estimates wires from the platform's layer values and
was left as it is.

Before and after
----------------

Release 1.2 Rev A at 10.0 ns. "Worst 20" are sign-off's 20 worst setup endpoints at ss and hold
endpoints at ff, each timed by the flow, as the flow's slack less sign-off's.

=================================  =============  ==============  ==============  ==========
Figure                             Router, kit    Router,         OpenROAD, kit   Sign-off
                                   rules          platform rules  rules (after)
=================================  =============  ==============  ==============  ==========
capacitance, max RC (pF)           534.8          493.7           484.4           484.4
capacitance, min RC (pF)           426.0          493.7           402.1           402.1
setup, func, ss (ns)               -3.258         -3.206          -3.060          -3.059
worst 20 setup, mean (ns)          -0.186         -0.112          -0.001
worst 20 setup, range (ns)         -0.292/-0.103  -0.174/-0.069   -0.003/+0.001
setup endpoints failing            3,978          3,788           3,671           3,668
hold, func, ff (ns)                +0.104         +0.106          +0.101          +0.101
worst 20 hold, mean (ns)           +0.007         +0.009          0.000
worst 20 hold, range (ns)          0.000/+0.011   -0.002/+0.019   0.000/0.000
=================================  =============  ==============  ==============  ==========

The kit's rules with the router's extractor are what the clock report, the CO-1 stage check and
the change-order scripts' own checks read before. The platform rules are those of the route
stage's repair and the final summary. The flow's own reports after the change:

::

    final summary   slow_wns_ns -3.060   slow_tns_ns -4807.475   fast_hold_ns 0.101
    clock report    CLOCK ss_100C_1v60 func clk insertion 2.879 skew 0.596 slew 0.396 (max RC)
    before          CLOCK ss_100C_1v60 func clk insertion 2.899 skew 0.608 slew 0.387 (max RC)
    sign-off        setup -3.058957, hold at ff 0.101399, clock skew 0.597

The route stage was run again from release 1.2 Rev A's global routes at 13.333 ns with the new
parasitics, in a build folder of its own, in 125 s at 2 threads. The repair read the routed setup
slack as +0.273 ns (sign-off +0.274 ns on release 1.2), where the release's route stage had read
+0.127 ns. Neither run repaired setup. Hold at ff read +0.097 ns before repair and +0.105 ns after
it, and the repair padded 186 endpoints against 128 in the release, since it now reads hold at the
minimum RC. The stage left 0 router markers and 0 wiring faults.

Not checked
-----------

* Sign-off was not run on the rebuilt route stage, and no layout of the flow was rebuilt past it.
  Its figures above are OpenROAD's extraction in the flow's session.
* The final summary's setup at ff reads +1.149 ns against sign-off's +1.177 ns. We did not trace
  these 28 ps, which lie outside the checks that the flow repairs.
* The CO-1 stage check, the change-order scripts and the worst-path report were not changed here.
  Each can read sign-off's parasitics with ``read_extracted_parasitics``, or with
  ``follow_openroad_extraction`` where a script extracts more than once.
* The tt corner's clock report reads nominal RC through the same procedure and was not compared
  with sign-off.
