.. ---------------------------------------------------------------------------
.. 05-thread-regions.rst  -  region guides for the thread split
.. ---------------------------------------------------------------------------

=====================================
Run 05: Region Guides for the Threads
=====================================

1. Cause
========

The floorplan of the plan puts thread 0's return stack and checkpoint store
in the west end and thread 1's in the east (DR-09). Left free, the placer
puts one thread at each end but the other way round, and mixes both threads
in the bands (run 02).

2. Trial
========

Two sets of fences for ``u_thread0`` in the west and ``u_thread1`` in the
east were tried on the placement of commit 331f00f, judged at placement.

=====================================  =========  ===========  ===========  =======
Run                                    Setup ps   TNS ns       Loops ps     Cells
=====================================  =========  ===========  ===========  =======
No region (run 02)                     +14.2      0            97.5, 92.1   36,840
Regions up to the counter banks        -417.6     -1,463       109.1, 85.7  57,377
Regions sized to the threads' area     -205.2     -142         74.5, 88.4   53,013
=====================================  =========  ===========  ===========  =======

About half of the thread logic carries no unit name after flat synthesis,
and the placer keeps every cell that is not a member out of a region's area.
Those cells and every repair buffer were pushed into the rest of the strip,
which reached 69 to 74% density, and repair then added thousands of cells.

3. Decision
===========

No region guide is used. The specification (section 9.4) was changed to say
that each end holds one thread and that the placer chooses which.
