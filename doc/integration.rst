=====================================
Jejune-UOQ integration notes
=====================================

Jejune-UOQ is delivered as one flat hard block per core. This note gives
what chip integration needs beyond the port and register behaviour in
doc/interface.rst: the views, the neighbours' obligations, the clocks and
modes, the power and the test access.

1 Views
=======

``make views`` writes the hand-off views from the ECO layout, the routed
block with its hold and slew repair, into build/views. They are listed in
this table.

==============  ===============================  ===================================
View            File                             Content
==============  ===============================  ===================================
Layout          uoq.gds                          Streamed GDS; the 14 register-file
                                                 macros are black boxes
Abstract        uoq.lef                          Outline, pins, M1 to M7 blockage,
                                                 M8 and M9 power straps
Timing          uoq_slow.lib, uoq_fast.lib       Liberty views, one session per corner
Netlist         uoq.v                            Scan- and BIST-inserted final netlist
Parasitics      uoq_slow.spef, uoq_fast.spef     Extracted from the routed block
Constraints     uoq_func.sdc, uoq_shift.sdc,     One file per mode, with the shared
                uoq_mbist.sdc, uoq.sdc           clock and port file
Bumps           views/uoq_bumps.txt              Bump positions and nets, committed
IR drop         ir_drop.rpt                      Static drop at 1.25 times peak load
==============  ===============================  ===================================

The timing views are written with no driving cell on the clock port, each
in a session with one corner loaded, so that the fast view keeps the fast
clock-to-output delays.

2 Neighbours
============

The block relies on its neighbours for the rules in this table. Each rule
is stated in full in doc/interface.rst.

==============  ===============================================================
Neighbour       Obligation
==============  ===============================================================
Fetch           Advances its epoch of a thread at the edge that ends the cycle
                of the thread's redirect, and discards its held beats of that
                thread except one already on the port. Clears its epochs and
                pending beats while ``fetch_reset`` is high. Keeps the marks
                well formed (an end mark within 15 bytes of each start).
Decoders        Return exactly one micro-op per window, in order, at most four
                per cycle from one thread, within 16 cycles of the window.
Rename          Returns one credit per slot received, stale slots included,
                at most six per cycle. Drops slots of a stale epoch. Empties
                its buffer and owes no credits while ``ren_reset`` is high.
Branch unit     Sends no redirect while ``ren_reset`` is high.
==============  ===============================================================

3 Clocks and modes
==================

``clk`` must be balanced with the core's other blocks at the abutting
edges, because the east-edge budgets of 390 ps each way leave no room for
skew between the decoders and this block. The block's port budgets are
measured from the mean clock arrival at its registers. ``pclk`` and ``tck``
are asynchronous to ``clk`` and to each other. The chip's scan controller
drives ``scan_en`` and ``scan_mode`` and the eight chains at 100 MHz.

The memory BIST is run through the TAP (instruction MBIST, doc/interface.rst
4.2) at the functional core clock.

4 Power
=======

The block's supply enters only at the package bumps in views/uoq_bumps.txt,
a 50 um checkerboard that starts 25 um in from the lower-left corner. No bump
lies over the keep-out at the south-east corner, which holds the core's
digital PLL. The block draws no current from the chip grid around it. The
static drop of the block is held within 3% per rail at 1.25 times its
peak-load power. A chip-level package drop adds to this, so the chip's drop
budget must allow for the block's share.

The macros are counted at 1.5 mW each at peak load. That figure is an
estimate, because the macros have no power model, and the block's power
figures that include it are estimates too.
