.. ==========================================================================
.. README.rst: table of layout runs
.. ==========================================================================

====
Runs
====

The table below lists the lane runs that decided something. Up to L4, setup
and hold are the worst slacks at SS (0.63 V, 100 C) in the functional mode
with ideal clocks, 5% OCV and 30 ps of setup uncertainty, so a positive figure
is time to spare. From L5 on the lane is routed: setup is the worst slack at
SS and hold the worst at FF, with the clock tree and extracted parasitics, and
they are sign-off's figures where a sign-off ran. Area is the standard-cell
area, taps included, over the core less the four staging memories. Overflow
counts the gcell edges over their adjusted capacity after global routing (in
L3 a trial route of the placed lane), all with free tracks. DRC counts the
router's violations, and the deck's markers beyond a stock block's where a
sign-off ran.

===  ======================  ========  ========  ========  ========  =====  ===================  ==============================
Run  Stage reached           WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area                 Record
===  ======================  ========  ========  ========  ========  =====  ===================  ==============================
L1   synthesis               -200.5    -24472    n/a       n/a       n/a    1,995 um2 of cells   ``lane_01_test_mode.rst``
L2   detailed placement      +5.4      0         +14.3     n/a       n/a    2,394 um2, 38.5%     ``lane_02_outline.rst``
L3   detailed placement      +42.5     0         +14.3     5         n/a    2,379 um2, 53.2%     ``lane_03_placed.rst``
L4   detailed placement      +70.0     0         +17.2     n/a       n/a    2,204 um2, 53.1%     ``lane_04_rederived.rst``
L5   detailed route          +61.0     0         +14.1     22        8      2,374 um2, 57.1%     ``lane_05_routed.rst``
L6   sign-off, FAIL          +62.5     0         +13.0     24        30     2,390 um2, 57.5%     ``lane_06_first_signoff.rst``
L7   sign-off                +98.7     0         +12.8     59        0      2,378 um2, 57.2%     ``lane_07_grid.rst``
L8   sign-off, PASS          +98.7     0         +12.8     59        0      2,378 um2, 57.2%     ``lane_08_freeze.rst``
L9   sign-off, PASS          +98.7     0         +12.8     59        0      2,378 um2, 57.2%     ``clean_rebuild.rst``
L10  sign-off, PASS          +98.7     0         +12.8     59        0      2,378 um2, 57.2%     ``clean_rebuild.rst``
L11  release, PASS           +98.7     0         +12.8     59        0      2,378 um2, 57.2%     ``release_1_0.rst``
L12  sign-off, FAIL          +61.9     0         +12.7     12        0      2,170 um2, 52.2%     ``lane_09_clock_gates.rst``
L13  sign-off, PASS          +62.4     0         +11.0     0         0      2,209 um2, 53.2%     ``lane_10_overflow.rst``
L14  sign-off, PASS          +62.4     0         +11.0     0         0      2,209 um2, 53.2%     ``release_1_1.rst``
L15  release, PASS           +62.4     0         +11.0     0         0      2,209 um2, 53.2%     ``release_1_1.rst``
L16  sign-off, FAIL          +61.5     0         +13.5     0         0      2,193 um2, 60.0%     ``lane_11_outline.rst``
L17  sign-off, PASS          +61.5     0         +13.5     0         0      2,193 um2, 60.0%     ``release_1_2.rst``
L18  release, PASS           +61.5     0         +13.5     0         0      2,193 um2, 60.0%     ``release_1_2.rst``
L19  sign-off, PASS          +61.5     0         +13.5     0         0      2,193 um2, 60.0%     ``release_1_3.rst``
L20  release, PASS           +61.5     0         +13.5     0         0      2,193 um2, 60.0%     ``release_1_3.rst``
L21  global route, 6 seeds   +32.9     0         +15.1     0         n/a    53.5% placed         ``lane_12_revision_b.rst``
L22  sign-off, PASS          +58.7     0         +12.5     0         0      2,200 um2, 60.2%     ``release_1_4.rst``
L23  release, PASS           +58.7     0         +12.5     0         0      2,200 um2, 60.2%     ``release_1_4.rst``
L24  sign-off, PASS          +58.7     0         +12.5     0         0      2,200 um2, 60.2%     ``release_1_5.rst``
L25  release, PASS           +58.7     0         +12.5     0         0      2,200 um2, 60.2%     ``release_1_5.rst``
L26  read at 0.909 ns        -47.8     -2586     +13.1     n/a       n/a    n/a                  ``speed_01_read_0909.rst``
L27  sign-off, PASS          +58.7     0         +12.5     0         0      2,200 um2, 60.2%     ``speed_01_read_0909.rst``
L28  read at 0.909 ns        +38.1     0         +9.5      0         0      52.4% placed         ``speed_02_revision_c.rst``
L29  sign-off, PASS          +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``speed_02_revision_c.rst``
L30  release, PASS           +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``speed_02_revision_c.rst``
L31  sign-off, PASS          +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``cache_01_revision_d.rst``
L32  sign-off, PASS          +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``cache_01_revision_d.rst``
L33  release, PASS           +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``cache_01_revision_d.rst``
L34  sign-off, PASS          +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``rect_01_derivative.rst``
L35  release, PASS           +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``rect_01_derivative.rst``
L37  sign-off, PASS          +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``scan_01_shift_timing.rst``
L38  release, PASS           +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``scan_01_shift_timing.rst``
L39  release, PASS           +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``scan_01_shift_timing.rst``
L40  release, PASS           +38.7     0         +6.2      0         0      2,111 um2, 52.4%     ``scan_01_shift_timing.rst``
T1   grid                    n/a       n/a       n/a       n/a       n/a    n/a                  ``top_01_outline.rst``
T2   detailed placement      -332.4    -1275     +19.5     n/a       n/a    n/a                  ``top_02_reset_bypass.rst``
T3   detailed placement      +89.5     0         +19.7     8         n/a    2,243 um2            ``top_03_placed.rst``
T4   detailed placement      +82.5     0         +19.6     n/a       n/a    2,231 um2            ``top_04_narrow_lane.rst``
T5   GDS                     +39.2     0         +14.4     0         518    2,856 um2            ``top_05_routed.rst``
T6   GDS                     +68.4     0         +10.3     0         0      2,813 um2            ``top_06_grid.rst``
T7   sign-off, FAIL          +83.7     0         +6.3      0         0      2,348 um2            ``top_07_first_signoff.rst``
T8   sign-off, PASS          +83.5     0         +7.2      0         0      2,245 um2            ``top_08_signoff.rst``
T9   sign-off, partial       +55.7     0         +9.4      0         n/a    n/a                  ``top_09_reset_cells.rst``
T10  sign-off, partial       +42.3     0         +8.0      0         n/a    n/a                  ``top_10_crosstalk.rst``
T11  sign-off, PASS          +42.3     0         +8.0      0         0      2,869 um2            ``clean_rebuild.rst``
T12  sign-off, PASS          +104.1    0         +7.9      0         0      2,859 um2            ``clean_rebuild.rst``
T13  release, PASS           +104.1    0         +7.9      0         0      2,859 um2            ``release_1_0.rst``
T14  sign-off, FAIL          +38.1     0         +9.4      0         0      2,873 um2            ``top_11_clock_gates.rst``
T15  sign-off, PASS          +57.7     0         +9.9      0         0      2,835 um2            ``top_11_clock_gates.rst``
T16  sign-off, PASS          +57.7     0         +9.9      0         0      2,835 um2            ``release_1_1.rst``
T17  release, PASS           +57.7     0         +9.9      0         0      2,835 um2            ``release_1_1.rst``
T18  sign-off, FAIL          +43.5     0         +11.2     0         0      2,749 um2            ``top_12_west_half.rst``
T19  sign-off, PASS          +43.5     0         +11.2     0         0      2,749 um2            ``release_1_2.rst``
T20  release, PASS           +43.5     0         +11.2     0         0      2,749 um2            ``release_1_2.rst``
T21  sign-off, FAIL          +44.5     0         +11.1     n/a       0      2,750 um2            ``top_13_eco1.rst``
T22  sign-off, PASS          +43.5     0         +11.2     0         0      2,749 um2            ``release_1_3.rst``
T23  sign-off, PASS          +44.5     0         +11.1     n/a       0      2,750 um2            ``release_1_3.rst``
T24  release, PASS           +43.5     0         +11.2     0         0      2,749 um2            ``release_1_3.rst``
T25  release, PASS           +44.5     0         +11.1     n/a       0      2,750 um2            ``release_1_3.rst``
T26  sign-off, partial       n/a       n/a       n/a       n/a       n/a    n/a                  ``top_14_bumps.rst``
T27  sign-off, PASS          +51.5     0         +10.7     0         0      2,792 um2            ``release_1_4.rst``
T28  release, PASS           +51.5     0         +10.7     0         0      2,792 um2            ``release_1_4.rst``
T29  sign-off, FAIL          +50.8     0         +10.9     n/a       0      2,792 um2            ``top_15_eco2.rst``
T30  sign-off, PASS          +51.5     0         +10.7     0         0      2,792 um2            ``release_1_5.rst``
T31  sign-off, PASS          +50.8     0         +10.9     n/a       0      2,792 um2            ``release_1_5.rst``
T32  release, PASS           +51.5     0         +10.7     0         0      2,792 um2            ``release_1_5.rst``
T33  release, PASS           +50.8     0         +10.9     n/a       0      2,792 um2            ``release_1_5.rst``
T34  read at 0.909 ns        -53.5     -9438     +12.4     n/a       n/a    n/a                  ``speed_01_read_0909.rst``
T35  sign-off, PASS          +51.5     0         +10.7     0         0      2,792 um2            ``speed_01_read_0909.rst``
T36  sign-off, PASS          +50.8     0         +10.9     n/a       0      2,792 um2            ``speed_01_read_0909.rst``
T37  read at 0.909 ns        +50.1     0         +11.0     0         0      n/a                  ``speed_02_revision_c.rst``
T38  sign-off, PASS          +52.2     0         +13.7     0         0      2,900 um2            ``speed_02_revision_c.rst``
T39  release, PASS           +52.2     0         +13.7     0         0      2,900 um2            ``speed_02_revision_c.rst``
T40  sign-off, FAIL          +56.7     0         +12.9     0         8      3,067 um2            ``cache_01_revision_d.rst``
T41  sign-off, PASS          +53.8     0         +13.5     0         0      3,059 um2            ``cache_01_revision_d.rst``
T42  release, PASS           +53.8     0         +13.5     0         0      3,059 um2            ``cache_01_revision_d.rst``
T43  sign-off, PASS          +53.8     0         +13.5     0         0      3,059 um2            ``rect_01_derivative.rst``
T44  release, PASS           +53.8     0         +13.5     0         0      3,059 um2            ``rect_01_derivative.rst``
T46  sign-off, PASS          +53.8     0         +13.5     0         0      3,059 um2            ``scan_01_shift_timing.rst``
T47  release, PASS           +53.8     0         +13.5     0         0      3,059 um2            ``scan_01_shift_timing.rst``
T48  release, PASS           +53.8     0         +13.5     0         0      3,059 um2            ``scan_01_shift_timing.rst``
T49  release, PASS           +53.8     0         +13.5     0         0      3,059 um2            ``scan_01_shift_timing.rst``
R1   sign-off, PASS          +55.0     0         +13.0     0         0      2,974 um2            ``rect_01_derivative.rst``
R2   release, PASS           +55.0     0         +13.0     0         0      2,974 um2            ``rect_01_derivative.rst``
R4   sign-off, PASS          +55.0     0         +13.0     0         0      2,974 um2            ``scan_01_shift_timing.rst``
R5   release, PASS           +55.0     0         +13.0     0         0      2,974 um2            ``scan_01_shift_timing.rst``
R6   release, PASS           +55.0     0         +13.0     0         0      2,974 um2            ``scan_01_shift_timing.rst``
R7   release, PASS           +55.0     0         +13.0     0         0      2,974 um2            ``scan_01_shift_timing.rst``
===  ======================  ========  ========  ========  ========  =====  ===================  ==============================

