.. ---------------------------------------------------------------------------
.. integration.rst  -  notes for chip integration
.. ---------------------------------------------------------------------------

========================================
Fetch-Block Predictor: Integration Notes
========================================

1. Design
=========

The fetch-block predictor (``fetch_predictor``) is a flat hard block in ASAP7
with one clock, ``clk``, at 850 MHz and 14 SRAM macros. It is a 4:1 strip
that sits between decode and branch resolution to the north and instruction
fetch to the south. Redirect and record pins are on the north edge,
prediction and credit pins on the south edge, and clock, reset and scan on
the short edges. Every signal routes on M2 to M7 inside the block. M8 and M9
carry only the block's supply straps, and its supply pins are on M9.

The ports and their cycle rules are defined in the Fetch-Block Predictor
Interface Definition, and the architecture in the Fetch-Block Predictor
Specification. Every figure measured on a layout names that layout. The
following table gives the main figures.

==============  ==========================================================
Item            Value
==============  ==========================================================
Die             328.320 x 82.080 um (4:1), origin at the south-west corner
Clock           ``clk``, 1176 ps (850 MHz) in mode ``func``, 10 ns
                (100 MHz) in mode ``shift``
Supplies        ``VDD`` and ``VSS``, one domain, pins on M9
Timing corners  SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
Signal pins     431 (173 north, 239 south, 11 west, 8 east)
Flip-flops      14,671 on 8 scan chains (layout of commit 42e44cc, run 10)
Macros          8 ``fakeram_256x64`` and 6 ``fakeregfile_64x64``
==============  ==========================================================

2. Outline and pins
===================

2.1 Outline
-----------

The die is 328.320 x 82.080 um (26,948.5 um2), the 4:1 outline that the
Fetch-Block Predictor Specification, section 9.2 fixes. The core is the die
less a margin of 2.16 um on every side (324.000 x 77.760 um). Pins on the
long edges are on the vertical layers M5 and M7, and pins on the short edges
on the horizontal layers M4 and M6. Each pin is a rectangle that touches the
die edge, with the size that the following table gives.

=====  ============  ============================
Layer  Edges         Pin size (um)
=====  ============  ============================
M4     west, east    0.084 deep by 0.024 wide
M5     north, south  0.024 wide by 0.084 deep
M6     west, east    0.069 deep by 0.032 wide
M7     north, south  0.032 wide by 0.069 deep
=====  ============  ============================

2.2 Long edges
--------------

The pins of each port are placed next to the logic that drives or first
registers them, so the ports of one edge overlap and the bits of a port are
not in index order. Positions are pin centres, with x measured from the west
edge of the die. The following table gives the ports of the long edges on the
layout of commit 42e44cc (run 10). Release 1.1 holds every pin at its release
1.0 place, layer and shape, which ``make pins-check`` compares.

==================================  ===  ====  =====  ================  ==================
Port                                Dir  Bits  Edge   Layers (pins)     x (um)
==================================  ===  ====  =====  ================  ==================
``redirect_valid``                  in   1     north  M5                167.628
``redirect_thread``                 in   1     north  M7                167.824
``redirect_address[47:2]``          in   46    north  M5 (25), M7 (21)  142.096 to 170.988
``redirect_checkpoint[5:0]``        in   6     north  M5 (4), M7 (2)    233.744 to 239.888
``resolve_valid``                   in   1     north  M7                168.592
``resolve_data[116:0]``             in   117   north  M5 (81), M7 (36)  40.720 to 208.524
``resolve_ready``                   out  1     north  M7                157.072
``predict_valid``                   out  1     south  M5                169.068
``predict_thread``                  out  1     south  M5                169.548
``predict_block1_valid``            out  1     south  M7                169.360
``predict_block0_start[47:2]``      out  46    south  M5 (23), M7 (23)  131.916 to 146.508
``predict_block0_successor[47:2]``  out  46    south  M5 (31), M7 (15)  133.644 to 168.396
``predict_block0_exit_slot[3:0]``   out  4     south  M5 (2), M7 (2)    131.984 to 132.368
``predict_block0_exit_type[2:0]``   out  3     south  M5 (2), M7 (1)    131.820 to 132.012
``predict_block0_checkpoint[5:0]``  out  6     south  M5 (4), M7 (2)    214.764 to 215.340
``predict_block0_hit``              out  1     south  M7                131.728
``predict_block0_way``              out  1     south  M5                131.724
``predict_block0_counters[5:0]``    out  6     south  M5 (4), M7 (2)    141.324 to 164.624
``predict_block1_start[47:2]``      out  46    south  M5 (28), M7 (18)  151.184 to 169.104
``predict_block1_successor[47:2]``  out  46    south  M5 (27), M7 (19)  149.264 to 167.916
``predict_block1_exit_slot[3:0]``   out  4     south  M5 (2), M7 (2)    174.348 to 174.992
``predict_block1_exit_type[2:0]``   out  3     south  M5 (1), M7 (2)    176.144 to 176.556
``predict_block1_checkpoint[5:0]``  out  6     south  M5 (4), M7 (2)    211.116 to 212.748
``predict_block1_hit``              out  1     south  M5                177.516
``predict_block1_way``              out  1     south  M5                182.508
``predict_block1_counters[5:0]``    out  6     south  M5 (1), M7 (5)    171.408 to 182.544
``predict_credit_thread0[4:0]``     in   5     south  M5 (4), M7 (1)    169.488 to 171.564
``predict_credit_thread1[4:0]``     in   5     south  M5 (3), M7 (2)    171.152 to 172.332
==================================  ===  ====  =====  ================  ==================

The north pins therefore lie between x = 40.720 and 239.888 um, and the south
pins between x = 131.724 and 215.340 um.

2.3 Bit order
-------------

The following table gives the order of the bits of each multi-bit port of
the long edges, from west to east, on the layout of commit 42e44cc (run 10).
The LEF gives the position of every pin.

===============================  ============================================
Port                             Bits from west to east
===============================  ============================================
``redirect_address``             44, 47, 45, 46, 30, 31, 42, 28, 41, 40, 14,
                                 43, 29, 38, 25, 34, 35, 33, 39, 26, 24, 23,
                                 17, 15, 32, 36, 12, 20, 10, 37, 21, 18, 11,
                                 27, 19, 22, 6, 13, 16, 2, 9, 5, 8, 4, 7, 3
``redirect_checkpoint``          4, 0, 1, 3, 5, 2
``resolve_data``                 52, 20, 46, 34, 15, 41, 44, 22, 24, 19, 49,
                                 35, 36, 23, 13, 18, 17, 21, 14, 50, 32, 25,
                                 42, 47, 30, 53, 37, 48, 29, 28, 33, 38, 40,
                                 51, 45, 16, 26, 27, 6, 43, 39, 96, 80, 100,
                                 90, 101, 92, 102, 85, 55, 86, 108, 106, 103,
                                 56, 54, 57, 94, 87, 31, 95, 62, 60, 93, 78,
                                 67, 77, 58, 69, 7, 107, 89, 61, 59, 105, 91,
                                 8, 68, 79, 76, 104, 88, 66, 84, 65, 74, 73,
                                 83, 71, 72, 82, 11, 99, 97, 70, 98, 81, 12,
                                 63, 10, 64, 75, 116, 0, 1, 9, 3, 5, 2, 4,
                                 109, 110, 111, 112, 115, 114, 113
``predict_block0_start``         2, 3, 5, 4, 34, 35, 28, 33, 31, 10, 6, 44,
                                 7, 29, 14, 47, 30, 15, 21, 13, 32, 18, 46,
                                 23, 17, 12, 37, 45, 19, 22, 38, 36, 43, 27,
                                 16, 26, 20, 39, 11, 42, 9, 24, 25, 41, 40, 8
