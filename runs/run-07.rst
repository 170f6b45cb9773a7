===============================================
Run 07: make signoff from a clean checkout
===============================================

Commit 2094540 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there as one command at the default thread counts
(NUM_CORES=8 for the flow, SIGNOFF_CORES=8 for the sign-off command). It
rebuilt the block from the RTL to the GDS, ran
``signoff run signoff/uoq.toml -D variant=base``, wrote the hand-off views,
and ran ``make check-floorplan`` and ``make sim`` on the final database and
netlist. It ended with "make signoff: every check passed" after
2 h 31 min.

1 Repeatability
===============

The layout inputs were those of run 06, and the rebuild repeated it
exactly. The detailed router's passes gave the same marker counts as in
run 06, listed in this table, and every sign-off figure matched
runs/signoff.csv (the record check passed all 22 items).

========  ==========
Pass      Markers
========  ==========
0         16,779
1         2,207
2         1,726
3         105
4         33
5, 6      13
7         0
========  ==========

2 Sign-off
==========

The command ended with ``SIGNOFF PASS uoq: 29 passed; not applicable:
lock, frozen, antenna, levels, faults``. The lock check was not applicable
in the clone's folder, because the locked files that it compares with are
not beside it; it passed in run 06. The main figures equal run 06's, and
this table repeats them.

=============================  ==================
Figure                         Run 07
=============================  ==================
Setup slack, func SS           +34.0 ps
Hold slack, SS and FF          +27.2 ps, +5.9 ps
Clock skew, latency            78.9 ps, 314 ps
Placed cells (no fill)         48,744
Power at the workload          43.3 mW
Static drop, worst rail        2.05% (VSS)
Routing, DRC markers           0, 0
=============================  ==================

The floorplan check passed its 13 checks (SLVT 13.9%, seven chains of 699
flops and one of 698), and the scan, TAP, BIST and four-state simulations passed
on the final netlist.

The run did not include the ECO stage, since the base layout was the
hand-off at that commit.
