.. ==========================================================================
.. integration.rst: hand-off notes for chip integration
.. ==========================================================================

==============================
Tuamotu-SIE integration notes
==============================

1 Block
=======

Tuamotu-SIE is delivered as one hardened top, ``sie_top``, which holds four
instances of the hardened lane partition, ``sie_lane`` (``u_lane0`` to
``u_lane3``). The top is an L in a bounding rectangle of 438.456 by 240.340
um, with a notch of 224.220 by 119.900 um at the lower right that the fetch
engine fills. Release 1.2 narrowed the lane to 101.034 by 99.900 um and the
top's west half with it, and kept the notch and the fetch pins' places
relative to its inside corner (Tuamotu-SIE specification, section 13.3).
The outlines are fixed again. Release 1.3 was release 1.2's lane and
release 1.2's routed top after ECO 1, a functional change of the
configuration map made on that top's routed database. Release 1.4,
revision B, is a full build of both levels with release 1.3's function in
the RTL, spare cells at each level and a metal-programmable field in
``REVISION``, in the same outlines and pins (section 10). Release 1.5 is
revision B's lane and revision B's routed top after ECO 2, a metal-only
change of the error reports (section 11). Release 1.6, revision C, is a
full build of both levels with release 1.5's function, closed with
``clk_core`` at 0.909 ns (section 12). Release 1.7, revision D, is a full
build of both levels with release 1.6's function and the hub cache on
sixteen fakeram_256x64 banks, after the second memory release withdrew
fakeram_256x128 (sections 7 and 13). Release 1.8 adds a second top,
``sie_top_rect``, the same engine in a rectangle of 214.236 by 360.240 um
for a tile that places the fetch engine along the engine's west edge
(section 14). The design is specified in Tuamotu-SIE
specification, and its ports, packets, registers and results in Tuamotu-SIE
interface.

1.1 Deliverables
----------------

``make handoff`` builds the hand-off folder, ``build/handoff``, from a clean
checkout with the installed tools. It holds one folder for each level and the
kit files that both share, as listed below.

======================================  =============================================  ==============================
File                                    Content                                        Written by
======================================  =============================================  ==============================
``sie_lane/sie_lane.odb``               routed lane database                           ``flow/lane/final.tcl``
``sie_lane/sie_lane.def``               routed lane, DEF                               ``flow/lane/final.tcl``
``sie_lane/sie_lane.gds``               lane layout, staging memories as empty cells   ``flow/common/stream_gds.py``
``sie_lane/sie_lane.lef``               lane outline, pins and obstructions            ``flow/lane/abstract.tcl``
``sie_lane/sie_lane_{SS,TT,FF}.lib``    lane timing, one file for each corner          ``flow/lane/abstract.tcl``
``sie_lane/sie_lane.v``                 final lane netlist, scan chains stitched       ``flow/lane/final.tcl``
``sie_lane/sie_lane_{SS,FF}.spef``      lane parasitics at the slow and fast corner    ``flow/handoff/extract.tcl``
``sie_lane/sie_lane_{func,shift}.sdc``  lane constraints, one file for each mode        ``flow/handoff/write_sdc.tcl``
``sie_lane/sie_lane_spares.csv``        the lane's spare cells and their places        ``flow/handoff/spare_map.tcl``
``sie_top/sie_top.odb``                 routed top database                            ``flow/top/final.tcl``
``sie_top/sie_top.def``                 routed top, DEF                                ``flow/top/final.tcl``
``sie_top/sie_top.gds``                 top layout with the four lanes merged          ``flow/top/stream_gds.py``
``sie_top/sie_top.lef``                 top outline, pins and obstructions             ``flow/top/handoff.tcl``
``sie_top/sie_top_{SS,TT,FF}.lib``      top timing, one file for each corner           ``flow/top/handoff.tcl``
``sie_top/sie_top.v``                   final top netlist, lanes as instances          ``flow/top/final.tcl``
``sie_top/sie_top_{SS,FF}.spef``        top parasitics at the slow and fast corner     ``flow/handoff/extract.tcl``
``sie_top/sie_top_{func,shift}.sdc``    top constraints, one file for each mode        ``flow/handoff/write_sdc.tcl``
``sie_top/sie_top_spares.csv``          the top's spare cells and each lane            ``flow/handoff/spare_map.tcl``
                                        instance's, in top coordinates
``sie_top/sie_top_metal_id.csv``        the metal-ID ties and the tie of each bit      ``flow/handoff/metal_id_map.tcl``
``sie_top_rect/sie_top_rect.*``         the rectangle's DEF, GDS, LEF, Liberty,        the L's scripts, then
                                        netlist, SPEF, SDC, spare and metal-ID maps,   ``flow/handoff/rename_design.tcl``
                                        under the rectangle's name (section 14)        or ``rename_gds.py``
``withdraw_macros.tcl``                 writes the run-time macro list without         repository
                                        fakeram7_256x256 and fakeram_256x128
``macros.txt``                          run-time macro list of the installed kit       ``withdraw_macros.tcl``
``manifest.csv``                        size, SHA-256, writing script and commit of    ``flow/handoff/manifest.tcl``
                                        every other file
======================================  =============================================  ==============================

The databases are in the layout tool's own format, and other tools read the
DEF. The kit's memories have no layout, so their cells are empty in both GDS
files.

