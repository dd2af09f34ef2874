.. ---------------------------------------------------------------------------
.. 29-release-1.4.rst  -  release runs of the derivative and both strips
.. ---------------------------------------------------------------------------

===================================
Run 29: Release Runs of Release 1.4
===================================

1. What was run
===============

From one fresh clone of commit 66983a2 with an empty home folder, at
``THREADS=8``:

- ``make signoff GRADE=900 OUTLINE=2to1 SIGNOFF_FLAGS=--release``, the
  2:1 derivative (52 minutes, 18:11 to 19:03 UTC);
- ``make signoff SIGNOFF_FLAGS=--release``, the 850 MHz strip's base and
  change (99 minutes, 18:11 to 19:51 UTC, started with the derivative);
- ``make signoff GRADE=900 SIGNOFF_FLAGS=--release``, the 900 MHz strip's
  base and change (93 minutes, 18:50 to 20:24 UTC, started when the derivative's sign-off
  command had ended).

Each empties its own build folder and builds from synthesis. The strips'
runs build the frozen bases of release 1.3 and then their metal-only
changes. No more than two sign-off commands ran at once.

An earlier start of the three runs, from a clone outside the project's
work area and all three side by side, was stopped. The sign-off command
found no locked files to compare from there (``lock`` not applicable), and
with three sign-off commands at once the derivative's was ended by the
machine for memory. This run replaces it.

2. Results
==========

Every configuration ended in ``SIGNOFF PASS``, with the lock, the committed
views (``rebuilt``), the goals and the records (``record``, 16 of 16 items)
compared. The following table gives the checks of each.

==============================  ======  ================================
Configuration                   Checks  Not applicable
==============================  ======  ================================
``fetch_predictor_900_2to1``    30      frozen, antenna, levels, faults
``fetch_predictor``             30      frozen, antenna, levels, faults
``fetch_predictor_eco``         31      antenna, levels, faults
``fetch_predictor_900``         30      frozen, antenna, levels, faults
``fetch_predictor_900_eco``     31      antenna, levels, faults
==============================  ======  ================================

The project's own sign-off scripts passed for the derivative and for each
strip's base and change (``scan-shift``, ``four-state``, ``slvt-share``,
``withdrawn-final``, ``macro-skew``, ``macro-pin-hold``, ``pins-check``,
``power-report``, ``spare-report`` and ``base-digest-check``), and so did
the path report's margins. Each rebuilt base equals its frozen digest::

    PASS: base digest: the base equals the frozen base

The derivative's pins equal its own release 1.4 abstract, and each strip's
equal release 1.0's (433 of 433 in each). Every figure of the derivative
equals run 28's, and every figure of the strips equals run 26's. The
following table gives the main ones.

==============================  ============  ===========  ===========
Figure                          Derivative    850 MHz      900 MHz
==============================  ============  ===========  ===========
Setup at SS, command (ps)       +28.6         +27.0        +28.8
Setup at SS, path report (ps)   +25.6         +25.2        +25.1
Hold at FF (ps)                 +14.4         +15.4        +16.0
Loops, A to B, B to A (ps)      +31.6, +47.8  +119.7,      +51.1,
                                              +126.0       +35.5
Standard-cell power (mW)        6.513         6.241        6.678
Power with macros (mW)          56.90         53.95        57.03
Die area (um2)                  27,058.6      26,948.5     26,948.5
Throughput (blocks per cycle)   1.863         1.863        1.863
==============================  ============  ===========  ===========

The strips' changes keep their figures of run 26 as well: the 850 MHz
change at +26.9 ps by the command and +22.4 ps by the path report, the
900 MHz change at +28.7 ps and +24.5 ps.

3. Not checked
==============

The layout pictures were not drawn again. ``.ci/run`` ran on a fresh clone
of the same commit with an empty home folder and passed (14 minutes).
