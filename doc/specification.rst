.. ---------------------------------------------------------------------------
.. specification.rst  -  predictor architecture, floorplan and clocking
.. ---------------------------------------------------------------------------

====================================
Fetch-Block Predictor: Specification
====================================

1. Design
=========

The fetch-block predictor (level and top module ``fetch_predictor``) is the
zero-bubble first-level predictor of one core of a two-thread server
processor. It predicts two chained fetch blocks per cycle. A fetch block
starts at a block start address and runs for up to 16 four-byte instructions,
past any not-taken branches, to its exit instruction. For each block the
predictor gives the exit slot, the exit type and the successor start address.
A larger direction predictor later in the core overrides it.

The design follows the fetch target buffer with skewed-index (gskew) direction
counters and the one-thread-per-cycle fetch policy of the reference paper on
SMT fetch units (sections 3.1, 3.3 and 4). Everything seen at the ports is
defined cycle by cycle in the Fetch-Block Predictor Interface Definition,
which is the reference for verification.

The block is implemented flat, as one level, in ASAP7 at 850 MHz (1176 ps).
The two one-cycle loops between the table copies cross the whole macro row,
so a partition boundary on them would cost more than the run time that it
saves at about 50,000 instances.

2. Main figures
===============

The following table gives the main figures. Measured values and the runs that
gave them are in the project README.

===================================  =========================================
Item                                 Value
===================================  =========================================
Clock                                ``clk``, 1176 ps (850 MHz), one domain
Scan shift clock                     10 ns (100 MHz), mode ``shift`` only
Throughput, both threads active      1.8 blocks per cycle or more, training
                                     included
Lookup spacing per thread            2 cycles at least
Redirect to first two blocks         4 cycles, at most 6 when the thread
                                     has two credits by cycle r+2
Fetch-block table                    1024 descriptors, two ways, per copy
Direction counters                   3 banks of 2048 two-bit counters per copy
Return stack                         RETURN_STACK_DEPTH entries per thread
Checkpoints                          64 per thread
Memories                             8 fakeram_256x64, 6 fakeregfile_64x64
===================================  =========================================

3. Passes and pipeline
======================

A pass looks up two chained blocks of one thread. Block 0 is read from copy A
and its successor, block 1, from copy B in the next cycle. Block 1's successor
starts the thread's next pass on copy A in the cycle after that, so each
thread starts a pass every two cycles. With both threads active the threads
interleave: copy A serves one thread while copy B serves the other, and both
copies are busy in every cycle.

The following table gives one pass of thread T that starts on copy A in
cycle n.