The SDC files stand alone. They are the mode's constraints as read on the
routed level, with the clocks propagated and each port delay counted from one
register clock pin near the mean clock arrival (``-reference_pin``). They read
in a static timing tool with the folder and the kit only.

The ASAP7 platform gives one set of extraction rules with a single model. The
slow and fast SPEF files of a level therefore hold the same parasitics, and
only the Liberty files differ between the corners. The via resistances are the
layout database's.

The manifest records the commit of the checkout that built the folder and
whether its working tree had changes. A folder built from a tree with changes
is not a release. ``make handoff-check`` compares every file with the
manifest, then reads each level afresh in OpenROAD, one mode and corner to a
session. A level reads its own netlist, SPEF and SDC from the folder, the lanes
as their LEF and Liberty, and the kit's cells and memories. It fails on a
missing or changed file, a read error, a name in the constraints that matches
nothing, a loaded net without parasitics or a negative slack. It then reads
every level's LEF macros, Liberty cells, GDS top cells and netlist modules
side by side and fails on a name that two levels define. Where a file is
written under the module's name and renamed for the folder, the manifest
names both scripts.

1.2 Releases
------------

A release's hand-off folder is built by ``make handoff`` in a fresh clone
checked out at the release's commit, with an empty build folder; the
manifest then names that commit with a clean tree. The table gives each
release's commit and the levels that its sign-off runs judged; Tuamotu-SIE
releases, sections 1 to 3, gives its runs and what each commit builds.

=======  ==========================================  ===============================
Release  Commit                                      Levels signed off
=======  ==========================================  ===============================
1.0      be8e7fb952b5cdf711dd4808953aba7d4441693f    ``sie_lane``, ``sie_top``
1.1      813b48d5b99d1a050881438af6cc9c1e9eaf8651    ``sie_lane``, ``sie_top``
1.2      88aa1cff7b1535652aec3b10d0d5a3a96370a18c    ``sie_lane``, ``sie_top``
1.3      d9f3c26c7e72d6332f454e24b15bb0a9bfdfb390    ``sie_lane``, ``sie_top``, ``sie_top_eco1``
1.4      42b14d2a172bf0576f46a6cc1099dd32e1e8daef    ``sie_lane``, ``sie_top``
1.5      d111e4deabfd400aa535c67a24b357f4d868ef45    ``sie_lane``, ``sie_top``, ``sie_top_eco2``
1.6      b61fa94481bfed426745e20f48ec77455e05e3e1    ``sie_lane``, ``sie_top``
1.7      b6b11dab93b8cd650ee90b7fee1bce47f9b31ec0    ``sie_lane``, ``sie_top``
1.8      2efdecfa8d6e989592d90dfb0704ac793f8fdfb9    ``sie_lane``, ``sie_top``, ``sie_top_rect``
1.9      4853b6102129d1a807b43a97159a395206f2ee06    ``sie_lane``, ``sie_top``, ``sie_top_rect``
1.10     69cab3d1d20a0d4a772d698018247d89f1345562    ``sie_lane``, ``sie_top``, ``sie_top_rect``
1.11     15e12e3b8e4d73e21ae54b405e846db8008ac70e    ``sie_lane``, ``sie_top``, ``sie_top_rect``
1.12     68b29ef1c1e05843c1ca146ba6ec91183f61bb20    ``sie_lane``, ``sie_top``, ``sie_top_rect``
=======  ==========================================  ===============================

2 Pins
======

All signal pins are on the outline edges listed below. The notch gets no
rows, straps or routing, and the fetch engine abuts the two notch edges.

=======================  =====================  ===========================================
Edge                     Position               Pins, in order
=======================  =====================  ===========================================
west                     y = 103 to 153 um      ``scan_in[15:0]``, ``clk_core``,
                                                ``clk_fab``, ``rst_core_n``, ``rst_fab_n``,
                                                ``test_mode``, ``scan_en``,
                                                ``scan_out[15:0]``
notch west, x = 214 um   y = 100 to 120 um      ``fetch_tdata[63:0]``, ``fetch_tvalid``,
                                                ``fetch_tlast``, ``fetch_tready``
notch north, y = 120 um  x = 216 to 263 um      ``fetch_tdata[127:64]``,
                                                ``fetch_tdata[191:128]``,
                                                ``fetch_tdata[255:192]``, each group from
                                                its top bit down
north                    between slots 2        ``result_tdata[63:0]``,
                         and 3                  ``result_tuser[1:0]``, ``result_tlast``,
                                                ``result_tvalid``, ``result_tready``
=======================  =====================  ===========================================

Pins run from south to north on the west edges, on M4, and from west to east
on the north edges, on M5. Buses run from bit 0 up except in the north notch
window. The fetch engine's pins must face the notch pins in
the same order. The top routes signals on M1 to M7, and M8 and M9 carry its
power grid, so chip signals are routed around the block.

The block is timed with the port budgets, drivers and loads of Tuamotu-SIE
specification, section 15, and the chip must meet them at the pins.

2.1 Fetch stream pin order
--------------------------

The fetch stream enters on the two notch edges at the inside corner of the L.
The pins were read from the routed top's DEF (``sie_top/sie_top.def``) and are
placed by ``flow/top/pins.tcl`` as listed below. Positions are pin centres in
top coordinates.

