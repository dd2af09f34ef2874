.. ---------------------------------------------------------------------------
.. 16-release.rst  -  release 1.1: sign-off with the release bars
.. ---------------------------------------------------------------------------

===================================================
Run 16: Release 1.1, Sign-off with the Release Bars
===================================================

1. What was run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh checkout of
commit 6805365, with an empty home folder. The commit holds the record of
run 14 in ``runs/signoff.csv``, the views of that layout in ``views/`` and
the corrected ``macro-pin-hold`` check (run 15). The run rebuilt synthesis
and the layout to GDS, ran the ECO stage (power recovery and two repair
rounds), built the hand-off views and read them back, ran the sign-off
command with its release bars, the project's own sign-off scripts and the
path report. It took 42 minutes.

2. Result
=========

The following lines are from the run's log.

.. code-block:: text

   view read-back: PASS
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fetch_predictor: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS: every chain shifts
   PASS: SLVT share 0.84% is within 35.0%
   PASS: macro clock spread 20.7 ps is within 40.0 ps
   PASS: no hold buffer between the address mux and 164 address and enable pins of 14 macros
   PASS: die 328.320 x 82.080 um and 433 pins equal the reference in direction, layer and shape
   PASS SLVT share 0.84% is within 3.0%
   PASS standard-cell leakage at SS, workload states 0.1437 mW is within 0.3 mW
   PASS standard-cell power on the workload at SS 6.377 mW is within 6.5 mW

``macro-pin-hold`` listed the one cell of a loop path that the repair
resized into another family (``rebuffer3770``, an inverter made a clock
inverter), and the path report gave loops of +105.8 and +111.9 ps at SS.

The report marks the run as a release run, with nothing left unrun and
nothing open in ``signoff/pending`` or ``tb/pending`` (neither file exists).
The committed LEF and Liberty views equal the ones just built, and every
figure of the record equals run 14's. The final netlist equals those of runs
14 and 15, so the build repeats exactly at 8 threads from a fresh checkout.

3. Figures
==========

The following table gives the main figures, with release 1.0's (run 11)
beside them.

=====================================  =========================  =========================
Figure                                 Run 11 (1.0)               Run 16 (1.1)
=====================================  =========================  =========================
Die                                    328.320 x 82.080 um        328.320 x 82.080 um
Pins                                   -                          433 equal to 1.0's
Setup slack, func, SS, TT, FF          +44.0, +207, +289 ps       +25.7, +205, +290 ps
Hold slack, SS, TT, FF                 +28.1, +17.5, +10.1 ps     +44.1, +26.2, +16.6 ps
Setup slack, shift, SS                 +6.34 ns                   +6.32 ns
Loop slack at SS, A to B, B to A       +142.6, +139.5 ps          +105.8, +111.9 ps
Clock insertion at SS, mean and skew   403.3, 36.8 ps             403.0, 48.3 ps
Macro clock spread                     17.7 ps                    20.7 ps
Static IR drop (worst rail)            0.77% (4.9 mV)             0.77% (4.9 mV)
Power on the workload at SS            55.0 mW                    54.08 mW
Standard-cell power (power report)     7.280 mW                   6.377 mW
Standard-cell leakage at SS            0.595 mW                   0.144 mW
SLVT share                             10.44%                     0.84%
Registers behind a clock gate          92.6%                      95.1%
Placed standard cells                  37,696                     37,741
Synthesized cells                      29,759                     29,456
Views against the flat block           largest 2.4 ps             largest 2.2 ps
=====================================  =========================  =========================

The setup slack at SS is the release 1.1 margin that the power recovery
keeps (+20 ps), and the loops keep their +100 ps. The layout picture in
``doc/layout.png`` shows this layout.

4. Not checked
==============

Global routing with the placer's seeds 2 and 3 ends with 6 and 1 tracks of
overflow (run 13); the release uses seed 1. The macros' timing and power
rest on their typical-only views.
