======================================
Jejune-UOQ integration datasheet
======================================

Jejune-UOQ is the instruction queue, micro-op queue and SMT fetch steering
of one core. It is delivered as one flat ASAP7 hard block per core, with a
900 MHz core clock, 14 fakeregfile_64x64 macros, full scan, memory BIST and
an IEEE 1149.1 TAP. Its supply enters only at package bumps over the block.

This datasheet covers release 1.1, whose hand-off is the ECO layout of
its RTL laid out by run 15 and signed off there, and release 1.0 (section
11). The port and register behaviour is specified in the Jejune-UOQ
interface, which is cited here by section. Measured figures are from run
10, release 1.0's release run, unless another run is named. Section 11
gives the figures that run 15 measured for release 1.1.

1 Outline and keep-out
======================

The block is a 2:1 rectangle with its long edges north and south. All
coordinates are in um from the die's lower-left corner. The outline is given
in this table.

==========  ==================  =====================  ===========================
Item        Lower-left          Upper-right            Size
==========  ==================  =====================  ===========================
Die         (0, 0)              (204.6, 102.3)         204.6 x 102.3 um,
                                                       20,930.6 um2
Core        (1.08, 1.08)        (203.472, 101.25)      202.392 x 100.17 um
Keep-out    (143.262, 0)        (204.6, 27.675)        61.338 x 27.675 um,
                                                       8.1% of the die
==========  ==================  =====================  ===========================

The keep-out at the south-east corner belongs to the core's digital PLL. The
block places no cell, routes no wire and puts no grid strap or bump over it.
The die, the core, the keep-out and the bumps of section 7.2 are frozen from
commit ab5e809, and the specification's limits hold the die area between
20,930 and 20,931 um2. A change to any of them is a change of the chip's
floorplan.

In the LEF abstract (uoq.lef) every layer that the block uses, M1 to M9 and
the threshold-voltage implant layers, is obstructed over the outline except
over the keep-out and a gap of one minimum spacing around each pin. The
keep-out is therefore free of obstructions on every layer and open for the
PLL and its routing, while the rest of the outline is closed to chip
routing.

2 Pins
======

Each signal pin lies on a routing track at the die edge. A pin is 0.24 um
deep, centred 0.12 um inside the edge, and as wide as its layer's wire
(0.024 um on M4 and M5, 0.032 um on M6 and M7). Where a row gives two layers,
consecutive pins of the edge alternate between them in the order of the
table. Positions are pin centres along the edge.

The tables of this section are printed by scripts/pin_table.tcl from the
ECO layout of run 10::

    UOQ_DATABASE=build/flow/results/asap7/uoq/eco/6_final.odb \
      openroad -no_init -no_splash -exit scripts/pin_table.tcl

The block has 1621 signal pins. The supply pins are the M9 straps of
section 7.1.

2.1 North edge
--------------

Fetch enters on the north edge, its bytes, marks and tags each above the
byte-queue pair that stores them. ``fetch_bytes[63:0]`` lie over byte-queue pair 0 (18.636 to 53.724 um)
and ``fetch_bytes[127:64]`` over pair 1 (54.300 to 89.340 um). ``clk`` and
``rst_n`` sit at the middle of the edge on M7, among the ``fetch_end`` pins
on M5. The north edge holds these pins, west to east.

==============  ======  =======  ========  ========  =====
Port            Dir     Layers   From um   To um     Pins
==============  ======  =======  ========  ========  =====
fetch_bytes     input   M5       18.636    89.340    128
fetch_start     input   M5       89.916    98.268    16
fetch_end       input   M5       98.844    107.196   16
clk             input   M7       102.032   102.032   1
rst_n           input   M7       102.544   102.544   1
fetch_taken     input   M5       107.724   116.076   16
fetch_tag       input   M5       116.652   125.004   16
fetch_valid     input   M5       125.868   125.868   1
fetch_thread    input   M5       127.068   127.068   1
fetch_epoch     input   M5       128.268   129.468   2
fetch_stall     input   M5       130.668   131.868   2
fetch_ready     output  M5       133.068   134.268   2
fetch_pick      output  M5       135.468   135.468   1
fetch_reset     output  M5       136.668   136.668   1
==============  ======  =======  ========  ========  =====

