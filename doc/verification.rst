===================================
Jejune-UOQ verification plan
===================================

The block is verified by a self-checking testbench written from
doc/interface.rst, by the checks of the installed ``signoff`` command and
by the project's own netlist simulations. This document lists what each
of them covers.

1 Testbench
===========

1.1 Structure
-------------

The bench (tb/uoq_tb.sv, top ``uoq_tb``) drives the block from models of
its neighbours and checks every output against a reference model
(model/uoq_model.sv), a package of classes written from the specification
before the RTL. The models are listed in this table.

================  ==============================================================
Model             Behaviour
================  ==============================================================
Fetch             Instruction streams per thread with lengths 1 to 15, taken
                  branches with targets in mid-beat, skipped bytes, tags,
                  epochs that follow redirects, ``fetch_stall``. A beat that
                  stands on the port at a redirect of its thread stays there,
                  with its epoch, until it is accepted
Decoders          One micro-op per window, in order, up to four per cycle,
                  round trip of 0 to 16 cycles; the micro-op is a function of
                  the window's bytes, length, tag and thread. A test can add a
                  micro-op for no window in a chosen cycle
Rename            24 credits from the end of the reset period, one returned per
                  slot after a random delay or only in every second or fourth
                  cycle, stale slots dropped
Branch unit       Redirects, none while ``ren_reset`` is high
APB master        Transfers with the setup and access phases
TAP driver        Instruction and data scans, with a TAP state monitor. The
                  bench can stop ``tck`` low in any state and start it again
                  in phase
================  ==============================================================

Every cycle the bench checks each window (thread, epoch, bytes up to the
length, length, taken mark, tag, order) and each slot (micro-op, thread,
epoch, sequence, order, priority, contiguity, credits), and that no
instruction or micro-op is lost or duplicated. It checks the redirect rules
of interface 2.5, the reset outputs, ``fetch_ready`` in reset and BIST,
``fetch_pick`` where the rule is observable, the registers, the TAP and the
bound of 256 + HEAD_DEPTH micro-ops per thread.

The model passes the alternate priority to the other thread after every
cycle with a valid slot, under any CTRL.PRIO, and in alternate mode checks
the priority thread in every cycle that carries slots of both threads.
A beat that stood on the port, offered and not accepted, in the cycle of
its thread's latest redirect is dropped by the model whenever it is
accepted, whatever its epoch.

1.2 Runs
--------

The bench has sixteen tests, each named by its plusarg (``+test=NAME``).
The sign-off command allows twelve runs, so a run can list several tests,
separated by commas, that follow each other in one simulation. Between two
tests the bench drains the block and checks that it is empty, pulses
``trst_n`` and ``rst_n``, and restarts the models of the neighbours. Five
runs hold two tests: test=tap_stopped follows test=tap, test=prio_alternate
follows test=steering, test=held_beat follows test=redirect,
test=bist_status follows test=bist and test=stray_uop follows
test=errcount. Every test also runs alone. A test with lettered steps
runs only some of them with ``+part`` (``+part=b``). The watchdog allows
60 us of simulated time for each test of a run. The table gives what each
test covers.

==========================  =====================================================
Test                        Covers
==========================  =====================================================
test=workload               Both threads streaming, rename held until both queues
                            are full, then 200 cycles counted; power window
test=single                 One thread with 4-byte instructions, then the other
test=latency                Single beats and micro-ops with empty queues, and a
                            beat holding one instruction at every offset and
                            length that ends in the beat, on both threads, each
                            window due by c + 7
test=core_reset             ``rst_n`` alone in mid-traffic with windows in the
                            decoders, APB accesses during and after it (R2, R3,
                            S4). The last reset finds windows due at the longest
                            round trip, and the windows sent from the end of the
                            period return on the shortest. Every micro-op of the
                            windows of the first 16 cycles must reach a slot
                            within 12 cycles of the last of them, and ERRCOUNT
                            must read 0 (S5)
test=apb_reset              Registers, error responses, ``presetn`` alone in each
                            APB phase and an access right after it (R3)
