# Jejune-UOQ

Jejune-UOQ is the instruction queue, micro-op queue and SMT fetch steering of
an out-of-order x86 core, one per core of a 64-core server processor. It takes
16 predecoded fetch bytes per cycle for two threads, cuts up to four
instructions per cycle into 128-bit decoder windows, queues the returning
64-bit micro-ops and fills six 72-bit rename slots per cycle. It is one flat
ASAP7 block with a 900 MHz core clock, 14 fakeregfile_64x64 macros, scan,
clock gating, memory BIST and an IEEE 1149.1 TAP, with its grid fed from
package bumps.

![Routed block](runs/uoq_routed.png)

The picture shows the hand-off layout of release 1.1 (run 15), with the
standard cells coloured by unit, the byte-queue macro pairs in the north band and the micro-op bank pairs below them, each
marked by queue, thread and bank, the PLL keep-out at the south-east corner
and the seven supply bumps. Most synthesized cells carry no unit in their
names, so each takes the unit of most of its neighbours on small nets. It
is drawn by `make picture` from the final database.

## Release 1.1

Release 1.1 sets the IDCODE version field to 2 (0x25551001), so that a
tester can tell it from release 1.0 (interface, 4.1), and mends
five defects of the RTL at the TAP, the memory BIST status, the merge and
the fetch and decoder ports:

| Unit | Behaviour of release 1.1 | Bench test |
|---|---|---|
| TAP | Update-IR, Update-DR and Test-Logic-Reset act at the falling `tck` edge in their state, so a TAP that stops `tck` in Test-Logic-Reset leaves the MBIST select clear; the MBIST start leaves the TAP at the edge that leaves Update-DR, half a cycle after the select | test=tap_stopped, test=bist_status |
| MBIST status | done captures 1 only for the TAP's latest start, which the engine returns with done, so a capture never pairs an old done with a new run's fail flags | test=bist_status |
| Merge | the alternate priority passes to the other thread after each rename-port cycle with a valid slot, so credits returned in a fixed rhythm cannot starve a thread | test=prio_alternate |
| Fetch input | a beat left on the port at its thread's redirect is dropped when it is accepted, whatever its epoch, also after four redirects in a BIST select | test=held_beat |
| Decoder input | a window counts as outstanding from its own port cycle, so a micro-op in the cycle before its window is dropped and counted | test=stray_uop |

Each test fails on the RTL before the mends and passes on this one
(verification plan, 1.2; the failure lines are in the record of run 14).

The repairs add and rewire registers in five units, so the block was laid
out again by the flow from this RTL rather than changed in metal. The flow
puts each port buffer beside its pin after global placement
(flow/port_buffers.tcl), so that the wire from the logic to the edge lies
inside the timing models' arcs. Run 15 built this layout from commit
316ba87 (runs/run-15.rst) in a copy of run 14's build folder, whose
stage stamps kept synthesis and the floorplan and ran the flow again from
global placement: to the routed block in 1 h 27 min (detailed routing 0
markers after seven passes), then the ECO stage in 1 h 30 min (11 slew
buffers, 159 hold buffers, one cell swapped to a faster Vt, and every
signal net routed again to 0 markers). Commit 55ea1ae took its recorded
figures into runs/signoff.csv, and at that commit:

- `make signoff` on the ECO layout, the hand-off, ended with "every check
  passed": SIGNOFF PASS uoq_eco (31 checks), the views, `make check-views`
  (12 of 12 views; each timing model within 0.4 ps of the block on every
  arc that it compares), `make check-floorplan` (13 of 13) and the scan,
  TAP (IDCODE 0x25551001), BIST and four-state start-up simulations on the
  hand-off netlist.
- `make release` gave SIGNOFF PASS uoq_eco with the release bars: 31 checks
  passed, lock and record (22 of 22 figures equal to runs/signoff.csv)
  among them.

Open or weak:

- The routed block before the ECO misses setup at SS by 11.1 ps on 8
  endpoints, from the flush unit's `uop_thread_q` to the write data of a
  micro-op queue macro, so its own sign-off (`signoff run
  signoff/uoq.toml -D variant=base`) ended SIGNOFF FAIL on slack alone,
  with 28 checks passed. It is not the hand-off: the ECO stage repairs
  setup on the extracted parasitics, and the hand-off has +26.4 ps.
- Hold at FF is +9.0 ps on the hand-off, 1.0 ps under the flow's own 10 ps
  aim. The worst setup path at SS (+26.4 ps) is the one of release 1.0,
  from the redirect port register through the merge to a rename slot
  register.
- The IDCODE is still 0x25551001. A tester cannot tell this layout from the
  metal-only hand-off of release 1.1 below by the IDCODE.

### Release 1.1's first hand-off, a metal-only ECO

