==============================================
Run 08: the ECO stage on the routed block
==============================================

``make eco`` ran flow/eco.tcl on run 06's routed block (the base variant,
as rebuilt by run 07) and wrote the eco variant, finished by the flow's
final report and GDS stream. The stage repairs on the extracted
parasitics of both corners, so it sees what sign-off sees.

1 Repair
========

The routed block had no violation, so the ECO only added margin. No net
was over the slew limit on the extracted parasitics, so none was split.
repair_design, with the flow's margin of 20% under the slew and
capacitance limits, added 5 buffers on 7 nets. Hold repair to the flow's
10 ps margin found 90 endpoints under it at FF and added 89 hold buffers.

::

   [INFO FLW-0970] routed, before the ECO:  slow setup WNS 34.0 TNS 0.0
     slow hold WNS 25.6 TNS 0.0  fast setup WNS 259.7 TNS 0.0  fast hold WNS 5.9 TNS 0.0
   [INFO RSZ-0038] Inserted 5 buffers in 7 nets.
   [INFO RSZ-0046] Found 90 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 89 hold buffers.
   [INFO FLW-0980] ECO: 94 cells added or resized, 187 nets changed

Only the new and resized cells could move in legalisation. The fill was
removed before the repair and placed again after routing.

2 Routing
=========

Routing the change took four attempts, listed in this table. The first
three kept the wires of the unchanged nets.

=======  ========  ==============================  ===================================
Attempt  Commit    Wires removed                   Result
=======  ========  ==============================  ===================================
1        aefd087   187 changed nets                DRT-1231 (a pin without access
                                                   point) in pass 0; the retry read
                                                   no pin from the error text
2        d99bb60   187, then the net of each pin   DRT-1231 on a head-buffer flop's
                   that the log named              scan enable after 4.5 min of pass
                                                   0, and on another after 6 min of
                                                   the retry; stopped, since each pin
                                                   cost a restart of about 10 min
3        1e206ff   187, and 1,766 nets on the      8,237 markers after pass 0 and
                   pins of cells within 0.5 um     14,474 after pass 1; stopped
                   or one row of a new cell
4        00a681b   every signal net (49,677),      16,741, 2,330, 1,611, 61, 1, 1,
                   routed on the global routes     0 markers in 1 h 46 min on 7
                                                   threads
=======  ========  ==============================  ===================================

Both failing pins were scan enables of flops beside new hold buffers, on
nets that the ECO had not changed. The router's log gave no more about
why their access points were gone, and with the neighbours' wires removed
the router did not converge around the remaining fixed wires. The fourth
attempt routes the whole block again, as the flow's own detailed routing
does, and converged as run 06 did (16,779 markers after pass 0 there).

3 Sign-off
==========

The ECO layout is judged by signoff/uoq_eco.toml, which adds a comparison
with the routed block to the block's configuration. The first run, at
commit 00a681b, failed only on two items of its own making: the frozen
check's exception for fill cells matched nothing, because the check leaves
fill out, and runs/signoff.csv had no row for uoq_eco yet. With the
exception removed, ``signoff run signoff/uoq_eco.toml -D variant=eco -j 8
--record`` at commit 643fad3 ended with ``SIGNOFF PASS uoq_eco: 30 passed;
not applicable: antenna, levels, faults, record`` (record is not judged in
a recording run). The frozen check found 94 cells added and none removed,
resized or moved, and no change to the ports, logic, clock tree, pins or
outline. This table compares the main figures with the routed block of
runs 06 and 07.

=============================  ==================  ==================
Figure                         Run 06 (base)       Run 08 (eco)
=============================  ==================  ==================
Setup slack, func SS           +34.0 ps            +29.5 ps
Hold slack, SS                 +27.2 ps            +28.1 ps
Hold slack, FF                 +5.9 ps             +8.7 ps
Clock skew, latency            78.9 ps, 314 ps     79.1 ps, 314 ps
Placed cells (no fill)         48,744              48,838
Power at the workload          43.3 mW             43.4 mW
Static drop, VDD and VSS       1.36%, 2.05%        1.36%, 2.05%
Worst slew at SS               0.301 ns            0.277 ns
Routing, DRC markers           0, 0                0, 0
=============================  ==================  ==================

Hold at FF rose by 2.8 ps, short of the flow's 10 ps margin. The repair
met that margin on the old routing's parasitics, and routing every net
again moved the worst hold path to 8.7 ps, which the flow's own timing on
the new routing gives as well (``make paths``). Rerouting cost 4.5 ps of
setup slack. The hand-off is this layout, because a block's hold can come
out a few ps worse inside its top than alone, and +8.7 ps leaves more of
that margin than +5.9 ps.

``make check-floorplan`` passed its 13 checks on the ECO database (47,859
cells and 14 macros, SLVT 13.9%, seven chains of 699 flops and one of
698), and ``make sim`` passed the scan, TAP, BIST and four-state
simulations on its netlist. ``make views`` wrote the hand-off views and the
drop at 1.25 times peak load (runs/run-08_ir_drop.rpt: VDD 1.70%, VSS
2.56%, against 3%).

4 Worst paths by class
======================

``make paths`` on the ECO layout (runs/run-08_paths.rpt) shows the same
worst setup classes as run 06. This table gives the worst classes in the
functional mode.

======================  ===========  =========================================
Class                   Slack (ps)   Worst path
======================  ===========  =========================================
Setup, flush to         +29.5        thread select register to the write data
micro-op queue                       of bank 0 (macro input)
Setup, aligner          +62.2        instruction count to head pointer
Setup, flush to merge   +65.6        redirect thread to a rename slot
Setup, merge            +91.5        oldest-first select to a rename slot
Setup, register to port +227.6       byte queue ready to fetch_ready
Hold, scan shift        +8.7         head entry to another head entry's
                                     scan input
Hold, APB port          +10.7        apb_paddr to the APB word register
Hold, macro input       +11.1        read pointer to a bank's read address
======================  ===========  =========================================

5 Repeat in the clean checkout
==============================

In run 07's checkout, after a pull to commit 00a681b, ``make signoff
HANDOFF=eco`` ran the ECO stage on run 07's routed block, reusing the
stages whose inputs had not changed. Commits 643fad3 (the frozen
exception) and 6838e1b (the recorded figures) were pulled there while its
ECO routed, before its sign-off step. The ECO gave the same marker counts
in every pass, and the command ended with "make signoff: every check
passed" after 2 h 12 min: ``SIGNOFF PASS uoq_eco: 30 passed; not
applicable: lock, antenna, levels, faults``, with the record check
matching the figures recorded here, and the floorplan check and the
netlist simulations passing. ``make signoff`` with the ECO as the default
hand-off has not yet run in one piece from an empty build folder.
