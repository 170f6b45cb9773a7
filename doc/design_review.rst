======================================
Jejune-UOQ design review findings
======================================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second review of the plan added cases
S1 to S5. Each row below gives the failing case, its severity, the fix that
the specification now carries and the bench run or sign-off run that covers
it. Bench runs are named by their plusargs (verification plan, section 1.2).

1 First review
==============

The first review found the faults in this table.

=====  ============================================  ========  ==========================================  ===========================
ID     Failing case                                  Severity  Fix                                         Covered by
=====  ============================================  ========  ==========================================  ===========================
R1     A beat of the old path is held on the fetch   high      ``fetch_epoch`` on the fetch port. A beat   bench ``test=redirect``
       port while a redirect flushes a full queue,             of a stale epoch is dropped, as is a beat
       and is then accepted as new-path bytes.                 in the cycle of the redirect (interface
                                                               2.1, 2.5).
R2     A window leaves at epoch 0, four redirects    high      No window of a redirected thread leaves     bench ``test=redirect``,
       wrap the epoch to 0, and the late micro-op              until all its old windows have returned,    ``test=core_reset``
       is queued as new. The same after ``rst_n``              and every micro-op returning meanwhile is
       alone.                                                  dropped. Micro-ops are ignored for one
                                                               round trip after the core reset.
R3     A held APB request toggle is performed a      high      Each handshake half loads its seen flop     bench ``test=core_reset``,
       second time when ``rst_n`` alone clears the             from the synchronized far toggle while      ``test=apb_reset``,
       core half. The BIST start toggle likewise.              either side is in reset. A request pending  ``test=bist``
                                                               across a core reset ends with pslverr.
R4     BIST starts during traffic, pointers keep     medium    While the BIST select is set the traffic    bench ``test=bist``
       moving and patterns leave as windows and                ports are idle, and both threads are
       slots.                                                  flushed when it clears (interface 4.2).
R5     A synchronizer on ``trst_n`` holds the TAP    medium    ``trst_n`` resets the controller directly.  bench ``test=tap``
       in reset for two TCK edges, and a TMS
       sequence from the first edge goes wrong.
R6     A decoder that returns two micro-ops for one  medium    The decoder contract is stated (interface   bench ``test=errcount``
       window overwrites or loses an entry.                    2.2). A micro-op with no outstanding
                                                               window is dropped and counted in ERRCOUNT.
R7     A thread on an instruction-cache miss drains  medium    ``fetch_stall`` marks a thread as stalled   bench ``test=steering``
       its queues, is always the emptier one and               for steering (interface 2.1).
       is picked every cycle, so nothing is
       fetched.
R8     Sign-off adds the macro Liberty's clock-pin   high      The sign-off configuration names a          signoff run, figure
       placeholder power to the 1.5 mW per macro,              run-time copy of that Liberty without       ``macro_power_mw``
       and the drop limit fails on 91 mW of macros.            power groups.
R9     Six slots per cycle over a thousand cycles    medium    The figure counts 200 cycles from the       bench ``test=workload``,
       cannot be reached, because the queues drain             first slot after both queues have filled.   ``uops_per_kcycle_2t``
       after about 260 cycles.
R10    Budgets for ``ren_credit``, ``fetch_ready``,  medium    The specification gives them the budget of  signoff ``sdc`` check
       ``fetch_pick`` and the scan ports were not              their edge, with the reason (interface
       in the requirements.                                    1.6).
R11    The cell ceiling of 100,000 lets synthesis    medium    No change to the ceiling, which guards      ``make check-floorplan``
       reach three times the planned size.                     against a runaway synthesis. The planned    (instance count)
                                                               size is held by HEAD_DEPTH and by the
                                                               instance count that the project reports.
R12    Registering TMS and TDI, as the edge rule     medium    The flop-only port rule applies to the      signoff port budgets, bench
       asks, makes the TAP answer one TCK late.                north, east and south edges. APB and TAP    ``test=tap``
                                                               follow their protocols.
=====  ============================================  ========  ==========================================  ===========================

2 Second review
===============

The second review worked five more cases through the plan. All five held for
the plan as it stood and are fixed in the specification.

=====  ============================================  ========  ==========================================  ===========================
ID     Failing case                                  Severity  Fix                                         Covered by
=====  ============================================  ========  ==========================================  ===========================
S1     Four redirects wrap the epoch while old       high      While a thread drains, every returning      bench ``test=redirect``
       windows are still in the decoders, and the              micro-op of it is dropped whatever its
       returning micro-ops match epoch 0. A beat               epoch. Fetch discards its held beats of a
       held inside fetch for four redirects                    thread when the thread is redirected
       matches too.                                            (interface 2.5).
S2     Slots issued in the cycle after a redirect    high      Slot bits 64 to 66 carry thread and epoch,  bench ``test=redirect``
       are old-path but carry nothing that rename              and rename drops a slot of a stale epoch
       can check.                                              but returns its credit (interface 2.4).
S3     Micro-ops and redirects ignored during BIST   high      During BIST, returning micro-ops are still  bench ``test=bist``
       leave old windows outstanding for ever and              counted and redirects still advance the
       the fetch epoch out of step, so both                    epochs. The flush at the end changes no
       threads hang after the BIST.                            epoch, and each thread drains (4.2).
S4     ``rst_n`` alone clears the epochs and         high      ``fetch_reset`` and ``ren_reset`` are high  bench ``test=core_reset``
       credits while fetch and rename keep theirs,             for the whole core reset period. Fetch
       so beats are dropped as stale and rename                clears its epochs, rename empties its
       overflows.                                              buffer and owes no credits, and the branch
                                                               unit holds redirects (interface 5.1).
S5     Micro-ops of windows sent in the first        high      No beat is accepted and no window leaves    bench ``test=core_reset``
       cycles after the core reset period return               before the period ends, and the period
       on a one-cycle round trip and are dropped               lasts 16 cycles past the synchronizer, the
       as leftovers of windows sent before it.                 longest round trip. Every old micro-op
                                                               returns inside the period, so none is
                                                               dropped after it (interface 5.1).
=====  ============================================  ========  ==========================================  ===========================

3 Observations
==============

Two points of the plan were kept as they are. The head buffer is refilled
from the bank outputs with no register between, which keeps six and four
slots per cycle at a depth of 8. The read-pointer advance of each micro-op
queue is the path to watch at the first placement, because a plain form takes
about 1,000 ps of the 1,111 ps period.