2.2 East edge
-------------

The decoders abut the east edge. Micro-ops return on its middle, just north
of the keep-out, and decoder windows leave above them. The east edge holds
these pins, south to north.

==============  ======  =======  ========  ========  =====
Port            Dir     Layers   From um   To um     Pins
==============  ======  =======  ========  ========  =====
uop_valid       input   M4, M6   28.716    28.944    4
uop_thread      input   M4       29.052    29.052    1
uop_epoch       input   M4, M6   29.136    29.196    2
uop_data        input   M4, M6   29.264    50.364    256
dec_valid       output  M4, M6   50.460    50.704    4
dec_thread      output  M4       50.796    50.796    1
dec_epoch       output  M4, M6   50.896    50.940    2
dec_window      output  M4, M6   51.024    93.276    512
dec_len         output  M4, M6   93.328    94.572    16
dec_taken       output  M4, M6   94.672    94.908    4
dec_tag         output  M4, M6   94.992    100.188   64
==============  ======  =======  ========  ========  =====

2.3 South edge
--------------

Rename slots leave on the south edge, west of the keep-out, slot 0 at the
west end. Each slot's ``ren_valid`` bit is followed by its 72 bits of
``ren_slot``, so the slots repeat at a pitch of about 23 um from
``ren_valid[0]`` at 2.220 um to ``ren_valid[5]`` at 117.468 um. The south
edge holds these pins, west to east.

==============  ======  =======  ========  ========  =====
Port            Dir     Layers   From um   To um     Pins
==============  ======  =======  ========  ========  =====
ren_valid       output  M5       2.220     117.468   6
ren_slot        output  M5       2.556     140.220   432
ren_credit      input   M5       140.508   141.180   3
ren_reset       output  M5       141.468   141.468   1
redir_valid     input   M5       141.804   141.804   1
redir_thread    input   M5       142.092   142.092   1
==============  ======  =======  ========  ========  =====

2.4 West edge
-------------

APB and TAP enter near the middle of the west edge on M4. Each scan chain's
``scan_in`` and ``scan_out`` pair lies on M6 at the middle of the chain's
band, one pair every 12.5 um (8.1). The west edge holds these pins, south
to north.

==============  ======  =======  ========  ========  =====
Port            Dir     Layers   From um   To um     Pins
==============  ======  =======  ========  ========  =====
scan_in         input   M6       7.120     94.736    8
scan_out        output  M6       7.568     95.248    8
scan_mode       input   M4       38.652    38.652    1
scan_en         input   M4       39.660    39.660    1
tck             input   M4       43.500    43.500    1
trst_n          input   M4       44.172    44.172    1
tap_tdi         input   M4       44.796    44.796    1
tap_tdo         output  M4       45.468    45.468    1
tap_tdo_en      output  M4       46.140    46.140    1
tap_tms         input   M4       46.812    46.812    1
pclk            input   M4       49.260    49.260    1
presetn         input   M4       49.548    49.548    1
apb_paddr       input   M4       49.836    52.716    12
apb_penable     input   M4       53.004    53.004    1
apb_prdata      output  M4       53.244    61.452    32
apb_pready      output  M4       61.740    61.740    1
apb_psel        input   M4       62.028    62.028    1
apb_pslverr     output  M4       62.268    62.268    1
apb_pwdata      input   M4       62.556    70.764    32
apb_pwrite      input   M4       71.004    71.004    1
==============  ======  =======  ========  ========  =====

3 Clocks
========

3.1 Clocks by mode
------------------

The block has three clocks and no generated clock. Sign-off times three
modes, and the clocks and their relation in each mode are given in this
table.