======  ===================================  ==================================
Cycle   Copy A                               Copy B
======  ===================================  ==================================
n-1     address of T at the macro pins       (other thread's block 1)
n       read block 0, compare, vote,         (other thread's block 1)
        select successor, hash B's indices
n+1     (other thread's block 0)             read block 1, compare, vote,
                                             select successor, hash A's indices
n+2     T's next pass may start              descriptors on the port
======  ===================================  ==================================

A redirect on the port in cycle r is registered at the end of cycle r. In
cycle r+1 its checkpoint is restored and copy A's indices are hashed, copy A
is read in r+2, copy B in r+3, and both blocks are on the port in r+4. The
limit of 6 cycles leaves one cycle for a late credit return and one for the
other thread's redirect. Of two redirect-waiting threads the selector
serves the one whose latest redirect was taken first, so the other
thread's redirect costs one cycle at most, however many follow it; one
register bit holds the thread of the latest redirect. A redirected pass
reserves two credits, so the limit holds when the thread has two credits
by cycle r+2.

4. Units
========

The RTL has one module per file. The following table lists the units, with
the instance names that the floorplan scripts use.

==========================  ===================  ==============================
Instance                    Module               Function
==========================  ===================  ==============================
u_copy_a, u_copy_b          lookup_stage         tag compare, vote, way and
                                                 successor select, next-index
                                                 hash, for one copy
u_copy_*.u_table            block_table          four table macros, address,
                                                 enable and write-data muxes
u_copy_*.u_counters         counter_banks        three counter macros, write
                                                 masks, same-row bypass
(in the lookup stages)      index_hash           seeded set, tag and counter
                                                 indices
u_thread0, u_thread1        thread_state         next start address, history,
                                                 run state, pending redirect,
                                                 checkpoint tags
u_thread*.u_stack           return_stack         RETURN_STACK_DEPTH entries of
                                                 46 bits
u_thread*.u_checkpoints     checkpoint_store     64 checkpoints, one write and
                                                 two reads per cycle
u_select                    thread_select        slot arbitration and credits
u_train                     train_pipeline       record intake, configuration,
                                                 counter updates, write queue,
                                                 sweep
u_output                    predict_output       output register and drop of
                                                 redirected passes
(wrappers)                  table_ram,           kit memories and the kit's
                            counter_ram,         integrated clock gate
                            clock_gate
==========================  ===================  ==============================

RETURN_STACK_DEPTH is the sizing parameter of the block (12 to 32 allowed,
16 planned). It is set after the first synthesis to bring the synthesized
cell count nearest the planned 50,000 instances. The first synthesis gave
27,113 cells at depth 16 and 29,773 at depth 32, so the depth is 32. Even
there the count is far from 50,000, because the plan's estimate of about
35,000 logic cells before scan, clock tree and hold cells was high by about
a fifth, and the scan, tree and hold cells that it added on top are counted
after synthesis. The planned size is therefore corrected to about 30,000
synthesized cells, which the layout brings to about 40,000 placed instances
with taps, clock tree and hold buffers. No logic was added or removed to
reach a count. The run record of the first synthesis gives the counts by
unit at both depths.

5. Memories
===========

Each copy holds the whole fetch-block table (512 sets of two ways) in four
``fakeram_256x64`` single-port macros, one per way and index half, and its
three counter banks in three ``fakeregfile_64x64`` macros with a bit write
mask and separate read and write ports. The copies are written together and
always hold the same contents. The withdrawn 256x128 shape is not used, and
the macro-set script leaves it out of the views that the flow reads.

The following table gives the macro instances.

====================================  ==================  =====  ============================
Instances                             Shape               Count  Use
====================================  ==================  =====  ============================
u_copy_{a,b}.u_table.way{0,1}_half    fakeram_256x64      8      one descriptor per row; set
{0,1}.u_macro                                                    bit 8 selects the half
u_copy_{a,b}.u_counters.bank{0,1,2}   fakeregfile_64x64   6      32 two-bit counters per row
.u_macro
====================================  ==================  =====  ============================

A lookup enables only the two table macros of the selected half. The macro
clocks run in every cycle. A table write takes one pass slot, because the
table macros have one port. A counter bank reads and writes in the same
cycle. When the two rows are equal, the memory model gives unknown data on
the written bits, so the counter banks return the written counter through a
bypass whose select comes from registers.

The project writes its own simulation models of both macros, because the
kit's model of the table macro ORs a write into the old data and its model
of the register file has the wrong ports.

6. Formats, lookup and training
===============================

The descriptor, record and packet formats, the hash functions, the lookup
rules, the return stack, the checkpoints and the training rules are given in
the Interface Definition, sections 3 to 8. The choices behind them are these.

- A checkpoint holds the return-stack pointer, count and top after the
  block's predicted exit, the path history before the block and the four
  address bits that update it. A redirect restores the checkpoint and then
  hashes the redirect address, which repairs every direction and target
  misprediction of a block that the table knew.
- Training reads the path history of a block from the checkpoint store by
  the record's tag, so it needs no table or counter read. The record carries
  the prediction record (hit, way or victim way, and the three counter
  values), and the counter update is computed from it.
- A record that changes no descriptor updates the counters of both copies in
  the cycle after it is taken and never waits. A record that allocates or
  changes a descriptor also enters a table-write queue of four entries, and
  a queued write takes one pass slot, ahead of a new pass once it has waited
  8 cycles, but never ahead of a redirected thread. ``resolve_ready`` drops
  only in reset and while the queue could overflow, so the link takes a
  record in every cycle while few records write the table.
- Each table write takes one copy A slot, which is one pass of two blocks,
  so with w table writes per cycle the block delivers 2(1 - w) blocks per
  cycle. The throughput of 1.8 blocks per cycle therefore holds while at
  most one record in 10 writes the table. The sustained workload offers a
  record in every cycle with one in 16 writing the table, as the plan
  assumes, which gives 2 - 2/16 = 1.875 blocks per cycle. Right after a
  sweep most records allocate, and throughput drops until the table is warm.
  With every record writing, it falls to about 1.27 blocks per cycle.

7. Reset and configuration
==========================

The reset ``rst_n`` is active low and synchronous to ``clk``. The registers
that take transfers at the ports (redirect capture, credit counters, record
intake, ``resolve_ready`` and ``predict_valid``) use it directly, so a
redirect or a credit in the first cycle after ``rst_n`` rises is taken. The
rest of the block uses a registered copy. The enable of every clock gate in
front of registers that have a reset includes the reset, so gated registers
are reset too. Storage without a reset (return-stack, checkpoint and queue
entries) is gated on its write enable alone, because it is only read behind
valid bits and counts that are reset. After reset the block sweeps
the tables for 256 cycles, because the macros power up with random data. All
checkpoints are empty after reset, each thread is idle until its first
redirect, and both credit counts are 16. Section 9 of the Interface
Definition gives the cycles.

7.1 Thread enables
------------------

Release 1.3 adds configuration operation 3, which sets an enable for each
thread (Interface Definition, sections 3.5 and 8.4). The base layers of
release 1.3 keep the function of release 1.2, in which code 3 is reserved,
and the change adds the operation on spare gates in the metal layers,
register by register as its RTL gives it. The RTL, reference model and
testbench of release 1.2 stay as released, and the change is kept as
patches against them, which ``make patched`` applies to a copy. Both
enables are 1 after reset, and with both at 1 the block behaves as in
release 1.2.

The following table gives what the change adds to the RTL.

==========  ==================  ============================================
Instance    Signal              Change
==========  ==================  ============================================
u_train     ``thread_packet``   new register, set as an operation-3 packet
                                is taken from the link, so that the enables
                                load in its training cycle without loading
                                the intake register's decode
u_train     ``thread_enable``   new 2-bit register, set to 1 by the
                                registered reset and loaded from bits
                                113..112 by an operation-3 packet at the end
                                of its training cycle
u_train     ``record_kept``     new, the record strobe and the enable of
                                the record's thread, for the counter writes
u_train     ``table_kept``      new, the table write and the enable of the
                                record's thread, for the write queue
u_select    ``a_read``,         also need the enable of the thread whose
            ``b_read``          block the copy looks up in the next cycle
==========  ==================  ============================================

``resolve_ready`` keeps its expression and is not affected by the enables.
It still counts the table write that a discarded record would have queued,
so with three writes queued it is low in that record's training cycle, as
in release 1.2. The gate that forms it sits on the port budget of
``resolve_ready``, and the enable of the record's thread comes from the
intake register, so the change leaves that path alone. The macro
requests, the address and enable muxes and the sweep's hold on the write
ports keep the condition of prediction enabled and no sweep active. A
disabled thread's lookups therefore still enable the macros, and only the
read flag that qualifies the hit, way and counters is cleared. The new
logic sits in front of the read-flag registers, so the loops between the
copies (section 11) keep their paths.

8. Clocks, modes and test
=========================

One clock, ``clk``, runs at 1176 ps in mode ``func`` and at 10 ns in mode
``shift``, where ``scan_enable`` is held at 1 and ``rst_n`` at 1. The
uncertainty is 35 ps for setup and 8 ps for hold, with 5% on-chip variation
on cells and nets and 10% on the macros, whose views are typical only. Timing
is signed off at SS (0.63 V, 100 C) and FF.

Full scan uses eight chains (``scan_in[i]`` to ``scan_out[i]``). The flip-flops
are swapped to scan flip-flops after the floorplan and stitched by location
after global placement. After the clock tree the chains are stitched again in
clock-leaf order, so that neighbouring flip-flops share a clock buffer and
the scan links need few hold buffers (run 04). The clock gates (``clock_gate`` around the kit's
integrated clock gate) enable the return-stack, checkpoint, training and
output registers, the redirect capture of each thread, the checkpoint valid
bits (one gate for eight entries) and the sweep counter. Their test enable
is driven by ``scan_enable``.

9. Floorplan
============

9.1 Outline
-----------

The outline is a 4:1 strip between decode and branch resolution to the north
and instruction fetch to the south, at a starting utilization of 52%. The
short edges carry only clock, reset and scan. The outline is fixed at RTL
freeze from the measured cell area. The following table gives the estimate
from the plan.

==================================================  ===========
Item                                                um2
==================================================  ===========
Flip-flops and their scan muxes                     5,050
Logic cells                                         2,250
Buffer, hold and tap cells                          490
14 macros                                           7,022
Core at 52% utilization, about 340 x 84 um          28,500
==================================================  ===========

9.2 Outline at RTL freeze
-------------------------

The RTL is frozen at commit 331f00f. The outline follows from 52% of the
measured cell area (6,158.2 um2 after synthesis at depth 32) plus the 14
macros (7,022.4 um2), with a 4:1 die and a margin of 2.16 um, and is fixed
from here on. The aspect applies to the die, because the die is what the
abstract and the parent see. The core is the die less the margin, with its
height a whole number of 8-row steps (2.16 um, which keeps the north core edge
on an M4 track) and its width a multiple of 0.432 um (the site and the M5
pitch). The first outline at freeze applied the aspect to the core and gave a
3.82:1 die of 321.408 x 84.240 um (27,075 um2), which the strip that the
parent reserves does not take. The corrected outline stays within that area,
and the following table gives it. Later RTL changes need a reason from a
report, a review or a failing test.

============  ===================  ===========  ===========
Item          Size (um)            Area (um2)   Aspect
============  ===================  ===========  ===========
Die           328.320 x 82.080     26,948.5     4.000:1
Core          324.000 x 77.760     25,194.2     4.167:1
============  ===================  ===========  ===========

The starting utilization of the core is 52.3%. The floorplan check
(``make check-floorplan``) holds the die's aspect within 1% of 4:1, the die
area, the margin and the grid.

9.3 Macro row
-------------

All 14 macros stand in one row along the north edge of the core, in its
middle 240 um, with copy A to the west and copy B to the east as mirror
images. Their pins are on one vertical side, so macros face each other in
pairs across seven pin channels of about 8 um that hold no cells. The two ways
of one index half face each other, and the counter banks sit at the inner
ends. The row width is 8 x 16.72 + 6 x 8.36 + 7 x 8 = 240 um. The read-data
pins are at the lower end of each macro, next to the logic.

9.4 Logic band and pins
-----------------------

The logic band is 35.8 um tall under the table macros and 49.8 um under the
counter banks. Both lookup stages, the thread selector, the training
pipeline and the output register lie near its middle, where the read data of
both copies meet, and the output register lies along the south edge, under
the prediction pins. The return stacks and checkpoint stores fill the band
towards both ends. The placer is left free to choose where each thread's
units go. In the signed-off layout thread 1's checkpoint store and both
return stacks lie in the west half and thread 0's checkpoint store at the
east end. Region guides that force thread 0 to the west cost 200 to 400 ps
of setup at placement, because about half of the thread logic loses its unit
name in synthesis and every cell outside a region is kept out of it (run 05).
Regions that hold only each thread's return stack and checkpoint store at
one end quadrupled the wire length (run 09), so none is used.

The redirect and record pins sit on the north edge above the logic that first
registers them, and cross the macro row on M5 and M7. The prediction outputs
and credit inputs are on the south edge. The clock and reset enter at the
middle of the west edge, with the scan inputs, and the scan outputs leave on
the east edge.

9.5 Power grid
--------------

The grid uses M1 and M2 rails, M5 and M6 straps (M5 also crossing the macros'
M4 supply pins), M7 straps, and M8 and M9 straps that carry power only, with
the block's supply pins on M9. The following table gives the straps. Over
the macros the M5 straps stand at 1.08 um, so that each counter bank, which
draws 4.7 mW from 8.4 um of width, has eight of them on its M4 rails (run
07).

=====  ==========  =========================
Layer  Width (um)  Pitch (um)
=====  ==========  =========================
M5     0.120       5.4, and 1.08 over macros
M6     0.288       5.4
M7     0.544       5.4
M8     1.600       10.8
M9     1.600       10.8
=====  ==========  =========================

Signals route on M2 to M7. The grid is sized
for the macro power of the kit's views, about 2.4 mW for each table macro and
4.7 mW for each counter bank at 850 MHz (47.5 mW for all 14), which is above
the 2.0 and 1.0 mW that the drop limit assumes, so the sign-off drop check
uses the views' power alone. The static drop limit is 3% of the supply on
each rail.

10. Clock tree
==============

The clock enters at the middle of the west edge. One tree serves the
flip-flops and the 20 macro clock pins (the counter banks have separate read
and write clocks). The macro clock pins get a branch of their own, balanced
so that the macro-to-macro loops see the least skew.

11. Timing budget of the loops
==============================

Each loop runs from one copy's macro clock to the other copy's address pins,
across about 200 um of the macro row. The following table gives the planned
budget at SS.

=======================================================  =====
Item                                                     ps
=======================================================  =====
Period                                                   1176
Setup uncertainty                                        -35
Macro clock-to-output, 218 ps with 10% derate            -240
Macro address setup, 50 ps with 10% derate               -55
Clock skew between macros                                -40
Left for logic and wire                                  806
Planned logic: read wire 20, compare and vote 150,       330
successor select 120, address mux 40
Planned wire: 200 um buffered at 0.8 ps/um               160
Planned path with 5% derate                              515
=======================================================  =====

The fall-through, full-block, return and target candidates and their hashed
indices are computed beside the tag compare, so only a select follows the
compare. Hold on the register-driven inputs of the address mux is fixed
ahead of the mux, so that no hold buffer sits between the mux and the macro
pins. The timing repairs after the clock tree and global routing, and the
ECO, hold the nets from the macros' address and enable pins back to the mux
as do-not-touch, through the buffers and inverter pairs that placement put
there for setup. The sign-off script ``macro-pin-hold`` traces each pin back
to the mux and counts as a hold buffer every delay cell and every cell that
was not on that path after placement.

12. Port budgets
================

Port budgets count from the mean clock arrival at the registers. The
following table gives them in mode ``func``. In mode ``shift`` every port has
3.0 ns.

=====================================  =========  =========  ====================
Ports                                  Input ps   Output ps  Edge
=====================================  =========  =========  ====================
``redirect_*``                         590        -          north
``resolve_*``                          530        530        north
``predict_*``                          470        470        south
``rst_n``                              590        -          west
``scan_*``                             590        470        west, east
=====================================  =========  =========  ====================

13. Known limits
================

A redirect carries no exit type, so a call or return in a block that the
table did not know leaves the return stack as predicted, and the next return
of that thread can mispredict. A target whose bits 47..40 differ from its
block's start address cannot be held in the table, so such blocks are never
written. A redirect restores only the stack's pointer, count and top
(Interface Definition, section 7, item 3), so an entry below the top that
a wrong path overwrote (two pops, then a push) stays overwritten, and a
later return of a block that the table knew can mispredict.
``resolve_ready`` comes from registers, so it falls only in the second
cycle of a reset. No record is taken while ``rst_n`` is low.

A block predicted while its thread was disabled is a no-read block, and its
record carries hit 0, way 0 and counters 0. If that record trains after the
thread is enabled again, it trains as a miss to way 0 with counters 0 and
can replace a valid entry in way 0, as a record of a block predicted during
a sweep does.

14. Speed grades
================

The predictor is closed in two speed grades from one RTL, one set of macros,
one outline and one set of pins. The 850 MHz grade is the one that the
sections above describe. The 900 MHz grade runs ``clk`` at 1111 ps. Its port
budgets stay those of section 12 in picoseconds, because the neighbours'
launch and the wire between the blocks do not shrink with the cycle, so the
65 ps comes out of the block's own paths. The following table gives what
differs between the grades; every other figure of this specification holds
for both.

===========================================  =========================  =============================
Item                                         850 MHz                    900 MHz
===========================================  =========================  =============================
Period of ``clk`` in mode ``func``           1176 ps                    1111 ps
Setup margin at SS on every path             +20 ps                     +20 ps
Loops between the table copies (section 11)  +100 ps                    +20 ps
Standard-cell power on the workload at SS    6.5 mW                     6.90 mW
Standard-cell leakage at SS                  0.30 mW                    0.30 mW
SLVT share of instances                      3%                         35%
Sign-off configuration                       ``fetch_predictor``        ``fetch_predictor_900``
Timing views                                 ``fetch_predictor_*.lib``  ``fetch_predictor_900_*.lib``
===========================================  =========================  =============================

At 900 MHz the loop budget of section 11 leaves 741 ps for logic and wire
against the planned 515 ps. The loops are held to the setup margin of every
other path, and what they keep above it is the margin left for the macros'
slow-corner timing, which the typical-only macro views with their 10% derate
only estimate. The 900 MHz power bar is the 850 MHz grade's switching power
(6.23 mW) scaled to 900 MHz, 6.60 mW, plus the 0.30 mW leakage bar.

15. Derivative on a 2:1 outline
===============================

Release 1.4 adds a derivative of the 900 MHz grade for a core whose front end
is laid out in two columns. There the predictor's slot is a 2:1 rectangle of
about the strip's area, between the same neighbours as the strip. Decode and
branch resolution lie to the north, instruction fetch to the south, and only
clock, reset and scan reach the short edges. The derivative's RTL, reference
model and testbench are those of release 1.3 with the change's patches
applied (``make patched``). The thread enables of section 7.1 are therefore
in its base layers, and it has no metal-only change step. The top module,
the clock, the modes and the ports are those of the 900 MHz grade.

The 4:1 strip stays the product that the requirements define, and both of
its grades are still built exactly as released. Each strip base must rebuild
equal to its frozen digest (``signoff/base_850.digest`` and
``signoff/base_900.digest``), so the derivative's outline, macro rows, pins
and routing settings are kept in flow files of its own, read over the
strip's settings, which are not changed. The derivative is built with
``GRADE=900 OUTLINE=2to1`` in ``build/900_2to1`` (``OUTLINE=strip`` is the
default), and every file that it writes or compares carries its own name.
It is held to every target of the 900 MHz base of release 1.3, and its die
area to at most 27,100 um2 by a goal of its sign-off configuration. None of
its figures stands for the strip's.

The following table gives what differs from the 900 MHz strip.

========================  ================================  ==========================================
Item                      900 MHz strip                     2:1 derivative
========================  ================================  ==========================================
Die                       328.320 x 82.080 um, 4.000:1      231.984 x 116.640 um, 1.989:1
Macros                    one row of 14 with seven pin      table row and counter-bank row, four pin
                          channels (section 9.3)            channels, a corridor between the copies
Pin positions             those of the release 1.0          placed next to their logic by the flow,
                          abstract                          on the strip's edges and layers
M6 tracks kept for vias   15%                               10%
RTL                       release 1.2 function, thread      release 1.3 with the patches applied,
                          enables as a metal-only change    no change step
Build options             ``GRADE=900``                     ``GRADE=900 OUTLINE=2to1``
Build folder              ``build/900``                     ``build/900_2to1``
Sign-off configuration    ``fetch_predictor_900``, and      ``fetch_predictor_900_2to1``
                          ``fetch_predictor_900_eco``
                          for the change
Design description        ``design_900.json``               ``design_900_2to1.json``
Abstract                  ``fetch_predictor_900.lef``       ``fetch_predictor_900_2to1.lef``
Timing views              ``fetch_predictor_900_*.lib``     ``fetch_predictor_900_2to1_*.lib``
Pin reference             release 1.0 abstract              its own abstract of release 1.4 (15.2)
Frozen base digest        ``signoff/base_900.digest``       ``signoff/base_900_2to1.digest``
Layout picture            ``doc/layout_900.png``            ``doc/layout_900_2to1.png``
========================  ================================  ==========================================

15.1 Outline
------------

The die must stay within the strip's cap of 27,100 um2 and keep the grid of
section 9.2. The core is the die less 2.16 um on every side, its height is a
whole number of 8-row steps (2.16 um) and its width a multiple of 0.432 um.
A core of 52 height steps (112.320 um) is the tallest whose 2:1 die stays
under the cap, because 53 steps would need about 28,200 um2. At that height
the widest core within the cap has 527 width steps (227.664 um), which gives
a die of 231.984 x 116.640 um at 1.989:1. The next width step would give a
die 232.416 um wide and 27,109 um2, over the cap. The following table gives
the outline, with the strip's core for comparison.

=======================  ===================  ===========  ===========
Item                     Size (um)            Area (um2)   Aspect
=======================  ===================  ===========  ===========
Die                      231.984 x 116.640    27,058.6     1.989:1
Core                     227.664 x 112.320    25,571.2     2.027:1
Strip core (9.2)         324.000 x 77.760     25,194.2     4.167:1
=======================  ===================  ===========  ===========

The core is 1.5% larger than the strip's, and the starting utilization is
51.5%. The floorplan check (``make check-floorplan GRADE=900 OUTLINE=2to1``)
holds the die's aspect within 1% of 2:1, the margin and the grid, and the
sign-off goal on ``die_area_um2`` holds the die to 27,100 um2.

15.2 Pins
---------

The 431 signal pins keep the strip's edges and layers, which the neighbours
expect. The following table gives them.

=======================================================  =====  =====  ======
Ports                                                    Pins   Edge   Layers
=======================================================  =====  =====  ======
``redirect_*``                                           54     north  M5, M7
``resolve_*``                                            119    north  M5, M7
``predict_*``, the credits included                      239    south  M5, M7
``clk``, ``rst_n``, ``scan_enable``, ``scan_in[7:0]``    11     west   M4, M6
``scan_out[7:0]``                                        8      east   M4, M6
=======================================================  =====  =====  ======

``clk`` stands on M4 at the middle of the west edge (y 58.32 um), and
``rst_n`` on M6 2 um above it. The strip's pins keep their places in the
release 1.0 abstract, whose north pins reach x 239.888 um and do not fit a
232 um edge. In the derivative's first release the flow's pin placer set
every other pin along its edge next to the logic that drives or first
registers it, from the first global placement. Those positions are frozen in
the derivative's own abstract (``views/release-1.4/fetch_predictor_900_2to1.lef``):
every build places each pin as there, and ``make pins-check GRADE=900
OUTLINE=2to1`` compares every build with it. The supply pins are on M9, as in the strip.

15.3 Floorplan
--------------

The eight table macros stand in one row flush with the north core edge,
copy A's four to the west and copy B's four to the east as mirror images.
In each copy the two ways of an index half face each other across a pin
channel of 8.0 um, so a copy's row is two pairs, 83.0 um wide. The six
counter banks stand in a second row under the tables, each under a table
macro that faces the same channel. Every channel therefore runs down through
both rows to the logic band, and a hard blockage keeps cells out of it from
the foot of the bank row to the core top. The following table gives copy A's
macros and channels from the west. Copy B is their mirror image about the
core's centre line (x 115.992 um), within the 0.048 um macro grid, and spans
x 121.968 to 204.976 um.

============================  ======  ===================  ===================
Item                          Faces   x (um)               y (um)
============================  ======  ===================  ===================
``way0_half0``                east    26.976 to 43.696     72.480 to 114.480
Pin channel                   \-      43.696 to 51.696     42.288 to 114.480
``way1_half0``                west    51.696 to 68.416     72.480 to 114.480
``way0_half1``                east    68.544 to 85.264     72.480 to 114.480
Pin channel                   \-      85.264 to 93.264     42.288 to 114.480
``way1_half1``                west    93.264 to 109.984    72.480 to 114.480
``bank0``, under way0_half0   east    35.328 to 43.688     42.288 to 70.288
``bank1``, under way1_half0   west    51.696 to 60.056     42.288 to 70.288
Pocket, kept free of cells    \-      60.056 to 76.896     42.288 to 72.480
``bank2``, under way0_half1   east    76.896 to 85.256     42.288 to 70.288
Corridor between the copies   \-      109.984 to 121.968   42.288 to 114.480
============================  ======  ===================  ===================

The macros take 178.000 um of the core width and the top 72.192 um of its
height. This leaves an end column of about 24.8 um at each side and a band
of about 40 um under the bank row. The corridor of 11.98 um between the
copies is open to cells from the north edge down to the band and takes the
repeaters of the inputs that cross the macro rows (section 15.4). At about
10 um, its top, where the north inputs meet copy A's address logic, ended
one track over in global routing on one of three placer seeds.

Between bank1 and bank2 of each copy, whose pins face away from each other,
lies a pocket that the tables close from above. Cells placed there reach the
channels only across a bank, and global routing ran short of M6 tracks at
the banks' edges, so a hard blockage keeps the pocket free of cells.

The bank row stands 2.16 um under the table row, 2.192 um once rounded to the
macro grid, and the gap is a routing channel. Over the bank row the macros
block M2 to M4, so M6 is the only horizontal signal layer there. The
training pipeline's write data, masks and enables reach the banks of both
copies, whose pins are up to about 140 um apart, through buffers between the
copies. With the rows 0.288 um apart, global routing ended 12 tracks over on
M6 at the banks' edges. With M6 keeping 10% of its tracks for vias rather
than the strip's 15%, it ended one track over, and with the 2.16 um gap as
well, none on the first placer seed (run 27). M6 carries no cell pins, and
M4 already keeps 10%. With the pockets kept free of cells and the 12 um
corridor, no seed of 1, 2 and 3 ends with overflow after the repairs.

The band holds both lookup stages, copy A's under copy A, with the thread
state, the thread selector, the training pipeline and the output register
between them. The output register lies along the south edge under the
prediction pins. Each thread's return stack stands in a region at its own end
of the core, thread 0 to the west, sized to its cells at a density of 0.6
over the core height, as in the 900 MHz strip. The checkpoint stores are not
confined and spread from their ends into the band. An end column holds about
2,900 um2, and a thread's checkpoint store and return stack come to about
2,800 um2 of cells, too many for a region.

The power grid keeps the layers, widths and pitches of section 9.5. The M5
straps at 1.08 um over the macros cross the M4 supply pins of both macro
rows. The clock tree keeps the 20 macro clock pins on a branch of their own,
as in section 10.

15.4 Budgets
------------

The port budgets of section 12 hold unchanged (590 ps for the redirect
inputs, 530 ps for the resolved records and 470 ps for the predictions and
credits), because the neighbours and the wire between the blocks are those
of the strip. The loops between the copies are held to the setup margin of
+20 ps, as in the 900 MHz strip, with 741 ps for logic and wire (section 14).

Two macro rows change the loops' wire. The table macros' address, enable and
clock pins are at the top of each macro and the read data at the bottom, and
the counter row lies under the tables, so each leg of a loop is about 29 um
longer than in the strip. Across the row the loop is about 74 um shorter.
The net saving of about 16 um gains the loops about 13 ps over the strip at
the 0.8 ps/um of section 11, much less than the shorter row suggests.

A north pin over the macros reaches the band across about 70 um of macro,
where no repeater can stand, against 28 to 42 um in the strip. The extra 29
to 43 um of M5 would cost about 10 to 20 ps at SS, against the +24.5 ps that
the redirect group kept in the 900 MHz strip. The inputs that cross the
macro rows are therefore repeated in the corridor between the copies.

The placement trials of run 27 judged both loops and the input groups
against +20 ps before the floorplan was kept. The following table gives the
slacks at SS after the clock tree, with placement parasitics and the built
tree, of the trial with both macro rows 2.16 um apart and a 10 um corridor,
the last trial whose timing was read before the pockets and the wider
corridor came in.

========================================  ==========
Paths                                     Slack (ps)
========================================  ==========
Worst setup path                          +32.3
Loop from copy A to copy B                +76.8
Loop from copy B to copy A                +50.2
Redirect inputs                           +46.8
Credit inputs                             +32.3
Resolved-record inputs                    +110.5
========================================  ==========

The other arrangement, with each copy's counter banks at the inner ends of
the table row and narrower channels, was therefore not needed.

16. Derivative on 256x32 table macros
=====================================

Release 1.5 adds a derivative of the 850 MHz strip for a product whose
memory set has a 256x32 single-port shape for the table and no 256x64 one,
while the counter banks stay on the 64x64 register file. The derivative is
a drop-in for the strip's slot: the same outline (328.320 x 82.080 um), the
same 433 pins at the same places as release 1.0's abstract, the same clock
``clk``, modes ``func`` and ``shift``, port budgets and targets as the
850 MHz strip base of release 1.3. Its RTL, reference model and testbench
are those of release 1.3 with the change's patches applied (``make
patched``), with the derivative's own table wrapper in place of the
released one. It carries the thread enables of section 7.1 in its base
layers and has no metal-only change step.

The strips and the 2:1 derivative are still built exactly as released, so
the derivative's macro row, SRAM grid, macro clock branch, settings and
constraints are kept in files of its own, read over the strip's settings,
which are not changed. It is built with ``GRADE=850 MEMORY=256x32`` in
``build/850_256x32`` (``MEMORY=256x64`` is the default and builds what it
built before); ``MEMORY=256x32`` with ``GRADE=900``, ``OUTLINE=2to1`` or
``CHANGE`` stops with an error. None of its figures stands for the strip's.

The following table gives what differs from the 850 MHz strip.

========================  ================================  ==========================================
Item                      850 MHz strip                     256x32 derivative
========================  ================================  ==========================================
Table macros              8 x 256x64 (16.72 x 42.0 um)      16 x 256x32 (8.36 x 42.0 um), two for each
                                                            wrapper
Macro row                 14 macros, seven 8 um channels    22 macros, eight 5 um table channels and
                                                            three 8 um counter channels
Macro clock branch        one buffer, the tree builder's    one buffer and a held leaf for each pin
                          tree behind it                    channel (16.5)
RTL                       release 1.2 function, thread      release 1.3 with the patches applied and
                          enables as a metal-only change    ``memories/256x32/table_ram.sv``
Constraints               ``func.sdc``, ``shift.sdc``       ``func_256x32.sdc``, ``shift_256x32.sdc``;
                                                            the flow's repairs read
                                                            ``repair_256x32.sdc`` (16.6)
Build options             (none)                            ``MEMORY=256x32``
Build folder              ``build/850``                     ``build/850_256x32``
Sign-off configuration    ``fetch_predictor``, and          ``fetch_predictor_256x32``
                          ``fetch_predictor_eco`` for the
                          change
Design description        ``design.json``                   ``design_256x32.json``
Abstract                  ``fetch_predictor.lef``           ``fetch_predictor_256x32.lef``
Timing views              ``fetch_predictor_*.lib``         ``fetch_predictor_256x32_*.lib``
Pin reference             release 1.0 abstract              release 1.0 abstract
Frozen base digest        ``signoff/base_850.digest``       ``signoff/base_850_256x32.digest``
Layout picture            ``doc/layout.png``                ``doc/layout_850_256x32.png``
========================  ================================  ==========================================

16.1 Memories
-------------

Each ``table_ram`` wrapper (way x index half x copy) holds two 256x32
macros: word 0 with descriptor bits 31..0 (target bits 31..2 and the
replacement age) and word 1 with bits 63..32 (valid, tag, exit slot, exit
type and target bits 39..32; section 6). Both take the
wrapper's address, chip enable, write enable and clock, and the read data
is the two words side by side, so no multiplexer and no cycle is added. The
derivative's wrapper (``memories/256x32/table_ram.sv``) keeps the released
module name and ports, and its build copies it over the patched copy's
``rtl/table_ram.sv``; no released file changes. The two macros are
``word0.u_macro`` and ``word1.u_macro`` under the wrapper, for instance
``u_copy_a.u_table.way0_half0.word1.u_macro``.

============================================  ==========================  =====  ===========================
Macros                                        Shape                       Count  Use
============================================  ==========================  =====  ===========================
``u_copy_{a,b}.u_table.way{0,1}_half{0,1}``   fakeram7_256x32, 8.36 x     16     word 0 and word 1 of one
``.word{0,1}.u_macro``                        42.0 um                            row
``u_copy_{a,b}.u_counters.bank{0,1,2}``       fakeregfile_64x64, 8.36 x   6      as in the strip
``.u_macro``                                  28.0 um
============================================  ==========================  =====  ===========================

The project's simulation model of the 256x32 macro
(``memories/256x32/fakeram7_256x32.v``) behaves as the 256x64 model does:
one read or one write in each enabled cycle, the read data registered at
the clock and unknown after a write or a disabled cycle. The bench, the
four-state and scan-shift simulations, the power report's workload run and
equivalence read it. The macro set is copied from the installed kit at
build time with the 256x32 and 64x64 shapes only (``scripts/macro_set.tcl``),
and ``make macro-set-final`` finds 16 x 256x32 and 6 x 64x64 in the final
layout and netlist and no macro of any other shape.

16.2 Constraints
----------------

The SRAM views are typical only, so the constraints give the macros twice
the general cell derate and their setup times the late one (section 11).
The strip's files name the 256x64 and 64x64 cells, and the derivative has
no 256x64 macro: its table macros would take the general 1.05 on their
218 ps clock to output and nothing on their 50 ps setup, and each loop
would read about 16 ps too well. The derivative's functional and shift
constraints are therefore made by ``scripts/grade_files.py`` from the
strip's with only the list of typical-only macro cells changed to the
256x32 and 64x64 shapes, and ``make grade-files-check`` compares them with
what the script makes. The strip's files are unchanged.

16.3 Floorplan
--------------

The 22 macros stand in one row flush with the north core edge, copy A to
the west and copy B to the east as mirror images, the counter banks at the
inner ends as in the strip. A 256x32 macro has 75 signal pins on its edge
against the 256x64's 139, so the eight channels between table macros are
5 um wide; the three channels between counter banks face 2 x 210 pins and
keep the strip's 8 um. Each copy's table macros face in pairs of the same
word of both ways of one index half, so that both ways' tags (word 1) come
down one channel and the tag compare stands under it. The following table gives copy
A's macros from the west. Copy B is their mirror image about the core's
centre line (x 164.160 um).

===========================  ======  ===================  ===================
Item                         Faces   x (um)               y (um)
===========================  ======  ===================  ===================
``way0_half0.word0``         east    39.360 to 47.720     37.920 to 79.920
Table channel                \-      47.720 to 52.752     37.920 to 79.920
``way1_half0.word0``         west    52.752 to 61.112     37.920 to 79.920
``way0_half0.word1``         east    61.248 to 69.608     37.920 to 79.920
Table channel                \-      69.608 to 74.640     37.920 to 79.920
``way1_half0.word1``         west    74.640 to 83.000     37.920 to 79.920
``way0_half1.word0``         east    83.136 to 91.496     37.920 to 79.920
Table channel                \-      91.496 to 96.528     37.920 to 79.920
``way1_half1.word0``         west    96.528 to 104.888    37.920 to 79.920
``way0_half1.word1``         east    105.024 to 113.384   37.920 to 79.920
Table channel                \-      113.384 to 118.416   37.920 to 79.920
``way1_half1.word1``         west    118.416 to 126.776   37.920 to 79.920
``bank0``                    east    126.912 to 135.272   51.888 to 79.888
Counter channel              \-      135.272 to 143.280   51.888 to 79.920
``bank1``                    west    143.280 to 151.640   51.888 to 79.888
``bank2``                    east    151.776 to 160.136   51.888 to 79.888
Centre channel               \-      160.136 to 168.144   51.888 to 79.920
===========================  ======  ===================  ===================

The row is 249.560 um wide against the strip's 240 um, so each end beside
it is about 4.4 um narrower. The row height stays 42 um, so the band under
it keeps the strip's height, and the return-stack regions keep their
density of 0.45. The floorplan check (``make check-floorplan
MEMORY=256x32``) takes the two channel widths and the facing of the
settings, and fails on a counter channel of 5 um (``make check-selftest
MEMORY=256x32``).

16.4 Floorplan trials
---------------------

The plan's first trial faced the two words of one wrapper, its second the
same word of both ways; run 30 gives the ten trials on the routed layout.
Facing the two words kept both loops above +120 ps but drew 6.706 mW of
standard-cell power on the workload against the bar of 6.5 mW: each way's
tag came down another channel, and the compare's wires and the repairs'
buffers between the channels cost 0.3 mW. Facing the same word of both
ways drew 6.409 mW and left loop B to A at +88.8 ps, until the repairs were
given the loop budget as their target (section 16.6). The plan's third
trial, narrower table channels, was not needed.

16.5 Macro clock branch
-----------------------

One clock branch serves the 28 macro clock pins (16 table clocks and the
six counter banks' read and write clocks), as in section 10, so that the
loops see only the skew inside it. Two things differ from the strip. The
tree builder may not copy the branch buffer (``-no_gate_clones``): over 28
pins it made five copies, each behind another leaf of the register tree,
and loop A to B lost 34 ps to the skew between them. And the branch ends
in one leaf buffer (BUFx16f) at the foot of each of the 11 pin channels,
driving the two or four clock pins that face it, built by
``flow/cts_pre_256x32.tcl`` and held with its net, so that the tree builder
balances 11 sinks behind the branch. Left to itself it built the branch
five and six levels deep with a BUFx24 at every pin: the macro clocks
spread 47.6 ps against the budget's 40 ps, and the whole tree grew a level
deeper than the strip's, with 17% more clock wire and 415 more hold
buffers.

16.6 Loop budget
----------------

The loop budget of section 11 holds: each loop keeps +100 ps at SS. The
derivative's loops are longer than the strip's: each copy's address and
write nets reach four channels about 22 um apart and drive eight macro pins
instead of four, and the read data come from four channels. The flow's
repairs aim at +20 ps on every path, and in the strip the floorplan alone
left the loops at +119.7 and +126.0 ps. In the derivative it left loop B to
A at +88.8 ps, so the repairs behind the clock tree, at global routing and
in the ECO read the functional constraints with each loop under a maximum
delay of the period less 80 ps (``constraints/repair_256x32.sdc``, the
flow's ``FLOW_SDC_FILE``), which reads a loop at +100 ps as +20 ps. That
maximum delay counts clock latency, uncertainty and the macros' setup as
the clock's own check does. The ECO's power recovery keeps loop cells at
30 ps there, which is the strip's 110 ps on the clock's own check.
Sign-off, the views and the path report read ``func_256x32.sdc`` alone.
Each copy's address multiplexer and its buffer tree stand where the placer
put them; the plan's placement of them at the centre of their four table
channels was not made.

The loop's address and enable pins number 244 (16 table macros with eight
address pins, chip and write enable, and six banks with six read and six
write address pins and two enables), and none carries a hold buffer after
the address mux (``make macro-pin-hold MEMORY=256x32``).

16.7 Power
----------

The 256x32 view has the 256x64 view's timing, clock energy and leakage, and
it draws its clock energy in every cycle. The 16 table macros therefore
draw about twice the strip's eight, and the block's power on the workload
at SS rises from about 54 mW to about 74 mW through the same supply pins
(Integration Notes, section 13). The standard cells are held to 6.5 mW as
in the strip; the macro clock branch's buffer and its eleven channel
leaves draw about 0.32 mW of it.
