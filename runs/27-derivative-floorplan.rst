.. ---------------------------------------------------------------------------
.. 27-derivative-floorplan.rst  -  floorplan trials of the 2:1 derivative
.. ---------------------------------------------------------------------------

==============================================
Run 27: Floorplan Trials of the 2:1 Derivative
==============================================

1. What was run
===============

The 2:1 derivative (``GRADE=900 OUTLINE=2to1``) through placement, the clock
tree and global routing with its repairs (``make global-route``), once for
each change of its floorplan, from commit ba6bc5e on, at ``THREADS=8``.
Trials other than the derivative's own build ran in work folders of their
own (``FLOW_WORK=...``), with the setting under trial given on the command
line, and the placer seeds 2 and 3 with ``GLOBAL_PLACEMENT_ARGS=
"-routability_target_rc_metric 0.9 -random_seed N"``. Timing was read with
``scripts/stage_timing.tcl`` at SS after placement (ideal clock) and after
the clock tree (built tree), both with placement parasitics. Overflow is the
tracks over the adjusted capacity (``GRT-9010``) where the first global
route ends and where the incremental route after the timing repair ends. A
route that ends without such a line ends without overflow.

Before the first trial, both strip grades were rebuilt from an empty build
folder with the derivative's build changes in place (``make eco
base-digest-check`` for ``GRADE=850`` and ``GRADE=900``). Each rebuilt base
equals its frozen digest::

    PASS: base digest: the base equals the frozen base

2. First plan
=============

Trial 1 is the plan as drawn: the table row flush with the north core edge,
the counter-bank row 0.288 um under it, a corridor of 10 um between the
copies, and the strip's routing settings. Its timing cleared +20 ps in every
group that the plan judges, so the arrangement was kept. The following
table gives the slacks at SS.

===============================  ================  ==================
Group                            After placement   After the tree
===============================  ================  ==================
Worst setup                      +30.2             +25.8
Loop from copy A to copy B       +76.1             +58.8
Loop from copy B to copy A       +54.2             +59.2
Redirect inputs                  +121.9            +39.2
Credit inputs                    +39.9             +35.1
Resolved-record inputs           +322.1            +119.5
===============================  ================  ==================

Global routing ended 13 tracks over after its first route and 12 after the
repairs, every edge on M6 with free tracks under its adjustment. The
congestion report put them at the edges of the counter banks (bank1 and
bank2 of copy A, bank2 of copy B) at the height of the bank row. Over that
row the macros obstruct M2 to M4, so M6 is the one horizontal signal layer.
The nets there were the write data, masks and enables that the training
pipeline sends to the banks of both copies, from buffers that the repair had
put between the copies at the height of the bank row, and the wires of
cells in the pockets between back-to-back banks.

3. Changes and their trials
===========================

Each trial kept the changes before it unless the table says otherwise. The
following table gives the overflow in tracks of each.

=====  ==============================================  =====  =====  =========
Trial  Floorplan                                       Seed   First  Repaired
=====  ==============================================  =====  =====  =========
1      first plan                                      1      13     12
2      M6 keeps 10% of its tracks for vias, not 15%    1      \-     1
3      and 2.16 um between the macro rows              1      0      0
4      the gap of trial 3 with M6 at 15%               1      9      5
5      trial 3                                         2      0      0
6      trial 3                                         3      0      1
7      and the pockets between banks kept free         1      0      0
8      trial 7                                         3      0      1
9      and a corridor of 12 um                         3      0      0
10     trial 9                                         2      0      0
=====  ==============================================  =====  =====  =========

Trial 2's first-route figure was not kept (its log was overwritten by trial
3). Trial 4 shows that the gap between the rows alone is not enough, since
M6 over the banks stays short. Trial 6 ended one track over above bank1 of
copy B, where cells in the pocket between bank1 and bank2 reach the channel
across the bank. With the pockets blocked (trial 8) the last track moved to
the top of the corridor, where the north inputs meet copy A's address logic
at 10 um of width. A 12 um corridor cleared it, and trials 9 and 10 and the
derivative's own build (seed 1, commit 8dcd237, run 28) end every seed
without overflow.

Trial 3, with the rows 2.16 um apart and the corridor at 10 um, gave these
slacks at SS after the clock tree: worst setup +32.3 ps, loops +76.8 ps (A
to B) and +50.2 ps (B to A), redirect inputs +46.8 ps, credit inputs
+32.3 ps and resolved-record inputs +110.5 ps. The kept floorplan's figures
after routing are in run 28.

The other arrangement of the plan, each copy's counter banks at the inner
ends of the table row with narrower channels, was not tried, since the first
plan met its timing bars and its overflow had a cause that the plan's own
arrangement could mend.

4. Pictures
===========

The placed layout of trial 1 (not kept) and of the kept floorplan (the
derivative's build at commit 8dcd237), drawn by ``flow/picture.tcl`` from
each ``3_place.def``. Hatching marks the hard blockages of the pin channels,
and in the kept floorplan also the pockets between bank1 and bank2.

.. image:: place_900_2to1_trial1.png
   :width: 100%

.. image:: place_900_2to1_kept.png
   :width: 100%

5. Not checked
==============

Trials 2 to 10 were taken through global routing only. Timing of trials 7
to 10 was not read at the placement stage. Seeds 2 and 3 of the final
commit are in run 28.
