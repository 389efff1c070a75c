.. ==========================================================================
.. top_15_eco2.rst: ECO 2 on revision B's routed top
.. ==========================================================================

=====================================================
T29: ECO 2 on revision B's routed top
=====================================================

1 Start
=======

ECO 2 (specification, section 19) starts from revision B's routed top as
make builds it. In the working tree of this change the final DEF files of
both levels have the SHA-256 of runs L22 and T27::

   d87fe3987306874bbf6c821e961c0e8182ef62b3b1453e94ff158b141faeda37  sie_lane/final.def
   554d85b6f5f77121decdafbced98a56b97e298302eabcfddf3b2b1d53e299698  sie_top/final.def

The patched RTL, synthesized with the released script, has 10,054 cells
against revision B's 10,010. That netlist is only the reference for
equivalence. The patches, the bench, its faults and revision B's bench on
the ECO's RTL are recorded in run F7.

2 Logic change
==============

``eco/eco2/logic.tcl`` found every point of the change by query on
revision B's database. The table gives what it found.

==================================  ==================================================
Item                                Nets in revision B
==================================  ==================================================
message register inputs             the D nets of ``u_decoder.pending_data[8]`` to
                                    ``[15]``
report kind                         ``net13092``, the D net of ``pending_user[1]``,
                                    driven by ``load_slew13286`` (BUFx3), 2 loads
epoch bits 2, 3, 5 and 7, true      ``_06980_``, ``_06987_``, ``_07001_``,
                                    ``_07012_``, inverter outputs near the reducer
epoch bits 0, 1, 4 and 6, inverted  ``net384``, ``net9226``, ``net9229``, ``net386``,
                                    buffered QN nets
old input's inverse                 bits 8 and 10 to 15, the OA331 or AOI211 output
                                    ahead of the inverter, and none for bit 9,
                                    whose input comes from a NAND2 and a buffer
==================================  ==================================================

The stage then connected the spares and moved the two metal-ID bits::

   logic: metal-ID value 0x05, 2 bits moved
   logic: 70 pins moved, 19 new nets, 19 spares used

The 70 pins are the 58 spare pins of ``eco/eco2/spares_used.csv``, the
eight D pins of the message register and the four tie pins of metal-ID
bits 1 and 2. Bit 1's read-back net ``_07409_`` moved from its TIEHI to
its TIELO, and bit 2's ``_07428_`` from its TIELO to its TIEHI. For bits
8, 12, 13 and 14 the NAND form reads the old input's inverse, so the old
inputs ``net13349``, ``_07484_``, ``net13293`` and ``_07490_`` now have a
driver and no load.

Sign-off's ``equiv`` check proved the layout's netlist equal to the
patched RTL's synthesis (69 of 69 outputs, 3,193 of 3,193 registers' next
states), and its ``rtl`` check equal to the patched RTL.

3 Spare clusters
================

The plan expected three or four clusters for the eight bits. Four are
used, chosen by the other nets' M2 over them, which the table gives with
the bits that each serves.

=======  ======================  ============
Cluster  Other nets' M2, um      Bits
=======  ======================  ============
19       0                       9, 10, 13
18       5.9                     14, 15
08       11.0                    8, 11
32       11.5                    12
09       24.5                    none
=======  ======================  ============

The first route used cluster 09, the nearest after 19. Its M2 left the new
nets no free track, and the tries there ended with 3 to 8 shorts on M2 at
its pins. The route check failed on such a try with 8 violations. An AO22 tried in cluster 18 or 08 shorted, or
broke the end-of-line spacing, at its four inputs, where the tie net's M2
and another net's M2 cross it. Only cluster 19 has no other net's M2, so
the one AO22 (bit 9) stands there. A first assignment also put bit 10 in
cluster 08, a detour of 75 um that left the bit +0.4 ps at SS. Bit 10
moved to cluster 19 and now has +89.7 ps. Every used cluster lies within
30 um of the register bits that it serves, which stand near x = 205 um at
y = 134.7 to 140.4 um. The layouts of these tries were not kept.

4 Wiring and route
==================

