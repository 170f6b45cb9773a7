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

The picture shows the hand-off layout, the ECO layout of run 08
(runs/run-08.rst), with the standard cells coloured by unit, the byte-queue
macro pairs in the north band and the micro-op bank pairs below them, each
marked by queue, thread and bank, the PLL keep-out at the south-east corner
and the seven supply bumps. Most synthesized cells carry no unit in their
names, so each takes the unit of most of its neighbours on small nets. It
is drawn by `make picture` from the final database.

**Signed off.** The hand-off is the ECO layout of run 08, which adds 89
hold buffers and 5 slew buffers to the routed block and routes it again.
Run 09 signed it off again at commit 663acad, after the shift mode came to
time the scan chains' steps between `clk` and `pclk` through their lockup
latches: `signoff run signoff/uoq_eco.toml -D variant=eco` ended with
SIGNOFF PASS (30 checks, in func, shift and mbist at SS, TT and FF, with
the comparison against the routed block), and `signoff run
signoff/uoq.toml` passed on the routed block (29 checks). The floorplan
check and the netlist simulations pass on the ECO layout (run 08).
`make signoff` rebuilt the routed block from a clean checkout in run 07; a
clean run of `make signoff` with the ECO as its default, from an empty
build folder, is run 10, under way for release 1.0. signoff/pending lists
no open item.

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

The table gives each target of the specification against the latest figure
and the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV | no negative slack | +29.5 ps (sign-off, func) | runs/run-09.rst |
| Hold at SS and FF | no negative slack | +28.1 ps at SS, +8.7 ps at FF (sign-off, every mode); lockup steps in shift +4.77 ns at SS, +4.85 ns at FF | runs/run-09.rst |
| Static IR drop at 1.25 x peak load | 3% per rail (2.4% at 1 x) | at 1 x: VDD 1.36%, VSS 2.05%; at 1.25 x: VDD 1.70%, VSS 2.56% | runs/run-08.rst |
| SLVT share | at most 32% of instances | 13.9% | runs/run-08.rst |
| Longest scan chain | within 5% of the mean | 699 against a mean of 698.9 (+0.02%) | runs/run-08.rst |
| Latency, byte to window | at most 7 cycles | 6 | bench, test=latency |
| Latency, micro-op to slot | at most 7 cycles | 5 | bench, test=latency |
| Throughput, two threads | 6000 per 1000 cycles | 6000 | bench, test=workload |
| Throughput, one thread | 4000 per 1000 cycles | 4000 | bench, test=single |
| Starting utilization | 48% | 48.0% | runs/run-02.rst |
| Instances | about 50,000 | 47,873: 47,859 cells without taps, fill and decap, and 14 macros (make check-floorplan) | runs/run-08.rst |

The bench figures are from the sign-off of run 09 at commit 663acad.
Coverage (every line and branch) and mutants passed there: 27 of 30 mutants
caught, and 17 of 20 of the control mutants (doc/verification.rst, 2.1).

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
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. Only
SIGNOFF PASS from `signoff run signoff/uoq.toml` is a sign-off.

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
| make eco | ECO on the routed block: hold and slew repair on its extracted parasitics, then routing again |
| make views | hand-off views of the ECO layout, with the drop report at 1.25 x peak load |
| make check-views | each view read back by KLayout, OpenROAD or OpenSTA, one PASS or FAIL line a view |
| make check-views-bad | the same check on an abstract with a pin left out and an obstruction over the keep-out, expected to fail |
| make release | the sign-off command with the release bars (`--release`) on the hand-off |
| make paths | worst path of each unit-to-unit class on the hand-off layout, in each mode |
| make signoff | everything to GDS and through the ECO, then the sign-off command, the views, their check and the project's checks (HANDOFF=base stops at the routed block) |
| make check-floorplan | floorplan and scan targets on a database (DATABASE=) |
| make sim | scan shift, TAP, BIST and four-state simulations on the netlist |
| make sim-bad | the same checks on bad inputs, each expected to fail |
| make picture | the README's layout picture of the hand-off layout (PICTURE_DATABASE=, PICTURE=) |

CI (`.ci/run`, which runs `make -j2 ci`) passed in 10 min 51 s in a fresh
clone with an empty HOME at commit 51670c2, with the default thread counts
(NUM_CORES=8 for the flow, CI_CORES=4 for the sign-off command), at low
priority beside a detailed route.