Release 1.1 was first made as a metal-only ECO on release 1.0's hand-off
layout, which changed six pins of the TAP's capture logic for the new
IDCODE. Run 12 signed it off (SIGNOFF PASS uoq_r11). It carries the five
defects above. Its release run, run 13, ended unfinished when its machine
was replaced. Its scripts stay in the tree but are no longer part of the
build or CI: eco/r11 (the RTL and bench patches), flow/eco_r11.py,
flow/eco_route.tcl, flow/eco_merge.py, flow/eco_wires.py and
signoff/uoq_r11.toml, with the ECO trial's flow/eco_trial.py and
flow/eco_trial_repair.tcl. They run at commit 295577d (`make r11`, `make
eco-r11-bad`, `make eco-trial`, `make sim-revision-bad` and `make signoff`
there). Its trial of routing only the changed nets of release 1.0's ECO
reached 0 router markers but failed DRC before a fix to the held wires,
and was not run again.

## Release 1.0

Release 1.0 is commit 27dca32, signed off by run 10 (runs/run-10.rst). In
a fresh clone with an empty build folder, `make signoff` rebuilt the block
from RTL to GDS, ran the ECO stage, the sign-off, the views and the
project's checks as one command in 4 h 11 min, with every check passing.
Every stage repeated the recorded marker counts of runs 06 and 08, and the
final DEF and netlist are byte for byte those of run 08. `make release`
(`signoff run signoff/uoq_eco.toml -D variant=eco --release`) ended with
SIGNOFF PASS on that build: 31 checks passed, among them lock and record
(every figure equal to runs/signoff.csv), in func, shift and mbist at SS,
TT and FF. `make check-views` read each hand-off view back. Release 1.0
rebuilds at that commit; later commits carry release 1.1's RTL.

The hand-off is the ECO layout, which adds 89 hold buffers and 5 slew
buffers to the routed block and routes it again. The routed block without
the ECO passed the whole sign-off too (run 09). doc/integration.rst is the
integrator's datasheet. signoff/pending lists no open item.

Closed in this release:

- the outline is frozen and locked (die area 20,930 to 20,931 um2);
- the shift mode times the scan chains' four steps between `clk` and
  `pclk` through their lockup latches for setup and hold, with at least
  4.59 ns of slack (run 09);
- the review case S5 (the shortest decoder round trip right after the core
  reset period) has its bench step;
- the abstract leaves the PLL keep-out free of obstructions on every layer,
  and each view is read back by the tool an integrator would use.

Open or weak:

- The ECO stage routes every signal net again rather than only the changed
  ones, so it is an ECO of placement and netlist, not of wires. It costs
  4.5 ps of setup against the routed block and 1 h 41 min of routing.
  Routing around the old wires did not converge (runs/run-08.rst).
- Hold at FF is +8.7 ps, short of the flow's own 10 ps aim, because the
  reroute moved the worst path after the repair.
- No sign-off mode times a change of `scan_en` or `scan_mode`: each mode
  holds both by case analysis, and only the flow's constraints give
  `scan_en` its budget. There is no capture mode.
- The macros' timing is a typical view derated by 10%, and their power the
  estimate of 1.5 mW each (doc/integration.rst, 10).
- OpenSTA reads the shift and BIST constraints correctly only with the
  kit's sequential Liberty copied without the clock gates' `when`
  condition (flow/seq_lib.tcl), and the Liberty models carry VDD and VSS as
  plain pins (doc/integration.rst, 9).
- A comment in flow/floorplan.mk gave 18,663 um2 of free core where
  doc/floorplan.rst gives 18,672 um2. Release 1.1's commits correct the
  comment. It is a stage input, so a build from those commits runs again
  from the floorplan.
- 3 of 30 mutants and 3 of 20 control mutants survive; doc/verification.rst
  (2.1) works each through.

## Frozen outline

The RTL is frozen at commit ab5e809. From there on an RTL change needs a
reason from a report, a review or a failing test, and its commit message
names it. The outline is fixed with it, and the specification's limits hold
the die area between 20,930 and 20,931 um2:

| Item | Value (um, from the die's lower-left corner) |
|---|---|
| Die | (0, 0) to (204.6, 102.3), 204.6 x 102.3 |
| Core | (1.08, 1.08) to (203.472, 101.25) |
| Keep-out (the core's digital PLL) | (143.262, 0) to (204.6, 27.675), 8.1% of the outline |
| VDD bumps, 16 um pads | (25, 25), (125, 25), (75, 75), (175, 75) |
| VSS bumps, 16 um pads | (75, 25), (25, 75), (125, 75) |

doc/floorplan.rst derives them, and views/uoq_bumps.txt is the bump view.

## Targets

The table gives each target of the specification against the figure of
release 1.1's sign-off on its hand-off layout, run 15 (the ECO layout of
the repaired RTL, `make release` at commit 55ea1ae).

| Target | Limit | Release figure | Measured by |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV | no negative slack | +26.4 ps (func); +87.4 ps (mbist); +3.785 ns (shift) | sign-off |
| Hold at SS and FF | no negative slack | func +24.0 ps at SS, +9.0 ps at FF; every mode at least +9.0 ps | sign-off |
| Static IR drop at 1.25 x peak load | 3% per rail (2.4% at 1 x) | at 1 x: VDD 1.60%, VSS 2.06%; at 1.25 x: VDD 2.01%, VSS 2.58% | sign-off, scaled by scripts/ir_report.py |
| SLVT share | at most 32% of instances | 15.1% (7,299 of 48,265 cells) | make check-floorplan |
| Longest scan chain | within 5% of the mean | 702 against a mean of 701.5 (+0.07%) | make check-floorplan |
| Latency, byte to window | at most 7 cycles | 6 | sign-off bench, test=latency |
| Latency, micro-op to slot | at most 7 cycles | 5 | sign-off bench, test=latency |
| Throughput, two threads | 6000 per 1000 cycles | 6000 | sign-off bench, test=workload |
| Throughput, one thread | 4000 per 1000 cycles | 4000 | sign-off bench, test=single |
| Starting utilization | 48% | 48.1% | make check-floorplan |
| Instances | about 50,000 | 48,279: 48,265 cells without taps, fill and decap, and 14 macros | make check-floorplan |
| Scan shift on the final netlist | every chain shifts | PASS: 8 chains, 128 bits through each | make sim-scan |
| TAP on the final netlist | IEEE 1149.1 instructions | PASS: IDCODE 0x25551001, BYPASS, Capture-IR | make sim-tap |
| BIST on the final netlist | March C- on the 14 macros | PASS: fail flags 0x0000 | make sim-bist |
| Four-state start-up | no unknown control output after reset | PASS on the RTL and on the netlist | make sim-start |

Coverage (every line and branch) and mutants passed in the same sign-off:
27 of 30 mutants caught, and 17 of 20 of the control mutants (verification
plan, 2.1). Power on the workload is 43.54 mW at TT.

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model for the bench, simulation models of the macro and the clock gate |
| tb/ | self-checking testbench |
| constraints/ | SDC: the flow file uoq.sdc and one file per mode (func, shift, mbist) |
| flow/ | OpenROAD flow scripts' configuration and the block's hook scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| scripts/ | floorplan and scan target check, views check, pin table, port-net report, drop report at 1.25 x peak load |
| tests/ | netlist simulations, the BIST fault map on the RTL, and their bad inputs |
| views/ | bump view |
| doc/ | specification, interface, integration datasheet, floorplan, verification plan, review |
| runs/ | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
with OpenROAD and the OpenROAD flow scripts ($FLOW_HOME, platform asap7),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, patch and
Python 3. Only SIGNOFF PASS from `signoff run` on the hand-off's
configuration, signoff/uoq_eco.toml, is a sign-off.

## Commands

The test command, which CI runs through `.ci/run`:

    make -j2 ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through global placement with its checks, `signoff run --early` on the placed
database, the floorplan check on a bad input, and the BIST fault map on the
RTL (`make sim-bist-map`) with its two bad inputs. Other targets:

| Target | Does |
|---|---|
| make place | synthesis, floorplan, power grid, scan, placement |
| make final | clock tree, routing, fill, final report and GDS |
| make eco | the ECO on the routed block, which is the hand-off: hold and slew repair on its extracted parasitics, then routing again |
| make views | hand-off views, with the drop report at 1.25 x peak load |
| make check-views | each view read back by KLayout, OpenROAD or OpenSTA, one PASS or FAIL line a view |
| make check-views-bad | the same check on an abstract with a pin left out and an obstruction over the keep-out, expected to fail |
| make release | the sign-off command with the release bars (`--release`) on the hand-off |
| make paths | worst path of each unit-to-unit class on the hand-off layout, in each mode |
| make signoff | everything to GDS and through the ECO, then the sign-off command, the views, their check and the project's checks on the hand-off (HANDOFF=base stops at the routed block; SIGNOFF_FLAGS=--record writes a configuration's figures) |
| make check-floorplan | floorplan and scan targets on a database (DATABASE=) |
| make sim | scan shift, TAP, BIST and four-state simulations on the netlist, and the BIST fault map |
| make sim-bist-map | the BIST fault map: the RTL with one stuck cell in each of the 14 macros in turn, each run expected to capture exactly that macro's fail flag through the TAP |
| make sim-bad | the same checks on bad inputs, each expected to fail |
| make picture | the README's layout picture of the hand-off layout (PICTURE_DATABASE=, PICTURE=) |

CI (`.ci/run`, which runs `make -j2 ci`) passed in 6 min 42 s in a fresh
clone with an empty HOME at commit 8eae0b4, with the default thread counts
(NUM_CORES=8 for the flow, CI_CORES=4 for the sign-off command), alone on
the machine. Later commits change only this README and records.