test=tap                    IDCODE, BYPASS, Capture-IR, pauses, ``trst_n`` in
                            mid-scan, a scan from the first edge after it (R5)
test=tap_stopped            (a) With the MBIST select set and traffic running,
                            Test-Logic-Reset is reached five TMS-high edges from
                            Shift-IR, and ``tck`` stops low in it.
                            ``fetch_ready`` must rise within 40 cycles of the
                            falling edge in Test-Logic-Reset, and both threads
                            must issue 20 slots in the next 400 cycles with
                            ``tck`` stopped. Then IDCODE is read, and the select
                            captures 0. (b) The select is written 1 and ``tck``
                            stops low in Update-DR. ``fetch_ready`` must be 00
                            from 24 cycles after the falling edge in Update-DR
                            through 200 cycles with ``tck`` stopped, and the
                            select then captures 1
test=steering               Pick rule, a thread stalled for 20 cycles (R7), full
                            queues with no credits, thresholds
test=prio_alternate         Both threads streaming instructions of 1 to 4 bytes,
                            fetch following ``fetch_pick``, a decoder round trip
                            of 3 cycles, and rename returning the credits that it
                            owes, at most six, only in every second cycle
                            (CTRL.PRIO 0) and then every fourth (CTRL.PRIO 1).
                            In 1000 cycles each thread must issue at least 40% of
                            the slots, and both together at least 90% of six per
                            credit cycle
test=redirect               Held beat (R1), old-path beats, four back-to-back
                            redirects at the longest round trip (R2, S1), beat and
                            redirect in one cycle, stale slots (S2)
test=held_beat              (a) With the MBIST select set, a beat of one thread
                            waits on the port while the thread is redirected four
                            times, 1 to 8 cycles apart, so that the epoch comes
                            back to the beat's own. When the select clears the
                            beat must be accepted and dropped, with no window
                            from it. Two tries on each thread. (b) Four redirects
                            in consecutive cycles while the thread's queues are
                            full and its beat waits on the port
test=bist                   BIST through the TAP in mid-traffic and traffic after
                            it (R4, S3), stopped by TMS, ``rst_n`` and ``trst_n``
test=bist_status            Fault-free macros and the select set, after a first
                            run has ended. (a) A start followed at once by
                            Select-DR-Scan and Capture-DR must capture done 0,
                            and a start followed by one cycle of Run-Test/Idle
                            busy 1 and done 0. (b) With ``tck`` stopped low in
                            Run-Test/Idle from the start, captures that show the
                            core 576 and 720 cycles after the start edge read
                            busy 1 done 0, then busy 0 done 1. 3 us after a
                            start, Capture-DR, Exit1-DR, Update-DR,
                            Select-DR-Scan and Capture-DR must read done 1 at the
                            second capture.
                            (c) ``rst_n`` low for 4, 7 and 10 cycles, 50, 220 and
                            400 cycles after a start with ``tck`` stopped. The
                            two polls after the reset period read busy 0 and
                            done 0. Every capture in (a) to (c) must read select
                            1 and fail flags 0. (d) ``trst_n`` is pulsed low for
                            three ``tck`` cycles once, then after one run and
                            after two runs that ended with done 1, and each
                            time the MBIST register must then capture 0 in
                            every bit
test=errcount               Extra and stale micro-ops (R6), saturation, a write
                            during drops
test=stray_uop              A beat holding one 4-byte instruction at byte 12, on
                            an idle thread. A micro-op of that thread, with its
                            epoch, two cycles and then one cycle before the
                            window is on the port must be dropped and counted in
                            ERRCOUNT, and the window's own micro-op must issue.
                            A micro-op in the cycle of its window must retire it
                            and issue, with ERRCOUNT unchanged. On both threads
test=random +seed=1, 2      Random lengths, gaps, branches, stalls, redirects,
                            credit policies and latencies with APB traffic
==========================  =====================================================

