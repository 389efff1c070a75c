.. ==========================================================================
.. lane_10_overflow.rst: write-data drivers mid-channel, zero overflow
.. ==========================================================================

============================================================
L13: write-data drivers in the middle, no global overflow
============================================================

1 Cause
=======

Release 1.0 started the lane's detailed routing with 59 gcell edges over
their adjusted capacity, which the detailed router cleared. The gated lane
of L12 still had 3 after the first global route and 12 after the repair on
the global routes. The congested edges were mostly on M3 in a band at
y = 25 to 37 um from x = 35 to 72 um, with the tightest spot at (69.5,
33.1) to (71.8, 35.3) um, in front of the east ping memory's write-data
pins (``wd_in``, 19.5 to 31.8 um above the memory's lower edge).

Each of the 256 write-data bits is driven by one inverter after its
``stage_data_q`` register, and that inverter drives the same pin on all
four staging memories. Its wire costs the placer the same anywhere inside
the box of the four pins, and the register pulled it to the bottom of that
box, on a column edge, level with the ping memory's pins. From there the
bit's cheapest route ran up that column's edge to the pong memory, beside
the read data, and a driver so close to its ping pin also needed hold
padding for the memory's 50 ps of hold, which put about 410 hold buffers in
the same band. Counting the global routes that cross y = 31 um in 2 um
columns gave about 150 write-data runs on top of about 50 read-data runs at
the east edge, and the same at the west edge.

2 Fix
=====

Global placement now starts with each write-data driver held in the middle
half of the channel between the memory columns (x = 43.4 to 62.7 um), in
bit order, one pin span below its ping pin (``flow/lane/global_place.tcl``,
share in ``flow/lane/settings.tcl``). Each bit then runs straight up the
middle, and its ping branch is long enough to need no hold padding. The
drivers are released after placement, and the buffer that the placer's
timing repair puts after each of them is moved beside it, since left where
the placer put it the buffer sat in the band again. The global route stage
now stops if any edge is over capacity when detailed routing would start.

Trials of other levers, each on the full lane flow, are listed below. The
edges are those over capacity after the first route and after the repair.

=================================================================  ======  =============  ==========  ==========
Trial                                                              First   After repair   Setup, SS   Hold, FF
=================================================================  ======  =============  ==========  ==========
L12 layout                                                         3       12             +48.2 ps    +12.8 ps
100 congestion iterations on both routes                           3       12             n/a         n/a
drivers held in the middle, level with their ping pins             9       7              +63.0 ps    +12.7 ps
drivers held one pin span below their ping pins                    2       1              +57.5 ps    +13.2 ps
the same, write-data nets kept from buffering in placement         15      19             +48.4 ps    +13.9 ps
the same, placer's buffers moved beside their drivers (L13)        0       0              +48.4 ps    +11.5 ps
=================================================================  ======  =============  ==========  ==========

Setup and hold are the layout's own figures after detailed routing. Lower
density targets, a routability aim of 80%, partial placement blockages in
front of the memories' data pins and a 3 um halo were tried before the
cause was found, and each left 10 to 43 edges.

3 Results
=========

The first route and the repaired route of L13 have no edge over capacity,
and the router finished with no violation. The repair after global routing
added 449 hold buffers, and the leakage stage then swapped 1,140 cells to
RVT (135 taken back), which took standard-cell leakage from 5.5 to 4.1 uW
at TT and from 61.7 to 49.0 uW at SS. The whole sign-off run, with
``--record``, ended::

    SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===========  ===========  ===========
Figure                             L10 (1.0)    L12          L13
=================================  ===========  ===========  ===========
gcell edges over capacity          59           12           0
setup slack, SS                    +98.7 ps     +61.9 ps     +62.4 ps
hold slack, FF                     +12.8 ps     +12.7 ps     +11.0 ps
clock latency, mean at SS          181 ps       205 ps       200 ps
clock skew                         12.6 ps      15.8 ps      10.5 ps
static drop, worst rail            0.27%        0.22%        0.22%
placed cells                       15,871       13,603       14,331
cell area                          2,350 um2    2,170 um2    2,209 um2
power                              42.7 mW      33.2 mW      33.3 mW
=================================  ===========  ===========  ===========

At SS after the tree, the 2,615 gated flops saw 205.0 to 210.4 ps of
insertion and the 410 free ones 206.1 to 209.2 ps. The tightest gate
enables, after the tree and its repair, were the staging memories' (81.6 to
110.0 ps of slack) and the window registers' (119.1 and 130.2 ps), all from
the window-advance decision. Each memory's gate stands 2.7 to 3.2 um from
its memory's clock pin, with a buffer of the tree between them.

4 Not checked
=============

Other placement seeds of the same flow left 1 or 2 edges over capacity
after repair in four draws out of five. The build is repeatable at its
fixed thread count, and the stage stops on any overflow, so a change that
brings edges back stops the build rather than passing them to detailed
routing. The read-data bits, which must cross the band between ping and
pong, and the hold buffers after global routing are what remains in that
band.