=====  ====================  =============================  ====================
Clock  func                  shift                          mbist
=====  ====================  =============================  ====================
clk    1111 ps (900 MHz)     10 ns, one source with pclk    1111 ps (900 MHz)
pclk   10 ns, asynchronous   10 ns, same edge as clk        10 ns, asynchronous
tck    40 ns, asynchronous   40 ns, asynchronous            40 ns, asynchronous
=====  ====================  =============================  ====================

All clocks have a setup uncertainty of 35 ps and a hold uncertainty of
8 ps. Where two clocks are asynchronous, each crossing is a two-flop
synchronizer or data held behind a toggle handshake, and each direction is
bounded to one core period with no hold check.

3.2 Shift clocking
------------------

In scan shift the tester must drive ``clk`` and ``pclk`` from one 100 MHz
source on the same edge. Two chains pass from ``clk`` flops to ``pclk``
flops and back through lockup latches (8.2), and the shift mode times each
of these steps for setup and hold like any other path. The shift mode
takes the two edges as reaching the ``clk`` and ``pclk`` pins together. Each
step has about half the 10 ns period in hand, at least 4.59 ns for setup and
4.77 ns for hold at either corner in run 09 (runs/run-09.rst), so the chip
need not balance the two pins closely in shift, but the skew between them
must stay well inside that margin. ``tck`` stays
asynchronous in every mode, and the TAP is not on the chains.

3.3 Clock tree
--------------

``clk`` enters at the middle of the north edge. Its tree reaches all core
registers and both clock pins of each macro. The clock tree of run 10 has
these figures.

==========================  ==========
Figure                      Run 10
==========================  ==========
Latency, clk pin to sinks   314 ps
Skew                        79.1 ps
==========================  ==========

The port budgets of section 4 count from the mean clock arrival at the
block's registers, not from the ``clk`` pin. The chip's clock tree must
balance that arrival with the register clock of the neighbours, and most
closely with the decoders at the east edge, because the 390 ps budgets each
way there leave no room for skew between the decoders and this block.

4 Port timing
=============

4.1 Budgets
-----------

Inputs on the north, east and south edges drive only flip-flops, through
buffers, and outputs there come straight from flip-flops. The budgets are
input and output delays against the mean clock arrival at the block's
registers (interface, 1.6) and are the same in all modes except for the
scan ports. They are given in this table.

=====================================  =====  =====  ============  ============
Ports                                  Edge   Clock  Input delay   Output delay
=====================================  =====  =====  ============  ============
fetch_* inputs                         N      clk    500 ps
fetch_ready, fetch_pick, fetch_reset   N      clk                  500 ps
dec_*                                  E      clk                  390 ps
uop_*                                  E      clk    390 ps
ren_valid, ren_slot, ren_reset         S      clk                  560 ps
ren_credit, redir_valid, redir_thread  S      clk    610 ps
apb_*                                  W      pclk   4 ns          4 ns
tap_*                                  W      tck    16 ns         16 ns
scan_in, scan_en, scan_out             W      clk    40% of clk    40% of clk
=====================================  =====  =====  ============  ============

All minimum delays are 0 ps, so the block's outputs change no earlier than
the clock edge and the block expects the same of its neighbours.
``tap_tdo`` changes on the falling edge of ``tck`` and is budgeted on the
rising edge, at which the next device samples it.

The scan budget is 40% of the core period, 444 ps in func and mbist and
4 ns in shift. Each mode holds ``scan_en`` and ``scan_mode`` constant,
so sign-off times no transition of either. The flow's constraints give
``scan_en`` 40% of the 1111 ps period, and ``scan_mode`` is static.

4.2 Drivers and loads
---------------------

Each input is driven by a BUFx2_ASAP7_75t_L and each output is loaded
with 5 fF. The chip must keep its drivers and loads within these
assumptions or time the ports again with its actual ones.