``predict_block0_successor``     35, 34, 3, 33, 31, 10, 28, 29, 44, 30, 13,
                                 47, 21, 14, 12, 32, 23, 46, 45, 36, 38, 11,
                                 42, 22, 43, 16, 20, 27, 25, 41, 19, 40, 18,
                                 17, 7, 26, 24, 39, 15, 37, 6, 2, 9, 8, 4, 5
``predict_block0_exit_slot``     1, 0, 3, 2
``predict_block0_exit_type``     1, 0, 2
``predict_block0_checkpoint``    4, 2, 5, 1, 0, 3
``predict_block0_counters``      3, 1, 5, 2, 4, 0
``predict_block1_start``         47, 42, 41, 45, 44, 40, 43, 46, 39, 31, 30,
                                 33, 26, 29, 34, 24, 25, 35, 23, 32, 14, 15,
                                 28, 38, 17, 36, 37, 22, 21, 18, 27, 20, 12,
                                 19, 8, 10, 11, 6, 13, 16, 9, 7, 4, 5, 2, 3
``predict_block1_successor``     44, 46, 47, 42, 31, 45, 40, 41, 43, 28, 29,
                                 38, 34, 25, 14, 39, 30, 33, 24, 35, 26, 17,
                                 23, 36, 15, 32, 12, 20, 37, 21, 10, 27, 18,
                                 11, 19, 22, 6, 13, 16, 9, 8, 2, 7, 4, 5, 3
``predict_block1_exit_slot``     0, 3, 1, 2
``predict_block1_exit_type``     2, 1, 0
``predict_block1_checkpoint``    5, 1, 4, 3, 2, 0
``predict_block1_counters``      0, 1, 3, 5, 2, 4
``predict_credit_thread0``       0, 1, 2, 3, 4
``predict_credit_thread1``       0, 2, 1, 3, 4
===============================  ============================================

2.4 Short edges
---------------

The clock and reset enter within 3 um of the middle of the west edge
(y = 41.040 um), with the scan enable and the scan inputs on the same edge.
The scan outputs leave on the east edge. The following table gives the pins
of the short edges on the layout of commit 42e44cc (run 10), with y of the pin
centre measured from the south edge of the die.

===============  ===  ====  =====  ======
Pin              Dir  Edge  Layer  y (um)
===============  ===  ====  =====  ======
``scan_enable``  in   west  M4     5.196
``scan_in[0]``   in   west  M4     7.212
``scan_in[1]``   in   west  M6     11.664
``scan_in[2]``   in   west  M6     18.576
``scan_in[3]``   in   west  M4     24.780
``scan_in[4]``   in   west  M4     31.404
``clk``          in   west  M4     38.124
``scan_in[5]``   in   west  M4     40.140
``rst_n``        in   west  M6     40.336
``scan_in[6]``   in   west  M4     55.788
``scan_in[7]``   in   west  M4     71.436
``scan_out[0]``  out  east  M6     6.800
``scan_out[1]``  out  east  M4     12.876
``scan_out[2]``  out  east  M4     19.404
``scan_out[3]``  out  east  M6     25.488
``scan_out[4]``  out  east  M4     31.692
``scan_out[5]``  out  east  M6     40.208
``scan_out[6]``  out  east  M4     55.788
``scan_out[7]``  out  east  M6     58.000
===============  ===  ====  =====  ======

3. Clock
========

``clk`` enters on M4 at the west edge. One tree serves the 14,671
flip-flops and the 20 clock pins of the macros (each counter bank has a read
and a write clock), and the macro clock pins have a branch of their own. Both
modes use the same tree.

3.1 Insertion delay and skew
----------------------------

The insertion delay of a register is taken from the ``clk`` pin to the
register's clock pin, midway between its early and late arrival, because the
port budgets count from the mean of these figures (section 4). The early and
late arrivals include the derate of 5% on cells and nets. The following table
gives the figures of the 14,671 registers on the release 1.1 layout (run 14)
with its extracted parasitics, each corner timed in a session of its own in
mode ``func``.

====================================  =====  =====
Figure (ps)                           SS     FF
====================================  =====  =====
Register insertion delay, minimum     376.6  205.0
Register insertion delay, mean        403.0  220.9
Register insertion delay, maximum     424.9  234.2
Register skew (maximum less minimum)  48.3   29.2
====================================  =====  =====

The 20 macro clock pins are balanced on their own branch, and their arrivals
at SS spread over 17.7 ps. The parent balances its own tree so that its
registers at the boundary see the clock at the block's mean insertion delay.
A difference between the two moves every port budget by the same amount, and
one side gains what the other loses.

3.2 Hold at the boundary
------------------------

Every port budget has a minimum of 0 ps. An input must therefore hold its
value until the mean clock arrival at the block's registers, and the block's
outputs change no earlier than that. The parent must meet hold at its side of
every port against the same minimum, at FF and with the block's hold
uncertainty of 8 ps, and count its own clock's offset from the block's mean
insertion delay into it.

The following table gives the block's hold slack against that minimum at FF,
the binding corner, on the release 1.1 layout (run 14) in mode ``func``. At an input it is the time by which the parent's data may change
before the block's mean clock arrival, and at an output the time by which
the parent's capturing clock may arrive after it. It changes with every
layout, so the parent should not plan on it, and it should keep at least the
block's hold uncertainty of 8 ps at its side of every port.

===================================  ===  =======
Ports                                Dir  FF (ps)
===================================  ===  =======
``redirect_*``                       in   27.3
``rst_n``                            in   53.8
``resolve_valid``, ``resolve_data``  in   27.7
``resolve_ready``                    out  74.0
``predict_credit_thread*``           in   30.7
``predict_*`` outputs                out  51.7
===================================  ===  =======

4. Port budgets
===============

4.1 Budgets by interface and mode
---------------------------------

Port budgets count from the mean clock arrival at the block's registers
(section 3.1). An input budget is the time that the parent may take from
there to the block's pin. An output budget is the time left to the parent
from the block's pin to its capturing register, so the block drives the pin
within the period less the budget and the setup uncertainty of 35 ps. The
following table gives the maximum budgets of the Fetch-Block Predictor
Specification, section 12, and the part of the cycle that each leaves to the
block in mode ``func``. Every minimum is 0 ps.

===================================  ===  =====  =========  ==========  ============
Ports                                Dir  Edge   func (ps)  Block (ps)  shift (ps)
===================================  ===  =====  =========  ==========  ============
``redirect_*``                       in   north  590        551         3000
``rst_n``                            in   west   590        551         held at 1
``resolve_valid``, ``resolve_data``  in   north  530        611         3000
``resolve_ready``                    out  north  530        611         3000
``predict_credit_thread*``           in   south  470        671         3000
``predict_*`` outputs                out  south  470        671         3000
``scan_enable``                      in   west   held at 0  none        held at 1
``scan_in``                          in   west   590        551         3000
``scan_out``                         out  east   470        671         3000
===================================  ===  =====  =========  ==========  ============

Where the enable is left free, as in the timing views (section 9), the
constraints of mode ``func`` give ``scan_enable`` the whole period, because
it is held in both modes and is timed there for the hold of the shift paths
only.

4.2 Drivers, loads and variation
--------------------------------

The budgets assume the drivers, loads and variation that the following table
gives. Both modes use them.

===============================  ==========================================
Item                             Value
===============================  ==========================================
Driver of every input            ``BUFx2_ASAP7_75t_R``, pin ``Y``
Load on every output             5 fF
Clock uncertainty                35 ps for setup, 8 ps for hold
Derate on cells and nets         0.95 early, 1.05 late
Derate on the macros             0.90 early and 1.10 late on delays, 1.10
                                 on setup checks, none on hold checks
Clock                            created on the ``clk`` pin, timed with
                                 the tree's propagated delay
Case analysis in mode ``func``   ``scan_enable`` = 0
Case analysis in mode ``shift``  ``scan_enable`` = 1, ``rst_n`` = 1
===============================  ==========================================

