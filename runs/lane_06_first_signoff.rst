.. ==========================================================================
.. lane_06_first_signoff.rst: gap in the memory columns, first sign-off
.. ==========================================================================

=============================================
L6: gap in the memory columns, first sign-off
=============================================

1 Run
=====

Ping now stands 0.54 um (two rows) below pong in each column, so the ping
memories span y = 5.22 to 52.02 um and pong 52.56 to 99.36 um. The rows under
the columns shrink from 5.22 to 4.68 um, 2.68 um after the halo. The lane
routed with no violation, and the router's own check of the filled database
found none. The GDS carries 67,443 V1 to 11,465 V5 vias of its own.

The whole sign-off run failed on three checks::

    FAIL  drc          3 of 4 items passed, 268 s
            fail rule/V1.S.3: 30 of 'Min. corner-to-corner spacing between two V1 instances—both
            without a 5 nm M2 end-cap : 30nm' at (49.39, 76.70) in sie_lane, ... and 27 more
    FAIL  ir           0 of 2 items passed, 301 s
            fail drop/VDD: 1.2459 % (at most 0.5), 8.72 mV at _14416_ (70.011, 34.29)
            fail drop/VSS: 1.1166 % (at most 0.5), 7.82 mV at hold2051 (70.065, 29.16)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sie_lane

Timing, clocks, electrical rules, routing, LVS, power and the function checks
passed. The worst setup slack was +62.5 ps at SS and the worst hold slack
+13.0 ps at FF.

2 Diagnosis
===========

The grid had M1 rails only under M5 straps 5.4 um apart. An M1 rail is
18 nm wide, about 70 ohm/um at the 1.268 ohm a square that sign-off uses, and
each strap meets it through a stack of V1 to V4 of about 63 ohm. Over 10 um
tiles the drop was 2 to 3 mV through the middle of the lane and 7 to 8.7 mV at
the east end of the rows beside the east column's halo, where the hold
buffers of the memories' write data crowd. The lane draws 42.6 mW, 35.4 mW of
it in the memories.

Every V1.S.3 marker lies on an M1 rail under an M5 strap. At (49.39, 76.70) a
signal V1 stands 3 nm beside and 27 nm above a cut of the grid's three-cut V1
array. Neither cut has 5 nm of M2 past its upper or lower edge, so the deck
asks 30 nm between them. The technology LEF holds V1 to 18 nm only, so the
router cannot see the rule.

3 Trials
========

Four grids were built from the L6 pins through the whole flow. The drop was
computed with sign-off's own cell powers from this run, and the V1 corner
rule was checked over the whole die with the deck's own definition of the
rule. The table below compares them, with the flow's figures after detailed
routing.

=======================  ========  ========  ==========  ==========  =========  ========
Grid                     VDD drop  VSS drop  V1.S.3      GR edges    Setup, SS  Hold, FF
=======================  ========  ========  ==========  ==========  =========  ========
M1, M5 at 5.4 um (L6)    1.25%     1.12%     50          24          +50.6 ps   +12.7 ps
M1, M5 at 2.7 um         0.36%     0.39%     126         35          +70.2 ps   +14.2 ps
M1 and M2, M5 at 5.4 um  0.41%     0.40%     0           8           +64.9 ps   +13.1 ps
M1 and M2, M5 at 2.7 um  0.27%     0.27%     0           59          +63.7 ps   +13.4 ps
=======================  ========  ========  ==========  ==========  =========  ========

GR edges are the gcell edges over their adjusted capacity after repair, all
with free tracks. The M2 rails take the rail vias, and no V1 corner marker
is left with them. The closer straps cut the drop. The lane takes both, M1
and M2 rails with M5 straps 2.7 um apart, which leaves 0.23% of the lane's
0.5% for the error of the power estimate. Every variant routed clean.

4 Not checked
=============

The DRC deck ran on 36 of the die's 110 windows. The whole-die check of the
trials covered the V1 spacing rules only.
