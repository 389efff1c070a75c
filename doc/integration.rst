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
``u_lane3``). The top is an L in a bounding rectangle of 448.44 by 240.34 um,
with a notch of 224.22 by 119.90 um at the lower right that the fetch engine
fills. The outline is fixed at RTL freeze. The design is specified in
Tuamotu-SIE specification, and its ports, packets, registers and results in
Tuamotu-SIE interface.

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
``sie_top/sie_top.odb``                 routed top database                            ``flow/top/final.tcl``
``sie_top/sie_top.def``                 routed top, DEF                                ``flow/top/final.tcl``
``sie_top/sie_top.gds``                 top layout with the four lanes merged          ``flow/top/stream_gds.py``
``sie_top/sie_top.lef``                 top outline, pins and obstructions             ``flow/top/handoff.tcl``
``sie_top/sie_top_{SS,TT,FF}.lib``      top timing, one file for each corner           ``flow/top/handoff.tcl``
``sie_top/sie_top.v``                   final top netlist, lanes as instances          ``flow/top/final.tcl``
``sie_top/sie_top_{SS,FF}.spef``        top parasitics at the slow and fast corner     ``flow/handoff/extract.tcl``
``sie_top/sie_top_{func,shift}.sdc``    top constraints, one file for each mode        ``flow/handoff/write_sdc.tcl``
``withdraw_macros.tcl``                 writes the run-time macro list without         repository
                                        fakeram7_256x256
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
nothing, a loaded net without parasitics or a negative slack.

2 Pins
======

All signal pins are on the outline edges listed below. The notch gets no
rows, straps or routing, and the fetch engine abuts the two notch edges.

=======================  =====================  ===========================================
Edge                     Position               Pins, in order
=======================  =====================  ===========================================
west                     y = 102 to 154 um      ``scan_in[15:0]``, ``clk_core``,
                                                ``clk_fab``, ``rst_core_n``, ``rst_fab_n``,
                                                ``test_mode``, ``scan_en``,
                                                ``scan_out[15:0]``
notch west, x = 224 um   y = 100 to 120 um      ``fetch_tdata[63:0]``, ``fetch_tvalid``,
                                                ``fetch_tlast``, ``fetch_tready``
notch north, y = 120 um  x = 224 to 274 um      ``fetch_tdata[127:64]``,
                                                ``fetch_tdata[191:128]``,
                                                ``fetch_tdata[255:192]``, each group from
                                                its top bit down
north                    between bank pairs     ``result_tdata[63:0]``,
                         2 and 3                ``result_tuser[1:0]``, ``result_tlast``,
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
notch west, x = 224.22 um         M4     y = 100.380 to 119.388 um         0.288 um   ``fetch_tdata[0]`` to
                                                                                      ``fetch_tdata[63]``, ``fetch_tvalid``,
                                                                                      ``fetch_tlast``, ``fetch_tready``,
                                                                                      from south to north
notch north, y = 119.90 um        M5     x = 226.284 to 272.124 um         0.240 um   ``fetch_tdata[127]`` down to
                                                                                      ``fetch_tdata[64]``, then
                                                                                      ``fetch_tdata[191]`` down to
                                                                                      ``fetch_tdata[128]``, then
                                                                                      ``fetch_tdata[255]`` down to
                                                                                      ``fetch_tdata[192]``, from west to east
================================  =====  ================================  =========  =====================================

Each 64-bit group on the north edge runs from its top bit down, so that it
turns west into its FIFO memory's pins without crossing itself. The fetch
engine's pins must face these pins in the same order.

3 Clocks
========

The two functional clocks are asynchronous to each other. The insertion delay
of each clock, from its pin to the registers, is given below as the earliest
and the latest arrival of the views' clock tree arcs at a 20 ps input
transition, from the views of runs L13 and T15. The top's ``clk_core``
figures include the lanes' trees.

============  ======  =========================  =========================  =========================  ==================================
Clock         Level   SS, ps                     TT, ps                     FF, ps                     Source
============  ======  =========================  =========================  =========================  ==================================
``clk_core``  lane    176.1 to 207.1             134.3 to 155.5             109.6 to 127.9             ``sie_lane/sie_lane_{SS,TT,FF}.lib``
``clk_core``  top     354.0 to 411.2             264.8 to 308.7             212.9 to 255.4             ``sie_top/sie_top_{SS,TT,FF}.lib``
``clk_fab``   top     199.4 to 214.4             152.9 to 164.1             124.8 to 135.4             ``sie_top/sie_top_{SS,TT,FF}.lib``
============  ======  =========================  =========================  =========================  ==================================

