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

The picture shows the hand-off layout of release 1.1 (runs/run-12.rst),
with the standard cells coloured by unit, the byte-queue macro pairs in
the north band and the micro-op bank pairs below them, each marked by
queue, thread and bank, the PLL keep-out at the south-east corner and the
seven supply bumps. It shows no signal wires, so it is byte for byte the
picture of release 1.0 (runs/run-10.rst), whose cells release 1.1 keeps.
Most synthesized cells carry no unit in their names, so each takes the
unit of most of its neighbours on small nets. It is drawn by `make
picture` from the final database.

## Release 1.1, signed off; its release run is open

Release 1.1 changes the IDCODE version field from 1 to 2 (0x25551001), so
that a tester can tell it from release 1.0 (doc/interface.rst, 4.1). It is
made as a metal-only ECO on release 1.0's hand-off layout. Run 12
(runs/run-12.rst) signed it off from the files of commit 9d1a47e; commit
bb9022f adds its figures to runs/signoff.csv. Its release run, a clean
`make signoff` of 9d1a47e, is not yet complete (run 13, below).

- The change is a patch, eco/r11/rtl.patch, which `make r11-source` applies
  to a copy of the RTL in build/eco/r11. The RTL, benches and flow of
  release 1.0 stay as they are, so that `HANDOFF=eco` still rebuilds
  release 1.0. eco/r11/bench.patch makes the copies of the bench and the
  netlist simulations expect the new code. `make sim-revision-bad` shows
  that each release's TAP test fails on the other release's RTL.
- The ECO stage (`make r11`, flow/eco_r11.py) finds the TAP data
  register's flops by name and their capture cells through their D pins,
  checks each cell's function, and reconnects six pins of five existing
  cells. It adds, removes, resizes and moves no cell. Only the five nets on
  those pins are routed again, in a scratch copy where every other net is
  held as special wiring (flow/eco_route.tcl), and the routes are copied
  back (flow/eco_merge.py). `make eco-r11-bad` shows that the edit refuses
  its own result.
- signoff/uoq_r11.toml judges the 1.1 hand-off against the 1.1 RTL, with
  release 1.0's hand-off as its [frozen] start, keeping ports, clock tree,
  placement, pins, pin order, outline and base layers, and goals of no
  cell added, removed, resized or moved and at most five nets rerouted.

Closed in run 12:

- Release 1.0 rebuilds. Its ECO stage, run on run 11's rebuilt routed
  block, made the same repair as run 10 (94 cells) and repeated its router
  marker counts pass for pass (16,741 to 0 in seven passes). The sign-off
  command found all 22 recorded figures of release 1.0 equal.
- On that hand-off the 1.1 ECO stage took 6 min 24 s, of which the router
  took 16 s, with 0 markers.
- `signoff run signoff/uoq_r11.toml -D variant=r11` ended with SIGNOFF
  PASS uoq_r11 (30 checks passed) in func, shift and mbist at SS, TT and
  FF: frozen with 0 cells added, removed, resized or moved and 5 nets
  rerouted, equivalence with the 1.1 RTL, LVS, DRC with 0 errors. Every
  figure equals release 1.0's but the synthesis cell count of the 1.1 RTL
  (44,655 against 44,677) and the wire length (+4 um).
- `make release` (the release bars) ended with SIGNOFF PASS uoq_r11 at
  commit bb9022f: 31 checks passed, among them lock and record, with
  every figure equal to the recorded ones.
- The scan, TAP (IDCODE 0x25551001), BIST and four-state start-up
  simulations passed on the 1.1 netlist, and `make check-floorplan` passed
  its 13 checks.
- `make views` and `make check-views` (12 of 12) on the 1.1 hand-off. Its
  abstract, constraints and bump view are byte for byte release 1.0's, the
  netlist differs in the six reconnected pins only, and the timing models
  only on the six TAP pins, by at most 0.054 ps.

Open:

- The release run, run 13 (runs/run-13.rst): `make signoff
  SIGNOFF_FLAGS=--record` in a fresh clone of commit 9d1a47e with an empty
  build folder, then `make release`, `make check-views`, `make sim` and
  `make picture`. On this machine it takes about 8 h 30 min, more than a
  working session. Its routed block repeated run 11's byte for byte, and
  it was in release 1.0's ECO stage, with run 12's marker count after the
  first pass, when this was written. A stop of the machine ends it, and
  it resumes in the same clone with the same command, at the first stage
  that had not ended (release 1.0's ECO, about 3 h 40 min here). If the
  clone is lost, it must start again from an empty build folder. Until it ends, release 1.1 is signed off
  on run 12, whose release 1.0 hand-off came from another clone, not on a
  clean build.
- Release 1.0's ECO keeps its full reroute, since 1.0 is released as it
  is. Whether the routing of the 1.1 ECO could replace it is not yet
  shown. In a trial (`make eco-trial`, runs/run-11.rst) release 1.0's
  repair, with only its changed nets and two held neighbours routed again,
  reached 0 router markers in six passes. It kept the routed block's setup
  (+34.3 ps against +29.5 ps after the full reroute), and hold at FF
  reached +10.0 ps against +8.7 ps. frozen, slack and LVS passed, but DRC
  failed with 20 spacing errors. The held wires had lacked the router's
  patches, which the flow now adds. The 1.1 ECO, run with them, passed
  DRC with 0 errors both on the routed block (run 11) and on release 1.0's
  hand-off (run 12). The trial was not run again with that change.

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
TT and FF. `make check-views` read each hand-off view back. Commits after
27dca32 change only documents and records.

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
release 1.1's sign-off, run 12 (runs/run-12.rst), on its hand-off layout
(the ECO stage of commit 9d1a47e). Release 1.0's release run, run 10 at
commit 27dca32, gave the same figures, but for the IDCODE. Release 1.1's
own release run (run 13) is not yet complete.

| Target | Limit | Release figure | Measured by |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV | no negative slack | +29.5 ps (func); +62.2 ps (mbist); +3.829 ns (shift) | sign-off |
| Hold at SS and FF | no negative slack | +28.1 ps at SS, +8.7 ps at FF, in every mode; lockup steps in shift at least +4.77 ns | sign-off; lockup steps in run 09 |
| Static IR drop at 1.25 x peak load | 3% per rail (2.4% at 1 x) | at 1 x: VDD 1.36%, VSS 2.05%; at 1.25 x: VDD 1.70%, VSS 2.56% | sign-off, scaled by scripts/ir_report.py |
| SLVT share | at most 32% of instances | 13.9% (6,629 of 47,859 cells) | make check-floorplan |
| Longest scan chain | within 5% of the mean | 699 against a mean of 698.9 (+0.02%) | make check-floorplan |
| Latency, byte to window | at most 7 cycles | 6 | sign-off bench, test=latency |
| Latency, micro-op to slot | at most 7 cycles | 5 | sign-off bench, test=latency |
| Throughput, two threads | 6000 per 1000 cycles | 6000 | sign-off bench, test=workload |
| Throughput, one thread | 4000 per 1000 cycles | 4000 | sign-off bench, test=single |
| Starting utilization | 48% | 48.0% | make check-floorplan |
| Instances | about 50,000 | 47,873: 47,859 cells without taps, fill and decap, and 14 macros | make check-floorplan |
| Scan shift on the final netlist | every chain shifts | PASS: 8 chains, 128 bits through each | make sim-scan |
| TAP on the final netlist | IEEE 1149.1 instructions | PASS: IDCODE 0x25551001, BYPASS, Capture-IR | make sim-tap |
| BIST on the final netlist | March C- on the 14 macros | PASS: fail flags 0x0000 | make sim-bist |
| Four-state start-up | no unknown control output after reset | PASS on the RTL and on the netlist | make sim-start |

Coverage (every line and branch) and mutants passed in the same sign-off:
27 of 30 mutants caught, and 17 of 20 of the control mutants
(doc/verification.rst, 2.1).

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model for the bench, simulation models of the macro and the clock gate |
| tb/ | self-checking testbench |
| constraints/ | SDC: the flow file uoq.sdc and one file per mode (func, shift, mbist) |
| flow/ | OpenROAD flow scripts' configuration and the block's hook scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| scripts/ | floorplan and scan target check, views check, pin table, drop report at 1.25 x peak load |
| tests/ | netlist simulations and their bad inputs |
| views/ | bump view |
| doc/ | specification, interface, integration datasheet, floorplan, verification plan, review |
| runs/ | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
with OpenROAD and the OpenROAD flow scripts ($FLOW_HOME, platform asap7),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, patch and
Python 3. Only SIGNOFF PASS from `signoff run` on a hand-off's configuration
is a sign-off: signoff/uoq_eco.toml for release 1.0 and signoff/uoq_r11.toml
for release 1.1.

## Commands

The test command, which CI runs through `.ci/run`:

    make -j2 ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through global placement with its checks, `signoff run --early` on the placed
database and the floorplan check on a bad input. Other targets:

| Target | Does |
|---|---|
| make place | synthesis, floorplan, power grid, scan, placement |
| make final | clock tree, routing, fill, final report and GDS |
| make eco | release 1.0's ECO on the routed block: hold and slew repair on its extracted parasitics, then routing again |
| make r11-source | release 1.1's RTL, benches and models: a copy with eco/r11's patches applied |
| make synth_r11 | release 1.1's RTL synthesized, for the sign-off's equivalence check |
| make r11 | release 1.1's metal-only ECO on release 1.0's hand-off |
| make eco-r11-bad | the same edit on its own result, expected to fail |
| make eco-trial | trial: release 1.0's repair with only its changed nets routed again |
| make sim-revision-bad | each release's TAP test on the other release's RTL, expected to fail |
| make views | hand-off views, with the drop report at 1.25 x peak load |
| make check-views | each view read back by KLayout, OpenROAD or OpenSTA, one PASS or FAIL line a view |
| make check-views-bad | the same check on an abstract with a pin left out and an obstruction over the keep-out, expected to fail |
| make release | the sign-off command with the release bars (`--release`) on the hand-off |
| make paths | worst path of each unit-to-unit class on the hand-off layout, in each mode |
| make signoff | everything to GDS and through both ECOs, then the sign-off command, the views, their check and the project's checks on release 1.1 (HANDOFF=eco stops at release 1.0, HANDOFF=base at the routed block; SIGNOFF_FLAGS=--record writes a configuration's first figures) |
| make check-floorplan | floorplan and scan targets on a database (DATABASE=) |
| make sim | scan shift, TAP, BIST and four-state simulations on the netlist |
| make sim-bad | the same checks on bad inputs, each expected to fail |
| make picture | the README's layout picture of the hand-off layout (PICTURE_DATABASE=, PICTURE=) |

CI (`.ci/run`, which runs `make -j2 ci`) passed in 24 min 19 s in a fresh
clone with an empty HOME at commit ff97f9e, with the default thread counts
(NUM_CORES=8 for the flow, CI_CORES=4 for the sign-off command), at low
priority beside a sign-off run and a rebuild on a machine about half as
fast as run 10's. At commit 6991dcb, alone on the faster machine, it took
8 min 42 s.
