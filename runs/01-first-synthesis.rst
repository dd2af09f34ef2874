.. ---------------------------------------------------------------------------
.. 01-first-synthesis.rst  -  cell count and return-stack depth
.. ---------------------------------------------------------------------------

==================================
Run 01: First Synthesis and Sizing
==================================

1. What was run
===============

``make synth-depths`` at commit 35587d7 (the first complete RTL), which
synthesizes the block flat at SS with RETURN_STACK_DEPTH 16 and 32, and once
more with the unit borders kept for the count by unit. The totals are those
of the flat build (synth_cells).

2. Result
=========

The following table gives the cells by unit. The unit rows come from the
build with borders kept, which merges less logic, so they add up to a little
more than the flat total.

============  ========  ========
Unit          Depth 16  Depth 32
============  ========  ========
u_thread0       10,384    11,588
u_thread1       10,346    11,593
u_copy_a         2,691     2,632
u_copy_b         2,562     2,484
u_train          1,403     1,410
u_output           806       806
u_select           184       187
top level          119        89
synth_cells     27,113    29,773
area (um2)     5,523.4   6,158.2
============  ========  ========

3. Decision
===========

The sizing rule of the specification (section 4) sets the depth that brings
synth_cells nearest the planned 50,000, which is 32. Even there the count is
far from 50,000, so the planned size was corrected in the specification
instead, and no logic was added. The plan's estimate of about 35,000 logic
cells was high, mainly in the lookup stages (5,000 planned against 2,600
each) and the training pipeline (3,500 against 1,400). The checkpoint stores
came out close to plan. The depth was set to 32 at commit 331f00f.

4. Not checked
==============

The count by unit is taken from a build that keeps the unit borders, which is
not the netlist that the flow places.
