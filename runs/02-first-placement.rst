.. ---------------------------------------------------------------------------
.. 02-first-placement.rst  -  placed timing, loops and density
.. ---------------------------------------------------------------------------

==================================
Run 02: First Placement at 850 MHz
==================================

1. What was run
===============

``make place`` at commit 331f00f (depth 32): synthesis, floorplan with the
macro row, scan swap, taps and power grid, global placement, scan stitch,
timing repair and detailed placement, with ideal clocks, scan flip-flops and
clock gates in, 5% derate and 35 ps setup uncertainty, at SS.

2. Result
=========

The following table gives the placed figures.

==============================  =================================
Item                            Value
==============================  =================================
Worst setup slack               +14.2 ps (scan_enable to scan pins)
Total negative slack            0
Worst hold slack (ideal clock)  +3.2 ps
Loop copy A to copy B           +97.5 ps
Loop copy B to copy A           +92.1 ps
Core                            310 x 78 um, 4:1, 52% start
Scan flip-flops                 14,671 in 8 chains
==============================  =================================

Both loops run from a table macro's clock through its read data, the tag
compare and vote, the successor select and the index hash to the other
copy's address pins, as planned. They end about 95 ps inside the period, so
the plan's budget (section 11 of the specification) holds with margin.

The following table gives the density by region along the strip.

==========  ==============  ========  =====================================
Region      x (um)          Density   Largest units
==========  ==============  ========  =====================================
west end    2 to 40         34.8%     u_thread1 2,373 cells
west band   40 to 124       53.1%     u_thread1 2,288, u_thread0 1,435
centre      124 to 198      50.7%     u_copy_a 1,467, u_copy_b 1,273
east band   198 to 281      55.2%     u_thread0 2,369, u_thread1 1,515
east end    281 to 319      40.7%     u_thread0 2,953
==========  ==============  ========  =====================================

3. Findings
===========

No region is crowded, and timing is met, so the floorplan needs no region
guides for timing. The placer, left free, put thread 1's state at the west
end and thread 0's at the east, the mirror of the plan (DR-09), and mixed
both threads in the bands. This does no harm to timing or density, but the
floorplan does not yet follow the plan's thread split.

4. Not checked
==============

Global routing congestion was not judged at this stage. Hold with a built
clock tree is judged in run 03.
