.. ---------------------------------------------------------------------------
.. 14-release-record.rst  -  release 1.1 layout: sign-off and new record
.. ---------------------------------------------------------------------------

================================================
Run 14: Release 1.1 Layout, Sign-off and Record
================================================

1. What was run
===============

The release 1.1 layout was built with ``make eco THREADS=8`` from the flow
of commit 77ef139 (the commits after it up to dc2fcc3 change only the
views), and ``make views-update THREADS=4`` renewed the committed views from
it (commit dc2fcc3). ``signoff run signoff/fetch_predictor.toml --record``
then ran every check on that build and renewed ``runs/signoff.csv``
(commit df7ef2e). ``make power-report``, ``make path-report`` and ``make
pins-check`` were run on the same build. The build was not a fresh checkout;
run 15 rebuilt it from one.

2. Result
=========

The following lines are from the sign-off command's log.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 133 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  routing      5 of 5 items passed, 372 s
   PASS  power        3 of 3 items passed, 539 s
   PASS  ir           2 of 2 items passed, 611 s
   figures: bench_blocks_per_cycle=1.863 bench_cycles=3643 synth_cells=29456 die_area_um2=26949
     core_area_um2=25194 cell_area_um2=8046.1 wire_length_um=5.1271e+05 power_mw=54.078
     period_ns=1.176 setup_slack_ns=0.025652 hold_slack_ns=0.016631 timed_endpoints=62485
     exceptions=3 excepted_endpoints=0
   SIGNOFF PASS fetch_predictor: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check was not applicable, since this run wrote the record. The
equivalence check proved the routed netlist equal to the RTL with the clock
gates of commit 248874c. Coverage of branches is 99.2% (128 of 129): the
hold branch of the sweep counter, which its new clock gate makes
unreachable, is the one left.

The power report gave 6.377 mW of standard-cell power on the workload at SS,
0.144 mW of leakage and 0.84% SLVT cells, and passed. The path report gave
+23.2 ps of setup at SS in OpenROAD's own timing of the flow's extraction
(+25.7 ps in the sign-off command), loops of +105.8 and +111.9 ps, and
+16.7 ps of hold at FF. The pin comparison found the die and all 433 pins
equal to release 1.0's abstract.
