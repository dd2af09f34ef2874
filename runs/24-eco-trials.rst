.. ---------------------------------------------------------------------------
.. 24-eco-trials.rst  -  trials of the metal-only change before the freeze
.. ---------------------------------------------------------------------------

=============================================
Run 24: Trials of the Metal-Only Change
=============================================

1. What was run
===============

``make enable-eco`` on the bases of run 22 before they were frozen, most on
the 900 MHz base as the plan asks, some on the 850 MHz base, each followed
by the flow's final report of the change's variant and, from trial 5 on,
by the sign-off command's ``frozen``, ``equiv`` and ``rtl`` checks on the
change's configuration (``signoff run signoff/fetch_predictor_900_eco.toml
--only frozen,equiv,rtl``). Slack below is the final report's worst setup
slack of the change against that of its base; it is the flow's figure at
SS, not the sign-off command's.

2. Trials
=========

The following table gives each trial, what it showed and what followed.

=====  =====  ==============  ===========================================
Trial  Grade  Slack, base     Finding and fix
              and change (ps)
=====  =====  ==============  ===========================================
1      850    +24.6, -113.0   The discard gated the record strobe in front
                              of ``resolve_ready``, whose path starts at
                              the intake register on its gated clock, and
                              took the record's thread behind two
                              inverters (slew 201 ps). Fix: the enables do
                              not act on ``resolve_ready``, which keeps its
                              release 1.2 expression (Specification,
                              section 7.1); the enable gates the counter
                              writes and the queue's table write only.
2      850    +24.6, -60.8    The b stage's thread was taken from
                              ``a_thread``'s output, which starts a path to
                              copy A's return-stack top with 44 ps of
                              slack. Fix: each signal is taken from the
                              member of its family (nets joined by buffers
                              and inverters) with the most setup slack, by
                              the base's timing loaded in the edit session.
3      900    +7.2, -42.4     The packet bits 112 and 113 were taken
                              straight from their registers, whose outputs
                              start the counter write-mask paths, and
                              their nets were routed again on M2 to M4
                              only (TNS -12.8 ns). Fix: a net with less
                              than 60 ps of slack feeds the new gates
                              through a spare buffer beside its driver.
4      900    +25.0, +3.9     The decode of operation 3 loaded the packet
                              and valid bits of the intake register, or the
                              base's packet strobe behind them, which start
                              the counter read-address paths. Fix: the RTL
                              decodes operation 3 from the link as the
                              packet is taken, into a register of its own
                              (``thread_packet``), which a spare flop holds.
5      900    +25.0, +24.2    ``equiv`` failed on 315 registers of the
                              write queue: the synthesized table-write net
                              is the inverted write, so the AND with the
                              enable forced a write. Fix: the script finds
                              the net's polarity from the cells on every
                              path from the record strobe and uses
                              ``~write | ~enable`` where it is inverted.
                              ``equiv`` and ``rtl`` then passed.
6      900    +25.0, +24.2    ``frozen`` failed on V4 and M5: three routed
                              nets lost their M5 vias. Fix: a net that only
                              gains pins keeps its wire, and the router
                              adds the branches; the router's top layer is
                              the change's top layer (M5), since it routes
                              anew every net with wire above its top layer,
                              and the script takes no signal from a net
                              with wire above M5. With the router's top at
                              M7, the new wires went to M6 and M7 (19
                              changes). ``frozen`` then passed, 13 of 13.
7      850    +23.8, -        The read flags' enable net, which loses the
                              two read-flag registers and is routed again
                              in full, has wire up to M7 in the 850 MHz
                              base. The 850 MHz change therefore leaves V7,
                              M8, V8 and M9 as they were, and M6, M7, V5
                              and V6 lose that net's upper wire; ``rtl``
                              passed.
8      850    +24.2, -16.3    On the frozen 850 MHz base the record strobe,
                              which also forms ``resolve_ready`` and had
                              its wire on M6 and M7, was routed again on M2
                              to M5 with the new AND gate of the counter
                              write on it: 8.3 fF against 4.5 fF in the
                              base. Placing that gate beside the counter
                              write made it worse (-25.1 ps); routing the
                              850 MHz change up to M7, which it changes in
                              any case, gave -10.7 ps. Fix: the enable
                              enters the counter write's AND gate on
                              another input, the one with the most slack,
                              so that the strobe keeps its pins and wire.
9      both   +24.2, +22.5    The release script: the 850 MHz change keeps
              (850);          +22.5 ps and the 900 MHz change +24.1 ps in
              +25.0, +24.1    the final report, 22 spare cells and 47 nets
              (900)           each.
=====  =====  ==============  ===========================================

The base of trial 3 is an earlier 900 MHz base of run 22 (hold repair at 14
ps before the ECO's floor), whose final report gave +7.2 ps. Trial 5's
``equiv`` and ``rtl`` and trial 6's ``frozen`` ran on the change of the same
script version that the release takes, apart from the router's layer
settings of trial 6.

3. Result on the 900 MHz base
=============================

The change takes 22 spare cells: three spare flops (the two thread enables
and the decode of operation 3) and 19 gates, among them one spare buffer in
front of the read flags' enable net (29 ps of slack). It changes 47 nets,
12 of them routed again in full because they lost a pin. The worst setup
slack of the flow's final report went from +25.0 to +24.1 ps. The base
leaves the change room, so it was frozen as built; so was the 850 MHz base
after trial 8, whose cause was in the script, not in the base.

4. Not checked
==============

The trials were judged by the flow's final report and three checks of the
sign-off command; the change's full sign-off is in runs 25 and 26.
