================================================================
Run 14: release 1.1 with its five RTL repairs, laid out from RTL
================================================================

Release 1.1's RTL was mended in five places (TAP updates at the falling
``tck`` edge, the MBIST start and status, the alternate merge priority, the
beat held on the fetch port across redirects, and the outstanding-window
count of the decoder port). The changes add and rewire registers in five
units, which a metal-only ECO on release 1.0's layout cannot carry, so the
block was laid out again by the flow.

The run is a fresh clone of commit 1a63adc, the RTL commit, with build/ a
link to a new, empty folder, running ``make eco`` with its defaults
(NUM_CORES=8, ECO_CORES=7). Once the routed block was complete, the later
commits up to 5609946 were pulled into the clone. They change the bench,
the model, the documents, the sign-off settings and the Makefile's release
targets, and no stage input (flow/, rtl/, constraints/uoq.sdc), so no stage
ran again. The sign-off of the routed block (uoq.toml) and ``make signoff
SIGNOFF_FLAGS=--record`` on the ECO layout (uoq_eco.toml) ran from those
files, and wrote this layout's figures into runs/signoff.csv. ``make
release`` then ran at commit 47de4e3, which adds those figures and one
``except`` entry to uoq_eco.toml (section 4). The verdict lines are in
run-14_signoff.rpt.

1 Bench tests on the RTL before the repairs
===========================================

Each new test was run on the release 1.1 RTL before the repairs. With the
committed model, every one but test=stray_uop stops first at the new
priority rule. With a scratch copy of the model that keeps the old rule,
each stops at its own check:

===============  ===================================================================
Test, step       BENCH FAIL line on the RTL before the repairs
===============  ===================================================================
bist_status a    MBIST register 00000000000000101 captured 2.5 tck cycles after a
                 start, expected done 0
bist_status b    capture of the core 720 clk cycles after a start, tck stopped: ...
                 busy 1 done 0, expected busy 0 done 1
bist_status c    first capture after rst_n 50 cycles into a run: ... busy 1 done 0,
                 expected busy 0 done 0
tap_stopped a    fetch_ready 00 for 523 clk cycles with tck stopped in
                 Test-Logic-Reset, expected the select clear
tap_stopped b    fetch_ready 11 24 clk cycles after the falling tck edge in
                 Update-DR that sets the select
prio_alternate   thread 1 issued 1000 of 3000 slots in 1000 cycles
held_beat a      thread 1 lane 0 window mismatch (the old-path bytes left as
                 windows)
stray_uop        slot 0 thread 0 mismatch: expected uop 712714d6d492798f epoch 0,
                 seen uop 9ded1c0cb058dd80 epoch 0
===============  ===================================================================

