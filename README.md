# Jejune-UOQ

Jejune-UOQ is the instruction queue, micro-op queue and SMT fetch steering of
an out-of-order x86 core, one per core of a 64-core server processor. It takes
16 predecoded fetch bytes per cycle for two threads, cuts up to four
instructions per cycle into 128-bit decoder windows, queues the returning
64-bit micro-ops and fills six 72-bit rename slots per cycle. It is one flat
ASAP7 block with a 900 MHz core clock, 14 fakeregfile_64x64 macros, scan,
clock gating, memory BIST and an IEEE 1149.1 TAP, with its grid fed from
package bumps.

![Placed block](runs/uoq_placed.png)

The picture shows the placed block at HEAD_DEPTH 16 (runs/run-02.rst): byte-queue macro pairs
in the north band, micro-op bank pairs below them, the keep-out at the
south-east corner and the seven supply bumps.

**The block is not signed off.** Run 05 (runs/run-05.rst) routed the block
with no marker and ran the whole sign-off on it. Every check passed except
the static drop (VSS 10.1% against 2.4%), the slew limit on two nets and the
record of figures. The grid (commit de7f2ca) and the ECO stage (commit
aefd087) were changed for those misses, and the block is being routed again
with them. signoff/pending lists every open item.

## Targets

The table gives each target of the specification against the latest figure
and the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV | no negative slack | +18.9 ps (sign-off, func) | runs/run-05.rst |
| Hold at SS and FF | no negative slack | +3.7 ps at SS, +0.96 ps at FF (sign-off) | runs/run-05.rst |
| Static IR drop at 1.25 x peak load | 3% per rail (2.4% at 1 x) | at 1 x: VDD 4.08%, VSS 10.1% (miss); new grid on run 05's routing, drop check alone: VDD 1.40%, VSS 2.09% | runs/run-05.rst |
| SLVT share | at most 32% of instances | 13.9% | runs/run-04.rst |
| Longest scan chain | within 5% of the mean | 699 against a mean of 698.9 (+0.02%) | runs/run-04.rst |
| Latency, byte to window | at most 7 cycles | 6 | bench, test=latency |
| Latency, micro-op to slot | at most 7 cycles | 5 | bench, test=latency |
| Throughput, two threads | 6000 per 1000 cycles | 6000 | bench, test=workload |
| Throughput, one thread | 4000 per 1000 cycles | 4000 | bench, test=single |
| Starting utilization | 48% | 48.0% | runs/run-02.rst |
| Instances | about 50,000 | 48,802 placed cells and 14 macros, without fill (sign-off) | runs/run-05.rst |

The bench figures are from sign-off run 05 at commit a84187b, whose bench
is that of commit 514f6ad. Coverage and mutants passed there (27 of 30 and
17 of 20 mutants caught).

## Layout

| Path | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model for the bench, simulation models of the macro and the clock gate |
| tb/ | self-checking testbench |
| constraints/ | SDC: the flow file uoq.sdc and one file per mode (func, shift, mbist) |
| flow/ | OpenROAD flow scripts' configuration and the block's hook scripts |
| signoff/ | sign-off configuration, locked limits and open items |
| scripts/ | floorplan and scan target check |
| tests/ | netlist simulations and their bad inputs |
| views/ | bump view |
| doc/ | specification, interface, integration notes, verification plan, review |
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
| make eco, make views | ECO on the routed block, hand-off views (written, not yet run) |
| make signoff | everything to GDS, then the sign-off command and the project's checks (not yet run) |
| make check-floorplan | floorplan and scan targets on a database (DATABASE=) |
| make sim | scan shift, TAP, BIST and four-state simulations on the netlist |
| make sim-bad | the same checks on bad inputs, each expected to fail |
| make picture | the layout picture in runs/ |

CI (`make -j2 ci`) took 19 min 40 s in a fresh clone with an empty HOME and
three cores for each half.