The last step of test=core_reset was seen to fail on two altered copies of
the RTL, kept out of the repository. With returning micro-ops ignored for 10
cycles more after the reset period, the first micro-ops after the period, on
the port 7 cycles after the outputs fell, were dropped. The bench without
the step passed all its runs on that copy, and the step failed on a slot
mismatch. With slots withheld for 40 cycles after the period, the step
failed on its count, with no slot for the 40 windows of the first 16 cycles
by cycle 27.

1.3 Figures
-----------

The runs print the figures that the specification's goals read. The values
in this table are from the run of the bench on the RTL at commit a2d2c2f.

==========================  ========  =======  ====================================
Figure                      Value     Limit    Definition
==========================  ========  =======  ====================================
uops_per_kcycle_2t          6000      >= 6000  Slots in the 200 cycles from the first
                                               slot after both queues filled, x 5
uops_per_kcycle_1t          4000      >= 4000  The same with one thread streaming
byte_to_window_cycles       6         <= 7     Accepted beat to its first window
uop_to_slot_cycles          5         <= 7     Micro-op on the port to its slot
==========================  ========  =======  ====================================

2 Sign-off checks
=================

``signoff run signoff/uoq.toml`` runs the bench on the RTL and on the
netlists, coverage, mutants, equivalence, crossings, timing, layout and the
decks. CI runs the lock, design, bench, coverage and mutants checks on every
landing, and the BIST fault map of 3. The state of each check is in the README and in signoff/pending.

2.1 Surviving mutants
---------------------

The mutants check passes its bars with 27 of 30 and 17 of 20 mutants
caught (signoff run --only mutants on the bench of this commit). Six survivors remain. Each was
worked through against the specification, and none changes what the
specification defines at the ports, as the table gives.

=======================================  ===========================================
Mutant                                   Why the bench cannot see it
=======================================  ===========================================
BIST address counter enabled while idle  Only the macro address pins move while the
                                         read and write enables are off, and a start
                                         resets the address.
APB copy of rst_n, first stage never     The APB side sees the end of the core reset
reset                                    one pclk edge sooner; both outcomes are
                                         allowed within four pclk cycles (5.4).
APB acknowledge synchronizer inverted    The toggle is inverted wherever it is read
                                         and compared only with its own copy.
APB write data reloaded every pclk edge  The master holds the write data through the
                                         access phase, far longer than the core
                                         takes to use it.
Aligner row-slot flag forced             The substituted flag comes from a read port
                                         that always holds the staged row, outside
                                         BIST, whose data a flush discards.
APB pready on a core reset one pclk      The access still ends with pslverr, within
cycle later                              the bound of eight pclk cycles.
=======================================  ===========================================

A seventh mutant survived once the bench's clocks started low by declaration,
which shifted its random traffic by one cycle: the aligner's search for an
end mark from byte 12 forced to 0, so that an instruction starting at byte 12
and ending in its beat was held for the next beat. Steady traffic hid it,
because the next beat always came. test=latency now sends a beat holding one
instruction at every offset and length, with nothing after it, and fails that
mutant at the c + 7 bound.

Another control mutant survived the bench of the mended TAP: the core's
copy of ``trst_n`` in the BIST engine never asserted. The TAP clears its
own select and start on ``trst_n``, so only a done left set after an even
number of starts could show it. test=bist_status step (d) pulses ``trst_n``
after zero, one and two ended runs and expects the MBIST register to
capture all zeros, and fails that mutant after two.

3 Project checks
================

The project's own checks cover what ``signoff`` does not. Each prints PASS
or FAIL, fails when it cannot run, and has a make target that runs it on a
bad input and expects the failure.

=======================  ===================  ==================================
Check                    Target               Bad input
=======================  ===================  ==================================
Scan shift through       make sim-scan        a chain cut after 100 flops; a
every chain                                   flop's scan enable tied low
TAP instructions         make sim-tap         ``tap_tdo_en`` tied high
BIST through the TAP     make sim-bist        a macro model with a stuck bit
BIST fail flag of each   make sim-bist-map    micro-op queue 1's compare
macro, on the RTL                             removed; the same compare tied
                                              to 0
