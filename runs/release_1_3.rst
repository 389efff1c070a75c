.. ==========================================================================
.. release_1_3.rst: release 1.3 runs from fresh clones
.. ==========================================================================

===================================================
L19 to L20, T22 to T25: release 1.3
===================================================

1 Rebuild from a fresh clone, L19, T22 and T23
==============================================

A fresh clone of commit b698c96, with the lock folder beside it and an
empty build folder, ran ``make signoff SIGNOFF_ARGS=--record``. Make
rebuilt release 1.2's lane and top from the committed files, applied
ECO 1 to a copy and to the routed top, and ran the sign-off command on the
lane, the released top and the ECO's top, the project's own checks on the
final files and again on the ECO's top, and the hand-off check. It ended
with status 0 after 27 minutes::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sie_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
   OWN CHECKS PASS
   OWN CHECKS PASS
   PASS  manifest: 26 files match their size and checksum, commit b698c966e12c2c04e2cd18d93b0db1052adfb812, dirty: no

The final DEF files of release 1.2's lane and top have the same SHA-256 as
those of a fresh build of tag ``v1.2`` (``e69ab133...`` and
``866a897d...``), and the ECO's final DEF the same as that of run T21's
tree after the clock nets were held (``26b9425d...``). The ECO's goals and
frozen items held::

   PASS  frozen       5 of 5 items passed, 80 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 40 s
   PASS  levels       1 of 1 items passed, 0 s
   cells_added 11, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 33

The recorded ``runs/signoff.csv`` adds the rows of ``sie_top_eco1``; the
rows of the lane and the released top are unchanged.

=====================================  ===================  ===================  ===================
Figure                                 L19                  T22 (release 1.2)    T23 (ECO 1)
=====================================  ===================  ===================  ===================
setup slack, worst (SS)                +61.5 ps             +43.5 ps             +44.5 ps
hold slack, worst (FF)                 +13.5 ps             +11.2 ps             +11.1 ps
flat setup (SS) / hold (FF), own       n/a                  +20.7 / +11.2 ps     +20.2 / +11.2 ps
IR drop, worst rail                    0.22%                1.78%                1.78%
power (goal)                           33.1 mW (38.0)       217.9 mW (250.0)     217.9 mW (250.0)
cell area, routed                      2,193 um2            2,749 um2            2,750 um2
die area (ceiling)                     10,093.3 um2         105,378.5 um2        105,378.5 um2
                                       (10,095)             (105,385)            (105,385)
probe round trip, bench                n/a                  6 cycles             6 cycles
mutants caught, all / control          100 / 100%           100 / 95%            100 / 95%
=====================================  ===================  ===================  ===================

Every own check passed on both tops: scan shift through all 16 chains,
four-state runs, the lane monitors (on the ECO's top with its bench), flat
timing, SLVT, utilization, channels, the probe round trip, clock gates and
the reducer gate bench, and on the ECO's top also the floorplan check of
its final DEF, the points check with its planted fault, and the released
bench on the ECO's RTL (10 runs as expected). The hand-off check read the
folder, whose top is the ECO's, with 0 errors and 0 unmatched names, at
+42.0 ps of setup (SS) and +10.1 ps of hold (FF) for the top.

2 Release runs, L20, T24 and T25
================================

A fresh clone of commit dac0511, which adds only the recorded figures and
records to b698c96, ran ``make signoff SIGNOFF_ARGS=--release``. Make
rebuilt every level from the committed files, ECO 1 included, ran the
sign-off command with the release bars on all three, the own checks on
both tops and the hand-off check, and ended with status 0 after 30
minutes::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sie_top_eco1: 32 passed; not applicable: antenna, rebuilt
   OWN CHECKS PASS
   OWN CHECKS PASS
   PASS  manifest: 26 files match their size and checksum, commit dac0511340deb57159b53a5b4aa9f9ab4bcea138, dirty: no

The record check passed 16 of 16, 18 of 18 and 18 of 18 items. The final
DEF files of all three levels have the same SHA-256 as those of L19, T22
and T23, and every figure of the three reports is the same as theirs
(setup +61.5, +43.5 and +44.5 ps, hold +13.5, +11.2 and +11.1 ps, 11 cells
added and 33 nets routed again in the ECO). The tag ``v1.3`` is on the
commit that adds these records.
