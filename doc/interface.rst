.. ---------------------------------------------------------------------------
.. interface.rst  -  ports, formats and cycle rules of the predictor
.. ---------------------------------------------------------------------------

===========================================
Fetch-Block Predictor: Interface Definition
===========================================

1. Overview
===========

The fetch-block predictor (``fetch_predictor``) predicts two chained fetch
blocks per cycle for a core with two threads. It takes redirects from branch
resolution, resolved-block records and configuration packets from the same
side, and sends prediction passes of two descriptors to the fetch target
queue (FTQ) under a credit scheme. This document gives everything that can be
seen at the ports, cycle by cycle, and is complete enough to build a reference
model and a testbench from. The architecture behind it is in the
Fetch-Block Predictor Specification.

All ports are synchronous to the rising edge of ``clk``. A port value "in
cycle c" is the value that is sampled at the rising edge that ends cycle c.
An update "at the end of cycle c" is visible from cycle c+1 on. Addresses are
byte addresses of 48 bits. Instructions are four bytes, so only bits 47..2
are carried, and a 46-bit value ``a`` stands for the address ``{a, 2'b00}``.
Address arithmetic on such values wraps modulo 2^46.

The parameters are given in the following table.

=====================  =======  ==============================================
Parameter              Value    Meaning
=====================  =======  ==============================================
FTQ_ENTRIES            16       FTQ entries, and credits, per thread
CHECKPOINTS            64       checkpoints per thread
RETURN_STACK_DEPTH     D        return-stack entries per thread (12 to 32)
QUEUE_ENTRIES          4        table-write queue entries
WRITE_AGE_LIMIT        8        wait after which a table write is urgent
SWEEP_CYCLES           256      length of a table sweep
=====================  =======  ==============================================

2. Ports
========

The following table lists the ports. Directions are seen from the predictor.

==============================  ====  =====  ======================================
Port                            Dir   Bits   Function
==============================  ====  =====  ======================================
clk                             in    1      clock
rst_n                           in    1      synchronous reset, active low
redirect_valid                  in    1      a redirect is offered
redirect_thread                 in    1      its thread
redirect_address                in    46     new block start address (bits 47..2)
redirect_checkpoint             in    6      checkpoint of the mispredicted block
resolve_valid                   in    1      a record or packet is offered
resolve_data                    in    117    the record or packet (section 3.4)
resolve_ready                   out   1      the record link accepts in this cycle
predict_valid                   out   1      a prediction pass is delivered
predict_thread                  out   1      its thread
predict_block1_valid            out   1      the pass carries a second block
predict_block{0,1}_start        out   46     block start address
predict_block{0,1}_successor    out   46     predicted successor start address
predict_block{0,1}_exit_slot    out   4      slot of the exit instruction (0..15)
predict_block{0,1}_exit_type    out   3      exit type (section 3.2)
predict_block{0,1}_checkpoint   out   6      checkpoint tag of the block
predict_block{0,1}_hit          out   1      the block hit in the table
predict_block{0,1}_way          out   1      hit way, or victim way on a miss
predict_block{0,1}_counters     out   6      counters read, bank 0 in bits 5..4
predict_credit_thread0          in    5      FTQ entries of thread 0 freed
predict_credit_thread1          in    5      FTQ entries of thread 1 freed
scan_enable                     in    1      scan shift enable
scan_in                         in    8      scan chain inputs
scan_out                        out   8      scan chain outputs
==============================  ====  =====  ======================================

A redirect is taken in every cycle in which ``redirect_valid`` is high and
``rst_n`` is high. A record or packet is taken in every cycle in which
``resolve_valid``, ``resolve_ready`` and ``rst_n`` are all high. Credits are
taken in every cycle in which ``rst_n`` is high. There is no handshake on the
prediction link: a pass is delivered in every cycle with ``predict_valid``
high, and the FTQ must have room for it, which the credits guarantee. The
sender may change or withdraw a record or packet that was not taken.

While ``predict_valid`` is low, every ``predict_*`` output other than
``predict_valid`` keeps the values of the last delivered pass (all zero
after reset). In a delivered pass with
``predict_block1_valid`` low, every ``predict_block1_*`` data output is zero.
In functional mode ``scan_enable`` is low and ``scan_in`` is not used.
``scan_out`` is tied low in the RTL and shows the last flip-flop of each scan
chain in the layout, so it carries no function and is not compared in
functional mode.

3. Formats
==========

3.1 Table descriptor
--------------------

Each table row holds one 64-bit descriptor, laid out as the following table
gives.

===========  ======  =========================================================
Field        Bits    Meaning
===========  ======  =========================================================
valid        63      the entry holds a block
tag          62:47   tag of the block start address (section 4)
exit_slot    46:43   slot of the exit instruction
exit_type    42:40   exit type
target       39:2    target address bits 39..2
replacement  1:0     1 when allocated, 2 when rewritten by a later record
===========  ======  =========================================================

3.2 Exit types
--------------

The exit types are coded as the following table gives. Codes 0 and 7 are
both treated as "no exit".

=====  ===============  ======================================================
Code   Exit type        Successor and return stack
=====  ===============  ======================================================
0      none             full block; no stack operation
1      conditional      target when the vote is taken, else fall-through
2      jump             target
3      call             target; pushes the fall-through address
4      return           stack top and pop; full block when the stack is empty
5      indirect jump    target
6      indirect call    target; pushes the fall-through address
7      reserved         as code 0
=====  ===============  ======================================================

3.3 Prediction descriptor
-------------------------

Each block of a pass is sent as the ``predict_block{0,1}_*`` group of section
2, 113 bits. Within a pass, block 1 starts at block 0's successor.

3.4 Resolved-block record
-------------------------

A resolved-block record has bit 116 low and the following layout.

===========  ========  =======================================================
Field        Bits      Meaning
===========  ========  =======================================================
kind         116       0 for a record
thread       115       thread of the block
checkpoint   114:109   checkpoint tag the block was predicted with
start        108:63    block start address bits 47..2
target       62:17     target of the exit instruction, bits 47..2 (for a
                       conditional, its taken target, whatever the outcome)
exit_slot    16:13     resolved exit slot
exit_type    12:10     resolved exit type
taken        9         a conditional exit was taken
update       8         the predicted exit slot, type or target was wrong
hit          7         prediction record: the block hit
way          6         prediction record: hit or victim way
counters     5:0       prediction record: counters read, bank 0 in bits 5..4
===========  ========  =======================================================

3.5 Configuration packet
------------------------

A configuration packet has bit 116 high, and its operation in bits 115..114.
Bits 80..0 are not used by a packet.

====  ==============  ========================================================
Op    Name            Action
====  ==============  ========================================================
0     enable          prediction enable := bit 113
1     invalidate      start a sweep
2     seed            hash seed := bits 112..81, and start a sweep
3     thread enable   enable of thread 0 := bit 112, enable of thread 1 :=
                      bit 113
====  ==============  ========================================================

Operation 3 is the function of the release 1.3 change. The base layers of
release 1.3 keep the function of release 1.2, in which code 3 is reserved
and takes no action, and the change adds operation 3 on spare gates. A
thread-enable packet does not use bits 111..81.

4. Hash functions
=================

For a block start address ``a`` (bits 47..2), a path history ``h`` (16 bits)
and the hash seed ``s`` (32 bits), the set, the tag and the three counter
indices are the following XOR functions.

.. code-block:: text

   set[8:0]  = a[8:0] ^ a[17:9] ^ a[26:18] ^ s[8:0]
   tag[15:0] = a[24:9] ^ a[40:25] ^ {11'b0, a[45:41]} ^ s[31:16]
   x[10:0]   = a[10:0] ^ a[21:11] ^ s[19:9]
   index0    = x ^ h[10:0]
   index1    = x ^ {h[5:0], h[15:11]}
   index2    = {x[5:0], x[10:6]} ^ h[15:5]

Set bit 8 selects the index half and bits 7..0 the row of the two table
macros of that half. Bits 10..5 of ``index{k}`` select the row of counter
bank k, and bits 4..0 select the counter, which is held in bits
``2*i+1 .. 2*i`` of the row.

The path history after a block with start address ``a`` is

.. code-block:: text

   update(h, a) = {h[13:0], 2'b00} ^ {12'b0, a[3:0] ^ a[7:4]}

The four bits ``a[3:0] ^ a[7:4]`` are the block's history bits, which its
checkpoint keeps.

5. Lookup of one block
======================

A block with start address ``a`` is looked up with the thread's path history
``h`` before the block, the thread's return stack and the current seed. The
tables are read only when, in the cycle before the lookup, prediction was
enabled, the block's thread was enabled and no sweep was active. Otherwise
the block is a "no-read" block.
The set, tag and counter indices of a block use the seed in force in the
cycle before its lookup cycle.

For a read block, let ``d0`` and ``d1`` be the descriptors of way 0 and way 1
at the set, and ``c0``, ``c1``, ``c2`` the counters at the three indices.

- Way k hits when ``dk.valid`` is 1 and ``dk.tag`` equals the tag. When both
  hit, way 0 is used, for the successor, the exit fields and the reported
  way. Both ways can hold one block, because a table write goes to the way
  that its record names without reading the table (section 8.3): a block
  predicted twice as a miss before its first record lands can name a
  different victim way each time, when another record fills a way of the
  set in between.
- The vote is taken when at least two of the three counters are 2 or 3.
- The victim way on a miss is way 0 if ``d0`` is invalid, else way 1 if
  ``d1`` is invalid, else way 1 if ``d1.replacement < d0.replacement``, else
  way 0.
- The fall-through address is ``a + exit_slot + 1``, the full-block address
  is ``a + 16``, and the target is ``{a[45:38], d.target}`` (bits 47..40 of
  the start address with the descriptor's bits 39..2).

The descriptor sent for the block is built as follows.

=================  =====================  ====================================
Case               exit_slot, exit_type   successor
=================  =====================  ====================================
miss or no-read    15, 0                  full-block address
hit, type 0 or 7   stored                 full-block address
hit, type 1        stored                 target if the vote is taken, else
                                          fall-through
hit, type 2 or 5   stored                 target
hit, type 3 or 6   stored                 target; push fall-through
hit, type 4        stored                 stack top; pop
hit, type 4,       15, 0                  full-block address
empty stack
=================  =====================  ====================================

``hit`` is 1 only for a read block that hits. ``way`` is the hit way on a
hit (way 0 when both hit), the victim way on a read miss, and 0 for a no-read block.
``counters`` is ``{c0, c1, c2}`` for a read block, and 0 for a no-read
block.

5.1 Return stack
----------------

Only a return (type 4) reads and pops the stack. A call and an indirect call
(types 3 and 6) take the descriptor's target and push their fall-through
address above the entries already there, so the caller's return address
stays below the callee's.

Each thread has a return stack of D entries of 46 bits, a pointer ``ptr``
(0 to D-1) and a count ``count`` (0 to D). The top is ``entry[ptr]``, used
only while ``count`` is above 0.

- Push x: ``ptr := (ptr + 1) mod D``, ``entry[ptr] := x``,
  ``count := min(count + 1, D)``. A push onto a full stack overwrites the
  oldest entry.
- Pop (only with ``count`` above 0): ``ptr := (ptr - 1) mod D``,
  ``count := count - 1``.

5.2 Checkpoints
---------------

Every block that changes its thread's state (section 6.4) is given the
thread's next checkpoint tag, and the tag counter of the thread then
advances by one (modulo 64). The tag counter is 0 after reset, and a
redirect sets it to one past the checkpoint that it names (section 7), so the
tags of dropped blocks are used again. Blocks of a dropped pass that are
looked up after the redirect cycle write no checkpoint (section 6.4). A
redirect that leaves n blocks of its thread unresolved therefore leaves the
next tag n past the oldest one, and the core's limit of section 11 keeps
every unresolved block's checkpoint. The checkpoint with that tag is written
at the end of the lookup cycle with the following fields.

==========  =======================================================
Field       Value
==========  =======================================================
ptr         the stack pointer after the block's stack operation
count       the stack count after the block's stack operation
top         ``entry[ptr]`` after the block's stack operation
history     the path history before the block
bits        the block's history bits, ``a[3:0] ^ a[7:4]``
==========  =======================================================

A checkpoint that has not been written since reset reads as all fields zero.

6. Prediction passes
====================

6.1 Pass timing
---------------

A pass of thread T is selected in cycle n-1. Its block 0 is looked up on
copy A in cycle n, its block 1 on copy B in cycle n+1, and both descriptors
are on the port in cycle n+2. The following table gives one pass.

=======  =====================================================================
Cycle    Pass of thread T selected in cycle n-1
=======  =====================================================================
n-1      selected, credits reserved
n        block 0 looked up, T's state updated at the end of the cycle
n+1      block 1 looked up with the state after block 0, T's state updated
n+2      ``predict_valid`` high with both descriptors
=======  =====================================================================

Block 0 starts at T's next start address with T's path history. Block 1
starts at block 0's successor with the history after block 0. After the pass
the next start address of T is block 1's successor and its history is
``update`` applied after block 1.

A pass selected with exactly one credit of T is a one-block pass. It looks up
block 0 only, is delivered with ``predict_block1_valid`` low, and T's next
start address and history are those after block 0.

6.2 Selection
-------------

In each cycle c the selector gives copy A's slot of cycle c+1 to at most one
of: a redirected thread's pass, a table write, or a thread's pass. The
following definitions hold in cycle c.

- ``C_T`` is thread T's credit count (section 6.3).
- T is "redirect-waiting" when a redirect of T was taken in cycle c-1, or T
  was redirect-waiting in cycle c-1 and was not selected then.
- T is "ready" when T is running (it has taken a redirect since reset), is
  not redirect-waiting, was not selected in cycle c-1 and has ``C_T`` of 1 or
  more.
- The head of the table-write queue is "urgent" when its wait count is 8.
- Table writes are "held" in a cycle in which an invalidate or seed packet is
  in its training cycle, because the sweep that the packet starts needs every
  table port from the next cycle on. A held write is not selected.

The slot is given by the first rule that applies.

1. A redirect-waiting thread with ``C_T`` of 2 or more. When both threads
   qualify, the one whose latest redirect was taken first.
2. An urgent table write that is not held.
3. A ready thread. When both are ready, the one with the larger ``C_T``
   (fewer FTQ entries, passes in flight and credits not yet returned), and
   thread 0 on a tie.
4. The table write at the head of the queue, unless held.
5. Nothing.

A redirected thread's pass is an ordinary pass that starts at the redirect
address with the restored state (section 7). It reserves two credits.

6.3 Credits
-----------

Each thread has a credit count ``C_T`` of FTQ entries it may still fill. It
is 16 after reset and changes at the end of every cycle c as follows.

.. code-block:: text

   C_T(c+1) = min(16, C_T(c) + credit_T(c) - reserved_T(c) + returned_T(c))

``credit_T(c)`` is the value on ``predict_credit_thread{T}`` in cycle c (0
while ``rst_n`` is low). ``reserved_T(c)`` is 2 when a pass of T is selected
in cycle c with ``C_T`` of 2 or more, 1 when it is selected with ``C_T`` of 1,
else 0. ``returned_T(c)`` is the sum of the credits reserved by the passes of
T that a redirect taken in cycle c-1 drops (section 7). A pass is dropped at
most once, so a pass that an earlier redirect already dropped is not counted
again. The count
never goes below zero, credits returned beyond 16 are lost, and the count is
set to 16 at the end of every cycle in which ``rst_n`` is low.

6.4 State updates
-----------------

A thread's state is its next start address, path history, return stack,
checkpoint tag counter and checkpoints. A looked-up block changes its
thread's state at the end of its lookup cycle: the stack operation, the
checkpoint write, the tag counter, the history and the next start address.
A block of a dropped pass that is looked up after the cycle in which the
redirect was taken changes nothing.

7. Redirects
============

A redirect of thread T taken in cycle r (on the port in cycle r) has the
following effects.

1. Every pass of T whose descriptors would be on the port in cycle r+1 or
   later, and that is not dropped already, is dropped. These are the passes
   of T selected in cycles r-2, r-1 and r. ``predict_valid`` stays low for
   them, and their reserved credits come back at the end of cycle r+1
   (``returned_T(r+1)``).
2. Blocks of those passes looked up in cycle r or earlier have changed T's
   state as usual. Blocks looked up after cycle r change nothing.
3. At the end of cycle r+1, T's state is restored from the checkpoint named
   by ``redirect_checkpoint`` (k), as written up to the end of cycle r:
   ``ptr``, ``count`` and ``entry[ptr] := top`` from the checkpoint, the
   history ``update`` of the checkpoint's history and bits, the tag counter
   ``(k + 1) mod 64``, and the next start address ``redirect_address``. T is
   then running. This restore takes place even when a later redirect of T
   arrives in cycle r+1, whose own restore then follows at the end of cycle
   r+2.
4. T is redirect-waiting from cycle r+1 until it is selected. If it is
   selected in cycle r+1, its pass looks up block 0 in cycle r+2 with the
   restored state and is on the port in cycle r+4.

A later redirect of T replaces an earlier one that has not started, and
drops the earlier one's pass if it has. The port takes one redirect per
cycle, so two threads are redirected in different cycles, and each is
handled as above. Redirects of both threads can be waiting in the same
cycle, and rule 1 of section 6.2 then orders them.

With an FTQ that meets section 11, the first two blocks after a redirect
of T taken in cycle r are on the port in cycle r+4, and no later than cycle
r+6 when T has two credits by cycle r+2. A redirected pass reserves two
credits and waits for them. The other thread's redirect delays T's pass by
one cycle at most: a redirect of it taken after T's is served after T's
(rule 1 of section 6.2).

8. Training and configuration
=============================

8.1 Intake
----------

A record or packet taken in cycle a is processed in cycle a+1, its training
cycle. In the training cycle a packet is applied, and a record is either
discarded (a sweep is active in that cycle, or the record's thread is
disabled in it) or used as the following sections give. Its path history
is read from thread ``thread``'s checkpoint ``checkpoint``, as written up to
the end of the cycle before the training cycle. A block needs no record.

``resolve_ready`` is high in cycle c unless ``rst_n`` was low in cycle c-1
or ``Q + W`` is more than 3. It comes from registers, so it falls only in the
second cycle of a reset, and a record offered while ``rst_n`` is low is never
taken. Here ``Q`` is the number of table writes queued
in cycle c and ``W`` is 1 when the record in its training cycle in cycle c
makes a table write, else 0. A record discarded during a sweep has ``W``
at 0. A record discarded because its thread is disabled has the ``W`` that
it would have had with the thread enabled: the thread enables do not act on
``resolve_ready``.

8.2 Counter update
------------------

A record with exit type 1 updates the counters at its three indices, which
are computed from ``start``, the history read from the checkpoint and the
seed. With ``p0``, ``p1``, ``p2`` the record's counter values, the predicted
direction is taken when at least two of them are 2 or 3.

- When the predicted direction equals ``taken``, only the banks whose own
  counter agrees with ``taken`` are written.
- Otherwise all three banks are written.
- A written counter becomes ``min(p + 1, 3)`` when taken, else
  ``max(p - 1, 0)``.

The counters of both copies are written at the end of the training cycle.
Blocks looked up in later cycles see the new values, including a lookup of
the same row in the next cycle.

8.3 Table writes
----------------

A record makes a table write as the following table gives. A target is "far"
when the exit type is 1, 2, 3, 5 or 6 and ``target[47:40]`` differs from
``start[47:40]``. Exit types 0 and 7 are "no exit".

=========================================  ===================================
Record                                     Table write to way ``way``
=========================================  ===================================
far target                                 none
hit 0, an exit                             valid 1, tag, slot, type,
                                           target[39:2], replacement 1
hit 0, no exit                             none
hit 1, update 1, an exit                   valid 1, tag, slot, type,
                                           target[39:2], replacement 2
hit 1, update 1, no exit                   all-zero descriptor
hit 1, update 0                            none
=========================================  ===================================

The set and tag are computed from ``start`` and the seed in the training
cycle. The write enters the table-write queue at the end of the training
cycle. An entry's wait count is 0 in the first cycle it is in the queue,
grows by one in each later cycle and stops at 8. Only the head of the queue
can be selected (section 6.2), and a selected write leaves the queue at the
end of its selection cycle. A write selected in cycle c writes both copies: every pass selected in cycle c+1 or later reads the new descriptor
in both copies, and every pass selected in cycle c-1 or earlier reads the
old one in both copies.

8.4 Configuration and sweeps
----------------------------

A packet takes effect at the end of its training cycle t. An enable packet
sets the prediction enable, and a thread-enable packet sets the enables of
both threads. An invalidate or seed packet starts a sweep,
which is active in cycles t+1 to t+256, empties the table-write queue at the
end of cycle t, and restarts from the beginning when another invalidate or
seed packet arrives while it runs. A sweep clears every descriptor of both
copies and sets every counter to 1 (weakly not taken). Records in their
training cycle while a sweep is active are discarded. A record taken before
the packet has left its training cycle by the end of cycle t, so no write
hashed with the old seed, and no descriptor from before an invalidate,
reaches the table after the sweep, and ``resolve_ready`` is high through the
sweep (section 8.1: Q and W are 0 from cycle t+1 on). Passes go on during a
sweep, and their blocks are no-read blocks (section 5).

A disabled thread goes on running. Its passes are selected and delivered
as before, and their blocks are no-read blocks. A block looked up in cycle
t+2 or later sees the new enable, and one looked up in cycle t or t+1 the
old one. Records of the thread that are in their training cycle from t+1
on, while it stays disabled, are discarded. Table writes that its records
made before are not dropped, and those in the queue at the end of cycle t
reach both copies as usual. A record of a no-read block carries hit 0, way 0 and
counters 0, so when it trains after the thread is enabled again, it trains
as a miss to way 0 with counters 0, as does a record of a block predicted
during a sweep.

The configuration registers are given in the following table.

==================  =====  ==================================================
Register            Reset  Meaning
==================  =====  ==================================================
prediction enable   1      blocks read the tables
thread enable 0, 1  1, 1   the thread's blocks read the tables, and its
                           records train (operation 3, release 1.3 change)
hash seed           0      ``s`` of section 4
==================  =====  ==================================================

9. Reset
========

``rst_n`` must be low for at least two cycles. Let z be the first cycle with
``rst_n`` high after it was low.

- In cycle z every output is at its reset value: ``predict_valid``,
  ``resolve_ready`` and every other ``predict_*`` output are 0. Every credit
  count is 16, both threads are idle, all checkpoints are empty, the
  prediction enable and both thread enables are 1, and the seed is 0.
- A redirect or credits on the port in cycle z are taken. A redirect taken
  in cycle z is handled as in section 7 with r = z.
- ``resolve_ready`` rises in cycle z+1, so the first record can be taken in
  cycle z+1.
- A sweep is active in cycles z+1 to z+256, because the memories power up
  with random contents. Passes in that time predict full blocks.
- A reset in the middle of traffic ends every pass, drops queued writes and
  forgets every thread's state. The same reset must empty the FTQ of the
  entries it holds for the predictor, and the FTQ returns no credit for them,
  because the credit counts restart at 16 (section 11). An FTQ that kept ten
  entries through the reset would otherwise receive 16 more.

10. Requests that meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=========================================  ====================================
Case                                       Outcome
=========================================  ====================================
Counter update and lookup of the same      A block looked up in the cycle after
row                                        the training cycle, or later, sees
                                           the new value; one looked up in the
                                           training cycle sees the old one.
Two records on one counter                 The later training cycle's value
                                           stays.
Table write and passes of the same set     Section 8.3: passes selected after
                                           the write's selection cycle see it
                                           in both copies, earlier ones in
                                           neither.
Redirect and a pass of its thread          Section 7: passes that would reach
selected two cycles, one cycle or in the   the port after the redirect cycle
redirect cycle                             are dropped and refunded.
Redirect and a pass on the port in the     That pass is delivered. The FTQ
same cycle                                 flushes it with the rest. It may
                                           hold the block that the redirect
                                           names.
Redirect and a table write slot            A redirected thread is served ahead
                                           of every table write, urgent ones
                                           too.
Redirect and a credit return of its        Both count: the credit is added at
thread in the same cycle                   the end of that cycle.
Redirects of both threads                  One per cycle at the port; when both
                                           wait, rule 1 of section 6.2.
Two redirects of one thread                The later one replaces the earlier
                                           one (section 7).
Record and redirect naming the same        Both read the checkpoint as written
checkpoint                                 before their cycle.
Checkpoint write and read of the same      A read in the block's lookup cycle
tag                                        sees the old contents.
Table write and an invalidate or seed      No write is selected in the packet's
packet                                     training cycle; queued writes are
                                           dropped at its end.
Configuration packet during a sweep        Applied. Invalidate and seed restart
                                           the sweep.
Record during a sweep                      Discarded, and ``resolve_ready``
                                           stays high.
Thread-enable packet and a lookup of its   A block looked up two or more
thread                                     cycles after the training cycle
                                           sees the new enable. One looked
                                           up in the training cycle or the
                                           cycle after sees the old one.
Thread disabled with its table writes      The queued writes are not dropped
queued                                     and reach both copies (section
                                           8.4).
Record of a disabled thread                Discarded. ``resolve_ready`` is
                                           not affected and still counts
                                           the write it would have queued.
Thread enabled again with no-read blocks   Their records train as misses to
unresolved                                 way 0 with counters 0, as records
                                           of blocks predicted during a
                                           sweep do (section 8.4).
Transfers in the first cycle after reset   Redirect and credits taken;
                                           ``resolve_ready`` is low (section 9).
=========================================  ====================================

11. Requirements on the core
============================

The predictor relies on the following behavior of its neighbors.

- The FTQ is emptied by the same reset as the predictor, and returns a
  credit only for an entry that it received in cycle z or later after the
  last reset (section 9). A redirect of thread T flushes
  every entry of T, and the FTQ returns their credits no later than the
  cycle after the redirect.
- The FTQ ignores ``predict_valid`` and the record sender treats the link as
  idle in every cycle in which ``rst_n`` is low.
- For each thread, the blocks from its oldest unresolved block to its newest
  predicted one, together with the blocks that its unused credits allow,
  number at most 64. The core keeps this by holding back credits. Every
  redirect and record then names a checkpoint that has not been reused. A
  redirect of a thread that has had no block looked up since reset may
  name any checkpoint.
- ``rst_n`` is held low for at least two cycles.

12. Known limits
================

A redirect carries no exit type. A call or return in a block that the table
did not know is therefore not repaired, and the next return of that thread
can mispredict. A redirect restores only the stack's pointer, count and
top (section 7, item 3), so an entry below the top that a wrong path
overwrote (two pops, then a push) stays overwritten, and a later return of
a block that the table knew can mispredict. Blocks whose target differs
from the start address in bits 47..40 are never written into the table.