Four-state start-up      make sim-start       ``fetch_pick`` without its reset
Floorplan and scan       make check-          a macro turned, a pin moved, a
targets                  floorplan            cell and a wire over the keep-out
Drop at 1.25 x peak      make views           run 05's sign-off report (VSS
load                     (scripts/ir\_        12.7% at 1.25 x)
                         report.py)
Hand-off views read      make check-views     an abstract with ``fetch_valid``
back                                          left out and an obstruction over
                                              the keep-out on M3
=======================  ===================  ==================================

The BIST fault map runs the BIST test of the netlist bench on the RTL with
the stuck-cell model of the macro, 14 times, each time with the stuck cell
in another macro, and expects the MBIST register to capture that macro's
flag and no other (interface, 4.2). The sign-off command's bench cannot
show a fault in the engine's compare: it runs on the fault-free macro
model and does not reach inside the block, so every fail flag stays 0
whether its compare works or not, and no port differs. CI runs the map and
its bad inputs. In ``make sim-bist-map`` on the RTL of the commit that added
the map, all 14 runs passed in 6 s. In ``make sim-bist-map-bad``, with
micro-op queue 1's compare removed all 14 failed, because Icarus leaves the
unassigned flags unknown and the unknown reaches ``tap_tdo``; with that
compare tied to 0 the four runs of micro-op queue 1 failed, each on fail
flags 0x0000 where one of 0x0400 to 0x2000 was expected.

The floorplan check covers utilization, the SLVT share, the keep-out, the
bumps, pin sides and order, macro orientation, routing layers, and the scan
chains and their balance. The views check reads the GDS with KLayout, the
abstract with OpenROAD, and the netlist, parasitics, the constraints of
each mode and the timing models with OpenSTA, and compares one arc of each
interface in the models with the block's own timing.

The table gives the results on the final netlist of run 10, the release
run, whose final DEF and netlist are byte for byte run 08's (``make sim`` on its
6_final.odb, runs/run-10.rst). They were the same on run 08 and on run
06's routed block. ``make check-floorplan`` passed all 13 checks on the
same database, and ``make check-views`` all 12 views.

=================  ===========================================================
Check              Result
=================  ===========================================================
sim_scan           PASS: 8 chains, 699 flops in the longest, 128 bits through
                   each
sim_tap            PASS: IDCODE 0x15551001 after ``trst_n`` and a TMS reset,
                   BYPASS and 13 unused codes one bit, Capture-IR 0001
sim_bist           PASS: March C- on 14 macros, fail flags 0x0000
sim_start          PASS on the RTL and on the netlist
=================  ===========================================================

On an earlier netlist (HEAD_DEPTH 12) the four-state start-up failed: one
read-pointer flop of a micro-op queue stayed unknown through reset, because
synthesis had merged its synchronous reset into logic that also reads the
flop's own output. That is a pessimism of four-state simulation, since
forcing the flop to 0 or to 1 gave 0 at its input both times, but it can
return with any new synthesis, and the check will then fail again.

4 Release 1.1
=============

The RTL, benches and models of the checkout are release 1.1's: the IDCODE
0x25551001 and the behaviour of the interface document, which its five
tests of 1.2 (test=tap_stopped, bist_status, prio_alternate, held_beat and
stray_uop) check. Each of them was seen to fail on the release 1.1 RTL
before the repairs (the failure lines are in the record of run 14). The
release 1.0 RTL and benches, and the patches that made release 1.1's first
hand-off from them, run at commit 295577d, where ``make sim-revision-bad``
checks that each release's TAP test fails on the other release's RTL.

Run 15 laid the 1.1 RTL out and signed off its hand-off. The sign-off
command's bench (12 runs, 17 items), coverage (100% of lines and
branches), mutants (27 of 30 and 17 of 20 control mutants caught, with the
survivors of 2.1) and gate-level simulation passed on it, and ``make sim``
passed on its final netlist: sim_scan (8 chains, 702 flops in the longest,
128 bits through each), sim_tap (IDCODE 0x25551001), sim_bist (fail flags
0x0000) and sim_start on the RTL and the netlist. ``make check-floorplan``
passed all 13 checks, and ``make check-views`` all 12 views.