The macros take twice the cell derate because their views are typical only.
An early derate on their checks would ease hold, so there is none.

4.3 Setup slack against the budgets
-----------------------------------

The following table gives the block's setup slack against the budgets at SS
in mode ``func`` on the release 1.1 layout (run 14), with the worst path of
each group.

===================================  ===  ========  ======================================
Ports                                Dir  Slack ps  Worst path
===================================  ===  ========  ======================================
``redirect_*``                       in   32.3      ``redirect_checkpoint[5]`` to the
                                                    redirect select register of thread 0
``rst_n``                            in   39.5      to an output register
``resolve_valid``, ``resolve_data``  in   189.3     ``resolve_valid`` to the record
                                                    intake's clock gate
``resolve_ready``                    out  83.0      from the record intake register
``predict_credit_thread*``           in   27.5      ``predict_credit_thread1[0]`` to the
                                                    credit counter
``predict_*`` outputs                out  364.7     from the output register
===================================  ===  ========  ======================================

The scan ports are timed in mode ``func`` with the budgets of ``redirect_*``
(``scan_in``) and ``predict_*`` (``scan_out``), and in mode ``shift`` by the
sign-off command.

5. Reset
========

``rst_n`` is active low and synchronous to ``clk``. It is timed as an input
with the 590 ps budget, so the parent synchronizes its reset to ``clk``. It
must be low for at least two cycles, because the registers that take
transfers at the ports use ``rst_n`` directly and the rest of the block uses
a registered copy.

The following table gives the ports in each cycle of a reset, where z is the
first cycle with ``rst_n`` high after it was low (Fetch-Block Predictor
Interface Definition, section 9).

========================  =====================  =================  ==========================
Cycle                     ``predict_valid`` and  ``resolve_ready``  Inputs taken
                          every other
                          ``predict_*`` output
========================  =====================  =================  ==========================
First with ``rst_n`` low  as registered at the   as registered at   none
                          end of the cycle       the end of the
                          before                 cycle before
Later with ``rst_n`` low  0                      0                  none
z                         0                      0                  redirect and credits
z+1 and later             as the Interface       1, unless the      redirect, credits, record
                          Definition gives       table-write        or packet
                                                 queue could
                                                 overflow
========================  =====================  =================  ==========================

A pass can therefore still be on the port in the first cycle of a reset, and
the fetch target queue ignores ``predict_valid`` in every cycle with
``rst_n`` low. At the end of every such cycle both credit counts are set to
16. After the reset both threads are idle, all checkpoints are empty, the
prediction enable is 1 and the hash seed is 0. A redirect taken in cycle z
puts its first pass on the port in cycle z+4. Because the macros power up
with random contents, a sweep runs in cycles z+1 to z+256, passes in that
time predict full blocks, and records trained in it are discarded.

A reset in the middle of traffic ends every pass, drops queued table writes
and forgets every thread's state. The same reset must empty the fetch target
queue of the entries that it holds for the predictor, and the queue returns no
credit for them, because the credit counts restart at 16 (Fetch-Block
Predictor Interface Definition, section 11). A queue that kept ten entries
through the reset would otherwise receive 16 more.

6. Requirements on the neighbors
================================

The predictor relies on the following behavior, which the core must keep.

- The fetch target queue gives each thread 16 entries, returns a credit only
  for an entry that it received in cycle z or later after the last reset,
  and returns the credits of every entry that a redirect in cycle r flushes
  no later than cycle r+1.
- Each thread has at most 64 predicted blocks unresolved, counted with the
  blocks that its unused credits allow, which covers the fetch target queue,
  fetch and decode, and a reorder buffer of 256 instructions per thread at
  six instructions per block. Every redirect and record names the checkpoint
  of one of its thread's unresolved blocks. A redirect moves the thread's
  next checkpoint tag to one past the tag that it names, so the tags of
  flushed blocks are given out again and the 64 blocks never share a tag
  (Fetch-Block Predictor Interface Definition, sections 5.2 and 11).
- The same reset empties the fetch target queue and the predictor, as
  section 5 gives. The queue ignores ``predict_valid`` and the record sender
  treats the link as idle in every cycle with ``rst_n`` low.
- ``rst_n`` is synchronous to ``clk`` and held low for at least two cycles.
- In mode ``func``, ``scan_enable`` is held at 0. In mode ``shift``,
  ``scan_enable`` and ``rst_n`` are held at 1.

7. Power
========

7.1 Supply pins and straps
--------------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its
supply pins are the M9 straps, which run north to south across the core,
and the parent's grid connects to them. The M8 straps run east to west under
them and appear in the abstract as obstructions, and the parent may route on
M8 and M9 between the straps. The M5 to M7 straps and the M1 and M2 rails lie
under the abstract's obstruction of M1 to M7.

The M8 and M9 straps are 1.6 um wide at a pitch of 10.8 um, with 1.6 um
between the ``VSS`` and ``VDD`` strap of each pair. The following table gives
their positions on the layout of commit 42e44cc (run 10).

=======  =====  ===========  =====  ==============================  ==================
Net      Layer  Direction    Count  Centres (um)                    Extent (um)
=======  =====  ===========  =====  ==============================  ==================
``VSS``  M9     north-south  30     x = 4.16 + 10.8 k, k = 0 to 29  y 2.151 to 80.560
``VDD``  M9     north-south  30     x = 7.36 + 10.8 k, k = 0 to 29  y 2.151 to 79.929
``VSS``  M8     east-west    8      y = 4.16 + 10.8 k, k = 0 to 7   x 2.888 to 322.032
``VDD``  M8     east-west    7      y = 7.36 + 10.8 k, k = 0 to 6   x 3.912 to 323.056
=======  =====  ===========  =====  ==============================  ==================

7.2 Power and static drop
-------------------------

The following table gives the power and the static drop at SS on the
workload run, from the sign-off command on the release 1.1 layout (run 14).

=======================  ==============  ==================================
Figure                   Value           Limit
=======================  ==============  ==================================
Power of the block       54.1 mW         none
Power of the 14 macros   47.8 mW         none
Static drop, worst rail  0.77% (4.9 mV)  3% of the supply on each rail
                                         (18.9 mV at 0.63 V)
=======================  ==============  ==================================

The following table gives the standard-cell power of the same layout and
workload at SS by group and kind, from ``make power-report`` (run 14). It
reads 1.9% above the sign-off command's standard-cell figure (6.26 mW),
because it takes the flow's extraction. Leakage is taken with the
workload's input states.

================  ======  ========  =========  =======  =====
Group (mW)        Cells   Internal  Switching  Leakage  Total
================  ======  ========  =========  =======  =====
Clock-tree cells  1,475   0.630     0.979      0.011    1.620
Registers         14,671  1.932     0.186      0.057    2.175
Clock gates       219     0.058     0.002      0.001    0.061
Other logic       21,376  0.707     1.739      0.075    2.521
Standard cells    37,741  3.327     2.906      0.144    6.377
================  ======  ========  =========  =======  =====

Of the registers, 95.1% sit behind one of the 219 clock gates. SLVT cells
are 0.84% of the standard cells. Standard-cell leakage is 0.012 mW at TT and
0.008 mW at FF, with the timer's default input states.

The macro power comes from the kit's macro views, which are typical only and
give about 2.4 mW for each table macro and 4.7 mW for each counter bank at
850 MHz (47.5 mW for all 14). The power and the drop are therefore
estimates. The drop limit of 3% per rail is the block's share, and the drop
of the parent's grid down to the M9 pins adds to it.

7.3 Leakage in the timing views
-------------------------------

