.. ---------------------------------------------------------------------------
.. 18-grade-900-closure.rst  -  closure of the 900 MHz grade, step by step
.. ---------------------------------------------------------------------------

============================================
Run 18: Closure of the 900 MHz Grade, Steps
============================================

1. What was run
===============

Each step below is one build of the 900 MHz grade (``make eco GRADE=900
THREADS=8``, synthesis to the ECO), read by the sign-off command where the
table says so, by ``make power-report GRADE=900`` and by ``make path-report
GRADE=900``. Trials ran in checkouts of their own with the change that the
step names; every kept change was then committed, and the committed flow
built again gave the same layout. The baseline is run 17.

2. Steps
========

1. The grade's configuration (commit 8909c0e): ``GRADE=900`` picks
   ``constraints/func_900.sdc`` and ``design_900.json``, both made from the
   850 MHz files with the period alone changed, its own build folder and
   views, and the power recovery's loop margin falls from 110 to the setup
   margin of 25 ps. The ECO's crash of run 17 was fixed (commit 8efe8ea).
2. Scan port buffers (commit 89a0384). At 1111 ps the placement repair had
   turned ``scan_out[7]``'s port buffer into a pair of inverters. The
   restitch of the chains after the clock tree took the port itself as the
   chain's end, so the last flip-flop drove the port directly, and the
   sign-off command's ``port_buffers`` item failed. The restitch now takes
   an inverter pair as a port buffer.
3. Spare slack for power (trial, then commits 97847ba and 9967dbc). The
   power report put the grade 0.13 mW over its 6.90 mW, with 0.38 mW more
   than release 1.1 in the placement repair's buffers (run 17). The layout
   tool's placement and setup repair now give slack beyond their target back
   for area and power (``SPEND_SLACK``; the tool's own setting is in
   ``tools/layout_settings.tcl``).
4. Rail-to-strap via stacks on the M3 and M4 tracks (commit 9967dbc),
   trial 3 of run 19.
5. Late clock-to-output arcs of the timing views from the block's own
   timing (commit 1ed3f86). On step 4's layout the read-back failed: the
   writer's late arcs of ``scan_out[0]`` and ``scan_out[6]`` were 5.4 ps
   (SS, TT) and 6.1 ps (FF) short of the flat block, over 5 ps. With the
   arcs timed like the early ones, the read-back agreed within 0.1 ps at
   every corner.
6. Return stacks in regions at their ends (commit 16e3685), trial 5 of
   run 19.

3. Before and after
===================

The following table gives each step's figures. Setup is at SS in mode
``func`` and hold at FF, both by the sign-off command where it ran (S), else
by the path report (P) or the ECO's closing check (E). Power is the power
report's standard-cell power on the workload at SS at 1111 ps. Overflow is
seed 1's, in tracks where the first route ends and after the repairs. In
step 1 the sign-off command failed ``electrical``, ``rebuilt`` and
``record``; in step 2 only ``electrical`` and ``slack`` were run. Step 5
changed only the views, on step 4's layout.

=======================  =======  ========  =======  ==============  ========  =====  ========  ===============
Step                     Commit   Setup ps  Hold ps  Loops ps        Power mW  SLVT   Overflow  Sign-off
=======================  =======  ========  =======  ==============  ========  =====  ========  ===============
Baseline (run 17)        96ca8c0  +22.1 E   +15.2 E  -               7.100     1.44%  7 / 1     not run
1. Configuration         8efe8ea  +25.4 S   +13.9 S  +32.0, +37.2 P  -         -      7 / 1     3 failed
2. Scan port buffers     89a0384  +26.6 S   +14.7 S  -               7.030     1.37%  7 / 1     2 run, passed
3. Spare slack (trial)   -        +24.0 E   +15.7 E  -               6.857     1.43%  1 / 1     not run
4. Via stacks on tracks  9967dbc  +24.2 P   +12.6 P  +36.8, +29.7 P  6.944     1.32%  0 / 0     views failed
5. Views' late arcs      1ed3f86  -         -        -               -         -      -         views passed
6. Stacks at their ends  16e3685  +26.6 S   +10.5 S  +30.6, +27.2 P  6.668     1.33%  0 / 0     passed (run 20)
=======================  =======  ========  =======  ==============  ========  =====  ========  ===============

Step 3's trial gave 6.857 mW with the via stacks as before; with them on the
tracks (step 4) the layout moved and the power rose to 6.944 mW, over the
bar again. Step 6 brought it to 6.668 mW: with each thread at its own end,
the stores' wires no longer cross the strip, and the switching power of the
other logic fell from 2.00 to 1.87 mW. The following table gives step 6's
power by group beside the baseline's, in mW.

=================  ========  ======
Group              Baseline  Step 6
=================  ========  ======
Clock-tree cells   1.608     1.543
Registers          2.324     2.330
Clock gates        0.065     0.065
Other logic        3.104     2.731
Standard cells     7.100     6.668
=================  ========  ======

Hold at FF fell from +12.6 to +10.5 ps in step 6, half a picosecond over
the target. The ECO runs a hold repair only where hold is under 10 ps, and
then aims for 13 ps; its own check read +10.8 ps, so it ran none.

No step changed the RTL: the timing report of run 17 showed the credit and
redirect inputs with 62 to 72 ps after routing at 1111 ps, so no input had
to move to the last select of its logic.

4. Not checked
==============

Steps 3 and 4 were judged by the power report and the ECO's and path
report's timing, not by the sign-off command. The power figures carry the
report's own offset of 1.3 to 1.9% above the sign-off command's standard-cell
power (run 12). Each step is one build; the layout's own variation from one
netlist to the next is not separated from the step's effect, beyond the
seeds of run 19.
