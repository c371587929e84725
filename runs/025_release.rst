Release 2.2
===========

``make release THREADS=8`` ran in a fresh clone of commit aebf1b6 in a folder of its own, with an empty
build folder (a link to a folder of its own), without interruption. It rebuilt
the three revisions, ran the sign-off command on each in both grades under the release bars, two
runs side by side, the project's own checks, the integration figures and the mutant proofs. The
final DEFs of Rev A, Rev B and Rev C are byte for byte those of release 2.1 (run 024).

Verdicts
--------

========  ====================================  ====================================
          75 MHz, ``--release``                 100 MHz, ``--release``
========  ====================================  ====================================
Rev A     SIGNOFF PASS, 30 checks               SIGNOFF PASS, 30 checks
Rev B     SIGNOFF PASS, 31 checks               SIGNOFF PASS, 31 checks
Rev C     SIGNOFF PASS, 31 checks               SIGNOFF PASS, 31 checks
========  ====================================  ====================================

Rev A's runs list ``frozen``, ``rebuilt``, ``levels`` and ``faults`` as not applicable, and Rev B's
and Rev C's ``rebuilt``, ``levels`` and ``faults``, as in run 024. In each of the six runs
``bench`` passed 16 of 16 items, ``coverage`` 3 of 3, ``gatesim`` 24 of 24 and ``mutants`` 2 of 2.
From the log of Rev C at 100 MHz:

::

    PASS  bench        16 of 16 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 328 s
    PASS  gatesim      24 of 24 items passed, 995 s
    PASS  mutants      2 of 2 items passed, 1198 s
    SIGNOFF PASS mitre_ffe_100_revc: 31 passed; not applicable: rebuilt, levels, faults

``tb/pending`` is empty. In release 2.1 the three 100 MHz runs, made without the release bars,
ended SIGNOFF OPEN on ``bench``, ``coverage``, ``mutants`` and ``gatesim``, all from the ``ring``
run's phase check (design review, row 47).

What changed from release 2.1
-----------------------------

Only the testbench, in the stimulus of the ``ring`` run's phase loop (commit cafb78b). Up to
release 2.1 that loop shifted each push by ``step % 3`` ``clk`` cycles from wherever the step
before had ended. At exactly 10.0 ns ``ring_clk`` is four ``clk`` cycles with no drift, a shift of
one cycle met the edge where the source takes the beat, and every cut stack's read landed in one
phase ("phases 100"). Now each push is dated from a ``ring_clk`` edge and starts a chosen number of
``clk`` cycles past the first ``clk`` edge after it, 10 ps past that ``clk`` edge so that the source
presents the first beat at the next one. The run measures both clocks' periods as simulated. The
first cut stack of each depth (2 and 3 frames), and the whole stacks, step through the shifts; each
later cut stack takes the shift that puts its read in the lowest phase not yet met, nearest the
bound, from the lead (push offset plus time past the bound, modulo the ring period) measured on the
last cut stack of its depth. The check, its bound of 16 ``clk`` plus 6 ``ring_clk`` cycles, the
status and depth compares and the failure message are unchanged, as are every other run, task,
bound and compare of the bench. The run now prints each cut stack's phase and the phases met.

The diff against release 2.1's bench (``git diff 3712aaa aebf1b6 -- tb/mitre_ffe_tb.sv``) is 62
lines added and 3 removed:

::

    diff --git a/tb/mitre_ffe_tb.sv b/tb/mitre_ffe_tb.sv
    index f3ad381..74fd33c 100644
    --- a/tb/mitre_ffe_tb.sv
    +++ b/tb/mitre_ffe_tb.sv
    @@ -628,6 +628,12 @@ module mitre_ffe_tb;
         return 2;
       endfunction
     
    +  // A time past a ring_clk edge, in (0, ring_cycle]
    +  function automatic realtime ring_modulo_of(realtime value, realtime ring_cycle);
    +    realtime past = value - ring_cycle * $floor(value / ring_cycle);
    +    return (past <= 0.0) ? ring_cycle : past;
    +  endfunction
    +
       // A ring reset with beats at the first two ring_clk edges after it, then a read from the third edge
       task automatic ring_reset_early_beats(bit first_valid, logic [7:0] first, logic [7:0] second, int address,
                                             output logic [7:0] value);
    @@ -935,6 +941,12 @@ module mitre_ffe_tb;
         int accepted_before;
         longint wait_start;
         logic [2:0] phases_met;                 // clk cycles past the bound in which a cut stack's data beat came
    +    realtime clk_cycle;                     // clk's and ring_clk's periods as simulated
    +    realtime ring_cycle;
    +    realtime ring_edge;                     // the ring_clk edge that a push is dated from
    +    realtime push_offset;                   // from that edge to the clk edge of the push
    +    realtime read_lead[2];                  // push offset plus the read's time past the bound, for 2 and 3 frames
    +    bit      read_lead_known[2];
         power_up();
     
         // reset values, every address
    @@ -1043,6 +1055,15 @@ module mitre_ffe_tb;
         ring_write(ADDR_DEPTH, 8'h03);
         wait_config();
         phases_met = '0;
    +    read_lead_known = '{1'b0, 1'b0};
    +    @(posedge ring_clk);
    +    ring_edge = $realtime;
    +    @(posedge ring_clk);
    +    ring_cycle = $realtime - ring_edge;
    +    @(posedge clk);
    +    push_offset = $realtime;
    +    @(posedge clk);
    +    clk_cycle = $realtime - push_offset;
         for (int step = 0; step < 8 || (step < 16 && phases_met != 3'b111); step++) begin
           bit cut = step >= 4;
           int frames = cut ? 2 + step % 2 : 2 - step % 2;
    @@ -1052,8 +1073,39 @@ module mitre_ffe_tb;
           realtime data_edge;
           clear_status();
     
    -      // the push moves by a clk cycle from step to step, so the bound meets each phase of ring_clk
    -      repeat (step % 3) @(posedge clk);
    +      // The push is dated from a ring_clk edge and starts a number of clk cycles past the first clk
    +      // edge after it. The input takes a fixed number of cycles from the push to a stack's finish for
    +      // each depth, so the read's time past the bound is the read lead of that depth less the push
    +      // offset, modulo the ring period. The shifts from 0 to the ring period in clk cycles, rounded up,
    +      // give offsets a clk period apart across a whole ring period, and so reach each phase. A cut
    +      // stack takes the shift that puts its read in the lowest phase not yet met, nearest the bound,
    +      // from the lead measured on the last cut stack of its depth; the first of each depth, and the
    +      // stacks that are not cut, step through the shifts.
    +      @(posedge ring_clk);
    +      ring_edge = $realtime;
    +      @(posedge clk);
    +      push_offset = $realtime - ring_edge;
    +      begin
    +        int shifts = int'($ceil(ring_cycle / clk_cycle));
    +        int shift = step % shifts;
    +        int best_phase = 3;
    +        realtime best_past = 0.0;
    +        if (cut && read_lead_known[step % 2]) begin
    +          for (int candidate = 0; candidate < shifts; candidate++) begin
    +            realtime past = ring_modulo_of(read_lead[step % 2] - push_offset - candidate * clk_cycle, ring_cycle);
    +            int phase = phase_index(past);
    +            if (!phases_met[phase] && (phase < best_phase || (phase == best_phase && past < best_past))) begin
    +              best_phase = phase;
    +              best_past = past;
    +              shift = candidate;
    +            end
    +          end
    +        end
    +        repeat (shift) @(posedge clk);
    +        push_offset = $realtime - ring_edge;
    +      end
    +      // past the clk edge, so that the source presents the first beat at the next one
    +      #0.01;
           if (cut) begin
             push_stack(frames - 1, 1'b0);
             make_tile(tile, step);
    @@ -1075,10 +1127,17 @@ module mitre_ffe_tb;
             fail($sformatf("STATUS %h and LAST_DEPTH %0d read %0.1f ns after a stack finished, expected %h and %0d", value,
                            status_depth, data_edge - stack_finish_time, {4'd0, flags}, frames));
           end
    -      if (cut) phases_met[phase_index(data_edge - bound)] = 1'b1;
    +      if (cut) begin
    +        $display("BENCH ring cut stack %0d: %0d frames, pushed %0.3f ns past a ring_clk edge, data beat %0.3f ns past the bound (phase %0d)",
    +                 step, frames, push_offset, data_edge - bound, phase_index(data_edge - bound));
    +        phases_met[phase_index(data_edge - bound)] = 1'b1;
    +        read_lead[step % 2] = ring_modulo_of(data_edge - bound + push_offset, ring_cycle);
    +        read_lead_known[step % 2] = 1'b1;
    +      end
           wait_idle();
         end
         if (phases_met != 3'b111) fail($sformatf("cut stacks' status reads met only phases %b of ring_clk", phases_met));
    +    $display("BENCH ring phases met %b", phases_met);
     
         // ENABLE written to 0 during a stack: the stack completes with no flag, and the next one waits
         clear_status();

Phases met
~~~~~~~~~~

The ``ring`` run on the RTL (commit aebf1b6, seed 1) at five ``clk`` periods, in scratch runs of
the simulator; 10.0 and 13.333 ns read the same under sign-off in run 025, in all three revisions.
Each cell gives the data beat's time past the bound and its phase (the ``clk`` cycle past the
bound, 0 to 2). Four cut stacks met all three phases at each period; the loop adds more, up to
twelve, only while a phase is missing.

==========  ================  ================  ================  ================  ======
``clk``     cut stack 4       cut stack 5       cut stack 6       cut stack 7       phases
period      (2 frames)        (3 frames)        (2 frames)        (3 frames)        met
==========  ================  ================  ================  ================  ======
10.0 ns     20.277 ns, 2      10.277 ns, 1      0.277 ns, 0       30.277 ns, 2      111
10.001 ns   26.407 ns, 2      11.901 ns, 1      8.165 ns, 0       33.659 ns, 2      111
11.0 ns     34.527 ns, 2      6.527 ns, 0       20.527 ns, 1      17.527 ns, 1      111
12.0 ns     14.777 ns, 1      38.777 ns, 2      6.777 ns, 0       10.777 ns, 0      111
13.333 ns   27.098 ns, 2      25.638 ns, 1      11.102 ns, 0      36.310 ns, 2      111
==========  ================  ================  ================  ================  ======

The phase check was seen to fail on a bad input: a scratch copy of the new bench that forces every
shift to 0 gave ``cut stacks' status reads met only phases 100 of ring_clk`` at 10.0 ns and
``... only phases 001 ...`` at 13.333 ns, each after twelve cut stacks.

A status handed over late
~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch copy of ``mitre_ffe.sv`` puts a chain of registers between the core's status (valid,
flags and frame count) and the ring bridge. With one register the ring run passes at 10.0 and at
13.333 ns, so the testbench notes' claim that a status one ``clk`` cycle late is caught was wrong
for this RTL, whose status reaches the ring node well ahead of the bound. The smallest delays that
fail are 26 ``clk`` cycles at 10.0 ns and 23 at 13.333 ns; 25 and 22 pass, as do 1 to 4, 6, 8, 10,
12, 16 and 20 at both periods. The bound leaves 13 ``clk`` cycles and 3 ``ring_clk`` cycles past
the status request in the worst phase, 25 ``clk`` cycles at 10.0 ns and 22 at 13.333 ns, so these
are the first delays that take the status past the bound. The failure lines:

::

    26 cycles, 10.0 ns:
    BENCH FAIL at 704629000 ns: STATUS 01 and LAST_DEPTH 2 read 400.3 ns after a stack finished, expected 01 and 1
    BENCH FAIL at 760669000 ns: STATUS 00 and LAST_DEPTH 2 read 400.3 ns after a stack finished, expected 03 and 2
    23 cycles, 13.333 ns:
    BENCH FAIL at 829349000 ns: STATUS 01 and LAST_DEPTH 2 read 456.3 ns after a stack finished, expected 01 and 1
    BENCH FAIL at 934269000 ns: STATUS 00 and LAST_DEPTH 2 read 464.4 ns after a stack finished, expected 03 and 2

Each fails first on a whole stack and then on a cut one. The release 2.1 bench gave the same
result at 13.333 ns (22 passes, 23 fails). The testbench notes now state the margin and the
smallest delays caught; the interface's bound is unchanged. The scratch copies are not kept.

Change orders' bench patches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/co1/tb.patch``, ``eco/co2/tb.patch``, ``eco/co2/tb_queue.patch`` and ``eco/co3/tb.patch``
apply unchanged to the new bench and notes, with line offsets and no fuzz, and the Rev B and Rev C
benches built from them pass at both periods under sign-off in run 025.

Figures
-------

We compared each run's ``report.json`` with run 024's, figure by figure. At 75 MHz every figure is
the same but the RTL simulation time (88 of 89 figures in Rev A, 93 of 94 in Rev B and Rev C). At
100 MHz every figure that run 024 gave is the same but that time (84, 89 and 89), and the run now
also gives coverage and mutant figures, which run 024 left open there. The simulation time fell
from 6.6 to 6.0 s in Rev A at 75 MHz, since the ring run now meets its phases in four cut stacks
where it used twelve.

=========================  ===================  ===================  ===================
figure                     Rev A, 75 / 100      Rev B, 75 / 100      Rev C, 75 / 100
=========================  ===================  ===================  ===================
lines covered, %           99.876 / 99.876      99.881 / 99.881      99.881 / 99.881
branches covered, %        99.598 / 99.598      99.614 / 99.614      99.614 / 99.614
mutants, all, %            86.7 / 86.7          90.0 / 90.0          90.0 / 90.0
mutants, control, %        85.0 / 85.0          85.0 / 85.0          85.0 / 85.0
mutant survivors           5 12 29 30 92 101    5 13 32 92 101 105   as Rev B
                           105, both periods    both periods
setup func ss, ns          +3.274 / +0.475      +3.292 / +0.461      +3.293 / +0.463
hold func ff, ns           +0.097               +0.089               +0.090
power, mW                  136.19 / 181.69      132.22 / 175.58      132.50 / 175.96
cell area, um2             839,947              844,972              844,972
clock skew (sign-off), ns  0.613                0.618                0.622
static drop, %             0.81 / 1.08          0.78 / 1.02          0.78 / 1.03
tile interval, cycles      384                  384                  384
stack overhead, cycles     455                  455                  455
=========================  ===================  ===================  ===================

The bars: at least 90% of lines and branches, 85% of all mutants and 70% of control mutants. The
survivors are those of run 024 at 13.333 ns, the same drawn mutants at both periods, so no new
survivor needs a test. The mutants are counted as sign-off reports them (Rev A: 26 of 30 with 2
more proved equivalent and 1 set aside; Rev B and Rev C: 27 of 30, the same; 17 of 20 in control
logic in each).

Layouts
-------

The final DEFs of Rev A, Rev B and Rev C equal run 024's byte for byte, and Rev C's equals the
working checkout's. The GDS files differ only in the dates of their library and structure
records: with those blanked the two releases' files hash the same in each revision.

Own checks
----------

All passed in the clone (``build/own_checks.log`` ends ``OWN CHECKS PASS``): the clock report of
the three revisions at every corner and mode, the placement check, ``make co1_stage``, the scan
shift, the four-state reset check and the equivalence of the placed netlist, ``revb_checks`` and
``revc_checks`` with the mask comparison and the spare picture, the views of the three revisions
with their checks and bad cases, and the worst paths. The integration figures of the three
revisions passed and their bad case failed as it must (``integration_report: fails with another
layout's sign-off``). The four mutant proofs passed and their broken copies failed. The 99
files of the three revisions' ``handoff/`` and ``integration/`` folders (Liberty, LEF, SPEF,
netlists, SDC and the check and figure tables) equal run 024's, file for file, but the date line in
the header of each of the 18 SPEF files. The whole
release took 105 minutes.

Not run or not checked
----------------------

* The ring run's phases at 10.001, 11.0 and 12.0 ns come from scratch runs of the simulator on the
  RTL, not from sign-off, which runs the bench at 10.0 and 13.333 ns only.
* The phase loop aims from a measured lead, which holds only while the input's cycles from push to
  finish are fixed for each depth; an RTL whose finish moves from stack to stack would meet the
  phases only by chance, and the run would then fail on its phase check.
* The SRAMs' power and timing rest on typical-only views and the specification's 5.4 mW (100 MHz)
  and 4 mW (75 MHz) for each, so power, drop and SRAM paths are estimates.
* The scratch copies of the bench and the RTL named above are not part of the build.

