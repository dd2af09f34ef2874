.. ---------------------------------------------------------------------------
.. 04-hold-buffers.rst  -  scan links and hold buffers
.. ---------------------------------------------------------------------------

==================================
Run 04: Hold Buffers on Scan Links
==================================

1. Cause
========

Run 03 carried 10,036 hold buffers in 45,918 cells, and its worst hold slack
(+4.5 ps at FF) was on a scan link between two checkpoint flip-flops. Of the
hold buffers, 9,256 sat on links from one flip-flop's output to the next
one's scan input. The chains had been stitched by location before the clock
tree, so neighbouring flip-flops often hung on different clock leaves (each
checkpoint entry has its own gated subtree), and the skew between leaves
exceeded the link delay. At the clock-tree stage 6,509 endpoints failed
hold, and repair stopped at its buffer limit.

2. Fix
======

The chains are stitched again after the clock tree, before hold repair, one
clock leaf at a time, with the chains kept balanced and the ports unchanged
(``flow/scan_order.tcl``). With that alone, hold repair at global route
put a 35 ps buffer on a credit-port path that kept 51 ps of hold slack
afterwards, and the flow's setup fell to +18.6 ps. A setup margin of 20 ps
for the repairs after the tree and at global route (not at placement, where
it changed the placement and cost 47 ps) keeps repair from trading setup for
hold.

3. Result
=========

The following table compares the layouts, both from the same placement. The
sign-off figures are from ``signoff run --only slack,electrical,corners`` on
each layout. The after column is a trial build of the scripts of commit
6e1d472; run 06 is the release build of that commit.

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
Sign-off setup, func SS             +31.6 ps    +44.9 ps
Sign-off hold, FF                   +4.5 ps     +11.6 ps
Sign-off hold, SS                   +7.2 ps     +31.2 ps
Hold buffers                        10,036      1,543
Standard cells                      45,918      38,700
Standard-cell area                  15,823 um2  15,230 um2
Router violations                   0           0
==================================  ==========  ==========

Of the 1,543 buffers left, 506 are on scan links, 528 on functional data
inputs, 252 on the table macros' write data, 139 on port paths and 4 between
the address mux and the counter banks' pins. Those four go against the
specification's rule (section 11) that no hold buffer sits between the mux
and the macro pins, and are listed as open in the README.

4. Not checked
==============

A macro clock branch that arrives earlier was not tried, because the 50 ps
hold requirement of the macros' write data would then need fewer buffers
only at the cost of the 67 ps of register-to-macro setup slack.
