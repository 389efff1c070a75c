.. ==========================================================================
.. lane_11_outline.rst: lane outline re-derived for 53% utilization
.. ==========================================================================

=====================================================
L16: the lane's outline from placed and routed trials
=====================================================

1 Cause
=======

The clock gates of release 1.1 took the hold multiplexers out of the lane's
register banks, and its placed standard-cell area fell from 2,204 to
1,936 um2 in an outline that stayed at 106.11 x 99.90 um, which left the
lane at 46.6% utilization at placement against the specification's 53%
(run L13). Release 1.2 keeps the lane's height, which the memory column
sets, and chooses its width in whole sites of 0.054 um. The table width of
1,851 sites (101.03 um) holds 1,936 um2 at exactly 53% with no margin, and
the die-area ceiling of 10,200 um2 allows at most 1,870 sites.

Each trial places the lane with its repair and routes it globally in one
width (``make lane-outline-trials``, widths in ``LANE_TRIAL_WIDTHS``), at
the flow's fixed 8 threads. The table that it prints gives the width, the
placed cell area and utilization as the floorplan check counts them, the
gcell edges over their adjusted capacity after the repair on the global
routes, and where they lie.

2 Trials and fixes
==================

With release 1.1's flow every width overflowed. The edges were vertical,
in the channel between the memory columns at y = 24 to 37 um, just above
the write-data drivers and at the lower end of the ping memories' write
pins. Every ping read-data bit of both lists left its memory at y = 5 to
17 um and climbed to the merge logic through that band, past the 256
write-data runs that climb to the pong memories. Widening the channel did
not cure it (3 to 21 edges from 1,875 to 1,910 sites).

==========================================================  ============================================
Fix                                                          Edges at 1,851 / 1,856 / 1,860 / 1,865 / 1,870 sites
==========================================================  ============================================
release 1.1's flow                                           19 / 23 / 10 / 23 / 5
write-data drivers over 80% of the channel, not 50%          22 / 16 / 12 / 9 / 4
ping memories flipped upside down (kept)                     2 / 0 / 1 / 5 / 3
then a repeater for each bit's pong pins (dropped)           9 at 1,851
then soft blockages 2 um wide along the faces (kept)         0 / 1 / 0 / 1 / 1
==========================================================  ============================================

The ping memories now stand upside down (west R180, east MX), so that the
read data of both halves of a list leave the column in one band round the
gap between ping and pong, at y = 39.7 to 64.9 um, and the band under the
ping memories carries only the write data. The edges that remained lay at
the column faces beside that gap. Bit i of a list leaves ping and pong at
the same distance from the gap, so every read multiplexer's two data pins
straddle it and one of its wires crosses it, and the placer put the
multiplexers against the faces. A repeater for each bit's pong write pins,
placed in the middle above its driver, took the write-data runs off the
faces but crossed the merge logic with them, and raised the count to 9; it
was dropped. Soft placement blockages 2 um wide along each face, past its
halo, over the read band keep the placer's cells off the faces there
(``flow/lane/global_place.tcl``); the legalizer may still use the strip,
where the row end caps stand. A first try with partial blockages of 30%
density changed nothing, and a hard blockage stopped detailed placement on
the end caps under it.

With both kept fixes the trials gave the following. Slack is the repaired
setup at SS and hold at FF on the global routes.

