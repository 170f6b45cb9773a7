===========================
Jejune-UOQ interface
===========================

Jejune-UOQ takes predecoded fetch bytes for two SMT threads, cuts them into
decoder windows, queues the micro-ops that the decoders return and issues up
to six rename slots per cycle. This document gives what is seen at the ports
and in the registers, fully enough to verify the block from. Cycle numbers
are rising edges of ``clk`` as seen at the ports: a value driven in cycle
*c* is sampled at the edge that ends cycle *c*.

1 Ports
=======

1.1 Clocks, resets and test
---------------------------

The block has three clocks and one active-low reset per clock. In
functional and BIST operation the clocks are asynchronous to each other.
During scan shift the tester drives ``clk`` and ``pclk`` from one 100 MHz
source on the same edge, so a chain's step between the two clocks, through
its lockup latch, is timed for setup and hold like any other path. ``tck``
stays asynchronous in every mode. The table lists the clocks and resets with
the test ports.

============  =====  =====  ====================================================
Port          Dir    Width  Description
============  =====  =====  ====================================================
clk           in     1      Core clock, 900 MHz (1111 ps); 100 MHz in shift
rst_n         in     1      Core reset, asserted asynchronously, released
                            through a synchronizer
pclk          in     1      APB clock, 100 MHz; one source with clk in shift
presetn       in     1      APB reset
tck           in     1      TAP clock, 25 MHz
trst_n        in     1      TAP reset, acts directly on the TAP controller
scan_en       in     1      Scan shift enable, also the clock gates' test enable
scan_mode     in     1      Test mode: holds the synchronized resets inactive
scan_in       in     8      Scan chain inputs
scan_out      out    8      Scan chain outputs
============  =====  =====  ====================================================

1.2 Fetch, north edge
---------------------

Fetch delivers one 16-byte beat per cycle for either thread. Byte *j* of
the beat is ``fetch_bytes[8j+7:8j]``, and bit *j* of each mark vector
belongs to byte *j*.

=============  =====  =====  ===================================================
Port           Dir    Width  Description
=============  =====  =====  ===================================================
fetch_valid    in     1      A beat is offered
fetch_thread   in     1      Thread of the beat
fetch_epoch    in     2      Fetch's epoch of that thread
fetch_bytes    in     128    Sixteen instruction bytes
fetch_start    in     16     Start marks: the byte begins an instruction
fetch_end      in     16     End marks: the byte ends an instruction
fetch_taken    in     16     Taken-branch marks, on the end byte of a taken
                             branch
fetch_tag      in     16     Fetch tag of the beat
fetch_stall    in     2      The thread waits on an instruction-cache or TLB
                             miss
fetch_ready    out    2      The thread's beat is accepted in this cycle
fetch_pick     out    1      Thread that fetch should fetch next
fetch_reset    out    1      The core side is in its reset period
=============  =====  =====  ===================================================

1.3 Decoders, east edge
-----------------------

Windows leave in lanes 0 to 3, and micro-ops return in lanes 0 to 3. Lane *i*
of a vector is its *i*-th field (``dec_window[128i+127:128i]``,
``dec_len[4i+3:4i]``, ``dec_tag[16i+15:16i]``, ``uop_data[64i+63:64i]``).

============  =====  =====  ====================================================
Port          Dir    Width  Description
============  =====  =====  ====================================================
dec_valid     out    4      Window valid, per lane
dec_window    out    512    Instruction bytes, 16 per lane, first byte in
                            byte 0
dec_thread    out    1      Thread of every window of the cycle
dec_epoch     out    2      Epoch of that thread
dec_len       out    16     Instruction length minus one, per lane
dec_taken     out    4      Taken mark of the instruction's end byte, per lane
dec_tag       out    64     Fetch tag of the beat holding the first byte, per
                            lane
