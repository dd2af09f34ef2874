.. ---------------------------------------------------------------------------
.. design_review.rst  -  faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

====================================
Fetch-Block Predictor: Design Review
====================================

1. Review of the plan
=====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each looking for one kind of fault: ordinary
operation, limits and mode changes, and budgets. Each finding below was shown
with a failing case. Eleven were fixed in the plan. One (DR-03) is kept as a
known limit, because the redirect interface that the requirements give
carries no exit type. No requirement was eased.

The following table gives the findings, their fixes and the test or run that
covers each. Bench runs are named by their plusargs (see the testbench
README).

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Block 0x4000 predicted under history H is trained under a different
       history, because neither descriptor nor record carried H, so three
       unrelated counters move.
     - high
     - The record carries the checkpoint tag, and training reads the history
       before the block from the checkpoint store.
     - bench run ``test=training`` (one conditional block trained under two
       histories)
   * - DR-02
     - A pass of thread T reads copy A in r-1 and copy B in r and leaves in
       r+1 after the FTQ flushed in r; a credit reset plus a return gives 10
       credits for 8 entries.
     - high
     - The FTQ returns every freed entry within one cycle of the redirect;
       the block never resets a count, drops the thread's passes from r+1 and
       refunds their credits.
     - bench run ``test=redirects``; FTQ overflow assertion in every run
   * - DR-03
     - Block 0x1000 misses but holds a call; the redirect to its target
       restores the stack without the push, so the later returns are one
       entry off.
     - high
     - None: the redirect interface carries no exit type. Every misprediction
       of a known block is repaired, and the specification lists the case as
       a known limit.
     - bench run ``test=redirects`` (call in an unknown block against the
       documented behavior)
   * - DR-04
     - With 32 checkpoints, checkpoint 0 is rewritten in cycle 32 and a
       redirect for its block in cycle 40 restores the wrong state.
     - high
     - 64 checkpoints per thread; the integration notes require at most 64
       unresolved blocks per thread.
     - bench run ``test=redirects`` (redirect to the oldest of 64 blocks)
   * - DR-05
     - With records for 60% of blocks, back-pressure caps prediction near
       1.67 blocks per cycle.
     - medium
     - Counter updates go straight to the write ports; ``resolve_ready``
       drops only in reset or when the four-entry write queue could overflow.
     - bench run ``test=workload`` (FIGURE blocks_per_cycle)
   * - DR-06
     - With an asynchronous reset and a synchronizer, a redirect in the first
       cycle after reset was dropped and the thread never started.
     - high
     - Synchronous reset; the port-facing registers use ``rst_n`` directly,
       and a captured redirect waits for the rest of the block.
     - bench run ``test=reset`` (a redirect in cycle z, resets of 2 to 40
       cycles in mid-traffic) and ``test=forbidden_inputs`` (credits and
       records in each of the first four cycles after reset)
   * - DR-07
     - Gated output-valid, queue and checkpoint registers kept power-up values
       during reset, giving X at ``predict_valid``.
     - high
     - Every clock gate's enable includes the reset.
     - four-state simulation after reset; sign-off gate simulations from
       random starts
   * - DR-08
     - A queued write landed in the middle of the reset sweep, so one set
       kept power-up data in one copy.
     - high
     - A sweep owns every table and counter write port; records during a
       sweep are discarded and the queue is emptied when a sweep starts.
     - bench run ``test=sweep`` (records and packets during both sweeps,
       then lookups of many sets)
   * - DR-09
     - The west end could not hold both threads' state (3,690 um2 free
       against about 3,400 um2 of cells plus scan).
     - high
     - Thread 0's state goes west, thread 1's east, and the outline estimate
       was redone.
     - density by region at the first placement (run record)
   * - DR-10
     - The macro views draw 47.5 mW for all 14 macros against the 22 mW
       assumed.
     - high
     - The grid is sized for the views' power, which already exceeds the
       requirement's figures; no extra macro power is added.
     - sign-off power and drop checks at SS (run record)
   * - DR-11
     - The loop budget missed the 5% derate, a 200 um wire, 20 macro clock
       pins and hold buffers after the address mux.
     - medium
     - Budget redone; hold fixed ahead of the address mux; the macro clock
       pins get a balanced branch.
     - placed timing of both loops at SS (run record); sign-off scripts
       ``macro-skew`` and ``macro-pin-hold`` (run 08)
   * - DR-12
     - Only depth 32 comes near 50,000 cells, and the count had no
       definition.
     - medium
     - The count is the synthesized cell count; the depth is set from the
       first synthesis at depths 16 and 32.
     - run record of the first synthesis

