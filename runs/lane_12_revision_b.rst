.. ==========================================================================
.. lane_12_revision_b.rst: lane routability and spares of revision B
.. ==========================================================================

=======================================================
L21: the lane's global route at six seeds, with spares
=======================================================

1 Cause
=======

Release 1.2's lane reached the global route with no gcell edge over its
adjusted capacity at its release seed only (run L16). At the height of the
gap between the ping and pong memories about 1,000 wires cross one line of
the channel: a crossing for every read bit of both columns, since each
bit's ping and pong pins lie at the same distance from the gap, a run for
every write bit from its ping pins up to its pong pins, and some 400 logic
nets. With a quarter of the tracks held back that line has about 1,070.
The write-data drivers were held one pin span below their ping pins, where
a bit's tree is as short with its run at any column, and the router put 244
of the 256 runs on the west face, into the mouth of the gap. Seed 3's
report, release 1.3::

   violation type: Vertical congestion ... capacity:20 usage:21 ... bbox = (34.7700, 51.8700) - (35.3400, 52.4400)
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The gap itself is not the cause: it is 0.504 um wide as built and carries 5
to 9 nets on its M4 tracks at any seed.

2 Fixes
=======

Each change below was judged at the global route, over the release seed
and seeds 2 to 6.

1. The write-data drivers stand one row above their ping pins, so that each
   run is shortest at the driver's own column and takes the nearer face
   (110 west and 141 east at the release seed), and M3 to M6 hold back 15%
   of their tracks instead of 25%. Without spares every seed was then clean,
   but neither change cleared every seed alone.
2. With the 20 spare clusters in the merge region, the release seed left 3
   single edges in the merge region and at the column faces, each a track
   over with free tracks left. More than half of the lane's hold buffers sit
   on scan hops from one flop's QN to the next one's SI. Hold repair may now
   use the kit's delay cells, which took some 600 hold cells off, and M2
   holds back 20%. The release seed still left one edge.
3. The first global route follows congestion alone
   (``-critical_nets_percentage 0``). Routed by slack, the critical tenth
   of the nets took the shortest way through the busiest gcells. The
   release seed and seeds 2, 4 and 5 were then clean, seeds 3 and 6 left one
   edge each, at the west face in the write-data band and at the gap's
   height by the east face.
4. M3 to M6 hold back a tenth of their tracks. Every seed is then clean.

A lower routability target for the placer (0.85 for 0.90) left 2 edges at
the release seed and was not kept.

3 Result
========

Overflow is the number of gcell edges over their adjusted capacity after
the repair on the global routes, and setup and hold the worst slacks that
the global route stage prints after that repair (SS and FF). Utilization
is placed cell area over the core less the memories, as the seed table
counts it. Before is release 1.3's lane. After is revision B's, with the
spares; its release seed is the build's, at 8 threads, and the other seeds
ran with ``make lane-seed-trials`` at 2 or 3 threads each.

====  ===============  ================  ===============  ==============  ===============  ==============
Seed  Overflow before  Setup before, ps  Hold before, ps  Overflow after  Setup after, ps  Hold after, ps
====  ===============  ================  ===============  ==============  ===============  ==============
1     0                +43.5             +15.1            0               +32.9            +15.1
2     2                +40.7             +15.0            0               +39.0            +15.2
3     6                +37.1             +15.1            0               +45.5            +15.2
4     0                +45.3             +15.0            0               +31.4            +15.1
5     4                +38.5             +15.1            0               +48.3            +15.0
6     4                +26.6             +15.0            0               +34.2            +15.1
====  ===============  ================  ===============  ==============  ===============  ==============

Seed 1 is the placer's default, the build's. Placed utilization after is
53.4% to 53.8% in the seed table and 53.5% in the floorplan check, which
counts the 34 um2 of spares (before: 52.6% to 53.0%). At the release seed
the lane routes with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   mode func corner SS setup_slack_ps 43.2 tns_ps 0.0 hold_slack_ps 42.1 hold_tns_ps 0.0
   mode func corner FF setup_slack_ps 230.1 tns_ps 0.0 hold_slack_ps 13.1 hold_tns_ps 0.0

The congestion picture (``doc/figures/sie_lane_congestion.png``, ``make
lane-congestion-picture``) shows the release seed's demand, estimated from
the placed pins, with no overflow marker. It cannot show where the write
runs went, since it draws pin boxes and not routes.

Setup at the global route moved by -10.6 ps at the release seed and by
-13.9 to +9.8 ps at the other seeds. The sign-off figures of the whole
lane are in the release's record (run L22). Detailed routing was run at the
release seed only. The trials at other seeds ran at fewer threads than the
build, so their placements are not those that the build would give at 8.