uop_valid     in     4      Micro-op valid, per lane
uop_data      in     256    Micro-ops, 64 bits per lane
uop_thread    in     1      Thread of every micro-op of the cycle
uop_epoch     in     2      Epoch that the window carried
============  =====  =====  ====================================================

1.4 Rename and branch unit, south edge
--------------------------------------

Each rename slot is 72 bits wide. Slot *i* is ``ren_slot[72i+71:72i]``.

============  =====  =====  ====================================================
Port          Dir    Width  Description
============  =====  =====  ====================================================
ren_valid     out    6      Slot valid
ren_slot      out    432    Six slots (format in 2.4)
ren_reset     out    1      The core side is in its reset period
ren_credit    in     3      Slots freed by rename in this cycle, 0 to 6
redir_valid   in     1      Redirect
redir_thread  in     1      Thread to flush
============  =====  =====  ====================================================

1.5 APB and TAP, west edge
--------------------------

The APB port is an AMBA APB slave with wait states and error response. The
TAP follows IEEE 1149.1.

============  =====  =====  ====================================================
Port          Dir    Width  Description
============  =====  =====  ====================================================
apb_psel      in     1      Select
apb_penable   in     1      Access phase
apb_pwrite    in     1      Write
apb_paddr     in     12     Byte address; bits 1:0 are ignored
apb_pwdata    in     32     Write data
apb_prdata    out    32     Read data, valid with apb_pready on a read
apb_pready    out    1      Transfer ends in this cycle
apb_pslverr   out    1      Error, valid with apb_pready
tap_tms       in     1      Test mode select, sampled on the rising edge of tck
tap_tdi       in     1      Test data in, sampled on the rising edge of tck
tap_tdo       out    1      Test data out, changes on the falling edge of tck
tap_tdo_en    out    1      tap_tdo is driven (Shift-IR and Shift-DR)
============  =====  =====  ====================================================

1.6 Timing budgets
------------------

Budgets are given at the ports against the mean clock arrival at the block's
registers. Inputs on the north, east and south edges drive only flip-flops,
through buffers, and outputs there come straight from flip-flops. The
requirements give no budget for ``ren_credit``, ``fetch_stall``,
``fetch_ready``, ``fetch_pick``, ``fetch_reset``, ``ren_reset`` or the scan
ports. They take the budget of their edge's other ports, because their
neighbours sit at the same distance. The scan ports take 40% of the shift
clock, as the APB and TAP ports do of theirs.

=================================  =========  ======================  ==========
Ports                              Clock      Budget                  Source
=================================  =========  ======================  ==========
fetch_* inputs                     clk        500 ps input            spec
fetch_ready, fetch_pick,           clk        500 ps output           edge
fetch_reset
dec_* outputs                      clk        390 ps output           spec
uop_* inputs                       clk        390 ps input            spec
ren_slot, ren_valid                clk        560 ps output           spec
ren_reset                          clk        560 ps output           edge
redir_* inputs                     clk        610 ps input            spec
ren_credit                         clk        610 ps input            edge
apb_*                              pclk       40% of 10 ns            spec
tap_*                              tck        40% of 40 ns            spec
scan_in, scan_out, scan_en         clk        40% of 10 ns (shift)    edge
=================================  =========  ======================  ==========

``scan_mode`` is static in every mode and has no budget. Every port is
driven by BUFx2_ASAP7_75t_L and loaded with 5 fF.

2 Normal operation
==================

2.1 Fetch and steering
----------------------

A beat of thread *t* is accepted in every cycle in which ``fetch_valid`` is
high, ``fetch_thread`` is *t* and ``fetch_ready[t]`` is high. ``fetch_ready``
is registered, and a high ``fetch_ready[t]`` guarantees room for the beat
offered in that cycle, so fetch needs no other condition. An accepted beat is
dropped, with no effect on the thread, when

* its ``fetch_epoch`` differs from the block's epoch of the thread,
* ``redir_valid`` is high for the same thread in the same cycle, or
* it stood on the port, not accepted, in the cycle of its thread's latest
  redirect (2.5).

