.. ---------------------------------------------------------------------------
.. 20-grades-signoff.rst  -  sign-off of both grades before the release
.. ---------------------------------------------------------------------------

===========================================
Run 20: Sign-off of Both Grades, Record
===========================================

1. What was run
===============

900 MHz grade: the layout of commit 16e3685 (``make eco GRADE=900
THREADS=8``), with the views of commit 1ed3f86 (``make views GRADE=900``,
then ``make views-update GRADE=900``), then ``signoff run
signoff/fetch_predictor_900.toml --record``, ``make signoff-scripts
GRADE=900``, ``make path-report GRADE=900`` and the self-tests
(``path-report-selftest``, ``views-selftest``, ``checks-selftest``,
``power-report-selftest``), in a checkout of its own. The record gave
``runs/signoff.csv`` the 14 rows of ``fetch_predictor_900``; the 14 rows of
``fetch_predictor`` were unchanged (compared line by line), and the file
was committed in 7a9c8a4. The sign-off command marked ``lock`` as not
applicable in that checkout, which had no locked copy beside it, and
``record`` as not applicable while recording; run 21 runs both.

850 MHz grade: ``make eco`` and ``make views`` of commit 1ed3f86 (the
layout stages rebuilt because the flow's configuration file changed), then
``make views-update`` (commit 47c0b8a) and ``signoff run
signoff/fetch_predictor.toml`` on commit e66dcdb.

2. Result
=========

Both ended in ``SIGNOFF PASS``: 28 checks for the 900 MHz grade while
recording, 30 for the 850 MHz grade with the lock, the record and the
renewed views compared. Every own sign-off script passed for the 900 MHz
grade: ``scan-shift``, ``four-state``, ``slvt-share``,
``withdrawn-final``, ``macro-skew``, ``macro-pin-hold``, ``pins-check`` and
``power-report``; each self-test failed on its bad input as it must.

The 850 MHz layout equals release 1.1's: the final netlist, the placement
and the wiring of the DEF were compared with those of run 14 and are
equal, and the sign-off figures equal run 16's (setup +25.652 ps, hold
+16.631 ps, power 54.078 mW). The 850 MHz Liberty views changed in their
late clock-to-output arcs only; the read-back's largest difference fell
from 2.2 to 0.1 ps.

The following lines are the sign-off command's figures for the 900 MHz
grade.

.. code-block:: text

   synth_cells=29240 placed_cells=36711 cell_area_um2=7959.4 utilisation_pct=59.7
   wire_length_um=525709 period_ns=1.111 setup_slack_ns=0.026644 hold_slack_ns=0.010531
   setup_slack_func_TT_ns=0.163649 setup_slack_func_FF_ns=0.234749
   hold_slack_func_SS_ns=0.027259 hold_slack_func_TT_ns=0.01622
   setup_slack_shift_SS_ns=6.385644 hold_slack_shift_FF_ns=0.010531
   power_mw=57.017 macro_power_mw=50.463 clock_power_mw=1.578 ir_drop_pct=0.815
   clock_skew_ns=0.0546 port_skew_ns=0.0294 clock_slew_ps=33.1 drc_violations=0
   SIGNOFF PASS fetch_predictor_900: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The path report (``make path-report GRADE=900``):

.. code-block:: text

   PASS worst setup at SS in func: slack 24.8 ps, margin 20.0 ps
   PASS loop a_to_b at SS: slack 30.6 ps, margin 20.0 ps
   PASS loop b_to_a at SS: slack 27.2 ps, margin 20.0 ps
   PASS worst hold at FF in func: slack 10.8 ps, margin 10.0 ps

The power report (``make power-report GRADE=900``):

.. code-block:: text

   speed grade 900 MHz
   FIGURE std_cell_power_ss_mw 6.668
   FIGURE std_cell_leakage_ss_mw 0.1669
   FIGURE std_cell_leakage_tt_mw 0.0156
   FIGURE std_cell_leakage_ff_mw 0.0099
   FIGURE slvt_share_pct 1.33
   FIGURE gated_register_share_pct 95.12
   PASS SLVT share 1.33% is within 35.0%
   PASS standard-cell leakage at SS, workload states 0.1669 mW is within 0.3 mW
   PASS standard-cell power on the workload at SS 6.668 mW is within 6.9 mW

3. Not checked
==============

The 900 MHz sign-off ran without the lock beside its checkout; the lock
and the record were compared in run 21. The path report's own timing and
the sign-off command's differ by up to 2 ps (setup +24.8 against +26.6 ps):
they read the same SPEF with different sessions and reference registers for
the port budgets.