Each Liberty view gives the block's leakage as ``cell_leakage_power``, in
the view's leakage unit of 1 pW. It is the leakage of every cell of the
final netlist that the kit's Liberty views give a leakage for (registers,
logic, clock tree and hold buffers) and of the 14 macros, at that view's
corner. The timer finds it in the session that writes the view, with its
default input activity propagated through the logic for the state
probabilities. The macro part comes from the kit's typical macro views at
every corner. The views give no internal or switching power, so a power
roll-up takes the block's dynamic power from section 7.2 or from its own
activity.

8. Scan
=======

8.1 Chains
----------

Full scan uses eight chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Every flip-flop is a scan flip-flop of the kit (``SDFHx*``), and the macros
and clock gates are not on the chains. After the clock tree the chains are
stitched in clock-leaf order. The ``SDFH`` flip-flops have only an inverted
output, which feeds the next scan input, so every stage of a chain inverts. A
chain with an odd number of flip-flops therefore gives the complement of the
bits shifted in, and a chain with an even number gives them true. A pattern
generator must model the inversion at every stage.

The following table gives the chains of the layout of commit 42e44cc (run 10),
counted in its final netlist and confirmed by shifting random bits through
every chain in a simulation of that netlist.

======  =================================  ==========  ========================
Chain   Ports                              Flip-flops  ``scan_out`` polarity
======  =================================  ==========  ========================
0       ``scan_in[0]`` to ``scan_out[0]``  1,833       inverted
1 to 7  ``scan_in[i]`` to ``scan_out[i]``  1,834 each  true
all                                        14,671
======  =================================  ==========  ========================

8.2 Shift protocol
------------------

In mode ``shift``, ``scan_enable`` and ``rst_n`` are held at 1 and ``clk``
runs at up to 100 MHz (10 ns). ``scan_enable`` also drives the test enable
of every clock gate, so every flip-flop is clocked while it is high. Every
scan port has a budget of 3000 ps from the mean clock arrival at the
registers, with a minimum of 0 ps. The parent drives each ``scan_in[i]`` bit
before the rising edge that takes it in, and the bit reaches ``scan_out[i]``
after as many rising edges as the chain has flip-flops, that edge included,
so 1,834 edges load or unload every chain.

A capture is a cycle with ``scan_enable`` at 0, which is timed as mode
``func``. Both modes hold ``scan_enable`` by case analysis, so its own
transition is not timed in either of them.

8.3 Timing of the shift mode
----------------------------

The sign-off timing of mode ``shift`` clocks every flip-flop through the
clock gates, whose test enable is ``scan_enable``, and gives the shift
slacks of section 3.2 and the release record. A parent that times the block
flat in OpenSTA will see something else: with ``scan_enable`` held at 1 by
case analysis, OpenSTA's model of the kit's integrated clock gate passes no
rising edge, so the flip-flops behind a clock gate receive no clock in that
mode. The following table gives what such a session showed at SS on the
layout of commit 6e1ee5d (run 09).

==========================================  ================
Figure                                      Value
==========================================  ================
Register clock pins with no clock in shift  13,586 of 14,671
Unconstrained endpoints in shift            14,235
==========================================  ================

The same scan links and ports are timed in mode ``func`` in such a session,
where ``scan_enable`` is held at 0 and every scan input keeps its setup and
hold checks at 1176 ps on the same clock tree, which is stricter for setup
than the 10 ns of mode ``shift`` and equal for hold.

9. Hand-off views
=================

9.1 Contents
------------

The hand-off views are written from the final layout, after the ECO stage.
The following table lists them.

=======  =================================================================
View     Content
=======  =================================================================
GDS      the routed layout with the kit's cells and the two macro cells,
         which are empty (section 9.2)
LEF      abstract of class BLOCK, 328.320 x 82.080 um, with 431 signal
         pins and the M9 supply pins. M1 to M7 are blocked over the whole
         die, and M8 only under its straps.
Liberty  one timing view per corner (``fetch_predictor_SS``, ``_TT``,
         ``_FF``), each written in a session of its own
Netlist  the final Verilog netlist, with scan flip-flops, clock tree,
         hold buffers and the 14 macro instances
SPEF     extracted parasitics of the final layout, one file per corner
SDC      the constraints of modes ``func`` and ``shift``
=======  =================================================================

9.2 Limits of the views
-----------------------

The views have the following limits.

- The macros have typical-only views, which every corner uses with the
  derate of 10% that section 4.2 gives. Timing through the macros, and the
  macros' power and drop, are therefore estimates.
- Each Liberty view is written from the constraints of mode ``func`` without
  the driving cells, at one corner per session, because with several corners
  loaded every view would take the slow clock-to-output and hide hold at the
  parent. ``scan_enable`` is left free in it, so the scan ports have arcs
  too. The parent applies its own drivers and holds ``scan_enable`` in each
  of its modes.
- The Liberty views are written by OpenROAD, whose writer leaves the
  constraints' derates aside. Each setup and hold value is the writer's own
  arc raised by that port's difference between timing with and without the
  derates (16 to 45 ps for setup at SS in run 10), a constant over the
  table.
- Each output has a late clock-to-output arc and an early one, marked with
  ``sdf_cond``, which a reader keeps beside the late one and takes for hold.
  Since release 1.2 both come from the block's own timing, not from the
  writer: their delay and transition tables are the output's latest and
  earliest arrival and transition at the pin, timed without derates from
  the max paths with the late clock latency and from the min paths with the
  early one, with the SPEF read again at each load of the table. Their
  index is that load plus the pin's ``capacitance``, which stands for the
  block's own wire and pins and which a parent adds to the load of both
  arcs. The writer's late arcs of the long scan-output paths of the 900 MHz
  layout were up to 6.1 ps short of the flat block.
- The Liberty views hold no internal or switching power, and their area
  attribute is not the die area, which the LEF gives.
- The kit has one set of extraction rules, so the SPEF of every corner is the
  same extraction, and it holds grounded capacitance only. Crosstalk is not
  covered.
- Both SDC files source the procedure ``at_mean_arrival`` from the project's
  sign-off set-up, which takes the port reference from the register whose
  clock arrival is nearest the mean. A parent that reads them must supply
  that reference itself, for example the mean insertion delay of section
  3.1.
- The kit ships no layout of either SRAM, so both macro cells in the GDS are
  empty. The memory layouts must be merged before the parent's DRC, LVS
  and stream-out.
- The views include no test patterns, fault coverage or memory test, no
  power-intent file (the block has one domain), no noise or current-source
  models, and no antenna data in the LEF.

Each Liberty view also gives the block's leakage (section 7.3) and the
clock and port limits of the following table, each computed in the session
that writes that corner's view.

==========================  =======  ===========================================
Attribute                   Pins     Rule
==========================  =======  ===========================================
``min_period``              ``clk``  The clock period less the worst setup
                                     slack of the paths from register or macro
                                     to register or macro, with the derates
                                     and the setup uncertainty of mode
                                     ``func``. Paths from inputs and to
                                     outputs are left out, because the port
                                     budgets bound them.
``min_pulse_width_high``,   ``clk``  The clock's high or low time less the
``min_pulse_width_low``              worst slack of that pulse-width check
                                     over the clock pins inside the block,
                                     with the derates and the tree's
                                     reconvergence credit, so the tree's
                                     distortion is included. The kit's macro
                                     views give no pulse width, so the
                                     flip-flops set both figures.
``max_transition``          inputs   The tightest transition limit of the cell
                                     and macro pins on the input's net, with
                                     nothing taken off for the block's wire.
``max_capacitance``         outputs  The driving cell's capacitance limit less
                                     the wire and pin capacitance that the
                                     block already puts on the output's net.
==========================  =======  ===========================================

A read-back reads each view in a fresh session with no block internals. It
found the LEF's size equal to the die, every pin on its edge and layer, the
supply pins on M9, M1 to M7 blocked over the whole block, M8 and M9 holding
only the straps, and an arc for every port in each Liberty view. It then
timed each corner's view inside a parent of its own in OpenSTA against the
flat block (final netlist and SPEF) at that corner. The following table gives
the largest difference of each kind on the views of release 1.1 (run 14),
view less flat block, against a tolerance of 5 ps for setup and clock to
output. A negative setup or clock-to-output figure makes the view optimistic.

