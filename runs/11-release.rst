.. ---------------------------------------------------------------------------
.. 11-release.rst  -  release 1.0: sign-off with the release bars
.. ---------------------------------------------------------------------------

===================================================
Run 11: Release 1.0, Sign-off with the Release Bars
===================================================

1. What was run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh checkout of
commit 7f1131a, with an empty home folder. The commit holds the record of run 10 in ``runs/signoff.csv`` and
the views of that layout in ``views/``. The run rebuilt synthesis and the
layout to GDS, ran the ECO stage (nothing to repair), built the hand-off
views and read them back, ran the sign-off command with its release bars,
the project's own sign-off scripts and the path report. It took 33 minutes.

2. Result
=========

The following lines are from the run's log.

.. code-block:: text

   view read-back: PASS
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 231 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fetch_predictor: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS: every chain shifts
   PASS: SLVT share 10.44% is within 35.0%
   PASS: macro clock spread 17.7 ps is within 40.0 ps
   PASS: no hold buffer between the address mux and 164 address and enable pins of 14 macros

The report marks the run as a release run, with nothing left unrun and
nothing open in ``signoff/pending`` or ``tb/pending`` (neither file exists).
The committed LEF and Liberty views equal the ones just built, and every
figure of the record equals run 10's, so the build repeats exactly at 8
threads from a fresh checkout.

3. Figures
==========

The following table gives the main figures. Every one equals run 10's, whose
record holds the path lines.

=====================================  ===============================
Figure                                 Run 11
=====================================  ===============================
Die                                    328.320 x 82.080 um, 26,948.5 um2
Setup slack, func, SS, TT, FF          +44.0, +207, +289 ps
Hold slack, SS, TT, FF                 +28.1, +17.5, +10.1 ps
Setup slack, shift, SS                 +6.34 ns
Loop slack at SS, A to B, B to A       +142.6, +139.5 ps
Clock insertion at SS, mean and skew   403.3, 36.8 ps (registers)
Static IR drop (worst rail)            0.77% (4.9 mV)
Power on the workload at SS            55.0 mW
Placed standard cells                  37,696
Synthesized cells                      29,759
Views against the flat block           largest 2.4 ps
=====================================  ===============================

The view read-back (``make views``) wrote the following figures, from
``figures.txt`` of the run's views folder.

.. code-block:: text

   lef_size_um                             328.320 x 82.080
   layout_die_um                           328.320 x 82.080
   pins_north                              173
   pins_south                              239
   pins_west                               11
   pins_east                               8
   straps_M8                               15
   straps_M9                               60
   setup_difference_ps_SS                  +0.0 redirect_address[13] fall (-85.2 view, -85.2 flat)
   clock_to_output_difference_ps_SS        -2.4 scan_out[4] rise (654.0 view, 656.4 flat)
   clock_to_output_difference_ps_TT        -2.2 scan_out[4] rise (454.6 view, 456.8 flat)
   clock_to_output_difference_ps_FF        -2.0 scan_out[4] rise (340.0 view, 342.0 flat)
   tolerance_ps                            5
   verdict                                 PASS

4. Not checked
==============

As in run 10: paths through the macros, and the macros' power and drop, rest
on typical-only views, and the path report and the view read-back time mode
``func`` only. The README lists the open items and weaknesses.
