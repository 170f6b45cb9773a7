==================================================
Run 06: the new grid, routed and signed off
==================================================

The flow ran from the floorplan to GDS with the layout inputs of commit
28f0cd5 on 8 threads, with the grid of commit de7f2ca (M6 and M7 straps
0.544 um every 5.4 um, M8 and M9 straps 2 um every 6.25 um) and repair
aiming 20% under the slew and capacitance limits from placement on.
Synthesis was unchanged. The whole sign-off ran on the routed block at
commit 1d15164::

   signoff run signoff/uoq.toml -D variant=base -j 6 --record

1 Layout
========

The clock-tree hook stopped twice on the new placement before it ran
through, first on a register leaf whose driver was no instance and then
inside the flow's procedure (commits 9d4ecfb and 28f0cd5). After
the tree and its repair the flow's timing read setup +45.5 ps and hold
+20.5 ps at SS and +6.8 ps at FF, with 2,330 hold buffers. Global routing
had no overflow. The detailed router converged as in run 05.

========  ==========
Pass      Markers
========  ==========
0         16,779
1         2,207
2         1,726
6         13
7         0
========  ==========

``make check-floorplan`` on the final database passed all 13 checks, with
47,779 instances (47,765 cells and 14 macros) and SLVT at 13.9%. ``make sim``
on its netlist passed the scan shift through all eight chains, the TAP
instructions, BIST through the TAP and the four-state start-up.

2 Sign-off
==========

Every check passed. The run printed FAIL only for ir, electrical and record,
because their pending rows had nothing left under them. With the rows
removed, ``signoff run signoff/uoq.toml -j 10`` at commit 1b852a6 ended with
SIGNOFF PASS (30 checks passed; frozen, antenna, levels and faults not
applicable), and its figures matched runs/signoff.csv. This table compares
the main figures with run 05.

=============================  ==================  ==================
Figure                         Run 05              Run 06
=============================  ==================  ==================
Setup slack, func SS           +18.9 ps            +34.0 ps
Hold slack, FF                 +0.96 ps            +5.9 ps
Clock skew, latency            75.6 ps, 304 ps     78.9 ps, 314 ps
Placed cells (no fill)         48,802              48,744
Utilization                    49.4%               49.4%
Power at the workload          43.2 mW             43.3 mW
Static drop, VDD               4.08%               1.36%
Static drop, VSS               10.1%               2.05%
Worst slew at SS               0.349 ns            0.301 ns
Routing, DRC markers           0, 0                0, 0
=============================  ==================  ==================

The worst VSS point is still the east edge north of the keep-out, (202.9,
79.4) um, at 14.3 mV. DRC ran on 47 of the die's 231 windows, as sign-off
samples them. ``make views`` wrote the hand-off views of this block, with
the drop at 1.25 times peak load in runs/run-06_ir_drop.rpt (VDD 1.70%,
VSS 2.56%, against 3%).

3 Worst paths by class
======================

``make paths`` (flow/report_timing.tcl) timed the routed block again from
its own extraction in each mode and listed the worst path from each unit to
each other unit. Its worst slacks equal sign-off's. The excerpt is in
runs/run-06_paths.rpt, and this table gives the worst classes in the
functional mode.

======================  ===========  =========================================
Class                   Slack (ps)   Worst path
======================  ===========  =========================================
Setup, flush to         +34.0        thread select register to the write data
micro-op queue                       of bank 0 (macro input)
Setup, aligner          +59.0        instruction count to head pointer
Setup, flush to merge   +64.7        redirect thread to a rename slot
Setup, merge            +102.2       oldest-first select to a rename slot
Setup, port to register +253.9       fetch end mark to the fetch row
Setup, register to port +228.2       byte queue ready to fetch_ready
Hold, scan shift        +5.9         merge credit flag to a head entry's
                                     scan input
Hold, TAP port          +9.1         tap_tms to the TAP state register
Hold, APB port          +9.4         apb_paddr to the APB word register
Hold, macro input       +11.0        read pointer to a bank's read address
======================  ===========  =========================================

The worst hold paths at FF are scan paths (flop output to the next flop's
scan input), which the functional mode times too, since the scan input's
check arc stays whatever the enable holds.

4 ECO
=====

``make eco`` ran on this block. Its timing on the extracted parasitics
found no slew violation, so no net was split, and repair added 5 buffers
for slew and 89 hold buffers for the 10 ps hold margin. Detailed routing of
the 187 touched nets then stopped with DRT-1231 (a pin without access
point). The retry in flow/eco.tcl looks for the pin names in the error text,
which holds only the code, so it gave up. The ECO stage is therefore still
open, and the hand-off is the routed block without it.