L1 gives the synthesis estimate with ideal clocks and wires by fan-out, in the
constraints for layout before ``test_mode`` was held there.

T rows are runs of the top, ``sie_top``, with the lanes as hardened blocks,
and R rows runs of the rectangle, ``sie_top_rect``, with the same columns.
Their figures are those of clk_core, and their area is the top's own
standard-cell area without taps, end caps and fill, from T8 on as the
sign-off command gives it (``cell_area_um2``). From T5 on the top is
routed, with the same figures as the lane's from L5: in T5 the layout
tool's own extraction, from T6 sign-off's. T5's 518 violations are the
router's markers between the notch-edge pins and the notch, which sign-off's
routing check does not count; the DRC of T6 is sign-off's on its drawn
windows.

From L12 and T14 on the design is that of release 1.1, with clock gates
and the leakage stage. L12 failed only ``record``, whose figures had moved
from release 1.0's row, and T14 also ``levels``, which needs a lane run that
passed. L13 and T15 are the whole runs of one ``make signoff
SIGNOFF_ARGS=--record`` after the lane's write-data drivers were moved.
The lane's utilization at placement fell from 53.1% to 46.6% with the
gates, at the same outline. L14 and T16 are the whole runs of the rebuild
of release 1.1 from a fresh clone. ``runs/signoff.csv`` holds the main
figures that the sign-off command wrote there with ``--record`` in L13 and
T15, and again in L14 and T16. L15 and T17 are the release runs
(``--release``) of release 1.1 from another fresh clone.