The thread's bytes form one stream, beat after beat. An instruction begins at
a byte with a start mark and ends at the first byte at or after it with an
end mark. Bytes outside such a span are skipped, so fetch clears the start
marks of bytes before a branch target and after a taken branch in the same
beat. Fetch guarantees an end mark within 15 bytes of every start mark and no
start mark inside an instruction.

``fetch_pick`` is registered. In cycle *c* + 2 it names

1. the only thread that is not stalled, if exactly one is not,
2. otherwise the thread with the smaller occupancy, counted as 4 x byte-queue
   rows + micro-op entries (OCC registers, 3.1),
3. on equal occupancy, the thread that ``fetch_pick`` did not name in cycle
   *c* + 1.

A thread is stalled when ``fetch_stall[t]`` was high in cycle *c*, when its
byte queue held more rows than BYTE_THRESH or when its micro-op queue and head
buffer held more entries than UOP_THRESH in cycle *c* + 1. ``fetch_pick``
is advice to fetch: the port accepts a beat of either thread whenever that
thread is ready.

2.2 Decoder windows
-------------------

The aligner cuts up to four complete instructions per cycle from one thread
and sends each as one window. When both threads can send, the aligner takes
the one that it did not take last. Windows of a thread leave in stream order,
lane 0 first, and the valid lanes of a cycle are contiguous from lane 0.
Byte *j* of window *i* is byte *j* of the instruction for *j* up to
``dec_len[i]``. The bytes after the instruction are not specified, and the
decoder ignores them. ``dec_epoch`` is the epoch of the window's path, which
is the thread's epoch when the window leaves except for an old-path window in
cycle 1 of a redirect (2.5).

A window of thread *t* leaves only when an entry of the thread's micro-op
queue has been reserved for its micro-op, so the micro-ops held or expected
for one thread never exceed 256 + HEAD_DEPTH.

The decoders keep this contract, because the port has no ready signal:

* every window returns exactly one micro-op, with the window's thread and
  epoch,
* the micro-ops of a thread return in window order, at most four per cycle,
  from one thread per cycle, valid lanes contiguous from lane 0,
* the micro-op of a window sent in cycle *c* returns no later than cycle
  *c* + 16 (the longest round trip).

Micro-ops are always accepted. A micro-op that breaks the contract is
dropped and counted in ERRCOUNT (3.1). A micro-op is taken as breaking it
when no window of its thread is outstanding, or when its epoch is not the
thread's and the thread is not draining (2.5). A window counts as
outstanding from the cycle in which it is on the port, so a micro-op in the
same cycle retires it, while one in an earlier cycle breaks the contract
unless another window of its thread is outstanding then. A micro-op of a
stale epoch still retires one outstanding window, so a decoder that breaks
the contract cannot leave a thread waiting for ever.

2.3 Micro-op queue and merge
----------------------------

Each thread holds its micro-ops in a queue of 256 entries and a head buffer
of HEAD_DEPTH entries. Each cycle the merge fills up to six slots, the
priority thread's micro-ops first, in order, then the other thread's, in
order. The valid slots of a cycle are contiguous from slot 0, and a slot
from the priority thread never follows one from the other thread.

The priority thread follows CTRL.PRIO (3.1). In alternate mode, counted in
cycles of the rename port, thread 0 has priority in the first cycle in which
``ren_reset`` is low. After each cycle in which at least one slot is valid
the priority passes to the other thread, and after a cycle with no valid slot
it stays, so credits returned in a fixed rhythm cannot hold it on one thread.
The other settings fix it, while the alternation goes on passing in the same
way, and a return to alternate mode takes it up where it stands.

The number of slots in a cycle never exceeds the credits that the block
holds. Rename has 24 places, so the block starts with 24 credits when its
reset period ends, spends one for each valid slot and gains ``ren_credit``
each cycle. Rename returns exactly one credit for every slot that it
received, stale slots included, and never more than six in one cycle. With
queues that hold micro-ops and credits returned every cycle, the block
issues six slots per cycle from two threads and four from one thread.

