.. ==========================================================================
.. lane_05_routed.rst: first routed lane, memories abutted in each column
.. ==========================================================================

=============================================
L5: first routed lane, abutted memory columns
=============================================

1 Run
=====

The flow ran on from the L4 placement through the new stages: the clock tree
with the staging memories on the register tree and timing repair at SS and FF,
global routing on M2 to M6 with repair on its wires, detailed routing, the
antenna check, fill, the final database and the GDS. The ping and pong
memories of each column stood edge to edge, as in L4.

The tree has 116 LVT buffers under a BUFx12f root, five levels deep, with an
insertion delay of 188 to 192 ps at SS on estimated wires. Each memory is
clocked by a buffer of its own, fed from the net above the leaf buffer nearest
its clock pin. Hung on the leaf net itself, the 25 fF clock pin of a memory
had made it and that leaf's registers 35 ps late. Hold repair at FF with a
15 ps margin added 1,407 buffers, most of them on the memories' write data
and on scan paths from one flop's QN to the next flop's SI.

2 Routing
=========

Global routing used 35.9% of the resources on M2 to M6 and left 22 gcell
edges over their adjusted capacity, each with free tracks. M3 was the
fullest layer at 53%. The detailed router closed all but 8 violations, all on
M4 at the same place in both columns::

    Violations left: 4 Metal Spacing on M4, 2 Lef58SpacingEndOfLine on M4, 2 Short on M4.
      4 at ( 33.69 52.56 ) - ( 33.79 52.66 ): pins or wires hemmed in by obstructions or supply wires
      4 at ( 72.32 52.56 ) - ( 72.42 52.66 ): pins or wires hemmed in by obstructions or supply wires

Both places are the lowest read pin, ``rd_out[0]``, of a pong memory. The
pin lies 48 nm above the memory's lower edge and beside the end of its own
VSS rail, and the ping memory's obstruction ends at that edge. The router
could reach the pin only through the obstruction of one memory or the other.
The cure is a gap between ping and pong (run L6).

3 Timing
========

The first reading of the routed lane timed it with no wires at all, because
the extraction was not handed to the timer, and showed a false hold miss of
21 ps at FF. The flow now extracts with ``-for_timing``. The table below gives
the figures at each stage, setup at SS and hold at FF, with the layout's own
constraints, which also time ``scan_en`` at 1.0 GHz.

==========================  ============  ============
Stage                       Setup, SS     Hold, FF
==========================  ============  ============
clock tree, before repair   -24.5 ps      -22.0 ps
clock tree, repaired        +51.0 ps      +14.8 ps
global route, repaired      +43.0 ps      +15.1 ps
detailed route, extracted   +61.0 ps      +14.1 ps
==========================  ============  ============

4 Not checked
=============

No sign-off run was made on this layout, because it did not route clean.
