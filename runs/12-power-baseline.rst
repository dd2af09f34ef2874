.. ---------------------------------------------------------------------------
.. 12-power-baseline.rst  -  power report of the release layout, 1.1 baseline
.. ---------------------------------------------------------------------------

=====================================================
Run 12: Power Report of the Release Layout, Baseline
=====================================================

1. What was run
===============

``make power-report THREADS=4`` and ``make power-report-selftest`` on the
release 1.0 layout (commit 6131661, run 11). The final netlist, DEF, SPEF
and constraints read were byte-equal (sha256) to those of the run 11 build.

The report simulates the bench's workload run (``+test=workload``, 3,643
cycles) on the final netlist with the kit's cell models and the macro
models, and dumps the values of the design under test. OpenROAD reads the
dump with the final DEF, its SPEF, the SS libraries and the constraints of
mode ``func`` with propagated clocks. Leakage at SS, TT and FF is taken in one
session per corner with that corner's libraries alone. The run took 7.4
minutes on a shared machine: the simulation 91 s, then the four sessions side
by side on one thread each (workload at SS 349 s, each leakage session about
210 s), and the summary 3 s. The dump takes 690 MB.

The target exits 1, because the layout misses all three release 1.1 targets,
as expected of the baseline. The self-test passed: with the clock-gating data
taken out of a copy of the session outputs, the summary wrote ``FAIL section
4. Clock gating: missing file ...registers.tsv`` and exited 1.

2. Result
=========

The following lines are the report's figures and verdict.

.. code-block:: text

   FIGURE std_cell_power_ss_mw 7.280
   FIGURE std_cell_leakage_ss_mw 0.4382
   FIGURE std_cell_leakage_tt_mw 0.0628
   FIGURE std_cell_leakage_ff_mw 0.0405
   FIGURE slvt_share_pct 10.44
   FIGURE gated_register_share_pct 92.60
   FIGURE power_mw 54.903
   FAIL SLVT share 10.44% is above 3.0%
   FAIL standard-cell leakage at SS 0.4382 mW is above 0.3 mW
   FAIL standard-cell power on the workload at SS 7.280 mW is above 6.5 mW

The dump gave activity to 176,202 of 180,129 cell pins (97.82%). The
following table gives the power on the workload at SS by group and kind, in
mW.

=================  ======  ========  =========  =======  ======
Group              Cells   Internal  Switching  Leakage  Total
=================  ======  ========  =========  =======  ======
Clock-tree cells   1,446   0.622     1.045      0.010    1.677
Registers          14,671  2.196     0.176      0.057    2.430
Clock gates        200     0.051     0.002      0.001    0.054
Other logic        21,379  0.823     1.770      0.527    3.120
Standard cells     37,696  3.693     2.993      0.595    7.280
Macros             14      45.818    0.000      1.805    47.622
=================  ======  ========  =========  =======  ======

The 62,051 fill and tap cells draw no power. The SLVT cells are 10.44% of the
placed standard cells but carry 0.463 mW of the 0.595 mW of leakage, as the
following table shows.

=======  ======  =====  ===========  ========
Flavour  Cells   Share  Leakage mW   Power mW
=======  ======  =====  ===========  ========
RVT      30,197  80.1%  0.089        5.516
LVT      3,564   9.5%   0.043        0.604
SLVT     3,935   10.4%  0.463        1.160
=======  ======  =====  ===========  ========

Leakage depends on the cells' input states. The leakage sessions take
OpenSTA's default states and give 0.438 mW at SS, while the workload's own
states give 0.595 mW. The report of this run judged the leakage target on
the first figure; the report now judges it on the workload's figure, as the
sign-off power counts it, and this layout misses it by more (0.595 mW against
0.30 mW). The SS libraries are characterized at 100 C and the TT
ones at 25 C, which is why SS leaks seven times as much as TT.

Of the 14,671 registers, 13,586 (92.6%) are behind one of the 200 clock
gates. The other 1,085 sit on the ungated clock and draw 1.147 mW. The
largest of their 72 groups are ``u_copy_a/b.block_start`` (46 each),
``u_thread0/1.u_checkpoints.written`` and ``u_thread0/1.redirect_select`` (64
each, all enable flip-flops), about 0.05 to 0.06 mW per group.

3. Against the Sign-off Figure
==============================

The report's total on the workload at SS is 54.90 mW, against the sign-off
command's ``power_mw`` of 55.00 mW (0.2% lower). The following table compares
each group with the sum of the sign-off command's instance table over the
same instances, in mW.

=================  ===========  ==============  ==========
Group              This report  Sign-off table  Difference
=================  ===========  ==============  ==========
Clock-tree cells   1.677        1.646           +1.9%
Registers          2.430        2.419           +0.5%
Clock gates        0.054        0.054           +0.2%
Other logic        3.120        3.070           +1.6%
Standard cells     7.280        7.189           +1.3%
Macros             47.622       47.814          -0.4%
Total              54.903       55.002          -0.2%
=================  ===========  ==============  ==========