2.4 Rename slot format
----------------------

The fields of a slot are given in this table.

========  =====  ================================================================
Bits      Name   Description
========  =====  ================================================================
63:0      uop    Micro-op as returned by the decoder
64        thr    Thread
66:65     epoch  Epoch of the window that produced the micro-op
71:67     seq    Slot number of the thread, modulo 32: the first slot of a
                 thread after the reset period is 0, and each slot of the
                 thread adds one, across redirects
========  =====  ================================================================

Rename keeps its own copy of each thread's epoch, advanced on every redirect
of the thread and cleared while ``ren_reset`` is high, and drops a slot
whose epoch differs. It still returns the slot's credit.

2.5 Redirect
------------

A redirect flushes one thread. Let ``redir_valid`` be high for thread *t* in
cycle 0. Then:

* the block's epoch of *t* advances by one (modulo 4); fetch advances its
  own copy at the same edge, so beats that it puts on the port from cycle 1
  on carry the new epoch, while a beat already on the port keeps its epoch
  until it is accepted,
* an accepted beat of *t* in cycle 0 is dropped (2.1), and every byte,
  instruction, window and micro-op of *t* held in the block is discarded,
* windows and slots of *t* in cycle 1 may still belong to the old path and
  carry the old epoch; from cycle 2 on, none of the old path leaves,
* *t* is draining while any window of *t* sent up to cycle 1 has not
  returned. While *t* is draining, every returning micro-op of *t* is dropped
  whatever its epoch, and no window of *t* leaves,
* ``fetch_ready[t]`` may fall for a few cycles while the thread's state is
  cleared.

A second redirect of *t* while it drains extends the drain to the windows
outstanding then. The other thread is not affected. Because no window of a
draining thread leaves and every micro-op that returns while it drains is
dropped, a two-bit epoch that wraps during the drain cannot admit an old
micro-op.

Fetch discards every beat of *t* that it holds when it sees the redirect,
except one already on the port. A beat of *t* that is on the port in cycle 0
and not accepted stays there with its old epoch until it is accepted, and the
block drops it then, whatever its epoch. This holds after four or more
redirects too, as when a BIST select holds ``fetch_ready[t]`` low across
them.

2.6 Fixed latency
-----------------

With all queues empty and credits available, a beat accepted in cycle *c*
produces the window of its first instruction in cycle *c* + 7 at the latest,
and a micro-op arriving in cycle *c* produces its slot in cycle *c* + 7 at
the latest.

3 Registers
===========

3.1 Register map
----------------

The registers sit in the core clock domain and are reached from the APB
port through a handshake (3.2). Addresses are byte offsets, and bits that
the table does not name read as 0 and ignore writes. An access to an
address that is not listed, or a write to a read-only register, ends with
``apb_pslverr`` and has no effect.

========  ===========  ====  ========  ============================================
Offset    Name         Type  Reset     Fields
========  ===========  ====  ========  ============================================
0x000     CTRL         RW    0x0       [1:0] PRIO: 0 or 1 alternate, 2 thread 0
                                       first, 3 thread 1 first
0x004     BYTE_THRESH  RW    0x40      [6:0] byte-queue rows above which a thread
                                       counts as stalled
0x008     UOP_THRESH   RW    0x1FF     [8:0] micro-op entries above which a
                                       thread counts as stalled
0x00C     ERRCOUNT     RW    0x0       [15:0] micro-ops dropped for breaking the
                                       decoder contract, stops at 0xFFFF; any
                                       write clears it. A micro-op on the port
                                       in cycle *c* is counted at the edge that
                                       ends cycle *c* + 1
0x010     OCC0         RO    0x0       [6:0] thread 0 byte-queue rows written
                                       and not yet read by the aligner;
                                       [24:16] thread 0 micro-ops in queue and
                                       head buffer
