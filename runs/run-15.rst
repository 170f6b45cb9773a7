=============================================================
Run 15: release 1.1 laid out with each port buffer at its pin
=============================================================

Run 14's hand-off failed the project's view check on one arc: both timing
models gave the clock-to-output time of ``dec_epoch[0]`` 4.0 ps (SS) and
4.1 ps (FF) under the block's own timing, over the check's 2 ps bound. The
output buffer of that port stood 90 um from its pin, and the models,
indexed by the load at the pin, leave out the resistance of the wire in
the port net. Global placement puts a port buffer anywhere on the line
between its logic and its pin, since every point there gives the same
length. On run 14's hand-off six output buffers stood 55 to 91 um from
their pins (section 2). The check compares the worst port of each
interface, so only ``dec_epoch[0]`` showed.

Commit 316ba87 adds flow/port_buffers.tcl, run after global placement:
each of the 1,568 port buffers moves to its pin (6,369 um of moves in all
on this placement), and the resizer and detailed placement then work from
there. Nothing else in the flow, the RTL or the constraints changed.

The run is a clone of 316ba87 in /var/cache/uoq-r15 with a copy of run 14's
build folder, so that the stamps (hashes of each stage's inputs) reran the
flow from global placement on and kept run 14's synthesis and floorplan.
``make grt`` ran first, to judge the change at global routing, then ``make
signoff SIGNOFF_FLAGS=--record`` (NUM_CORES=8, ECO_CORES=7), with the
sign-off of the routed block (``signoff run signoff/uoq.toml -D
variant=base -j 6 --record``) beside the ECO. Commit 55ea1ae then took the
written figures and the mended uoq_eco.toml (section 4) into the tree, and
was pulled into the clone. It changes no stage input, so no stage ran
again. ``make signoff`` and ``make release`` then ran at 55ea1ae. The
verdict lines are in run-15_signoff.rpt.

1 Stages
========

=================  ============  ==================================================
Stage              Ended at      Result
=================  ============  ==================================================
Global placement   +3 min        1,568 port buffers placed at their pins
Placement          +4 min
Clock tree         +8 min        flow's setup +22.3 ps, hold +8.5 ps at FF
Global route       +12 min       flow's setup +12.5 ps, hold +9.9 ps at FF, no
                                 overflow
Detailed route     +1 h 24 min   markers by pass 17,376, 2,292, 1,822, 104, 1,
                                 1, 0
Final report, GDS  +1 h 27 min
ECO                +2 h 57 min   11 slew buffers in 10 nets, 159 hold buffers for
                                 159 endpoints, 1 cell swapped to a faster Vt
                                 for 4 setup endpoints; every signal net routed
                                 again, markers 17,441, 2,393, 1,832, 50, 9, 9, 0
make signoff       +22 min       after the ECO: sign-off, views, view check,
                                 floorplan check, netlist simulations
=================  ============  ==================================================

The routed block's final netlist and DEF have SHA-256 7a5c62e7dcc810f7...
and 2001b02ff3244328..., the ECO layout's 09d55fdb4250afde... and
d1435beabf06e28a... (first 16 digits).

2 Port nets
===========

``scripts/port_nets.tcl`` gives, for each port, the distance from its pin
to the furthest cell on its net. On run 14's hand-off:

================  ======  ========  ============================
Port              Dir     Far (um)  Furthest cell
================  ======  ========  ============================
dec_epoch[1]      output  90.8      output1508 (BUFx2)
dec_epoch[0]      output  90.3      output1507 (BUFx2)
fetch_ready[1]    output  62.1      output2112 (BUFx2)
fetch_ready[0]    output  60.5      output2111 (BUFx2)
dec_valid[0]      output  56.9      output1594 (BUFx2)
dec_thread        output  54.6      output1593 (BUFx2)
================  ======  ========  ============================

On run 15's hand-off no output net reaches further than 3.7 um
(``dec_window[213]``). The longest port nets are now inputs: the clock
ports to their tree's root buffers (``clk`` 71.8 um, ``tck`` 47.4 um,
``pclk`` 17.6 um), and fetch inputs whose hold buffers, which the clock
tree stage's repair puts on the port net, stand up to 16.0 um from the pin
(``fetch_start[1]``). The view check's fetch arc, an input's setup time,
agrees with both models to 0.0 ps on this layout, as on run 14's. No
input arc was compared at a port whose hold buffer stands furthest from
its pin.

3 Timing
========

Sign-off's figures in the functional mode, against run 14's:

=====================  ==============  ==============  ==============  ==============
Figure                 run 14 routed   run 14 ECO      run 15 routed   run 15 ECO
=====================  ==============  ==============  ==============  ==============
Setup at SS            +4.2 ps         +15.8 ps        -11.1 ps        +26.4 ps
Hold at FF             +3.2 ps         +2.1 ps         +5.2 ps         +9.0 ps
Cell area              6,703 um2       6,714 um2       6,677 um2       6,690 um2
Power (workload, TT)   43.56 mW        43.57 mW        43.53 mW        43.54 mW
Wire length            410,310 um      410,154 um      410,294 um      410,232 um
=====================  ==============  ==============  ==============  ==============

