==================================================================
Run 12: release 1.0's hand-off rebuilt, and the 1.1 ECO signed off
==================================================================

Run 12 finished release 1.0's rebuild of run 11 and made release 1.1 on
it. In run 11's clone of commit adb6512, whose routed block was complete,
``make eco`` ran release 1.0's ECO stage with its defaults (ECO_CORES=7),
and the sign-off command judged the result with uoq_eco.toml and its
record check. Release 1.0's hand-off database was then copied into the
build folder of the working checkout at commit 9d1a47e, where release
1.1's ECO stage ran on it and the steps of ``make signoff`` ran one by one
(section 3 says why). Both ran beside the release run of release 1.1 (run
13), which had begun in a fresh clone of 9d1a47e.

1 Release 1.0 hand-off rebuilt
==============================

Release 1.0's ECO stage took 3 h 49 min on 7 threads, beside the detailed
routing of run 13 on 8 threads. It made the same repair as runs 08 and 10,
and the detailed router's marker counts equalled theirs after every pass.

=========================  ===================================  ===================================
Figure                     Run 10                               Run 12
=========================  ===================================  ===================================
Slew repair                5 buffers in 7 nets                  5 buffers in 7 nets
Hold repair                89 buffers for 90 endpoints          89 buffers for 90 endpoints
Router markers by pass     16,741, 2,330, 1,611, 61, 1, 1, 0    16,741, 2,330, 1,611, 61, 1, 1, 0
Router time                1 h 41 min                           3 h 37 min
=========================  ===================================  ===================================

Run 10's databases were not kept, so its final DEF and netlist could not
be compared byte for byte. Its figures were compared instead. The sign-off command judged the
rebuilt hand-off with uoq_eco.toml of commit adb6512 (4 threads), and its
record check found all 22 recorded figures of release 1.0 in
runs/signoff.csv equal, among them setup +29.5 ps, hold +8.7 ps, power
43.35 mW, wire length 409,507 um and 37,456 timed endpoints. Every other
check passed too, but for one of this run's making: the command was called
directly, not through ``make signoff``, so ``make check-bumps`` had not
written the bump file that the rebuilt check reads, and rebuilt failed on
the missing file. After ``make check-bumps``, rebuilt alone (``--only
rebuilt``) passed.

The checksums of this rebuild's files are recorded here for the release
run and later rebuilds:

=======================  ================================================================
File (variant eco)       SHA-256
=======================  ================================================================
6_final.def              0f515dcde4ad647e1c6851716f8208bd692f527e53a41cd4d88baf7ea8568334
6_final.v                ed9195aefbdcef8dc84282884c4f8b8fc0cfd66b7cc55074df0beca857b89660
=======================  ================================================================

2 Release 1.1 ECO on release 1.0's hand-off
===========================================

``make r11`` ran the ECO stage of commit 9d1a47e on that database. The
edit found the same cells as on the routed block in run 11, since the
repair of release 1.0 touched none of the TAP data register's nets:
``bit 28 capture _75930_ _75927_ _75929_, bit 29 capture _75925_``. It
reconnected the six pins given in runs/run-11.rst, section 2, and held
the 49,859 other signal nets (the routed block's 49,765 and the repair's
94). The router routed the five changed nets in 16 s with 0 markers.

===========================  ==========
Step                         Time
===========================  ==========
Edit (flow/eco_r11.py)       26 s
Routing of the five nets     41 s
Merge and read-back          55 s
Final report                 4 min 2 s
GDS                          18 s
Whole stage                  6 min 24 s
===========================  ==========

3 Sign-off and project checks
=============================

Release 1.0's hand-off in the working checkout came from run 11's clone,
not from this commit's own stages, so ``make signoff`` would have begun
the whole flow again. Its steps were run one by one instead, each make
target with ``-o build/flow/stamps/eco.done`` (and ``r11.done`` once that
stage was done), which keeps make from rebuilding release 1.0:
``make check-bumps``; ``signoff run signoff/uoq_r11.toml -D variant=r11
--record``, since this was the configuration's first sign-off; ``make
views`` and ``make check-views``; ``make check-floorplan`` and ``make
sim`` on the 1.1 database with the 1.1 benches; then ``make release``.