From L16 and T18 on the outlines are those of release 1.2: a lane of
1,851 sites (101.034 um) chosen from placed and globally routed trials,
and a top whose west half shrank with it. L16 failed only ``record``, and
T18 ``record`` and ``levels``, because their figures had moved from
release 1.1's row of ``runs/signoff.csv``. The lane's area column gives
the routed cells over the narrower core less the memories; the lane filled
53.0% at placement. L17 and T19 are the whole runs of the rebuild of
release 1.2 from a fresh clone with ``--record``, and L18 and T20 its
release runs (``--release``) from another fresh clone.

From T21 on the top is release 1.2's routed top after ECO 1, signed off
as ``sie_top_eco1`` (runs T21, T23 and T25), beside release 1.2's top as
``sie_top`` (T22 and T24), both rebuilt from the committed files. L19,
T22 and T23 are the whole runs of one ``make signoff`` with ``--record``
from a fresh clone, and L20, T24 and T25 its release runs from another. T21 ran
on the working tree and failed only ``record``, which had no row for the
ECO yet; its global-route overflow column is n/a for an ECO, whose route
starts from the released wires, and reads 0 for the released top's.

From L21 and T26 on the levels are revision B's, with the spare clusters,
the metal-ID row and release 1.3's function in the RTL. L21 is the lane's
global route at the release seed and seeds 2 to 6; its figures are the
release seed's at the global route, and its overflow column holds the worst
of the six seeds. T26 ran the ``ir`` check alone on release 1.3's top with
the old and the new bump sources. L22 and T27 are the whole runs of one
``make signoff`` with ``--record`` from a fresh clone, and L23 and T28 its
release runs (``--release``) from another.

