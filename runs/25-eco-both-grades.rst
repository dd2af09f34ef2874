.. ---------------------------------------------------------------------------
.. 25-eco-both-grades.rst  -  the metal-only change of both grades
.. ---------------------------------------------------------------------------

==============================================
Run 25: The Metal-Only Change of Both Grades
==============================================

1. What was run
===============

On each grade's frozen base (``make eco``, equal to its digest by ``make
base-digest-check``), at ``THREADS=8``: ``make enable-eco``, ``make patched
synth-patched``, ``make views CHANGE=thread_enable`` with ``make
views-update CHANGE=thread_enable``, the sign-off command on the change's
configuration with ``--record`` (``signoff/fetch_predictor_eco.toml`` and
``signoff/fetch_predictor_900_eco.toml``), ``make signoff-scripts
CHANGE=thread_enable`` and ``make path-report CHANGE=thread_enable``. The
first sign-off ran on the script of run 24's trial 9; the release script
(commit 0bf8582) followed from what it found. The release runs of both
grades from a fresh checkout are run 26.

2. The first sign-off and what changed
======================================

The first full sign-off of the change failed ``electrical`` in both
grades; run 24's trials had judged only ``frozen``, ``equiv`` and ``rtl``
and the flow's final report, which showed no slew miss. The slew at SS was
over the 320 ps limit on:

- 900 MHz, 32 pins, worst 674 ps: the reset's family member with the most
  slack, which the enable registers' next-state gates took, is driven in
  thread 0's return stack, 151 um from them, by a rebuffer that also drives
  ten of the stack's cells; and the thread nets of the a and b stages,
  taken from rebuffers in copies A and B (349 and 321 ps).
- 850 MHz, 23 pins, worst 392 ps: the enable flops' outputs (SDFHx1) drove
  the a and b stages' gates 37 um away and the record enable 22 um away;
  the record's thread net was taken from a rebuffer about 40 um from its
  gate.

The script took each source from the member of its family with the most
setup slack, wherever its driver stood. Two changes were tried:

=======  ==================================  ==============  ==============
Attempt  Rule                                850 MHz setup   900 MHz setup
                                             (flow, SS)      (flow, SS)
=======  ==================================  ==============  ==============
first    Most slack, anywhere (run 24)       +22.46 ps       +24.05 ps
         (slew over the limit)
1        The member driven nearest, within   -50.25 ps       -17.14 ps
         20 um, whatever its slack
2        Within 20 um with at least 60 ps    +21.92 ps       +24.30 ps
         of slack; otherwise the most slack,
         through a spare buffer beside its
         driver (release)
=======  ==================================  ==============  ==============

Attempt 1 took the b stage's thread of the 850 MHz grade from a net with
40 ps of slack on copy A's address path (``_15474_``, an INVx1): its
spare buffer's branch raised the net's slew to 194 ps and the path from
``a_thread`` to copy A's address pins lost 74 ps. Attempt 2 takes, of
the members driven within 20 um (the reach within which every logic cell
has a spare group) with at least 60 ps of slack, the one with the most
slack; where there is none, it takes run 24's choice and puts a spare
buffer beside its driver, which then carries the long branch. Each
change uses one buffer per such net. After attempt 2 an OpenSTA session
of the change's final DEF and SPEF at SS (``report_check_types -max_slew
-violators``) listed no pin over the limit in either grade; the sign-off
figures are in section 5.

3. Spare cells used
===================

The change takes 32 spare cells at 850 MHz and 31 at 900 MHz (the
results' ``eco_cells.txt``): three spare flops (the two enables and the
decode of operation 3), the gates of the next-state, read-flag and discard
logic, and 11 and 10 spare buffers. Names, masters, function and place in
um:

850 MHz:

.. code-block:: text

  spare_g19_nand2_1            NAND2x1_ASAP7_75t_L    eco_taken_packet              162.65   40.50
  spare_g07_buf_0              BUFx2_ASAP7_75t_L      eco_net10556_tap              188.19   15.39
  spare_g20_buf_0              BUFx2_ASAP7_75t_L      eco_net10400_tap              188.24   41.58
  spare_g19_nand2_0            NAND2x1_ASAP7_75t_L    eco_op3_n                     162.65   40.77
  spare_g19_nor2_0             NOR2x1_ASAP7_75t_L     eco_thread_packet_next        162.97   40.50
  spare_config_flop2           SDFHx1_ASAP7_75t_R     thread_packet                 162.54   39.42
  spare_g19_inv_1              INVx1_ASAP7_75t_L      eco_thread_packet             163.13   41.31
  spare_g37_buf_0              BUFx2_ASAP7_75t_L      eco_net5257_tap               173.93    6.21
  spare_g38_aoi22_0            AOI22x1_ASAP7_75t_L    eco_enable0_kept              161.14   38.88
  spare_g38_inv_0              INVx1_ASAP7_75t_L      eco_enable0_kept_n            160.43   38.88
  spare_g38_nand2_1            NAND2x1_ASAP7_75t_L    eco_enable0_next              159.73   38.61
  spare_config_flop0           SDFHx1_ASAP7_75t_R     thread_enable[0]              160.70   39.15
  spare_g08_buf_0              BUFx2_ASAP7_75t_L      eco_net7140_tap               212.98   15.39
  spare_g38_aoi22_1            AOI22x1_ASAP7_75t_L    eco_enable1_kept              162.38   38.34
  spare_g38_inv_1              INVx1_ASAP7_75t_L      eco_enable1_kept_n            159.46   39.15
  spare_g38_nand2_0            NAND2x1_ASAP7_75t_L    eco_enable1_next              159.68   38.07
  spare_config_flop1           SDFHx1_ASAP7_75t_R     thread_enable[1]              160.54   39.42
  spare_g06_buf_0              BUFx2_ASAP7_75t_L      eco_net8427_tap               162.16   15.39
  spare_g38_buf_0              BUFx2_ASAP7_75t_L      eco_spare_config_link1_tap    159.62   39.15
  spare_g19_buf_0              BUFx2_ASAP7_75t_L      eco_spare_config_link0_tap    162.70   41.31
  spare_g07_aoi22_0            AOI22x1_ASAP7_75t_L    eco_a_enable                  188.95   15.12
  spare_g31_buf_0              BUFx2_ASAP7_75t_L      eco__14782__tap               163.35   51.03
  spare_g07_and2_0             AND2x2_ASAP7_75t_L     eco_a_read                    188.51   14.85
  spare_g05_buf_0              BUFx2_ASAP7_75t_L      eco_net4962_tap               137.65   15.12
  spare_g07_aoi22_1            AOI22x1_ASAP7_75t_L    eco_b_enable                  190.13   15.12
  spare_g07_and2_1             AND2x2_ASAP7_75t_L     eco_b_read                    188.95   14.58
  spare_g40_buf_0              BUFx2_ASAP7_75t_L      eco__16102__tap               184.68   50.22
  spare_g32_buf_0              BUFx2_ASAP7_75t_L      eco_net5259_tap               186.73   51.30
  spare_g39_aoi22_1            AOI22x1_ASAP7_75t_L    eco_record_enable             141.05   50.49
  spare_g39_and2_1             AND2x2_ASAP7_75t_L     eco_record_input0             141.43   50.76
  spare_g39_inv_1              INVx1_ASAP7_75t_L      eco_record_disable            140.02   50.49
  spare_g39_or2_1              OR2x2_ASAP7_75t_L      eco_table_write_n             142.34   50.49

900 MHz:

.. code-block:: text

  spare_g38_nand2_0            NAND2x1_ASAP7_75t_L    eco_taken_packet              167.13   39.96
  spare_g07_buf_0              BUFx2_ASAP7_75t_L      eco_net12687_tap              187.49   15.12
  spare_g37_buf_0              BUFx2_ASAP7_75t_L      eco_net12955_tap              183.28    6.75
  spare_g38_nand2_1            NAND2x1_ASAP7_75t_L    eco_op3_n                     166.48   39.96
  spare_g38_nor2_1             NOR2x1_ASAP7_75t_L     eco_thread_packet_next        167.18   39.69
  spare_config_flop2           SDFHx1_ASAP7_75t_R     thread_packet                 168.70   39.96
  spare_g38_inv_1              INVx1_ASAP7_75t_L      eco_thread_packet             166.32   40.50
  spare_g13_buf_0              BUFx2_ASAP7_75t_L      eco_net6060_tap                15.66   41.85
  spare_g06_buf_0              BUFx2_ASAP7_75t_L      eco_net12640_tap              162.65   15.12
  spare_g38_aoi22_0            AOI22x1_ASAP7_75t_L    eco_enable0_kept              167.78   40.50
  spare_g38_inv_0              INVx1_ASAP7_75t_L      eco_enable0_kept_n            166.16   40.50
  spare_g19_nand2_1            NAND2x1_ASAP7_75t_L    eco_enable0_next              162.70   40.50
  spare_config_flop0           SDFHx1_ASAP7_75t_R     thread_enable[0]              166.64   41.04
  spare_g20_buf_0              BUFx2_ASAP7_75t_L      eco_net4815_tap               188.95   41.31
  spare_g38_aoi22_1            AOI22x1_ASAP7_75t_L    eco_enable1_kept              168.80   40.23
  spare_g19_inv_1              INVx1_ASAP7_75t_L      eco_enable1_kept_n            163.24   41.31
  spare_g19_nand2_0            NAND2x1_ASAP7_75t_L    eco_enable1_next              162.59   41.31
  spare_config_flop1           SDFHx1_ASAP7_75t_R     thread_enable[1]              168.10   40.77
  spare_g38_buf_0              BUFx2_ASAP7_75t_L      eco_spare_config_link1_tap    166.37   40.23
  spare_g19_buf_0              BUFx2_ASAP7_75t_L      eco_spare_config_link0_tap    163.57   41.31
  spare_g18_aoi22_0            AOI22x1_ASAP7_75t_L    eco_a_enable                  138.83   41.04
  spare_g40_buf_0              BUFx2_ASAP7_75t_L      eco_net1908_tap               187.81   50.76
  spare_g18_and2_0             AND2x2_ASAP7_75t_L     eco_a_read                    138.46   40.50
  spare_g08_buf_0              BUFx2_ASAP7_75t_L      eco_net12641_tap              212.65   14.85
  spare_g20_aoi22_0            AOI22x1_ASAP7_75t_L    eco_b_enable                  188.73   41.04
  spare_g20_and2_0             AND2x2_ASAP7_75t_L     eco_b_read                    188.35   40.50
  spare_g21_buf_0              BUFx2_ASAP7_75t_L      eco__15844__tap               212.38   36.45
  spare_g20_aoi22_1            AOI22x1_ASAP7_75t_L    eco_record_enable             189.27   41.04
  spare_g20_and2_1             AND2x2_ASAP7_75t_L     eco_record_input0             188.03   40.77
  spare_g20_inv_0              INVx1_ASAP7_75t_L      eco_record_disable            187.92   41.04
  spare_g20_or2_0              OR2x2_ASAP7_75t_L      eco_table_write_n             188.68   40.77