================================  =====  ================================  =========  =====================================
Edge                              Layer  Span                              Pitch      Order, first to last
================================  =====  ================================  =========  =====================================
notch west, x = 214.236 um        M4     y = 100.380 to 119.388 um         0.288 um   ``fetch_tdata[0]`` to
                                                                                      ``fetch_tdata[63]``, ``fetch_tvalid``,
                                                                                      ``fetch_tlast``, ``fetch_tready``,
                                                                                      from south to north
notch north, y = 119.900 um       M5     x = 216.300 to 262.140 um         0.240 um   ``fetch_tdata[127]`` down to
                                                                                      ``fetch_tdata[64]``, then
                                                                                      ``fetch_tdata[191]`` down to
                                                                                      ``fetch_tdata[128]``, then
                                                                                      ``fetch_tdata[255]`` down to
                                                                                      ``fetch_tdata[192]``, from west to east
================================  =====  ================================  =========  =====================================

Each 64-bit group on the north edge runs from its top bit down, so that it
turns west into its FIFO memory's pins without crossing itself. The fetch
engine's pins must face these pins in the same order.

Relative to the inside corner, at (214.236, 119.900) um in release 1.2 and
(224.220, 119.900) um in release 1.1, every fetch pin stands where it stood
in release 1.1: the west edge's pin centres from 19.520 to 0.512 um below
the corner, and the north edge's from 2.064 to 47.904 um east of it (run
T18). The fetch engine therefore abuts as before and only moves west with
the corner. The top's floorplan check compares every fetch pin's shape
with release 1.1's, kept in ``flow/top/fetch_pins_release_1_1.txt``.

2.2 Lane abstract
-----------------

The lane's LEF (``sie_lane/sie_lane.lef``) is 101.034 by 99.900 um
(release 1.1: 106.110 by 99.900 um). Its 369 signal pins lie on the south
edge, one every 0.268 um, alternately on M5 and M3, in the order of the
top's corridor. The positions below are pin centres in lane coordinates
from the routed lane's DEF (run L16). Its supply pins are the M6 straps,
unchanged in pitch.

======================  =====  =========================
Group                   Pins   x, um
======================  =====  =========================
clock, reset and scan   10     1.116 to 3.537
``stage_*``             265    3.804 to 74.652
``task_*``              58     74.925 to 90.252
``probe_*``             22     90.513 to 96.156
``count_*``             14     96.417 to 99.900
======================  =====  =========================

3 Clocks
========

The two functional clocks are asynchronous to each other. The insertion delay
of each clock, from its pin to the registers, is given below as the earliest
and the latest arrival of the views' clock tree arcs at a 20 ps input
transition, from the views of runs L16 and T18 (release 1.2). The top's
``clk_core`` figures include the lanes' trees.

============  ======  =========================  =========================  =========================  ==================================
Clock         Level   SS, ps                     TT, ps                     FF, ps                     Source
============  ======  =========================  =========================  =========================  ==================================
``clk_core``  lane    187.1 to 214.1             140.3 to 160.1             112.8 to 129.9             ``sie_lane/sie_lane_{SS,TT,FF}.lib``
``clk_core``  top     339.3 to 389.0             250.6 to 298.0             199.6 to 246.5             ``sie_top/sie_top_{SS,TT,FF}.lib``
``clk_fab``   top     196.5 to 211.9             150.6 to 161.7             123.0 to 133.6             ``sie_top/sie_top_{SS,TT,FF}.lib``
============  ======  =========================  =========================  =========================  ==================================

In release 1.1 (runs L13 and T15) the lane's ``clk_core`` arrived at SS
from 176.1 to 207.1 ps and the top's from 354.0 to 411.2 ps. The narrower
lane's tree arrives about 9 ps later, and the top's about 20 ps earlier,
because the hub and the far lanes stand nearer each other. Most registers
and every memory are clocked through clock gates (Tuamotu-SIE
specification, section 8.1), and the trees are built through the gates.
The layout's own timing after each level's clock tree, with placement
parasitics, split the registers at SS into gated and free branches as
follows.

============  ======  ======  =========  ====================  ==========  ======
Clock         Level   Branch  Registers  Insertion, ps         Skew, ps    Run
============  ======  ======  =========  ====================  ==========  ======
``clk_core``  lane    free    410        226.8 to 230.0        3.2         L16
``clk_core``  lane    gated   2,615      225.1 to 231.2        6.1         L16
``clk_core``  top     free    274        383.2 to 390.9        7.7         T18
``clk_core``  top     gated   2,530      388.6 to 408.2        19.6        T18
``clk_fab``   top     free    102        221.9 to 222.6        0.7         T18
``clk_fab``   top     gated   271        221.2 to 228.0        6.8         T18
============  ======  ======  =========  ====================  ==========  ======

Each memory's gate stands within 4.4 um of the memory's clock pin (runs
L16 and T18). A gate
passes no clock while its enable is low, so the memories and gated banks
see edges only when they are accessed or loaded. In shift mode ``scan_en``
holds every gate open.

The periods are 1.000 ns for ``clk_core`` and 1.333 ns for ``clk_fab`` in the
functional mode, and 10 ns for both in scan shift. From release 1.6
``clk_core`` runs at 0.909 ns (section 12).

4 Resets
========

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous to both
clocks. Both clocks must run while either reset is held. The lengths below are
derived in Tuamotu-SIE specification, section 11, and what each reset does at
the ports is given in Tuamotu-SIE interface, section 9.

