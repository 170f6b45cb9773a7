===================================================
Run 03: clock tree and global route, HEAD_DEPTH 16
===================================================

The placement of run 02, with the scan chains restitched (commit aa97f85
onward), went through the clock tree, timing repair and global routing on 6
threads. The steps are the ``cts`` and ``grt`` stages of the Makefile, read
through flow/backend.mk.

1 Clock tree
============

The 28 macro clock pins were taken off the net before the tree was built
and hung on the register tree afterwards, so that each macro is clocked with
its own registers. The tree uses BUFx12_ASAP7_75t_L alone. The flow's timing
(flow/cts_repair.tcl, both corners loaded) read:

::

   after the tree:  slow setup WNS -114.7 TNS -1717.9  slow hold WNS -44.2 TNS -8425.4
                    fast setup WNS 213.6 TNS 0.0       fast hold WNS -36.7 TNS -10045.1
   slow: register mean clock arrival 312.5 ps, macros -27.3 to -8.5 ps from it
   fast: register mean clock arrival 180.7 ps, macros -20.2 to -3.6 ps from it
   [INFO RSZ-0032] Inserted 2528 hold buffers.
   after repair:    slow setup WNS 10.0 TNS 0.0  slow hold WNS 22.4 TNS 0.0
                    fast setup WNS 262.8 TNS 0.0 fast hold WNS 8.7 TNS 0.0

The macros are clocked 4 to 27 ps ahead of the mean register arrival, well
inside the 50 ps of macro hold that the hold buffers in the channels cover.

2 Global route
==============

Global routing on M2 to M7 ended with no overflow, 28% of the resources
used and 498,299 um of wire. Antenna repair found no violation. Timing after
global routing:

::

   after global routing:  slow setup WNS 10.6 TNS 0.0  slow hold WNS 22.7 TNS 0.0
                          fast setup WNS 221.0 TNS 0.0  fast hold WNS 10.0 TNS 0.0

``make check-floorplan`` on the globally routed database passed all 13
checks, with 47,754 instances (47,740 cells and 14 macros), SLVT at 13.9%
and a placed utilization of 52.9%.

3 Open
======

Detailed routing was started from this database and had not finished when
this record was written: 60% into its first pass it held 9,873 markers,
which the later passes must remove. No extraction, sign-off timing, power,
drop or deck check has run.
