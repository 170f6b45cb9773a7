=====================================================
Run 09: shift steps timed through the lockup latches
=====================================================

Run 09 is the sign-off of the routed block (run 06's layout, as rebuilt by
run 07) and of its ECO layout (run 08) under the shift constraints of
commit ccb1f17, with the review case S5 in the bench (commit 663acad). The
layouts were not rebuilt for it, because the flow reads constraints/uoq.sdc
without the shift setting and so times exactly what it timed before. Run 10
rebuilds both from an empty build folder at commit ccb1f17.

1 Shift constraints
===================

The scan chains pass between ``clk`` and ``pclk`` at four DLLx1 lockup
latches, two in each direction, in chains 4 and 5. Until commit 994b3d7 every
mode declared the two clocks asynchronous, with a bound of one core period
and no hold check, so the hold check that the latches exist for was never
made. In shift the tester now drives both clocks from one 100 MHz source on
the same edge. uoq_shift.sdc sets ``shift_clocks_related``, and uoq.sdc then
keeps the bound only on the D inputs of the registers of the other clock.
No scan flop samples D while ``scan_en`` is high. ``make sim-scan`` shifts
every chain through on the netlist, and it fails on a netlist in which one
flop's scan enable is tied low (``make sim-scan-bad``).
The functional and BIST modes keep the asynchronous exceptions, and ``tck``
stays asynchronous in every mode.

The first form removed the exceptions between the two clocks altogether in
shift. Sign-off's timing then failed hold in shift at every corner (-0.127 ns
at FF, 61 endpoints) on the functional crossings into D inputs, such as
``u_apb.request_q`` to ``u_apb.u_request_sync.stage1_q``, because the two
clock trees differ by about 150 ps at the registers. Those paths are not
sampled in shift, so they kept their bound, and the check then passed. The
exceptions check asked for a reason right above the four new lines, which
commit ccb1f17 added.

2 Lockup latch steps
====================

Each step runs from the latch, clocked by the launching clock and
transparent while it is low, into the next flop's scan input at the next
rising edge, so it has about half the 10 ns period each way. Sign-off's
shift timing of the ECO layout gives the worst step of each direction in
this table (slack in ns, from the per-corner reports of the timing check).

============  =====  ======  ======  =================================================
Direction     Check  SS      FF      Worst step
============  =====  ======  ======  =================================================
clk to pclk   setup  4.586   4.746   scan_lockup_4_0 to u_apb.word_q[7] SI
clk to pclk   hold   5.270   5.143   scan_lockup_5_0 to u_apb.wdata_q[6] SI
pclk to clk   setup  5.101   5.049   scan_lockup_4_1 to u_head0.gen_entry[2].value[26]
                                     SI at SS, scan_lockup_5_1 to
                                     u_apb.u_request_sync.stage1_q SI at FF
pclk to clk   hold   4.766   4.850   scan_lockup_4_1 to u_head0.gen_entry[2].value[26]
                                     SI
============  =====  ======  ======  =================================================

The launching flop to latch segment is timed within one clock. Its worst
hold is 17 ps at FF (``u_apb.apb_prdata[23]`` into ``scan_lockup_4_1``).
runs/run-09_paths.rpt is the excerpt of ``make paths`` in shift, which
prints the same steps and slacks. It reads the kit's sequential Liberty
through the copies of flow/seq_lib.tcl, as the views check does. With the
kit's files as they stand, OpenSTA passed no clock through the clock gates
while ``scan_en`` was held at 1, and the report's worst shift hold was
9.9 ps at FF on an ungated register instead of the 8.7 ps that sign-off
finds behind a gate.

3 Sign-off
==========

Both layouts ended in SIGNOFF PASS, run with ``--record`` at commit 663acad,
and the figures are in runs/signoff.csv. The figures that moved are the
exception count (17 to 21) and the endpoints under exceptions (1,090 to
1,082). The die area of 20,930.58 um2 meets the new goal of 20,930 to
20,931 um2. The main figures are given in this table.

=======================  ==========================  ==========================
Figure                   Routed block (uoq)          ECO layout (uoq_eco)
=======================  ==========================  ==========================
Verdict                  PASS, 29 checks             PASS, 30 checks
Setup, func SS           +34.0 ps                    +29.5 ps
Hold, func FF and SS     +5.9 ps, +27.2 ps           +8.7 ps, +28.1 ps
Setup, shift SS          +3.828 ns                   +3.829 ns
Hold, shift FF           +5.9 ps                     +8.7 ps
Setup, mbist SS          +59.0 ps                    +62.2 ps
Power                    43.34 mW                    43.35 mW
Static drop, VSS         2.05%                       2.05%
Exceptions               21, on 1,082 endpoints      21, on 1,082 endpoints
=======================  ==========================  ==========================

The worst hold in shift is the same scan-input path as in the functional
mode, since ``scan_en`` is free in the flow and only the mode's case
analysis differs. The bench passed all 17 items, with the new last step of
test=core_reset (S5).
