.. ---------------------------------------------------------------------------
.. 15-release-first.rst  -  release 1.1, first run with the release bars
.. ---------------------------------------------------------------------------

=====================================================
Run 15: Release 1.1, First Run with the Release Bars
=====================================================

1. What was run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh checkout of
commit df7ef2e, with an empty home folder. It rebuilt synthesis and the
layout to GDS (its final netlist equals that of run 14), ran the ECO, built
and read back the views, ran the sign-off command with its release bars, the
project's own sign-off scripts and the path report. It took 47 minutes, on a
machine that also ran a CI check for part of the time. A fresh clone of the
same commit also passed ``.ci/run`` with an empty home folder, in 5 minutes.

2. Result
=========

The sign-off command passed, and one of the project's own scripts failed.
The following lines are from the run's log.

.. code-block:: text

   view read-back: PASS
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 269 s
   SIGNOFF PASS fetch_predictor: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS: every chain shifts
   PASS: SLVT share 0.84% is within 35.0%
   PASS: macro clock spread 20.7 ps is within 40.0 ps
   FAIL: 4 macro address or enable pins have a hold buffer after the address mux
   PASS: die 328.320 x 82.080 um and 433 pins equal the reference in direction, layer and shape
   PASS standard-cell power on the workload at SS 6.377 mW is within 6.5 mW

The record check compared every figure with run 14's and found each equal.
``macro-pin-hold`` named one cell on the path from copy B's address mux to
four address pins:

.. code-block:: text

   hold buffer at u_copy_b.u_table.way0_half0.u_macro/addr_in[0]: rebuffer3773 INV <- rebuffer3770 CKINVDC <- u_copy_b.u_table._0473_ AO32

The cell ``rebuffer3770`` is an inverter of the placed layout's path to
those pins (``INVx3``). The repair behind the tree made it an ``INVx6`` and
the repair at global routing a ``CKINVDCx20``, a clock inverter of the same
function. The check matched the placed path by name and cell family, so the
resized cell read as added. It is no hold buffer: it was on the path at
placement and is an inverter still. The check was corrected to find a cell
of the placed path by its name and to list the cells resized into another
family, while every delay cell and every new cell still counts (commit
6805365). On this run's layout it then passes with 0 of 164 pins and lists
the one resized cell, and ``checks-selftest`` still fails on its planted
buffer and delay cell. Run 16 repeats the release run with the corrected
check.
