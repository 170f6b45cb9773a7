================================================================
Run 11: release 1.0 rebuilt to its routed block, and the 1.1 ECO
================================================================

Run 11 rebuilt release 1.0 in a fresh clone of commit adb6512, with build/ a
link to a new, empty folder, by ``make signoff`` with its defaults
(NUM_CORES=8). It was stopped by hand when the routed block was complete
and the release 1.0 ECO stage had just begun, because on this machine that
stage would have ended only about three hours later, too late for this
session. Release 1.1's ECO stage then ran on the rebuilt routed block in
place of release 1.0's hand-off, and was judged by the sign-off command.

1 Release 1.0 rebuild
=====================

Every stage up to the routed block repeated run 10 and runs 06 and 07. The
detailed router's marker counts were the same after each pass. The table
gives the stage times of this run against run 10. This machine took about
twice as long, so a whole ``make signoff`` of release 1.1 would take about
8 h 30 min here.

=================  ==========  =========  ================================
Stage              Run 10      Run 11     Result in run 11
=================  ==========  =========  ================================
Synthesis          2 min       4 min
Placement          8 min       15 min
Clock tree         12 min      23 min
Global route       18 min      37 min     no overflow
Detailed route     116 min     256 min    16,779, 2,207, 1,726, 105, 33,
                                          13, 13, 0 markers
Final report, GDS  119 min     261 min    setup +34.0 ps SS, hold +5.9 ps
                                          FF, as the ECO stage reads them
Release 1.0 ECO    227 min     stopped
=================  ==========  =========  ================================

The routed block of run 10 was not kept, so its files could not be
compared byte for byte. The checksums of this run's files are recorded
here for later rebuilds:

=======================  ================================================================
File (variant base)      SHA-256
=======================  ================================================================
1_2_yosys.v              2d82ff85ea819375d55a76112a252ab80a345cdc58ebd8ea97a770270ee82052
6_final.def              b91208ef26280d7760082442f1cf892b9cf8a0abe2969b974499b45c17a64181
6_final.v                86a125f99f127143f1328446eb9452533a8ca4b150812f0446fbf918ca339ebf
=======================  ================================================================

2 Release 1.1 ECO on the routed block
=====================================