2. Review of the interface definition
=====================================

The interface definition adds cycle rules that the plan left open (one-credit
passes, the selection order, the record format, the register timing of
``resolve_ready``). It was reviewed in the same way, by a reviewer who had
only the requirements, the specification and the interface definition. The
following table gives the findings and their fixes. Ambiguities that the
review found were settled in the text (when a write leaves the queue, the
record's target of a conditional, the cycle in which a redirect reads its
checkpoint, and a redirect that replaces another).

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - IR-01
     - Two redirects of one thread in cycles r and r+1: the pass dropped by
       the first is counted again by the second, so 18 entries can reach a
       16-entry FTQ.
     - high
     - A pass is dropped at most once and refunded once.
     - bench run ``test=redirects``; FTQ overflow assertion
   * - IR-02
     - Dropped blocks use up checkpoint tags, so an unresolved block's
       checkpoint is overwritten while the core meets its 64-block rule.
     - medium
     - A redirect sets the tag counter one past its checkpoint, and the
       core's rule counts the blocks that its credits allow.
     - bench run ``test=redirects`` (redirect to the oldest of 64 blocks)
   * - IR-03
     - A table write selected in an invalidate packet's training cycle meets
       the sweep on copy B's port in the next cycle.
     - medium
     - No table write is selected in the training cycle of an invalidate or
       seed packet.
     - bench run ``test=sweep``
   * - IR-04
     - The 1.8 blocks per cycle hold only while at most one record in 10
       writes the table.
     - medium
     - None in the design: the condition is stated in the specification,
       section 6, and the workload uses the plan's one in 16.
     - bench run ``test=workload``
   * - IR-05
     - A pass on the port in the first cycle of a reset, or credits for
       entries from before the reset, overfill the FTQ.
     - medium
     - The FTQ ignores the link while ``rst_n`` is low and returns credits
       only for entries received after the reset.
     - bench run ``test=reset``
   * - IR-06
     - The reset value of the checkpoint tag counter was not given.
     - low
     - It is 0 after reset.
     - bench run ``test=reset``
   * - IR-07
     - ``resolve_ready`` can be high in the first cycle of a reset, so the
       sender counts a transfer that is discarded.
     - low
     - None in the design: a gate on ``rst_n`` would need a path of 56 ps
       from input to output. The sender treats the link as idle while
       ``rst_n`` is low.
     - bench run ``test=reset``
   * - IR-08
     - An FTQ that keeps older entries after a redirect can hold the
       redirected pass back without bound.
     - low
     - A redirect flushes every entry of its thread, with credits returned
       by the next cycle.
     - bench run ``test=redirects`` (latency assertion)

3. Second reading of the plan
=============================

A second reading of the plan against the requirements, with nothing run,
gave five cases in which the plan's wording allows a faulty design. Each
held for the plan as written. The interface definition had already settled
each one, so the design and the reference model needed no change; the
wording was made explicit where it was short (sections 5, 5.1, 5.2, 8.4, 9
and 11 of the interface definition). Each case is now a directed part of
bench run ``test=hazards``, whose checks read the design's own ports. Each
of those checks was also run with the comparison against the model turned
off, on the fault that the plan's wording allows (``tests/cases`` and
``tb/selftest.sh``), and stopped the run.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PR-01
     - The plan lets an indirect call take the stack top and pop it, then
       push its own return address. Every indirect call then loses the
       caller's return address, and the caller's return mispredicts.
     - high
     - Already in the interface (section 3.2): an indirect call takes the
       stored target and only pushes. Section 5.1 now says that only a
       return reads and pops.
     - ``test=hazards``: call, indirect call, two returns, and a redirect to
       another callee naming the indirect call's checkpoint, on each thread;
       fault ``indirect_call_pops``
   * - PR-02
     - The plan does not say that a reset of the predictor empties the FTQ.
       Ten entries kept through the reset plus 16 fresh credits overfill
       the 16-entry FTQ, and their later return leaves a lasting surplus.
     - high
     - Already in the interface (sections 9 and 11): the same reset empties
       the FTQ, which returns no credit for entries from before it. The
       text now names the same reset.
     - ``test=hazards``: reset with ten or more entries in a stalled FTQ,
       exactly 16 blocks after it; bench knob ``+ftq=kept`` overfills the
       FTQ and fails
   * - PR-03
     - The plan leaves the next checkpoint tag after a redirect open. If
       allocation goes on past the dropped blocks' tags, an unresolved
       block's checkpoint is overwritten within the 64-block limit.
     - high
     - Already in the interface (sections 5.2 and 7, IR-02): a redirect
       sets the tag counter one past its checkpoint, and dropped blocks
       looked up after the redirect write nothing.
     - ``test=hazards``: 50 to 64 blocks outstanding, redirect naming tag
       10, then a redirect naming tag 0 finds its stack; fault
       ``tag_counter_kept_on_redirect``
   * - PR-04
     - The plan discards only records taken during a sweep, so writes
       queued before an invalidate or seed packet land after the sweep,
       with stale hashes, and a full queue holds ``resolve_ready`` low
       through the sweep.
     - high
     - Already in the interface (section 8.4, DR-08): the sweep empties the
       queue at the end of the packet's training cycle.
     - ``test=hazards``: a queue of three or more writes ahead of an
       invalidate and of a seed packet, ``resolve_ready`` high through the
       sweep, the blocks miss after it; fault ``queue_kept_on_sweep``
   * - PR-05
     - Two misses of one block before its first record name different
       victim ways, so both ways can hold it, with different indirect
       targets. An AND-OR way select would return neither target.
     - medium
     - Already in the interface (section 5): way 0 wins. The text now says
       that this holds for the reported way too, and how the case arises.
     - ``test=hazards``: the sequence above, then way 0's slot, target and
       way; fault ``both_ways_or``