5 Neighbours
============

The block relies on its neighbours for the rules in this table. Each rule
is stated in full in the interface (2.1 to 2.5 and 5.1).

==============  ===============================================================
Neighbour       Obligation
==============  ===============================================================
Fetch           Advances its epoch of a thread at the edge that ends the cycle
                of the thread's redirect, and discards its held beats of that
                thread except one already on the port, which it keeps there
                until it is accepted. Clears its epochs and pending beats
                while ``fetch_reset`` is high. Keeps the marks well formed
                (an end mark within 15 bytes of each start).
Decoders        Return exactly one micro-op per window, in order, at most four
                per cycle from one thread, within 16 cycles of the window.
Rename          Returns one credit per slot received, stale slots included,
                at most six per cycle. Drops slots of a stale epoch. Empties
                its buffer and owes no credits while ``ren_reset`` is high.
Branch unit     Sends no redirect while ``ren_reset`` is high.
==============  ===============================================================

6 Resets
========

Each clock domain has one active-low reset, and each can be asserted
alone and in mid-traffic. A reset asserts asynchronously. ``rst_n`` and
``presetn`` are released through reset synchronizers, and ``trst_n`` acts
directly on the TAP. What each reset does alone is given in
this table.

=======  ============  ================================  ================================
Reset    Minimum low   Block                             Neighbours
=======  ============  ================================  ================================
rst_n    4 clk cycles  Empties both threads' queues,     Fetch clears its epochs and
                       sets the epochs to 0 and the      pending beats while
                       credits to 24 and resets the      ``fetch_reset`` is high. Rename
                       registers. ``fetch_ready``,       empties its buffer and the
                       ``dec_valid`` and ``ren_valid``   branch unit sends no redirect
                       are low, and micro-ops,           while ``ren_reset`` is high.
                       redirects and credits are         Traffic may start in the first
                       ignored. An APB access ends with  cycle after both fall.
                       ``apb_pslverr``. A running BIST
                       stops.
presetn  4 pclk        Resets the APB front end.         The APB master treats an access
         cycles        ``apb_pready`` is low from the    in flight as lost. Its write
                       first ``pclk`` edge, and an       may or may not have taken
                       access in flight is abandoned.    effect, and is never performed
                                                         twice.
trst_n   any           Puts the TAP in Test-Logic-Reset  A TMS sequence may start at the
                       with IDCODE selected and clears   first rising edge of ``tck``
                       the MBIST register. A running     after ``trst_n`` rises.
                       BIST stops and the macros return
                       to the functional paths.
=======  ============  ================================  ================================

``fetch_reset`` and ``ren_reset`` are registered and equal. They rise at the
first ``clk`` edge at which ``rst_n`` is low and fall 18 or 19 edges after
``rst_n`` rises, two edges of synchronizer and the 16-cycle decoder round
trip. An APB access that starts within four ``pclk`` cycles after ``rst_n``
rises may end with an error or complete (interface, 5.4). The first access
after ``presetn`` rises completes normally.

7 Supply, bumps and drop
========================

7.1 Supply and grid
-------------------

The block has one supply, VDD at 0.7 V nominal (0.63 V at the slow corner
and 0.77 V at the fast one), and its ground VSS. Signals route on M1 to M7,
and M8 and M9 carry only power. The grid is given in this table.

=====  =========  ==========  =============================================
Layer  Width      Pitch       Use
=====  =========  ==========  =============================================
M1     0.018 um   row         Rails
M2     0.018 um   row         Rails
M5     0.12 um    5.4 um      Straps, joined to the macros' M4 supply pins
M6     0.544 um   5.4 um      Straps
M7     0.544 um   5.4 um      Straps
M8     2.0 um     6.25 um     Straps, VDD and VSS alternating 1.125 um apart
M9     2.0 um     6.25 um     Straps as on M8, the block's supply pins
=====  =========  ==========  =============================================

