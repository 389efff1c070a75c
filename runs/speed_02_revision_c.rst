.. ==========================================================================
.. speed_02_revision_c.rst: revision C closed with clk_core at 0.909 ns
.. ==========================================================================

===============================================================
L28, T37, L29, T38, L30 and T39: revision C at a 0.909 ns clock
===============================================================

1 What was built and run
========================

Revision C is the full build of both levels with ``clk_core`` at 0.909 ns
(Tuamotu-SIE architecture, section 18). Its RTL is release 1.5's function
with ECO 2's change folded in, the result slice (run F10), the copies of the
window select and the waiting flag (run F9) and the probe unit without
full-width carry chains (run F11). The runs are:

* L28 and T37: ``make all`` at commit aee6516 (8 threads), the flow's own
  reports, ``make period-read READ_SLACK_LIMIT=100`` on the routed levels and
  the flat netlist, the own flat timing check with the lane port times, and
  ``make lane-seed-trials`` at seeds 2 to 6. The period read's table is
  ``speed_02_revision_c_table.txt``, written by
  ``flow/period_read/table.tcl``.
* L29 and T38: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
  commit c1b5dc7 with an empty build folder: SIGNOFF PASS for ``sie_lane``
  and ``sie_top``, OWN CHECKS PASS and the hand-off check passing. Its final
  DEF files have the SHA-256 of L28's and T37's (f806325b..., d6fc9462...).

* L30 and T39: the release runs, ``make signoff SIGNOFF_ARGS=--release`` on
  a fresh clone of commit 7a453d8 (records, specification and README of
  L29 and T38) with an empty build folder: SIGNOFF PASS for ``sie_lane``
  (29 checks, record 16 of 16 items) and ``sie_top`` (31 checks, record 18
  of 18 items), OWN CHECKS PASS, the hand-off check's eight runs passing
  and its manifest of 29 files at that commit with a clean tree. The final
  DEF files and every figure are those of L29 and T38.

The closure took several builds on the way, which section 6 lists with
what each one showed. CI (``.ci/run`` on a clean clone with an empty home
folder) passed on commit 7a453d8 in about 10 minutes, beside the release
runs.

2 Path groups before and after
==============================

The table gives each group of the first read (runs L26 and T34, release 1.5
at 0.909 ns) with its worst setup slack at SS and its failing endpoints,
the cause found then, the fix, and the group's worst slack in run L28 or
T37 (no endpoint fails in either). "Alone" is the level with the lanes as
timing views, "flat" the top's netlist with the lanes' netlists.

=================================  ==================  ===============================  =======================================  ==============
Group                              Before (L26, T34)   Cause                            Fix                                      After
=================================  ==================  ===============================  =======================================  ==============
window loop (lane)                 -39.0 ps, 83 ends   select fan-out tree to 256 bits  five copies of the select register       +62.3 ps
staging memory address (lane)      -46.1 ps, 25 ends   tail compare tree and select     SLVT in setup repair                     +41.0 ps
compare pipeline (lane)            -47.8 ps, 5 ends    x1 copy flop on 10 loads         SLVT and sizes in setup repair           +52.9 ps
lane probe unit, alone             -47.8 ps, 8 ends    nine-adder range chain           range check without a high-half adder    +49.0 ps
lane probe unit, flat              -81.1 ps, 32 ends   eight-adder counter chain        counter split at bit 5                   +49.0 ps
staging memory clock gates (lane)  -44.7 ps, 3 ends    waiting flag on 29 loads         two copies, stored length flags          +81.9 ps
dispatcher, lane inputs            -18.3 ps, 7 ends    600 ps budget, hold cells        budgets from measured times              +57.0 ps
result port (top alone)            -39.4 ps, 132 ends  result_tready fan-out to queue   two-entry register slice                 +62.8 ps
reducer (top alone)                -40.2 ps, 16 ends   spread registers, adder chain    SLVT in setup repair, slice              +50.5 ps
hub cache read (top alone)         -40.5 ps, 19 ends   hit selection after the bank     SLVT in setup repair                     +51.3 ps
crossbar request FIFO (top alone)  -36.8 ps, 312 ends  arbitration and write decode     SLVT in setup repair                     +50.1 ps
decoder (top alone)                -39.9 ps, 10 ends   header to message gate           epoch term synthesized with the decoder  +55.7 ps
flat, whole design                 -81.1 ps, 1,031     lane 3's probe counter           as above                                 +41.0 ps
=================================  ==================  ===============================  =======================================  ==============

