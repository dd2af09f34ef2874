.. ---------------------------------------------------------------------------
.. 08-loop-nets.rst  -  repair kept off the loop nets, bench run test=hazards
.. ---------------------------------------------------------------------------

===============================================
Run 08: Repair Kept off the Loop Nets, Sign-off
===============================================

1. What was run
===============

``make signoff THREADS=8`` at commit 9e558be: an empty build folder,
synthesis, the layout to GDS, the ECO stage (nothing to repair), the whole
sign-off command, compared with the figures that run 07 recorded in
``runs/signoff.csv``, and the project's own sign-off scripts, now with
``macro-pin-hold``. The whole run took 47 minutes. Two changes since run 07
reach it:

- The bench has a tenth run, ``test=hazards`` (five directed cases between
  the plan's rules, design review section 3). Gate simulation, coverage and
  mutants run it too.
- The repairs behind the clock tree, after global routing and in the ECO
  hold the nets from the macros' address and enable pins back to the address
  mux as do-not-touch (``flow/loop_nets.tcl``), so that hold is fixed ahead
  of the mux, as the loop budget (specification, section 11) asks.

Before the run, three layouts to GDS were compared in the flow's own timing
at SS (ECO stage input). Holding the nets through the hold pass alone left
24.0 ps of setup, because the setup pass adds hold buffers of its own and the
split changed the credit input path's hold buffer; a further setup pass
changed nothing, since the slack was above the 20 ps margin. Holding them
through the whole repair left 44.7 ps (7 threads), and this run at 8 threads
gave the same figures, so that form was kept. Run 07 had 50.9 ps there.

2. Result
=========

The following lines are from the run's log.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS fetch_predictor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: every chain shifts
   PASS: SLVT share 3.07% is within 35.0%
   PASS: macro clock spread 13.6 ps is within 40.0 ps
   FIGURE macro_loop_pins_with_hold_buffer 0
   PASS: no hold buffer between the address mux and 164 address and enable pins of 14 macros

The following table compares it with run 07.

=====================================  ==============  ==============
Figure                                 Run 07          Run 08
=====================================  ==============  ==============
Hold buffers between mux and macros    1 (ce_in)       0
Setup slack, func, SS                  +54.2 ps        +46.8 ps
Setup slack, func, TT and FF           +216, +300 ps   +205, +283 ps
Hold slack, SS, TT, FF                 +30.6, +19.1,   +30.8, +19.0,
                                       +11.8 ps        +11.7 ps
Setup slack, shift, SS                 +6.35 ns        +6.34 ns
Static IR drop (worst rail)            0.94% (5.9 mV)  0.95% (6.0 mV)
Power on the workload at SS            54.5 mW         54.5 mW
Placed standard cells                  38,171          37,978
Standard-cell area                     8,102 um2       8,092 um2
Hold buffers (all)                     not counted     1,248
SLVT share                             4.24%           3.07%
Clock latency, skew, slew (sign-off)   395, 58, 35 ps  395, 52, 34 ps
Macro clock spread at SS               12.3 ps         13.6 ps
Mutants caught, all and control        30/30, 20/20    30/30, 20/20
Router violations, DRC judged          0, 0            0, 0
=====================================  ==============  ==============

Run 07's count of one hold buffer comes from running the new script on its
layout; the record of run 04 counted four on the counter banks in an
earlier layout.

3. Not checked
==============

Global routing left 63 tracks of overflow after its first pass and 29
tracks over the adjusted capacity after repair, all on edges with free
tracks; detailed routing ended with no violation. Paths through the macros,
and the macros' share of power and drop, rest on the kit's typical-only
views (10% derate on timing). The script finds hold buffers by the layout
tool's "hold" names; a buffer that the setup repair adds between the mux
and a macro is allowed by the rule and is not counted.
