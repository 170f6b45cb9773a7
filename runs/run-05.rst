==================================================
Run 05: first routed block and first whole sign-off
==================================================

The flow ran from synthesis to GDS at commit a84187b on 8 threads
(``make final``), with the grid of the first floorplan (M6 0.288 um, M7
0.544 um every 10.8 um, M8 and M9 1.6 um every 25 um). The whole sign-off
then ran on that routed block before any ECO::

   signoff run signoff/uoq.toml -D variant=base -j 6

1 Layout
========

Placement, clock tree and global routing repeated run 04 exactly (setup
+33.7 ps and hold +9.9 ps in the flow's timing after global routing). The
detailed router converged in eight passes in about 1 h 30 min.

========  ==========
Pass      Markers
========  ==========
0         16,524
1         2,241
2         1,513
4         3
6         2
7         0
========  ==========

The markers of passes 2 to 6 were mostly M2 end-of-line keep-out, and the
last two were M4 spacing between two clock root nets of the head buffer's
gates, which the stubborn-tile pass cleared.

2 Sign-off
==========

Every check passed except the static drop, the slew part of electrical, and
two project checks: rebuilt found no fresh bump view, because none had been
written before the run (``make signoff`` now writes it first), and record
found no runs/signoff.csv yet. The other checks that print FAIL did so only
because a pending row had nothing left under it. This table gives the main
figures.

=============================  =======================================
Figure                         Value
=============================  =======================================
Setup slack, func SS           +18.9 ps
Hold slack, func FF            +0.96 ps
Clock skew, latency            75.6 ps, 304 ps
Placed cells (no fill)         48,802, utilization 49.4%
Power at the workload          43.2 mW (macros 22.0 mW, clock 4.3 mW)
Routing, DRC, LVS              no marker; DRC on 47 of 231 windows
Static drop, VDD and VSS       4.08% and 10.1% (limit 2.4%)
Slew at SS                     75 pins over 0.32 ns, worst 0.349 ns
=============================  =======================================

Gate-level simulation passed all 12 runs on the synthesized and the final
netlist, from three random starts and from all ones. Equivalence, RTL
match, structure, crossings, clocks, constraints and exceptions passed in
all three modes.

3 Static drop
=============

The VSS drop rose steadily from the bump at (125, 75) um to the east edge,
from about 5 mV to 17 mV over 78 um in the 12.5 um tiles of the voltage
map, so the lateral resistance of the grid set it. That edge has no VSS
bump of its own, because (175, 25) falls on the keep-out. The grid was
rebuilt by pdngen on this routed database, and sign-off's drop check
(``--only ir``) run on each copy.

=====================================================  =======  =======
Grid                                                   VDD      VSS
=====================================================  =======  =======
As routed                                              4.08%    10.1%
M8, M9 2 um every 6.25 um                              1.52%    2.42%
As above, M6 0.864 um, M7 1.088 um every 10.8 um       1.36%    1.93%
As above, M6 and M7 0.544 um every 5.4 um              1.40%    2.09%
=====================================================  =======  =======

M6 and M7 allow no width over 0.544 um (the width table, and the deck's
0.64 um maximum), so the third row cannot be built, and the fourth became
the grid of commit de7f2ca.

4 Slew
======

Two nets broke the 0.32 ns slew limit at every corner: a BUFx24 with 163
loads in the second micro-op queue (0.349 ns at SS, 0.383 ns at FF) and a
row select with 14. The flow's own timing on the extracted parasitics read
the same 0.383 ns, but repair_design, which judges slew on its own wire
estimates, found only two to five violations even with a 20% margin. The
ECO stage (flow/eco.tcl) now splits the loads of such nets behind new
buffers before its repair.

5 Open
======

The routed block of this run has the old grid and no ECO, so it was not
taken further. Its ECO and the views were not run on it.
