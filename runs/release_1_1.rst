.. ==========================================================================
.. release_1_1.rst: rebuild from a fresh clone and release runs of 1.1
.. ==========================================================================

=====================================================
L14 to L15, T16 to T17: release 1.1
=====================================================

1 Rebuild from a fresh clone, L14 and T16
=========================================

A fresh clone of commit a2522a4, with an empty build folder and the
lock folder beside it, ran ``make signoff SIGNOFF_ARGS=--record``:
synthesis, both levels to GDS, the hand-off folder, the whole sign-off runs
of the lane and the top, the project's own checks and the hand-off check.
It ended with status 0 after 19 minutes::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   OWN CHECKS OPEN: sie_lane_utilization

The final DEF files of both levels have the same SHA-256 as those of L13
and T15, every figure of both reports is the same but the simulator's run
time, and the recorded ``runs/signoff.csv`` is the same file. The hand-off
manifest names commit a2522a4 with a clean tree.

=====================================  ============  ============
Figure                                 L14           T16
=====================================  ============  ============
Setup slack, worst (SS)                +62.4 ps      +57.7 ps
Hold slack, worst (FF)                 +11.0 ps      +9.9 ps
Flat setup (SS), own check             n/a           +36.4 ps
Flat hold (FF), own check              n/a           +9.9 ps
IR drop, worst rail                    0.22%         1.80%
Power                                  33.3 mW       219.0 mW
Power goal                             38.0 mW       250.0 mW
Cell area                              2,209 um2     2,835 um2
Probe round trip, bench                n/a           6 cycles
Mutants caught, all / control          100 / 100%    100 / 95%
DRC markers beyond a stock block's     0             0
=====================================  ============  ============

Every own check passed but the lane's utilization, which the floorplan
check reports as open at 46.6% against 53%, as ``tb/pending`` lists it:
scan shift through all 16 chains (15,277 scan flops), four-state runs of the
RTL and netlists of both levels, the lane monitors on the RTL, the
synthesized top and the final netlists (round trip 6 at the ports and at
the lanes' pins), SLVT 0% at both levels, channels of 11.39 and 11.97 um,
the probe-path round trip of 6, and the clock gate checks. The hand-off
check read each level with 0 errors and 0 unmatched names, at +50.3 ps of
setup (SS) and +9.3 ps of hold (FF) for the top.

2 Release runs, L15 and T17
===========================

A fresh clone of commit 813b48d, which changes the README and records only
from a2522a4, ran ``make signoff SIGNOFF_ARGS=--release``. Make rebuilt both
levels from the committed files, ran the sign-off command with its release
bars on the lane and then the top, then the own checks and the hand-off
check, and ended with status 0 after 20 minutes::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   OWN CHECKS OPEN: sie_lane_utilization

Both reports hold ``"release": true``. The record check found every main
figure within 2% of ``runs/signoff.csv`` (16 of 16 items in the lane, 18 of
18 at the top), and the figures equal those of L14 and T16: setup +62.4 and
+57.7 ps at SS, hold +11.0 and +9.9 ps at FF, power 33.3 and 219.0 mW. The
hand-off manifest names commit 813b48d with a clean tree, and the hand-off
check passed. The release is tagged ``v1.1``.

3 Not checked
=============

DRC ran on the sampled windows only. Crosstalk is not analysed. The
memories' timing and power rest on typical-only views, so the power
figures, the memory savings and the IR drops are estimates.