=======================================  ==============  ======================================
Item                                     Value           Note
=======================================  ==============  ======================================
minimum low time, each reset             16 ns           alone or together, in either order
same, in ``clk_core`` cycles             18              at 0.909 ns; 16 at 1.000 ns
same, in ``clk_fab`` cycles              12
``fetch_tready`` low after a core        up to 18.0 ns   6 ``clk_core`` + 9 ``clk_fab``
reset is released                                        cycles, while the stream FIFO clear
                                                         finishes; 17.5 ns at 0.909 ns
``fetch_tready`` low after a fabric      up to 22.7 ns   4 ``clk_core`` + 14 ``clk_fab``
reset is released                                        cycles; 22.3 ns at 0.909 ns
``fetch_tready`` low after both resets   up to 26.0 ns   10 ``clk_core`` + 12 ``clk_fab``
                                                         cycles after the later release;
                                                         25.1 ns at 0.909 ns
=======================================  ==============  ======================================

The times after a release are bounds at ``clk_core`` 1.000 ns and ``clk_fab``
1.333 ns, counting each synchronizer as up to three cycles of the clock that
receives it. A reset sequencer that counts ``clk_core`` cycles must count 18
at 0.909 ns: 16 cycles there are 14.5 ns, below the minimum. A stream master
waits for ``fetch_tready``, which stays low until the clear has finished.

Outside reset either clock may stop and restart at any time. The streams
wait.

The fetch engine must be reset with ``rst_fab_n`` and must restart at a
header.

5 Scan
======

The block has 16 scan chains. The tester drives both clock ports at 100 MHz
with ``scan_en`` and ``test_mode`` at 1. The chain lengths below were traced in
the sign-off netlists and confirmed by a shift simulation through every chain
(``make own-checks CHECKS_STAGE=final``, logs ``build/checks/scan/sie_top.log``
and ``sie_top_trace.log``), in the runs of L16 and T18. An inverting chain delivers the complement of the
bit shifted in.

==========================  ========  ================  ==========================
Chains                      Clock     Length, flops     Inverting
==========================  ========  ================  ==========================
3n and 3n+1 (lane n)        clk_core  1,008 each        no
3n+2 (lane n)               clk_core  1,009             yes
12                          clk_core  934               no
13 and 14                   clk_core  935 each          yes
15                          clk_fab   373               yes
all 16                                15,277
==========================  ========  ================  ==========================

Lane n uses ``scan_in`` and ``scan_out`` bits 3n to 3n+2, for n = 0 to 3.

The shift-mode constraints of each level, and the hand-off SDC written from
them, leave ``scan_en`` free with the scan ports' 3.0 ns outside budget, at
the top on each clock with each load timed against its own clock, so that
setup and hold from ``scan_en`` to every SE pin are checked at 10 ns. The
functional-mode constraints hold ``scan_en`` at 0. The timing views of both
levels carry setup and hold arcs on ``scan_en`` and ``scan_in``, so timing at
the level above checks them too.

6 Power
=======

The block has one supply pair, VDD and VSS. The chip feeds the top from VDD and
VSS bumps on a 50 um pitch for each rail, with 16 um pads, and the top's M9
straps of each rail run under its bumps. The lanes join the top's grid at their
M6 supply pins from M7.

The power below is the sign-off command's figure at TT on each bench's
workload run (runs L10 and T12 of release 1.0, L13 and T15 of release 1.1,
L16 and T18 of release 1.2), with each memory's stated power (6 mW for each
fakeram7_64x256 and fakeram_256x128, 3 mW for each fakeregfile_64x64) added
to its view's own, and each lane counted at its own run's power at the top.
The memories' views are typical only, so every figure that rests on them is
an estimate. From release 1.7 the cache is sixteen fakeram_256x64 banks at a
stated 4 mW each, in place of eight fakeram_256x128 at 6 mW, so the top's
memories state 16 x 4 + 4 x 3 = 76 mW where the table's releases state 60 mW
(section 13).

==========================================  ========  ========  ========  ========  ========  ========
Part, mW                                    Lane 1.0  Lane 1.1  Lane 1.2  Top 1.0   Top 1.1   Top 1.2
==========================================  ========  ========  ========  ========  ========  ========
memories, stated power                      24.00     24.00     24.00     60.00     60.00     60.00
memories, their views                       11.38     4.52      4.47      42.08     20.29     20.29
clock tree and gates                        1.39      0.93      0.89      1.42      1.12      1.07
registers                                   3.71      1.95      1.91      2.40      1.26      1.23
combinational                               2.21      1.87      1.80      3.27      3.28      3.08
lanes, each at its own run's power                                        170.79    133.08    132.27
total                                       42.70     33.27     33.07     279.95    219.03    217.94
goal                                                  38.0      38.0                250.0     250.0
of which leakage                            0.52      0.52      0.52      1.56      1.55      1.55
==========================================  ========  ========  ========  ========  ========  ========

Release 1.3's top after ECO 1 draws 217.94 mW on the same workload (run
T23), 0.003 mW over release 1.2's in the same build (run T22), and the
lane is release 1.2's. The top's leakage row holds its own cells and
memories, and the lanes' leakage is in their rows. The leakage stage after routing took the
standard cells' own leakage at SS from 61.7 to 49.0 uW in the lane and from
123.8 to 70.3 uW at the top, which the memories' 0.5 and 1.5 mW hide.