4. Nets and masks
=================

``make changed-layers CHANGE=thread_enable`` compares the signal wiring of
the base's and the change's final DEF by routing and cut layer.

==============================  ====================  ====================
Figure                          850 MHz               900 MHz
==============================  ====================  ====================
Nets in the script's list       65                    63
(``eco_nets.txt``)
Of them routed again in full    20                    19
(a pin lost)
Nets rerouted (sign-off goal)   65 of at most 65      63 of at most 63
Cells added, removed, moved,    0, 0, 0, 0            0, 0, 0, 0
resized
Layers the ``[frozen]`` table   V7, M8, V8, M9:       V5 to M9 (8):
holds                           unchanged             unchanged
Layers changed                  M1 to M7, V1 to V6    M1 to M5, V1 to V4
Masks of the change             13                    9
==============================  ====================  ====================

Every net of each list is rerouted and no other: the sign-off command's
``nets_rerouted`` equals the list's length, under a goal set to it, and
the nets whose signal wiring differs between the two DEFs, collected with
the functions of ``scripts/changed_layers.py`` in a session run here, are
exactly the list's. The ``frozen`` check found the base layers, ports,
pins, outline and clock tree unchanged. At 850 MHz M6 and M7 change on 23 and 8 nets: the read
flags' enable net, routed again in full, had wire there, and the change
routes on M2 to M7, which kept the record strobe's delay in run 24.

5. Sign-off
===========

Each configuration ended in ``SIGNOFF PASS``, with 30 checks passed for
a change and 29 for the 850 MHz base, whose ``frozen`` check has nothing
to judge, and
``--record`` wrote its row of ``runs/signoff.csv``. The 850 MHz base was
signed off again here with ``--record``; the 900 MHz base's row is that of
its sign-off run on the same base before the freeze. The project's own
sign-off scripts passed for each base and each change, and so did the path
report's margins.

=======================================  ===========  ===========  ===========  ===========
Figure                                   850 base     850 change   900 base     900 change
=======================================  ===========  ===========  ===========  ===========
Setup at SS, command (ps)                +27.0        +26.9        +28.8        +28.7
Setup at SS, path report's worst (ps)    +25.2        +22.4        +25.1        +24.5
Setup at TT, FF (ps)                     +195.9,      +192.9,      +179.1,      +179.3,
                                         +274.9       +273.6       +255.0       +254.7
Hold at FF, both modes (ps)              +15.4        +15.4        +16.0        +16.0
Loops at SS (ps)                         +119.7,      +119.6,      +51.1,       +51.0,
                                         +126.0       +124.8       +35.5        +35.5
Scan shift at SS (ns)                    +6.32        +6.32        +6.39        +6.39
Standard-cell power (mW)                 6.241        6.257        6.678        6.690
Spare cells' power (uW)                  13.3         21.6         13.4         18.6
Standard-cell leakage at SS (mW)         0.165        0.165        0.176        0.176
Power with macros (mW)                   53.95        53.97        57.03        57.04
IR drop per rail (%)                     0.77         0.77         0.81         0.81
Synthesized cells                        29,456       29,533       29,240       29,510
Views against the flat block (ps)        0.2          0.2          0.1          0.1
Macro clock spread (ps)                  14.6         14.2         21.9         21.9
=======================================  ===========  ===========  ===========  ===========

The change's synthesized cells are those of the patched RTL, which its
``equiv`` check takes as the reference; the layout has the base's cells.
The spare cells' power of a change counts the used spare cells with the
unused ones. Coverage of the patched RTL is 100% of 312 lines and 131 of
132 branches (the same uncovered hold branch of the sweep counter), and
30 of 30 and 20 of 20 mutants were caught in each change's run.

6. Not checked
==============

The slew session of section 2 was run by hand here and is not a committed
check; the sign-off command's ``electrical`` check judges slew.