4. Changes after the RTL freeze
===============================

One change was made to the RTL after the freeze. Its reason is the power
report of the release 1.0 layout (run 12), which found 1,085 registers
behind no clock gate. Those that load in few cycles and had an enable in the
RTL now sit behind clock gates of their own. The function is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 7 30 32 31

   * - Id
     - Registers
     - Change
     - Judged by
   * - CG-01
     - Redirect capture of each thread (target, tag and one-hot select,
       116 bits), loaded only on a redirect to that thread
     - A clock gate enabled by the redirect, in place of the load enable
     - Bench (14 runs), coverage and mutants of the sign-off command on
       the changed RTL; the eleven bench runs four-state in the simulator;
       equivalence of the routed netlist with the changed RTL
   * - CG-02
     - Checkpoint valid bits (64 a thread), each loaded on the write of its
       entry or on reset
     - One clock gate for eight entries, enabled by reset or a write to one
       of them
     - As CG-01
   * - CG-03
     - Sweep counter and its active bit (9 bits), loaded only through a
       sweep or on reset
     - A clock gate enabled by reset, the start of a sweep or a sweep in
       progress
     - As CG-01

5. Review of the 900 MHz grade's plan
=====================================

A reading of the plan for the 900 MHz grade against the requirements, with
nothing run, gave five cases in which the plan's wording allows a faulty
grade. Each is settled in the grade's files and covered by a run or a check.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-01
     - Port budgets scaled with the period: at 1111 ps a budget kept as a
       share of the cycle would give the block 35 ps more at the redirect
       inputs than the neighbours allow, since their launch and the wire
       between the blocks do not shrink.
     - high
     - The budgets stay 590, 530 and 470 ps in absolute time. The grade's
       constraints are made from the 850 MHz ones with the period alone
       changed (``scripts/grade_files.py``), and ``make
       grade-files-check``, part of ``make ci``, fails on any other
       difference.
     - The sign-off command's constraint checks and ``make path-report``
       (port groups against their budgets) in the 900 MHz release run;
       ``grade-files-check`` on a changed copy fails
   * - SG-02
     - The loop margin of the 850 MHz grade (+100 ps) carried over to 900
       MHz, or the loops left unjudged: the first leaves no room to close,
       the second hides how much of the macros' slow-corner timing the
       loops can absorb.
     - medium
     - The 900 MHz grade holds the loops to the setup margin of +20 ps
       (``LOOP_MARGIN_PS``, the power recovery's loop margin follows the
       grade), and ``make path-report`` judges each loop against it and
       gives the slack above it.
     - ``make path-report`` in both release runs; ``make
       path-report-selftest`` (margins of 2000 ps fail)
   * - SG-03
     - The power budget taken as release 1.1's 6.5 mW, or the 850 MHz
       figure scaled without its leakage: the first cannot be met at 900
       MHz by the same design, the second leaves no bar on leakage.
     - medium
     - 6.90 mW: release 1.1's switching power (6.23 mW) scaled to 900 MHz
       (6.60 mW) plus the 0.30 mW leakage bar; leakage at most 0.30 mW and
       SLVT at most 35% beside it (``scripts/power_report.py``, by grade).
     - ``make power-report GRADE=900`` in the 900 MHz release run; ``make
       power-report-selftest``
   * - SG-04
     - Power of the 900 MHz layout measured at 850 MHz: the workload run,
       the power session or the sign-off command's power left at 1176 ps
       would read about 6% low.
     - high
     - The grade's workload run takes ``+period_ns=1.111``, the power
       session reads the grade's constraints (``func_900.sdc``), and the
       grade's design description gives the sign-off command 1.111 ns;
       the report names the grade it judges.
     - The 900 MHz release run: the power report's header, and the sign-off
       command's ``period/clk`` item, which found the workload run at
       1.112 ns (the bench's 1 ps time unit rounds the half period up)
       against the mode's 1.111 ns
   * - SG-05
     - The two grades' builds or views mixed: one grade's clean build
       emptying the other's folder, ``make views-update`` overwriting the
       other grade's views, or one grade's record replacing the other's rows.
     - high
     - Each grade builds in ``build/GRADE``, writes only
       ``views/NAME.lef`` and ``views/NAME_CORNER.lib`` of its own
       configuration, and compares those as ``[[rebuilt]]``;
       ``runs/signoff.csv`` keys its rows by configuration name.
     - The release runs of both grades from one checkout, one after the
       other; the 900 MHz record run, after which the 850 MHz rows were
       unchanged

6. Review of the plan of release 1.3
====================================

Two readings of the plan for spare cells and the per-thread prediction
enable, side by side, each looking for faults in ordinary operation, at
limits and mode changes, and against the budgets, gave six faults, four of
them found by both. The plan was fixed for each before any script was
written.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ECO-01
     - The thread enables folded into new registers in front of the thread
       selector make the read condition one cycle late: a pass in the cycle
       after an invalidate's training cycle takes the table port for a
       read, the sweep never clears row 0, and an enable packet's edge
       moves by a cycle.
     - high
     - The enable acts only on the registered read flags ``a_read`` and
       ``b_read``. The macro requests, the address and enable muxes and the
       sweep's hold on the write ports keep the release 1.2 condition, so
       no spare gate joins the loops between the copies.
     - Bench run ``test=thread_enable`` (an operation-3 packet in each
       cycle from t-1 to t+2 around a lookup of each thread), the release
       1.2 sweep and enable cases on the change's netlist (gate-level runs
       of the change's sign-off), and ``make bench-selftest`` with a
       one-cycle-late enable and a sweep that skips row 0
   * - ECO-02
     - A metal-only change has no timing reserve and no check of what its
       routing moves: the 900 MHz base ended at +10.5 ps of hold at FF,
       and an incremental route of the changed nets moves neighbouring
       wires and clock trunks, which no buffer or resize can then mend.
     - high
     - Each base keeps hold at FF of at least +13 ps in both modes. The
       change routes only its own nets, with every other net held as
       special wiring (``flow/enable_eco_route.tcl``), on M2 to M5 in the
       900 MHz grade and on M2 to M7 in the 850 MHz grade, where the read
       flags' enable net, which is routed again in full, has wire up to M7.
       The change's ``[frozen]`` table names the layers that must stay,
       and a goal holds ``nets_rerouted`` to the script's list. A trial of
       the change ran on the 900 MHz base before it was frozen.
     - The bases' release runs (hold at FF), the trial (run 24) and the
       change's ``frozen`` check and goals (runs 25 and 26)
   * - ECO-03
     - A disabled thread still trains the tables at both edges of the
       enable: up to four queued writes land after the disable, and after
       a re-enable up to 64 unresolved no-read blocks train as misses to
       way 0 with counters 0, evicting the other thread's descriptors.
     - medium
     - Both edges are stated in the Interface Definition (section 8.4 and
       the hazard table), and the integration notes tell the core to
       send no record of a block predicted while its thread was disabled.
       A metal-only change cannot mark those records.
     - Bench cases for a disable with writes queued and a re-enable with
       no-read blocks unresolved (``test=thread_enable``)
   * - ECO-04
     - Free-running spare flops use the 850 MHz grade's power headroom: 80
       flops on the ungated tree draw 115 to 170 uW against 123 uW left
       under the 6.5 mW bar, and a metal-only change cannot recover it.
     - medium
     - Eight free spare flops beside the configuration registers and the
       thread selector; the spare cells together are held to 50 uW of
       standard-cell power in either grade, and ``make power-report``
       fails above it.
     - ``make power-report`` of each base, with and without the spare
       cells (run 22); ``make power-report-selftest``
   * - ECO-05
     - The sign-off command draws 30 and 20 mutants over the whole RTL, so
       a run is expected to draw less than one of the few new expressions,
       and the new logic would go untested by mutants.
     - medium
     - The change is held to the command's usual mutant bars on the
       patched RTL, and the new logic is covered by directed cases, by
       coverage with no new line or branch uncovered, and by the bench's
       self-test against wrong versions of it.
     - ``make bench-selftest`` (an enable one cycle late, a sweep that
       skips row 0, a discard on the wrong thread) and the change's
       coverage and mutants checks
   * - ECO-06
     - The released bench sends code 3 as a reserved no-op with a random
       payload in three cases; after the change such a packet disables
       thread 1 for the rest of a phase, so the runs behind the mutant and
       coverage figures stop training both threads while still passing.
     - medium
     - The patched bench sends operation 3 with both enable bits set where
       the released bench meant a no-op, adds directed operation-3 cases,
       and the interface and integration notes say that code 3 is no
       longer reserved.
     - The patched bench's runs; the random runs print each thread's
       share of the trained records

7. Review of the plan of release 1.4
====================================

A reading of the plan for the derivative on a 2:1 outline, looking for
faults in ordinary operation, at limits and mode changes, and against the
budgets, gave five faults, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DV-01
     - The first outline was off the floorplan grid. Its core of 227.880 x
       111.780 um is 527.5 width steps of 0.432 um and 51.75 height steps
       of 2.16 um, and the floorplan script stops on it.
     - high
     - A die of 231.984 x 116.640 um (27,058.6 um2, 1.989:1), whose core of
       227.664 x 112.320 um is 527 by 52 steps. One more width step would
       pass the cap of 27,100 um2 (Specification, section 15.1).
     - The derivative's floorplan check on its final layout (``make
       check-floorplan GRADE=900 OUTLINE=2to1``) and the sign-off goal on
       ``die_area_um2``, in the release run (run 29)
   * - DV-02
     - An end column of about 26 x 112 um cannot hold a thread's checkpoint
       store and return stack. The column holds about 2,900 um2 and the two
       units come to about 2,800 um2 of cells, and confining the stores
       overflowed in every trial of the strip.
     - high
     - Only the return stacks stand in regions, each at its own end at a
       density of 0.6 as in the 900 MHz strip, and each checkpoint store
       spreads from its end into the band.
     - Density and global-route overflow of the placement trials on seeds
       1 to 3 (run 27)
   * - DV-03
     - The derivative's sign-off would read and overwrite the strip's files.
       It would compare the 2:1 layout with ``signoff/base_900.digest`` and
       with release 1.0's abstract of 328.32 x 82.08 um, and run the
       thread-enable change on a base whose RTL already has it. ``make
       base-digest`` would overwrite the strip's digest, and the picture and
       the spare-cell list would take the 900 MHz grade's names.
     - high
     - Every file that the derivative writes or compares carries
       ``fetch_predictor_900_2to1`` or ``900_2to1`` in its name. The
       derivative has no change step, and its pins are compared with its own
       abstract once that is frozen.
     - The release runs of both strip grades and of the derivative from one
       checkout (run 29)
   * - DV-04
     - The derivative would edit scripts that freeze the strip. The strip's
       macro script stops unless it finds seven channels in one row, its
       settings and floorplan check fix the aspect at 4:1, and its pin
       script places north pins up to x 239.888 um, beyond a 232 um die.
       These files feed the strip's build stamps, and a cell moved by one
       site fails a strip digest.
     - medium
     - The derivative's settings, macro rows, pins and routing settings are
       in files of its own, read over the strip's settings, and the strip's
       scripts and settings are left as they were.
     - The base rebuild of both strip grades and ``make base-digest-check``,
       after the build changes (run 27) and in the release run (run 29)
   * - DV-05
     - Two macro rows lengthen the input paths and the loops. The redirect
       pins over the middle of the north edge cross about 70 um of macro,
       where no repeater can stand, against 28 to 42 um in the strip, and
       the extra wire costs about 10 to 20 ps at SS against the redirect
       group's +24.5 ps in the 900 MHz strip. The counter row adds about
       29 um to each leg of a loop, so the loops gain only about 13 ps.
     - medium
     - A corridor between the copies, open to cells from the north edge to
       the band, takes repeaters on the inputs (about 10 um in the plan,
       12 um as built, since its top overflowed global routing by a track on
       one placer seed at 10 um). The placement trials judged both loops and
       the input groups against +20 ps before the floorplan was kept, with
       the counter banks at the inner ends of the table row as the
       arrangement to try next. It was not needed.
     - The port and loop lines of the placement trials (run 27) and of the
       release run's ``make path-report`` (run 29)

