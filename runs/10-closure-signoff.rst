.. ---------------------------------------------------------------------------
.. 10-closure-signoff.rst  -  clean sign-off of the closure, record renewed
.. ---------------------------------------------------------------------------

==================================================
Run 10: Clean Sign-off of the Closure, New Record
==================================================

1. What was run
===============

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh checkout of
commit 42e44cc, with an empty home folder: synthesis, the layout to GDS, the
ECO stage (nothing to repair), the hand-off views and their read-back, the
whole sign-off command, which wrote ``runs/signoff.csv``, the project's own
sign-off scripts and the path report. The run took 31 minutes. It carries
the changes since run 08:

- the 4:1 die of 328.320 x 82.080 um, with the outline goal of the limits
  (run 09);
- global routing without overflow: the scan walk from the nearer end of each
  clock leaf, an even spread of the cells with the routing-driven spreading
  aimed at 90% of capacity, and 15% derating of M4 and M6 (run 09);
- the loop nets held through every buffer and inverter back to the address
  mux, and ``macro-pin-hold`` tracing every cell between them;
- the bench that judges every output in every cycle, reset cycles and cycle
  z included, with resets of 2 to 40 cycles and the run
  ``test=forbidden_inputs``;
- the hand-off views, with Liberty written by OpenROAD, read back and
  compared with the committed copies.

2. Result
=========

The following lines are from the run's log.

.. code-block:: text

   view read-back: PASS
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  routing      5 of 5 items passed, 339 s
   PASS  drc          3 of 3 items passed, 542 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fetch_predictor: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS: every chain shifts
   PASS: SLVT share 10.44% is within 35.0%
   PASS: macro clock spread 17.7 ps is within 40.0 ps
   PASS: no hold buffer between the address mux and 164 address and enable pins of 14 macros

3. Paths
========

The sign-off command's worst setup path at SS in mode ``func`` runs from a
credit input through the credit adder of the thread selector. Its report
lines follow.

.. code-block:: text

   Startpoint: predict_credit_thread0[0] (input port clocked by clk)
   Endpoint: u_select.credits[0]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
                                           1.4973   data required time
                                          -1.4532   data arrival time
                                           0.0440   slack (MET)

Its worst hold path at FF is a scan link inside thread 1's return stack, the
same in modes ``func`` and ``shift``.

.. code-block:: text

   Startpoint: u_thread1.u_stack.g_entry[30].stored[15]$_DFF_P_
   Endpoint: u_thread1.u_stack.g_entry[29].stored[34]$_DFF_P_
                                           0.2273   data required time
                                          -0.2374   data arrival time   (slack +0.0101)

The path report (``make path-report``, one corner a session in OpenROAD on
the final DEF and SPEF) gives the table-copy loops of the loop budget, each
from one copy's macro clocks to the other copy's address and enable pins
(DR-11), at SS.

.. code-block:: text

   Loop a_to_b at SS: u_copy_a macros to the u_copy_b address and enable pins
     startpoint    u_copy_a.u_table.way1_half0.u_macro
     end pin       u_copy_b.u_table.way0_half1.u_macro/addr_in[4]
     slack         142.6 ps
   Loop b_to_a at SS: u_copy_b macros to the u_copy_a address and enable pins
     startpoint    u_copy_b.u_table.way0_half0.u_macro
     end pin       u_copy_a.u_table.way1_half1.u_macro/addr_in[6]
     slack         139.5 ps

The following table gives the worst path of each port group against its
budget in mode ``func``, from the same report.

=====================================  ======  =========  ========  ==============================
Ports                                  Budget  Setup, SS  Hold, FF  Worst setup path from or to
                                       ps      ps         ps
=====================================  ======  =========  ========  ==============================
``redirect_*`` inputs                  590     +49.2      +33.0     ``redirect_valid``
``resolve_valid``, ``resolve_data``    530     +230.8     +29.5     ``resolve_valid``
``resolve_ready`` output               530     +152.4     +82.8     ``u_train.intake[105]``
``predict_credit_thread*`` inputs      470     +41.6      +44.3     ``predict_credit_thread0[0]``
``predict_*`` outputs                  470     +360.5     +49.8     ``predict_block0_counters[2]``
``rst_n``                              590     +96.4      +52.0     ``rst_n``
=====================================  ======  =========  ========  ==============================

The following table gives the clock at the 14,671 register clock pins, each
register's insertion delay taken midway between its early and late arrival.

=========================  ==========  ==========
Figure                     SS          FF
=========================  ==========  ==========
Insertion delay, minimum   386.7 ps    203.4 ps
Insertion delay, mean      403.3 ps    218.1 ps
Insertion delay, maximum   423.4 ps    233.6 ps
Skew                       36.8 ps     30.2 ps
=========================  ==========  ==========

The path report's worst setup at SS is 41.6 ps, 2.4 ps below the sign-off
command's, because it takes the register that the port budgets count from as
the one nearest the mean arrival in its own session
(``g_entry[3].stored_history[4]``), and the sign-off command picks another.

4. Compared with run 08
=======================

The following table compares the run with run 08.

=====================================  ==============  ==============
Figure                                 Run 08          Run 10
=====================================  ==============  ==============
Die                                    321.408 x       328.320 x
                                       84.240 um       82.080 um
Global routing overflow at its end     29 tracks       0
Setup slack, func, SS, TT, FF          +46.8, +205,    +44.0, +207,
                                       +283 ps         +289 ps
Hold slack, SS, TT, FF                 +30.8, +19.0,   +28.1, +17.5,
                                       +11.7 ps        +10.1 ps
Setup slack, shift, SS                 +6.34 ns        +6.34 ns
Loop slack at SS, A to B, B to A       not reported    +142.6, +139.5 ps
Static IR drop (worst rail)            0.95% (6.0 mV)  0.77% (4.9 mV)
Power on the workload at SS            54.5 mW         55.0 mW
Placed standard cells                  37,978          37,696
Standard-cell area                     8,092 um2       8,065 um2
SLVT share                             3.07%           10.44%
Clock latency, skew, slew (sign-off)   395, 52, 34 ps  409, 36, 31 ps
Macro clock spread at SS               13.6 ps         17.7 ps
Hold buffers between mux and macros    0 (by name)     0 (traced)
Mutants caught, all and control        30/30, 20/20    30/30, 20/20
Router violations, DRC judged          0, 0            0, 0
=====================================  ==============  ==============

Setup at SS is 2.8 ps below run 08. Holding the loop nets through the
inverter pairs cost 2.2 ps against the same layout without it (run 09, c1:
+46.2 ps), and the placer's seed alone moved the slack at global routing by
up to 12 ps in the trials of run 09. The SLVT share rose from 3.07% to
10.44%, within its limit of 35%; its cause was not looked into.

5. Not checked
==============

Paths through the macros, and the macros' share of power and drop, rest on
the kit's typical-only views (10% derate on timing). The path report times
mode ``func`` only, because OpenSTA passes no rising edge through the kit's
clock gate while ``scan_enable`` is held at 1; the shift-mode paths above
are the sign-off command's. ``macro-pin-hold`` takes the cells on each path
after placement as setup buffers and does not judge them.
