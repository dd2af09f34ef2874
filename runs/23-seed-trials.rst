.. ---------------------------------------------------------------------------
.. 23-seed-trials.rst  -  both bases through global routing on three seeds
.. ---------------------------------------------------------------------------

=============================================
Run 23: Both Bases over Three Placer Seeds
=============================================

1. What was run
===============

Each grade's base settings (commit c70accd) through global routing with the
placer's seeds 1, 2 and 3 at ``THREADS=8``: seed 1 is the base itself, and
seeds 2 and 3 ran in work folders of their own (``make global-route
FLOW_WORK=... GLOBAL_PLACEMENT_ARGS="-routability_target_rc_metric 0.9
-random_seed N"``). The figures are the tracks over the adjusted capacity
(``GRT-9010``) where the first global route ends and where the incremental
route after the repairs ends; a route that ends without such a line ends
without overflow.

2. Results
==========

The following table gives the overflow in tracks, first route and after
the repairs.

=======  ====================  ====================
Seed     850 MHz               900 MHz
=======  ====================  ====================
1        0, 0                  0, 0
2        0, 0                  1, 0
3        0, 0                  0, 0
=======  ====================  ====================

The 850 MHz grade, which in releases 1.1 and 1.2 ended seeds 2 and 3 with 6
and 1 tracks over after the repairs (run 13), now ends every seed without
overflow, with each return stack at its own end and the via stacks on the
M3 and M4 tracks, as the 900 MHz grade did in run 19. The 900 MHz grade
keeps release 1.2's figures within one track (2 on seed 2's first route
then).

An earlier 850 MHz trial with the regions at 0.6 density, the 900 MHz
grade's setting, ended seed 2's first route with 2 tracks over and seed 3's
with none; the grade's release settings widen the regions (run 22).

3. Not checked
==============

Seeds 2 and 3 were taken through global routing only, not through detailed
routing or sign-off.
