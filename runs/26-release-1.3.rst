.. ---------------------------------------------------------------------------
.. 26-release-1.3.rst  -  release runs of both grades, base and change
.. ---------------------------------------------------------------------------

==========================================================
Run 26: Release 1.3, Base and Change of Both Grades
==========================================================

1. What was run
===============

A fresh clone of commit bc3910c with an empty home folder
(``env -i PATH=... HOME=EMPTY``), and in it, started 20 seconds apart and
running side by side:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make signoff GRADE=900 THREADS=8 SIGNOFF_FLAGS=--release

Each emptied only its own build folder (``build/850``, ``build/900``) and
rebuilt its grade's base from synthesis to GDS and the base's ECO, built
and read back the base's views, ran the sign-off command on
``signoff/NAME.toml`` with the release bars, every project sign-off script
and the path report; then ``make change-signoff``: the metal-only change on
that base (``make enable-eco``), the patched copy and its synthesis, the
change's views and their read-back, the sign-off command on
``signoff/NAME_eco.toml`` with the release bars, the change's own scripts
and its path report. The 850 MHz run took 88 minutes (13:41 to 15:09 UTC)
and the 900 MHz run 85, both with exit status 0. The checkout had no
changed or new file under version control at the end.

An earlier start of the same runs, from a clone of commit 95c8e33, ended
both bases in ``SIGNOFF PASS`` but was cut off by a restart of the machine
during the change phase; its results were lost, and this run replaces it.
The commits after 95c8e33 up to bc3910c change documents, add a self-test
case of the floorplan check's chain balance (``make check-selftest``) and
have ``make four-state CHANGE=thread_enable`` simulate the patched RTL; no
layout input changed.

2. Result
=========

All four configurations ended in ``SIGNOFF PASS``: each base with 30 checks
(the lock, the record and the committed views among them; nothing frozen),
each change with 31 (``frozen`` as well). The lock compared 22 locked
files, none missing or changed. In both grades ``base-digest-check`` found
the rebuilt base equal to its frozen digest, and every own sign-off script
passed for the base and for the change: ``scan-shift``, ``four-state``,
``slvt-share``, ``withdrawn-final``, ``macro-skew``, ``macro-pin-hold``,
``pins-check``, ``power-report``, ``spare-report`` and
``base-digest-check``; so did the path report's margins. Every figure
below equals run 25's.

.. code-block:: text

   850: SIGNOFF PASS fetch_predictor: 30 passed; not applicable: frozen, antenna, levels, faults
   850: SIGNOFF PASS fetch_predictor_eco: 31 passed; not applicable: antenna, levels, faults
   850: PASS: base digest: the base equals the frozen base
   850: lock: 0 of 22 locked files are missing or changed
   850: frozen: base_layers, ports, pins, outline, clock_tree, layer/V7, M8, V8, M9: 0 changes
   850: goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 65 (at most 65)
   850 base:   setup SS +27.0 ps (path report +25.2), TT +195.9, FF +274.9; hold FF +15.4 (SS +35.2, TT +28.2)
   850 base:   shift +6.32 ns; loops +119.7, +126.0 ps; power 53.95 mW (macros 47.81); IR 0.77% (4.86 mV)
   850 base:   std_cell_power_ss_mw 6.241 (6.227 without spares), spare_power_ss_mw 0.0133, leakage 0.1649
   850 change: setup SS +26.9 ps (path report +22.4), TT +192.9, FF +273.6; hold FF +15.4 (SS +34.7, TT +28.2)
   850 change: loops +119.6, +124.8 ps; power 53.97 mW; std_cell_power_ss_mw 6.257 (6.236), spares 0.0216
   900: SIGNOFF PASS fetch_predictor_900: 30 passed; not applicable: frozen, antenna, levels, faults
   900: SIGNOFF PASS fetch_predictor_900_eco: 31 passed; not applicable: antenna, levels, faults
   900: PASS: base digest: the base equals the frozen base
   900: goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 63 (at most 63)
   900 base:   setup SS +28.8 ps (path report +25.1), TT +179.1, FF +255.0; hold FF +16.0 (SS +41.3, TT +27.8)
   900 base:   shift +6.39 ns; loops +51.1, +35.5 ps; power 57.03 mW (macros 50.47); IR 0.81% (5.13 mV)
   900 base:   std_cell_power_ss_mw 6.678 (6.664 without spares), spare_power_ss_mw 0.0134, leakage 0.1760
   900 change: setup SS +28.7 ps (path report +24.5), TT +179.3, FF +254.7; hold FF +16.0 (SS +41.3, TT +27.8)
   900 change: loops +51.0, +35.5 ps; power 57.04 mW; std_cell_power_ss_mw 6.690 (6.672), spares 0.0186

The 900 MHz base's figures at TT and FF, hold at SS and TT, scan shift, IR
drop and total power, which run 25 took from the recorded run before the
freeze, are given here by the release run's own report, and equal them.

After the runs, ``make changed-layers GRADE=850 CHANGE=thread_enable`` and
``GRADE=900`` in the same checkout gave 13 masks (M1 to M7, V1 to V6) and
9 masks (M1 to M5, V1 to V4), as in run 25.

3. Not checked
==============

Global routing of seeds 2 and 3 is not part of a release run; their
figures are those of run 23. ``make ci`` (the bench in four states, the
self-tests, the flow to placement) is not part of ``make signoff``;
``.ci/run`` runs it, and passed on a fresh clone of bc3910c with an empty
home folder (5 minutes). The layout pictures were not drawn again. The
``tb/pending`` and ``signoff/pending`` lists are empty.
