.. ==========================================================================
.. scan_01_shift_timing.rst: scan_en timed in the shift mode
.. ==========================================================================

========================================================
L37 to R5: scan_en timed in the shift mode, release 1.10
========================================================

1 Cause
=======

The shift-mode constraints of both levels (``constraints/sie_lane_shift.sdc``
and ``constraints/sie_top_shift.sdc``) held ``scan_en`` at 1 by case
analysis, and the functional-mode ones hold it at 0. A port held constant
launches no transition, so in no sign-off mode, at neither level and on
neither top, was a path from ``scan_en`` to the SE pin of a scan flop or a
clock gate checked for setup or hold. The layout's constraints cut its setup
at 0.909 ns, and the hand-off SDC, written from the mode files, carried the
same constant. The timing views of the lane and the top, written from the
layout's constraints, had hold arcs only on ``scan_en`` and ``scan_in``, so
the top could not have timed setup into the lanes' scan pins either.

2 Change
========

* The shift-mode constraints of both levels leave ``scan_en`` free, with
  the scan ports' 3.0 ns outside budget and a minimum of 0, and keep
  ``test_mode`` at 1. At the top ``scan_en`` has the budget on each clock,
  so each load is checked for setup and hold against its own clock. The
  pairs of one clock's budget with the other clock's loads keep the shift
  period as a ``set_max_delay -ignore_clock_latency`` bound with their hold
  check removed.
* The timing views of both levels are written from the layout's
  constraints without the scan ports' setup cuts (``VIEWS_SDC_FILTER`` in
  the Makefile). The lane's Liberty gains setup arcs on ``scan_en`` and
  ``scan_in[2:0]`` and the top's on ``scan_en`` (both clocks) and
  ``scan_in[15:0]``; no other arc changed (``diff`` of the SS views before
  and after: additions only, 4 in the lane and 18 in the top).
* The final timing reports of both levels write the worst setup and hold
  slack of the paths from ``scan_en`` at SS and FF
  (``flow/common/scan_enable_timing.tcl``, files
  ``build/LEVEL/reports/final_MODE_scan_en.txt``).
* Comments and documents: the layout constraints, the top's clock tree
  stage, W10 (Tuamotu-SIE releases, section 6), Tuamotu-SIE
  specification, sections 8 and 20.3, and the integration notes,
  section 5.

No layout input changed but comments, and no layout stage changed its
result: the working build, rebuilt from synthesis with the new lane views
and again after the comment changes, gave the final DEF files of release
1.9 (``f806325b...``, ``1656381b...``, ``46a0635d...``). No ECO was needed.

3 Trial of the top's exceptions
===============================

A first form cut the cross pairs with ``set_false_path -from [get_clocks
clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]`` and the
reverse, as the layout's constraints do. ``signoff run signoff/sie_top.toml
--only timing,crossings`` on the working build failed the constrained
check, since a false path leaves a crossing without a bound::

   FAIL  constrained  18 of 19 items passed
         fail crossings/shift: clk_core to clk_fab: no bound on the paths to
         u_fab_reset_sync.stage1$_DFF_P_/SE, u_fab_reset_sync.stage2$_DFF_P_/SE
         and 377 more; clk_fab to clk_core: no bound on the paths to
         u_config.degree_threshold[0]$_SDFF_PP0_/SE,
         u_config.degree_threshold[1]$_SDFF_PP0_/SE and 3046 more

With the bound and the hold cut in their place the same run passed all
eight timing checks (constrained 19 of 19). The lane's run of the timing
checks and crossings passed with no exception added.

4 Runs L37, T46 and R4
======================

A fresh clone of commit 3de653d, with the lock folder beside it and an
empty build folder, ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``.
It built both levels and both tops from the committed files, ran the
sign-off command on the lane, the L and the rectangle, the own checks of
both tops, the hand-off check and the names check, and ended with status 0
after 58 minutes::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sie_top_rect: 30 passed; not applicable: frozen, antenna, rebuilt, record
   OWN CHECKS PASS
   OWN CHECKS PASS sie_top_rect
   PASS  manifest: 42 files match their size and checksum, commit 3de653dc11dcf7ad21e9ea2a301cc6e1589dd2e5, dirty: no
   PASS  names: 28 names of 3 levels and the kit, none defined by two
   PASS  planted fault: the names check fails on sie_top defined by both tops

The final DEF files are release 1.9's::

   f806325b327ba744424d2dd70cfef57b5a6bac3081249001e3a3a79381b6cc02  sie_lane/final.def
   1656381bbb53407a8b4cd976000acb690d96108fc289601537697f953f2bb250  sie_top/final.def
   46a0635d88c62b40447cfa6af9276d03bc55585f2c9449c924b53521aeceec84  sie_top_rect/final.def

The reports' setup and hold slack in the functional mode, power, IR drop
and areas equal those of L34, T43 and R1. The shift mode's figures:

==============================  ===========  ===========  ===========
Figure (report)                 L37          T46          R4
==============================  ===========  ===========  ===========
setup slack, shift, SS          +5,525.1 ps  +477.8 ps    +495.4 ps
setup slack, shift, FF          +6,228.7 ps  +704.7 ps    +705.5 ps
hold slack, shift, FF           +6.2 ps      +13.5 ps     +13.0 ps
exceptions                      3            25           25
excepted endpoints              0            6,978        6,978
timed endpoints                 17,466       22,679       22,679
==============================  ===========  ===========  ===========

The lane's shift-mode setup slack fell from +6,191.1 ps to +5,525.1 ps,
since its worst path now starts at ``scan_en``; the tops' shift-mode setup
slack is still that of the FIFO crossings under their 0.909 ns bound. The
lane's exception count fell by one (the case analysis on ``scan_en``); the
tops' rose by three (two bounds and two hold cuts less the case analysis),
and their excepted endpoints by the 6,854 cross pairs. ``runs/signoff.csv``
holds these runs' figures: only ``exceptions``, ``excepted_endpoints``,
``max_delays_ns`` and ``timed_endpoints`` changed. The own checks' flat
timing of the L in the shift mode, now with ``scan_en`` free: setup
+464.5 ps at SS and +698.6 ps at FF, hold +26.9 ps at SS and +13.5 ps at
FF; the rectangle's +482.5, +702.7, +35.3 and +13.0 ps. The hand-off check
timed the written shift-mode SDC on both tops: setup +472.0 ps (L) and
+490.9 ps (rectangle) at SS, hold +22.9 ps and +33.4 ps at SS.

5 Paths from ``scan_en``
========================

In the same build, ``make lane-final-timing top-routed-timing
rect-top-routed-timing`` wrote the flow's final timing of each level with
its own extraction (``build/LEVEL/reports/final_MODE_scan_en.txt``). Each
endpoint is counted once for each check; at the tops a setup endpoint is
counted once under each clock's budget::

   sie_lane      shift SS setup +5,509.7 ps  hold +85.2 ps   3,068 endpoints
   sie_lane      shift FF setup +6,224.3 ps  hold +38.0 ps   3,068 endpoints
   sie_top       shift SS setup +4,151.8 ps  hold +168.4 ps  3,427 endpoints
   sie_top       shift FF setup +5,570.5 ps  hold +68.8 ps   3,427 endpoints
   sie_top_rect  shift SS setup +4,260.6 ps  hold +84.3 ps   3,427 endpoints
   sie_top_rect  shift FF setup +5,622.8 ps  hold +28.1 ps   3,427 endpoints

The functional mode has no timed path from ``scan_en`` at any level, as
its case analysis holds it at 0. At the tops the 3,427 endpoints are the
top's own SE pins and clock gates and the four lanes' ``scan_en`` pins,
whose setup arc (about 1.2 ns at SS) carries the lane's tree; the lane's
3,068 endpoints are its own.

6 Release runs L38, T47 and R5
==============================

A fresh clone of the release commit
69cab3d1d20a0d4a772d698018247d89f1345562, with the lock folder beside it
and an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release
THREADS=8``. It rebuilt every level from the committed files and ended
with status 0::

   SIGNOFF PASS sie_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sie_top_rect: 31 passed; not applicable: frozen, antenna, rebuilt
   OWN CHECKS PASS
   OWN CHECKS PASS sie_top_rect
   PASS  manifest: 42 files match their size and checksum, commit 69cab3d1d20a0d4a772d698018247d89f1345562, dirty: no
   PASS  names: 28 names of 3 levels and the kit, none defined by two
   PASS  planted fault: the names check fails on sie_top defined by both tops

The three reports hold ``"release": true``, and the record items passed 16
of 16, 18 of 18 and 18 of 18 against the figures of L37, T46 and R4. The
final DEF files have the SHA-256 above (``f806325b...``, ``1656381b...``,
``46a0635d...``), and setup, hold, shift-mode setup, power, IR drop and
cell area equal L37's, T46's and R4's. CI (``.ci/run`` on a clean clone
with an empty home folder) passed on the same commit.

7 Release runs L39, T48 and R6
==============================

Release 1.11 changes documents only. Its release runs, one ``make signoff
SIGNOFF_ARGS=--release THREADS=8`` on a fresh clone of commit
15e12e3b8e4d73e21ae54b405e846db8008ac70e with an empty build folder, gave the
same verdicts, record items, final DEF files and figures as L38, T47 and
R5 (Tuamotu-SIE releases, section 4.12).

8 Release runs L40, T49 and R7
==============================

Release 1.12 changes documents only. Its release runs, one ``make signoff
SIGNOFF_ARGS=--release THREADS=8`` on a fresh clone of commit
68b29ef1c1e05843c1ca146ba6ec91183f61bb20 with an empty build folder, gave the
same verdicts, record items, final DEF files and figures as L38, T47 and
R5 (Tuamotu-SIE releases, section 4.13).
