.. ---------------------------------------------------------------------------
.. 07-signoff-pass.rst  -  clean rebuild with the denser power grid
.. ---------------------------------------------------------------------------

====================================
Run 07: Clean Rebuild, Sign-off Pass
====================================

1. What was run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 3065188, the grid
of run 06's fix: an empty build folder, synthesis, the layout to GDS, the ECO
stage (nothing to repair), the whole sign-off command with the figures
recorded in ``runs/signoff.csv``, and the project's own sign-off scripts. The
whole run took 46 minutes, the sign-off command 40 of them.

2. Result
=========

The following lines are from the run's log.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS fetch_predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS: every chain shifts
   PASS: SLVT share 4.24% is within 35.0%
   PASS: macro clock spread 12.3 ps is within 40.0 ps

The following table compares it with run 06.

=================================  ==============  ==============
Figure                             Run 06          Run 07
=================================  ==============  ==============
Static IR drop (worst rail)        3.56%           0.94% (5.9 mV)
Setup slack, func, SS              +44.9 ps        +54.2 ps
Hold slack, FF                     +11.6 ps        +11.8 ps
Setup slack, func, TT and FF       +217, +295 ps   +216, +300 ps
Power on the workload at SS        54.6 mW         54.5 mW
Placed standard cells              38,700          38,171
Standard-cell area                 8,146 um2       8,102 um2
Clock latency, skew, slew at TT    393, 57, 32 ps  395, 58, 35 ps
Macro clock spread at SS           not run         12.3 ps
Router violations, DRC judged      0, 0            0, 0
=================================  ==============  ==============

3. Not checked
==============

Global routing left an overflow of 62 tracks (M4 and M6, in the centre of
the logic band) before detailed routing, which cleared it with no violation.
Paths through the macros, and the macros' share of power and drop, rest on
the kit's typical-only views (10% derate on timing). Four hold buffers sit
between the address mux and the counter banks' address and write-enable
pins, against the specification's rule (section 11). The record check was
not compared in this run, because the run wrote the figures.
