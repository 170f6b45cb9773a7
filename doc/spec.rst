==============================
Jejune-UOQ block specification
==============================

Jejune-UOQ sits between fetch and rename in each core of a 64-core server
processor. It holds the predecoded fetch bytes of two SMT threads, cuts them
into decoder windows, queues the micro-ops that the decoders return and
issues up to six rename slots per cycle. It is one flat block in ASAP7 with a
900 MHz core clock, about 50,000 instances and 14 fakeregfile_64x64 macros of
64 words by 64 bits with one read and one write port. The port and register
behaviour is given in the interface document, and the verification plan in
its own document.

1 Data flow
===========

A beat of 16 bytes with start, end and taken marks and a 16-bit tag enters
on the north edge and is written as one 192-bit row into its thread's byte
queue. The aligner reads the rows of one thread into a 32-byte staging
window, finds up to four complete instructions per cycle and sends each as a
128-bit window on the east edge. The decoders return one 64-bit micro-op per
window, up to four per cycle, which are written into the thread's micro-op
queue. A flop head buffer per thread holds the oldest micro-ops, and the
merge network fills six 72-bit slots per cycle from both head buffers on the
south edge, the priority thread first. Rename returns one credit per slot.

The table lists the units, one module each under rtl/.

=====================  ========  ===============================================
Module                 Count     Function
=====================  ========  ===============================================
uoq_byteq              2         64 rows of 192 bits in three macros, one write
                                 and one read per cycle
uoq_align              1         Staging, mark search, four rotators, thread
                                 choice, decoder window registers
uoq_steer              1         ``fetch_pick``: unstalled thread first, then
                                 the emptier queues
uoq_flush              1         Redirect registers, epochs, outstanding
                                 windows, draining, entry reservation
uoq_uopq               2         256 entries in four interleaved macros, four
                                 writes and four reads per cycle
uoq_head               2         HEAD_DEPTH flop entries in age order
uoq_merge              1         Six slots from two head buffers, credits,
                                 priority
uoq_apb                1         APB slave in ``pclk``, handshake to the core
                                 register file
uoq_tap                1         IEEE 1149.1 controller, IR, IDCODE, BYPASS,
                                 MBIST register
uoq_mbist              1         March C- on all 14 macros at the core clock
uoq_reset              1         Core reset period and its two outputs
uoq_sram_64x64         14        Macro wrapper with the BIST multiplexers
uoq_clock_gate         many      ICG wrapper, test enable on ``scan_en``
uoq_sync               many      Two-flop synchronizer
uoq_reset_sync         3         Asynchronous assertion, synchronous release
=====================  ========  ===============================================

2 Sizes
=======

2.1 Queues
----------

A byte-queue row holds 128 bits of bytes and four 16-bit fields (start, end,
taken, tag), 192 bits in all, so a thread's queue takes three macros. At 16
bytes per cycle its 64 rows cover 64 cycles of fetch for one thread.

A micro-op queue entry is one 64-bit word. Entry *n* of a thread lives in
bank *n* mod 4 at address *n*/4, so four consecutive entries always fall in
four different banks and four can be written and read per cycle. The 256
entries take four macros per thread.

Both threads together use 2 x (3 + 4) = 14 macros with 14 x 229.3 =
3,210 um2 of Liberty area (8.36 x 28.0 um each, 3,277 um2 of outline).

2.2 Throughput
--------------

Fetch delivers one beat per cycle and the decoders return four micro-ops per
cycle, so over a long run the block cannot issue more than four per cycle.
The six-per-cycle figure is the drain rate while both threads' queues hold
micro-ops. Each thread holds up to 256 + HEAD_DEPTH micro-ops. With both
queues full, four arriving and six leaving per cycle, they last
2 x (256 + 12) / (6 - 4) = 268 cycles at the planned depth, so the 200-cycle
window of the workload run (verification plan) ends before they run dry.

2.3 Credits
-----------

