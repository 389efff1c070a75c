.. ==========================================================================
.. lane_03_placed.rst: lane placed in the derived outline
.. ==========================================================================

=====================================
L3: derived outline, placed lane
=====================================

1 Outline
=========

The height follows from the memory column, and the width from the area of the
first synthesis at 53% standard-cell utilization, counted as standard-cell
area over core area less macro area. The cell area is that of the placed lane
before clock tree synthesis, as the table below builds it up.

===============================================  ============
Item                                             Value
===============================================  ============
standard cells of the first synthesis            1,995.4 um2
scan twins, 3,346 flops at +0.0729 um2 each      243.9 um2
port buffers, 368 BUFx2                          26.8 um2
taps and end caps, 936 cells                     27.3 um2
placement sizing and repair                      85.6 um2
standard cells at placement                      2,379 um2
area for cells at 53%                            4,489 um2
four staging memories, 33.25 x 46.8 um each      6,224.4 um2
core area                                        10,713 um2
core height, 366 rows of 0.27 um                 98.82 um
core width, 10,713 um2 over 98.82 um             108.41 um
core width, down to 2,005 sites of 0.054 um      108.27 um
die, with a 0.54 um margin all round             109.35 x 99.90 um
===============================================  ============

The memory columns stand flush with the north edge of the core. Below them
are 3.2 um of rows (the core's 98.82 um less 93.6 um of memories and the 2 um
halo), through which the pins under the columns escape. The strip between the
columns is 41.8 um wide, 37.8 um after the halos. The memory hold buffers
(about 1,440 BUFx2, 105 um2) and the clock tree come after placement and will
take the utilization to about 56%.

2 Run
=====

The flow ran from synthesis through detailed placement: floorplan, memory
columns with 2 um halos and taps, 369 pins on the south edge 0.291 um apart
alternately on M5 and M3, the grid (M1 rails, M5 and M6 straps, supply pins on
M6), the scan swap of 3,346 flops, timing-driven global placement, stitching
of three chains (1,115, 1,115 and 1,116 flops), a buffer on each port but the
clock, electrical repair and detailed placement. The floorplan check passed
every item, and the placed netlist was proved equal to the RTL with
``scan_en`` held at 0 and the scan outputs removed.

3 Timing
========

At SS with ideal clocks in the functional mode the worst setup slack is
+42.5 ps and no endpoint fails. The worst paths leave the window loop's tail
register and end at the staging memories' enables and addresses.

=======  ========  ======  ===================================================
Slack    Arrival   Cells   Path
=======  ========  ======  ===================================================
+42.5    877.5 ps  15      ``u_merge.u_window_b.window_tail[12]`` to
                           ``u_staging.g_memory[3]`` ``ce_in`` (setup 50 ps)
+60.8    859.2 ps  14      the same start to ``g_memory[1]``
+66.6    862.6 ps  14      ``u_probe.credits[1]`` to ``u_probe.outstanding[9]``,
                           a ripple of nine full-adder carries
+69.8    868.7 ps  16      ``window_tail[12]`` to ``u_window_b.window_ids[105]``
=======  ========  ======  ===================================================

The shift mode has 6.2 ns of setup slack. The worst hold slack in both modes
is +14.3 ps, from ``scan_in[0]`` to the first flop of chain 0. Against the
constraints for layout, which also time ``scan_en`` at 1.0 GHz, the worst
slack is -1.5 ps (TNS -18.6 ps): the buffer tree of ``scan_en`` to the
SDFHx1 scan-enable pins, whose setup time is 108 ps. No sign-off mode has
that path.

The port paths use little of the lane's 370 ps. The slowest input reaches its
register at 116 ps after the port, and the slowest output leaves its register
247 ps before the port (``scan_out[1]``, from the last flop of chain 1).

4 Routing estimate
==================

A trial global route on M2 to M6 (not a stage of the flow) used 33.7% of the
routing resources and left 5 gcell edges over their adjusted capacity, each
with free tracks. M3 is the fullest layer at 49%.

5 Not checked
=============

Clock tree, hold repair, routing, DRC, parasitic extraction and the FF
corner are not part of this run. The sign-off early check of the placed DEF
passed its exceptions, constrained and tap items in both modes. Its sdc items
failed only because the limits name no port budgets (``[[timing.port]]``) to
hold the constraints' 600 ps, drivers and loads against.