The static IR drop limit of 3% of the supply is shared as 2.5% in the top's
grid and 0.5% in a lane's grid. IR analysis uses the stated memory powers
above. The drops below are the sign-off command's static analysis, the
lane's over its own supply pins (run L16) and the top's from the bump points
on its M9 straps, and they are estimates too. Revision B's top is fed from
35 VDD and 26 VSS bumps, each over an M9 strap of its own rail, with the
VSS array half a strap pitch west of the VDD array so that no pad crosses
the notch's west edge (run T26). Release 1.2's pattern left two VSS bumps
there without a strap of their rail.

======  ============  ================================
Level   Share         Measured drop
======  ============  ================================
top     2.5%          1.78%, 12.5 mV, worst rail (release 1.1: 1.80%)
lane    0.5%          0.22%, 1.5 mV, worst rail (release 1.1: 0.22%)
======  ============  ================================

7 Hub bitmap cache
==================

The first memory release withdrew fakeram7_256x256, which held one cache slot
in the architecture, and the second withdrew fakeram_256x128, on which
releases 1.0 to 1.6 held the cache in eight banks. From release 1.7 the cache
is rebanked on sixteen fakeram_256x64 banks at the same capacity and probe
round trip. The shapes, the mapping and the placement are given below, from
Tuamotu-SIE specification, sections 6 and 21, the cache RTL
(``rtl/top/sie_hub_cache.sv``) and the floorplan script
(``flow/top/floorplan.tcl``).

==================================  =====================================================
Item                                Value
==================================  =====================================================
bank shape                          fakeram_256x64, 256 words of 64 bits, 16.72 x 42.00
                                    um, wrapper ``rtl/common/sie_mem_256x64.sv`` with a
                                    clock gate of its own
bank count                          16, four for each of the 4 slots
slot to bank                        slot s in banks 4s to 4s+3, bank 4s+b being the
                                    macro ``g_bank[b].u_bank.u_macro`` in
                                    ``u_probe_path.u_cache.g_slot[s]``
bit index i of a slot               i[7:6] selects the bank, i[15:8] the word and i[5:0]
                                    the bit
fill                                beat k writes word k of all four banks of its slot
                                    in one cycle, ``fetch_tdata[64b+63:64b]`` into bank
                                    4s+b, in the fill format of releases 1.0 to 1.6
capacity                            16 x 256 x 64 = 262,144 bits, 4 slots of 65,536
placement                           two columns of two banks for each slot along the
                                    north edge, 96 nm apart, each column 84.1 um tall with
                                    the halo around it only, the two facing a 10 um
                                    channel
west column, mirrored (FN)          banks 4s (upper) and 4s+1 (lower), x = 5.022,
                                    58.590, 112.158 and 165.726 um for slots 0 to 3
east column, not mirrored (N)       banks 4s+2 (upper) and 4s+3 (lower), x = 31.806,
                                    85.374, 138.942 and 192.510 um for slots 0 to 3
bank rows                           upper banks at y = 197.760 um, lower banks at
                                    y = 155.664 um, 3.7 um above the FIFO row
probe round trip, planned           6 ``clk_core`` cycles, limit 9
probe round trip, RTL               6 cycles without contention (``make probe-path``,
                                    ``build/probe_path/run.log``)
probe round trip, top bench         6 cycles on the RTL, every lane in every slot
                                    (``bench_probe_round_trip_cycles``), and 6 cycles
                                    on the synthesized and final netlists (run T41)
==================================  =====================================================

The withdrawal script removes fakeram7_256x256 and fakeram_256x128 from the
macro list that synthesis and layout read, so any design that instantiates
either shape fails synthesis (``make test-withdrawn``).

8 Sign-off figures
==================

The figures below come from the whole sign-off runs L22 and T27 of
release 1.4 (one fresh build of commit 4f2c7be), from the hand-off check on
the folder that the same build wrote (``make handoff-check``), and from the
own checks on the same files. Release 1.3's figures (runs L19 and T22) are
given in brackets where they differ.

===================================  ===================  ======================  ==============================================
Figure                               Lane (L22)           Top (T27)               Source
===================================  ===================  ======================  ==============================================
setup slack, func, SS                +58.7 ps (+61.5)     +51.5 ps (+43.5)        ``build/signoff/sie_lane_full``,
                                                                                  ``sie_top_full``, ``report.json``
hold slack, func, FF                 +12.5 ps (+13.5)     +10.7 ps (+11.2)        same
setup slack, shift, SS               +6,325.7 ps          +507.2 ps               same
mean clock latency, SS               201.9 ps (221.1)     368.4 ps (366.3)        same, ``clock_latency_ns``
clock skew                           9.1 ps (12.5)        31.6 ps (42.8)          same, ``clock_skew_ns``
static IR drop, worst rail           0.22%                1.80% (1.78%)           same, ``ir_drop_pct``
power, workload                      32.9 mW (33.1)       217.2 mW (217.9)        same, ``power_mw``; the top's figure holds
                                                                                  the four lanes
setup slack, SS, hand-off views      +43.5 ps             +50.1 ps                ``make handoff-check``, lines ``func SS``
hold slack, FF, hand-off views       +13.1 ps             +12.2 ps                ``make handoff-check``, lines ``func FF``
flat setup (SS) and hold (FF)                             +17.3 ps (+20.7),       ``make own-checks``, ``build/checks``
                                                          +10.7 ps (+11.2)
