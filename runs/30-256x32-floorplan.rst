.. ---------------------------------------------------------------------------
.. 30-256x32-floorplan.rst  -  floorplan and clock trials of the 256x32 derivative
.. ---------------------------------------------------------------------------

=======================================================
Run 30: Floorplan and Clock Trials of the 256x32 Derivative
=======================================================

1. What was run
===============

The 256x32 derivative (``GRADE=850 MEMORY=256x32``) from synthesis of its
RTL (the patched RTL with ``memories/256x32/table_ram.sv``) through the
ECO, at ``THREADS=8``, once for each change of its floorplan or macro clock
branch, from commit 653593e on. Each trial other than the derivative's own
build ran in a work folder of its own (``FLOW_WORK=...``), with the setting
under trial given on the command line. Every trial was judged on its routed
layout after the ECO by ``make path-report`` (setup and the loops at SS,
the port groups, hold at FF) and ``make macro-skew``; the kept candidates
also by ``make power-report``. The first two trials were also read at
placement and after the clock tree with ``scripts/stage_timing.tcl``
(placement parasitics), beside the 850 MHz strip's base of the same day.
Overflow is the tracks over the adjusted capacity (``GRT-9010``) where the
first global route ends and where the route after the repairs ends; a
route without such a line ends without overflow. The placer seeds 2 and 3
of the kept floorplan were taken through global routing with
``GLOBAL_PLACEMENT_ARGS="-routability_target_rc_metric 0.9 -random_seed
N"``.

Before the first trial, after the build changes of commit 653593e, the
850 MHz and 900 MHz strip bases and the 2:1 derivative were rebuilt from
empty build folders (``make eco base-digest-check``, with ``GRADE=900`` and
``GRADE=900 OUTLINE=2to1`` for the other two). Each rebuilt base equals its
frozen digest::

    PASS: base digest: the base equals the frozen base

The strip's own self-tests (``make checks-selftest check-selftest``)
passed with the new Makefile, and ``make -n`` of every strip and 2:1
target printed the same commands as at commit fc7ed07, but for the macro
set's shape list and blank space.

2. Placement and clock-tree reads of the first two plans
========================================================

The plan's first trial faces the two words of one wrapper (``MACRO_FACING
= words``), its second the same word of both ways of one index half
(``ways``), both with 5 um table channels and 8 um counter channels. The
following table gives setup at SS in ps by ``scripts/stage_timing.tcl``
(placement with an ideal clock, then the built tree), beside the strip.

=======================  ==============  ==============  ==============
Group                    Words            Ways            Strip base
=======================  ==============  ==============  ==============
Worst setup              +8.1 / +28.9     +35.7 / +34.3   -42.4 / +32.2
Loop from copy A to B    +90.9 / +91.2    +85.0 / +79.8   +10.7 / +83.7
Loop from copy B to A    +14.9 / +73.0    +58.1 / +63.7   +66.6 / +64.9
Redirect inputs          +92.4 / +67.8    +69.1 / +62.7   +95.4 / +73.8
Credit inputs            +61.8 / +28.9    +93.6 / +34.3   +91.8 / +32.5
=======================  ==============  ==============  ==============

No plan reads +100 ps on the loops at these stages: the strip, whose loops
end at +119.7 and +126.0 ps, reads +83.7 and +64.9 ps after its tree. The
loops are therefore judged on the routed layout below.

3. Trials on the routed layout
==============================

The following table gives each trial's figures after the ECO: setup and
loops at SS, the redirect and credit groups (path report), hold at FF,
macro clock spread, standard-cell power on the workload at SS, and the
overflow of seed 1 (first route, after the repairs). A dash is a figure
that the trial did not give.

=====  =======  ===================================  ======  ===============  ========  =======  =====  ======  ========  ========
Trial  Facing   Macro clock branch and repairs       Setup   Loops A-B, B-A   Redirect  Credits  Hold   Spread  Power mW  Overflow
=====  =======  ===================================  ======  ===============  ========  =======  =====  ======  ========  ========
1      words    the strip's branch script            +25.1   +77.3, +101.2    +35.3     +30.2    +17.1  31.8    \-        4, 1
2      ways     the strip's branch script            +22.8   \-               \-        \-       +15.9  \-      \-        0, 0
3      words    no copies of the branch buffer       +25.1   +111.6, +113.6   +28.3     +28.3    +16.3  47.6    6.822     6, 3
4      ways     no copies of the branch buffer       +19.9   +124.4, +95.4    +31.9     +25.4    +14.7  \-      \-        \-
5      words    trial 3, tree skew limited to 40 ps  +24.3   +105.3, +107.7   +30.5     +24.3    +16.3  42.3    \-        9, 6
6      words    trial 3, tree built without timing   +22.6   +112.7, +117.6   +32.9     +31.1    +16.5  52.2    \-        4, 1
7      words    a leaf for each channel, cell held   +24.5   +115.5, +99.6    +38.7     +33.9    +18.1  23.1    \-        7, 1
8      words    a leaf for each channel, net held    +23.8   +123.9, +120.9   +29.3     +27.6    +17.1  36.8    6.706     4, 1
9      ways     trial 8's branch                     +24.6   +120.9, +88.8    +25.0     +26.4    +15.1  15.4    6.409     0, 0
10     ways     trial 9, loop budget as repair       +24.5   +110.5, +108.9   +24.5     +25.2    +16.3  18.1    6.376     0, 0
               target
