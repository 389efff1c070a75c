.. ==========================================================================
.. lane_02_outline.rst: lane placed in the planned 127 x 100 um outline
.. ==========================================================================

=====================================
L2: planned outline, 38% utilization
=====================================

1 Run
=====

The lane was placed through detailed placement in the outline of the
specification (section 13.1), a core of 2,332 sites by 366 rows (125.9 by
98.8 um) inside a die of 127.0 by 99.9 um. The floorplan check failed on
utilization and on one scan chain.

::

   utilization  FAIL  38.5% (2394 um2 of 6220 um2), target 53% within 1.5 points
   chain        FAIL  trace_scan_chain: scan_in[2] reaches probe_req_index[12]

2 Utilization
=============

The specification sized the lane for 23,400 cells of 0.147 um2 on average
(3,432 um2). The first synthesis gives 13,613 standard cells of 1,995 um2, so
the planned core leaves the cells only 38.5% of its free area. The outline was
derived again from the synthesis (L3).

3 Chain trace
=============

The last flop of chain 2 also drives the port ``probe_req_index[12]``. The
check's trace followed buffers from that flop and stopped at the first output
port it met, which was the functional one. The chain itself was stitched as
intended. The trace now takes the next scan input wherever one is reached, and
ends a chain only at its own scan output.

4 Figures
=========

The table gives the figures of this run beside the derived outline of L3.

===========================  ================  ================
Figure                       127.0 x 99.9 um   109.35 x 99.9 um
===========================  ================  ================
utilization                  38.5%             53.2%
worst setup slack, func      +5.4 ps           +42.5 ps
worst hold slack, func       +14.3 ps          +14.3 ps
===========================  ================  ================

The planned core leaves 59.4 um between the memory columns, against 41.8 um in
the derived one. The worst path, from list a's window tail register to the
enable of a list b memory in the east column, lost 37 ps to the longer wires.