======================  =====  =====  =====  ==============================
Figure (ps)             SS     TT     FF     Port
======================  =====  =====  =====  ==============================
Setup requirement       -0.0   -0.0   +0.0   ``resolve_data``,
                                             ``predict_credit_thread*``
Clock to output, late   -2.2   -2.0   -1.9   ``predict_block1_counters[2]``
Hold requirement        -0.0   +0.0   +0.0   ``predict_credit_thread0[4]``,
                                             ``resolve_data``, ``scan_in``
Clock to output, early  -0.1   -0.1   -0.1   ``predict_block0_start``,
                                             ``predict_block0_successor``
======================  =====  =====  =====  ==============================

The following table gives the view's clock and power figures of release 1.1
(run 14), each equal to the flat block's.

==============================  ============  ============  ============
Figure                          SS            TT            FF
==============================  ============  ============  ============
Leakage, block (mW)             1.9423        1.8174        1.8130
Minimum period (ps)             1151.10       898.45        773.54
Minimum pulse width, high (ps)  47.68         37.24         27.38
Minimum pulse width, low (ps)   82.94         49.33         38.26
Input transition limit (ps)     320           320           320
Output load limit (fF)          85.9 to 92.0  85.9 to 92.0  85.9 to 92.0
==============================  ============  ============  ============

Because the setup and hold values carry the derate difference of the same
timing, their agreement checks that each value sits on the right pin and
edge rather than the writer's own path search.

The read-back of views with the attributes above also judges, at each
corner, the early clock to output against the same 5 ps, the leakage
against the flat block's within 0.1%, the minimum period against the flat
block's within 0.1 ps, both pulse widths as present and not more than
0.1 ps below the flat block's, and every input's transition and every
output's capacitance limit as present, positive and not above the cells'
own limit as the rules of the table give it.

10. The 900 MHz grade
=====================

The 900 MHz grade is the same block closed at 1111 ps: the same function,
ports, die, pins, supply pins, straps on M5 to M9 and scan chains, and the
same port budgets in picoseconds (section 4). This section gives what
differs. Its figures are those of the layout that run 20 signed off and run
21 rebuilt (commit 7a9c8a4), from the sign-off command and from ``make
path-report GRADE=900`` and ``make power-report GRADE=900``.

10.1 Views to use
-----------------

============================  ==========================================
View                          900 MHz grade
============================  ==========================================
Abstract                      ``views/fetch_predictor_900.lef``, equal to
                              the 850 MHz grade's file
Timing, SS 0.63 V 100 C       ``views/fetch_predictor_900_SS.lib``
Timing, TT                    ``views/fetch_predictor_900_TT.lib``
Timing, FF                    ``views/fetch_predictor_900_FF.lib``
Constraints                   ``constraints/func_900.sdc`` and
                              ``constraints/shift.sdc``
Netlist, GDS, SPEF            ``make views GRADE=900`` into
                              ``build/900/flow/views/``
============================  ==========================================

The cell and library names inside the Liberty views are those of the 850
MHz grade, so a parent reads one grade's views, not both.

10.2 Clock
----------

``clk`` runs at 1111 ps in mode ``func``, with the uncertainties of the 850
MHz grade; mode ``shift`` is unchanged. The following table gives the
register insertion delay, taken as in section 3.1.

====================================  =====  =====
Figure (ps)                           SS     FF
====================================  =====  =====
Register insertion delay, minimum     361.7  192.2
Register insertion delay, mean        383.6  208.8
Register insertion delay, maximum     418.0  225.1
Register skew (maximum less minimum)  56.4   32.8
====================================  =====  =====

The mean insertion delay at SS is 19.4 ps below the 850 MHz grade's, so a
parent that balances its tree to the block must take the grade's own
figure. The 20 macro clock pins spread over 35.7 ps at SS (``make
macro-skew``), within the loop budget's 40 ps.

10.3 Slack at the ports
-----------------------

The following table gives the block's setup slack against the budgets at
SS and its hold slack against the minimum of 0 ps at FF, in mode ``func``,
with the meaning of sections 3.2 and 4.3.

===================================  ===  ============  ===========
Ports                                Dir  Setup SS ps   Hold FF ps
===================================  ===  ============  ===========
``redirect_*``                       in   26.3          13.2
``rst_n``                            in   27.2          38.5
``resolve_valid``, ``resolve_data``  in   54.4          12.2
``resolve_ready``                    out  75.4          87.7
``predict_credit_thread*``           in   24.8          20.7
``predict_*`` outputs                out  306.1         57.3
===================================  ===  ============  ===========

The redirect and credit inputs keep 25 to 27 ps, against 32.3 and 27.5 ps
in the 850 MHz grade; the hold slack at the inputs is 12 to 21 ps, against
27 to 31 ps.

10.4 Power and leakage
----------------------

=======================================  ==============  ==============
Figure, workload at SS                   850 MHz         900 MHz
=======================================  ==============  ==============
Power of the block (sign-off)            54.1 mW         57.0 mW
Power of the 14 macros (sign-off)        47.8 mW         50.5 mW
Standard-cell power (power report)       6.377 mW        6.668 mW
Standard-cell leakage at SS              0.144 mW        0.167 mW
Standard-cell leakage at TT, FF          0.012, 0.008    0.016, 0.010
SLVT share of the standard cells         0.84%           1.33%
Static drop, worst rail                  0.77% (4.9 mV)  0.81% (5.1 mV)
=======================================  ==============  ==============

The 900 MHz standard-cell power splits into 1.543 mW for the clock tree,
2.330 mW for the registers, 0.065 mW for the clock gates and 2.731 mW for
the other logic. Each Liberty view's ``cell_leakage_power`` gives the
block's leakage with the macros at that corner: 1.9643 mW at SS, 1.8208 mW
at TT and 1.8150 mW at FF.

10.5 Limits in the views
------------------------

==============================  ============  ============  ============
Figure                          SS            TT            FF
==============================  ============  ============  ============
Minimum period (ps)             1086.1        872.3         756.3
Minimum pulse width, high (ps)  48.51         33.66         27.82
Minimum pulse width, low (ps)   70.79         44.82         39.02
Input transition limit (ps)     320           320           320
Output load limit (fF)          81.4 to 92.0  81.4 to 92.0  81.4 to 92.0
==============================  ============  ============  ============

The read-back of run 20 found every view within 0.2 ps of the flat block
in setup, hold and both clock-to-output arcs, and every limit and the
leakage equal to the flat block's.

10.6 Inside the block
---------------------

Two settings of the layout differ from the 850 MHz grade and are invisible
at the boundary: each thread's return stack sits in a region at its own end
of the strip, 12.3 um wide, and the via stacks from the M2 rails to the M5
straps sit on the M3 and M4 tracks. The straps, pins and obstructions of
the abstract are those of the 850 MHz grade.

11. Release 1.3
===============

Release 1.3 has two layouts in each grade. The base carries spare cells in
its base layers and keeps the function of release 1.2. The change adds the
per-thread prediction enable (configuration operation 3) to the base in
metal and vias alone, from those spare cells. A parent integrates the
change; the base is the start from which any later metal-only change is
made.

11.1 Operation 3
----------------

Code 3 of the configuration packets is no longer reserved. A packet with
op 3, "thread enable", sets the enable of thread 0 to bit 112 and that of
thread 1 to bit 113; bits 111 to 81 are not used. Both enables are 1 after
reset, and with both at 1 the block behaves exactly as in release 1.2. A
sender built to release 1.2's interface that sends code 3 must set bits 112
and 113, or it disables threads. The Interface Definition, sections 3.5 and
8.4, gives the cycles; in short:

- A block of a disabled thread is a no-read block: it is predicted as a
  miss in way 0 with counters 0, and its thread runs on as before.
- A record of a disabled thread is discarded in its training cycle.
  ``resolve_ready`` is not affected: it still counts the table write that
  the record would have queued.
- Table writes of the thread that are queued when it is disabled (three at
  most) still reach both copies.

11.2 Rule for the core
----------------------

A record of a block that was predicted while its thread was disabled, and
that trains after the thread is enabled again, trains as a miss to way 0
with counters 0, as a record of a block predicted during a sweep does. It
can evict a descriptor of the other thread and move shared counters. The
core therefore sends no record of a block that was predicted while its
thread was disabled, the blocks looked up in the enable packet's training
cycle t and in t+1 included (Interface Definition, section 8.4).

11.3 Spare cells
----------------

Each grade's base holds groups of 16 spare gates, 47 groups at 850 MHz and
45 at 900 MHz. A group has NAND2, NOR2, AND2, OR2, INV, BUF, AOI21, OAI21,
AOI22 and XOR2 gates, LVT, at drive 1 or 2, with
their inputs tied low through two tie cells a group, on a 26 um grid over
the logic band and beside the thread selector, the configuration registers
and each copy's address and enable muxes, so that every logic cell lies
within 20 um of a group. Eight spare scan flip-flops (SDFHx1) stand on the
ungated clock beside the configuration registers and the thread selector,
each in a scan chain, with its data input tied low. The spare cells are
named ``spare_*`` and draw about 13 uW on the workload. The change uses
the cells that ``eco_cells.txt`` in its results lists.

11.4 What differs from release 1.2 in each grade
------------------------------------------------

In both grades:

- The abstract (``views/fetch_predictor.lef``, ``views/fetch_predictor_900.lef``)
  is that of release 1.2, for the base and the change alike: die, pins and
  obstructions are equal, and ``make pins-check`` still finds every pin of
  release 1.0's abstract in place.
- The change has its own timing views, ``views/fetch_predictor_eco_CORNER.lib``
  and ``views/fetch_predictor_900_eco_CORNER.lib`` (CORNER is SS, TT or
  FF); the base's views keep their names. Integrate the change's views
  with its GDS and netlist. Each corner's view was written in a session of
  its own, from the constraints without the driving cells.
- The block has 14,679 flip-flops on its 8 scan chains: the 14,671 of
  release 1.2 and 8 spare flops, three of which the change uses. The
  chains are 1,834 or 1,835 flops long.
- Operation 3 and the rule of section 11.2 are new; the ports, their
  directions and their cycle rules are otherwise unchanged.
- The change's figures at the ports and its power are given in the
  README's targets tables for release 1.3.

The 850 MHz grade's layout changed more than the 900 MHz grade's: its base
now holds each thread's return stack at its own end of the strip and has
the rail-to-strap via stacks on the M3 and M4 tracks, as the 900 MHz grade
has had since release 1.2, so its cells and wiring differ from release
1.2's throughout. Its change alters M1 to M7 and V1 to V6 (13 masks),
since the read flags' enable net, which the change routes again in full,
had wire on M6 and M7 in the base. The 900 MHz change alters M1 to M5 and
V1 to V4 (9 masks). In both, M8 and M9 and the vias between them, which
carry the supply, are the base's.

12. Release 1.4: the 2:1 derivative
===================================

Release 1.4 adds a derivative of the 900 MHz grade on a 2:1 outline, for a
core whose front end is laid out in two columns. It sits between the same
neighbours as the strip, with decode and branch resolution to the north and
instruction fetch to the south. Its RTL is that of release 1.3 with the
thread-enable change applied, so operation 3 (section 11.1) and the rule of
section 11.2 are in its base layers, and it has no metal-only change step.

The derivative keeps the function, the ports and their cycle rules, the
clock ``clk`` at 1111 ps with the uncertainties of section 10.2, the modes
``func`` and ``shift``, the port budgets of section 4, the reset of section
5, the requirements of section 6 and the scan protocol of section 8.2. It
differs in its outline, its pin positions, its supply straps and scan chains,
and in the figures of its own layout. Its figures are those of the layout
of run 28 (commit 8dcd237), from the sign-off command and from ``make
path-report``, ``make macro-skew`` and ``make power-report`` with
``GRADE=900 OUTLINE=2to1``. The strip is unchanged in both grades. Its
abstracts and pins are those of release 1.3, and ``make pins-check`` still
compares them with release 1.0's abstract.

12.1 Outline
------------

The die is 231.984 x 116.640 um (27,058.6 um2), with the origin at its
south-west corner. The core is the die less a margin of 2.16 um on every
side. The following table gives the outline.

=====  ===================  ==========  =======
Item   Size (um)            Area (um2)  Aspect
=====  ===================  ==========  =======
Die    231.984 x 116.640    27,058.6    1.989:1
Core   227.664 x 112.320    25,571.2    2.027:1
=====  ===================  ==========  =======

The 14 macros stand in two rows along the north edge of the core. As in the
strip, the abstract blocks M1 to M7 over the whole die and M8 only under its
straps.

12.2 Pins
---------

The 431 signal pins keep the strip's edges and layers, so the neighbours'
wiring reaches them on the same sides. The following table gives the edge of
each group of ports.

=========================================================  ====  =====  ======
Ports                                                      Pins  Edge   Layers
=========================================================  ====  =====  ======
``redirect_*``                                             54    north  M5, M7
``resolve_valid``, ``resolve_data``, ``resolve_ready``     119   north  M5, M7
``predict_*``, the credit inputs included                  239   south  M5, M7
``clk``, ``rst_n``, ``scan_enable``, ``scan_in[7:0]``      11    west   M4, M6
``scan_out[7:0]``                                          8     east   M4, M6
=========================================================  ====  =====  ======

Each pin is a rectangle that touches the die edge, with the sizes of section
2.1, ``rst_n`` included. In release 1.4 the flow placed every pin other than
``clk`` and ``rst_n`` next to the logic that drives or first registers it,
so the positions differ from the strip's and the bits of a port are not in
index order, apart from the scan ports; every later build keeps each pin
where release 1.4's abstract has it. The north pins lie between x = 16.044 and 132.396 um, and the south pins
between x = 99.216 and 139.692 um.

The following table gives each port of the derivative's abstract, with the
centres of its first and last pin along its edge. Positions are pin centres,
with x measured from the west edge and y from the south edge of the die. For a
port whose bits follow their index along the edge, the bit order gives the
end at which the lowest bit stands. For any other port it gives the bit at
the west end of a north or south port, or at the south end of a west or
east port. The table is generated from the abstract, which gives the
position of every pin.

.. include:: pins_900_2to1.rst
   :end-before: .. supply pins

The integrator places the derivative from its own abstract,
``views/fetch_predictor_900_2to1.lef``, and not from the strip's. Its pins
are frozen from release 1.4 on. ``make pins-check GRADE=900 OUTLINE=2to1``
compares the built abstract's die and pins with the copy of release 1.4,
``views/release-1.4/fetch_predictor_900_2to1.lef``.

12.3 Clock and reset
--------------------

``clk`` enters on M4 at the middle of the west edge, and ``rst_n`` on M6
about 2 um above it. The following table gives both pins from the abstract.

=========  =====  =================  ====================
Pin        Layer  y of the pin (um)  y of the centre (um)
=========  =====  =================  ====================
``clk``    M4     58.320 to 58.344   58.332
``rst_n``  M6     60.288 to 60.320   60.304
=========  =====  =================  ====================

The middle of the west edge is at y = 58.320 um, the south side of the
``clk`` pin, and the centre of ``rst_n`` is 1.972 um above that of ``clk``.
One tree serves the registers and the 20 macro clock pins, and the macro
clock pins have a branch of their own, as in the strip. The following table
gives the register insertion delay, taken as in section 3.1.

