==================
Jejune-UOQ runs
==================

Each run that decided something has a record beside this file. The table
gives the stage each run reached and its main figures. Setup is the worst
slack at the slow corner in the functional mode, hold the worst at the fast
corner, both from the flow's own timing unless the record says otherwise.
Area is the placed standard-cell area without taps, fill and decap. DRC is
the count of sign-off's DRC errors on the routed GDS, in the windows that
it samples (the detailed router's own markers are in each record).

=====  =======  ==========  ==========  ========  ========  ========  =====  ======  =========
Run    Commit   Stage       HEAD_DEPTH  WNS (ps)  TNS (ps)  Hold      Over-  DRC     Area
                                                            (ps)      flow            (um2)
=====  =======  ==========  ==========  ========  ========  ========  =====  ======  =========
01     5c3fb05  placement   12          +119      0         -7.7      --     --      5,667
02     e6914be  placement   16          +110      0         -8.1      --     --      6,081
03     aa97f85  global      16          +10.6     0         +10.0     0      --      6,597
                route
04     3c10f11  global      16          +33.7     0         +9.9      0      --      6,603
                route
05     a84187b  routed,     16          +18.9     0         +0.96     0      0       6,646
                sign-off
06     28f0cd5  routed,     16          +34.0     0         +5.9      0      0       6,631
                sign-off
07     2094540  clean       16          +34.0     0         +5.9      0      0       6,631
                make
                signoff
08     00a681b  ECO,        16          +29.5     0         +8.7      0      0       6,638
                sign-off
09     663acad  sign-off    16          +29.5     0         +8.7      0      0       6,638
                of 08,
                shift
                steps
                timed
10     27dca32  clean       16          +29.5     0         +8.7      0      0       6,638
                make
                signoff,
                release
11     adb6512  routed      16          +34.0     0         +5.9      0      0       6,631
       ff97f9e  block;
                1.1 ECO
                on it
12     adb6512  1.0 ECO     16          +29.5     0         +8.7      0      0       6,638
       9d1a47e  rebuilt;
                1.1 ECO,
                sign-off,
                release
13     9d1a47e  1.1         16          +34.0     0         +5.9      0      --      6,631
                release
                run, ended
                unfinished
14     1a63adc  repaired    16          +15.8     0         +2.1      0      0       6,714
       47de4e3  1.1 RTL
                laid out,
                ECO,
                sign-off,
                release
15     316ba87  port        16          +26.4     0         +9.0      0      0       6,690
       55ea1ae  buffers
                at pins,
                laid out,
                ECO,
                sign-off,
                release
=====  =======  ==========  ==========  ========  ========  ========  =====  ======  =========

The figures of runs 05 to 10 are sign-off's on the routed block (setup at
SS, hold at FF, both in the functional mode), and their area is sign-off's
placed cell area. Their detailed routes ended with no marker. Run 05's
static drop (VSS 10.1%) and two slow nets led to the grid and repair
changes of commits de7f2ca and aefd087 (runs/run-05.rst). Run 06 routed the
block with them and passed the whole sign-off (runs/run-06.rst).
runs/signoff.csv holds its figures, written by ``signoff run --record``.
Run 07 rebuilt the block from a clean checkout with ``make signoff`` and
repeated run 06 exactly (runs/run-07.rst). Run 08 is the ECO stage on that
block, which added 89 hold buffers and 5 slew buffers and routed every net
again, and its layout is the hand-off (runs/run-08.rst). Run 09 signed off
both layouts again once the shift mode timed the scan chains' steps between
``clk`` and ``pclk`` through their lockup latches (runs/run-09.rst). Run 10
is the release run: ``make signoff`` rebuilt the block and its ECO layout
from an empty build folder as one command, repeated runs 06 and 08 exactly,
and the release bars passed on it (runs/run-10.rst).
Run 11 rebuilt release 1.0 from an empty build folder up to its routed
block, which repeated run 10 marker for marker, and ran release 1.1's
metal-only ECO on that block in its place (runs/run-11.rst).
Run 12 ran release 1.0's ECO stage on run 11's routed block, which
repeated run 10 marker for marker and matched its 22 recorded figures, made
release 1.1 on it by the metal-only ECO, and signed it off with the
release bars (runs/run-12.rst). Run 13, the release run of release 1.1
from an empty build folder, ended unfinished in release 1.0's ECO stage
when its machine was replaced (runs/run-13.rst). Run 14 laid out release
1.1's RTL with its five repairs from an empty build folder, ran the ECO
stage, and signed the ECO layout off with the release bars; its setup and
hold are the ECO layout's (runs/run-14.rst). Its hand-off failed the view check on
one timing-model arc. Run 15 laid release 1.1 out again with each port
buffer placed at its pin, from global placement on, and its ECO layout,
which replaces run 14's as the hand-off, passed ``make signoff`` as a
whole and the release bars; its setup and hold are the ECO layout's
(runs/run-15.rst).
