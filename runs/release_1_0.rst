.. ==========================================================================
.. release_1_0.rst: release runs of both levels
.. ==========================================================================

=====================================
L11 and T13: release 1.0
=====================================

The fresh clone of the second rebuild (``clean_rebuild.rst``) was brought to
commit 2ebb550, which changes documents, records and ``runs/signoff.csv``
only, and ran ``make signoff SIGNOFF_ARGS=--release``. Make rebuilt nothing,
ran the sign-off command with its release bars on the lane and then the top,
then the own checks and the hand-off check, and ended with status 0 after 21
minutes::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports hold ``"release": true``. The record check found every main
figure within 2% of ``runs/signoff.csv``, and no item stands open. The
figures equal those of L10 and T12, as given below.

=====================================  ============  ============
Figure                                 L11           T13
=====================================  ============  ============
Setup slack, worst (SS)                +98.7 ps      +104.1 ps
Hold slack, worst (FF)                 +12.8 ps      +7.9 ps
IR drop, worst rail                    0.27%         2.10%
Power                                  42.7 mW       280.0 mW
Cell area                              2,350 um2     2,859 um2
=====================================  ============  ============

The own checks passed again, with flat timing at +74.5 ps setup (SS) and
+7.9 ps hold (FF), and the hand-off check read the folder, whose manifest
names commit 2ebb550 with a clean tree, at +105.3 ps setup and +9.1 ps hold
for the top. The release is tagged ``v1.0``.

Not checked: DRC beyond the sampled windows, crosstalk, and memory timing
and power beyond the kit's typical-only views.
