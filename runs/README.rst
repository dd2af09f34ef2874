.. ---------------------------------------------------------------------------
.. README.rst  -  table of runs
.. ---------------------------------------------------------------------------

==================
Runs of the Block
==================

Each row is one run of the flow or the sign-off command, with the commit that
it ran. Slacks are at SS for setup and at the worst corner for hold, from the
flow's own timing up to run 02 and from the sign-off command from run 03 on.
The record of each run that decided something is in this folder, named by
its number. ``signoff.csv`` holds the figures that the sign-off command
compares each run with.

The following table lists the runs.

====  ========  ===============  =======  =====  =======  ========  =====  ==========  =================================
Run   Commit    Stage reached    WNS ps   TNS    Hold ps  Overflow  DRC    Area um2    Record
====  ========  ===============  =======  =====  =======  ========  =====  ==========  =================================
01    35587d7   synthesis        -        -      -        -         -      6,158       01-first-synthesis.rst
02    331f00f   placement        +14.2    0      +3.2     -         -      -           02-first-placement.rst
03    331f00f   GDS, sign-off    +31.6    0      +4.5     40        0      8,739       03-first-signoff.rst
04    6e1d472   GDS, slack       +44.9    0      +11.6    -         -      8,146       04-hold-buffers.rst
05    331f00f   placement        -417.6   -1463  -        -         -      -           05-thread-regions.rst
06    6e1d472   GDS, sign-off    +44.9    0      +11.6    -         0      8,146       06-make-signoff.rst
07    3065188   GDS, sign-off    +54.2    0      +11.8    62        0      8,102       07-signoff-pass.rst
08    9e558be   GDS, sign-off    +46.8    0      +11.7    63        0      8,092       08-loop-nets.rst
09    6e1ee5d   GDS, sign-off    +46.2    0      +10.0    0         0      8,051       09-die-and-congestion.rst
10    42e44cc   GDS, sign-off    +44.0    0      +10.1    0         0      8,065       10-closure-signoff.rst
11    7f1131a   GDS, release     +44.0    0      +10.1    0         0      8,065       11-release.rst
12    6131661   power report     +44.0    0      +10.1    0         0      8,065       12-power-baseline.rst
13    77ef139   GDS, trials      +24.1    0      +10.7    0 to 6    0      -           13-power-recovery.rst
14    dc2fcc3   GDS, sign-off    +25.7    0      +16.6    0         0      8,046       14-release-record.rst
15    df7ef2e   GDS, release     +25.7    0      +16.6    0         0      8,046       15-release-first.rst
16    6805365   GDS, release     +25.7    0      +16.6    0         0      8,046       16-release.rst
17    96ca8c0   GDS, ECO         +22.1    0      +15.2    1         -      -           17-grade-900-baseline.rst
18    16e3685   GDS, steps       +26.6    0      +10.5    0         0      7,959       18-grade-900-closure.rst
19    16e3685   global route     -        -      -        0 to 41   -      -           19-grade-900-routing.rst
20    e66dcdb   GDS, sign-off    +26.6    0      +10.5    0         0      7,959       20-grades-signoff.rst
21    7a9c8a4   GDS, release     +26.6    0      +10.5    0         0      7,959       21-release-1.2.rst
22    c70accd   GDS, ECO         +24.7    0      +16.6    0         -      -           22-bases-with-spares.rst
23    c70accd   global route     -        -      -        0 to 1    -      -           23-seed-trials.rst
24    fbf353b   GDS, trials      +22.5    0      -        -         -      -           24-eco-trials.rst
25    0bf8582   GDS, sign-off    +26.9    0      +15.4    0         0      8,053       25-eco-both-grades.rst
26    bc3910c   GDS, release     +26.9    0      +15.4    0         0      8,053       26-release-1.3.rst
27    0dcd750   global route     -        -      -        0 to 12   -      -           27-derivative-floorplan.rst
28    8dcd237   GDS, sign-off    +28.6    0      +14.4    0         0      8,082       28-derivative-closure.rst
29    66983a2   GDS, release     +28.6    0      +14.4    0         0      8,082       29-release-1.4.rst
30    cc09a0c   GDS, trials      -        -      -        0 to 6    -      -           30-256x32-floorplan.rst
31    9a83a53   GDS, sign-off    +27.9    0      +14.8    0         0      8,123       31-256x32-closure.rst
32    9edcd01   GDS, release     +27.9    0      +14.8    0         0      8,123       32-release-1.5.rst
33    6cc0937   GDS, sign-off    +32.6    0      +15.8    -         0      8,026       33-selection-rebuild.rst
34    ce7396c   GDS, release     +32.6    0      +15.8    -         0      8,026       34-release-1.6.rst
====  ========  ===============  =======  =====  =======  ========  =====  ==========  =================================

Area is the standard-cell area (synthesized in run 01, placed from run 03 on).
Run 05 row gives the worse of its two trials (TNS in ns). Run 12 measured
the release 1.0 layout of run 11. Run 13 row gives the worst of its trials
that the sign-off command judged (t2 to t4) and the overflow of the release
settings over three placer seeds. Runs 17 to 21 are of the 900 MHz grade
(1111 ps), and their rows give its figures: run 17 the release 1.1 flow at
1111 ps, by the ECO's own checks; run 18 its last step; run 19 the overflow
of every trial over three seeds; runs 20 and 21 also signed off the 850 MHz
grade, whose figures equal run 16's. Runs 22 to 26 are of release 1.3,
and their rows give the 850 MHz grade's figures, the 900 MHz grade's being
in each record: run 22 the bases with spare cells by the flow's report
after the ECO; run 23 the overflow of both grades over three seeds, first
route and after the repairs; run 24 the metal-only change's last trial by
the flow's report; run 25 the sign-off command's figures of the 850 MHz
change (its base: +27.0 ps, +15.4 ps, 8,053 um2; the 900 MHz base and
change: +28.8 and +28.7 ps, +16.0 ps, 8,157 um2), with the spare cells in
the area; run 26 the release runs of all four
configurations, whose figures equal run 25's (the row gives the 850 MHz
change's). Runs 27 to 29 are of release 1.4, the 2:1 derivative of the
900 MHz grade, and their rows give its figures: run 27 the overflow of its
floorplan trials, from the first plan's 12 tracks to none with the kept
floorplan on seeds 1 to 3; run 28 its closure, with the spare cells in the
area; run 29 the release runs of the derivative and of both strip grades,
base and change, whose figures equal runs 28 and 26 (the row gives the
derivative's). Runs 30 and 31 are of release 1.5, the 256x32 derivative
of the 850 MHz grade: run 30 the overflow of its ten floorplan and clock
trials after the repairs, from six tracks to none with the kept floorplan
on seeds 1 to 3; run 31 its sign-off before the freeze, with the spare
cells in the area; run 32 the release runs of both derivatives and both
strip grades, base and change, whose figures equal runs 31, 26 and 28 (the
row gives the 256x32 derivative's). Runs 33 and 34 are of release 1.6,
the redirect-selection change, and their rows give the 850 MHz strip's base:
run 33 the rebuilds of every configuration from commit 6cc0937 on, with the
four mends of the flow that they needed, up to the freeze (commits ce7396c
and 3af7daf); run 34 the release runs from fresh clones of commits ce7396c
and 3af7daf. A dash is a figure that the run did not report.
Overflow is the global router's overflow in tracks before detailed routing
(up to run 08 where its first route ends, from run 09 on after its last
incremental route).
DRC counts the markers that the sign-off deck judges.
