.. ==========================================================================
.. rect_01_derivative.rst: the engine in a rectangle, sie_top_rect
.. ==========================================================================

==========================================================
L34, T43, R1, L35, T44 and R2: the rectangle, sie_top_rect
==========================================================

1 What was built and run
========================

Release 1.8 adds the rectangle, ``sie_top_rect``, a second top of 214.236 x
360.240 um built from the L's netlist and lane (Tuamotu-SIE architecture,
section 20, and specification, section 22). The runs are:

* Working builds in the main tree: the rectangle to placement, global route
  and GDS at the first floorplan, a sign-off run of it that failed only the
  ``record`` and ``levels`` items (the lane's own run was not in that build
  folder, so the lanes' power was left out), and a second after the spare
  fix of section 2 that failed only ``record``. The L was rebuilt from its
  floorplan with the two-level scripts.
* L34, T43 and R1: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
  commit 3a2ad18 with an empty build folder: SIGNOFF PASS for ``sie_lane``
  (28 checks), ``sie_top`` (30) and ``sie_top_rect`` (30), OWN CHECKS PASS
  for the L and for the rectangle, the hand-off check passing with its
  manifest of 42 files, and the planted clash of names caught. The final
  DEF files are f806325b... (lane), 1656381b... (L) and 46a0635d...
  (rectangle), the last the working build's.
* L35, T44 and R2: the release runs, ``make signoff SIGNOFF_ARGS=--release``
  on a fresh clone of commit b33d67d (this record, the documents and the
  README) with an empty build folder: SIGNOFF PASS for ``sie_lane`` (29
  checks, record 16 of 16 items), ``sie_top`` (31 checks, record 18 of 18)
  and ``sie_top_rect`` (31 checks, record 18 of 18), OWN CHECKS PASS for
  both tops, the hand-off check passing with its manifest of 42 files at
  that commit and a clean tree, and the planted clash of names caught. The
  final DEF files and every figure are those of L34, T43 and R1. A first
  release attempt on another clone of the same commit stopped in the L's
  ``faults`` check when the machine's disk filled (the sign-off command
  copies the project for each planted fault); old build folders were
  removed and the release runs were made again on a new fresh clone.

CI (``.ci/run`` on a clean clone with an empty home folder) passed on
commit b33d67d beside the release runs, in about ten minutes. A fresh
clone of ``v1.7`` ran ``make all`` to status 0 with T41's and L29's final
DEF files, so release 1.7 stays buildable.

The lane's final DEF in every build has the SHA-256 of L29's
(f806325b...), and the L's has T41's (1656381b...), both after a full
rebuild with the new scripts. Every change to a script that the L runs is
a branch on the outline's shape, so the L's layout did not move.

2 Floorplan
===========

The first floorplan held. The rectangle is the L's three arms in one
column: lanes 2 and 3 at the south (MX), the south corridor of 20.000 um,
the hub band at the L's hub heights (y = 119.900 to 239.800 um), the north
corridor of 19.940 um and lanes 0 and 1 at the north (R0), each pair
11.862 um apart. The bank block keeps revision D's places, and the FIFO
memories stand at the west end of their row, unmirrored, at x = 12.042,
30.402, 48.762 and 67.122 um. The fallback of the plan (the bank block in
two rows) was not needed, since the rectangle placed at +72.1 ps against
the L's +77.2 ps (setup at SS with ideal clocks, flow's report).

The fetch pins take y = 100.236 to 149.772 um of the west edge at 0.192 um,
group 3 lowest, and the clocks, resets, test and scan pins the rest up to
the lowest bank at 0.144 um. The result pins stand on the north edge over
the channel between lanes 0 and 1, and the placer put 121 of the result
slice's 122 cells in that channel.

The first spare layout planned 38 clusters over the hub band, ten grid
cells across. The cells over the gap between slots 1 and 2 straddled bank
columns and had no free place, so a reducer register in that gap was
31.2 um from the nearest cluster, over the 30 um reach (floorplan check,
``spare_reach``). With 43 planned, the band's grid is eleven across, one
cell's centre lies in that gap, and the build holds 42 clusters with every
register within 23.3 um of one.

The floorplan check holds the rectangle with items of its own (outline
against the specification's size, lanes in their arms, channels,
corridors, FIFO row, pin sides and fetch group order), and
``make rect-top-floorplan-fault`` plants six faults (a die one row taller,
lane 1 one lane step east, the north lanes three rows lower, FIFO memory 0
mirrored, a result pin on the east edge, a fetch pin above the lowest bank),
each of which fails its item. The bank faults and the metal-ID faults run on
the rectangle too. The notch items are N/A there.

3 Routes across the bank block
==============================

The north arm's wires cross the bank block on their way to the hub's
logic. The table reads the global routes of the rectangle's
``11_global_route`` stage across the bank block's north and south edges
(``reports/11_crossings.rpt``): gcell routes that cross each edge on each
vertical layer, over the bank columns and in the gaps between them (slot
channels, the gaps between slot pairs and the ends). Tracks are the layer's
track count over the same spans, before the supply straps take theirs.