Each net has 32 vertical M9 straps. Of these, 22 run the core's height
(1.071 to 101.259 um), and the 10 east of x = 141 um stop at 28.675 um,
1 um north of the keep-out. No part of the grid crosses the keep-out.

7.2 Bumps
---------

The block draws no current from the chip grid around it. The bumps form a 50 um VDD/VSS checkerboard
that starts with VDD at (25, 25) um, each with a 16 um square pad. The VSS
bump at (175, 25) um would lie over the keep-out and is left out, which
leaves the seven bumps in this table. The bump view is views/uoq_bumps.txt.

=====  ======  ======
Net    x um    y um
=====  ======  ======
VDD    25      25
VSS    75      25
VDD    125     25
VSS    25      75
VDD    75      75
VSS    125     75
VDD    175     75
=====  ======  ======

Each pad lies over two whole M9 straps of its net.

7.3 Peak power
--------------

Peak load is both threads streaming, with every macro read and written in
each cycle, and its activity is taken from the testbench's sustained run
(test=workload). The block's power at that load is 43.4 mW in the sign-off
of run 10, of which the 14 macros count 21 mW at 1.5 mW each. At 1.25 times
peak load it is 54.2 mW, about 77 mA at 0.7 V.

7.4 Static drop
---------------

The specification limits the static drop to 3% per rail at 1.25 times the
peak-load power. The drop is linear in the load, so the figures at 1.25 x
are sign-off's figures at peak load scaled by 1.25. The drop of run 10 is
given in this table.

=====  ==============  ==============  =====  ==================================
Rail   1 x             1.25 x          Limit  Worst point
=====  ==============  ==============  =====  ==================================
VDD    1.36%, 9.5 mV   1.70%, 11.9 mV  3%     (114.3, 99.1) um, a macro clock
                                              buffer by the north edge
VSS    2.05%, 14.3 mV  2.56%, 17.9 mV  3%     (202.9, 79.4) um, on the east
                                              edge north of the keep-out
=====  ==============  ==============  =====  ==================================

The figures start at the bump pads. Sign-off holds each rail at its nominal
value at five points along each M9 strap of the net that lies wholly under
one of its pads, so the drop in the package and in the bumps themselves is
not included. It adds to the block's drop, and the chip's drop budget must
hold both.

8 Test access
=============

8.1 Scan
--------

Eight chains, stitched in placement order, hold 5591 SDFHx1 scan
flip-flops. Each chain runs east along the lower half of its band of the
die and back west along the upper half, so it starts and ends at the west
edge. The SDFHx1 has only a QN output, so a chain inverts once per flop,
and a chain of odd length delivers its input inverted. Every flip-flop of
the block is on a chain except the TAP registers and the reset
synchronizers, 77 in all. The chains are given in this table, from the
chain trace of ``make sim`` on the netlist of run 10.

=====  =======  ========  =====  =============  ========
Chain  scan_in  scan_out  Flops  Lockup         scan_out
       y um     y um             latches        inverted
=====  =======  ========  =====  =============  ========
0      7.120    7.568     699    0              yes
1      19.600   20.112    699    0              yes
2      32.144   32.656    699    0              yes
3      44.624   45.136    699    0              yes
4      57.168   57.680    699    2              yes
5      69.712   70.224    699    2              yes
6      82.192   82.704    699    0              yes
7      94.736   95.248    698    0              no
=====  =======  ========  =====  =============  ========

The tester shifts with ``scan_mode`` and ``scan_en`` high and ``clk`` and
``pclk`` at 100 MHz from one source (3.2), for 699 cycles to load every
chain. ``scan_en`` is also the test enable of the clock gates, so the
gates stay open while it is high. ``scan_mode`` holds the synchronized
resets inactive.

8.2 Lockup latches
------------------

