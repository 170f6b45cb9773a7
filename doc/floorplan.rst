=========================
Jejune-UOQ floorplan
=========================

The floorplan follows the data flow from north to south: fetch enters on the
north edge and is written into the byte-queue macros in the north band, the
aligner sends windows out on the upper east edge, micro-ops return on the
middle of the east edge into the micro-op banks of the middle band, and the
merge network drives the rename slots on the south edge. The numbers below
are set in flow/floorplan.mk and flow/geometry.tcl, and
``make check-floorplan`` holds the placed block to them.

1 Die and core
==============

The RTL is frozen at commit ab5e809, and with it the outline. The die, the
core, the keep-out rectangle and the seven bumps of section 4 are fixed from
that commit on, and the specification's limits hold the die area between
20,930 and 20,931 um2 (204.6 x 102.3 um is 20,930.6 um2). A change to any of
them is a change of the chip's floorplan, not of this block alone.

The die is a 2:1 rectangle, sized from the synthesis at HEAD_DEPTH 16 for a
starting utilization of 48%. Utilization is the synthesized standard-cell
area plus the macro area over the core area less the keep-out.

==================================  ==============================
Quantity                            Value
==================================  ==============================
Synthesized standard cells          5,688 um2
Macros, 14 x 8.36 x 28.0 um         3,277 um2
Free core needed at 48%             18,677 um2
Die                                 204.6 x 102.3 um
Core                                (1.08, 1.08) to (203.472, 101.25)
Keep-out                            (143.262, 0) to (204.6, 27.675)
Keep-out share of the outline       8.1% (30.0% x 27.1%)
Free core                           18,672 um2
Starting utilization                48.0%
==================================  ==============================

The keep-out holds the core's digital PLL. It carries a hard placement
blockage and routing blockages on M1 to M9, and no grid and no bump lies
over it. Its north edge lies in mid-row, because a rail on its boundary
would reach into the blockage and lose its vias.

2 Macros
========

The macros have all their signal pins on the left edge, on M4. They are
placed by flow/macros.tcl from a query on their instance names, at R0 or MY
only, so that the M4 pins stay horizontal. Each facing pair holds bank *k* of
thread 0 (MY, pins on its right edge) and bank *k* of thread 1 (R0) across
one channel, which carries the write data of that slice and the thread read
multiplexer.

=============================  ===========================================
Band                           Contents
=============================  ===========================================
North, y = 73.248 um           Byte-queue pairs 0 to 2 (u_byteq0/1.u_bankk)
Middle, y = 34.416 um          Micro-op bank pairs 0 to 3 (u_uopq0/1.u_bankb)
West, x < 18.36 um             APB, TAP, BIST controller, reset
                               synchronizers
North-east                     Aligner and decoder window registers
East, middle                   Micro-op input registers and the lane-to-bank
                               rotation
South, west of the keep-out    Head buffers, merge network, slot registers
=============================  ===========================================

The channel of a pair is 18.9 um wide. With 2 um halos it leaves 14.9 um of
rows, which get taps and hold the hold buffers of both macros' inputs: each
macro has 78 inputs that need about five buffers each for the 50 ps macro
hold, about 80 um2 in a channel of 417 um2. Pairs stand back to back at a
pitch of 35.64 um from x = 18.36 um, and the bands are 10.8 um apart.

3 Pins
======

Pins are placed by flow/pins.tcl by port-name prefix, on routing tracks of
the edge's layers. This table gives the edges.

=============  ================================================================
Edge           Ports
=============  ================================================================
North          ``fetch_*``; ``clk`` and ``rst_n`` at the centre
East, upper    ``dec_*`` (603 pins)
East, middle   ``uop_*`` (263 pins), above the keep-out
South          ``ren_*`` and ``redir_*``, west of the keep-out
West           ``apb_*``, ``pclk``, ``presetn``, ``tap_*``, ``tck``,
               ``trst_n``, ``scan_*``
=============  ================================================================

The flow puts one buffer on each port net. After global placement,
flow/port_buffers.tcl moves each of these 1,568 buffers to its pin, and
detailed placement legalises it there. The wire between the logic and the
edge then lies between the logic and the buffer, inside the arcs of the
block's timing models. In run 15's hand-off no output's port net reaches
further than 3.7 um from its pin (scripts/port_nets.tcl).

4 Power grid and bumps
======================

Signals route on M1 to M7 and the grid of flow/pdn.tcl uses the layers in
this table. M6 and M7 straps are 0.544 um wide, the widest in those layers'
width table, and M8 and M9 straps 2 um, the widest the deck allows on them.

=====  =========  ==========  =============================================
Layer  Width      Pitch       Use
=====  =========  ==========  =============================================
M1     0.018 um   row         Rails
M2     0.018 um   row         Rails
M5     0.12 um    5.4 um      Straps, joined to the macros' M4 supply pins
M6     0.544 um   5.4 um      Straps
M7     0.544 um   5.4 um      Straps
M8     2.0 um     6.25 um     Straps, VDD and VSS alternating 1.125 um apart
M9     2.0 um     6.25 um     Straps as on M8, fed at the bumps
=====  =========  ==========  =============================================

The M8 and M9 pairs are centred on the bump rows and columns, eight to a bump
pitch, so every 16 um pad lies over two whole straps of its own net. The M6
to M7 vias have a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um to keep the via spacing rules.

The grid is sized by the static drop of the VSS rail. The VSS bump that
would serve the east side falls on the keep-out, so the east edge north of
the keep-out draws its VSS current from the bump at (125, 75) um, 78 um
away. With 1.6 um top straps every 25 um and 0.288 um M6 straps that corner
dropped 10.1% (run 05 of the run records), and on the grid of the table it is the
worst point of the block.

The bumps form a 50 um checkerboard from (25, 25) um with VDD at the
lower-left. The VSS bump at (175, 25) falls on the keep-out, which leaves
the seven bumps of views/uoq_bumps.txt.

=====  ============  ============
Net    x (um)        y (um)
=====  ============  ============
VDD    25            25
VSS    75            25
VDD    125           25
VSS    25            75
VDD    75            75
VSS    125           75
VDD    175           75
=====  ============  ============

Sign-off feeds each rail at five points along each M9 strap of its net that
lies wholly under one of its pads (signoff/uoq.toml, from ``make bumps``).