The cut and the scratch DEF for the routing session::

   cut: 113 wiring elements removed from 16 nets at 70 moved pins
   scratch: 22683 nets held as special wiring, 38 nets to route, 19 of them branches
   branch: net13092               eco2_branch_9 from load_slew13286/Y to spare_19_ao0/B1 spare_19_aoi0/B1 ...
   branch: _07409_                eco2_branch_4 from _14230_/A2 to u_config.u_metal_id.g_bit\[1\].u_tie_low/L

The 38 nets, 19 branches and 19 new nets, were routed on M2 to M4 with
pin access on M1 in 5 s. The two unused ties' nets have one pin each and
nothing to route. The route check (``reports/2_route_check.rpt``) found
no violation on a routed net::

   check:    32 shorts of a branch with its own net's held wiring, or its start pin's held access alone, one net once spliced
   check: 0 violations on the 38 routed nets, 518 between held wiring

The 518 are the markers between the notch-edge ports or fixed metal and
the notch, 259 shorts and 259 end-of-line markers on M4 and M5, which
revision B's route leaves too. The router's last report held 550 markers,
these 518 and 32 on M1 (16 shorts and 16 of minimum area), each a branch
over its own net's held wiring, which is one net after the splice.
Sign-off's routing check counted 0 violations and 0 shorts on the spliced
layout. The route check was seen failing on the cluster 09 try and on the
planted short of ``make eco2-route-check-fault``.

After the splice the route stage set dont_touch again and found no timing
miss on the extracted wires::

   route: dont_touch set again on 872 cells and nets
   corner SS setup 37.9 hold 37.3
   corner FF setup 223.7 hold 12.4
   route: 0 timing misses on the extracted wires

5 Nets and layers
=================

Sign-off's ``frozen`` check passed 18 of 18 items. The ports, pins, pin
order, outline, clock tree, placement, base layers and each of M5 to M9
and V4 to V9 show 0 changes. No cell was added, removed, moved or resized,
and 46 nets were routed again against the goal of 60. A comparison of the
two final DEF files by a scratch script, which the project does not keep,
gave the same 46 nets, listed below, with every added or removed wire on
M1 to M4.

==========================================  =====  ==============================================
Nets                                        Count  Change
==========================================  =====  ==============================================
new nets                                    19     routed (``eco2_data_*``, ``eco2_term_n_*``,
                                                   ``eco2_epoch_*``)
nets that gained pins                       19     a branch added, and cut at a moved pin where
                                                   one was, the metal-ID read-back nets included
old message register inputs                 4      cut at the moved D pin
tie nets of clusters 08, 18, 19 and 32      4      cut at the moved spare pins
==========================================  =====  ==============================================

The metal-ID bits' new wiring runs on M1 to M3, since their branches were
routed with the others.

6 Changed paths
===============

``make eco2-timing`` reads the eight changed ends on the layout's extracted
wires (``reports/changed_paths.rpt``). Setup is the worst at SS and hold
the worst at FF, from any start and from the epoch register.

===  =======  ==============  ==============  ==============  ==================
Bit  Cluster  Setup before    Setup after     Hold after      Hold after, from
                                                              the epoch register
===  =======  ==============  ==============  ==============  ==================
8    08       +118.3 ps       +51.0 ps        +60.0 ps        +60.0 ps
9    19       +175.3 ps       +62.2 ps        +80.4 ps        +80.4 ps
10   19       +167.0 ps       +89.7 ps        +50.7 ps        +50.7 ps
11   08       +184.8 ps       +37.5 ps        +71.5 ps        +71.5 ps
12   32       +203.3 ps       +103.8 ps       +82.6 ps        +108.8 ps
13   19       +158.2 ps       +72.4 ps        +64.9 ps        +64.9 ps
14   18       +145.8 ps       +68.6 ps        +61.9 ps        +61.9 ps
15   18       +176.7 ps       +82.8 ps        +52.1 ps        +52.1 ps
===  =======  ==============  ==============  ==============  ==================

