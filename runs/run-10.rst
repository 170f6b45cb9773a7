=============================================
Run 10: release 1.0, one clean make signoff
=============================================

Run 10 is the release run. In a fresh clone of commit ccb1f17, with build/
a link to a new, empty folder, ``make signoff`` ran as one command with its
defaults: the ECO layout as hand-off, NUM_CORES=8 for the flow, ECO_CORES=7
for the ECO's router and SIGNOFF_CORES=8. It rebuilt synthesis to GDS, ran
the ECO stage, the sign-off, the views and the project's checks, and ended
with "make signoff: every check passed" after 4 h 11 min 35 s. ``make
release`` then ran the release bars on the same build.

Commits 663acad to 27dca32 were pulled into the clone in two steps, 67
and 77 minutes into the run, during detailed routing. They change the bench, the
documents, the views and their check, and none of the flow's stage inputs
(RTL, constraints, the flow's make files and stage scripts), so the running stages
were unaffected, and the sign-off, the views and the checks ran on the files
of commit 27dca32. That is release 1.0. Later commits change only documents
and records.

1 Stages
========

Each stage repeated the recorded runs. The table gives the time at which
each stage ended and the detailed router's marker count after each pass.

=================  ========  ====================================================
Stage              Ended at  Result
=================  ========  ====================================================
Synthesis          2 min     44,677 cells
Floorplan, grid    3 min
Placement          8 min
Clock tree         12 min
Global route       18 min    no overflow, setup +18.9 ps SS
Detailed route     116 min   16,779, 2,207, 1,726, 105, 33, 13, 13, 0 markers,
                             as in runs 06 and 07
Final report, GDS  119 min   setup +34.0 ps SS, hold +5.9 ps FF, as the ECO
                             stage reads the routed block
ECO                227 min   5 buffers on 7 nets, 89 hold buffers for 90
                             endpoints, 94 cells added, 187 nets changed;
                             16,741, 2,330, 1,611, 61, 1, 1, 0 markers in
                             1 h 41 min on 7 threads, as in run 08
Sign-off, views,   251 min   every check passed
checks
=================  ========  ====================================================

The final DEF and netlist of the routed block and of the ECO layout are
byte for byte those of runs 06 and 08. The GDS files differ from them only
in the 1,680 bytes of their structures' time stamps.

2 Sign-off and release bars
===========================

The sign-off of ``make signoff`` (``signoff run signoff/uoq_eco.toml -D
variant=eco``) ended with SIGNOFF PASS uoq_eco, 31 checks passed, lock and
record among them. ``make release`` (the same with ``--release``, on 6
threads beside the views and checks) ended with SIGNOFF PASS uoq_eco, 31
passed and antenna, levels and faults not applicable, in 20 min. Nothing is
open in signoff/pending.

The record check compared the run with runs/signoff.csv and passed all 22
items. The figures are given in this table against the recorded ones.

==========================  ==============  ==============
Figure                      Recorded        Run 10
==========================  ==============  ==============
setup_slack_ns              0.029536        0.029536
hold_slack_ns               0.008722        0.008722
period_ns                   1.111           1.111
power_mw                    43.3501         43.3501
cell_area_um2               6638.23         6638.23
core_area_um2               20273.6         20273.6
die_area_um2                20930.6         20930.6
wire_length_um              409507          409507
synth_cells                 44677           44677
timed_endpoints             37456           37456
exceptions                  21              21
excepted_endpoints          1082            1082
max_delays_ns               11.111          11.111
bench_cycles                1370            1370
bench_byte_to_window        6               6
bench_uop_to_slot           5               5
bench_uops_per_kcycle_2t    6000            6000
bench_uops_per_kcycle_1t    4000            4000
bench_power_from_ns         502.5           502.5
bench_power_to_ns           723.6           723.6
==========================  ==============  ==============

Other figures of the run: hold +28.1 ps at SS, setup +3.829 ns in shift
and +62.2 ps in mbist at SS, clock latency 314 ps, skew 79.1 ps, clock
slew 35.9 ps, static drop VSS 2.05% (14.3 mV) and VDD 1.36% at peak load,
0 router and DRC markers, 94 cells added and none moved against the routed
block, coverage 100% of lines and branches, 27 of 30 mutants caught.

3 Project checks
================

``make check-floorplan`` passed its 13 checks on the ECO layout (starting
utilization 48.0%, 6,629 of 47,859 cells SLVT, 13.9%, chains of 699 x 7 and
698, 4 clock crossings each behind a lockup latch), and ``make sim`` passed
sim_scan, sim_tap, sim_bist and sim_start (on the RTL and on the netlist).

4 Views
=======

``make views``, run by ``make signoff``, wrote the hand-off views of the ECO
layout into build/views, and ``make check-views`` read each back once on
the same build. The check took about 5 min and passed all 12
lines (runs/run-10_views.rpt). The views and their read-back are given in
this table.

==============  ============================  =========  ====================================
View            File                          Read by    Result
==============  ============================  =========  ====================================
Layout          uoq.gds                       KLayout    top cell uoq, 204.6 x 102.3 um,
                                                         nothing on M1 to M9 or V1 to V8
                                                         over the keep-out; the 14 macros
                                                         are empty cells
Netlist         uoq.v                         OpenSTA    48,852 instances, 1,621 ports, every
                                                         cell linked
Constraints     uoq_func.sdc, uoq_shift.sdc,  OpenSTA    written with propagated clocks;
                uoq_mbist.sdc                            check_setup clean in func and
                                                         shift, and in mbist but for 2,056
                                                         endpoints of registers gated off
                                                         by the BIST select
Abstract        uoq.lef                       OpenROAD   1,621 pins, each on its edge and
                                                         layer, VDD and VSS on M9;
                                                         obstructions on every used layer,
                                                         none over the keep-out or a pin
Timing models   uoq_slow.lib, uoq_fast.lib    OpenSTA    one arc of each of the 7
                                                         interfaces within 0.3 ps of the
                                                         block's own timing
Parasitics      uoq_slow.spef, uoq_fast.spef  OpenSTA    401 unannotated drivers, none with
                                                         a load (clock-tree dummy loads and
                                                         unused APB inputs)
Bumps           uoq_bumps.txt                 parsed     7 bumps inside the die, clear of
                                                         the keep-out
IR report       ir_drop.rpt                   parsed     at 1.25 x peak load VDD 1.70%,
                                                         VSS 2.56%, limit 3%
==============  ============================  =========  ====================================

``make picture`` on the same build wrote a PNG byte for byte equal to the
committed runs/uoq_routed.png.

5 Not checked
=============

The ``make signoff`` of commit ccb1f17 does not run ``make check-views``,
which commit 51670c2 added to it, so the views check ran as a command of
its own after it. ``make paths`` was not run on this build; the shift
excerpt of runs/run-09_paths.rpt is from the same layout.