A slot register loads at the end of cycle *n* - 1 and the slot is on the port
in cycle *n*. Rename can return its credit in cycle *n* + 1, the block
registers it at the end of that cycle and adds it to the counter at the end
of cycle *n* + 2, and the slot that spends it is on the port in cycle
*n* + 4. A credit therefore comes back four cycles after it is spent, and
6 x 4 = 24 credits keep six slots per cycle. Rename's buffer has 24 places.

2.4 Decoder round trip and reset period
---------------------------------------

The decoders return each micro-op at most 16 cycles after its window was on
the port. The core reset period lasts two cycles of reset synchronizer after
``rst_n`` rises and then 16 cycles more, so a micro-op of a window sent
before the reset returns while the core side still ignores micro-ops.

2.5 Head buffer depth
---------------------

HEAD_DEPTH sets most of the block's size, because every head entry is 64
flip-flops feeding the merge network. The merge adds the thread, epoch and
sequence bits of the slot, since the sequence counts issued slots across
redirects. A refill takes two cycles (count and bank address, then read data
written), so a thread's head buffer needs its two cycles of consumption plus
one refill of four. The head buffer is circular and entry *e* always loads
from bank *e* mod 4 with no multiplexer, so the depth must be a multiple of
four: 8, 12 or 16. It is 16, the allowed value nearest the block's
50,000 instances (run 01 of the run records), and the bench gives the same
throughput and latency at every allowed depth that was run (12 and 16).

3 Pipeline
==========

3.1 Fetch path
--------------

With empty queues a beat passes these stages. Cycle 0 is the cycle in which
the beat is on the port.

=====  ===========================================================
Cycle  Stage
=====  ===========================================================
0      Beat on the port, captured by the input flops
1      Epoch, held-beat and flush check, row written into the
       byte queue
2      Row read address presented to the macros
3      Read data written into the thread's staging window
4      Mark search: offsets and lengths of up to four instructions
5      Rotation into windows, decoder window registers loaded
6      Window on the port
=====  ===========================================================

The aligner's next-offset search is a one-cycle loop: the offset of the next
instruction depends on the lengths of the four instructions found in the
same cycle. It is built from per-position tables of the next start and next
end, computed from the registered staging, so the loop is a few table
look-ups and not four serial searches.

3.2 Micro-op path
-----------------

With empty queues a micro-op passes these stages.

=====  ===========================================================
Cycle  Stage
=====  ===========================================================
0      Micro-op on the port, captured by the input flops
1      Epoch and drain check, written into its bank
2      Refill count and bank read addresses
3      Read data written into the head buffer
4      Merge: slot registers loaded
5      Slot on the port
=====  ===========================================================

The read-pointer advance of each micro-op queue is a one-cycle loop. The
number of entries read is computed from registered state alone (head
occupancy, registered credits and priority), and the next bank addresses are
selected from precomputed pointer values, so no adder follows the count.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has three clocks and no divided or generated clocks. In
functional and BIST operation each is asynchronous to the others.

=======  ========  =================================================================
Clock    Period    Registers
=======  ========  =================================================================
clk      1111 ps   Queues, aligner, merge, flush, steering, core register file,
                   BIST engine, both clock pins of every macro
pclk     10 ns     APB front end
tck      40 ns     TAP controller, IR and data registers
=======  ========  =================================================================

In the shift mode the tester drives ``clk`` and ``pclk`` from one 100 MHz
source on the same edge, so the two clocks are related there. Each scan
chain's step from one clock to the other, through its DLLx1 lockup latch, is
timed for setup and hold at both corners. The functional crossings between
them keep the bound of 4.2, one core period (10 ns) with no hold check,
because no scan flop samples its D input while ``scan_en`` is high. ``tck``
is asynchronous in every mode. The setup uncertainty is 35 ps and the hold
uncertainty 8 ps for every clock.

4.2 Crossings
-------------

Single bits cross through two-flop synchronizers, and multi-bit values as
held data behind a toggle handshake. Each crossing is bounded by a maximum
delay of one core period with its hold check removed, in every mode. The
crossings are listed in this table.