The routed block misses setup at SS by 11.1 ps on 8 of 12,443 endpoints
(52.5 ps in all), from ``u_flush.uop_thread_q`` to the write data of the
micro-op queue's bank 0 (``u_uopq0.u_bank0.u_ram/wdata_in[13]``), a path
that touches a macro whose timing is an estimate. Its sign-off run
therefore ended SIGNOFF FAIL uoq on slack alone (28 checks passed). The
routed block is not the hand-off: the ECO, which times the extracted
parasitics, found 4 setup endpoints and mended them with one Vt swap, and
after its full reroute setup is +26.4 ps. Hold at FF is +9.0 ps on the
hand-off, 1.0 ps under the flow's own 10 ps aim.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` at 316ba87 failed on one item:
frozen, "frozen.except names that match no change: _49027_". That entry
named the cell that run 14's ECO had sized up and moved; this ECO moved no
resized cell. Commit 55ea1ae removes the entry. Every other check passed:
the sign-off's other 29 (slack 63 of 63, crossings, equiv, LVS, DRC, ir,
power and gatesim among them), ``make check-views`` 12 of 12, ``make
check-floorplan`` 13 of 13 and the netlist simulations.

The view check's Liberty lines:

==========  ==================================================  =====  =====  =====
Interface   Arc (slow model)                                    Model  Block  Diff
==========  ==================================================  =====  =====  =====
fetch       fetch_bytes[67] setup (fall) to clk rise            -10.3  -10.3  -0.0
windows     clk rise to dec_thread (rise), 5.0 fF               506.3  506.6  -0.3
micro-ops   uop_data[240] setup (fall) to clk rise              -78.4  -78.4  0.0
rename      clk rise to ren_valid[1] (rise), 5.0 fF             466.1  466.5  -0.4
redirects   redir_valid setup (fall) to clk rise                -36.3  -36.3  -0.0
APB         apb_psel setup (rise) to pclk rise                  240.8  240.8  -0.0
TAP         tck fall to tap_tdo_en (rise), 5.0 fF               237.1  237.4  -0.3
==========  ==================================================  =====  =====  =====

The fast model's largest difference is also -0.4 ps (``ren_valid[1]``).
The windows interface's worst port is now ``dec_thread``, and the
``dec_epoch[0]`` arc is no longer the worst of its interface.

5 Sign-off at 55ea1ae
=====================

``make signoff`` (HANDOFF=eco, SIGNOFF_CORES=8) took 21 min 3 s and ended
"make signoff: every check passed":

- SIGNOFF PASS uoq_eco, 31 checks passed, record 22 of 22 among them;
  frozen: 170 cells added, 1 resized, 0 moved, 0 removed, 20,804 nets
  rerouted, and no change to ports, logic, clock tree, placement, pins or
  outline.
- ``make check-views``: VIEWS CHECK PASS, 12 views, both Liberty models
  within 0.4 ps (section 4).
- ``make check-floorplan``: 13 of 13, 48,265 cells and 14 macros, SLVT
  15.1% (7,299 cells), chains of 702 (four) and 701 (four) flops.
- ``make sim``: sim_scan (8 chains, 128 bits through each), sim_tap
  (IDCODE 0x25551001), sim_bist (fail flags 0x0000), sim_start on the RTL
  and the netlist.

``make release`` (SIGNOFF_CORES=6, beside it) took 19 min 38 s: SIGNOFF
PASS uoq_eco, 31 checks passed, lock and record among them.

Figures of the release run, worst slack by mode at SS and FF:

=====  ===============  ===============  ===============  ===============
Mode   Setup SS         Setup FF         Hold SS          Hold FF
=====  ===============  ===============  ===============  ===============
func   +26.4 ps         +330.1 ps        +24.0 ps         +9.0 ps
shift  +3.785 ns        +3.877 ns        +24.0 ps         +9.0 ps
mbist  +87.4 ps         +329.8 ps        +24.0 ps         +9.0 ps
=====  ===============  ===============  ===============  ===============

The worst setup path in func at SS is the one of release 1.0 and run 14,
from ``u_flush.redir_valid_q`` through the merge's take count to
``u_merge.gen_slot[4].value[12]``. The worst hold path at FF runs between
two head buffer entries (``u_head0.gen_entry[6].value[14]`` to
``gen_entry[14].value[14]``). Static drop at 1.25 times the workload's
43.54 mW, from the views' drop report: VDD 2.01%, VSS 2.58% (3% limit).

``make picture`` on the ECO layout gives the README's picture.
``scripts/pin_table.tcl`` on the hand-off prints the same pin tables as on
run 14's hand-off, line for line.

6 Not run or open
=================

- The routed block's own sign-off failed setup by 11.1 ps (section 3). Its
  figures are recorded in runs/signoff.csv under uoq, as they are, and the
  hand-off's sign-off is the one that counts.
- Hold at FF is +9.0 ps, 1.0 ps under the flow's 10 ps aim.
- The flow from an empty build folder was not run at 316ba87: synthesis
  and the floorplan come from run 14's build, whose stamps match their
  inputs at this commit.
- The view check compares one arc per interface. No port's arc outside it
  was compared with its model; the port-net report of section 2 is what
  shows that no output buffer stands away from its pin.
