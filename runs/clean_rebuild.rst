.. ==========================================================================
.. clean_rebuild.rst: both levels rebuilt from a fresh clone and signed off
.. ==========================================================================

=====================================================
L9 to L10, T11 to T12: rebuild from a fresh clone
=====================================================

1 First rebuild, L9 and T11
===========================

A fresh clone of commit 18c1a5d, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``: synthesis, both levels to GDS, the
hand-off folder, the whole sign-off runs of the lane and the top, and the
project's own checks. Both sign-off runs passed, and the lane's figures
equalled L8's::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sie_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

One own check failed, so make stopped before the hand-off check::

   FAIL  flat func  SS setup WNS     -0.9 ps TNS      -0.9 ps (extracted parasitics, propagated clocks)

The path ran from the reducer's entry count to ``result_tlast``. Flat timing
with the lanes' netlists counts the port budgets from a register clock pin
near the mean arrival of all the flops, which the lanes' flops now join, and
that pin's clock came 45 ps earlier than the one that the top's own timing
chose. The top's own figure for the port was +42.3 ps, and the crosstalk
cures of T10 had taken about 40 ps of it.

2 Fix
=====

The top's timing repair now keeps 50 ps of setup slack in hand instead of
10 (``flow/top/settings.tcl``), so that port paths meet the flat count too.
A trial layout gave +104.2 ps at the sign-off command's slack check, +74.5
ps in flat timing and +7.9 ps of hold.

3 Second rebuild, L10 and T12
=============================

A fresh clone of commit e517a3f, with an empty build folder, ran the same
command, which ended with status 0 after 27 minutes.
Both whole runs passed, as did every own check and the hand-off check, and
the run wrote ``runs/signoff.csv``. The figures are given below.

=====================================  ============  ============  ============
Figure                                 L10           T11           T12
=====================================  ============  ============  ============
Setup slack, worst (SS)                +98.7 ps      +42.3 ps      +104.1 ps
Hold slack, worst (FF)                 +12.8 ps      +8.0 ps       +7.9 ps
Flat setup (SS), own check             n/a           -0.9 ps       +74.5 ps
Flat hold (FF), own check              n/a           +8.0 ps       +7.9 ps
IR drop, worst rail                    0.27%         2.10%         2.10%
Power                                  42.7 mW       280.0 mW      280.0 mW
Cell area                              2,350 um2     2,869 um2     2,859 um2
Probe round trip, bench                n/a           6 cycles      6 cycles
Mutants caught, all / control          100 / 100%    100 / 95%     100 / 95%
DRC markers beyond a stock block's     0             0             0
=====================================  ============  ============  ============

The own checks of the second rebuild gave: scan shift through all 16
chains (15,277 scan flops), four-state runs of the RTL and netlists of both
levels, the lane monitors on the RTL, the synthesized top and the final
netlists (round trip 6 at the ports and at the lanes' pins), SLVT 0% at both
levels, lane utilization 53.1%, channels of 11.39 and 11.97 um, and the
probe-path round trip of 6. The hand-off check read each level in a fresh
OpenROAD session with 0 errors and 0 unmatched names, at +105.3 ps setup
(SS) and +9.1 ps hold (FF) for the top.

4 Not checked
=============

DRC ran on the sampled windows only (36 of 110 in the lane, 225 of 1,125 in
the top). Crosstalk is not analysed. The memories' timing and power rest on
typical-only views.
