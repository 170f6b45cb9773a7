=========================================
Run 01: first placement, HEAD_DEPTH 12
=========================================

The whole RTL at HEAD_DEPTH 12 was synthesized and placed at commit 5c3fb05
with ``make place`` (4 threads). Its purpose was the first cell count, the die
size and the placed timing at the slow corner.

1 Results
=========

Synthesis gave 42,053 cells, 5,263 um2 of standard cells and 3,277 um2 of
macro outline. Placement kept 41,533 standard cells (5,667 um2) at 51.2%
utilization on a 198 x 99 um die. ``make report-place`` read this from the
placed database in the functional mode:

::

   worst setup slack at slow 119.0 ps, worst hold slack at fast -7.7 ps
   u_align -> u_align      0  119.0  u_align.thread_g[0].count_in[12] -> ...count_in[48]
   u_mbist -> u_merge      0  227.4  u_mbist.bist_active -> u_merge.gen_slot[5].value[24]
   u_merge -> u_merge      0  229.1  u_merge.first -> u_merge.gen_slot[5].value[26]
   u_head0 -> u_merge      0  232.3  u_head0.oldest[0] -> u_merge.gen_slot[5].value[51]

The aligner's mark search is the worst path, as the plan expected. The
read-pointer loop of the micro-op queues is not among the worst paths. The
clock is ideal at this stage, and hold is repaired only after the clock tree.

``make check-floorplan`` passed all 13 checks: starting utilization 48.9%,
SLVT share 11.3%, the keep-out at 30.0% x 27.1% of the die (8.1% of the
outline), seven bumps, pins on their edges, 14 macros at R0 or MY, no signal
above M7, eight chains of 632 and 633 flops with four lockup latches.

2 Diagnosis and decision
========================

Timing has 11% of the period to spare, so no RTL change was needed for
placement. The instance count of 41,547 (41,533 cells and 14 macros) is well
under the planned 50,000. A trial synthesis at HEAD_DEPTH 16 gave 44,691
cells against 42,053 at 12, the nearest of the allowed depths to 50,000
(the head buffer is circular and takes 8, 12 or 16 entries). HEAD_DEPTH was
set to 16 and the die re-derived at 48% (run 02). The bench at HEAD_DEPTH 16
gives the same figures as at 12: 6000 and 4000 micro-ops per thousand
cycles, and latencies of 6 and 5 cycles.

The flow SDC had left ``scan_mode`` free, with its 444 ps input delay
reaching every flop through the synchronized resets: 713 endpoints missed by
up to 113 ps in the flow's own timing, on paths that are false in operation.
The flow SDC now holds ``scan_mode`` at 0.

3 Not checked
=============

No clock tree, routing, extraction or sign-off timing. DRC was run only on
the power grid layers M4 to M9.
