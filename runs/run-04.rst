==================================================
Run 04: global route with less M2 capacity
==================================================

Run 03's clock-tree database went through global routing again at commit
3c10f11, with flow/grt_layers.tcl lowering the global-route capacity of M2
to 0.4 of its tracks and M3 to 0.55 (adjustments 0.6 and 0.45), and 0.2
above. The reason is in runs/run-03.rst: the first detailed pass there left
22,676 markers, most of them on M2.

1 Results
=========

Global routing ended with no overflow and 507,131 um of wire. The flow's
timing after the repair that follows global routing:

::

   after global routing:  slow setup WNS 33.7 TNS 0.0  slow hold WNS 24.6 TNS 0.0
                          fast setup WNS 217.3 TNS 0.0  fast hold WNS 9.9 TNS 0.0

``make check-floorplan`` on this database passed all 13 checks, with 47,837
instances (47,823 cells and 14 macros) and SLVT at 13.9%.

2 Open
======

Detailed routing started at 09:44 on 6 threads and had not finished when
the session ended. Halfway through its first pass it held 2,990 markers,
against 4,625 at the same point of run 03's first pass, which ended with
22,676. The final count is not known. For comparison, the HEAD_DEPTH 12
database with the old adjustment fell from 22,305 markers after the first
pass to 4,047 after the second. No extraction,
sign-off timing, power, drop or deck check has run.
