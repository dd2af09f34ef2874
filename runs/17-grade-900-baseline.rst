.. ---------------------------------------------------------------------------
.. 17-grade-900-baseline.rst  -  the release 1.1 flow at 1111 ps
.. ---------------------------------------------------------------------------

=================================================
Run 17: The Release 1.1 Flow at 1111 ps, Baseline
=================================================

1. What was run
===============

The release 1.1 flow of commit 96ca8c0, unchanged but for the period in
``constraints/func.sdc`` (1176 to 1111 ps), from synthesis to the ECO
(``make eco THREADS=8`` in a checkout of its own). Synthesis, the flow and
the ECO thus all ran at 1111 ps, with the release 1.1 settings: the loops
held to 110 ps by the power recovery, no SLVT cell in the repairs behind the
tree, the same pins, outline and macros.

Synthesis to the routed layout took 3 minutes 20 seconds. The ECO then
stopped at its first step, the power recovery, with ``STA-2200`` in
``on_loop_net``: a cell with an unused output gives a net object without a
name, which the release 1.1 layout never had among the recovery's
candidates. With that pin passed by (commit 8efe8ea, the only change), the
ECO ran to the end in three repair rounds.

Read afterwards: setup at SS by path group after placement (placement
parasitics, ideal clock), after the clock tree (placement parasitics, built
tree) and after routing (extracted parasitics, before the ECO), with
``scripts/stage_timing.tcl``, the same on the release 1.1 layout (run 14,
rebuilt by runs 15 and 16) at 1176 ps; the power report at 1111 ps; and global
routing with the placer's seeds 2 and 3 (``GLOBAL_PLACEMENT_ARGS`` with
``-random_seed``). The first 900 MHz build of the grade's own configuration
(commit 8909c0e with 8efe8ea, which holds the loops to +20 ps instead of
110) went through the sign-off command (section 4); its synthesis, placement,
tree and routing equal this run's.

2. Setup at SS by path group
============================

The following table gives the worst setup slack of each group in ps, the
release 1.1 layout at 1176 ps beside the baseline at 1111 ps. Register to
register counts the paths that start and end in one unit.

===============================  ===========  ===========  =========  =========  ===========  ===========
Group                            Placed 1176  Placed 1111  Tree 1176  Tree 1111  Routed 1176  Routed 1111
===============================  ===========  ===========  =========  =========  ===========  ===========
Redirect inputs and reset        196.9        90.7         68.7       36.5       55.7         62.0
Credit inputs                    131.2        74.1         53.7       37.9       39.3         71.9
Resolved-record inputs           392.3        254.9        213.7      181.1      207.6        197.6
Outputs                          135.2        87.9         90.5       71.1       95.5         88.9
Clock-gate enables               271.9        174.1        86.5       36.5       72.7         62.0
Loop, copy A to copy B           93.0         95.3         77.4       89.2       101.9        96.1
Loop, copy B to copy A           145.4        98.5         93.8       98.2       112.3        110.6
Register to register, u_thread0  100.8        72.2         104.0      144.3      143.6        95.6
Register to register, u_thread1  122.0        79.3         135.5      175.8      173.4        125.8
Register to register, u_select   210.2        168.2        146.6      184.0      157.8        195.9
Register to register, u_train    394.0        380.8        355.7      394.6      371.9        402.4
Register to register, u_copy_a   131.9        66.5         87.9       135.6      100.0        88.6
Register to register, u_copy_b   167.9        26.5         74.1       146.4      89.3         152.4
Register to register, u_output   937.4        777.3        885.4      756.4      883.5        735.5
Worst of the design              93.0         -11.1        39.5       36.5       39.3         59.4
===============================  ===========  ===========  =========  =========  ===========  ===========

The 20 worst endpoints after routing, at 1111 ps, by unit: u_copy_a 7
(the address pins of counter banks 1 and 2, 59.4 to 81.4 ps, and
``top[34]``), u_thread0 5 and u_thread1 3 (``redirect_select`` bits, 67.8 to
80.3 ps, one checkpoint entry), u_select 2 (``credits[5]``, ``credits[1]``,
71.9 and 79.6 ps), u_output 1 (the output clock gate's enable, 62.0 ps),
u_train 1 (the intake clock gate's enable, 79.1 ps), u_copy_b 1
(``top[34]``, 71.8 ps). After the clock tree the 20 worst were 14
``redirect_select`` bits of both threads (37.1 to 59.8 ps), three credit
registers (37.9 to 59.5 ps) and the enables of the output and intake clock
gates (36.5, 50.1 ps).

3. Where the 65 ps came from
============================

Before anything was changed, the release 1.1 flow met 1111 ps. Synthesis
at 1111 ps gave 29,240 cells against 29,456, and the repairs found the rest:
after placement the design was 11 ps short (the placement repair aims at
zero), after the tree +36.5 ps, and after the repair at global routing
+59.4 ps, more than the release 1.1 layout's +39.3 ps at 1176 ps. The credit
and redirect inputs, the worst groups of release 1.0, came out at +71.9 and
+62.0 ps after routing: the repairs behind the tree rebuilt their logic
(741 cells of rebuilt cones in the routed netlist against 191, 627 of them
from the repair behind the tree) and moved the late part onto LVT cells
(2,512 LVT cells against 1,266), without SLVT.
No change of logic was needed for timing.

The 65 ps was paid in power. The power report at 1111 ps gave 7.100 mW of
standard-cell power against the grade's 6.90 mW. Beside release 1.1's
6.377 mW at 850 MHz (5.9% more by the clock alone, 6.75 mW): registers
2.324 mW (2.175), clock tree 1.608 mW (1.620), other logic 3.104 mW (2.521).
Of the other logic's rise, 0.38 mW is in the placement repair's buffers
(4,326 ``rebuffer`` cells drew 1.261 mW against 4,036 drawing 0.881 mW) and
0.13 mW in the cells of the rebuilt cones. Leakage at SS was 0.174 mW, SLVT 1.44% (536
cells), total power 57.40 mW with the macros.

4. Hold, sign-off and routing
=============================

The ECO's own checks ended at +22.1 ps setup at SS and +15.2 ps hold at FF.
The sign-off command on the first build of the grade's configuration (same
layout through routing, loops held to +20 ps) ran every check: setup +25.4 ps,
hold +13.9 ps, power 57.398 mW; 27 checks passed. It failed ``electrical``
(``port_buffers``: ``scan_out[7]`` met logic with no buffer between),
``rebuilt`` (no views of the grade yet) and ``record`` (no row of the grade
in ``runs/signoff.csv``). The path report of that build gave the loops
+32.0 and +37.2 ps, hold +14.5 ps at FF.

Global routing, in tracks over the adjusted capacity where the first route
ends and where the last incremental route after the repairs ends:

==========  ========  ========  ========
Setting     Seed 1    Seed 2    Seed 3
==========  ========  ========  ========
Baseline    7 / 1     28 / 13   37 / 12
==========  ========  ========  ========

The overflowing edges are horizontal (M2, M4, some M6), at the M5 strap
columns at x = 121, 132, 202 and 213 um, where the logic band steps down
from under the counter banks to under the table macros and the checkpoint
stores meet the copies (run 19).

5. Not checked
==============

The baseline's final layout went through the ECO's checks and the power
report, not through the sign-off command; the sign-off figures above are of
the first build of the grade's configuration, whose ECO held the loops to
+20 ps instead of 110 ps. Stage timings are OpenROAD's on placement
estimates until routing, not the sign-off command's.
