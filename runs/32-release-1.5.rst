.. ---------------------------------------------------------------------------
.. 32-release-1.5.rst  -  release runs of both derivatives and both strips
.. ---------------------------------------------------------------------------

===================================
Run 32: Release Runs of Release 1.5
===================================

1. What was run
===============

From one fresh clone of commit 9edcd01 with an empty home folder, at
``THREADS=8``:

- ``make signoff MEMORY=256x32 SIGNOFF_FLAGS=--release``, the 256x32
  derivative (41 minutes, 23:32 to 00:13 UTC);
- ``make signoff SIGNOFF_FLAGS=--release``, the 850 MHz strip's base and
  change (71 minutes, 23:32 to 00:44 UTC, started with the 256x32 derivative);
- ``make signoff GRADE=900 SIGNOFF_FLAGS=--release``, the 900 MHz strip's
  base and change (65 minutes, 00:15 to 01:20 UTC, started when the 256x32
  derivative's run had ended);
- ``make signoff GRADE=900 OUTLINE=2to1 SIGNOFF_FLAGS=--release``, the 2:1
  derivative (33 minutes, 00:38 to 01:11 UTC, started when the 850 MHz
  strip's sign-off commands had ended).

Each empties its own build folder and builds from synthesis. The strips'
runs build the frozen bases of release 1.3 and then their metal-only
changes. No more than two sign-off commands ran at once. ``.ci/run`` passed
on a second fresh clone of the same commit with an empty home folder (12
minutes).

2. Results
==========

Every configuration ended in ``SIGNOFF PASS``, with the lock, the committed
views (``rebuilt``), the goals and the records (``record``) compared. The
following table gives the checks of each.

==============================  ======  ================================
Configuration                   Checks  Not applicable
==============================  ======  ================================
``fetch_predictor_256x32``      30      frozen, antenna, levels, faults
``fetch_predictor``             30      frozen, antenna, levels, faults
``fetch_predictor_eco``         31      antenna, levels, faults
``fetch_predictor_900``         30      frozen, antenna, levels, faults
``fetch_predictor_900_eco``     31      antenna, levels, faults
``fetch_predictor_900_2to1``    30      frozen, antenna, levels, faults
==============================  ======  ================================

The project's own sign-off scripts passed for both derivatives and for each
strip's base and change (``scan-shift``, ``four-state``, ``slvt-share``,
``withdrawn-final``, ``macro-set-final``, ``macro-skew``,
``macro-pin-hold``, ``pins-check``, ``power-report``, ``spare-report`` and
``base-digest-check``), and so did the path report's margins. Each rebuilt
base equals its frozen digest::

    PASS: base digest: the base equals the frozen base

The 256x32 derivative's base equals ``signoff/base_850_256x32.digest``, the
strip bases ``signoff/base_850.digest`` and ``signoff/base_900.digest`` of
release 1.3, and the 2:1 derivative ``signoff/base_900_2to1.digest`` of
release 1.4. The 256x32 derivative's and each strip's pins equal release
1.0's abstract, and the 2:1 derivative's its own release 1.4 abstract (433
of 433 in each). Every figure of the 256x32 derivative equals run 31's
(the command's figures but the RTL simulation's seconds, and the path
report line for line), and those of the strips and of the 2:1 derivative
equal runs 26 and 28.

The 256x32 derivative's constraints as the sign-off command applied them
(its effective constraints at SS, excerpt) give the typical-only derates
to both of its macro cells, so to all 22 macros::

    set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
    set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
    set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
    set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
    set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
    set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]

3. Not checked
==============

The placer seeds 2 and 3 of the 256x32 derivative were not taken through
global routing again in this run; their figures are run 30's, on the same
flow files.