A DLLx1 lockup latch sits wherever a chain passes from one clock to the
other. It is clocked by the launching flop's clock and is transparent while
that clock is low, so it keeps the previous bit through the high phase,
which gives the next flop half a cycle of hold margin, and adds no shift
cycle. Chains 4 and 5 take the APB flops at the west edge in one run, so
each has one latch from ``clk`` to ``pclk`` and one back. The four latches
are given in this table.

=================  =====  ============  ============  ==================
Instance           Chain  Step          Clocked by    Location um
=================  =====  ============  ============  ==================
scan_lockup_4_0    4      clk to pclk   clk           (11.178, 49.950)
scan_lockup_4_1    4      pclk to clk   pclk          (3.024, 60.480)
scan_lockup_5_0    5      clk to pclk   clk           (18.090, 67.230)
scan_lockup_5_1    5      pclk to clk   pclk          (17.172, 65.880)
=================  =====  ============  ============  ==================

8.3 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0001, and the block has no boundary-scan register. The instructions
are given in this table (interface, 4.1).

===========  ======  ======  ===================================================
Instruction  Code    Length  Data register
===========  ======  ======  ===================================================
IDCODE       0001    32      0x25551001 in release 1.1 (version 2) and
                             0x15551001 in release 1.0 (version 1), part
                             0x5551, selected by Test-Logic-Reset
MBIST        1000    17      BIST select, start and status
BYPASS       1111    1       Bypass, also selected by every code not listed
===========  ======  ======  ===================================================

8.4 Memory BIST
---------------

The memory BIST runs March C- on all 14 macros in parallel at the core
clock, which the mbist mode times at 900 MHz. It is started and read
through the TAP. The MBIST register shifts least significant bit first,
with select in bit 0, start and busy in bit 1, done in bit 2 and one fail
flag per macro in bits 16 to 3 (interface, 4.2). A run goes as follows:

1. Load the MBIST instruction (1000).
2. Shift in select and start set (bits 0 and 1). Update-DR starts the run.
   The select leaves the TAP at the falling ``tck`` edge in Update-DR and the
   start at the rising edge that leaves it, so ``tck`` may stop after that
   edge (interface, 4.2).
3. Shift in select set and start clear, and repeat until done captures 1.
   A run takes 642 core cycles.
4. Read the fail flags from bit 3 up, in the order u_byteq0 banks 0 to 2,
   u_byteq1 banks 0 to 2, u_uopq0 banks 0 to 3 and u_uopq1 banks 0 to 3. A
   flag set to 1 marks a macro with a read that differed.
5. Shift in select clear to return the macros to the functional paths.

While select is set, ``fetch_ready``, ``dec_valid`` and ``ren_valid`` stay
low. When a select that the core has taken clears, both threads are flushed
and the queues' contents are lost. ``rst_n`` or ``trst_n`` stops a run and
clears done, after which the fail flags capture 0.

9 Views
=======

``make views`` writes the hand-off views of the ECO layout into
build/views, and ``make check-views`` reads each of them back with the tool
named in the table. The bump view is committed and is written by
``make bumps``. The views are given in this table.

==============  ===========================  ===========  =====================
View            File                         Target       Read back by
==============  ===========================  ===========  =====================
Layout          uoq.gds                      make views   KLayout
Abstract        uoq.lef                      make views   OpenROAD
Timing models   uoq_slow.lib, uoq_fast.lib   make views   OpenSTA
Netlist         uoq.v                        make views   OpenSTA
Parasitics      uoq_slow.spef,               make views   OpenSTA
                uoq_fast.spef
Constraints     uoq_func.sdc,                make views   OpenSTA
                uoq_shift.sdc,
                uoq_mbist.sdc
Bumps           views/uoq_bumps.txt          make bumps   make check-views
IR drop         ir_drop.rpt                  make views   make check-views
==============  ===========================  ===========  =====================

