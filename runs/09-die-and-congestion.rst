.. ---------------------------------------------------------------------------
.. 09-die-and-congestion.rst  -  4:1 die and global routing overflow
.. ---------------------------------------------------------------------------

=============================================
Run 09: 4:1 Die and Global Routing Overflow
=============================================

1. What was run
===============

The die was made 4:1 (328.320 x 82.080 um, commit defe643), and the layout
was taken through global routing in trials on that commit, each in a work
folder of its own with the settings named below, to find and remove the
causes of the overflow. The chosen settings were committed as 6e1ee5d and
run to GDS through the ECO stage at 8 threads (trial c1). Each trial is
deterministic: c1 at 8 threads gave the same figures as the same settings at
4 threads.

2. Cause
========

With the run 08 settings, the 4:1 die left 1,237 tracks over the adjusted
capacity after global routing, against 63 on the 3.82:1 die of run 08 (which
was rerun for comparison). The die is 2.16 um lower and 7 um wider, the
placement's wire length grew 6%, and the overflow sits only on the
horizontal layers (M2, M4, M6), in the middle of the logic band
(x 100 to 250 um, y 10 to 45 um). The vertical layers stay under 30% used.
Each overflowing edge lies on a column of M2-to-M5 supply vias under an M5
strap, whose landing pads take M4 tracks.

Three contributors to the horizontal demand there were found:

- The scan restitch after the clock tree walked every clock leaf from its
  west end, so each change of leaf ran back across the leaf before. The scan
  links spanned 41.4 mm horizontally, a sixth of all horizontal wiring. Each
  leaf is now walked from the end nearer the last flop (30.9 mm, and 23.9 mm
  in the final placement).
- At a density of 0.60 the placer packed the middle of the band. It now
  spreads the cells evenly (the lowest density that fits, plus 1%), and its
  routing-driven spreading aims at 90% of capacity, so that the buffers of
  the repair after global routing find room.
- M4 and M6 carry no cell pins but were derated by 25%, like M2. They now
  keep 15% of their tracks back. M2 keeps 25%.

3. Trials
=========

The following table gives the trials, judged after global routing with the
flow's own timing at SS. "After route" is the overflow where the first
global route ends, "at end" is what is left after the repair and the
incremental routes. Trials on a seed other than the default show how far the
placer's random choices move the result.

========  ==========================================  =======  ==========  ============  ==========
Trial     Settings                                    After    At end      Slack ps      Wire um
                                                      route
========  ==========================================  =======  ==========  ============  ==========
old       3.82:1 die, run 08 settings                 63       29          +44.2         616,088
base      4:1 die, run 08 settings                    1,237    152         +16.0         663,355
v1        M4 and M6 derated 15%                       63       55          +20.7         657,489
v2        1 site of padding on every cell             2,221    240         +22.6         671,051
e1        scan walk from the nearer end               2,237    146         +28.2         640,416
e2        e1 and v1                                   54       35          +36.0         638,460
g1        e2, M4 derated 10%                          48       32          +29.4         636,704
g2        e2, M2 derated 20%                          57       34          +31.0         638,041
g3        e2, 100 rounds of congestion removal        54       35          +36.0         638,460
p1        e1, spreading aimed at 90% of capacity      1,897    101         +20.7         647,285
p3        e1, spreading aimed at 80% of capacity      1,016    186         -6.0          649,178
d1        e2, density 0.55                            33       24          +21.6         637,565
d2        e2, density 0.68                            200      140         +20.1         644,394
d3        e2, seed 2                                  164      105         +16.1         642,013
r1..r3    e2, density 0.50 (seeds 1, 2), 0.55 (2)     28, 30,  19, 15, 28  +29, +20,     614k..629k
                                                      71                   +19
s1, s2    e2, density 0.45 (seeds 1, 2)               7, 22    3, 11       +36, +46      613k, 602k
u1..u3    e2, even spread (seeds 1, 2, 3)             15, 15,  6, 16, 0    +42, +49,     597k..637k
                                                      1                    +45
w1..w3    u, spreading at 90% (seeds 1, 2, 3)         4, 28,   0, 15, 0    +46, +38,     594k..638k
                                                      1                    +34
x1..x3    w, regions for each thread's return stack   -        -           -295 to       2.3M
          and checkpoints at one end (placement)                           -417
c1        w1 committed (6e1ee5d), 8 threads           4        0           +46.4         616,370
========  ==========================================  =======  ==========  ============  ==========

Seed 2 leaves overflow in every setting. The seed also moves each thread's
return stack and checkpoint store: in u3 each pair sits at one end of the
strip, while in u2, w2 and c1 one thread's pair lies about 190 um apart, so
its saved and restored stack bits cross the middle of the band. Regions that
hold each pair at one end (x1 to x3) were tried, but the placer then placed
the rest of the logic apart from them and the wire length grew fourfold, so
no region is used, as in run 05. The default seed (1) is kept.

The following table gives the global router's per-layer figures where the
first route ends, before (base) and after (c1) the fixes.

=====  ================  ================  ==================  ==================
Layer  Usage, base       Usage, c1         Overflow, base      Overflow, c1
=====  ================  ================  ==================  ==================
M2     28.72%            23.43%            329                 0
M3     29.41%            29.80%            8                   0
M4     47.32%            38.51%            469                 3
M5     19.27%            18.82%            0                   0
M6     46.69%            35.97%            431                 1
M7     16.87%            16.34%            0                   0
=====  ================  ================  ==================  ==================

After the repair, the last two incremental global routes of c1 stored no
congestion marker. The congestion report files of those routes still hold
the four markers of the route before the repair, as the router's warning
GRT-1279 says.

4. Result
=========

Detailed routing of c1 ended with 0 violations. The ECO stage found nothing
to repair. The following lines are from its log.

.. code-block:: text

   eco: checks of the routed layout
     slow         45.5       29.2        0        0        0        0
     fast        275.9       10.4        0        0        0        0
   eco: nothing to repair at slow or fast; the layout is written unchanged

Setup at SS in the flow's own timing is +45.5 ps, against +44.7 ps in run 08.
The sign-off command was then run on this layout (``-D layout=`` the c1
folder). Every check passed but ``rebuilt``, which found no views built for
that folder. The following lines are from its log.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 278 s
   PASS  routing      5 of 5 items passed, 496 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL fetch_predictor (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The following table compares its figures with run 08.

=====================================  ==============  ==============
Figure                                 Run 08          Run 09 (c1)
=====================================  ==============  ==============
Die                                    321.408 x       328.320 x
                                       84.240 um       82.080 um
Setup slack, func, SS, TT, FF          +46.8, +205,    +46.2, +212,
                                       +283 ps         +287 ps
Hold slack, SS, TT, FF                 +30.8, +19.0,   +29.2, +17.4,
                                       +11.7 ps        +10.0 ps
Setup slack, shift, SS                 +6.34 ns        +6.34 ns
Static IR drop (worst rail)            0.95%           0.77%
Power on the workload at SS            54.5 mW         54.9 mW
Placed standard cells                  37,978          37,663
Standard-cell area                     8,092 um2       8,051 um2
Clock latency, skew at SS              395, 52 ps      410, 37 ps
Router violations, DRC judged          0, 0            0, 0
=====================================  ==============  ==============

5. Not checked
==============

The seed sensitivity remains: with the same settings, seeds 1 and 3 ended
with no overflow and seed 2 with 15 tracks. The trials other than c1
were not taken to detailed routing.