Release 1.1 clocks most registers and every memory through clock gates
(Tuamotu-SIE specification, section 8.1), and the trees are built through
the gates. The insertion delays are about 14 ps longer in the lane and 34
ps longer at the top than in release 1.0 (runs L10 and T12). The layout's
own timing after each level's clock tree, with placement parasitics, split
the registers at SS into gated and free branches as follows.

============  ======  ======  =========  ====================  ==========  ======
Clock         Level   Branch  Registers  Insertion, ps         Skew, ps    Run
============  ======  ======  =========  ====================  ==========  ======
``clk_core``  lane    free    410        206.1 to 209.2        3.1         L13
``clk_core``  lane    gated   2,615      205.0 to 210.4        5.4         L13
``clk_core``  top     free    274        392.6 to 402.3        9.8         T15
``clk_core``  top     gated   2,530      397.1 to 419.8        22.8        T15
``clk_fab``   top     free    102        222.0 to 223.1        1.0         T15
``clk_fab``   top     gated   271        223.9 to 230.8        6.9         T15
============  ======  ======  =========  ====================  ==========  ======

Each memory's gate stands within 4.2 um of the memory's clock pin. A gate
passes no clock while its enable is low, so the memories and gated banks
see edges only when they are accessed or loaded. In shift mode ``scan_en``
holds every gate open.

The periods are 1.000 ns for ``clk_core`` and 1.333 ns for ``clk_fab`` in the
functional mode, and 10 ns for both in scan shift.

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
same, in ``clk_core`` cycles             16
same, in ``clk_fab`` cycles              12
``fetch_tready`` low after a core        up to 12 ns     at the minimum length, while the
reset is released                                        stream FIFO clear finishes
``fetch_tready`` low after a fabric      up to 13.7 ns   at the minimum length
reset is released
=======================================  ==============  ======================================

The fetch engine must be reset with ``rst_fab_n`` and must restart at a
header.

5 Scan
======

The block has 16 scan chains. The tester drives both clock ports at 100 MHz
with ``scan_en`` and ``test_mode`` at 1. The chain lengths below were traced in
the sign-off netlists and confirmed by a shift simulation through every chain
(``make own-checks CHECKS_STAGE=final``, logs ``build/checks/scan/sie_top.log``
and ``sie_top_trace.log``), in the run of L13 and T15. An inverting chain delivers the complement of the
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

6 Power
=======

The block has one supply pair, VDD and VSS. The chip feeds the top from VDD and
VSS bumps on a 50 um pitch for each rail, with 16 um pads, and the top's M9
straps of each rail run under its bumps. The lanes join the top's grid at their
M6 supply pins from M7.

The power below is the sign-off command's figure at TT on each bench's
workload run (runs L13 and T15), with each memory's stated power (6 mW for
each fakeram7_64x256 and fakeram_256x128, 3 mW for each fakeregfile_64x64)
added to its view's own, and each lane counted at its own run's power at
the top. The memories' views are typical only, so every figure that rests on
them is an estimate.

==========================================  ============  ============  ==========  ==========
Part, mW                                    Lane, 1.0     Lane, 1.1     Top, 1.0    Top, 1.1
                                            (L10)         (L13)         (T12)       (T15)
==========================================  ============  ============  ==========  ==========
memories, stated power                      24.00         24.00         60.00       60.00
memories, their views                       11.38         4.52          42.08       20.29
clock tree and gates                        1.39          0.93          1.42        1.12
registers                                   3.71          1.95          2.40        1.26
combinational                               2.21          1.87          3.27        3.28
lanes, each at its own run's power                                      170.79      133.08
total                                       42.70         33.27         279.95      219.03
goal                                                      38.0                      250.0
of which leakage                            0.52          0.52          1.56        1.55
==========================================  ============  ============  ==========  ==========

The top's leakage row holds its own cells and memories, and the lanes'
leakage is in their rows. The leakage stage after routing took the
standard cells' own leakage at SS from 61.7 to 49.0 uW in the lane and from
123.8 to 70.3 uW at the top, which the memories' 0.5 and 1.5 mW hide.

The static IR drop limit of 3% of the supply is shared as 2.5% in the top's
grid and 0.5% in a lane's grid. IR analysis uses the stated memory powers
above. The drops below are the sign-off command's static analysis, the
lane's over its own supply pins (run L13) and the top's from the bump points
on its M9 straps (run T15), and they are estimates too.

