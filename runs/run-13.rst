====================================================
Run 13: release 1.1's release run (ended unfinished)
====================================================

Run 13 is the release run of release 1.1: one ``make signoff`` in a fresh
clone of commit 9d1a47e beside the lock, with build/ a link to a new,
empty folder, and no commit pulled into it. It runs with the defaults
(HANDOFF=r11, NUM_CORES=8, ECO_CORES=7, R11_CORES=7, SIGNOFF_CORES=8) and
``SIGNOFF_FLAGS=--record``, because commit 9d1a47e holds no recorded
figures of uoq_r11 yet. Run 12's figures were recorded later, in commit
bb9022f, so this run's recorded figures can be compared with them.

The run began at 20:17:51 UTC. On this machine it takes about eight and
a half hours, more than a working session. Each stage is stamped by the
content of its inputs, so a stopped run resumes at the first stage that
had not ended, in the same clone with the same command.

1 Stages so far
===============

=================  =============  =================================================
Stage              Ended after    Result
=================  =============  =================================================
Synthesis          4 min          cells and netlist as run 11 (only the RTL paths
                                  in its source attributes differ)
Floorplan, grid    6 min
Placement          16 min
Clock tree         24 min
Global route       37 min
Detailed route     4 h 01 min     16,779, 2,207, 1,726, 105, 33, 13, 13, 0
                                  markers, as in runs 06, 07, 10 and 11
Final report, GDS  4 h 05 min
Release 1.0 ECO    under way      16,741 markers after the first pass, as in runs
                                  08, 10 and 12
=================  =============  =================================================

The routed block's final DEF and netlist are byte for byte those of run
11's rebuild of commit adb6512 (SHA-256 b91208ef... and 86a125f9..., the
checksums recorded in runs/run-11.rst).

2 End
=====

The run was stopped in release 1.0's ECO stage, and its machine was then
replaced, so its clone and build folder were lost. It was not resumed.
Release 1.1's RTL was then repaired in five places, which a metal-only ECO
on release 1.0's layout cannot carry, and the block was laid out again by
the flow from that RTL in run 14. This run's figures therefore
sign off nothing, and the metal-only hand-off of release 1.1 has no release
run.