====================================  =====  =====
Figure (ps)                           SS     FF
====================================  =====  =====
Register insertion delay, minimum     347.1  187.8
Register insertion delay, mean        369.7  203.2
Register insertion delay, maximum     408.5  222.4
Register skew (maximum less minimum)  61.4   34.6
====================================  =====  =====

The mean insertion delay at SS is 13.9 ps below that of the 900 MHz strip
(section 10.2), so a parent that balances its tree to the block takes the
derivative's own figure. The 20 macro clock pins spread over 13.9 ps at SS,
and the latest of them sees the clock 398.1 ps after ``clk``.

The following table gives the hold slack at the ports against the minimum
of 0 ps at FF in mode ``func``, with the meaning of section 3.2. As there,
the parent should not plan on it.

===================================  ===  ===========
Ports                                Dir  Hold FF ps
===================================  ===  ===========
``redirect_*``                       in   27.9
``rst_n``                            in   52.5
``resolve_valid``, ``resolve_data``  in   28.6
``resolve_ready``                    out  102.0
``predict_credit_thread*``           in   37.1
``predict_*`` outputs                out  52.9
===================================  ===  ===========

12.4 Supply pins
----------------

The block has one supply domain, and its supply pins are the M9 straps of
``VDD`` and ``VSS``, 21 of each. They run north to south across the core,
1.6 um wide at a pitch of 10.8 um, and the parent's grid connects to them.
The 21 M8 straps run east to west under them and appear in the abstract as
obstructions, as in the strip. The following table gives the supply pins
from the abstract.

.. include:: pins_900_2to1.rst
   :start-after: .. supply pins

12.5 Scan chains
----------------

Full scan uses eight chains, each from ``scan_in[i]`` to ``scan_out[i]``,
with the flip-flops, the inversion at every stage and the shift protocol of
section 8. The following table gives the chains of the final netlist,
counted in that netlist and confirmed by the scan shift check, which shifts
random bits through every chain in a simulation of it.

=======================  =================================  ==========  ========================
Chains                   Ports                              Flip-flops  ``scan_out`` polarity
=======================  =================================  ==========  ========================
0, 1, 2, 4, 5 and 6      ``scan_in[i]`` to ``scan_out[i]``  1,835 each  inverted
3 and 7                  ``scan_in[i]`` to ``scan_out[i]``  1,836 each  true
all                                                         14,682
=======================  =================================  ==========  ========================

Eight of the flip-flops are spare flops. The chains differ by one flop at
most, and 1,836 rising edges load or unload every chain.

12.6 Views
----------

The derivative has views of its own, written and read back as section 9
gives, with the limits of section 9.2. The following table lists them.

============================  ================================================
View                          2:1 derivative
============================  ================================================
Abstract                      ``views/fetch_predictor_900_2to1.lef``
Timing, SS 0.63 V 100 C       ``views/fetch_predictor_900_2to1_SS.lib``
Timing, TT                    ``views/fetch_predictor_900_2to1_TT.lib``
Timing, FF                    ``views/fetch_predictor_900_2to1_FF.lib``
Constraints                   ``constraints/func_900.sdc`` and
                              ``constraints/shift.sdc``
Netlist, GDS, SPEF            ``make views GRADE=900 OUTLINE=2to1`` into
                              ``build/900_2to1/flow/views/``
============================  ================================================

``make views-update GRADE=900 OUTLINE=2to1`` copies the built abstract and
Liberty views into ``views/`` under the derivative's names, and ``make
pin-table`` then writes the tables of sections 12.2 and 12.4 again. The
macro in the abstract and the cell and library names inside the Liberty
views are those of the strip, so a parent reads the views of one layout
only.

12.7 Figures
------------

The following table gives the derivative's main figures on the layout of
run 28. Port slacks are setup slacks at SS against the budget in brackets,
and power is that of the workload run.

==============================================  ====================================
Figure                                          Value
==============================================  ====================================
Setup at SS (sign-off command)                  +28.6 ps
Setup at TT (sign-off command)                  +174.6 ps
Setup at FF (sign-off command)                  +254.1 ps
Setup at SS, mode ``shift`` (sign-off command)  +6.39 ns
Hold at FF, both modes (sign-off command)       +14.4 ps
Worst setup at SS (path report)                 +25.6 ps
Worst hold at FF (path report)                  +15.8 ps
Redirect inputs (590 ps)                        +28.6 ps
Reset (590 ps)                                  +32.7 ps
Resolved-record inputs (530 ps)                 +30.8 ps
``resolve_ready`` output (530 ps)               +69.8 ps
Credit inputs (470 ps)                          +28.9 ps
Prediction outputs (470 ps)                     +283.0 ps
Loop from copy A to copy B at SS                +31.6 ps
Loop from copy B to copy A at SS                +47.8 ps
Macro clock spread at SS                        13.9 ps
Macro clock latency at SS, latest pin           398.1 ps
Standard-cell power, workload at SS             6.513 mW, 6.499 mW without the 892
                                                spare cells
Power of the spare cells, workload at SS        0.014 mW
Standard-cell leakage at SS                     0.150 mW
SLVT share of the standard cells                0.88%
Power of the block, workload at SS              56.90 mW by the sign-off command,
                                                50.49 mW of it in the macros
Static drop, worst rail                         1.17% (7.37 mV)
Throughput, both threads, training              1.863 blocks per cycle
Cells after synthesis                           29,510
Standard cells placed                           38,437, the spare cells included
Cell area (sign-off command)                    8,081.9 um2
==============================================  ====================================

13. Release 1.5: the 256x32 derivative
======================================

Release 1.5 adds a derivative of the 850 MHz strip for a product whose
memory set has a 256x32 single-port table macro and no 256x64 one
(Specification, section 16). It is a drop-in for the strip's slot: the same
outline of 328.320 x 82.080 um, the same 433 pins at the same places as
release 1.0's abstract (section 2; ``make pins-check MEMORY=256x32``
compares them), the same supply pins, the clock ``clk`` at 1176 ps with the
uncertainties of section 3, the modes ``func`` and ``shift``, the port
budgets of section 4, the reset of section 5 and the scan protocol of
section 8.2. Its RTL is that of release 1.3 with the thread-enable change
applied, so operation 3 (section 11.1) and the rule of section 11.2 are in
its base layers, and it has no metal-only change step. It differs in its
macros, its timing views, its clock insertion delay, its power and supply
current, and in the figures of its own layout. The figures below are those
of the layout of run 31 (commit 9a83a53), from the sign-off command and
from ``make path-report``, ``make macro-skew`` and ``make power-report``
with ``MEMORY=256x32``. The strips are unchanged.

13.1 Macros
-----------

The derivative holds 22 macros in one row along the north edge of the
core: 16 ``fakeram7_256x32`` (8.36 x 42.0 um), two for each table wrapper,
and the six ``fakeregfile_64x64`` counter banks, in 11 pin channels. The
row spans x 39.360 to 288.920 um against the strip's 43.776 to 284.512 um.
The abstract, as the strip's, blocks M1 to M7 over the whole die and M8
only under its straps, so the parent sees no difference in the macro row.
No macro of the withdrawn 256x128 shape and none of 256x64 is in the
layout (``make macro-set-final MEMORY=256x32``).

13.2 Clock
----------

One tree serves the registers and the 28 macro clock pins, and the macro
clock pins have a branch of their own that ends in one leaf buffer for each
pin channel (Specification, section 16.5). The following table gives the
register insertion delay, taken as in section 3.1, beside the strip's.

====================================  ==========  ==========  ==========
Figure (ps)                           SS          FF          Strip, SS
====================================  ==========  ==========  ==========
Register insertion delay, minimum     359.8       195.2       376.6
Register insertion delay, mean        387.6       211.4       403.0
Register insertion delay, maximum     424.1       225.0       424.9
Register skew (maximum less minimum)  64.3        29.8        48.3
====================================  ==========  ==========  ==========