0x014     OCC1         RO    0x0       As OCC0, for thread 1
0x018     CONFIG       RO    --        [4:0] HEAD_DEPTH; [12:8] rename credits
                                       (24)
========  ===========  ====  ========  ============================================

OCC0 and OCC1 are sampled when the read reaches the core. A read of OCC*n*
during traffic therefore returns some value that the counter held while the
access was in progress.

3.2 Access timing
-----------------

A transfer takes a setup phase and an access phase, and ``apb_pready`` rises
once the core side has answered, at most eight ``pclk`` cycles into the
access phase. The front end starts the core access in the setup phase, so it
does not read ``apb_penable``. Write data bits above the widest register
field (bit 8) are not read. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in
which ``apb_pready`` is high. Accesses are performed one at a time in the
order of the transfers.

4 Test access
=============

4.1 TAP instructions
--------------------

The instruction register is four bits long. Capture-IR loads 0001, and
Update-IR loads the instruction at the falling edge of ``tck`` in that state.
Test-Logic-Reset selects IDCODE and clears the select bit of the MBIST
register, because IEEE 1149.1 requires the test logic to be inactive there.
Through ``trst_n`` this happens at once, and through TMS at the falling edge
of ``tck`` in the state, so it holds even when ``tck`` stops low on entering
the state. The block has no boundary-scan register.

===========  ======  ======  ===================================================
Instruction  Code    Length  Data register
===========  ======  ======  ===================================================
IDCODE       0001    32      Revision's code (table below), part 0x5551
MBIST        1000    17      BIST select, start and status (4.2)
BYPASS       1111    1       Bypass; every code not listed here also selects it
===========  ======  ======  ===================================================

The IDCODE register holds the version field in bits 31:28, the part number
0x5551 in bits 27:12, manufacturer code 0x000 in bits 11:1 and a 1 in bit 0.
The version field tells the revisions apart, as given in this table. A
tester must read the code of the revision under test and fail on any other.

========  =======  ==========
Release   Version  IDCODE
========  =======  ==========
1.0       1        0x15551001
1.1       2        0x25551001
========  =======  ==========

4.2 Memory BIST
---------------

The MBIST register shifts least significant bit first. Its fields are given
in this table.

=======  =======  ==============================================================
Bit      Name     Capture-DR / Update-DR
=======  =======  ==============================================================
0        select   Captures the select as seen by the core / writes it
1        busy     Captures 1 while a run is under way / writing 1 starts a run,
                  taken only while select is 1
2        done     Captures 1 once the run of the latest start has ended /
                  ignored
16:3     fail     Captures one flag per macro, set when a read of the run
                  differed, and 0 whenever done captures 0 / ignored
=======  =======  ==============================================================

A start is taken when the select bit written by the same update is 1, so
select and start can be written in one scan. The select is updated at the
falling edge of ``tck`` in Update-DR, and the start toggles at the rising edge
that leaves Update-DR, half a ``tck`` cycle later. The select therefore
reaches the core first, and the start reaches it even when ``tck`` stops
after that edge. The core takes the select through a two-flop synchronizer
and its select register, within four core cycles of the falling edge, and the
start through a two-flop synchronizer, within three core cycles of the rising
edge.

Busy, done and the select as seen by the core reach ``tck`` through two-flop
synchronizers, so Capture-DR shows them as the core held them at the rising
edge of ``tck`` two edges before the capture, a lag of two ``tck`` cycles.
The engine returns with done the start toggle of the run that set it, and
done captures 1 only when that toggle equals the TAP's latest start. From the
rising edge that leaves Update-DR with a start, done therefore captures 0
until that run has ended, and the fail flags captured beside done at 1 are
always that run's.

