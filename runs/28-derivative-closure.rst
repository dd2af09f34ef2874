.. ---------------------------------------------------------------------------
.. 28-derivative-closure.rst  -  closure and freeze of the 2:1 derivative
.. ---------------------------------------------------------------------------

============================================
Run 28: Closure and Freeze of the Derivative
============================================

1. What was run
===============

A clean ``make signoff GRADE=900 OUTLINE=2to1 THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 8dcd237 with an empty
home folder (45 minutes). It built the derivative from synthesis of the
patched RTL to the ECO, its views and their read-back, ran
``signoff/fetch_predictor_900_2to1.toml``, the project's own sign-off
scripts and the path report. The placer seeds 2 and 3 of the same commit
were taken through global routing in a second clone. The freeze followed on
the same build: ``make base-digest``, the built abstract copied as the pin
reference ``views/release-1.4/fetch_predictor_900_2to1.lef``, and the views,
``signoff.csv`` rows, spare-cell list and picture committed (commit
2d48cd4).

2. Path to the kept layout
==========================

The first full layouts of the derivative (commits ba6bc5e and 0dcd750) met
every timing target, but the router left two markers, both on the west
pins. ``clk`` and ``rst_n`` were placed at the middle of the west edge by
their centres, off the tracks of M4 and M6, and a horizontal pin is taken
only on its track (``RightWayOnGridOnly``). ``flow/pins_2to1.tcl`` now
writes both shapes on the nearest track, and ``rst_n`` as deep as the pin
placer's other M6 pins (69 nm, where the rounded centre had given 70 nm).
The base's detailed route of this run ends without a marker.

3. Results
==========

The sign-off command passed every check but one: 28 passed, and
``rebuilt`` failed because the derivative's views were not committed yet.
They were committed from this run's build, and the release run (run 29)
compares them. ``--record`` wrote the derivative's 14 figures to
``runs/signoff.csv``. The project's own scripts passed (``scan-shift``,
``four-state``, ``slvt-share``, ``withdrawn-final``, ``macro-skew``,
``macro-pin-hold``, ``power-report``, ``spare-report``) except
``pins-check`` and ``base-digest-check``, which had no reference and no
digest before the freeze. After the freeze both passed on the same build::

    PASS: die 231.984 x 116.640 um and 433 pins equal the reference in direction, layer and shape
    PASS: base digest: the base equals the frozen base

The path report's margins passed. The ECO took two rounds. The first moved
8,301 cells to a higher threshold or a smaller drive and added 683 cells in
its repair, and the second resized 9 cells. The following table gives
the main figures.

===========================================  ==================  ===============
Figure                                       Derivative          Target
===========================================  ==================  ===============
Setup at SS, sign-off command                +28.6 ps            >= +20 ps
Setup at SS, path report's worst             +25.6 ps            >= +20 ps
Setup at TT and FF                           +174.6, +254.1 ps   >= 0
Hold at FF, func and shift                   +14.4 ps            >= +13 ps
Scan shift at SS                             +6.39 ns            >= 0
Loops, A to B and B to A                     +31.6, +47.8 ps     >= +20 ps
Redirect inputs (590 ps)                     +28.6 ps            >= 0
Resolved records in, ready out (530 ps)      +30.8, +69.8 ps     >= 0
Credits in, predictions out (470 ps)         +28.9, +283.0 ps    >= 0
Reset (590 ps)                               +32.7 ps            >= 0
Macro clock spread                           13.9 ps             <= 40 ps
Standard-cell power on the workload at SS    6.513 mW            <= 6.90 mW
The same without the 892 spare cells         6.499 mW            \-
Spare cells' power                           14.0 uW             <= 50 uW
Standard-cell leakage at SS                  0.150 mW            <= 0.30 mW
SLVT share                                   0.88%               <= 35%
Static IR drop                               1.17%               <= 3%
Overflow after the repairs, seeds 1, 2, 3    0, 0, 0             0
Die area                                     27,058.6 um2        <= 27,100 um2
Throughput                                   1.863 blocks/cycle  >= 1.8
===========================================  ==================  ===============

The spare cells are 49 gate groups and eight flops, and the farthest logic
cell is 16.83 um from a group. The eight scan chains shift 14,682 flops,
eight of them spare. The derivative's standard-cell power is 0.165 mW under
that of the 900 MHz strip's base of release 1.3 (6.678 mW, run 26).

4. Not checked
==============

The figures above are of this run's build. The release run (run 29) builds
the derivative again from a fresh checkout of the release commit and
compares it with the frozen digest.
