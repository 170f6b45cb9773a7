=========================================
Run 02: placement at HEAD_DEPTH 16
=========================================

The RTL at HEAD_DEPTH 16 was synthesized and placed at commit e6914be with
``make place`` (4 threads), on the die re-derived for 48% starting
utilization (204.6 x 102.3 um).

1 Results
=========

Synthesis gave 44,691 cells with 5,688 um2 of standard cells. Placement kept
43,782 standard cells, so the block has 43,796 instances with its 14 macros.
``make check-floorplan`` passed all 13 checks:

::

   PASS  utilization   starting 48.0% (target 48 +/- 2), synthesized cells 5688 um2, macros 3277 um2, free core 18672 um2
   PASS  slvt_share    6431 of 43782 cells SLVT (14.7%, at most 32%)
   PASS  scan_chains   8 chains, 5591 of 5591 scan flops, 3 clock crossings, each behind a lockup latch
   PASS  scan_balance  lengths 699 699 699 699 699 699 699 698, longest 699, 0.02% over the mean (at most 5%)

``make report-place`` read the functional mode on the globally placed
database:

::

   worst setup slack at slow 109.8 ps, worst hold slack at fast -8.1 ps
   u_reset -> u_merge      0  109.8  u_reset.count_q[0] -> u_merge.credit_ready[2]
   u_reset -> u_uopq0      0  120.9  u_reset.count_q[0] -> u_uopq0.queue_count[7]
   u_flush -> u_merge      0  123.9  u_flush.redir_thread_q -> u_merge.gen_slot[5].value[0]
   u_align -> u_align      0  147.6  u_align.thread_g[0].count_in[32] -> u_align.thread_g[1].count_in[52]

2 Diagnosis
===========

The deeper head buffer cost 9 ps of setup slack, and the worst paths moved
to the core reset's fanout, which reaches every control register of the core
from the reset period counter. Setup keeps 10% of the period, so placement
needs no RTL change. The instance count rose by 2,249 towards the planned
50,000; the clock tree and hold repair add the rest.

3 Not checked
=============

No clock tree, routing or extraction yet. Hold is repaired after the clock
tree.
