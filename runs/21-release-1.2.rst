.. ---------------------------------------------------------------------------
.. 21-release-1.2.rst  -  release runs of both grades, side by side
.. ---------------------------------------------------------------------------

=============================================
Run 21: Release 1.2, Both Grades Side by Side
=============================================

1. What was run
===============

A fresh checkout of commit 7a9c8a4 with an empty home folder, and in it,
started 20 seconds apart and running side by side:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make signoff GRADE=900 THREADS=8 SIGNOFF_FLAGS=--release

Each cleaned only its own build folder (``build/850``, ``build/900``),
rebuilt its grade from synthesis to the ECO, built and read back its views,
ran the sign-off command with the release bars, every project sign-off
script and the path report. The 850 MHz run ended after 52 minutes and the
900 MHz run after 54, both with exit status 0. Both build folders were whole
at the end, and the checkout had no changed or new file under version
control.

2. Result
=========

Both grades ended in ``SIGNOFF PASS`` with 30 checks, the lock, the record
and the committed views (``rebuilt``) among them; ``frozen``, ``antenna``,
``levels`` and ``faults`` had nothing to judge. Every own sign-off script
passed for each grade: ``scan-shift``, ``four-state``, ``slvt-share``,
``withdrawn-final``, ``macro-skew``, ``macro-pin-hold``, ``pins-check`` and
``power-report``; so did the path report's margins.

The 900 MHz final netlist equals run 20's, and every figure below equals
run 20's. The 850 MHz figures equal run 16's (release 1.1).

.. code-block:: text

   850: SIGNOFF PASS fetch_predictor: 30 passed; not applicable: frozen, antenna, levels, faults
   850: synth_cells=29456 cell_area_um2=8046.1 wire_length_um=5.1271e+05 power_mw=54.078
   850: period_ns=1.176 setup_slack_ns=0.025652 hold_slack_ns=0.016631
   850: PASS loop a_to_b at SS: slack 105.8 ps, margin 100.0 ps
   850: PASS loop b_to_a at SS: slack 111.9 ps, margin 100.0 ps
   850: FIGURE std_cell_power_ss_mw 6.377, FIGURE slvt_share_pct 0.84
   900: SIGNOFF PASS fetch_predictor_900: 30 passed; not applicable: frozen, antenna, levels, faults
   900: synth_cells=29240 cell_area_um2=7959.4 wire_length_um=5.2571e+05 power_mw=57.017
   900: period_ns=1.111 setup_slack_ns=0.026644 hold_slack_ns=0.010531
   900: PASS worst setup at SS in func: slack 24.8 ps, margin 20.0 ps
   900: PASS loop a_to_b at SS: slack 30.6 ps, margin 20.0 ps
   900: PASS loop b_to_a at SS: slack 27.2 ps, margin 20.0 ps
   900: PASS worst hold at FF in func: slack 10.8 ps, margin 10.0 ps
   900: FIGURE std_cell_power_ss_mw 6.668, FIGURE slvt_share_pct 1.33
   900: FIGURE macro_clock_spread_ps 35.7, FIGURE macro_loop_pins_with_hold_buffer 0

3. Not checked
==============

The global routing of seeds 2 and 3 is not part of a release run; their
figures are those of run 19, on commit 16e3685, whose layout stages equal
those of 7a9c8a4. The ``tb/pending`` list of the release is empty: the
bench, model and macro models are the locked ones, and no bench case failed.