flow/eco_r11.py found the data register's flops ``u_tap.dr_q[28]`` to
``[30]`` by name and their capture cells through their D pins, and
checked each cell's function by its master and connections before the
edit. The netlist of the register is given in this table (QN carries each
bit's complement).

===========  =======  ===============================================
Cell         Master   Function in release 1.0
===========  =======  ===============================================
_75925_      OAI22    D of bit 29: holds q29, shifts q30, captures 0
_75930_      AO21     D of bit 28, with the two cells below: holds
                      q28, shifts q29, captures 1
_75927_      AOI21    shift and capture term of bit 28, from ~q29
_75929_      NOR2     hold term of bit 28, from ~q28
===========  =======  ===============================================

Version 2 needs bit 29 to capture 1 and bit 28 to capture 0, so the
capture-1 cone moves up one bit and the capture-0 cell moves down. No cell
is added: six pins are reconnected.

==================  ===============  ===============
Pin                 Release 1.0      Release 1.1
==================  ===============  ===============
_75927_/A1          ~q29 (_00385_)   ~q30 (_00386_)
_75929_/A           ~q28 (_00384_)   ~q29 (_00385_)
_75925_/A1          ~q29 (_00385_)   ~q28 (_00384_)
_75925_/B2          ~q30 (_00386_)   ~q29 (_00385_)
dr_q[28]/D          _05926_          _05925_
dr_q[29]/D          _05925_          _05926_
==================  ===============  ===============

The five nets on those pins lost their wires. The other 49,765 signal nets
were written as special nets, with their wires as special wiring, into a
DEF for a scratch session (flow/eco_route.tcl), where the router routes
only the five and cannot move the held wires. The router finished in 17 s
with 0 markers. flow/eco_merge.py copied the five routes into the edited
database and wrote its DEF back to compare them with the router's.

The stage took 7 min 51 s on 7 threads beside a sign-off run and a
rebuild: 26 s for the edit, 43 s for routing, 58 s for the merge, and the
rest for the final report and the GDS. Its first run took 4 min 54 s,
but its merge took each patch of the five routes as an empty box at the
origin. The wire's shape getter returns nothing for a patch, and Python
cannot call the decoder's rectangle getter. Sign-off's LVS item gds/wires
failed on it (5 shapes of the database missing from the GDS, all at
0, 0). The merge now takes each net's patches from the router's DEF in
order, and it stops unless the copied routes write the same DEF text as
the router's.

The ECO of commit ff97f9e was judged by the sign-off command against the
routed block, with the uoq_r11.toml settings but the routed block as
[frozen] start (a trial configuration kept in build/, not committed).

The sign-off of that trial configuration passed 30 checks in 32 min on 8
threads: every check of a full run but record, which failed only because
runs/signoff.csv has no row for the trial's name. Antenna, levels and
faults were not applicable. The main figures are given in this table
against the routed block's recorded ones (runs/signoff.csv, name uoq).

========================  ===============  ================
Figure                    Routed block     1.1 ECO on it
========================  ===============  ================
cells_added               --               0
cells_removed             --               0
cells_resized             --               0
cells_moved               --               0
nets_rerouted             --               5
setup_slack_ns            0.034027         0.034027
hold_slack_ns             0.005913         0.005913
drc_violations            0                0
power_mw                  43.3427          43.3427
wire_length_um            409603           409607
========================  ===============  ================

The frozen check kept ports, clock tree, placement, pins, pin order,
outline and base layers. Equivalence with the resynthesized 1.1 RTL and
the rtl check against the 1.1 RTL passed, as did LVS and DRC on the new
GDS. On the same netlist ``make sim`` with the 1.1 benches passed
sim_scan, sim_tap (IDCODE 0x25551001 after ``trst_n`` and a TMS reset),
sim_bist and sim_start, and ``make check-floorplan`` passed its 13 checks.
``make eco-r11-bad`` ran the edit on the ECO's own result, and the edit
stopped as it must: ``_75930_ is AO21x1_ASAP7_75t_R, expected OAI22``.

``make views`` wrote the hand-off views of the routed block and of the
1.1 ECO on it, each in its own folder. The abstract (uoq.lef) and the
constraints of the three modes are byte for byte the same. The timing
models differ only in arcs of the TAP pins (``tck``, ``trst_n``,
``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``), by at most 0.036 ps
at SS and 0.014 ps at FF, because the five rerouted nets load the ``tck``
domain slightly differently. ``make check-views`` was not run on them.

3 Trial: release 1.0's ECO with only its changed nets routed
============================================================

``make eco-trial`` runs release 1.0's eco.tcl unchanged up to its detailed
routing on the rebuilt routed block. It made the same repair as run 10 (94
cells added or resized, 187 nets changed). The routed block's wires then go
back on every net whose pins did not change, and only the others are routed
around them, in the same way as the 1.1 ECO.

===================  =============================  ============================
Try                  Nets routed, 49,675 to 49,677  Router
                     held
===================  =============================  ============================
1                    213, among them 26 unread      64 passes in 46 min, 386 to
                     inputs with no wire            2 markers: two M2 shorts,
                                                    each between a new net and a
                                                    held neighbour (_01636_,
                                                    _02139_)
2                    the same and those two         6 passes (405, 41, 20, 6, 6,
                     neighbours                     0 markers)
===================  =============================  ============================

The second try's merge stopped on the unread inputs, which have no wire to
copy. The trial now leaves an unchanged net without a wire as it is. The
merge and the final report were finished by hand on the second try's
routes (189 nets), and the sign-off command judged the result with
uoq_eco.toml (frozen, slack, LVS and DRC only). The table compares it with
release 1.0's full reroute (run 10).

==========================  ==================  ====================
Figure                      Full reroute        Changed nets only
                            (release 1.0)       (trial, try 2)
==========================  ==================  ====================
Router                      1 h 41 min, 7       6 passes on 7
                            passes (run 10)     threads
Setup, func, SS             +29.5 ps            +34.3 ps
Hold, every mode, FF        +8.7 ps             +10.0 ps
Hold, every mode, SS        +28.1 ps            +27.2 ps
frozen                      pass                pass
LVS                         pass                pass
DRC                         pass                fail, 20 errors
==========================  ==================  ====================

Routed around the old wires, the repair keeps the routed block's setup
slack, and hold at FF reaches the flow's 10 ps aim, which the full reroute
missed by 1.3 ps. But the trial failed DRC with 20 errors that stock
blocks do not have: 16 of M3.S.6 and 2 of M2.S.6 (corner-to-corner
spacing, 20 nm) and 2 of M4.S.2 (40 nm). The held wires in the router's
scratch copy lacked the router's patches, because the wire path iterator
leaves them out, so the new routes were placed against wires that the
router did not see in full. The held wiring now takes each held net's
patches from the source layout's DEF. With that change (commit 2512ed2)
the 1.1 ECO on the routed block was run again: it routed its five nets
with 0 markers in 7 min 44 s, and the sign-off command, run on it with
only frozen, LVS, DRC and goals, passed frozen (0 cells added, removed,
resized or moved, 5 nets rerouted), LVS and DRC (0 errors). goals failed
only because the left-out checks measure the figures that its goals
bound. The trial was not run again with the change, so whether the
changed-nets routing passes DRC on release 1.0's repair is open.

4 Release 1.1 run
=================

The release run of release 1.1 (``make signoff`` in a fresh clone of one
commit with an empty build folder) began at commit ff97f9e. At about
8 h 30 min on this machine it cannot end within one session, and it was
in detailed routing when the session ended. That commit's ECO stage holds
the old wires without their patches (section 3), so the release run must
start again from a later commit.
