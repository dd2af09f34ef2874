.. ---------------------------------------------------------------------------
.. 22-bases-with-spares.rst  -  both grades' bases with spare cells
.. ---------------------------------------------------------------------------

==========================================
Run 22: Bases with Spare Cells
==========================================

1. What was run
===============

The flow to the ECO (``make eco``) of both grades with spare cells in their
base layers (commit 06e8e61 and the settings that followed it up to commit
c70accd), then ``make power-report`` and ``make path-report`` on each
layout, and for the 850 MHz grade four more layouts in work folders of
their own that differ in one setting each. All at ``THREADS=8``. The sign-off
figures of the frozen bases are in run 26.

2. Spare cells
==============

``flow/spare_cells.tcl`` runs as the global placement's closing hook. It
puts a group of 16 LVT gates (two each of NAND2, NOR2, AND2, OR2, INV and
AOI22, one each of BUF, AOI21, OAI21 and XOR2) behind two tie cells on each
point of a 26 um grid over the core, a point under a macro moving beside or
below it; one group each beside the thread selector, the configuration
registers and the address and enable muxes of each copy; and one at any
logic cell still more than 18.5 um from every group. Eight spare scan
flops (SDFHx1) stand beside the configuration registers and the thread
selector on the ungated clock, each entering a scan chain ahead of its
nearest scan flop. The restitch behind the clock tree takes them with the
other flops, so ``make scan-shift`` shifts through them.

The following table gives the spare cells of each base, from ``make
spare-report`` on the final layout.

==============================  ===========  ===========
Figure                          850 MHz      900 MHz
==============================  ===========  ===========
Gate groups                     47           45
Spare gates                     752          720
Tie cells                       96           92
Spare flops                     8            8
Spare cells                     856          820
Farthest logic cell from a      17.85 um     17.91 um
group (at most 20 um)
Logic cells                     36,901       37,905
==============================  ===========  ===========

Each group's place and the cells it serves are in the report
(``build/GRADE/flow/checks/spare_report.txt``); the 850 MHz list is in
section 6.

3. Hold reserve
===============

A metal-only change can add no hold buffer, so each base keeps at least
13 ps of hold at FF in both modes. The ECO now holds hold to 14 ps
(``ECO_HOLD_FLOOR``) in its power recovery and its repair alike: with the
recovery's floor at the repairs' 10 ps, the first 850 MHz base came out of
the recovery at 11.3 ps. The 900 MHz grade's repairs behind the tree aim at
14 ps (it ended release 1.2 at 10.5 ps); the 850 MHz grade's keep 10 ps and
its ECO repairs the few endpoints under 14 ps after routing (557 buffers in
the trial, 0.08 mW of hold buffers in all).

4. Standard-cell power of the 850 MHz grade
===========================================

The 850 MHz grade takes the 900 MHz grade's cure for the seed-dependent
overflow: each return stack in a region at its own end, and the rail-to-
strap via stacks on the M3 and M4 tracks. With the 900 MHz grade's region
density of 0.6 its standard-cell power on the workload rose above the
grade's 6.5 mW. The following table gives the attempts, each the release
base but for the setting named.

==========================================  ==========  ==========  =======
Layout                                      Power mW    Without     Setup
                                                        spares mW   ps
==========================================  ==========  ==========  =======
Regions at 0.6, hold repair at 14 ps        6.690       6.677       +24.6
Regions at 0.6, hold repair at 10 ps,       6.624       6.611       +25.2
ECO floor at 14 ps
The same with slack spending                6.602       6.589       +23.8
(``SPEND_SLACK``)
The same with the recovery's margins at     6.605       6.592       +23.9
22 and 105 ps (against 25 and 110)
No regions                                  6.324       6.311       +23.9
Regions at 0.45 (release)                   6.241       6.227       +24.7
==========================================  ==========  ==========  =======

Setup is the ECO's own figure at SS. Neither the slack spending nor the
recovery's margins moved the power; the regions did. At 0.6 the regions
are 12.3 um wide and the stacks fill them; the other logic's switching
power was 1.99 mW against 1.78 mW without regions, and the standard-cell
power 0.28 mW higher. At 0.45 the regions are wider and the stacks still sit at their
ends, and the other logic draws 1.78 mW. The 850 MHz grade therefore keeps
its regions at 0.45 and the slack spending; the 900 MHz grade keeps 0.6,
with which it met its 6.90 mW bar.

The spare cells draw 13.3 uW at 850 MHz (6.8 uW of it leakage) and 13.4 uW
at 900 MHz, against the 50 uW that they may cost.

5. Results
==========

The following table gives each base's figures from the flow and from
``make power-report``.

=======================================  ============  ============
Figure                                   850 MHz       900 MHz
=======================================  ============  ============
Setup at SS, routed, before the ECO      +60.5 ps      +33.2 ps
Setup at SS after the ECO                +24.7 ps      +25.0 ps
Hold at FF after the ECO                 +16.6 ps      +17.0 ps
Standard-cell power on the workload      6.241 mW      6.678 mW
Without the spare cells                  6.227 mW      6.664 mW
Spare cells                              0.0133 mW     0.0134 mW
Standard-cell leakage at SS              0.165 mW      0.176 mW
=======================================  ============  ============

The power figures of this table come from ``make power-report`` on the
frozen bases as rebuilt for run 25 (commit 0fba960), which equal their
digests. Each base was built twice from its settings at ``THREADS=8``: the 850 MHz
base's DEF equals that of the trial with regions at 0.45, and the 900 MHz
base's equals its frozen digest (``make base-digest-check``).

6. Spare cells by type and place
================================

``runs/spares-850.txt`` and ``runs/spares-900.txt`` list every spare cell
of each base with its master, the lower-left corner of its place and its
orientation, and each gate group with its centre and the logic cells it
serves; ``make spare-report`` wrote them from the frozen bases. By type,
each grade has, per gate group, two each of NAND2x1, NOR2x1, AND2x2, OR2x2,
INVx1 and AOI22x1, one each of BUFx2, AOI21x1, OAI21x1 and XOR2x1 (all
LVT) and two TIELOx1; and in all eight SDFHx1 spare flops (RVT, the scan
swap's type) with two tie cells of their own.

In both bases groups g00 to g36 stand on the grid, g37 beside the thread
selector, g38 beside the configuration registers, g39 and g40 beside the
address and enable muxes of copies A and B, and the rest (g41 to g46 at
850 MHz, g41 to g44 at 900 MHz) at logic cells that the grid left farther
than 18.5 um from every group (the flow's placement log). The spare flops stand in two groups: five beside the
configuration registers and five, their tie cells counted, beside the
thread selector, at 161.9, 39.5 um and 175.7, 6.9 um in the 850 MHz base
and at 168.4, 40.9 um and 183.8, 7.3 um in the 900 MHz base.

7. Not checked
==============

The attempts of section 4 were judged by the flow's final report and ``make
power-report``, not by the sign-off command; the frozen bases' sign-off is
in run 26.