The mean insertion delay at SS is 15.4 ps below the strip's (section 3.1,
on the layout of run 14), so a parent that balances its tree to the block
takes the derivative's own figure. The 28 macro clock pins spread over 18.1 ps at SS, and the latest
of them sees the clock 403.7 ps after ``clk``.

13.3 Power and supply current
-----------------------------

Every 256x32 view draws its clock energy in every cycle, so the 16 table
macros draw about twice the strip's eight, through the same supply pins.
The following table gives the power on the bench's workload at SS (0.63 V,
100 C) and the mean supply current that it draws at 0.63 V, beside the
850 MHz strip base of release 1.3 (run 26). The parent's grid and its share
of the drop were sized for the strip, and the drops of the levels add, so
the parent checks its grid against the derivative's current.

=============================================  ===================  ===================
Figure                                         256x32 derivative    850 MHz strip base
=============================================  ===================  ===================
Power of the block (sign-off command)          73.47 mW             53.95 mW
of it in the macros                            67.21 mW             47.81 mW
Mean supply current at 0.63 V                  116.6 mA             85.6 mA
Standard-cell power (``make power-report``)    6.376 mW             6.241 mW
Standard-cell leakage at SS                    0.160 mW             0.165 mW
Static drop, worst rail (sign-off command)     0.77% (4.86 mV),     0.77% (4.86 mV)
                                               VDD; VSS 0.66%
=============================================  ===================  ===================

The derivative draws 36% more current than the strip. The block's own worst
static drop is that of the strip, at counter bank1 of copy B, since the
drop that the sign-off command computes does not grow with the table
macros' power (its limits file counts the macros at the drop limit's own
assumption).

13.4 Views
----------

The derivative has views of its own, written and read back as section 9
gives, with the limits of section 9.2.

============================  ================================================
View                          256x32 derivative
============================  ================================================
Abstract                      ``views/fetch_predictor_256x32.lef``
Timing, SS 0.63 V 100 C       ``views/fetch_predictor_256x32_SS.lib``
Timing, TT                    ``views/fetch_predictor_256x32_TT.lib``
Timing, FF                    ``views/fetch_predictor_256x32_FF.lib``
Constraints                   ``constraints/func_256x32.sdc`` and
                              ``constraints/shift_256x32.sdc``
Netlist, GDS, SPEF            ``make views MEMORY=256x32`` into
                              ``build/850_256x32/flow/views/``
============================  ================================================

The abstract's die and pins equal release 1.0's. The cell and library names
inside the Liberty views are those of the strip, so a parent reads the
views of one layout only.

13.5 Scan chains
----------------

Eight chains as in section 8, from ``scan_in[i]`` to ``scan_out[i]``:
chains 0, 1, 2, 4, 5 and 6 of 1,835 flip-flops each with ``scan_out``
inverted, chains 3 and 7 of 1,836 each with ``scan_out`` true, 14,682 in
all, eight of them spare flops. 1,836 rising edges load or unload every
chain.

13.6 Figures
------------

The following table gives the derivative's main figures on the layout of
run 31. Port slacks are setup slacks at SS against the budget in brackets.

==============================================  ====================================
Figure                                          Value
==============================================  ====================================
Setup at SS (sign-off command)                  +27.9 ps
Setup at TT (sign-off command)                  +197.9 ps
Setup at FF (sign-off command)                  +291.1 ps
Setup at SS, mode ``shift`` (sign-off command)  +6.32 ns
Hold at FF, both modes (sign-off command)       +14.8 ps
Worst setup at SS (path report)                 +24.5 ps
Worst hold at FF (path report)                  +16.3 ps
Redirect inputs (590 ps)                        +24.5 ps
Reset (590 ps)                                  +28.5 ps
Resolved-record inputs (530 ps)                 +117.1 ps
``resolve_ready`` output (530 ps)               +76.3 ps
Credit inputs (470 ps)                          +25.2 ps
Prediction outputs (470 ps)                     +380.1 ps
Loop from copy A to copy B at SS                +110.5 ps
Loop from copy B to copy A at SS                +108.9 ps
Macro clock spread at SS                        18.1 ps
Standard-cell power, workload at SS             6.376 mW, 6.363 mW without the 820
                                                spare cells
Power of the spare cells, workload at SS        0.013 mW
SLVT share of the standard cells                1.09%
Throughput, both threads, training              1.863 blocks per cycle
Cells after synthesis                           29,468
Standard cells placed                           38,636, the spare cells included
Cell area (sign-off command)                    8,122.9 um2
==============================================  ====================================

14. Release 1.6: redirect selection
===================================

Release 1.6 changes one rule at the ports: of two threads that wait with a
redirect, the predictor serves the one whose latest redirect was taken
first (Fetch-Block Predictor Interface Definition, section 6.2, rule 1). A
redirect's first two blocks are on the port in cycle r+4, and by cycle r+6
whenever the thread has two credits by cycle r+2 (section 7), so a core
that holds back credits of a thread delays that thread's redirected pass
by as many cycles as the credits come late, and no more. Ports, pins,
outlines, supply pins, clock, modes, port budgets, reset and the scan
protocol are unchanged in every configuration.

Every configuration has a new layout, and its views in ``views/`` are
renewed under the same names: the strips' abstract equals release 1.0's
and the 2:1 derivative's equals its release 1.4 abstract, while the
timing views change by the figures below. The figures in sections 3 to 13
are those of the layouts that they name; the following table gives the
main figures of the layouts of release 1.6 (runs 33 and 34), port slacks
being setup slacks at SS against the budgets of section 4.

.. list-table::
   :header-rows: 1

   * - Figure (ps unless given)
     - 850 MHz base
     - 850 MHz change
     - 900 MHz base
     - 900 MHz change
     - 2:1 derivative
     - 256x32 derivative
   * - Setup at SS, command (path report)
     - +32.6 (+26.0)
     - +32.4 (+23.1)
     - +21.8 (+25.0)
     - +21.8 (+21.7)
     - +30.9 (+25.7)
     - +28.5 (+22.1)
   * - Hold at FF, both modes
     - +15.8
     - +15.8
     - +14.8
     - +14.8
     - +15.0
     - +13.1
   * - Loop A to B, B to A at SS
     - +116.2, +106.3
     - +114.6, +106.2
     - +41.8, +33.9
     - +38.8, +33.8
     - +43.5, +27.1
     - +113.2, +111.0
   * - Redirect inputs (590 ps)
     - +44.7
     - +43.2
     - +30.8
     - +30.8
     - +28.1
     - +31.2
   * - Reset (590 ps)
     - +28.7
     - +27.2
     - +33.8
     - +33.4
     - +29.9
     - +30.4
   * - Resolved-record inputs (530 ps)
     - +216.8
     - +210.2
     - +40.0
     - +40.0
     - +117.8
     - +96.0
   * - resolve_ready output (530 ps)
     - +71.1
     - +70.4
     - +86.5
     - +77.7
     - +83.9
     - +80.8
   * - Credit inputs (470 ps)
     - +30.2
     - +29.9
     - +26.8
     - +26.8
     - +37.2
     - +26.3
   * - Prediction outputs (470 ps)
     - +373.7
     - +374.8
     - +335.0
     - +334.9
     - +283.0
     - +343.8
   * - Macro clock spread at SS
     - 22.7
     - 22.7
     - 16.2
     - 16.2
     - 25.4
     - 19.2
   * - Standard-cell power, workload at SS
     - 6.207 mW
     - 6.226 mW
     - 6.651 mW
     - 6.665 mW
     - 6.409 mW
     - 6.293 mW
   * - Power with macros (command)
     - 53.91 mW
     - 53.93 mW
     - 56.99 mW
     - 57.01 mW
     - 56.79 mW
     - 73.40 mW