The sign-off ended with SIGNOFF PASS uoq_r11: 30 checks passed in 32 min
on 5 threads, antenna, levels and faults were not applicable, and record
wrote 20 figures to runs/signoff.csv (commit bb9022f) rather than
comparing them. Among the passed checks:

- frozen against release 1.0's hand-off, keeping ports, clock tree,
  placement, pins, pin order, outline and base layers, and goals: 0 cells
  added, removed, resized or moved, 5 nets rerouted;
- equivalence and the rtl check against the 1.1 RTL, and the bench (17 of
  17 items), coverage, mutants and gate-level simulation of the 1.1 bench;
- LVS, and DRC with 0 errors in the windows that it samples;
- slack in func, shift and mbist at SS, TT and FF, IR drop, power,
  electrical, clocks and constraints.

Every figure is release 1.0's (runs/signoff.csv, name uoq_eco) but two,
both due to the change:

======================  ===========  ===========  ================================
Figure                  Release 1.0  Release 1.1  Why
======================  ===========  ===========  ================================
synth_cells             44,677       44,655       the 1.1 RTL synthesized alone
                                                  for equivalence; the layout's
                                                  cells are 1.0's
wire_length_um          409,507      409,511      the five nets' new routes
======================  ===========  ===========  ================================

Setup stays +29.5 ps (func, SS), hold +28.1 ps at SS and +8.7 ps at FF in
every mode, shift setup +3.829 ns, mbist setup +62.2 ps, power 43.35 mW,
drop 2.05% (VSS) at 1 x, clock skew 79.1 ps and latency 314 ps.

``make check-floorplan`` passed its 13 checks (chains 699 x 7 and 698).
``make sim`` passed on the 1.1 netlist with the 1.1 benches: sim_scan (8
chains, 128 bits through each), sim_tap (IDCODE 0x25551001 after
``trst_n`` and a TMS reset, BYPASS, Capture-IR), sim_bist (fail flags
0x0000) and sim_start on the RTL and the netlist. ``make eco-r11-bad``
stopped the edit on its own result (``_75930_ is AO21x1_ASAP7_75t_R,
expected OAI22``). ``make picture`` drew a PNG byte for byte the same as
release 1.0's, since the picture shows cells and no signal wires.

``make release`` (``signoff run signoff/uoq_r11.toml -D variant=r11
--release``, on 4 threads at low priority beside run 13) ran at commit
bb9022f, with the recorded figures in runs/signoff.csv, and ended with
SIGNOFF PASS uoq_r11: 31 checks passed, among them lock, rebuilt, goals
and record (22 of 22 items equal to the recorded figures), and antenna,
levels and faults not applicable, in 43 min 33 s. Nothing is open in
signoff/pending.

4 Views against release 1.0's
=============================

``make check-views`` passed 12 of 12 views of release 1.1: the GDS (no
shape over the keep-out), the abstract (1,621 signal pins, each on its
edge and layer), the netlist, both SPEFs, the three SDCs, both timing
models (7 arcs, within 0.3 ps of the block's own timing) and the drop
report at 1.25 x peak load (VDD 1.702%, VSS 2.562%).

``make views HANDOFF=eco`` in run 11's clone wrote release 1.0's views of
the same rebuild, and each file was compared with release 1.1's:

===================  ==============================================================
View                 Release 1.1 against release 1.0
===================  ==============================================================
uoq.lef (abstract)   byte for byte the same: pins, obstructions and outline
SDC of each mode     byte for byte the same, and the source constraints too
uoq_bumps.txt        byte for byte the same
ir_drop.rpt          the same figures; only the path of the sign-off report differs
uoq.v (netlist)      the six reconnected pins of section 2, and nothing else
uoq_slow.lib         only values of the six TAP pins (``tck``, ``trst_n``,
                     ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``), by at
                     most 0.054 ps
uoq_fast.lib         the same six pins, by at most 0.020 ps
SPEF (slow, fast)    the five nets and the coupling to their neighbours
===================  ==============================================================

So the abstract, the pins and the port timing of release 1.0 stand for
release 1.1. The small changes on the TAP pins come from the five new
routes, which load the ``tck`` domain slightly differently.


runs/run-12_signoff.rpt holds the verdict lines of ``make release``, of the
view, floorplan and simulation checks, and of the ECO stage, as the runs
printed them.