A run tests every one of the 14 macros in parallel with March C- at the core
clock and takes 642 core cycles. A start during a run starts it again, and a
select that returns to 0, by an update or by Test-Logic-Reset, stops a run
under way. The fail bits follow the order u_byteq0 banks 0 to 2, u_byteq1
banks 0 to 2, u_uopq0 banks 0 to 3 and u_uopq1 banks 0 to 3, from bit 3 up.
done and fail keep their values until the next start, or until ``rst_n`` or
``trst_n`` clears done, after which fail captures 0 as well. A
Test-Logic-Reset reached through TMS leaves them unchanged.

While select is 1 the macros are connected to the BIST engine and the
traffic ports are idle: ``fetch_ready``, ``dec_valid`` and ``ren_valid`` are
low, micro-ops that return are dropped but still counted against the
outstanding windows, redirects still advance the epochs and returned credits
are still counted. When a select that the core has taken, which shows as
idle traffic ports, returns to 0, both threads are flushed as by a redirect
but without an epoch change, and each thread drains as in 2.5.
The contents of the queues are lost.

5 Resets
========

5.1 Core reset
--------------

``rst_n`` low starts the core reset period. Its synchronizer releases the
core logic two ``clk`` edges after ``rst_n`` rises, and the period then
lasts 16 more cycles, the longest decoder round trip. ``fetch_reset`` and
``ren_reset`` are registered, equal in every cycle and high for the whole
period: they rise at the first ``clk`` edge at which ``rst_n`` is low and
fall 18 or 19 edges after it rises. During the period

* both threads' queues are empty, the epochs are 0, the credits are 24 and
  the registers are at their reset values,
* ``fetch_ready``, ``dec_valid`` and ``ren_valid`` are low, and ``fetch_pick``
  is 0,
* returning micro-ops, redirects and credits are ignored, and micro-ops are
  not counted in ERRCOUNT,
* an APB access to a register ends with ``apb_pslverr`` and no effect.

The neighbours act on the two outputs. While ``fetch_reset`` is high, fetch
clears its epochs to 0 and discards its pending beats. While ``ren_reset`` is
high, rename empties its slot buffer and owes no credits, and the branch unit
sends no redirect. Traffic can start in the first cycle after the outputs
fall. ``rst_n`` must stay low for at least four ``clk`` cycles.

5.2 APB reset
-------------

``presetn`` resets the APB front end alone. From the first ``pclk`` edge
after ``presetn`` falls until it rises, ``apb_pready`` is low. An access
under way when ``presetn`` falls is abandoned. Its write may or may not take
effect, but is never performed twice. ``presetn`` must stay low for at least
four ``pclk`` cycles. The first access after ``presetn`` rises completes
normally.

5.3 TAP reset
-------------

``trst_n`` low puts the TAP controller in Test-Logic-Reset at once, with no
synchronizer, and selects IDCODE. It clears the MBIST register, so the
select returns to 0, a running BIST stops and the macros return to the
functional paths. A TMS sequence may start at the first rising edge of
``tck`` after ``trst_n`` rises.

5.4 Access at reset boundaries
------------------------------

Requests can meet on one register or resource, with these outcomes.

==========================================  ====================================
Case                                        Outcome
==========================================  ====================================
APB access starts while rst_n is low        pslverr, no effect
APB access starts within four pclk cycles   pslverr and no effect, or normal
after rst_n rises                           completion (order free)
APB access starts four or more pclk         normal completion
cycles after rst_n rises
APB access in flight when rst_n falls       pslverr and no effect, or normal
                                            completion, within eight pclk
                                            cycles (order free)
APB write and core update of the same       ERRCOUNT: the write wins, and a drop
register in one cycle                       in the same cycle is lost
Fetch beat and redirect of its thread in    beat dropped
one cycle
Fetch beat and redirect of the other        beat accepted
thread in one cycle
Macro word written and read in one cycle    does not occur: a word is read no
                                            earlier than the cycle after its
                                            write
BIST select set during traffic              traffic stops, queues flushed when
                                            select clears (4.2)
rst_n during a BIST run                     run stops, done and fail cleared,
                                            no restart when the reset ends
==========================================  ====================================
