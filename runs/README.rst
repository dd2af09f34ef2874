.. ---------------------------------------------------------------------------
.. README.rst  -  table of runs
.. ---------------------------------------------------------------------------

==================
Runs of the Block
==================

Each row is one run of the flow or the sign-off command, with the commit that
it ran. Slacks are at SS for setup and at the worst corner for hold, from the
flow's own timing up to run 02 and from the sign-off command from run 03 on.
The record of each run that decided something is in this folder, named by
its number. ``signoff.csv`` holds the figures that the sign-off command
compares each run with.

The following table lists the runs.

====  ========  ===============  =======  =====  =======  ========  =====  ==========  =================================
Run   Commit    Stage reached    WNS ps   TNS    Hold ps  Overflow  DRC    Area um2    Record
====  ========  ===============  =======  =====  =======  ========  =====  ==========  =================================
01    35587d7   synthesis        -        -      -        -         -      6,158       01-first-synthesis.rst
02    331f00f   placement        +14.2    0      +3.2     -         -      -           02-first-placement.rst
03    331f00f   GDS, sign-off    +31.6    0      +4.5     40        0      8,739       03-first-signoff.rst
====  ========  ===============  =======  =====  =======  ========  =====  ==========  =================================

Area is the standard-cell area (synthesized in run 01, placed in run 03).
Overflow is the global router's overflow in tracks before detailed routing.
DRC counts the markers that the sign-off deck judges.