=================================  ===========  ==========================================
Signal                             Direction    Scheme
=================================  ===========  ==========================================
APB request toggle                 pclk to clk  synchronizer
APB address, write data, write     pclk to clk  held data, qualified by the request toggle
APB acknowledge toggle             clk to pclk  synchronizer
APB read data, error               clk to pclk  held data, qualified by the acknowledge
BIST select                        tck to clk   synchronizer (a level)
BIST start toggle                  tck to clk   synchronizer
BIST select as seen by the core    clk to tck   synchronizer
BIST busy, done                    clk to tck   synchronizer
BIST done start toggle             clk to tck   synchronizer
BIST fail flags                    clk to tck   held data, written only during a run,
                                                which the TAP's own start toggle masks
                                                before the core can take the start
rst_n                              to clk       reset synchronizer
presetn                            to pclk      reset synchronizer
presetn, rst_n, trst_n             to the far   reset synchronizers, for the handshake
                                   domains      rules of 4.3
=================================  ===========  ==========================================

4.3 Resets
----------

Each clock has its own active-low reset with asynchronous assertion. The
effect of each reset alone is given in the interface document, section 5. Each
toggle handshake has a half in each domain. While either half's own reset or
the far side's synchronized reset is asserted, the half loads its seen-toggle
flop from the synchronized far toggle, so no request is performed twice or
lost across a reset of one side. The core half answers every request that
arrives during the core reset with an error.

Every core register has a synchronous reset from the core reset period
signal, because no scan flip-flop of the library has an asynchronous reset.
Only the reset synchronizers and the TAP registers reset asynchronously, and
they stay off the scan chains: the synchronizers because their reset is the
one under test, and the TAP because it is the access path for test.

4.4 Modes
---------

Sign-off times three modes.

=======  ===================  =================================================
Mode     Clocks               Case analysis
=======  ===================  =================================================
func     clk 1111 ps          ``scan_en`` = 0, ``scan_mode`` = 0
shift    clk, pclk 10 ns      ``scan_en`` = 1, ``scan_mode`` = 1
mbist    clk 1111 ps          BIST select register = 1, ``scan_en`` = 0,
                              ``scan_mode`` = 0
=======  ===================  =================================================

In shift mode the clock gates are open through their test enable and the
synchronized resets are held inactive. In mbist mode the select register
holds the macro input multiplexers on the BIST side.

5 Floorplan
===========

The floorplan follows the data flow from north to south: fetch bytes into
the byte-queue macros of the north band, windows out on the upper east edge,
micro-ops into the bank macros of the middle band, and the merge network and
slot registers along the south edge. The die, keep-out, macro bands, pins
and grid are derived in the floorplan document.

6 Power grid and bumps
======================

Signals route on M1 to M7, and M8 and M9 carry only power. The grid uses M1
and M2 rails, M5 and M6 straps, M7 straps that join them to the wide M8 and
M9 straps, and the M9 straps are fed from the bumps. Nothing of the grid
crosses the keep-out.

The bumps form a 50 um VDD/VSS checkerboard that starts 25 um in from the
die's lower-left corner with a VDD bump. A bump exists where its 16 um pad
lies inside the die and outside the keep-out. The bump view
(views/uoq_bumps.txt) lists them and is generated from the die and keep-out
by flow/bumps.tcl.

The static drop limit is 3% per rail at 1.25 times the peak-load power. Drop
is linear in load current, so the limit at the workload's power is
3% / 1.25 = 2.4%, which is 16.8 mV of the 0.7 V supply at the typical
corner. The peak load is both threads streaming, with activity from the
bench's workload run, and each macro counts 1.5 mW at that load, 21 mW for
the 14. That figure is an estimate, because the macros have no power model.

7 Test
======

Every functional flip-flop is a scan flip-flop (SDFHx1). Eight chains are
stitched in placement order, each in a horizontal band of the die that
starts and ends at the west edge, and their lengths differ by at most one
flip-flop, which keeps the longest chain within 5% of the mean. A DLLx1
lockup latch is placed wherever a chain passes from one clock to another.
Clock gates are ICG cells with their test enable on ``scan_en``.

The memory BIST runs March C- on all 14 macros in parallel at the core
clock and is started and read through the TAP (interface, 4.2).
