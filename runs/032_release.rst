Release 3.2 run, completed
==========================

Run 031 left Rev B and Rev C of the mended RTL without a whole sign-off run. This run completes
release 3.2 in the same clone (``/work/rel32`` on this machine, beside the lock folder), brought
forward from 5228cf2 to f80e9ec, whose later commits change documents and run records only. The
layouts in the clone's build folder are run 031's, byte for byte equal to run 030's. ``make revb
revc`` found them up to date and built nothing.

Sign-off runs
-------------

The sign-off command ran under the release bars with the commands of the Makefile's
``SIGNOFF_RUN`` (``env -u CLK_PERIOD signoff run CONFIG -D ... --release -j 7 --out ...``), two
runs side by side, 7 cores each, on the machine's 15 cores and 47 GB. Two runs took at most 38 GB.

=============  ==================  ==============================================  =========
Configuration  Started, finished   Verdict                                         Time
=============  ==================  ==============================================  =========
Rev B, 75      11:49, 12:27        SIGNOFF PASS, 31 passed                         37 min
Rev B, 100     11:49, 12:27        SIGNOFF PASS, 31 passed                         37 min
Rev C, 75      12:27, 13:02        SIGNOFF PASS, 31 passed                         35 min
Rev C, 100     12:27, 13:04        SIGNOFF PASS, 31 passed                         37 min
Rev A, 75      13:11, 13:51        SIGNOFF PASS, 30 passed                         40 min
Rev A, 100     13:11, 13:52        SIGNOFF PASS, 30 passed                         41 min
Mitre-FFE-S    13:51, 14:17        SIGNOFF PASS, 30 passed                         26 min
=============  ==================  ==============================================  =========

::

    SIGNOFF PASS mitre_ffe_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mitre_ffe_100_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mitre_ffe_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mitre_ffe_100_revc: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mitre_ffe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mitre_ffe_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mitre_ffe_s: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed in every run and ``record`` too, so every figure equals the one that run 030
wrote to ``runs/signoff.csv``. Rev A's and the derivative's runs repeat run 031's at the clone's
new head, into folders of their own; their figures are the same (the derivative: 179.52 mW, setup
+0.464 ns, hold +0.099 ns, skew 0.597 ns, clock pin slew 142.6 ps, drop 1.18%).

=====================================  ===============  ===============  ===============
Figure (sign-off), 75 / 100 MHz        Rev A            Rev B            Rev C
=====================================  ===============  ===============  ===============
power on the workload, mW              136.58 / 182.19  132.59 / 176.07  132.87 / 176.43
cell area, um2                         844,108          848,975          848,975
setup at ss, func, ns                  +3.129 / +0.271  +3.124 / +0.279  +3.125 / +0.274
setup at ss, shift, ns                 +6.621           +6.333           +6.330
hold at ff, both modes, ns             +0.101           +0.092           +0.091
clock skew, ns                         0.649            0.646            0.652
clock pin slew at tt, ps               139.5            139.5            139.5
static drop, worst rail                0.80 / 1.06%     0.76 / 1.01%     0.77 / 1.01%
coverage, lines and branches           99.88, 99.60%    99.88, 99.61%    99.88, 99.61%
mutants caught, all and control        26/30, 17/20     27/30, 17/20     27/30, 17/20
DRC violations                         0                0                0
=====================================  ===============  ===============  ===============

In the first run of Rev B at 100 MHz (run 031, four runs side by side) the ``routing`` check's
OpenROAD session had not finished after 30 minutes and was reported as an error. With two runs
side by side it passed in every run here.

Integration reports
-------------------

``make integration_report integration_report_revb`` (``THREADS=1``, beside Rev C's runs), then
``make integration_report_revc integration_report_bad s_integration_report`` (``THREADS=8``), in
the clone, each reading the clone's own 100 MHz sign-off folder of its layout. Every corner and
the layout part passed, and the bad case, Rev A's layout with Rev B's run, failed as it must.
The clock tables, supply pins, layers and scan chains equal the working checkout's of run 030,
file for file.

=============  =========  ===============  ==============  ============  ============
Layout         Power      Current a rail   Largest source  Drop VPWR     Drop VGND
=============  =========  ===============  ==============  ============  ============
Rev A          182.2 mW   101.2 mA         4.14 mA         1.06%         1.04%
Rev B          176.1 mW   97.8 mA          4.09 mA         1.01%         0.99%
Rev C          176.4 mW   98.0 mA          4.09 mA         1.01%         0.99%
Mitre-FFE-S    179.5 mW   99.7 mA          4.75 mA         1.12%         1.18%
=============  =========  ===============  ==============  ============  ============

Own checks
----------

``make s_checks_run THREADS=2`` in the working checkout, on the derivative's layout of run 030
(the same as the clone's), passed in 8 min 50 s: the clock report at every corner and mode
(insertion 2.899 ns and skew 0.435 ns at ss), the branch report, the placement check and its bad
case on Rev C's outline, ``shift_crossings`` (9 endpoints), equivalence, scan shift, the
four-state reset check on RTL and netlist, the worst paths (setup +0.464 ns, hold +0.099 ns),
the feed points against ``signoff/mitre_ffe_s.sources.toml``, and the views check at every corner
(no optimism; largest pessimism 0.003, 0.002 and 0.046 ns at ss, tt and ff) with its bad case.

``make own_checks THREADS=8`` in the clone, beside the derivative's sign-off run, ended ``OWN
CHECKS PASS`` in 25 min 26 s. It ran for Rev A, Rev B and Rev C the clock reports at every corner
and mode (Rev A's skew 0.682 ns at ss), the placement checks, the CO-1 stage (7.961 ns at worst,
56.1% density at most), ``shift_crossings`` and its bad case (7 endpoints in Rev A, 9 in Rev B
and Rev C), equivalence, scan shift through every chain, the four-state reset check on RTL and
netlist, the masks (nine changed from Rev B to Rev C), the views with their checks and bad cases
(326 faults in each), the worst paths, and the derivative's own checks again. The views checks'
comparison tables equal run 030's file for file, and the views themselves equal run 030's but
for date stamps: the SPEF headers' dates, and the GDS files' library and structure dates (compared
with those fields blanked).

Documents
---------

The integration notes' views-check tables, port slacks and layer lengths were taken from run
030's views checks and integration reports in the working checkout, which the clone's equal; the
supply currents from this run's integration reports. The README's status and table, the physical
notes' release 3.2 tables and the integration notes now state release 3.2 as signed off.
