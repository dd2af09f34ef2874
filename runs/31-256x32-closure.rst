.. ---------------------------------------------------------------------------
.. 31-256x32-closure.rst  -  sign-off and freeze of the 256x32 derivative
.. ---------------------------------------------------------------------------

==================================================
Run 31: Sign-off and Freeze of the 256x32 Derivative
==================================================

1. What was run
===============

A clean ``make signoff MEMORY=256x32 THREADS=8 SIGNOFF_FLAGS=--record``
from a fresh clone of commit 9a83a53 with an empty home folder (about 70
minutes). It built the derivative from synthesis of its RTL to the ECO, its
views and their read-back, ran ``signoff/fetch_predictor_256x32.toml``, the
project's own sign-off scripts and the path report. Its final DEF equals
that of the derivative's build in the working checkout, byte for byte, and
that build equals trial 10 of run 30. The freeze followed on the same
build: ``make views-update MEMORY=256x32`` and ``make base-digest
MEMORY=256x32``, and the views, the digest, the ``signoff.csv`` rows that
the command wrote, the spare-cell list and the picture were committed
(commit 4daee4d). In the working checkout, on the same layout, the
derivative's self-tests ran: ``make check-selftest checks-selftest
power-report-selftest spare-report-selftest path-report-selftest
MEMORY=256x32``, ``make bench-four-state-patched MEMORY=256x32`` and ``make
ci-flow MEMORY=256x32`` (floorplan check, equivalence of the placed
netlist, early sign-off).

2. Results
==========

The sign-off command passed 28 checks and failed ``rebuilt`` only, since
the derivative's views were not committed yet (``there is no file
views/fetch_predictor_256x32.lef``); ``frozen``, ``antenna``, ``levels``,
``faults`` and ``record`` were not applicable (the record was written).
Excerpt of its summary::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  sdc          20 of 20 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF FAIL fetch_predictor_256x32 (not signed off): 28 passed; failed: rebuilt

Every own sign-off script passed but ``base-digest-check``, which found no
digest before the freeze, and passed against it after the freeze on the
working checkout's equal layout::

    PASS  scan-shift
    PASS  four-state
    PASS  slvt-share
    PASS  withdrawn-final
    PASS  macro-set-final
    PASS  macro-skew
    PASS  macro-pin-hold
    PASS  pins-check
    PASS  power-report
    PASS  spare-report
    FAIL  base-digest-check
    PASS: base digest: the base equals the frozen base       (after the freeze)

The path report's margins passed::

    PASS worst setup at SS in func: slack 24.5 ps, margin 20.0 ps
    PASS loop a_to_b at SS: slack 110.5 ps, margin 100.0 ps
    PASS loop b_to_a at SS: slack 108.9 ps, margin 100.0 ps
    PASS worst hold at FF in func: slack 16.3 ps, margin 10.0 ps

The following table gives the main figures.

=========================================  ===========================================
Figure                                     Value
=========================================  ===========================================
Setup at SS, TT, FF (command, func)        +27.9, +197.9, +291.1 ps
Hold at FF (command, func and shift)       +14.8 ps (SS +46.5, TT +27.9)
Scan shift at SS                           +6.32 ns
Loops at SS (path report)                  +110.5 ps (A to B), +108.9 ps (B to A)
Port groups at SS (path report)            redirect +24.5, reset +28.5, credits +25.2,
                                           records in +117.1, ready out +76.3,
                                           predictions out +380.1 ps
Macro clock spread, 28 pins                18.1 ps, latest 403.7 ps
Hold buffers on the 244 loop pins          0
Standard-cell power, workload at SS        6.376 mW (6.363 mW without the spare cells)
Spare cells' power, leakage, SLVT share    13.0 uW, 0.160 mW, 1.09%
Power of the block (command)               73.47 mW, macros 67.21 mW
Static drop                                0.77% VDD (4.86 mV), 0.66% VSS
Die, cell area                             26,948.5 um2, 8,122.9 um2
Cells                                      29,468 synthesized, 38,636 placed with 820
                                           spare cells
Scan chains                                8, 14,682 flip-flops, 8 spare
Spare cells                                45 groups and 8 flops, farthest 17.84 um
Mutants, coverage                          30 of 30 and 20 of 20; 100% and 99.2%
Views against the flat block               largest 0.2 ps
Pins                                       433 of 433 equal to release 1.0's abstract
Macros                                     16 x 256x32, 6 x 64x64, no other
=========================================  ===========================================

The derivative's self-tests each failed on their bad input: the floorplan
check on a counter channel of 5 um, the layout checks on two overlapping
macros of its own layout, the macro-set check on a table macro of the
256x64 shape, the macro-pin check on a buffer and on a delay cell at table
pins (the delay cell reaches both words' enables), and the strip's other
faults.

3. Not checked
==============

This run signed off the derivative before its views were committed, so
``rebuilt`` could not pass here; the release run compares them. The
command's ``sdc`` check reads the derivative's constraints at each corner
and passes, and does not list the derated cells one by one.
