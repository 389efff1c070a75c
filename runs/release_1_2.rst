.. ==========================================================================
.. release_1_2.rst: rebuild from a fresh clone and release runs of 1.2
.. ==========================================================================

=====================================================
L17 to L18, T19 to T20: release 1.2
=====================================================

1 Rebuild from a fresh clone, L17 and T19
=========================================

A fresh clone of commit ca58cf9, with an empty build folder and the lock
folder beside it, ran ``make signoff SIGNOFF_ARGS=--record``: synthesis,
both levels to GDS, the hand-off folder, the whole sign-off runs of the
lane and the top, the project's own checks and the hand-off check. It
ended with status 0 after 29 minutes::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   OWN CHECKS PASS

The final DEF files of both levels have the same SHA-256 as those of L16
and T18, and every figure of both reports is the same but the simulator's
run time. The hand-off manifest names commit ca58cf9 with a clean tree.
The recorded ``runs/signoff.csv`` was committed as 3710358.

=====================================  ===================  ===================
Figure                                 L17                  T19
=====================================  ===================  ===================
outline                                101.034 x 99.900 um  438.456 x 240.340 um
die area (ceiling)                     10,093.3 um2         105,378.5 um2
                                       (10,200)             (105,850)
utilization at placement, own check    53.0%                n/a
setup slack, worst (SS)                +61.5 ps             +43.5 ps
hold slack, worst (FF)                 +13.5 ps             +11.2 ps
flat setup (SS) / hold (FF), own       n/a                  +20.7 / +11.2 ps
IR drop, worst rail                    0.22%                1.78%
power (goal)                           33.1 mW (38.0)       217.9 mW (250.0)
cell area, routed                      2,193 um2            2,749 um2
probe round trip, bench                n/a                  6 cycles
mutants caught, all / control          100 / 100%           100 / 95%
DRC markers beyond a stock block's     0                    0
=====================================  ===================  ===================

Every own check passed: scan shift through all 16 chains (15,277 scan
flops), four-state runs of the RTL and netlists of both levels, the lane
monitors on the RTL, the synthesized top and the final netlists (round trip
6 at the ports and at the lanes' pins), SLVT 0% at both levels, the lane's
utilization of 53.0% at placement, channels of 11.86 um, the probe-path
round trip of 6, the clock gate checks (86.4% and 88.2% of the flops behind
a gate) and the reducer gate bench. The hand-off check read each level with
0 errors and 0 unmatched names, at +42.5 ps of setup (SS) and +10.1 ps of
hold (FF) for the top.

2 Release runs, L18 and T20
===========================

A fresh clone of commit 3710358, which adds only the recorded figures and
records to ca58cf9, ran ``make signoff SIGNOFF_ARGS=--release``. Make
rebuilt both levels from the committed files, ran the sign-off command with
its release bars on the lane and then the top, then the own checks and the
hand-off check, and ended with status 0 after 31 minutes::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   OWN CHECKS PASS

Both reports hold ``"release": true``. The record check found every main
figure within 2% of ``runs/signoff.csv`` (16 of 16 items in the lane, 18 of
18 at the top), and the figures equal those of L17 and T19. The hand-off
manifest names commit 3710358 with a clean tree, and the hand-off check
passed. The release is tagged ``v1.2`` on the commit that adds this record.

3 Not checked
=============

DRC ran on the sampled windows only. Crosstalk is not analysed. The
memories' timing and power rest on typical-only views, so the power
figures and the IR drops are estimates. The lane's zero global-route
overflow holds at the flow's fixed seed and thread count, and one of five
other seeds.