======  ============  ================================
Level   Share         Measured drop
======  ============  ================================
top     2.5%          1.80%, 12.6 mV, worst rail
lane    0.5%          0.22%, 1.5 mV, worst rail
======  ============  ================================

7 Hub bitmap cache
==================

The memory release withdrew fakeram7_256x256, which held one cache slot in the
architecture. The cache is rebanked on fakeram_256x128 at the same capacity.
The shapes, the mapping and the placement are given below, from Tuamotu-SIE
specification, section 6, the cache RTL (``rtl/top/sie_hub_cache.sv``) and the
routed top's DEF.

==================================  =====================================================
Item                                Value
==================================  =====================================================
bank shape                          fakeram_256x128, 256 words of 128 bits, 16.72 x 84 um
bank count                          8, two for each of the 4 slots
slot to bank                        slot s in banks 2s (``g_slot[s].u_bank_even``) and
                                    2s+1 (``g_slot[s].u_bank_odd``)
bit index i of a slot               i[7] selects the bank, i[15:8] the word and i[6:0]
                                    the bit
fill                                beat k writes word k of both banks,
                                    ``fetch_tdata[127:0]`` into bank 2s and
                                    ``fetch_tdata[255:128]`` into bank 2s+1
capacity                            8 x 256 x 128 = 262,144 bits, 4 slots of 65,536
placement                           one row along the north edge at y = 155.76 um, pair s
                                    from x = 6.264 + 56.052 s um, bank 2s mirrored (FN)
                                    and bank 2s+1 not (N)
probe round trip, planned           6 ``clk_core`` cycles, limit 9
probe round trip, RTL               6 cycles without contention (``make probe-path``,
                                    ``build/probe_path/run.log``)
probe round trip, top bench         6 cycles on the RTL and on the synthesized and routed
                                    netlists, every lane in every slot (run T15, gatesim
                                    logs, and ``make own-lane-monitors`` at the lanes'
                                    pins)
==================================  =====================================================

The withdrawal script removes fakeram7_256x256 from the macro list that
synthesis and layout read, so any design that instantiates it fails synthesis.

8 Sign-off figures
==================

The figures below come from the whole sign-off runs L13 and T15 of
``make signoff``, and from the hand-off check on the folder that the same
build wrote (``make handoff-check``).

===================================  ===========  ===========  ==============================================
Figure                               Lane (L13)   Top (T15)    Source
===================================  ===========  ===========  ==============================================
setup slack, func, SS                +62.4 ps     +57.7 ps     ``build/signoff/sie_{lane,top}_full``,
                                                               ``report.json``
hold slack, func, FF                 +11.0 ps     +9.9 ps      same
setup slack, shift, SS               +6,374 ps    +501.5 ps    same
mean clock latency, SS               199.9 ps     386.4 ps     same, ``clock_latency_ns``
clock skew                           10.5 ps      47.2 ps      same, ``clock_skew_ns``
static IR drop, worst rail           0.22%        1.80%        same, ``ir_drop_pct``
power, workload                      33.3 mW      219.0 mW     same, ``power_mw``; the top's figure holds
                                                               the four lanes
setup slack, SS, hand-off views      +50.9 ps     +50.3 ps     ``make handoff-check``, lines ``func SS``
hold slack, FF, hand-off views       +11.6 ps     +9.3 ps      ``make handoff-check``, lines ``func FF``
flat setup (SS) and hold (FF)                     +36.4 ps,    ``make own-checks CHECKS_STAGE=final``,
                                                  +9.9 ps      ``build/checks/flat``
===================================  ===========  ===========  ==============================================

The hand-off check reads the folder's SPEF, which the layout tool extracts,
while the sign-off command extracts its own. Each hand-off SDC also counts its
port delays from one reference pin for both corners, where sign-off picks one
for each corner. The check's slacks therefore differ from sign-off's by a few
picoseconds (11.5 ps on the lane's worst path), and sign-off's figures are
the ones that bind. Flat timing counts the top's port budgets from a
register clock that the lanes' flops join in choosing, and in these runs it
read 21 ps less setup than the top's own timing.

9 Not checked
=============

The following were not checked, or only in part.

======================================  ==================================================
Item                                    State
======================================  ==================================================
DRC                                     run on the sign-off command's sampled windows, 36
                                        of 110 in the lane and 225 of 1,125 in the top,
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
======================================  ==================================================