======  =========  ===========  ============  ===========  =======================  ==============
Sites   Width, um  Outline um2  Placed, um2   Utilization  Overflowed edges         Slack, ps
======  =========  ===========  ============  ===========  =======================  ==============
1,840   100.44     10,034.0     1,930.4       53.7%        1 (V 60,53)              +32.2 / +15.0
1,843   100.60     10,050.1     1,929.0       53.4%        1 (H 52,76)              +33.5 / +15.0
1,846   100.76     10,066.3     1,927.7       53.2%        3 (faces, y 53 to 76)    +33.4 / +15.1
1,848   100.87     10,077.1     1,930.5       53.1%        2 (V 35,52; V 46,56)     +47.1 / +15.0
1,850   100.98     10,087.9     1,917.6       52.6%        4 (west face, y 50-54)   +43.0 / +15.1
1,851   101.03     10,093.3     1,937.0       53.0%        0                        +43.5 / +15.1
1,852   101.09     10,098.7     1,924.7       52.6%        1 (V 47,24)              +32.1 / +15.0
1,854   101.20     10,109.5     1,931.7       52.6%        1 (V 60,53)              +28.0 / +15.1
1,856   101.30     10,120.3     1,925.1       52.3%        1 (V 35,54)              +35.7 / +15.2
1,858   101.41     10,131.1     1,931.8       52.3%        1 (V 47,24)              +40.3 / +15.0
1,860   101.52     10,141.8     1,927.3       52.1%        0                        +36.3 / +15.2
1,865   101.79     10,168.8     1,927.3       51.7%        1 (V 61,54)              +38.5 / +15.0
1,870   102.06     10,195.8     1,921.3       51.2%        1 (V 38,52)              +42.6 / +15.1
======  =========  ===========  ============  ===========  =======================  ==============

The edge positions are the lower left corners of their gcells in um (H
horizontal, V vertical). Two widths route with no overflowed edge: 1,851
sites at 53.0% and 1,860 sites at 52.1%. The outline is 1,851 sites,
101.034 x 99.900 um (10,093.3 um2), whose placed utilization is the
nearest to 53%. The floorplan check holds the core to 1,851 sites by 366
rows. The lane's 369 south-edge pins are spread evenly over the shorter
edge, 0.268 um apart, alternately on M5 and M3 (0.54 um on each layer),
in the corridor order of release 1.1, and the supply pins and grid are
unchanged. ``doc/figures/sie_lane_congestion.png`` shows the routing
demand of the chosen layout, whose only hot spots are the faces beside
the gap, with no overflowed edge.

Five other placement seeds at 1,851 sites (``make lane-seed-trials``; the
build's seed is the placer's default, 1) left 2, 6, 0, 4 and 4 edges with
seeds 2 to 6, all beside the gap between ping and pong, at the faces or,
for seed 6, across the channel at y = 53 to 54 um. One of the five, seed 4,
routed with none. The zero-overflow route
therefore holds at the flow's fixed seed and thread count only, as in
release 1.1, and the global route stage still stops on any overflow.

3 Results
=========

The whole lane was then built and run through the sign-off command (run
L16, without ``--record``). Every check passed but ``record``, whose
figures had moved from release 1.1's row as they must::

    SIGNOFF FAIL sie_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The table compares L16 with release 1.1's L13. Utilization at placement is
the floorplan check's figure, routed utilization the sign-off command's
cell area over the core less the memories.

=================================  ===================  ===================
Figure                             L13 (release 1.1)    L16
=================================  ===================  ===================
outline                            106.11 x 99.90 um    101.03 x 99.90 um
die area                           10,600.4 um2         10,093.3 um2
utilization at placement           46.6%                53.0%
routed utilization                 53.2%                60.0%
gcell edges over capacity          0                    0
setup slack, SS                    +62.4 ps             +61.5 ps
hold slack, FF                     +11.0 ps             +13.5 ps
clock latency, SS                  200 ps               221 ps
clock skew                         10.5 ps              12.5 ps
static drop, worst rail            0.22%                0.22%
power                              33.3 mW              33.1 mW
cell area, routed                  2,209 um2            2,193 um2
=================================  ===================  ===================

The floorplan check's new outline item was run once on the placed lane of
the 1,860-site trial, where it failed as it must::

    outline      FAIL  101.520 x 99.900 um, core 1860 sites by 366 rows, planned 1851 by 366 with 0.540 um margins

The drop stays at 0.22% against the lane's 0.5% share, although the
lane's power density rose by the width ratio: the rails' drop is set by
the M5 strap pitch, which did not change.

4 Not checked
=============

Only the overflow of the global route was compared between widths; the
trials were not routed in detail. The seed trials were run at 1,851 sites
only. DRC ran on the sign-off command's sampled windows.
