.. ---------------------------------------------------------------------------
.. 13-power-recovery.rst  -  clock gates, threshold and size recovery
.. ---------------------------------------------------------------------------

===================================================
Run 13: Power Recovery at the Released Clock
===================================================

1. What was run
===============

The baseline (run 12) gave 7.280 mW of standard-cell power on the workload
at SS, 0.595 mW of standard-cell leakage (the workload's input states) and
10.44% SLVT cells. Each change below was built as a trial in a work folder
of its own with ``make eco`` and the listed overrides on the command line, at
4 to 8 threads, and measured with ``make power-report`` (and, for t2 to t4,
with the sign-off command's ``slack``, ``electrical`` and ``power`` checks).
The RTL of every trial is that of commit 248874c (clock gates). The flow
scripts are those of commit c355c08, except that trial t2 ran the recovery
before its closing pass that takes changes back on paths under the margin,
and trials t4 and t5 ran with the scan-enable budget of commit ee2c359 from
a copy of the constraints. The release layout (run 14) is t5 with the pins
of release 1.0 held and M4's smaller reserve (commit 1013623, section 4),
and with the cells on the loop nets kept at the loop margin and their size
(commit 77ef139): the recovery had taken the loop from copy A to copy B from
+105.5 to +94.0 ps at SS by resizing cells on its nets under the ordinary
margin, and with the rule the loops stay at +105.8 and +111.9 ps.

2. Steps and Figures
====================

The following table gives each step with the power report's figures on the
layout after it. Setup is the worst slack at SS, from the sign-off command
where it was run and from the layout tool's ECO census otherwise.

===========================================  =====  ========  ========  =====  =========
Step (layout)                                Trial  Std cell  Leakage   SLVT   Setup ps
                                                    mW        SS mW     share
===========================================  =====  ========  ========  =====  =========
Release 1.0 (run 12)                         -      7.280     0.595     10.44  +44.0
Clock gates in the RTL, 1.0 flow, no ECO     t2     6.896     0.476     6.68   +36.5
Threshold recovery in the ECO                t2     6.523     0.192     1.85   +25.0
Threshold and size recovery in the ECO       t2     6.464     0.189     1.89   +24.1
No SLVT in the repairs behind the tree       t3     6.406     0.156     0.92   +27.7
Scan enable out of the setup repair          t5     6.325     0.133     0.44   +24.5
Pins held, M4 reserve, loop nets kept        14     6.377     0.144     0.84   +25.7
===========================================  =====  ========  ========  =====  =========

2.1 Clock gates
---------------

The registers that load in few cycles and sat behind no gate, with an enable
in the RTL, were given clock gates (design review, section 4): the redirect
capture of each thread, the checkpoint valid bits and the sweep counter, 369
registers behind 19 new gates. The share of registers behind a gate rose from
92.6% to 95.1%, and the registers' power fell from 2.430 to 2.180 mW. The
clock-tree cells draw 1.607 mW, 23% of the standard-cell power, so the clock
network with the registers' clock pins is the largest share that is left.
The 716 registers still on the ungated clock load in most cycles (the lookup
copies' pipeline and the thread state), and have no enable to gate on.

2.2 Threshold and size recovery
-------------------------------

``flow/power_recovery.tcl`` runs first in the ECO, on the routed layout with
its extracted parasitics. It moves each SLVT cell to RVT, or else to LVT, and
each LVT cell to RVT, while the cell and the drivers of its inputs keep 25 ps
of setup slack (110 ps on the table-copy loops), their hold slack or 10 ps,
and the slew and load limits. A second pass then moves cells to smaller
drives under the same checks. At the end, changed cells on any path that is
left under the margins go back (153 to 223 cells in the trials), because a
smaller input load on a net that a port drives moves paths that the checks
of one cell do not see. Threshold changes keep the wires. The nets of
resized cells are routed again, which cost 6 to 23 ps of setup and left slew
misses, so the ECO repeats its repair round until no check fails and setup
and hold keep 20 and 10 ps (two rounds in every trial).

2.3 Repairs without SLVT
------------------------

The repairs after the tree and at global routing no longer use SLVT cells
(``REPAIR_DONT_USE``). The routed layout before the ECO then had +52.2 ps
against +36.5 (t3 against t2), because the repair no longer traded a fast
cell for each slow one it met, and the ECO left 0.92% SLVT cells. The ECO's
own repair may still use SLVT where a path needs it.

2.4 Scan enable
---------------

The baseline showed 590 SLVT buffers and inverters on the scan-enable tree,
on no path that either mode times, with 0.169 mW of leakage. The flow leaves
``scan_enable`` free so that the shift paths get hold repair, and it timed the
port as a 590 ps input to every clock gate's test enable, which the repair
after the tree met by building a fast tree (before that repair, WNS -214 ps
at 3,139 endpoints, the worst on those pins, in t2). Synthesis and the flow
now give it the whole period; sign-off still holds it by case analysis in
each mode. The repair after the tree then started from -57 ps at 17
endpoints and resized 11,162 cells instead of 26,112 (t5 against t2), and
the routed layout before the ECO reached +68.8 ps.

3. Trials that were dropped
===========================

The following table gives the trials that did not become part of the flow.

=====  =================================================  ============================================
Trial  Change                                             Result
=====  =================================================  ============================================
a1     Recovery at global routing, between the flow's     Slack read 21.1 ps before and 140 ps too well
       incremental routes                                 after (-118.9 ps once estimated again); the
                                                          routed layout had -75.5 ps setup and -309 ps
                                                          hold
t1     No SLVT in the floorplan and placement repairs     Clock tree of 2,166 buffers and 111.6 mm of
       (and in the repairs behind the tree)               wire against 1,562 and 77.3 mm; 6.754 mW
                                                          (sign-off power, without the repair rounds)
t4     Scan enable out of the setup repair, SLVT in the   6.214 mW, 0.63% SLVT, +27.9 ps (sign-off);
       repairs                                            kept in t5 with the repairs without SLVT
=====  =================================================  ============================================

4. Routing margin
=================

The layout was taken through global routing with the placer's seeds 1, 2
and 3 (``GLOBAL_PLACEMENT_ARGS`` with ``-random_seed``; seed 1 is the
default and gives the release layout). The following table gives the
overflow in tracks where the first route ends and where the last incremental
route after the repairs ends.

=================================================  ========  ========  ========
Setting                                            Seed 1    Seed 2    Seed 3
=================================================  ========  ========  ========
Pins from the pin placer, M4 keeps 15% (ee2c359)   0 / 0     51 / 12   2 / 1
Same, routing-driven spreading aimed at 85%        0 / 0     37 / 17   0 / 0
Release 1.0 pins held, M4 keeps 15%                1 / 1     48 / 20   16 / 10
Same, first route allowed 100 rounds               1 / 1     48 / 20   16 / 10
Release 1.0 pins held, M4 keeps 10% (1013623)      0 / 0     27 / 6    2 / 1
=================================================  ========  ========  ========

Every overflowing edge is horizontal (M2 and M4, some M6), in the middle of
the logic band, where the clock nets of the checkpoint stores' gates and the
copies' horizontal wires cross, and the router reports free tracks under
each. The first route stops on its own after about six rounds of congestion
removal, so a larger round limit changes nothing. Holding the pins of release
1.0 left one M4 edge a track over on seed 1; M4 carries no cell pins, and
with 10% of its tracks kept back instead of 15% seed 1 ends without overflow
and seeds 2 and 3 improve. Seeds 2 and 3 still end with 6 and 1 tracks, so
the result still depends on the seed, and the default seed is used.
Detailed routing of the release layout is clean.

5. Not checked
==============

The trials were judged by the power report and, for t2 to t4, by three of the
sign-off command's checks; only runs 14 and 15 ran every check. The savings of each step include the layout's own variation from one
netlist to the next, which a single trial per step does not separate. The
sign-off command's standard-cell power is 1.3 to 1.9% below the power
report's (section 3 of run 12).