===================================  ===================  ======================  ==============================================

The hand-off check reads the folder's SPEF, which the layout tool extracts,
while the sign-off command extracts its own. Each hand-off SDC also counts its
port delays from one reference pin for both corners, where sign-off picks one
for each corner. The check's slacks therefore differ from sign-off's by a few
picoseconds, and sign-off's figures are the ones that bind. Flat timing
counts the top's port budgets from a register clock that the lanes' flops
join in choosing, and in these runs it read 34 ps less setup than the top's
own timing.

Revision B's lane draws 32.89 mW in run L22 (memories' views 4.47 mW,
clock 0.91, registers 1.94, combinational 1.56, leakage 0.52) and the
engine 217.23 mW in run T27, of which the memories' views 20.28 mW, the
top's clock 1.08, registers 1.24 and combinational 3.08, with the lanes at
32.89 mW each.

9 Not checked
=============

The following were not checked, or only in part.

======================================  ==================================================
Item                                    State
======================================  ==================================================
DRC                                     run on the sign-off command's sampled windows, 36
                                        of 110 in the lane and 220 of 1,100 in the top,
                                        not on the whole die
crosstalk                               not analysed at either level; the router's
                                        crosstalk cures are on
memory timing and power                 the kit's memories have typical views only, so
                                        paths through them and their power are estimates
traffic in test mode                    not defined; a core reset alone in test mode may
                                        drop a fetch beat, so the tester resets both
                                        domains together
extraction corners                      one set of extraction rules, so the slow and fast
                                        SPEF files hold the same parasitics
spare cells                             placed, tied and checked for their places, ties
                                        and open outputs only; ECO 2 uses 19 of the
                                        top's (section 11), and no test reaches the rest
metal-ID ties                           ECO 2 moved bits 1 and 2 (section 11), and the
                                        metal-ID check of the ECO's top has not yet run
bank columns                            the two banks of a column stand 96 nm apart, not
                                        abutted as planned, for the M4 spacing of the
                                        banks' blockages (section 7)
======================================  ==================================================

10 Release 1.4: revision B
==========================

Commit 42b14d2a172bf0576f46a6cc1099dd32e1e8daef builds release 1.4
(section 1.2).

Release 1.4 is a full build of both levels with release 1.3's function
(Tuamotu-SIE specification, section 18). Its ports, pins, pin order,
outlines, notch, register map and messages are those of release 1.3, and
``REVISION`` still reads 0x0000_0103. The table lists what an integrator
sees change.

=============================  ================================================================
Item                           Change
=============================  ================================================================
netlists and layouts           new builds of both levels; cell names differ from release 1.3
spare cells                    20 clusters in each lane, 41 at the top (533 cells), fixed,
                               inputs tied low, outputs open, named ``spare_NN_*``
metal-ID ties                  16 cells in one row at the top, bits 7:0 of ``REVISION``
bumps                          35 VDD and 26 VSS bumps, every one on an M9 strap of its rail
timing views, SPEF, SDC        written again from the new layouts
=============================  ================================================================

A spare cluster holds 2 ``INVx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, an
``AOI22x1``, an ``OAI22x1``, an ``AO22x1``, an ``XOR2x1``, 2 ``DFFHQNx1``
and the ``TIELOx1`` that holds every input of the cluster low, all RVT, in
two abutted rows. The spare maps give every spare cell by instance, cell,
lower-left corner in um and orientation: ``sie_lane_spares.csv`` in the
lane's coordinates, and ``sie_top_spares.csv`` for the top's own clusters
and for each lane instance's, as ``u_laneN/spare_NN_*``, in the top's
coordinates. A spare flop's clock and data are tied low, so timing shows its
clock pin as an unclocked register pin. These pins are the only ones of
that kind, and no constraint names them. A spare flop is outside the scan
chains, so an ECO that uses one adds a register that scan does not reach.

``sie_top_metal_id.csv`` lists the sixteen ties of ``u_config.u_metal_id``
with their places, nets and loads. Each bit of ``REVISION[7:0]`` is read
from the tie of its pair that drives a load, which gives 0x03. The pairs
stand abutted in bit order in one row beside the configuration unit's
read-back, so a metal-only ECO changes a bit by moving the bit's wire from
one tie's output pin to the other's in M1 and M2.

11 Release 1.5: ECO 2
=====================

Commit d111e4deabfd400aa535c67a24b357f4d868ef45 builds release 1.5
(section 1.2).

Release 1.5 is a metal-only ECO on revision B's routed top (Tuamotu-SIE
specification, section 19). Error reports carry their packet's epoch in
``result_tdata[15:8]``, and ``REVISION`` reads 0x0000_0105 (Tuamotu-SIE
interface, sections 3 and 4.1). The ports, pins, pin order, outline, notch,
clock tree, placement and bumps are those of revision B, and so is the
lane. The table lists what changes.

======================  ================================================================
Item                    Change
======================  ================================================================
cells                   none added, removed, moved or resized, and 19 spare gates of
                        the top's clusters 08, 18, 19 and 32 connected
metal-ID ties           bits 1 and 2 read from their other tie, which gives 0x05
nets                    46 routed again: 19 new, 19 that gained pins, 4 message register
                        inputs that lost their pin, and the tie nets of the 4 clusters