===========  =====  ============  ============  ============  ============
Edge         Layer  Over banks    Tracks        In gaps       Tracks
===========  =====  ============  ============  ============  ============
north        M3     0             3,712         673           2,239
north        M5     38            2,784         273           1,679
north        M7     220           2,088         211           1,259
south        M3     0             3,712         423           2,239
south        M5     0             2,784         214           1,679
south        M7     79            2,088         150           1,259
===========  =====  ============  ============  ============  ============

Over the banks only M7 carries routes in number (220 at the north edge, of
2,088 tracks), with a few on M5 (38); M3 is blocked by the banks. The rest
cross in the channels and gaps. No gcell edge was over capacity, before or
after the global route's repair, and the detailed route ended with 0
violations.

4 Timing and the clock tree
===========================

The rectangle's constraints and port budgets are the L's. Its paths are
shorter: the north lanes' pins are 20 um from the bank block rather than
across the corridor along the notch, and the design's wire length is
296,430 um against T41's 320,399 um. The table gives each group's worst
setup slack at SS in the period read of the rectangle's routed top alone,
lanes as their timing views, with ``clk_core`` at 909 ps
(``make period-read READ_SLACK_LIMIT=100`` with ``TOP_LEVEL=sie_top_rect``;
the whole table is ``rect_01_derivative_table.txt``), beside T41's.

=================================  ============  ============
Group, top alone                   T41 (L)       Rectangle
=================================  ============  ============
result port                        +66.5 ps      +79.2 ps
reducer                            +50.7 ps      +50.3 ps
FIFO read side                     +61.7 ps      +61.4 ps
decoder                            +52.7 ps      +59.7 ps
dispatcher                         +51.0 ps      +53.2 ps
crossbar request FIFO              +50.3 ps      +50.1 ps
hub cache read stage               +58.3 ps      +62.5 ps
probe paths across the corner      +102.4 ps     +211.3 ps
=================================  ============  ============

Every top path of the rectangle is at least +50.1 ps alone, and the read's
flat timing gives +41.0 ps at SS (inside a lane, as in T41) and +14.1 ps at
FF. The closest group is the crossbar request FIFO's clock-gate enables,
0.2 ps closer than in the L, and the reducer's pair sum.

