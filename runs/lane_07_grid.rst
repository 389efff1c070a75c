.. ==========================================================================
.. lane_07_grid.rst: M2 rails and closer M5 straps, lane signed off
.. ==========================================================================

==================================================
L7: M2 rails and closer M5 straps, lane signed off
==================================================

1 Run
=====

The lane's grid now has M1 and M2 rails along the rows, joined by V1 along
their length, with M5 straps 2.7 um apart and M6 straps 5.4 um apart. The
supply pins stay on M6. The whole flow ran again from the grid stage, and the
lane routed with no violation. The first whole sign-off run of this layout
passed every check but ``record``, because ``runs/signoff.csv`` had no row
for the lane. A second whole run with ``--record`` wrote that row and ended::

    SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The flow then moved its routed timing reports and the views from the layout
tool's own hand-over of the extraction to a SPEF file, which left the final
DEF and GDS unchanged. A third whole run on that build compared its figures
with the recorded row and passed all 29 checks that apply.

Two further draws of the DRC windows (``--seed 2`` and ``--seed 3``, 36 of
the 110 windows each) found no marker beyond a stock block's either.

2 Results
=========

The table below gives the sign-off figures of L6 and L7. Setup and hold are
the worst slacks in the functional mode, and no check has a negative slack,
so every TNS is 0.

===============================  ==============  ==============
Figure                           L6              L7
===============================  ==============  ==============
setup slack, SS                  +62.5 ps        +98.7 ps
hold slack, FF                   +13.0 ps        +12.8 ps
hold slack, SS                   +38.9 ps        +33.7 ps
clock latency, mean at SS        174 ps          181 ps
clock skew                       9.4 ps          12.6 ps
port register skew (limit 50)    3.5 ps          7.2 ps
clock slew at TT (limit 60)      37.3 ps         35.4 ps
static drop, VDD (limit 0.5%)    1.25%           0.27%
static drop, VSS (limit 0.5%)    1.12%           0.27%
DRC markers beyond stock         30              0
router violations                0               0
power                            42.6 mW         42.7 mW
cell area, taps and fill out     2,362 um2       2,350 um2
signal wire                      163.8 mm        169.2 mm
===============================  ==============  ==============

The worst setup path runs from the window loop's tail register
``u_merge.u_window_b.window_tail[0]`` to ``addr_in[1]`` of staging memory 1,
as planned for the loop. The worst hold path at FF is a scan path, from one
flop's QN to the next flop's SI in ``u_merge.u_window_a``. The drop now
peaks on the M4 rails of staging memory 2 (1.9 mV) and no longer on the rows
beside the east column. The shift mode has over 6.2 ns of setup slack and
the same hold slacks.

3 Not checked
=============

The DRC deck ran on three draws of 36 windows, not on the whole die. The
staging memories have no layout, so DRC and LVS take them as their LEF pins,
and their timing rests on one typical view with 10% derate, so the slacks of
their paths are estimates. Power and drop rest on the bench's workload
without cell delays and on 6 mW for each memory. Flat timing with the top
is not part of this run.
