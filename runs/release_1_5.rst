.. ==========================================================================
.. release_1_5.rst: release 1.5 runs from fresh clones
.. ==========================================================================

=========================================================
L24, T30 and T31: release 1.5, ECO 2 on revision B's top
=========================================================

1 Rebuild from a fresh clone, L24, T30 and T31
==============================================

A fresh clone of commit 346c40f, with the lock folder beside it and an
empty build folder, ran ``make signoff SIGNOFF_ARGS=--record``. Make
synthesized both levels and built revision B's lane and top to GDS, applied
ECO 2's patches to a copy, synthesized the copy as the reference for
equivalence, made the ECO on revision B's routed top, wrote release 1.5's
hand-off folder, and ran the sign-off command on the lane, revision B's top
and the ECO's top, the own checks on both tops, the list of the ECO's
places in the DRC windows and the hand-off check. It ended with status 0
after 39 minutes::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sie_top_eco2: 31 passed; not applicable: antenna, rebuilt, record
   OWN CHECKS PASS
   OWN CHECKS ECO2 PASS
   PASS  manifest: 31 files match their size and checksum, commit 346c40f72bc6fc5cd976c9e7ddf3744410e06ee0, dirty: no

The final DEF files have the SHA-256 of release 1.4's runs L22 and T27, so
make still builds revision B exactly, and the ECO's that of the working
tree's layout::

   d87fe3987306874bbf6c821e961c0e8182ef62b3b1453e94ff158b141faeda37  sie_lane/final.def
   554d85b6f5f77121decdafbced98a56b97e298302eabcfddf3b2b1d53e299698  sie_top/final.def
   8eda41b6dc8af73a7fc8def407addc6528f87293f045377e1d4d2fba2dc68630  sie_top_eco2/final.def

``runs/signoff.csv`` gains the rows of ``sie_top_eco2``; those of the lane
and revision B's top are unchanged. T31's frozen check held every kept item
and layer, and its own goals::

   PASS  frozen       18 of 18 items passed
   PASS  goals        8 of 8 items passed
   nets_rerouted 46 (at most 60); cells_added, cells_removed, cells_moved, cells_resized 0

The own checks of the ECO's top ran with its netlist, SPEF, DEF, patched
RTL and bench: scan shift through all 16 chains, four-state runs, the lane
monitors on the RTL and both netlists, flat timing, SLVT, clock gates, the
reducer gate bench and the bump sources, then the ECO's own items::

   PASS  flat func  SS setup WNS     17.3 ps TNS       0.0 ps (extracted parasitics, propagated clocks)
   PASS  flat func  FF hold  WNS     10.9 ps TNS       0.0 ps (extracted parasitics, propagated clocks)
   PASS  floorplan of ECO 2's final top: 49 items
         spare_open    FAIL  1 spare outputs loaded spare_19_ao0/Y
   PASS  planted fault: spare_19_ao0 left out of the table is caught by spare_open spare_ties
         metal_id_value FAIL  RTL value 0x05, layout 0x07: bit 1 on the high tie
   PASS  planted fault: bit 1 on its revision B tie is caught by metal_id_value
   PASS  used spares as eco/eco2/spares_used.csv lists them
   PASS  planted fault: a short on a routed net fails the route check
   PASS  released bench on the ECO's RTL: 10 runs as expected

The table compares the three runs of the build.

=====================================  ===================  ===================  ===================
Figure                                 L24 (lane)           T30 (revision B)     T31 (ECO 2)
=====================================  ===================  ===================  ===================
setup slack, worst (SS)                +58.7 ps             +51.5 ps             +50.8 ps
hold slack, worst (FF)                 +12.5 ps             +10.7 ps             +10.9 ps
flat setup (SS) / hold (FF), own       n/a                  +17.3 / +10.7 ps     +17.3 / +10.9 ps
IR drop, worst rail                    0.22%                1.80%                1.80%
power (goal)                           32.9 mW (38.0)       217.2 mW (250.0)     217.2 mW (250.0)
cell area, routed                      2,200 um2            2,792 um2            2,792 um2
cells at synthesis                     9,593                10,010               10,054
wire length                            132,947 um           315,862 um           316,865 um
nets routed again (goal 60)            n/a                  n/a                  46
DRC violations, sampled windows        0                    0                    0
=====================================  ===================  ===================  ===================

The sign-off DRC of T31 ran on 220 of the die's 1,100 windows. ``make
eco2-drc-windows`` found 1,179 of the ECO's 1,363 changed places (routed
elements and cut places) in 23 of them, all near the decoder; the other
184 lie outside every window and were checked only by the router's own
check of the ECO's route, which found no violation on the routed nets::

   drc_windows: 1179 of 1363 changed places lie in 23 of the 220 windows drawn

The hand-off check read release 1.5's folder at +45.8 ps setup (SS) and
+12.4 ps hold (FF) at the top, against +50.1 and +12.2 ps on revision B's
top in release 1.4, and at +43.5 and +13.1 ps in the lane, as before. Its
top is ECO 2's, and its layer comparison shows changes on M1 to M4 and V1
to V3 only.

Before the run a fresh clone of tag ``v1.4`` ran ``make`` at four threads
to status 0 in 7 minutes, with the final DEF files above.

2 Release runs, L25, T32 and T33
================================

Commit 8163423 adds to 346c40f the recorded figures, this record's first
section, the README and the notes, and changes no layout. A fresh clone of
8163423 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release``, which ended with status 0 after 36 minutes::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sie_top_eco2: 32 passed; not applicable: antenna, rebuilt
   OWN CHECKS PASS
   OWN CHECKS ECO2 PASS
   PASS  manifest: 31 files match their size and checksum, commit 816342390d40b321fc9cd9f1b72189bbda630380, dirty: no

The record checks held (16 of 16 in the lane, 18 of 18 at each top), the
three final DEF files have the SHA-256 of the first section, and every
figure of its table is unchanged: 46 nets routed again, flat timing of the
ECO's top +17.3 ps (SS) and +10.9 ps (FF), the same 1,179 of 1,363 changed
places in the DRC windows, and the hand-off check at +45.8 ps setup (SS)
and +12.4 ps hold (FF) at the top. CI (``.ci/run`` on a clean clone with
an empty home folder) passed on 8163423 in 6 minutes. Tag ``v1.5`` stands
on the commit that adds this section.