masks                   only M1 to M4 and V1 to V3 may differ from revision B's
lane                    none, revision B's views, GDS, netlist and SPEF
top                     views, GDS, netlist and SPEF written again from the ECO's layout
======================  ================================================================

Nothing changes at the lane. The top's views, GDS, netlist and SPEF
replace revision B's. The hand-off folder's spare map marks the spares
that ECO 2 uses and gives the pool that remains for a later ECO, and its
metal-ID map gives the ties at 0x05. Its masks list gives the result of a
layer-by-layer comparison of revision B's and ECO 2's GDS, which must show
changes on M1 to M4 and V1 to V3 only. Software that reads release 1.3 or
1.4 sees 0 in bits 15:8 of every error report.

The figures below are those of run T31, the sign-off command's whole run
of ``sie_top_eco2`` in one ``make signoff --record`` on a fresh clone,
against revision B's run T30 in the same build, whose figures equal those
of T27. Every check of both runs passed, and the own checks of both tops
passed in the same build. The release runs T32 and T33 gave the same
figures.

=====================================  ===================  ===================
Figure                                 T30 (revision B)     T31 (ECO 2)
=====================================  ===================  ===================
setup slack, func, SS                  +51.5 ps             +50.8 ps
hold slack, func, FF                   +10.7 ps             +10.9 ps
static IR drop, worst rail             1.80%                1.80%
power, workload (goal 250.0)           217.2 mW             217.2 mW
cell area, routed                      2,792 um2            2,792 um2
nets routed again (goal 60)            n/a                  46
flat setup (SS) and hold (FF), own     +17.3 / +10.7 ps     +17.3 / +10.9 ps
hand-off read, setup (SS) / hold (FF)  +50.1 / +12.2 ps     +45.8 / +12.4 ps
=====================================  ===================  ===================

The spares were counted as cells in revision B already, so the cell area
does not change. The record is ``runs/release_1_5.rst``, and the ECO's
working-tree run T29 is ``runs/top_15_eco2.rst``.

12 Release 1.6: revision C
==========================

Commit b61fa94481bfed426745e20f48ec77455e05e3e1 builds release 1.6
(section 1.2).

Release 1.6 is revision C, a full build of both levels closed with
``clk_core`` at 0.909 ns (1.1 GHz) at SS, 0.63 V, 100 C (Tuamotu-SIE
specification, section 20). Its function, registers and ``REVISION``
(0x0000_0105) are release 1.5's. The outlines, pins, pin order, notch,
macro places, bumps, spare clusters and metal-ID row are revision B's, and
every spare is free again. A part closed at 1.1 GHz also serves the 1.0 GHz
grade. The table lists what changes for integration.

==============================  ==============================================================
Item                            Change
==============================  ==============================================================
``clk_core`` period             0.909 ns in the functional mode; ``clk_fab`` 1.333 ns and shift
                                10 ns as before
crossing bounds                 909 ps between the clocks, 1,818 ps from the reset ports
port budgets                    unchanged: fetch 470 ps on ``clk_fab``, result 550 ps and other
                                functional ports 500 ps on ``clk_core``, 3.0 ns in shift
result stream                   a two-entry register slice drives the result ports from
                                registers and alone takes ``result_tready``; a message leaves
                                two edges after the reducer's queue takes it, not one, still
                                one beat a cycle (Tuamotu-SIE interface, section 4.2)
probe round trip, merge         unchanged at 6 cycles and 6 cycles of excess
lane views                      the lane's port budgets follow the top's measured times
                                (specification, section 20.3)
views and parasitics            every LEF, Liberty, netlist, SPEF and SDC written again
==============================  ==============================================================

The figures below are those of the release build's sign-off runs L29 and
T38 and of the hand-off check on the folder of the same build.

=====================================  ===================  ===================
Figure                                 Lane (L29)           Top (T38)
=====================================  ===================  ===================
setup slack, func, SS                  +38.7 ps             +52.2 ps
hold slack, func, FF                   +11.8 ps             +13.7 ps
hold slack, shift, FF                  +6.2 ps              +13.7 ps
mean clock latency, SS                 229.8 ps             385.2 ps
clock skew                             7.9 ps               36.2 ps
static IR drop, worst rail             0.22%                1.81%
power, workload at 0.909 ns            33.8 mW              221.4 mW
setup (SS) / hold (FF), hand-off       +36.8 / +9.7 ps      +50.2 / +12.6 ps
flat setup (SS) and hold (FF), own                          +47.6 / +13.9 ps
SLVT share of the standard cells       0.2%                 5.0%
=====================================  ===================  ===================

The top's ``clk_fab`` arrives at 215.3 ps at SS. The record is
``runs/speed_02_revision_c.rst``.

13 Release 1.7: revision D
==========================

Commit b6b11dab93b8cd650ee90b7fee1bce47f9b31ec0 builds release 1.7
(section 1.2).

Release 1.7 is revision D, a full build of both levels at 0.909 ns with the
hub cache on sixteen fakeram_256x64 banks (Tuamotu-SIE specification,
section 21). Its function, registers and ``REVISION`` (0x0000_0105) are
release 1.6's. The outline, pins, pin order, notch, lanes, FIFO memories,
bumps, spare clusters and metal-ID row are revision C's. The table lists
what changes for integration.

