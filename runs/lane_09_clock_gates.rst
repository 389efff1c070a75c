.. ==========================================================================
.. lane_09_clock_gates.rst: gated lane, first power sign-off
.. ==========================================================================

==========================================
L12: clock-gated lane, first sign-off
==========================================

1 Run
=====

The lane RTL of commit 6104a6a clocks its four staging memories through
gates enabled by their chip enables and 21 register banks through gates
enabled by their load conditions (Tuamotu-SIE specification, section 8.1).
Synthesis gave 9,593 cells against 12,769, with the same 3,025 flops,
because each gated bank lost its hold multiplexer. The layout of commit
5be3fde moved each memory's gate beside its clock pin before detailed
placement and let the gates' clock pins join the register tree as sinks,
where release 1.0 had hung the memories on leaf buffers of their own. The
leakage stage of commit 86a7dd8 ran after fill. The whole sign-off run
passed every check but ``record``, whose figures had moved from release
1.0's row::

    FAIL  record       11 of 16 items passed, 0 s
    SIGNOFF FAIL sie_lane (not signed off): 28 passed; failed: record; ...

2 Placement and clock tree
==========================

At the fixed outline the placed cells fill 46.1% of the free core, against
53.1% in L10, so the floorplan check now lists the 53% target as open. The
placer's density went from 0.62 to 0.54 with the utilization, and its
routability aim to 90% of the tracks.

The tree builder balanced the gated and free branches, and the tightest
gate enables came from the window-advance decision. Their figures are
given for the layout of L13, whose stage logs were kept.

Global routing still left 12 gcell edges over capacity ahead of detailed
routing, against 59 in release 1.0. Run L13 (``lane_10_overflow.rst``)
takes them to none.

3 Power
=======

The table below splits the sign-off command's power figure at TT on the
lane bench's workload (``power/instances.tsv`` of each run) into the parts
of the architecture's table. The memories' stated power is 6 mW each and
fixed. Their views charge the clock pin on every edge they receive, so that
part is what the memory gates act on, and it is an estimate, because the
views are typical only.

=====================================  ===========  ===========
Part, mW                               L10 (1.0)    L12
=====================================  ===========  ===========
memories, stated power                 24.00        24.00
memories, their views                  11.38        4.52
clock tree and gates                   1.39         0.85
registers                              3.71         1.97
combinational                          2.21         1.83
total                                  42.70        33.17
views and cells, without stated power  18.70        9.17
of which leakage, in the rows above    0.52         0.52
=====================================  ===========  ===========

The lane is 9.5 mW under release 1.0 and 4.8 mW under its 38.0 mW goal.
The memory gates saved 6.9 mW, the register gates 1.7 mW on the flops and
0.5 mW on the tree. Leakage is almost all the memories' (0.516 mW).

4 Leakage stage
===============

The stage swapped 598 LVT cells to RVT and took 177 swaps back to keep 50
ps of setup at SS. Standard-cell leakage from the kit's tables fell from
5.0 to 4.1 uW at TT and from 56.7 to 48.3 uW at SS. Setup at SS stayed at
+48.3 ps and hold at FF at +12.8 ps in the layout's own timing.

5 Results
=========

=================================  ===========  ===========
Figure                             L10 (1.0)    L12
=================================  ===========  ===========
setup slack, SS                    +98.7 ps     +61.9 ps
hold slack, FF                     +12.8 ps     +12.7 ps
clock latency, mean at SS          181 ps       205 ps
clock skew                         12.6 ps      15.8 ps
port register skew                 7.2 ps       8.6 ps
static drop, worst rail            0.27%        0.22%
cell area                          2,350 um2    2,170 um2
power                              42.7 mW      33.2 mW
=================================  ===========  ===========

6 Not checked
=============

The memory savings rest on the kit's typical-only views, which charge the
clock pin on every edge that reaches it. Crosstalk and DRC beyond the
sampled windows were not checked, as in release 1.0.
