Hand-off models held to 10 ps of optimism
=========================================

The views check compared each corner's Liberty model with the routed block within 0.25 ns either
way, and the models read up to 0.191 ns optimistic at ss. We tightened the check first: a port
check now fails where the model's slack exceeds the flat block's by more than 0.010 ns, for setup
and hold alike, and each corner's log names the largest optimism and pessimism. Run on the models
of Rev A as they stood (layout of run 011), it failed at every corner::

    VIEWS ss_100C_1v60 largest optimism 0.191 ns at in_data[14] hold
    VIEWS ss_100C_1v60 largest pessimism 0.140 ns at in_ready hold
    VIEWS ss_100C_1v60 FAULT in_data[0] hold: optimistic by 0.190, flat 0.756, model 0.946
    VIEWS ss_100C_1v60 FAIL: 103 faults
    VIEWS tt_025C_1v80 largest optimism 0.107 ns at out_data[27] setup
    VIEWS tt_025C_1v80 FAIL: 103 faults
    VIEWS ff_n40C_1v95 largest optimism 0.073 ns at in_data[11] hold
    VIEWS ff_n40C_1v95 FAIL: 103 faults

Cause
-----

The 103 faults at each corner were input hold (52) and output setup (51). Input setup, output hold
and every ring port agreed to the last digit. The optimism was the same for every port of a
group, 0.190 ns at ss, 0.106 ns at tt and 0.072 ns at ff, which is the difference between the late
and the early arrival at the reference register of the port budgets (1.996 and 1.806 ns at ss).
The block's constraints count the budgets from that register, so the flat timing takes its early
arrival where the budget captures and its late one where it launches. The check's top took the
late arrival for all four budgets. The models were not at fault there.

Writing the ss and ff models once more without the derates showed what the model writer does
with them. Every setup and hold arc moved, by 0.03 to 0.34 ns at ss, and no clock-to-output or
clock-tree arc changed. The setup and hold arcs hold the block's own variation, and the
clock-to-output arcs take the derate of the top, as every cell's delay does.

Fix
---

The flat session now records both arrivals, and the top of the check gives the input delays the
late arrival for setup and the early one for hold, and the output delays the early one for setup
and the late one for hold. The models are written as before.

=============  ==========================  ==========================
Rev A          Before, optimism            After, optimism
=============  ==========================  ==========================
ss_100C_1v60   0.191 ns, 103 faults        0.000 ns, PASS
tt_025C_1v80   0.107 ns, 103 faults        0.000 ns, PASS
ff_n40C_1v95   0.073 ns, 103 faults        0.000 ns, PASS
=============  ==========================  ==========================

Rev B passes too (largest optimism 0.001 ns at ff), and the largest pessimism of both revisions
is 0.140 ns, at ``in_ready`` hold at ss in Rev A, where the flat timing takes reconvergence credit
between the reference register and the register behind ``in_ready``. The figures of both are in
the physical design notes, section Hand-off views.

The check was seen to fail on two bad models. The slow model read as the fast one failed with
276 faults (``make views_check_bad``). A model written without the derates failed with 122
optimistic checks, the largest 0.316 ns at ``in_valid`` setup at ss. Read into a top without
derates, the proper model failed too, with 0.272 ns at ``in_ready`` setup, so the hand-off notes
require the top to derate the block's instance.

``make views`` took 30 s for Rev A and 31 s for Rev B, and each check 7 to 9 s, on 4 threads. The
models have not been read into an SoC. Rev B's earlier models were written again before the
tightened check reached them, so it was not run on them with the earlier top.
