.. ---------------------------------------------------------------------------
.. integration.rst  -  notes for chip integration
.. ---------------------------------------------------------------------------

========================================
Fetch-Block Predictor: Integration Notes
========================================

1. Placement in the core
========================

The block is a 4:1 strip that sits between decode and branch resolution to
the north and instruction fetch to the south. Redirect and record pins are on
the north edge, prediction and credit pins on the south edge, and clock,
reset and scan on the short edges. Every signal routes on M2 to M7. M8 and M9
carry only the block's supply straps, and its supply pins are on M9.

2. Hand-off views
=================

``make views`` writes the hand-off views under ``build/flow/views`` from the
final layout, after the ECO stage. The
following table lists them.

===================  =========================================================
View                 Content
===================  =========================================================
GDS                  the signed-off layout, with the kit's cells and macros
LEF                  abstract with pins, obstructions up to M7 and M9 supplies
Liberty              one timing view per corner (SS, TT, FF), each written in a
                     session of its own from constraints without driving cells
Netlist              the final Verilog netlist, with scan
SPEF                 extracted parasitics per corner
SDC                  the constraints of both modes
===================  =========================================================

3. Requirements on the neighbors
================================

The predictor relies on the following behavior, which the core must keep.

- The fetch target queue gives each thread 16 entries, returns a credit only
  for an entry that it received, and returns the credits of every entry that
  a redirect in cycle r flushes no later than cycle r+1.
- Each thread has at most 64 predicted blocks unresolved, counted with the
  blocks that its unused credits allow, which covers the fetch target queue,
  fetch and decode, and a reorder buffer of 256 instructions per thread at
  six instructions per block. Every redirect and record names the
  checkpoint of one of its thread's unresolved blocks. A redirect moves the
  thread's next checkpoint tag to one past the tag that it names, so the
  tags of flushed blocks are given out again and the 64 blocks never share
  a tag (Interface Definition, sections 5.2 and 11).
- ``rst_n`` is synchronous to ``clk`` and held low for at least two cycles.
  A reset of the predictor restarts both credit counts at 16, so the same
  reset must empty the fetch target queue of its entries for the predictor,
  and the queue returns no credit for them.
- In mode ``shift``, ``scan_enable`` and ``rst_n`` are held at 1.

4. Timing at the boundary
=========================

The port budgets of the Specification, section 12, count from the mean clock
arrival at the block's registers. The clock tree's insertion delay at the
registers is given in the README with the run that measured it, so that the
core can balance its own tree against it.

5. Power
========

The kit's macro views draw about 47.5 mW for the 14 macros at 850 MHz. The
block's total power on the workload run and its static drop are given in the
README. The drop limit of 3% per rail is the block's share, and the core's
own grid drop adds to it.