T29 is ECO 2 on revision B's routed top, signed off as ``sie_top_eco2`` on
the working tree with revision B's lane. It failed only ``record``, which had no
row for the configuration yet, and its overflow column is n/a, as T21's.
L24, T30 and T31 are the whole runs of one ``make signoff`` with
``--record`` from a fresh clone: revision B's lane and top, rebuilt, and
ECO 2's top (``sie_top_eco2``), and L25, T32 and T33 its release runs
(``--release``) from another.

L26 and T34 read release 1.5's routed levels with ``clk_core`` at
0.909 ns and no change to the design, for the 1.1 GHz speed grade: L26 the
lane, T34 revision B's top, ECO 2's top and the flat design, whose row gives
ECO 2's top alone (revision B's top -40.5 ps, flat -81.1 ps). Their figures
are the flow's own timing read, not sign-off's. L27, T35 and T36 are the
whole runs of one ``make signoff`` (no ``--record``) from a fresh clone of
commit fe481c9, after the top bench was made to take each clock and reset
from its own value: revision B's lane and top and ECO 2's top, with the
final DEF files of L24, T30 and T31.

L28 to T38 are revision C, closed with ``clk_core`` at 0.909 ns. L28 and
T37 are the flow's own read of the routed levels at commit aee6516 (hold
at FF, the lane's placed utilization, and no overflowed edge at the
release seed and seeds 2 to 6). L29 and T38 are the whole runs of one
``make signoff --record`` from a fresh clone of commit c1b5dc7, with the
same final DEF files; their hold is the worst of both modes. L30 and T39
are the release runs (``--release``) from a fresh clone of commit 7a453d8,
with the same DEF files and figures.