8. Review of the plan of release 1.5
====================================

A reading of the plan for the derivative of the 850 MHz strip on 256x32
table macros, looking for faults between the new memories and the existing
design in ordinary operation, at limits and mode changes, and against the
budgets, gave five faults, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 7 32 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - MD-01
     - The constraints' typical-only macro derates (0.90 and 1.10 on cell
       delay, 1.10 on the check) name the strip's 256x64 and 64x64 cells.
       The derivative has no 256x64 macro, so its table macros would take
       the general 1.05 on their 218 ps clock to output and nothing on
       their 50 ps setup, and each loop would read about 16 ps too well.
       Naming the new cell in the shared files would leave the strips'
       constraints naming a cell that they lack.
     - high
     - The derivative has functional and shift constraints of its own
       (``constraints/func_256x32.sdc``, ``constraints/shift_256x32.sdc``),
       made by ``scripts/grade_files.py`` from the strip's with only the
       list of macro cells changed, and compared with what the script makes
       by ``make grade-files-check``. The strip's files are unchanged.
     - The derivative's sign-off ``sdc`` check and ``make
       grade-files-check`` in ``make ci``; the release run
   * - MD-02
     - The loops grow more than the first plan counted. Each copy's eight
       table macros face in four channels about 66 um apart, its address
       and write nets drive eight macro pins instead of four, and the read
       data of the farthest channel starts 33 um from the copy's centre
       instead of 21 um. The plan put the cost at 20 to 25 ps against the
       strip's +119.7 and +126.0 ps, while the flow's repairs aim only at
       +20 ps.
     - high
     - The plan budgeted the cost and gave three floorplan trials. As
       built (run 30), the tree builder's copies of the macro clock branch
       cost loop A to B 34 ps on their own; without them the words-facing
       pairs met the loops and missed the power bar, and the ways-facing
       pairs met the power bar with loop B to A at +88.8 ps. The kept
       floorplan faces the ways and gives the flow's repairs the loop
       budget as their target (``constraints/repair_256x32.sdc``); the
       address muxes stay where the placer put them.
     - The path report's loop lines of every trial (run 30) and of the
       sign-off run (run 31)
   * - MD-03
     - The first plan gave the 5 um of a table channel to all 11 channels,
       but three face two 64x64 register files with 2 x 210 pins, as in the
       strip at 8 um. At 5 um about 180 nets would climb over the banks,
       under the 46 redirect address pins, whose group had +31.0 ps against
       +20 ps.
     - high
     - The eight table channels are 5 um and the three counter channels
       8 um. The row is 249.56 um wide and each end about 4.4 um narrower
       than the strip's; the floorplan check takes both widths and fails on
       a counter channel of 5 um (``make check-selftest MEMORY=256x32``).
     - Global-route overflow on seeds 1 to 3 and the redirect group's slack
       in every trial (run 30)
   * - MD-04
     - The shared flow scripts are keyed to the strip's 14 macros: the
       macro row (7 channels), the clock-tree script (20 macro clock pins),
       the SRAM grid (256x64 and 64x64 cells), the settings and the
       constraints. Generalising any of them in place can move a strip
       macro by a grid step, which fails a frozen digest.
     - high
     - The derivative keeps its macro row, SRAM grid, macro clock branch,
       settings and constraints in files of its own
       (``flow/config_256x32.mk`` over the unchanged ``flow/config.mk``),
       and the project's checks and reports take the macro shapes, models
       and counts from the Makefile's memory settings.
     - ``make base-digest-check`` of both strip bases and of the 2:1
       derivative after the build changes (run 30) and in the release run
   * - MD-05
     - Every 256x32 view draws its clock energy in every cycle, so the
       eight extra macros add about 19.4 mW, and the block draws about
       73 mW against 53.95 mW through release 1.0's supply pins. The
       block's own drop passes, but the parent's grid and share were sized
       for the strip, and the drops of the levels add.
     - medium
     - The integration notes give the derivative's power and supply current
       at SS beside the strip's (Integration Notes, section 13), and the
       block's own drop is held to 3%.
     - The sign-off IR and power figures of the sign-off run (run 31) and
       the integration notes' table
