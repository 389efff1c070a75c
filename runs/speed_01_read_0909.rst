.. ==========================================================================
.. speed_01_read_0909.rst: release 1.5 read with clk_core at 0.909 ns
.. ==========================================================================

======================================================
L26 and T34: release 1.5 read at a 0.909 ns core clock
======================================================

1 What was read
===============

The 1.1 GHz speed grade closes ``clk_core`` at 0.909 ns (Tuamotu-SIE
architecture, section 18). Before any change, ``make period-read``
(``READ_PERIOD_PS=909``, the default) read release 1.5 as make builds it:

* L26: the routed lane (revision B's, ``build/sie_lane/final.odb``);
* T34: revision B's routed top (``build/sie_top/final.odb``) and ECO 2's
  routed top (``build/sie_top_eco2/final.odb``), each alone with the lanes
  as their timing views, and the flat netlist of ECO 2's top with four
  copies of revision B's lane netlist and the hand-off parasitics of both.

Each read is one session for one level and corner: setup at SS and hold at
FF, in the functional mode. The constraints are a generated copy of the
committed functional constraints with ``clk_core``'s period replaced and
every other line as released: 30/10 ps uncertainty, 5% OCV (10% on the
memories' typical views), the port budgets in absolute time, the crossing
bounds of 1,000 ps. The committed constraints stay at 1.0 ns. Parasitics are
extracted from the routed wires in the session, as the flow's final timing
takes them; the flat read takes the hand-off folder's parasitics, which the
same extraction writes. The same read at 1,000 ps gives the flow's final
figures: lane +43.2 ps, revision B's top +50.5 ps, ECO 2's top +37.5 ps,
flat +9.9 ps (sign-off: +58.7, +51.5 and +50.8 ps; the project's flat check
on sign-off's parasitics: +17.3 ps).

The runs were made on the sign-off clone of commit fe481c9, and the cell
and wire split on the same clone at commit d2f4e9d (section 6).
``build/period_read_909/table.txt`` is the full table, and
``worst.rpt`` beside each session's ``paths.txt`` holds the worst path of
each group in full. Each failing endpoint is counted once, with its worst
path. The groups are those of the architecture's section 18.2; four groups
that the plan does not name were added, because the first read put most of
the top's failing endpoints in them.

2 Table
=======

Hold passes at every level at FF: lane +13.1 ps, revision B's top
+12.2 ps, ECO 2's top +12.4 ps, flat +12.4 ps, as at 1.0 ns. The table is
setup at SS. "Cells" counts the distinct cells on the worst paths of a
group's failing endpoints. The share is over the level's standard cells,
less fill, taps and decaps.

=====================================  ==================  ==================  ==================  ==================
Group (ends, WNS ps, TNS ps, cells)    L26 lane            T34 revision B top  T34 ECO 2 top       T34 flat
=====================================  ==================  ==================  ==================  ==================
window loop                            83, -39.0, -1331,   --                  --                  332, -39.0, -5322,
                                       276                                                         1,104
staging memory address                 25, -46.1, -629,    --                  --                  100, -46.1, -2515,
                                       94                                                          376
compare pipeline                       5, -47.8, -143, 66  --                  --                  20, -47.8, -572,
                                                                                                   264
probe paths across the inside corner   none (worst +24.0)  none (worst +3.1)   none (worst +3.0)   none (worst +3.4)
credit return                          none                none                none                none
result port                            --                  132, -39.4, -3202,  131, -39.4, -3184,  164, -55.0, -5692,
                                                           425                 421                 498
reducer                                1, -18.8, -19, 3    16, -40.2, -424,    18, -42.6, -469,    14, -40.9, -373,
                                                           168                 178                 153
FIFO read side                         --                  none                none                none
decoder                                --                  10, -39.9, -196,    21, -53.5, -391,    21, -53.5, -391,
                                                           80                  135                 135
dispatcher                             7, -18.3, -68, 35   3, -6.4, -15, 46    3, -7.3, -17, 45    3, -7.3, -17, 45
crossbar request FIFO (not in plan)    --                  312, -36.8, -5121,  312, -36.8, -5121,  312, -36.8, -5121,
                                                           827                 827                 827
hub cache read and address (not in     --                  19, -40.5, -231,    20, -40.4, -244,    20, -40.4, -244,
plan)                                                      104                 108                 108
lane probe unit (not in plan)          8, -47.8, -271, 68  --                  --                  32, -81.1, -1205,
                                                                                                   272
staging memory clock gates (not in     3, -44.7, -110, 33  --                  --                  12, -44.7, -439,
plan)                                                                                              132
the rest                               1, -15.8, -16, 4    1, -10.1, -10, 15   1, -10.2, -10, 15   1, -10.2, -10, 17
**level**: WNS, TNS, failing ends      -47.8, -2586, 133   -40.5, -9199, 493   -53.5, -9438, 506   -81.1, -21901,
                                                                                                   1,031
distinct cells on failing paths        535 of 14,811       1,665 of 21,333     1,729 of 21,333     3,755 of 80,577
                                       (3.6%)              (7.8%)              (8.1%)              (4.7%)
=====================================  ==================  ==================  ==================  ==================

"--" marks a group with no path at that level (the tops read the lanes as
timing views). "none" marks a group with paths and no failing endpoint;
for the probe and credit paths the worst slack through the lanes' 22 (alone)
or 88 (top) probe and credit pins is given, failing or not. The FIFO read
side has no failing endpoint.

3 Worst path of each group, cause and fix
=========================================

Excerpts are the data path of the group's worst path at SS: cell, fanout,
load and cell delay. "Order" is the order of fixes in the architecture's
section 18.2 (1 RTL, 2 SLVT, 3 the loop's logic, 4 placement and clock).
The expected gains are estimates from this read, not measured.

The delay of each group's worst path from its startpoint's output splits
into cells and wires as below (the table's last column; the launch
register's clock-to-output comes on top).

======================================  ==============  =====  =========  =========
Group, worst path                       Level           Cells  Cells, ps  Wires, ps
======================================  ==============  =====  =========  =========
window loop                             lane            12     705.9      65.7
staging memory address                  lane            13     714.9      42.7
compare pipeline                        lane            13     703.9      11.3
lane probe unit                         lane            24     810.6      2.6
lane probe unit                         flat (lane 3)   17     790.4      19.3
staging memory clock gates              lane            17     681.7      29.8
dispatcher (input port)                 lane            5      234.1      1.9
reducer (output port)                   lane            3      146.5      6.5
result port                             ECO 2's top     9      283.7      9.3
reducer                                 ECO 2's top     17     759.1      26.2
decoder                                 ECO 2's top     15     733.7      30.7
dispatcher                              ECO 2's top     20     758.0      3.2
crossbar request FIFO                   ECO 2's top     21     745.2      5.5
hub cache read and address              ECO 2's top     17     600.9      9.0
reset to the lanes (the rest)           ECO 2's top     15     591.7      38.5
======================================  ==============  =====  =========  =========

No group's worst path spends more than 66 ps in wires: every miss is cell
delay, from long gate chains, weak drivers on wide fan-outs and hold delay
cells, so the fixes below are cells, sizes and logic rather than wires.

**Window loop (lane, -39.0 ps).** ``u_merge.u_window_b.hold_pointer[0]``
to ``window_ids[202]``, 12 cells::

    hold_pointer[0] SDFHx1 QN 91 | INVx2 44 | INVx4 fo20 30.5 fF 51 |
    INVx2 fo9 83 | BUFx2 fo13 18.4 fF 105 | INVx1 58 | BUFx8 fo40 45.3 fF 87 |
    BUFx3 fo22 86 | BUFx2 fo16 99 | OAI22x1 48 | HB1xp67 45

Cause: the advance select's fan-out to the window's 256 ID bits, a
seven-stage inverter and buffer tree with slews up to 150 ps, takes about
630 of the path's 863 ps; the tail compare is not on this path. A hold
delay cell (45 ps) ends it. Fix, order 2: SLVT on the tree's ten cells
(about 60 ps at some 15% less delay a cell), and order 4: the window's
registers kept beside the select. The lookahead compare (order 3) is not
needed for this group.

**Staging memory address (lane, -46.1 ps).** ``window_tail[25]`` to the
address pin ``addr_in[0]`` of staging memory 1, 13 cells::

    window_tail[25] SDFHx1 QN 93 | INVx1 34 | AO32x1 62 | OR4x1 8.1 fF 108 |
    OR5x1 82 | OR5x2 12.9 fF 125 | AO21x1 49 | AND2x2 36 | INVx6 fo11 25 |
    INVx3 20 | AO32x2 17.4 fF 80 | AO32x1 93 -> addr_in[0]

Cause: the tail compare's OR4/OR5 tree (315 ps in three gates, the widest
driving 8 to 13 fF) and the next-pointer select into the address pin; the
path takes 757 ps from the tail register, against the specification's
estimate of 590 ps. Fix, order 2: SLVT on the compare tree and the select
(about 70 ps). The three-entry prefetch fallback is dropped (design
review, H3).

**Compare pipeline (lane, -47.8 ps).** ``u_compare.copy_b_ids[227]`` to
``match_rows[1]``, 13 cells::

    copy_b_ids[227] SDFHx1 QN fo10 9.1 fF 153 | INVx1 fo8 5.8 fF 85 |
    AO32x1 62 | AO221x1 55 | OR5x1 91 | OR3x1 8.4 fF 100 | OA33x2 97 |
    OA211x2 59 | AND3x1 60 | OR4x1 53 | INVx1 14 | HB1xp67 29

Cause: the window copy's fan-out (the specification's 380 ps estimate):
the copy register, an x1 scan flop, and an x1 inverter drive ten and eight
loads and take 238 ps; a hold delay cell adds 29 ps. Fix, order 2: SLVT or
a stronger inverter on the first two stages (about 100 ps).

**Lane probe unit (lane -47.8 ps, flat -81.1 ps; not in the plan).**
Alone: ``u_probe.select_id[0]`` to ``check_in_range``, 24 cells, a range
compare built as a chain of nine full adders. Flat: ``u_probe.check_valid``
to ``outstanding[9]`` in lane 3, 17 cells, the outstanding counter's chain
of eight full adders::

    check_valid SDFHx1 QN 97 | INVx1 28 | AND3x1 42 | BUFx3 fo8 24 fF 58 |
    FAx1 x8 (CI to CON) 49 to 71 each | INVx1 26 | AO33x2 78 | XNOR2x2 51 |
    AND2x2 32

The same path reads -36.5 ps in the lane alone and -53.4, -65.3, -65.3 and
-81.1 ps in lanes 0 to 3 flat. The cells, loads and input slews are the
same; the difference is the timer's added delay for inputs of one cell
that switch together (12.3 to 14.7 ps on the arcs of one full adder
flat; none on that adder in the lane alone, and 0.4 to 0.5 ps on the gate
after it), which it counts where the inputs' arrival windows overlap, and
the windows are wider flat, behind the top's clock tree. Fix, order 2:
SLVT on the adder chains (about 60 ps); order 1 if that is short: the
range bound compared a cycle earlier, which the probe round trip's budget
(6 of 9 cycles) allows. The lane must close with the flat read in view:
its +20 ps aim (section 18.2) does not cover a 45 ps difference here.

**Staging memory clock gates (lane, -44.7 ps; not in the plan).**
``u_control.waiting`` to the enable of staging memory 3's clock gate, 17
cells: the register drives 29 loads through one BUFx5 (67 ps), then an
AND/OR chain of eleven gates. Fix, order 2: SLVT on the chain (about 50
ps).

**Dispatcher (lane -18.3 ps, tops -6.4 and -7.3 ps).** Lane: the input
port ``task_len_b[2]``, with 600 ps of the lane's input budget, then three
hold delay cells (HB2, HB3, HB1: 189 ps) into ``task_len_b_q``. Cause: the
lane's input budget is absolute and leaves 309 ps at 0.909 ns, and the
hold cells that the zero minimum delay needs are slow at SS. Fix: the
budget between the top's side (``u_dispatcher`` registers) and the lane
re-derived from the top's measured output times, and the hold cells
replaced where the FF slack allows. Tops: ``next_lane[0]`` to
``busy[4]``, 20 cells; order 2.

**Reducer (lane -18.8 ps, tops -40.2 and -42.6 ps).** Lane: the output
``count_value[4]``: an x1 scan flop driving 7.9 fF (133 ps) and an x1
inverter (79 ps) into the 600 ps output budget; order 2, a stronger
driver. Top: ``g_epoch[0].carry`` to ``g_entry[1].data[2]``, 17 cells, of
which a chain of four x2 repair buffers (210 ps) across the reducer: its
registers are spread. Fix, order 4: the reducer's queue beside the top
edge with the result slice; order 2 on the sum logic (about 100 ps
together).

**Result port (top -39.4 ps, flat -55.0 ps).** ``result_tready`` to the
reducer's queue entry ``g_entry[1].data[55]``, 9 cells::

    result_tready (in) at 938.4 + 2.5 | BUFx2 27 | BUFx6f 26 | NAND2x2 14 |
    AND2x2 45 | BUFx16f fo37 24.3 fF 44 | BUFx6f fo23 45 | OA332x1 65 |
    INVx1 18

The path uses 293 ps from the port to the register, not the plan's
370 ps. It fails because only 254 ps are there: the 550 ps budget counts
from the registers' mean clock arrival (388 ps), the queue registers are
clocked 46 ps before it, and their setup takes 27 ps. Flat, it reads
15.6 ps worse (design review, H7). The group also holds
``entry_count`` to ``result_tlast`` (-37.6 ps) and ``result_tvalid``
(-13.5 ps). Fix, order 1: the two-entry register slice beside the top
edge, so that ``result_tready`` loads only the slice's registers and the
outputs leave from registers (about 150 ps on the input side).

**Crossbar request FIFO (top, -36.8 ps, 312 endpoints; not in the
plan).** ``u_crossbar.g_fifo[1].count[1]`` to
``g_fifo[0].g_entry[5].value[17]``, 21 cells: a FIFO's count through the
crossbar's arbitration into another FIFO's write enable, then a decode of
fan-out 17 and 18 to the entry registers (about 750 ps). The worst path
through the lanes' probe pins (+3.0 ps) ends in the same write logic.
Fix, order 2: SLVT on the arbitration and decode (about 80 ps); order 4:
the crossbar's FIFOs kept together.

**Hub cache read and address (top, -40.4 ps; not in the plan).** A cache
bank's ``rd_out[113]`` (240 ps from its clock pin, a typical view with
10% derate) through 17 cells of hit selection into ``u_crossbar.hit_q``:
850 ps from the memory's clock pin, against the specification's estimate
of 840 ps for the cache read stage. Fix, order 2: SLVT on the selection
(about 60 ps). The specification's fallback, a register after the memory,
would add a cycle to the probe round trip (6 to 7 of 9).

**Decoder (revision B -39.9 ps, ECO 2 -53.5 ps).** Revision B: the header
register ``header_word1[5]`` to the message clock gate's enable, 15 cells.
ECO 2: to ``pending_data[11]`` through the spare gates of cluster 08
(``spare_08_aoi0``, ``spare_08_inv1``) and a buffer on their long route.
Revision C synthesizes the epoch term with the rest of the decoder, so
the group is expected at revision B's form. Fix, order 2 (about 60 ps).

**The rest.** Lane: the scan output ``scan_out[2]`` from a probe request
register (-15.8 ps), which the lane's functional constraints time with the
600 ps output budget; scan outputs carry no data in the functional mode,
and the top cuts setup to its own. It needs a constraint with its proof,
not logic. Tops and flat: the core reset from ``u_core_reset_sync.stage2``
to lane 2's reset pin (-10.2 ps), ten buffers across the die; order 2 or a
placed reset buffer tree.

4 Where the plan's estimates are wrong
======================================

* Lane: the plan gives about -32 ps, from sign-off's +58.7 ps less 91 ps.
  The flow's read, which the lane is closed on, was +43.2 ps at 1.0 ns and
  is -47.8 ps at 0.909 ns. The worst groups are the compare pipeline and the
  probe unit (-47.8 ps each), then the staging address (-46.1 ps) and the
  memory clock gates (-44.7 ps); the window loop is -39.0 ps. The plan
  names only the window loop and the staging address.
* The window loop's worst path is the select's fan-out, not the tail
  compare that the specification's 740 ps estimate describes.
* Top alone: the plan gives about -40 ps on ``result_tready`` to the
  reducer's queue. Revision B reads -40.5 ps, but its worst group is the
  hub cache read (-40.5), then the reducer (-40.2) and the result port
  (-39.4); most failing endpoints (312 of 493) are in the crossbar's request
  FIFO. ECO 2's top reads -53.5 ps, on ECO 2's spare-cell path.
* The result port's path uses 293 ps, not 370 ps; it fails at 254 ps
  available, not 329 ps, because the queue registers are clocked 46 ps
  before the mean arrival and take 27 ps of setup.
* Flat: the plan gives about -74 ps across the lanes' edges. The read
  gives -81.1 ps, inside lane 3's probe unit; no path through the lanes'
  probe and credit pins fails (worst +3.4 ps). The probe stages at the
  inside corner (section 18.2, order 1) are therefore not called for by
  this read, with 3 ps of margin.
* The cells on failing paths are 3.6% of the lane's and 8.1% of ECO 2's
  top's cells, within the 10% of SLVT that section 18.2 allows at first,
  but the top's share leaves little room.

5 Not read here
===============

* Sign-off's extraction was not used: sign-off read the lane 15.5 ps
  better than the flow at 1.0 ns, and the flat check on sign-off's
  parasitics 7.4 ps better than on the hand-off's.
* The shift mode and the fabric clock's paths were not read; neither period
  changes.
* Crossing bounds stay at 1,000 ps in the read, as released (design review,
  H5 moves them to the shorter period with revision C).
* Only each failing endpoint's worst path counts in the cell figures; other
  failing paths to the same endpoint were not listed.

6 Runs
======

The runs were made on a fresh clone of commit fe481c9 with an empty build
folder, from which ``make signoff`` built every level and ran the sign-off
command and the project's own checks (status 0, 34 minutes):

==========================  ===============  =========================================================
Configuration               Run              Verdict and figures
==========================  ===============  =========================================================
``sie_lane``                L27              SIGNOFF PASS; setup +58.7 ps SS, hold +12.5 ps FF,
                                             32.9 mW, merge excess 6 cycles
``sie_top`` (revision B)    T35              SIGNOFF PASS; setup +51.5 ps SS, hold +10.7 ps FF,
                                             217.2 mW, probe round trip 6 cycles
``sie_top_eco2`` (ECO 2)    T36              SIGNOFF PASS; setup +50.8 ps SS, hold +10.9 ps FF,
                                             217.2 mW, probe round trip 6 cycles
own checks, both tops       --               OWN CHECKS PASS, OWN CHECKS ECO2 PASS
DRC windows, hand-off       --               1,179 of 1,363 changed places in 23 of the 220 windows;
                                             manifest 31 files, hand-off top +45.8 / +12.4 ps
==========================  ===============  =========================================================

The final DEF files are those of L24, T30 and T31 (SHA-256 d87fe398...,
554d85b6... and 8eda41b6...), and the bench figures are unchanged
(3,611 cycles on the workload, probe round trip 6, shared hub 548 cycles,
lane bench 16,065 cycles, merge excess 6). Then ``make period-read``
in the same clone gave the table of section 2, and ``make bench-periods
bench-periods-fault`` the results of run F8. The clone was then moved to
commit d2f4e9d, which adds the cell and wire split to the read, and
``make period-read`` there gave the same groups, counts and slacks with
the split (``runs/speed_01_read_0909_table.txt`` is that output, generated
by ``flow/period_read/table.tcl``), the same as in the working tree at the
same commit. Each session took a few seconds.
