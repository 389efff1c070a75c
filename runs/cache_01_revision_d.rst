.. ==========================================================================
.. cache_01_revision_d.rst: revision D, the hub cache on the 256x64 shape
.. ==========================================================================

=======================================================================
L31, T40, L32, T41, L33 and T42: revision D, sixteen 256x64 cache banks
=======================================================================

1 What was built and run
========================

Revision D holds the hub bitmap cache in sixteen fakeram_256x64 banks after
the second memory release withdrew fakeram_256x128 (Tuamotu-SIE
architecture, section 19, and specification, section 21). Its function,
ports, lane, benches and reference models are release 1.6's, with
``clk_core`` at 0.909 ns. The runs are:

* T40 (with L31): ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
  commit 6b54f56, the first full build with the two banks of each column
  abutted. SIGNOFF PASS for ``sie_lane``, SIGNOFF FAIL for ``sie_top`` on
  one item, the routing check's M4 spacing (section 3). Every other check
  of the top passed.
* Two builds of ``make all`` in the working tree on the way, each read by
  the flow's own reports and ``make period-read READ_SLACK_LIMIT=100``
  (sections 2 and 3).
* L32 and T41: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
  commit a9cadc7 with an empty build folder: SIGNOFF PASS for ``sie_lane``
  (28 checks) and ``sie_top`` (30 checks), OWN CHECKS PASS and the hand-off
  check passing. Its top's final DEF (1656381b...) is the one that the
  working tree's ``make all`` at the same flow gave, which the period read
  of section 4 took.
* L33 and T42: the release runs, ``make signoff SIGNOFF_ARGS=--release`` on a
  fresh clone of commit eddcff2 (this record, the documents and the
  README), with an empty build folder: SIGNOFF PASS for ``sie_lane`` (29
  checks, record 16 of 16 items) and ``sie_top`` (31 checks, record 18 of
  18 items), OWN CHECKS PASS, and the hand-off check passing with its
  manifest of 29 files at that commit and a clean tree. The final DEF files
  (f806325b..., 1656381b...) and every figure are those of L32 and T41.

CI (``.ci/run`` on a clean clone with an empty home folder) passed on
commit eddcff2 beside the release runs.

The lane's RTL, constraints and flow did not change. Its final DEF in L31,
L32 and L33 has the SHA-256 of L29's (f806325b...), so the lane is L29's
layout and its sign-off figures are L29's.

2 The memory shape and the read stage
=====================================

The kit's Liberty views of the two shapes differ in area and word width
only, as read from the files themselves.

===========================  ==================  ==================
Item                         fakeram_256x128     fakeram_256x64
===========================  ==================  ==================
size                         16.72 x 84.00 um    16.72 x 42.00 um
area in the view             1,375.941 um2       687.971 um2
clock to ``rd_out``          218 ps              218 ps
setup of every input         50 ps               50 ps
hold of every input          50 ps               50 ps
leakage                      128.9 uW            128.9 uW
clock pin energy per edge    1.345 pJ            1.345 pJ
===========================  ==================  ==================