L31 to T42 are revision D, the hub cache on sixteen fakeram_256x64 banks.
L31 and T40 are one ``make signoff --record`` from a fresh clone of commit
6b54f56; T40 failed only the routing check, on eight M4 spacing markers
where the two banks of each column abutted (its DRC column counts them).
L32 and T41 are one ``make signoff --record`` from a fresh clone of commit
a9cadc7, and L33 and T42 the release runs. The lane's final DEF in all
three is L29's.

L34 to R2 are release 1.8, the L and the rectangle from one flow. L34, T43
and R1 are one ``make signoff --record`` from a fresh clone of commit
3a2ad18, and L35, T44 and R2 the release runs on a fresh clone of
b33d67d. The lane's final DEF is
L29's and the L's is T41's in both, so their figures are those runs'.
L36, T45 and R3 are release 1.9's release runs, recorded in Tuamotu-SIE
releases, section 4.10. L37, T46 and R4 are one ``make signoff --record``
from a fresh clone of commit 3de653d, with ``scan_en`` timed in the shift
mode; their final DEF files are release 1.9's. L38, T47 and R5 are
release 1.10's release runs on a fresh clone of its commit 69cab3d.
L39, T48 and R6 are release 1.11's release runs on a fresh clone of its
commit 15e12e3, which changes documents only; they are recorded in
Tuamotu-SIE releases, section 4.12, and at the end of
``scan_01_shift_timing.rst``. L40, T49 and R7 are release 1.12's release
runs on a fresh clone of its commit 68b29ef, which also changes documents
only; they are recorded in Tuamotu-SIE releases, section 4.13, and at the
end of ``scan_01_shift_timing.rst``.

T9 and T10 ran the sign-off command on some checks only (``--only``). L9
and T11 are the whole runs of the first rebuild from a fresh clone with an
empty build folder, L10 and T12 those of the second, after the top's setup
margin was raised. L11 and T13 are the release runs (``--release``) on the
files of L10 and T12.

The runs below checked function rather than layout. Each has its record.

===  ==========================================  ====================================
Run  Content                                     Record
===  ==========================================  ====================================
F1   the dispatcher's flattened reading          ``function_01_dispatcher_reading.rst``
F2   the lane task-rule checker made to fail     ``function_02_lane_task_rule.rst``
F3   surviving mutants and their tests           ``function_03_mutants.rst``
F4   planted clock gate faults and mutants       ``function_04_faults.rst``
F5   the reducer's total gate enables            ``function_05_reducer_gates.rst``
F6   ECO 1's bench, faults and released bench    ``function_06_eco1_bench.rst``
F7   ECO 2's bench, faults and released bench    ``function_07_eco2_bench.rst``
F8   the top bench at 1.0 and 0.909 ns           ``function_08_bench_periods.rst``
F9   lane register copies and own checks         ``function_09_lane_replicas.rst``
F10  the result stream's register slice          ``function_10_result_slice.rst``
F11  the probe unit without carry chains         ``function_11_probe_unit.rst``
F12  reset steps and lane response times         ``function_12_reset_steps.rst``
F13  when a probe task gives its count           ``function_13_probe_completion.rst``
===  ==========================================  ====================================