The GDS holds the 14 macros as empty cells, because the kit has no layout
for them. The netlist is the scan- and BIST-inserted final netlist. The
timing models are written in the functional mode, one session per corner,
and carry no input drivers, so that the chip times its own. The kit has one
set of extraction rules, so the two SPEF files are the same. The constraints
of each mode are written after the clock tree, with propagated clocks, and
the source constraints, which hold the written reason for each exception,
are copied beside them into constraints/. The IR report gives the static
drop at 1.25 times peak-load power.

The timing models assume an ideal edge and no driver at the ports, so the
chip times its own drivers. Each port's buffer stands beside its pin, so
the wire from the block's logic to its edge is timed inside the models'
arcs, and the load that the chip puts on an output meets a port net of a
few um. At SS the constraints' BUFx2 drivers move an
arc 11 to 16 ps from the model's value. ``write_timing_model`` writes VDD
and VSS as plain pins, not as supply pins.

The kit's clock gates (ICGx1) give their CLK to GCLK arc the condition
``when : "(ENA) + (!ENA * SE)"``. Under the shift constraints, which hold
``scan_en`` high, OpenSTA then passes no clock through the block's 50 clock
gates, and the registers behind them go untimed. To time the shift and BIST
constraints in OpenSTA, read the kit's asap7sc7p5t_SEQ_*_nldm_220123
libraries through a copy with that one condition removed from each clock
gate, as flow/seq_lib.tcl writes it and ``make check-views`` reads it. In
the BIST mode the clock gates of the four decoder-window lanes and the six
rename slots are held off by the BIST select, so the 1,028 ``dec_window``,
``dec_len``, ``dec_tag``, ``dec_taken`` and ``ren_slot`` outputs are static
and have no launching clock there. The read-back results of release 1.0 are
recorded in runs/run-10.rst.

10 Estimates
============

Three inputs to the figures above are estimates, and the figures that rest
on them are estimates too.

=====================  =========================================  ==========================
Input                  Estimate                                   Figures that rest on it
=====================  =========================================  ==========================
Macro timing           The macros have a typical view only, so    Timing through the macros
                       their arcs are derated by 10% at every     at the slow and fast
                       corner (0.90 early, 1.10 late)             corners, and the Liberty
                                                                  models
Macro power            1.5 mW per macro at peak load, because     Peak power, static drop
                       the macros have no power model             and the IR report
Package drop           Not modelled. The block's drop starts at   The chip's share of the
                       the bump pads                              drop budget
=====================  =========================================  ==========================

11 Revisions
============

The two releases are given in this table.

=======  ==========  =========================================================
Release  IDCODE      Hand-off layout
=======  ==========  =========================================================
1.0      0x15551001  Timing ECO on the routed block, signed off by run 10
1.1      0x25551001  Timing ECO on the routed block of the 1.1 RTL, signed
                     off by run 15
=======  ==========  =========================================================

Release 1.1 behaves as the interface gives it, which differs from release
1.0 in the TAP's update edges (4.1), the MBIST start and status (4.2), the
alternate priority (2.3), the beat left on the fetch port at a redirect
(2.5) and the cycle from which a window counts as outstanding (2.2). Its
layout was made anew by the flow, with the same floorplan, so every view
is replaced. The outline, keep-out and bumps of sections 1 and 7 are
unchanged, and the pin tables of section 2, printed from run 15's hand-off
by scripts/pin_table.tcl, are the same line for line. The figures that
differ are given in this table.

============================  ===================  ===================
Figure                        1.0 (run 10)         1.1 (run 15)
============================  ===================  ===================
Setup at SS, func             +29.5 ps             +26.4 ps
Hold at FF, func              +8.7 ps              +9.0 ps
Power, workload at TT         43.35 mW             43.54 mW
Drop at 1 x, VDD / VSS        1.36% / 2.05%        1.60% / 2.06%
Drop at 1.25 x, VDD / VSS     1.70% / 2.56%        2.01% / 2.58%
Cells without taps and fill   47,859               48,265
Scan chain lengths            698 and 699          701 and 702
============================  ===================  ===================
