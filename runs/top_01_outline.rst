.. ==========================================================================
.. top_01_outline.rst: top outline from the lane, grid channel at the north edge
.. ==========================================================================

======================================
T1: outline from the lane, grid repair
======================================

1 Outline
=========

The plan sized the L for a lane of about 127 x 100 um. The placed lane came
out at 109.35 x 99.90 um, so the top was derived again from that outline and
the memory shapes, as the table below shows.

===============================================  ===================
Item                                             Value
===============================================  ===================
lane outline                                     109.350 x 99.900 um
channel between the two lanes of an arm          12.0 um at most
quadrant width, 2 x 109.35 + 12                  230.70 um
corridor, staging bus and lane ports             20.0 um
quadrant height, 99.90 + 20                      119.90 um
notch (the lower right quadrant)                 230.70 x 119.90 um
bounding rectangle, 2 x 230.70 by 2 x 119.90     461.40 x 239.80 um
margin under the north edge (two rows)           0.54 um
die                                              461.40 x 240.34 um
hub (northwest quadrant)                         230.70 x 120.44 um
bank pair, 2 x 16.72 + 10 um bit select          43.44 um
four pairs on centres at 1/8, 3/8, 5/8, 7/8      14.2 um between pairs
FIFO row, 4 x (8.36 + 10) + 12 um to the corner  85.4 um
===============================================  ===================

The 20 um corridor holds the 256-bit staging bus of its arm and the lanes'
task, probe and count ports, about 400 nets, on 416 M4 and 312 M6 tracks.
The cache banks stand flush with the top row, 84 um tall in the hub's
120.44 um, which leaves a 36 um band above the south corridor for the
crossbar, dispatcher, decoder and the FIFO row.

2 Failure
=========

The first run stopped in the grid stage.

::

   [WARNING PDN-0178] Remaining channel (167.9400, 238.9410) - (178.0380, 239.7690) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The 69 result pins stand on M5 in the 14.2 um gap between bank pairs 2 and 3
and fill it at a 0.144 um pitch. Their stubs cut the M5 straps short of the
top row, whose rails in the gap then had no strap to reach.

3 Fix
=====

The core now stops two rows (0.54 um) under the die's north edge, so the
pin stubs end above the top row's rails. The die grew from 239.80 to
240.34 um, and the north corridor is 19.96 um, against 20.00 um in the
south.

=========================  ==============  ==============
Figure                     before          after
=========================  ==============  ==============
die height                 239.80 um       240.34 um
top row's upper rail       239.76 um       239.76 um
result pin stubs           239.44-239.80   239.98-240.34
grid stage                 PDN-0179        passes
=========================  ==============  ==============

4 Not checked
=============

The grid's M8 and M9 pitch (25 um, 1.6 um straps) is not yet held to the
2.5% drop limit; no drop analysis has run on the top.
