.. ==========================================================================
.. top_04_narrow_lane.rst: top with the narrower lane
.. ==========================================================================

=====================================
T4: top with the narrower lane
=====================================

The lane's outline moved from 109.35 to 106.11 um (run L4), and the top's L
follows it: a bounding rectangle of 448.44 x 240.34 um with a notch of
224.22 x 119.90 um. The channels between lanes came to 11.39 and 11.97 um.

The gate after scan stitching then stopped on 16 unconstrained endpoints in
the functional mode: the lanes' ``scan_in`` pins and the first flop of each
top chain. The functional constraints cut every path from ``scan_in`` and to
``scan_out``, which left those endpoints with no check at all::

    GATE FAIL constraints: Warning: There are 16 unconstrained endpoints.
      u_lane0/scan_in[0]

The functional constraints now cut only setup on the scan ports, so their hold
checks stay and no endpoint is left untimed.

============================  ==========  ==========
Figure                        T3          T4
============================  ==========  ==========
Die, bounding rectangle       461.40 um   448.44 um
Worst setup slack, clk_core   +89.5 ps    +82.5 ps
Worst setup slack, clk_fab    +554.3 ps   +540.6 ps
Worst hold slack              +19.7 ps    +19.6 ps
Unconstrained endpoints       16          0
============================  ==========  ==========

Not run: clock tree, routing, FF corner, IR drop.