The totals agree within 1%, but two differences of opposite sign meet in
them. The first is the parasitics. The report reads the flow's extraction of
the final layout, which holds 91.8 pF of wire capacitance, while the sign-off
command extracts its own with 83.6 pF (11.2 and 10.4 pF on the clock nets). Switching power is 4.6% higher for other logic and 3.0% higher for the
clock-tree cells.

The second is the macros' read data. The simulator runs four-state, and the
macro models drive their read data unknown in every cycle without a read.
OpenSTA takes no activity from an unknown value, so the 896 read-data pins
and the 1,060 mux inputs on those nets get none. The macros' switching power
is therefore zero against 0.191 mW, and other logic has 0.030 mW less internal
power. The sign-off command simulates two-state, where those values are
random bits.

The clock network is treated alike in both. OpenSTA gives the 1,951 pins of
the ungated clock network (root tree, clock-gate inputs and the clock pins of
the ungated registers) the clock's own activity, which equals what the dump
holds. Neither report counts glitches, since both simulate the netlist
without delays.

4. SLVT Cells by Stage
======================

The following table gives, for each SLVT cell of the final layout, the
first stage from which it is SLVT in every later netlist, with the worst
setup slack at SS on its pins in the final layout. "None" is a cell on no
path that mode ``func`` times.

========================  ============  =======  ===  =====  ======  =====  ====
Stage                     SLVT in its   Came in  <20  20-50  50-100  >100   None
                          netlist
========================  ============  =======  ===  =====  ======  =====  ====
Synthesis                 559           19       0    0      2       17     0
Floorplan repair          155           33       0    0      1       32     0
Placement                 5,154         1,966    0    4      27      1,662  273
Clock tree                3,791         1,291    0    4      11      964    312
Repair at global routing  3,935         626      0    4      20      597    5
Finish, before the ECO    3,935         0        0    0      0       0      0
ECO                       3,935         0        0    0      0       0      0
========================  ============  =======  ===  =====  ======  =====  ====

Most SLVT cells came in at placement, in its timing-driven repair (mostly
buffers and inverters such as BUFx3, INVx1 and INVx2), and in the repair
after the clock tree (buffers from BUFx3 to BUFx10). Of the 3,935 cells,
3,272 keep more than 100 ps of setup slack, and the 590 cells with no timed
path are all buffers and inverters of the scan-enable tree. The layout flow
times ``scan_enable`` as a 590 ps input and its repairs speed up that tree to
the clock gates' test enables, while both modes hold it constant. Those 590
cells carry 0.169 mW of leakage at SS on the workload, and the 3,272 with
more than 100 ps carry 0.288 mW.

5. Cause of the SLVT Rise
=========================

The SLVT share is set by how many SLVT cells the repair after global routing
swaps back, not by how many earlier stages put in. Run 09's trial ``old``
repeats run 08 on its 3.82:1 die up to global routing (63 and 29 tracks of
overflow, as in run 08), and its routed layout holds exactly run 08's 1,166
SLVT cells. The following table compares it with the release layout.

========================  ==================  =============
SLVT cells after          Run 08 (trial old)  Release layout
========================  ==================  =============
Placement                 3,588               5,154
Clock tree                4,179               3,791
Repair at global routing  1,166 (3.07%)       3,935 (10.44%)
========================  ==================  =============

In run 08 that repair swapped 2,975 of the 4,179 SLVT cells back to RVT or
LVT (6,551 threshold swaps in all), and in the release layout it swapped 259
back and 469 others to SLVT (1,194 swaps). The repair also resizes cells on
paths that already meet timing, and how far it does so varies with the
placement it is given. In the trials of run 09, the SLVT count after it was
678, 1,166 and 1,513 where it made more than 5,000 threshold swaps (trials
u3, old and w3), and between 3,134 and 5,512 in the others. Trials u1, u2 and
u3 differ only in the placer's seed and left 3,274, 4,950 and 678. The run 08
figure of 3.07% was therefore an incidental recovery by this repair. The
changes of run 09 (die, even spread, routing-driven spreading, scan walk,
layer derating) did not add SLVT cells as such, but moved the repair's input
so that the recovery did not happen.

Two recovery steps for release 1.1 follow from the report: a threshold swap
back to RVT of the SLVT cells with ample slack, and a scan-enable tree kept
out of the setup repair. An SLVT cell leaks about fifty times as much as its
RVT twin at SS (108.7 against 2.1 nW for BUFx3 in this layout). The 1,085
ungated registers are the candidates for new clock gates.

6. Not Checked
==============

The savings named in section 5 are estimates from the cells' leakage and
were not run. The
read data of the macros gets no activity in the four-state simulation
(section 3). Power is for mode ``func`` on the bench's one workload run at
SS, without glitches, and the macros' power rests on their typical-only
views. The trial layouts of run 09 were read in their work folders, outside
this run's build.
