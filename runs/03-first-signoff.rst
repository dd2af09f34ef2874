.. ---------------------------------------------------------------------------
.. 03-first-signoff.rst  -  first whole sign-off run on the routed block
.. ---------------------------------------------------------------------------

====================================
Run 03: First Whole Sign-off Run
====================================

1. What was run
===============

``make final`` at commit 331f00f took the block from RTL through the clock
tree, routing and fill to GDS. ``signoff run signoff/fetch_predictor.toml
--record`` then ran every check on that layout, with the testbench of commit
5b9cf9a. It took 27 minutes on the shared machine.

2. Result
=========

The following lines are from the run's summary.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      9 of 18 items passed
         fail final/test=workload: ... mismatch on scan_out: expected 0, actual 27
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   SIGNOFF FAIL fetch_predictor (not signed off): 25 passed; failed: gatesim, power, ir

The following table gives the main figures.

=================================  ======================================
Figure                             Value
=================================  ======================================
Setup slack, func, SS              +31.6 ps (``predict_credit_thread0`` to
                                   the credit counter)
Setup slack, func, TT and FF       +217 ps, +306 ps
Hold slack, FF (worst corner)      +4.5 ps (scan link between two
                                   checkpoint flip-flops)
Clock latency at SS, skew          389 ps, 48 ps
Clock slew at TT                   30.6 ps (limit 60)
Port register skew at SS           21 ps (limit 58.8)
Router violations, opens, shorts   0, 0, 0
DRC markers judged                 0 (43,066 in rules that stock blocks
                                   break too)
Placed standard cells              45,918 (14,671 flip-flops)
Utilization                        62.4%
Mutants caught                     30 of 30, and 20 of 20 in control
Coverage                           100% of 306 lines and 131 branches
=================================  ======================================

3. Diagnosis and fix
====================

Every gate-level run on the final netlist failed in its first cycle on
``scan_out``. The testbench compared ``scan_out`` with the RTL's tied-low
value, but in the layout each scan output shows the last flip-flop of its
chain. The synthesized netlist, which has no chains yet, passed every run.
Power and IR drop failed for the same reason, because they run the workload
on the final netlist. The interface definition now states that ``scan_out``
carries no function in functional mode, and the testbench no longer compares
it (commits fa77e38 and 86d83be). Run 04 repeats the three checks.

The hold slack of +4.5 ps is thin. The worst hold paths are scan links
between neighbouring checkpoint flip-flops, and 10,036 of the 45,918 cells
are hold buffers, which is the next thing to reduce.

4. Not checked
==============

Global routing ended with an overflow of 40 tracks on M2, M4 and M6, in the
centre of the logic band, and detailed routing then cleared it with no
violations. The timing of paths through the macros rests on their typical
views with a 10% derate, so those slacks are estimates.