The hub cache read group (a bank's output, or the select fields, to the
crossbar's hit register) was read before any fix. After the first build's
placement, with ideal clocks at SS, its worst path was +64.1 ps (slot 3's
bank 2 to ``hit_q[1]``, 19 cells). After routing, the period read gave it
+62.1 ps at SS with the lanes as timing views (9 endpoints under 100 ps),
against revision C's +51.3 ps (run T37). No fix of the plan's order was
needed. The first, the slot's select between its four banks, is where the
placer put it unasked: in the release build every cell that a bank output
drives lies inside its slot's channel, for example slot 0's 96 cells at x
24.2 to 29.2 um, between its columns' pin edges at 21.742 and 31.806 um.
SLVT in setup repair is revision C's flow and stays. No register was added
after the memory, so the round trip stays at 6 cycles. In the release build
the group's worst path starts at slot 3's ``read_low`` field, +58.3 ps at
SS alone and flat (the read's table files it under "the rest", since it
starts at a select field rather than a bank output), and no path from a
bank's output is under 100 ps.

The sign-off command's mutant draw in T41 held two mutants of the cache
(slot 2's ``address_lane[0]`` inverted, and slot 0's bank 3 clock stuck at
0), and the bench caught both; the same two were caught in T40 and in the
working tree's function run. No cache mutant survived, so no own test was
added for one. The draw's three survivors are revision C's, each with its
own test (runs F4, F9 and F11).

3 Floorplan and the result port
===============================

The plan had the two banks of a column abut, so that a column stays 84 um
and keeps revision C's 3.8 um above the FIFO row. Sign-off's routing check
failed T40 on that::

    FAIL  routing      5 of 6 items passed, 305 s
          fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt:
          _03714_ and inst:u_probe_path.u_cache.g_slot[0].g_bank[3].u_bank.u_macro
          at 31.818 197.784 um, ... and 5 more

A bank's M4 blockage covers the whole macro and is wide metal, which needs
72 nm to any other M4 shape, and the upper bank's ``rd_out[0]`` lies 48 nm
above its edge. The wire on that pin broke the rule in each of the eight
columns. One M4 track between the banks moved the eight markers to the two
blockages themselves (48 nm apart, in the router's own report). Two tracks
(96 nm) pass: the router leaves only revision C's 518 markers at the notch,
and ``signoff run --only routing,macros,placement,slack`` on that build
passed all four. A column is now 84.096 um and stands 3.728 um above the
FIFO row, still clear of the 2 um halo. The floorplan check takes banks at
most 0.2 um apart as one column.

The same build read the result port at +42.4 ps alone at SS, below the 50 ps
that the top keeps on port paths (design review, H7), where the flow's own
report had +50.7 ps. The path from ``result_tready`` to the output register
held two hold buffers. The flow times SS and FF in one session, and there
the signoff helper's mean clock arrival falls on another register than in a
session of one corner, as in the read and in sign-off, so the flow saw the
port 8 ps better than it is. The layout's constraints now give the result
port 570 ps instead of 550 ps; the sign-off constraints keep 550 ps. The
next build read the result port at +66.5 ps alone.

``make top-macro-faults`` planted a halo between every column's banks (the
floorplan stopped: FIFO memory 0 and slot 3's lower east bank overlap by
8.360 x 0.208 um), unmirrored west columns (the floorplan stopped on the
banks' orientation), and a placed copy with slot 3's lower west bank moved
4 um down onto FIFO memory 1 and slot 0's upper east bank mirrored (the
floorplan check's ``banks`` and ``macros`` both failed). The withdrawn-shape
test failed, as it must, on a copy of the macro list with fakeram_256x128
put back: the list named it and synthesis accepted it.

4 Timing
========

The period read of the release build at 0.909 ns gives every level, with
the groups under 100 ps at the top alone (``make period-read
READ_SLACK_LIMIT=100``, table in ``cache_01_revision_d_table.txt``).

=================================  ============  ============
Group, top alone at SS             T37 (C)       release (D)
=================================  ============  ============
result port                        +62.8 ps      +66.5 ps
reducer                            +50.5 ps      +50.7 ps
FIFO read side                     n/a           +61.7 ps
decoder                            +55.7 ps      +52.7 ps
dispatcher                         +57.0 ps      +51.0 ps
crossbar request FIFO              +50.1 ps      +50.3 ps
hub cache read stage               +51.3 ps      +58.3 ps
probe paths across the corner      n/a           +102.4 ps
=================================  ============  ============

Every top path is above +50 ps alone (worst +50.3 ps), flat timing reads
+41.0 ps at SS and +14.1 ps at FF, and the top's hold at FF is +14.1 ps in
the read. The own flat timing check of T41 passed at
+50.3 ps (SS) and +13.5 ps (FF) and wrote the top's times at the lane pins
(``build/checks/flat/func_SS.ports``), which the table sets against the
lane's port budgets of revision C and against the release build of T37.

=============  ===========  ===========  ==========
Group, ps      T37 (E)      T41          Budget
=============  ===========  ===========  ==========
stage in       488.1        458.5        570
task in        518.6        561.2        570
probe_rsp in   539.4        512.7        660
probe_credit   446.9        523.0        660
rst_core_n in  363.3        450.4        660
count out      537.9        544.7        600
probe_req out  610.4        600.6        660
=============  ===========  ===========  ==========

Every time is within its budget. The task input stands 8.8 ps under its
570 ps, closer than in any build of revision C; flat timing covers the
whole path.

5 Power and IR
==============

The power is the sign-off command's figure on the bench's workload at
0.909 ns, beside T38. "Macros" counts the memories' view power with their
stated power, and the lanes.

=====================  ==========  ==========
Part, mW               T38 top     T41 top
=====================  ==========  ==========
total (goal 250)       221.43      239.92
macros                 215.75      233.77
clock                  1.20        1.30
sequential             1.33        1.40
combinational          3.16        3.45
leakage                1.57        2.61
=====================  ==========  ==========

The rise of 18.5 mW is the banks' stated power (16.0 mW), their leakage
(+1.0 mW for eight more macros) and the fills' clocking of four banks
instead of two. The plan expected about 240 mW. The lane's power is L29's,
33.79 mW.

Three grids of the bank block were compared before the first build with the
layout tool's own drop analysis on the grid stage, with the stated and
view power of every macro and without the standard cells. That analysis
(a scratch script, not kept) reproduced T38's 1.80% and 1.81% on T38's own
layout. Revision C's bank grid read 0.83% (VDD) and 1.17% (VSS) worst over
the banks; M5 at 0.96 um alone 0.82% and 1.15%; with the M6 and M7 straps
as well 0.78% and 1.02%. The last is the release grid. In every case the
top's worst drop lay outside the bank block, at FIFO memory 3 (VDD, 1.8%)
and in lane 2 (VSS, 1.81%), as in T38, so the plan's scaling to about 2.4%
does not hold: the banks' power is spread over sixteen macros and their
own straps. With 6 mW for each bank the same analysis read 1.91% and
1.82% at the top (1.04% and 1.49% over the banks), and the engine would
draw about 272 mW against 250.0 mW, so the power goal, not the drop, is
what the 4 mW reading decides.

Sign-off's static drop in T41 is 1.84% on VDD, at FIFO memory 3, and
1.81% on VSS, in lane 2, against the top's 2.5% share and the plan's 2.2%
aim (T38: 1.81% and 1.81%). Over the banks it is at most 0.81% (VDD) and
1.03% (VSS). The lane's drop is L29's 0.22%.

The map of the hub quadrant (``doc/figures/sie_top_ir_northwest.png``,
``make top-ir-map``) shows the worst drop of either rail in each square
micrometre from T41, white at 0% to dark red at 2.5%, each macro
filled with its own node's drop. The FIFO memories under slots 2 and 3 are
the worst spots; the banks stay near 1%.

6 Before and after
==================

The table sets revision D beside revision C's sign-off runs L29 and T38.
The lane's figures are L29's, since its layout is the same.

==============================  ===========  ===========  ===========
Figure                          L29 = L32    T38 top      T41 top
==============================  ===========  ===========  ===========
cache banks                     n/a          8 x 256x128  16 x 256x64
macros at the top               n/a          16           24
setup slack, func, SS           +38.7 ps     +52.2 ps     +53.8 ps
hold slack, worst mode, FF      +6.2 ps      +13.7 ps     +13.5 ps
flat setup (SS) / hold (FF)     n/a          +47.6 /      +50.3 /
                                             +13.9 ps     +13.5 ps
IR drop                         0.22%        1.81%        1.84%
power                           33.79 mW     221.43 mW    239.92 mW
cell area, routed               2,111.2 um2  2,899.6 um2  3,059.3 um2
cells at synthesis              9,640        10,469       10,511
SLVT share                      0.2%         5.0%         8.6%
probe round trip                n/a          6 cycles     6 cycles
==============================  ===========  ===========  ===========

The top's cell area grew by 160 um2 (5.5%) and its SLVT share from 5.0% to
8.6%. The cache adds eight clock gates and bank enables; how much of the
rest is setup repair elsewhere was not measured. The top bench's round trip is 6 cycles on the RTL, the synthesized
and the final netlists.

7 Not checked and open
======================

* The banks stand two M4 tracks apart, not abutted as the plan set; a
  column is 84.096 um, 0.096 um taller than revision C's.
* The result port's 20 ps in the layout's constraints covers the gap
  between the flow's two-corner timing and sign-off's one-corner timing on
  this build; other port paths are not given that margin, and the gap was
  measured on the result port alone.
* The grid comparison used a scratch drop analysis without the standard
  cells; only the sign-off runs' drop figures are sign-off's.
* Power and IR rest on the kit's typical-only memory views, as before.
