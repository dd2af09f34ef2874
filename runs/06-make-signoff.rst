.. ---------------------------------------------------------------------------
.. 06-make-signoff.rst  -  first clean rebuild and sign-off
.. ---------------------------------------------------------------------------

========================================
Run 06: Clean Rebuild and Whole Sign-off
========================================

1. What was run
===============

``make signoff THREADS=8`` at commit 6e1d472: an empty build folder, the
macro set, synthesis, the layout to GDS with the scan restitch of run 04, the
ECO stage (which found nothing to repair), the whole sign-off command, and
the project's own sign-off scripts. The sign-off command took 21 minutes.

2. Result
=========

The following lines are from the run's summary.

.. code-block:: text

   PASS  gatesim      18 of 18 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.5559 % (at most 3), 22.4 mV at u_copy_b.u_counters.bank1.u_macro
         fail drop/VSS: 3.4751 % (at most 3), 21.9 mV at u_copy_b.u_counters.bank1.u_macro
   FAIL  record       12 of 15 items passed
         fail cell_area_um2: 8145.6, recorded as 8738.6 (within 175)
         fail wire_length_um: 5.1379e+05, recorded as 4.4582e+05 (within 8.92e+03)
   SIGNOFF FAIL fetch_predictor (not signed off): 27 passed; failed: ir, record

The following table gives the main figures.

=================================  ========================================
Figure                             Value
=================================  ========================================
Setup slack, func, SS, TT, FF      +44.9 ps, +217 ps, +295 ps
Hold slack, func, SS, TT, FF       +31.2 ps, +18.8 ps, +11.6 ps
Setup slack, shift, SS             +6.34 ns
Clock latency at SS, skew, slew    393 ps, 57 ps, 32.3 ps at TT
Power on the workload at SS        54.6 mW, of which macros 47.8 mW
Static IR drop, VDD and VSS        3.56%, 3.48% (limit 3%)
Placed standard cells              38,700 (14,671 flip-flops)
Utilization                        60.1%
Router violations, DRC judged      0, 0
=================================  ========================================

3. Diagnosis
============

The drop is small at the standard cells (at most 7 mV, in the centre of the
strip) and three times larger at the six counter banks in the middle of the
macro row, while the table macros see about 5 mV. Each counter bank draws
4.7 mW from a macro 8.4 um wide. Its supply pins are M4 rails, and the grid
crossed them with one or two M5 straps at a 5.4 um pitch. M7 straps stood
10.8 um apart and the M9 pins 21.6 um apart, so a bank could have no M7 strap
above it at all, and its current ran sideways on M5, M6 and M8. The record
check failed because the scan restitch of run 04 moved the cell area and wire
length by more than 2% from the figures recorded in run 03.

4. Fix
======

Run 07 puts M5 straps at a 1.08 um pitch over the macros (eight per counter
bank), halves the pitch of the M7 straps (5.4 um) and of the M8 and M9 straps
(10.8 um), and records the new figures.