The own flat timing check of the sign-off run wrote the rectangle's times
at the lane pins (SS, ps from the lane's mean clock arrival). Every one is
within the lane's port budget, with more room than in the L.

=============  ===========  ===========  ==========
Group, ps      T41 (L)      Rectangle    Budget
=============  ===========  ===========  ==========
stage in       458.5        386.2        570
task in        561.2        498.2        570
probe_rsp in   512.7        338.8        660
probe_credit   523.0        305.6        660
rst_core_n in  450.4        451.9        660
count out      544.7        372.0        600
probe_req out  600.6        519.2        660
=============  ===========  ===========  ==========

The clock pins stand on the west edge at y = 150 to 155 um, beside the hub
band's logic. The tree's figures come from the clock tree stage's report
(SS, before routing) and from sign-off's port-register arrivals.

=====================================  ==============  ==============
Clock tree                             L               Rectangle
=====================================  ==============  ==============
``clk_core`` latency, all sinks        183.6 to 434.7  148.6 to 386.6
                                       ps              ps
``clk_core`` registers' spread         83.2 ps         77.2 ps
``clk_core`` mean arrival, registers   411.9 ps        361.2 ps
``clk_fab`` latency, all sinks         226.9 to 240.4  155.0 to 161.1
                                       ps              ps
``clk_core`` port registers, SS        391.5 ps mean,  346.5 ps mean,
(sign-off)                             16.3 ps skew    8.5 ps skew
=====================================  ==============  ==============

The sinks' range includes the lanes' clock pins, which the tree reaches
early by the lanes' own insertion delay. The lanes' clock pins are about
150 ps into the tree in the rectangle against 184 ps in the L.

5 Power and IR
==============

The power is the sign-off command's figure on the bench's workload at
0.909 ns. "Macros" counts the memories' view power with their stated power,
and the lanes at 33.79 mW each. The parts of the standard cells are read
from sign-off's instance table, clock buffers and gates as clock.

=====================  ==========  ==========
Part, mW               T41 (L)     Rectangle
=====================  ==========  ==========
total (goal 250)       239.92      239.44
macros                 233.77      233.76
clock                  1.30        1.36
sequential             1.40        1.41
combinational          3.45        2.90
of which leakage       2.61        2.61
=====================  ==========  ==========

The netlist is the L's, so the power differs only in the wires: the
combinational cells drive 7% less wire.

The grid-stage drop analysis (``make top-grid-drop``) read the grid before
the first full build, with each part's power from T41 and the top's cells
spread over the rows.

=================  ==================  ==================
Grid stage         L                   Rectangle
=================  ==================  ==================
VDD, worst         1.82%, FIFO mem 2   1.88%, FIFO mem 2
VSS, worst         1.50%, lane 3       1.57%, FIFO mem 2
bumps              35 VDD, 26 VSS      28 VDD, 28 VSS
=================  ==================  ==================

The step reads the L's VDD within 0.02 points of T41's sign-off figure and
its VSS 0.3 points low, because the layout tool joins a hardened block's
pins to the grid more closely than sign-off's analysis does. At 1.88%, under
the 2.2% aim, the rectangle's grid was left as the L's. The step stops on a
rail over the 2.5% share; a copy of the rectangle's grid stage with most M8
and M9 straps removed read 3.88% and stopped, in a run made once by hand
and not kept as a target.

Sign-off's static drop of the rectangle is 1.88% on VDD, at FIFO memory 2
(52.9, 137.9 um), and 1.86% on VSS, in lane 2, against the top's 2.5% share
and the 2.2% aim (T41: 1.84% at FIFO memory 3 and 1.81% in lane 2). The
scaling of T41's drop by 35/28 to about 2.3% did not hold: the L's worst
spot was set by the FIFO row beside the notch's corner, not by the bump
count, and in the rectangle the worst spot moved west with the FIFO
memories, midway between the bump columns at x = 28 and 78 um. The drop
map is ``doc/figures/sie_top_rect_ir.png`` (``make rect-top-ir-map``).

6 Before and after
==================

The table sets the rectangle beside the lane and the L of revision D. The
rectangle's figures are those of the working build's sign-off and own
checks, whose final DEF R1 gave again.

=====================  ============  ============  ============  ============
Figure                 Lane (L29,    L (T41,       L (T43)       Rectangle
                       L34)          release 1.7)                (R1)
=====================  ============  ============  ============  ============
setup slack, SS        +38.7 ps      +53.8 ps      +53.8 ps      +55.0 ps
hold slack, FF         +6.2 ps       +13.5 ps      +13.5 ps      +13.0 ps
flat setup (SS), own   n/a           +50.3 ps      +50.3 ps      +50.3 ps
flat hold (FF), own    n/a           +13.5 ps      +13.5 ps      +13.0 ps
top paths alone        n/a           +50.3 ps      +50.3 ps      +50.1 ps
static IR drop         0.22%         1.84%         1.84%         1.88%
power, workload        33.8 mW       239.92 mW     239.92 mW     239.44 mW
cell area, routed      2,111.2 um2   3,059.3 um2   3,059.3 um2   2,974.1 um2
SLVT share             0.2%          8.6%          8.6%          8.2%
wire length            n/a           320,399 um    320,399 um    296,430 um
die, bounding box      10,093.3 um2  105,378 um2   105,378 um2   77,176 um2
probe round trip       n/a           6 cycles      6 cycles      6 cycles
spare clusters         20            41            41            42
=====================  ============  ============  ============  ============

The L's figures in T43 are T41's, as its DEF is. The die's figure is
sign-off's, the bounding box; the L's own area less the notch is
78,494.5 um2. The lane's hold is its
worst in either mode (shift); its functional hold is +11.8 ps. The probe
round trip is 6 cycles in the top bench on the RTL and in the lane monitors
on the rectangle's final netlist.

7 Report excerpts
=================

From R1's sign-off log and the same run's own checks and hand-off check::

    SIGNOFF PASS sie_top_rect: 30 passed; not applicable: frozen, antenna, rebuilt, record
    drop/VDD 1.883 % (at most 2.5), 13.2 mV at u_stream_fifo.g_memory[2].u_memory.u_macro (52.942, 137.856)
    drop/VSS 1.8636 % (at most 2.5), 13 mV at u_lane2 (50.517, 50.247)
    total 239.4 mW on the run test=workload, mode func, corner TT
    setup/func/SS 0.055041 ns (at least 0), u_reducer.lane_epoch[1]$_DFF_P_/QN to u_reducer.pair_low[1][9]$_DFF_P_/D
    PASS  flat func  FF hold  WNS     13.0 ps TNS       0.0 ps (extracted parasitics, propagated clocks)
    PASS  SLVT share sie_top_rect: 1841 of 22424 standard cells, 8.2%, at most 25% (LVT 518, RVT 20065)
    OWN CHECKS PASS sie_top_rect
    PASS  handoff sie_top_rect func FF: 0 errors, 31 warnings, 0 unmatched names; setup 191.7 ps, hold 14.1 ps
    PASS  names: 28 names of 3 levels and the kit, none defined by two
    PASS  planted fault: the names check fails on sie_top defined by both tops

8 Not checked
=============

The memories' views are typical only, so power, the drop and paths through
the memories are estimates, as for the L. The crossing report counts
tracks before the supply straps and is a reading, not a check; the global
route's own capacity check is what stops the flow. The grid-stage drop
step's stop was seen on one hand-made input only. The rectangle's spare
clusters, like the L's, have not been used by an ECO.