Setup repair may take SLVT cells on failing paths only; the clock tree,
hold repair and the placer stay on LVT and RVT. The lane's ECO stage after
detailed routing swaps cells on paths under its 20 ps margin to SLVT
twins, and found none in L28. No lookahead compare, third prefetch entry,
hub cache register or corner stage was added, and nothing of the plan's
fourth order (placement regions for the slice, the reducer's queue and the
crossbar's FIFOs, a placed buffer tree for the core reset, useful skew): the staging address group
and the probe and credit pins pass without them (the lane's probe and
credit pins +38.1 ps alone, +109.9 ps through the top's probe pins flat).
Hold passes at every level: +9.5 ps in the lane and +11.0 ps at the top at
FF in the read, +12.9 ps flat.

3 Shares, area and routes
=========================

The SLVT share and the placed utilization are the own checks' figures in
L29 and T38, the seed trials' L28's.

============================  =========================  =========================
Item                          Lane                       Top
============================  =========================  =========================
SLVT share                    27 of 13,354 cells, 0.2%   1,105 of 22,030, 5.0%
placed utilization            52.4% (1,915 of 3,653      n/a
                              um2), spares counted
global route, release seed    no overflowed edge         no overflowed edge
global route, seeds 2 to 6    no overflowed edge, 52.4%  n/a
                              placed at each
flow after detailed routing   +36.8 ps at SS, +6.1 ps    +50.1 ps at SS (alone)
                              at FF
added cells, synthesis        9,640 (9,593 in L24)       10,469 (10,010 in T30)
============================  =========================  =========================

The lane's additions are twelve register copies, two flops of the probe
counter and four stored length flags. Its routed cell area fell from
2,200.0 to 2,111.2 um2, because the placer's own buffering and sizing are
no longer kept (they added 108 um2 of LVT and RVT cells at 0.909 ns and
took placement to 55.0%), and the data inputs' hold padding counts from a
10 ps minimum instead of 0; the split between the two was not measured.

4 Lane port budgets
===================

The lane's budgets are derived from the top's measured outside time at
each lane pin, against that lane's mean clock arrival, which the own flat
timing check writes (``build/checks/flat/func_SS.ports`` and
``func_FF.ports``). The table gives the latest time at SS in five builds of
the top on the way (A at e3cb51c with the budgets at 600 ps, B at 48f591a,
C on the way to 1cda143, D at 1cda143, E the release build at aee6516), and
the budget set.

=============  ======  ======  ======  ======  ======  ==========
Group, ps      A       B       C       D       E       Budget
=============  ======  ======  ======  ======  ======  ==========
stage in       494.7   440.1   488.5   412.7   488.1   570
task in        479.1   545.7   484.8   529.2   518.6   570
probe_rsp in   489.9   566.0   419.4   578.1   539.4   660
probe_credit   446.0   609.9   593.2   483.4   446.9   660
rst_core_n in  436.5   678.7   523.6   631.9   363.3   660
count out      567.7   523.4   473.2   451.9   537.9   600
probe_req out  636.2   604.6   646.4   599.6   610.4   660
=============  ======  ======  ======  ======  ======  ==========

The earliest times at FF in build E were 23.9 ps (stage), 29.5 ps (task),
30.7 ps (probe_rsp), 37.6 ps (probe_credit) and 87.7 ps (rst_core_n); the
data inputs take a minimum of 10 ps. The reset keeps a minimum of 0 ps,
because in shift mode the tester drives it straight into the lane's pin
register, and sign-off's shift mode failed hold there by 28.7 ps on a
build with a 90 ps minimum (section 6).

The top's side moves by up to 315 ps between builds (the reset), because the top is
repaired against the lanes' timing views, not against the budgets: where
the lane is quick at a pin, the top may take the time. Build B's reset time
of 678.7 ps is above the 660 ps budget; a budget over 660 ps left the
lane's reset pin register with no window between setup and hold. The whole
path is covered by the own flat timing check, which passed in every build
from C on (A and B failed it inside the lanes, -13.3 and -36.2 ps).

5 Sign-off, power and IR
========================

Excerpt of the sign-off runs' verdicts (run L29 and T38)::

    SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  flat func  SS setup WNS     47.6 ps TNS       0.0 ps (extracted parasitics, propagated clocks)
    PASS  flat func  FF hold  WNS     13.9 ps TNS       0.0 ps (extracted parasitics, propagated clocks)
    PASS  probe round trip: 6 cycles without contention, at most 9
    OWN CHECKS PASS

The power is the sign-off command's figure on the bench's workload run at
0.909 ns, beside release 1.5's run L27 and T35, whose final DEF files are
those of L24 and T30. "Cells" is the standard cells' internal, switching
and leakage power, "macros" the memories' and, at the top, the lanes'.

=====================  ==========  ==========  ==========  ==========
Part, mW               L27 lane    L29 lane    T35 top     T38 top
=====================  ==========  ==========  ==========  ==========
total (goal 38 / 250)  32.89       33.79       217.23      221.43
macros                 28.47       28.87       211.83      215.75
clock                  0.91        1.10        1.08        1.20
sequential             1.94        2.19        1.24        1.33
combinational          1.56        1.64        3.08        3.16
leakage                0.52        0.52        1.55        1.57
=====================  ==========  ==========  ==========  ==========

The architecture's estimate was 33.8 mW for the lane and 223.3 mW for the
engine. The static IR drop is 0.22% in the lane (limit 0.5%) and 1.81% at
the top (limit 2.5%), with every bump source on a strap of its own rail.

6 Before and after
==================

The table sets revision C beside release 1.5's sign-off runs L24 and T30
at 1.0 ns.

==============================  ===========  ===========  ===========  ===========
Figure                          L24 lane     L29 lane     T30 top      T38 top
==============================  ===========  ===========  ===========  ===========
clk_core period                 1.000 ns     0.909 ns     1.000 ns     0.909 ns
setup slack, func, SS           +58.7 ps     +38.7 ps     +51.5 ps     +52.2 ps
hold slack, worst mode, FF      +12.5 ps     +6.2 ps      +10.7 ps     +13.7 ps
flat setup (SS) / hold (FF)     n/a          n/a          +17.3 /      +47.6 /
                                                          +10.7 ps     +13.9 ps
IR drop                         0.22%        0.22%        1.80%        1.81%
power                           32.89 mW     33.79 mW     217.23 mW    221.43 mW
cell area, routed               2,200.0 um2  2,111.2 um2  2,792.1 um2  2,899.6 um2
placed utilization              53.5%        52.4%        n/a          n/a
SLVT share                      0%           0.2%         0%           5.0%
probe round trip                n/a          n/a          6 cycles     6 cycles
merge excess                    6 cycles     6 cycles     n/a          n/a
==============================  ===========  ===========  ===========  ===========

The lane's worst hold, +6.2 ps, is in shift mode at FF; in the functional
mode it is +11.8 ps. The top's bench took 4,019 cycles (3,611 at 1.0 ns in
T30), since its random draws follow the port timing and the workload
differs; run F10 compares the same workload.

Builds on the way, each read at the flow's final report or the sign-off
command, and what each changed:

* The first build with SLVT in setup repair read the lane at -6.0 ps and the
  top at +50.1 ps, and the lane's placement at 55.0%: the placer's own
  buffering is no longer kept.
* The rebuilt lane failed first on its staging inputs (-15.5 ps, the 600 ps
  budget), then on ``scan_en``'s tree to the clock gates (-13.8 ps, which
  repair could not reach and which held back the rest). scan_en and
  scan_in are now untimed for setup in the layout's constraints, as at the
  top; after that the lane read +56.9 ps after detailed routing.
* Two builds left one or two M2 and M4 edges over capacity by a track
  beside the memory columns: the read strip along the faces is 3.0 um and
  the placer swells cells until routes need at most 85% of the tracks.
  Seeds 4 and 6 then left one vertical edge each on the line between the
  ping and pong memories, and the global router holds back 5% above M2.
* The first fresh-clone sign-off (of commit 8ccb025) failed the lane's hold
  in shift mode by 28.7 ps on ``rst_core_n`` to ``rst_pin_q``, from the
  reset's 90 ps minimum. A following build missed hold at FF by 12.8 ps on
  the same register, because the ECO stage had swapped its hold delay cell
  to SLVT; delay cells and cells with thin hold slack are no longer
  swapped.

7 Not checked and open
======================

* The lane's port budgets follow measured times that move between builds,
  and one earlier build's reset time (678.7 ps) is above its budget; the
  flat check covers the whole path.
* Seeds 2 to 6 were taken to the global route only; detailed routing ran at
  the release seed.
* The lane's ECO stage ran its SLVT swaps and repair round on the way, but
  makes no change in the release build; its swaps were seen on L28's
  predecessors only.
* Power and IR rest on the kit's typical-only memory views, as before.