============================  =================================================
Item                          Change
============================  =================================================
cache banks                   sixteen fakeram_256x64 in place of eight
                              fakeram_256x128, in two columns for each slot,
                              two banks to a column (section 7)
macros                        24 at the top (4 lanes, 16 banks, 4 FIFO
                              memories), and 36 memory macros in the design
                              with the lanes' 16 staging memories
withdrawn shapes              fakeram7_256x256 and fakeram_256x128, both left
                              out of the run-time macro list
stated memory power           4 mW for each fakeram_256x64, 76 mW for the top's
                              memories
power grid                    the banks' own grid, with M5 straps at 0.96 um
                              and M6 and M7 straps at twice the core grid's
                              density, joined to M8
lane                          revision C's RTL, constraints and flow, so its
                              database is expected to equal revision C's
probe round trip, shared hub  unchanged at 6 cycles, and 550 cycles in the top
                              bench's shared-hub run
views and parasitics          the top's LEF, Liberty, netlist, SPEF and SDC
                              written again
============================  =================================================

The figures below come from the sign-off runs L32 and T41 and from the
hand-off check on the folder of the same build. The lane's layout is L29's.

=====================================  ===================  ===================
Figure                                 Lane                 Top
=====================================  ===================  ===================
setup slack, func, SS                  +38.7 ps             +53.8 ps
hold slack, func, FF                   +11.8 ps             +13.5 ps
static IR drop, worst rail             0.22%                1.84%
power, workload at 0.909 ns            33.79 mW             239.92 mW
flat setup (SS) and hold (FF), own                          +50.3 / +13.5 ps
setup (SS) / hold (FF), hand-off       +36.8 / +9.7 ps      +50.6 / +14.1 ps
=====================================  ===================  ===================

The memories' views are typical only, so the power and IR figures are
estimates. The engine draws 239.92 mW against its 250.0 mW goal, as the plan
expected, and the top's drop stays under the banks' grid's aim of 2.2%.

14 Release 1.8: the rectangle
=============================

Commit 2efdecfa8d6e989592d90dfb0704ac793f8fdfb9 builds release 1.8
(section 1.2).

Release 1.8 delivers two tops with the same ports, function, constraints and
``REVISION`` (0x0000_0105), built from one netlist and the same hardened
lane: the L, ``sie_top``, unchanged from release 1.7, and the rectangle,
``sie_top_rect``, for a tile whose fetch engine abuts the engine's west edge
(Tuamotu-SIE specification, section 22). They are different hard macros, so
the rectangle's views carry its own name: the LEF macro, Liberty library
and cell, GDS top cell, netlist module, DEF design and SPEF design are all
``sie_top_rect``. The instances inside keep their names, the lanes stay
``sie_lane``, and a chip may read both tops' views together. The rectangle's
layout database keeps the module's name and is not handed off; the DEF
stands for it.

The table lists how the rectangle differs from the L.

============================  ==================================================
Item                          Rectangle
============================  ==================================================
outline                       214.236 x 360.240 um, no notch (77,176.4 um2
                              against the L's 78,494.5 um2)
lanes                         lanes 0 and 1 in the north arm (R0), lanes 2 and 3
                              in the south arm (MX), each pair 11.862 um apart
fetch stream                  west edge, M4, y = 100.236 to 149.772 um at
                              0.192 um, group 3 lowest and group 0 highest, each
                              group from bit 0 up, then ``fetch_tvalid``,
                              ``fetch_tlast``, ``fetch_tready``
clocks, resets, test, scan    west edge, M4, y = 150.012 to 155.340 um at
                              0.144 um, in the L's order
result stream                 north edge, M5, x = 102.060 to 111.852 um at
                              0.144 um, over the channel between lanes 0 and 1
FIFO memories                 west end of the FIFO row, unmirrored, pins west
bumps                         28 VDD from (28, 22) um and 28 VSS from
                              (23, 47) um, 4 columns by 7 rows on the 50 um
                              pitch (the L: 35 VDD, 26 VSS)
spare clusters                42, two of them in the channel between lanes 0
                              and 1
============================  ==================================================

The fetch engine's pins must face the west edge's fetch pins in the order
above. The port budgets are the L's: fetch 470 ps on ``clk_fab``, result
550 ps and other functional ports 500 ps on ``clk_core``, 3.0 ns in shift.

The figures below come from the sign-off runs T43 and R1 and from the
hand-off check on the folder of the same build. The L's are T41's, whose
layout T43 is.

=====================================  ===================  ===================
Figure                                 L (T43)              Rectangle (R1)
=====================================  ===================  ===================
setup slack, func, SS                  +53.8 ps             +55.0 ps
hold slack, func, FF                   +13.5 ps             +13.0 ps
``clk_core`` port registers, SS        391.5 ps mean        346.5 ps mean
``clk_fab`` port registers, SS         212.0 ps mean        144.4 ps mean
static IR drop, worst rail             1.84%                1.88%
power, workload at 0.909 ns            239.92 mW            239.44 mW
flat setup (SS) and hold (FF), own     +50.3 / +13.5 ps     +50.3 / +13.0 ps
setup (SS) / hold (FF), hand-off       +50.6 / +14.1 ps     +50.2 / +14.1 ps
=====================================  ===================  ===================

The rectangle's clock arrives earlier than the L's, so its Liberty views
give other clock-to-output times; each top's views must be used with that
top. The memories' views are typical only, so the power and IR figures are
estimates.
