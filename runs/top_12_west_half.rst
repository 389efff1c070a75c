.. ==========================================================================
.. top_12_west_half.rst: top's west half built from the narrower lanes
.. ==========================================================================

=====================================================
T18: the top's west half shrunk with the lanes
=====================================================

1 Change
========

The lanes of release 1.2 are 101.034 um wide (run L16) instead of
106.110 um. The top's floorplan takes the lane's size from its abstract,
and only the west half shrinks. The fetch engine abuts both edges of the
notch, so the notch keeps 224.220 x 119.900 um and every fetch pin keeps its
place relative to the inside corner.

The west half is two lanes and a 12 um channel, 214.068 um. It is rounded
up in steps of the fetch pins' 48 nm track pitch, counted from release
1.1's corner at 224.220 um, so that the north edge's pins stay on their
tracks at the same offsets: 214.092 um. The first routed top at that width
lost its M9 VSS strap at x = 212 to 214 um below the notch's top, which
pdngen cut 0.092 um from the notch's blockage, and the bump above it had no
strap under its pad. The west half therefore grows further in track steps
until the M9 straps beside the notch keep release 1.1's 0.22 um from it:
214.236 um. The strap was still cut there, so two VSS bumps whose pads
cross the notch's west edge are left out of the drop analysis's sources,
as the bump script now says for each (37 VDD and 26 VSS bumps against 37
and 27 in release 1.1).

The northeast arm keeps the notch's width, and its two lanes leave a strip
of 10.25 um. Both ends were placed and routed globally. With the lanes
against the hub and the strip at the far east end, the placed top's total
HPWL was 288,223 um against 292,532 um with the strip at the hub's side, and
the repaired setup on the global routes +65.8 against +61.6 ps at SS (hold
+15.0 ps at FF in both). Every port of those lanes runs west along the
corridor to the hub, so the lanes stand against the hub.

The first routed top read +6.3 ps of hold at FF on the extracted wires, on
shift paths between the dispatcher's stage registers, under release 1.0's
+7.9 ps, and its ECO stage found nothing to mend because it counted only
negative slack. The routed repair now also takes every hold end under
10 ps, and one round took the figure to +15.6 ps before the leakage stage.

2 Results
=========

The floorplan check passed every item, among them the new ``notch_size``
and ``fetch_offsets``::

    outline       PASS  L of 438.456 x 240.340 um, notch 224.220 x 119.900 um
    notch_size    PASS  224.220 x 119.900 um at the lower right, inside corner at 214.236 119.900 um, release 1.1: 224.220 x 119.900 um
    fetch_offsets PASS  259 fetch pins against 259 rows of release 1.1, 0 differ
    channel       PASS  u_lane0 to u_lane1: 11.862 um, at most 12.0
    channel       PASS  u_lane2 to u_lane3: 11.862 um, at most 12.0

``make top-floorplan-fault`` moves ``fetch_tdata[100]`` one track east in
a copy of the placed top's DEF and passes only when ``fetch_offsets`` fails
on that pin, after both new items passed on the unchanged DEF::

    fetch_offsets FAIL  259 fetch pins against 259 rows of release 1.1, 1 differ: fetch_tdata[100] M5 north 8.580 0.000 8.604 0.360 (release 1.1: M5 north 8.532 0.000 8.556 0.360)
    PASS  planted fault: the moved pin fetch_tdata[100] is caught

The whole sign-off run (T18, without
``--record``, with run L16 as the lane's) passed every check but
``levels``, because L16 had failed ``record``, and ``record``, whose
figures had moved from release 1.1's row::

    SIGNOFF FAIL sie_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The own checks on the same files all passed, with flat timing at +20.7 ps
of setup (SS) and +11.2 ps of hold (FF).

=================================  ======================  ======================
Figure                             T15 (release 1.1)       T18
=================================  ======================  ======================
bounding rectangle                 448.440 x 240.340 um    438.456 x 240.340 um
die area                           107,778.1 um2           105,378.5 um2
notch                              224.220 x 119.900 um    224.220 x 119.900 um
top's own cells, placed            2,469 um2               2,474 um2
utilization, sign-off's figure     53.7%                   52.9%
gcell edges over capacity          0                       0
setup slack, SS                    +57.7 ps                +43.5 ps
hold slack, FF                     +9.9 ps                 +11.2 ps
flat setup / hold                  +36.4 / +9.9 ps         +20.7 / +11.2 ps
static drop, worst rail            1.80%                   1.78%
power                              219.0 mW                217.9 mW
probe round trip, bench            6 cycles                6 cycles
channels between lanes             11.39 and 11.97 um      11.86 and 11.86 um
cell area, routed                  2,835 um2               2,749 um2
=================================  ======================  ======================

The worst drop, 12.5 mV (1.78%) on one rail and 11.4 mV (1.62%) on the
other, lies at the stream FIFO memories over the hub's south edge
(memory 1 at 179.7, 137.9 um), away from the two VSS bumps left out at the
notch's west edge. The sign-off report does not name the rails. Setup at SS lost 14 ps. The worst path runs from
``result_tready``, which arrives 550 ps into the cycle, into the reducer's
result entries (``u_reducer.g_entry[0].data[35]``), whose input budget
is counted from the mean clock arrival; it met with 43.5 ps to spare, and
the slack was not chased further.

3 Not checked
=============

Only the two ends of the northeast arm were compared for the strip; its
middle was not tried. DRC ran on the sign-off command's sampled windows
(220 of 1,100). The memories' views are typical only, so power and drop
are estimates.