Each bit lost 67 to 147 ps of setup to its spare gates and the wire out
to the cluster and back. Bit 11 lost most. Its path runs from the header
register through the address decode to cluster 08, and the inverter there
drives the wire back to the register::

   1    1.2   48.3   46.1 1188.3 v spare_08_aoi0/Y (AOI22x1_ASAP7_75t_R)
   1   11.8   98.3   56.5 1244.8 ^ spare_08_inv1/Y (INVx2_ASAP7_75t_R)
              103.0   12.1 1256.9 ^ u_decoder.pending_data[11]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                  37.5   slack (MET)

Its +37.5 ps is the top's worst setup in the flow's own report, where
revision B's was +50.5 ps. Sign-off's extraction reads +50.8 ps as the
top's worst, at another end (``result_tready`` to the reducer's entries),
so no changed end is below that there. Hold on every new path from the
epoch register is +50.7 ps or more at FF, and the top's worst hold stays
at an end that the ECO does not touch (+12.4 ps in the flow's report,
+12.2 ps in revision B's).

The kind net was left unbuffered. It has 10 loads for 2, and its worst
slew is well within the limit::

   kind    net13092                                     loads 10, driver load_slew13286/Y, worst slew 188.4 ps, limit 320.0 ps

Its capacitance at FF is 32.4 fF against 92.2 fF, and the worst path
through it has +302.6 ps of setup. The top's worst slew at SS is on an
ECO pin, 226.8 ps at ``spare_19_nand1/B`` at the end of the branch of bit
13's old input's inverse, against the same 320 ps limit.

7 Results
=========

Run T29 is the sign-off command's whole run of ``sie_top_eco2`` on the
working tree, with the lane's run ``sie_lane_full`` beside it, which
passed. Every check passed but ``record``, which had no row for the
configuration yet, and ``antenna`` and ``rebuilt`` do not apply. Some
items of its report::

   goals/nets_rerouted   46 (at most 60)
   goals/cells_moved     0 (at most 0)
   faults/eco2_epoch_bits_swapped   caught by bench:run/test=config
   ir/drop/VSS           1.7636 % (at most 2.5)
   record/run            runs/signoff.csv has no row for sie_top_eco2: run once with --record, and commit it

The table gives T29's figures against revision B's T27.

=====================================  ===================  ===================
Figure                                 T27 (release 1.4)    T29 (ECO 2)
=====================================  ===================  ===================
setup slack, worst (SS)                +51.5 ps             +50.8 ps
hold slack, worst (FF)                 +10.7 ps             +10.9 ps
IR drop, worst rail                    1.80%                1.80% (VSS 1.76%)
power (goal 250.0)                     217.2 mW             217.2 mW
cell area, routed                      2,792 um2            2,792 um2
cells at synthesis                     10,010               10,054
cells added, removed, moved, resized   n/a                  0, 0, 0, 0
nets routed again (goal 60)            n/a                  46
wire length                            315,862 um           316,865 um
flat setup (SS) / hold (FF), own       +17.3 / +10.7 ps     not run
=====================================  ===================  ===================

The bench passed 15 of 15 items and the faults 9 of 9, the mutants 30 of
30 and 19 of 20 in control logic, with release 1.1's survivor in the
reducer. Gate-level runs on the synthesized and final netlists passed
every run, ``equiv`` and ``rtl`` 6 of 6 items each and LVS 7 of 7. The
probe round trip is 6 cycles and the die 105,378.5 um2.

The sign-off DRC ran its deck on 220 of the die's 1,100 windows and found
0 violations beyond the stock markers. ``make eco2-drc-windows``
(``reports/drc_windows.rpt``) places the ECO's 1,363 changed places,
routed elements and cut places, against those windows. 1,179 of them lie
in 23 windows and were checked, and 184 lie outside every window.

8 Not checked
=============

T29 ran on the working tree. The run from a fresh clone and the release
runs are not part of this record. ``make own-checks-eco2`` was not run in
T29, so flat timing with revision B's lanes, the floorplan check of the
ECO's top with its planted used spare, and the other own checks of the
ECO's top are still open. Hold at the eight changed ends on revision B's
layout was not read, only their setup. The 184 changed places outside the
DRC windows were not checked by the deck. ECO 2's hand-off folder, with
its spare map and masks list, was not part of this run.
