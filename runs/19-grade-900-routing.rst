.. ---------------------------------------------------------------------------
.. 19-grade-900-routing.rst  -  global routing over three placer seeds at 1111 ps
.. ---------------------------------------------------------------------------

====================================================
Run 19: Global Routing over Three Seeds at 1111 ps
====================================================

1. What was run
===============

The 900 MHz layout taken through global routing with the placer's seeds 1,
2 and 3 (``GLOBAL_PLACEMENT_ARGS`` with ``-random_seed``; seed 1 is the
default and gives the release layout), at ``THREADS=8`` as the release
runs, each trial in a work folder of its own (``make global-route
FLOW_WORK=...``, or the flow's global-route step on a trial's clock-tree
database). Trials 1 and 2 changed only the routing, so they ran on the
baseline's placements; the others ran from the floorplan. The overflow is
given in tracks over the adjusted capacity where the first route ends and
where the last incremental route after the repairs ends (``GRT-9010``).

2. Cause
========

In the baseline (run 17) every overflowing edge was horizontal (M2, M4,
some M6), in the middle of the logic band, at the M5 strap columns at
x = 121, 132, 202, 207 to 218 um. Two things meet there. Each via stack from
an M2 rail up to an M5 strap blocks M4 tracks in the strap's column, so
those columns have the least horizontal capacity (17 to 21 tracks on the
edges that overflowed). And the columns lie where the band steps down from
under the counter banks to under the table macros, where the checkpoint
stores meet the copies: the congestion report names the stores' gated
clock nets and the copies' wires on those edges.

The placements differ by seed in one way that matters. The following table
gives the extent in x (10th to 90th percentile, um) of each thread's
checkpoint store and return stack after placement. The specification (section
9.4) plans one thread at each end of the strip.

========  ===============  ==============  ===============  ==============
Seed      Thread 0 store   Thread 0 stack  Thread 1 store   Thread 1 stack
========  ===============  ==============  ===============  ==============
1         14 to 132        5 to 39         206 to 314       289 to 321
2         44 to 248        7 to 40         194 to 319       5 to 30
3         13 to 293        6 to 39         186 to 319       62 to 111
========  ===============  ==============  ===============  ==============

Only seed 1 keeps each thread at its own end. In seed 2 both return stacks
went to the west end and thread 0's store spread over three quarters of the
strip; in seed 3 thread 1's stack went west. Their stores' wires then cross
the middle of the band, where the first route of seeds 2 and 3 met two to
four times seed 1's overflow.

3. Attempts
===========

The following table gives the overflow of each attempt.

===================================================  ======  =======  ===========
Setting                                              Seed 1  Seed 2   Seed 3
===================================================  ======  =======  ===========
Baseline (run 17)                                    7 / 1   28 / 13  37 / 12
1. Stores' gated clock nets on M5 to M7              -       19 / 3   54 / 20
2. Those nets on M2 to M5, macros' nets on M6, M7    -       26 / 26  -
3. Rail-to-strap via stacks on the M3, M4 tracks     2 / 1   8 / 6    45 / 12
4. Checkpoint stores in regions, on 3                -       -        979,854 / -
Spare slack given back (run 18), alone               1 / 1   -        -
3 and spare slack given back (9967dbc)               0 / 0   4 / 1    41 / 16
5. Return stacks in regions, with 3 and spare slack  0 / 0   2 / 0    0 / 0
===================================================  ======  =======  ===========

1. The clock nets of the checkpoint stores (1,399 nets from the 144 gates of
   the stores through their trees, ``set_net_routing -layers``) were kept to
   M5 to M7, apart from the copies' wires on M2 and M4. Seed 2 improved,
   seed 3 got worse: the clock nets are about a tenth of the nets on the
   crowded edges.
2. The same nets kept low and the 1,344 nets on the macros' pins (the copies'
   long horizontal wires) kept to M6 and M7. Seed 2 ended with 26 tracks
   over on M6.
3. ``add_pdn_connect -ongrid {M3 M4}`` puts the via stacks from the rails to
   the M5 straps on the M3 and M4 tracks, so that each blocks fewer of them:
   M4 gained 0.8% and M3 0.5% of their derated resources, and seeds 1 and 2
   improved. Seed 3, whose threads are split, did not. Kept for the 900 MHz
   grade.
4. Regions (``odb::dbRegion_create``, type INCLUSIVE) held each checkpoint
   store to its end (x up to 115 um and from 213 um). The placer kept every
   cell that is not a member out of the regions' area too, as in run 05, so
   the middle of the strip was packed full and the first route ended over
   by 979,854 tracks. Stopped there.
5. Regions sized to each return stack alone (1,639 and 1,650 cells, 573 um2
   each, at 60% density over the core's height: 12.3 um wide at each end of
   the strip) hold each thread's stack at its own end, and the store
   follows it: thread 0's store then lies at 26 to 127 um and thread 1's at
   201 to 302 um in seeds 2 and 3 alike. The placer keeps every other cell
   out of the two 12.3 um strips, which the stacks fill at 60%, so the rest
   of the strip loses 3% of its area and nothing else. Kept for the 900 MHz
   grade (``STACK_REGION_DENSITY``, commit 16e3685).

4. Result
=========

The release settings of the 900 MHz grade (commit 16e3685: trials 3 and 5
with the spare slack given back) end global routing without overflow on
seeds 1 and 3 and with 2 tracks over on seed 2 where the first route ends,
and without overflow on all three seeds after the repairs. The figures of
the 5th row are those of commit 16e3685 itself, built at ``THREADS=8``
(seed 1 as the release layout, seeds 2 and 3 through global routing); the
trial of the same settings before the commit gave the same figures.

Keeping the threads at their ends also lowered the standard-cell power on
the workload from 6.944 to 6.668 mW (run 18), since the stores' wires no
longer cross the strip.

5. Not checked
==============

Trials 1 and 2 were judged at global routing on the baseline's placements
only, and trials 1, 2 and 4 not on every seed. The 850 MHz grade keeps the
release 1.1 layout, with its seeds 2 and 3 at 27 / 6 and 2 / 1 (run 13):
the settings of trials 3 and 5 are by grade, so that the 850 MHz layout stays
the one released.