On the repaired RTL all twelve runs of the bench pass. held_beat b (four
redirects in consecutive cycles outside BIST) also passes on the old RTL,
since a full queue never holds ``fetch_ready`` low across four redirects.
The first version of the tests left control mutant 98 alive (the BIST
engine's copy of ``trst_n`` never asserting), because the repaired TAP
clears its own select and start on ``trst_n``. test=bist_status step (d)
catches it. ``signoff run signoff/uoq.toml --only
lock,design,bench,coverage,mutants`` then passed: bench 17 of 17, lines
and branches 100%, mutants 27 of 30 and 17 of 20, with the six survivors
of verification plan 2.1.

2 Stages
========

The stages ran on this machine (15 cores) with no other long run beside
them but the sign-off of the routed block and CI, both at low priority.

=================  ============  ==================================================
Stage              Ended at      Result
=================  ============  ==================================================
Synthesis          +2 min        44,773 cells (44,655 for the RTL before the
                                 repairs)
Floorplan, grid    +2 min
Placement          +6 min
Clock tree         +9 min
Global route       +14 min       flow's setup +17.8 ps, hold +10.0 ps at FF, no
                                 overflow
Detailed route     +1 h 28 min   markers by pass 17,487, 2,408, 1,685, 34, 7, 7, 0
Final report, GDS  +1 h 30 min
ECO                +2 h 51 min   16 slew buffers, 96 hold buffers for 91
                                 endpoints, 4 cells resized for 3 setup
                                 endpoints; every signal net routed again,
                                 markers 17,427, 2,316, 1,728, 45, 8, 8, 0
make signoff       +21 min       after the ECO: sign-off, views, view check,
                                 floorplan check, netlist simulations
make release       +13 min
=================  ============  ==================================================

The routed block's final DEF and netlist have SHA-256 10d34758c03cd19f...
and 1d18a646dd760235... (first 16 digits).

3 Timing before and after the ECO
=================================

Sign-off's figures, in the functional mode, against release 1.0's (run 10):

=====================  ==============  ==============  ==============  ==============
Figure                 1.0 routed      1.0 ECO         1.1 routed      1.1 ECO
=====================  ==============  ==============  ==============  ==============
Setup at SS            +34.0 ps        +29.5 ps        +4.2 ps         +15.8 ps
Hold at FF             +5.9 ps         +8.7 ps         +3.2 ps         +2.1 ps
Cell area              6,631 um2       6,638 um2       6,703 um2       6,714 um2
Power (workload, TT)   43.34 mW        43.35 mW        43.56 mW        43.57 mW
Drop VDD / VSS at 1 x  --              1.36% / 2.05%   1.40% / 2.11%   1.40% / 2.11%
Wire length            409,603 um      409,507 um      410,310 um      410,154 um
=====================  ==============  ==============  ==============  ==============

The worst setup path at SS is the one of release 1.0, from the redirect
port register ``u_flush.redir_valid_q`` through the merge's take count to a
rename slot register. None of the repairs lies on it, and the flow's own
slack at global route was +17.8 ps, against +33.7 ps in run 04, so the loss
is taken as the placement's spread on a path with little margin. The
flow's timing on the routed block read +4.2 ps too, under its 10 ps
margin, so the ECO's setup repair resized four cells for three endpoints,
and after the full reroute the path gained 11.6 ps. Hold at FF ends on
``scan_in[3]`` to a head buffer flop's scan input, a scan-input path, at
+2.1 ps, below the flow's 10 ps aim.

4 Sign-off
==========

``signoff run signoff/uoq.toml -D variant=base --record`` on the routed
block: SIGNOFF PASS uoq, 29 checks passed, in 15 min 39 s at 6 threads.
crossings passed with the functional-mode reset waiver limited to
``*_sync.stage*``: the 10 crossings of ``rst_n`` in func all end on the
stages of reset synchronizers.

``make signoff SIGNOFF_FLAGS=--record`` on the ECO layout took 21 min 10
s and failed on two items:

- frozen, placement: ``_49027_ (was 68.904 36.45 MX, is 68.904 36.18 R0)``.
  The setup repair sized this NAND2 up from x1 to x2, and the ECO's
  legalisation, in which only new and resized cells may move, placed it one
  row lower. That is what flow/eco.tcl allows, and uoq_eco.toml's own
  comment (new and resized cells), but its [frozen] table had no entry for
  it, since the ECO of release 1.0 resized none. The cell is now listed
  under ``except``.
- check-views, liberty_slow and liberty_fast: the arc from ``clk`` to
  ``dec_epoch[0]`` at 5 fF is 501.3 ps in the slow model against 505.3 ps
  in the block's own timing (-4.0 ps; -4.1 ps at FF), over the check's
  2 ps bound. The port is driven by an output buffer (BUFx2) placed at
  (114.5, 51.3) um, beside the aligner, 90 um from its pin on the east
  edge, so the port net holds 23 fF of wire (the model's pin capacitance
  of ``dec_epoch[0]``). The model's tables, indexed by the load at the pin,
  leave out that wire's resistance. The other six arcs are within 0.3 ps,
  as in release 1.0. This is a miss of the project's own check and stays
  open.

Every other check passed: the sign-off's other 29, the other ten views,
``make check-floorplan`` (13 of 13: 48,510 cells and 14 macros, SLVT
15.1%, chains of 701 and 702 flops) and the netlist simulations (scan
through 8 chains, TAP with IDCODE 0x25551001, BIST with fail flags 0x0000,
four-state start-up on RTL and netlist). frozen counted 112 cells added, 3
resized, 1 moved, 0 removed and 20,778 nets rerouted.

``make release`` at commit 47de4e3: SIGNOFF PASS uoq_eco, 31 checks
passed, lock and record (22 of 22 equal to runs/signoff.csv) among them,
frozen with no change outside the excepted cell.

5 Not run or open
=================

- The two timing models' 4 ps on ``dec_epoch[0]``. Keeping each output
  buffer beside its pin needs a change to the flow's placement and a new
  layout, which was not made in this run.
- Hold at FF +2.1 ps against the flow's 10 ps aim, and setup +15.8 ps
  against +29.5 ps in release 1.0.
- ``make picture`` was run on the ECO layout and gives the README's
  picture. ``make views`` and ``make check-views`` ran inside ``make
  signoff``; the views were not compared with release 1.0's one by one.
- The tests' failures on the RTL before the repairs were seen with the
  bench under Verilator only, not on a netlist.
