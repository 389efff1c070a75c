.. ==========================================================================
.. release_1_4.rst: release 1.4 runs from fresh clones
.. ==========================================================================

===================================================
L22 to L23, T27 to T28: release 1.4, revision B
===================================================

1 Rebuild from a fresh clone, L22 and T27
=========================================

A fresh clone of commit 4f2c7be, with the lock folder beside it and an
empty build folder, ran ``make signoff SIGNOFF_ARGS=--record``. Make
synthesized both levels, built them to GDS with the spare clusters and the
metal-ID row, wrote the hand-off folder, and ran the sign-off command on the
lane and the top, the project's own checks on the final files, and the
hand-off check. It ended with status 0 after 20 minutes::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   OWN CHECKS PASS
   PASS  manifest: 29 files match their size and checksum, commit 4f2c7be8e050de5eef273d874c955b36171095f0, dirty: no

The top's run planted its six RTL faults, each of which failed the bench
(``PASS  faults  6 of 6 items``), and the lane's run served the top's
hierarchy check (``levels``). The own checks include the planted faults of
the spare items and the timing gate::

   spare_scan   FAIL  chains traced from 3 scan inputs meet 1 spares spare_03_flop0; 0 spares are scan flops
   PASS  planted fault spare_flop_in_chain: caught by spare_scan
   PASS  planted fault: a lane DEF without cluster 5 fails lane_spares at every instance
   PASS  planted fault: the unclocked pin count_epoch$_DFF_P_/CLK fails the gate
   PASS  clock gates sie_top: 2801 of 3177 flip-flops behind a gate, 88.2%, ..., 82 spare flops on their ties left out

The final DEF files have the SHA-256 ``d87fe398...`` (lane) and
``554d85b6...`` (top). The recorded ``runs/signoff.csv`` holds the new rows
of both levels; the rows of ECO 1's configuration, which left the tree, were
taken out.

The table compares revision B with release 1.3's runs L19 and T22 (release
1.2's lane and top, rebuilt).

=====================================  ===================  ===================  ===================  ===================
Figure                                 L19                  L22                  T22                  T27
=====================================  ===================  ===================  ===================  ===================
setup slack, worst (SS)                +61.5 ps             +58.7 ps             +43.5 ps             +51.5 ps
hold slack, worst (FF)                 +13.5 ps             +12.5 ps             +11.2 ps             +10.7 ps
flat setup (SS) / hold (FF), own       n/a                  n/a                  +20.7 / +11.2 ps     +17.3 / +10.7 ps
IR drop, worst rail                    0.22%                0.22%                1.78%                1.80%
power (goal)                           33.1 mW (38.0)       32.9 mW (38.0)       217.9 mW (250.0)     217.2 mW (250.0)
cell area, routed                      2,193 um2            2,200 um2            2,749 um2            2,792 um2
utilization at placement, own check    53.0%                53.5%                n/a                  n/a
cells at synthesis                     9,593                9,593                9,975                10,010
spare clusters / cells                 0                    20 / 260             0                    41 / 533
=====================================  ===================  ===================  ===================  ===================

The top's cell area grows by the 41 clusters (69 um2) and the metal-ID
row, less what the new placement saved. Its synthesis counts the sixteen
ties and release 1.3's configuration map. The top's drop is that of the new
bump pattern (run T26).

2 Release runs, L23 and T28
===========================

Commit a44ce92 adds to 9775a71 (the recorded figures and records) six
planted faults of the spare items and measures the spares' reach from the
clusters as placed instead of from their grid places, which the planted
removal of the south half's clusters showed to be needed. It changes no
layout. A fresh clone of a44ce92 with an empty build folder ran ``make
signoff SIGNOFF_ARGS=--release``, which ended with status 0 after 20
minutes::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 31 passed; not applicable: frozen, antenna, rebuilt
   OWN CHECKS PASS
   PASS  manifest: 29 files match their size and checksum, commit a44ce925b8246b8731adce873ad570961f423474, dirty: no

The record checks held (16 of 16 in the lane, 18 of 18 at the top), the
final DEF files have the same SHA-256 as in L22 and T27 (``d87fe398...``
and ``554d85b6...``), and every figure of the table above is unchanged. The
spare items each failed on their planted lane::

   PASS  planted fault spare_cluster_missing: caught by spare_count
   PASS  planted fault spare_cluster_moved: caught by spare_place
   PASS  planted fault spare_flop_in_chain: caught by spare_scan
   PASS  planted fault spare_cell_unfixed: caught by spare_fixed
   PASS  planted fault spare_input_retied: caught by spare_ties
   PASS  planted fault spare_output_loaded: caught by spare_open
   PASS  planted fault spare_cell_lvt: caught by spare_vt
   PASS  planted fault spare_flop_clocked: caught by spare_clock
   PASS  planted fault spare_clusters_far: caught by spare_reach
   PASS  planted fault: a lane DEF without cluster 5 fails lane_spares at every instance
   PASS  planted fault: the unclocked pin count_epoch$_DFF_P_/CLK fails the gate

The hand-off check read the folder at +50.1 ps setup (SS) and +12.2 ps
hold (FF) at the top, and +43.5 ps and +13.1 ps in the lane. Tag ``v1.4``
stands on the commit that adds this record. At the start of the work a
fresh clone of tag ``v1.3`` ran ``make`` to status 0.

