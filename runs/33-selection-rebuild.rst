.. ---------------------------------------------------------------------------
.. 33-selection-rebuild.rst  -  every configuration rebuilt on the selection change
.. ---------------------------------------------------------------------------

===========================================================
Run 33: Every Configuration Rebuilt on the Selection Change
===========================================================

1. What was run
===============

After the selection change (commit 6cc0937: rule 1 of the selector serves
the thread whose latest redirect came first, one register bit in
``thread_select``), every configuration was built again from synthesis with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in fresh clones under the
project's work area with an empty home folder, at most three sign-off
commands at once. The first builds showed four faults of the flow on the
new netlists, each mended in a commit of its own; the affected
configurations were built again from the changed stage. Before the layout,
the sign-off command's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` checks passed on the strip, its change and the 256x32
derivative, the four-state benches and the bench's self-test (12 of 12
faults) passed.

The following table gives the builds. Figures are those of the sign-off
command (setup at SS, hold at FF) and of ``make path-report`` (worst setup
at SS, loops).

==========================  ========  ================  ===================  ==================================
Build                       Commit    Command           Path report          Outcome
==========================  ========  ================  ===================  ==================================
850 MHz base                6cc0937   +31.4, +15.6 ps   +25.7; loops +125.4  loop B to A under +100 ps;
                                                        and +97.7            ``macro-pin-hold`` flagged 4 pins
900 MHz base                6cc0937   +27.3, +14.7 ps   +23.4; loops +44.0   passed
                                                        and +33.6
900 MHz change              6cc0937   -9.4 ps (13       -                    setup missed at SS
                                      endpoints)
900 MHz change              7d16fd0   +11.8, +14.7 ps   -                    under the +20 ps target
2:1 derivative              61c0814   passed            +25.7                ``pins-check``: 424 of 433 pins
                            (first)                                          moved (built at 6cc0937's flow)
850 MHz base                89f9245   +31.2, +15.8 ps   +25.8; loops +115.8  passed
                                                        and +112.6
850 MHz change              44b2d7d   equivalence,      -                    159 registers differ
                                      RTL, gate runs
                                      failed
850 MHz change              95fc7b8   +32.6, +15.8 ps   +17.5                under the +20 ps margin
                            (see 2)
900 MHz base                5c467de   +21.8, +14.8 ps   +25.0; loops +41.8   passed, frozen
                                                        and +33.9
900 MHz change              5c467de   +21.8, +14.8 ps   +21.7; loops +38.8   passed, frozen
                                                        and +33.8
2:1 derivative              61c0814   +30.9, +15.0 ps   +25.7; loops +43.5   passed, frozen
                                                        and +27.1
256x32 derivative           89f9245   +28.5, +13.1 ps   +22.1; loops +113.2  passed, frozen
                                                        and +111.0
==========================  ========  ================  ===================  ==================================

"Passed" means every check of the sign-off command but ``rebuilt``, which
compares the committed views and fails until they are renewed, and every
own sign-off script but ``base-digest-check``, which has no digest until
the freeze.

2. What each fault was and its mend
===================================

- The 850 MHz strip's loop from copy B to copy A ended at +97.7 ps: the
  last stage to copy A's way1_half1 ``addr_in[6]`` was an INVx1 driving
  10.8 fF at 118 ps of slew, +98.1 ps already on the routed layout, and the
  ECO, whose target covered setup margins only, left it. Mend (commit
  89f9245): the strip's ECO reads ``constraints/repair.sdc``, the loop
  budget as a maximum delay of the period less 80 ps on each loop, as the
  256x32 derivative's repairs do. Loops then +115.8 and +112.6 ps.
- ``macro-pin-hold`` counted copy A's mux inverter ``_0540_``, resized by
  the repairs from INVx4 into CKINVDCx20, as an added cell on four
  ``addr_in[2]`` pins; the placed and final connectivity were equal. Mend
  (commit 0cdff79): a synthesized mux cell resized into a family of the
  same function is found by its name and listed. New self-test fault
  ``mux_inverter_into_buffer``, which the check fails on both strips.
- The thread-enable change loaded nets with little slack through spare
  buffers: the inverted record thread (28.1 ps) on the 900 MHz base, then
  packet bit 112 (29.4 ps on the 900 MHz base, 27.3 ps on the 850 MHz base),
  whose inverse had no slack either. Mends: a polarity under
  ``ENABLE_ECO_SLACK_FLOOR`` comes from the other through a spare inverter
  (commits 7d16fd0 and 44b2d7d), and the bases' ECO keeps 40 ps more on the
  paths from packet bits 112 and 113 (``constraints/repair_900.sdc``,
  commit 5c467de; ``constraints/repair.sdc``, commit 5ff0694, after the
  850 MHz change of the table was built). On the
  rebuilt 900 MHz base bit 112's net keeps 67.7 ps.
- On the 850 MHz base synthesis fed the table-write queue from the true
  write and only its inverted copy reached ``resolve_ready``'s gate; the
  change gated the inverted copy alone, and 159 registers differed. Mend
  (commit 95fc7b8): every net of the write's buffer and
  inverter family with loads outside it takes a gated copy.
- The 2:1 derivative's pins were placed by the pin placer next to their
  logic (``flow/pins_2to1.tcl``), which moved 424 of 433 pins on the new
  netlist. Mend (commit 61c0814): every pin kept as in the release 1.4
  abstract with ``flow/pins.tcl``; ``pins_2to1.tcl`` stays in the tree and
  last ran at commit 8dcd237.

Two builds were spoiled by a second ``make`` started in a build folder that
a first one still used (the 900 MHz change and the first 2:1 build); both
were built again from empty folders, and their figures are not used.

3. Freeze
=========

The 900 MHz strip, the 2:1 and the 256x32 derivatives were frozen from the
builds marked in the table (commit ce7396c): ``make views-update`` (and
with ``CHANGE=thread_enable`` for the strip), ``make base-digest``, ``make
picture``, the spare lists and the sign-off records. The 850 MHz strip,
rebuilt with the reserve from its routed layout (only the ECO stage and
after), is frozen in the commit that follows its build (section 4).

4. The 850 MHz strip with the reserve
=====================================

See the README's release 1.6 section and run 34 for its build and release.

5. Not checked
==============

The trials of section 1 were read from the sign-off command and the path
report; no other figure of the spoiled builds is used.