=====  =======  ===================================  ======  ===============  ========  =======  =====  ======  ========  ========

Trial 10 is kept; the derivative's own build (seed 1, commit of this
record) equals it, and seeds 2 and 3 end global routing without overflow.

**Trial 1.** With the strip's branch script over 28 pins, the tree builder
made five copies of the branch buffer, each behind another leaf of the
register tree. The loops lost their common clock path: loop A to B launched
at copy A's table clock 401.5 ps and was captured at copy B's bank0 at
352.1 ps, and ended at +77.3 ps. Trials 3 on give the tree builder
``-no_gate_clones`` (``CTS_ARGS`` of ``flow/config_256x32.mk``).

**Trial 2.** Its loops were not read: the path report still counted the
strip's 7 macros and 82 pins on each copy and marked both loops missing,
and the work folder was used again for trial 4 before the report was
mended. Its overflow, none, is that of its first global route.

**Trial 3.** Without copies the builder made the branch five and six levels
deep, each macro clock pin behind a BUFx24 of its own. The counter banks'
clocks arrived 35 ps after most tables' (spread 47.6 ps against 40 ps), and
the whole tree was a level deeper than the strip's: 63.6 ps of skew at the
tree against 44.2 ps, 17% more clock wire, 133 more clock buffers and 415
more hold buffers. Standard-cell power was 6.822 mW against 6.241 mW for
the strip's base: the clock tree 0.257 mW more, the repairs' buffers 0.199
mW more. Seed 1 ended three tracks over near the south edge at x = 175 um;
the nets there include the enables of the thread-1 checkpoint store's clock
gates and the clock leaves of the output register.

**Trials 5 and 6.** A skew limit of 40 ps on the whole tree (``-max_skew
40``) left the macro spread at 42.3 ps and added 971 clock buffers and
1,280 hold buffers over the strip's counts; a tree built without the data
paths (``-no_timing``) spread the macros 52.2 ps. Neither was taken
further.

**Trials 7 and 8.** ``flow/cts_pre_256x32.tcl`` builds the branch's last
level itself: one leaf buffer (BUFx16f) at the foot of each of the 11 pin
channels, driving the two or four clock pins that face it, so that the tree
builder balances 11 sinks behind the branch. With the leaves alone held
(trial 7) the builder still put a BUFx24 behind each; with their nets held
too (trial 8) the branch is two levels of the builder's and the leaves. The
words arrangement then kept both loops above +120 ps and the spread at
36.8 ps, but drew 6.706 mW.

**Trials 9 and 10.** The ways arrangement with trial 8's branch drew
0.297 mW less than the words arrangement (6.409 mW): 684 fewer repair
buffers and shorter wires, since both ways' tags come down one channel and
the tag compare stands under it. Loop B to A ended at +88.8 ps, through
copy A's counter-index mux to bank0's read address, while the repairs aim
at +20 ps on every path. Trial 10 gives the repairs behind the tree, at
global routing and in the ECO the loop budget as their target: the flow's
constraints (``constraints/repair_256x32.sdc``, ``FLOW_SDC_FILE``) add a
maximum delay of the period less 80 ps on each loop, which reads a loop
at +100 ps as +20 ps, and the ECO's power recovery keeps loop cells at
30 ps there (``RECOVERY_LOOP_MARGIN``), the strip's 110 ps on the clock's
own check. Sign-off, the views and the path report read
``constraints/func_256x32.sdc`` alone. The loops ended at +110.5 and
+108.9 ps and the power at 6.376 mW.

The plan's third trial, narrower table channels, was not run: trial 10 met
the loops at 5 um. Neither was a placement of each copy's address mux and
its buffer tree at the centre of its four table channels: the placer's own
placement was kept, and its place is not measured here.

4. Overflow of the kept floorplan
=================================

The following table gives the kept floorplan's global routing by placer
seed: the overflow in tracks where the first route ends and after the
repairs, and the overflow that the last incremental route reports.

====  ===========  ==========  =====================
Seed  First route  Repaired    Last incremental route
====  ===========  ==========  =====================
1     0            0           3 tracks, 3 edges
2     0            0           1 track, 1 edge
3     0            0           1 track, 1 edge
====  ===========  ==========  =====================

The last column is the route's own count before it ends with every edge
within its adjusted capacity. The words arrangement of trial 8 ended seed 1
four tracks over after its first route and one after the repairs.

5. Pictures
===========

The placed layouts of trial 8 (words, not kept) and of the kept floorplan
(the derivative's own build), drawn by ``flow/picture.tcl`` from each
``3_place.def``. Hatching marks the hard blockages of the 11 pin channels.

.. image:: place_850_256x32_trial8.png
   :width: 100%

.. image:: place_850_256x32_kept.png
   :width: 100%

6. Not checked
==============

The figures of trials 2 and 4 that the table leaves out were not kept:
their work folder was used again. Power was read for trials 3, 8, 9 and 10
only, and the macro spread of trial 9 from the late clock arrivals of a
session of its own, since its ``make macro-skew`` did not run after the
path report failed. Seeds 2 and 3 were taken through global routing only.
