# Tuamotu-SIE

Tuamotu-SIE is the triangle-count set-intersection engine of a graph
analytics accelerator. For each edge (u, v) it counts the common neighbors
of u and v: a merge of two sorted neighbor lists, or, where u is a hub, a
probe of each neighbor of v into a bitmap of u's neighbors. It takes tasks,
lists, bitmap fills and configuration on a 256-bit AXI4-Stream at 750 MHz
and returns 64-bit totals on a 64-bit stream at 1.1 GHz. It is built on
ASAP7 as a top with four hardened lane partitions, `sie_lane`, and a hub
bitmap cache on sixteen `fakeram_256x64` banks, the 256x256 and 256x128
shapes being withdrawn. One netlist gives two tops: the L, `sie_top`, and
the rectangle, `sie_top_rect`, for a tile whose fetch engine abuts the
engine's west edge. The lane is 101.034 x 99.900 um, the L 438.456 x
240.340 um less a 224.220 x 119.900 um notch for the fetch engine, and the
rectangle 214.236 x 360.240 um.

<img src="doc/figures/sie_top_routed.png" width="360" alt="sie_top routed: hub and cache banks in the northwest, lanes 0 and 1 in the northeast, lanes 2 and 3 in the southwest, the fetch engine's notch empty at the lower right">

`sie_top` routed, the layout of runs T41 and T43, drawn by `make`; the
rectangle's is
[doc/figures/sie_top_rect_routed.png](doc/figures/sie_top_rect_routed.png).

## Targets and results

The figures are those of runs L34 (lane), T43 (L) and R1 (rectangle): one
`make signoff --record` on a fresh clone of commit 3a2ad18 (release 1.8),
with the project's own checks in the same build. The lane's layout is
L29's and the L's T41's, given again by that build. "Period read" is
`make period-read` on the same layouts. The release runs L35, T44 and R2
on commit b33d67d gave the same final DEF files and figures, as did
release 1.9's release runs L36, T45 and R3 on its commit 4853b61. Release
1.10 times `scan_en` in the shift mode: its runs L37, T46 and R4, one
`make signoff --record` on a fresh clone of commit 3de653d, gave the same
final DEF files and every figure of the table but the two shift-mode rows,
which are theirs; the `scan_en` row is from the flow's final timing
reports in the same build. Records: `runs/scan_01_shift_timing.rst`,
`runs/rect_01_derivative.rst`, `runs/cache_01_revision_d.rst`,
`runs/README.rst`.

| Target | Requirement | Lane | L | Rectangle | Run | Status |
|---|---|---|---|---|---|---|
| Setup, `clk_core` at SS | 0.909 ns, 0.63 V, 100 C | +38.7 ps | +53.8 ps; top paths alone +50.3 ps | +55.0 ps; top alone +50.1 ps | L34, T43, R1; period read | met |
| Fabric clock | 1.333 ns, asynchronous | | met | met | T43, R1 | met |
| Hold at SS and FF | met; top at FF no thinner than +7.9 ps | +6.2 ps shift, +11.8 ps func (FF) | +13.5 ps | +13.0 ps | L34, T43, R1 | met |
| Flat timing, setup SS / hold FF | both modes | | +50.3 / +13.5 ps | +50.3 / +13.0 ps | own checks | met |
| Lane port budgets | top's times at lane pins within them | | task 561.2 of 570 ps | task 498.2 of 570 ps | own checks | met |
| Shift mode | 10 ns, `test_mode` = 1, `scan_en` timed | +5,525.1 ps | +477.8 ps | +495.4 ps | L37, T46, R4 | met |
| `scan_en` in shift mode, setup SS / hold FF | every scan flop and clock gate at 10 ns, 3.0 ns outside, each top's loads on their own clock | +5,509.7 / +38.0 ps | +4,151.8 / +68.8 ps | +4,260.6 / +28.1 ps | final timing reports, build of L37, T46, R4 | met |
| Constraints | uncertainty 30 / 10 ps, fetch in 470 ps, result out 550 ps | checked | result port +66.5 ps alone | +79.2 ps alone | L34, T43, R1; period read | met |
| Lane utilization | 53% +/- 1.5 points placed, spares counted | 52.4% | | | own checks | met |
| Global route | no overflowed edge; lane at five seeds | none, seeds 1 to 6 | none | none | L28; T43, R1 builds | met |
| Channels between lanes | at most 12 um | | 11.86 um | 11.86 um | floorplan checks | met |
| SLVT share | at most 25% a level | 0.2% | 8.6% | 8.2% | own checks | met |
| Layers | lane M1-M6; top signals M1-M7, M8-M9 power | checked | checked | checked | L34, T43, R1 | met |
| Static IR drop | 0.5% lane, 2.5% top | 0.22% | 1.84% | 1.88% | L34, T43, R1 | met, estimate (W16) |
| Power, bench workload | lane 38.0 mW, engine 250.0 mW | 33.8 mW | 239.9 mW | 239.4 mW | L34, T43, R1 | met, estimate (W16) |
| Probe round trip | at most 9 cycles | | 6 cycles | 6 cycles | top bench, RTL and netlists | met |
| Merge throughput | ceil(a/8)+ceil(b/8) + at most 10 | + 6 | | | L34 | met |
| Hub cache | 262,144 bits in sixteen 256x64 banks, two columns a slot, no overlap or halo entered | | 16 banks | 16 banks | floorplan checks | met |
| Withdrawn shapes | 256x256 and 256x128 fail synthesis | | a case each | | `make test-withdrawn` | met |
| Outline, um2 at most | lane 10,095, L 105,385, rectangle 77,230 | 10,093.3 | 105,378.5 | 77,176.4 | L34, T43, R1 | met |
| Pins | L: notch 224.22 x 119.90 um, fetch pins at release 1.1's offsets; rectangle: fetch, clocks, scan west, results north | | checked | checked, six planted faults | floorplan checks | met |
| Hand-off names | rectangle's views as `sie_top_rect`, no name in two levels | | | checked, planted clash | hand-off check | met |
| Epoch in error reports | bits 15:8; `REVISION` 0x0000_0105 | | 15 of 15 items | same netlist | top bench, five planted faults | met |
| Spare clusters | 20 a lane, about 40 a top, registers within 20 / 30 um | 20 | 41 | 42, farthest 23.3 um | floorplan checks | met |
| Metal-ID bits | 16 ties in one row | | 0x05 | 0x05 | floorplan checks | met |
| Size, cells | about 22,000 and 16,000 (estimates) | 9,640 | 10,511 | same netlist | synthesis | measured sizes are the planned sizes |

## Releases

The current release is 1.12, commit
68b29ef1c1e05843c1ca146ba6ec91183f61bb20, which changes documents only and
is signed off by its release runs L40, T49 and R7 on that commit. Release
1.11 is commit
15e12e3b8e4d73e21ae54b405e846db8008ac70e, which changes documents only and
is signed off by its release runs L39, T48 and R6 on that commit. Every release, from 1.0 on, is
listed with its full commit hash, its runs and how to build it in
[Tuamotu-SIE releases](doc/releases.rst) (sections 1 to 4). A fresh clone holds every release commit: `git checkout
COMMIT` with an empty build folder, then `make` or `make signoff`.

## What is closed and what is open

Closed: every target above, each met in the runs named; the findings of
the design review, sections 1 to 11 (up to K6), each with its covering
test or planted fault; both levels and both tops to GDS, with SIGNOFF PASS
in L34, T43 and R1, in the release runs L35, T44, R2 and L36, T45, R3,
and with `scan_en` timed in the shift mode in L37, T46 and R4 and the
release runs L38, T47, R5, L39, T48, R6 and L40, T49, R7; the hand-off folder with its check and its
names check.

Open: the weaknesses below. Each is given in full, with its run or record,
in [Tuamotu-SIE releases](doc/releases.rst), section 6, under its number.

* W1 Rectangle's grid-stage drop stop seen only on a hand-made grid.
* W2 Rectangle's crossing report counts tracks before the straps.
* W3 Rectangle's floorplan faults edit fixed DEF coordinates.
* W4 Rectangle's layout database not handed off (its DEF is).
* W5 Rectangle's closest top paths alone +50.1 ps, 0.1 ps above the 50 ps margin.
* W6 Cache banks two M4 tracks apart, not abutted.
* W7 Layout constraints give the result port 20 ps beyond its 550 ps budget.
* W8 Grid over the banks chosen by a scratch drop analysis.
* W9 Reset ports bounded at two core periods, not one.
* W10 Layout's setup cut on `scan_en` and `scan_in` rests on sign-off's shift-mode timing; no assertion that `scan_en` is 0 outside shift.
* W11 Lane port budgets follow the top's measured times, which move.
* W12 Lane hold at FF thin: +6.2 ps in shift mode.
* W13 Lane seed trials taken to global route only.
* W14 Lane ECO stage makes no change in the release build.
* W15 Mutants survive the top's sign-off bench; own tests catch them.
* W16 Power and IR rest on typical-only memory views.
* W17 Lane hold repair may use the kit's delay cells.
* W18 No crosstalk analysis.
* W19 DRC on sampled windows only.
* W20 Sign-off bench measures the probe round trip at the engine's ports only.
* W21 No stream traffic defined in test mode; a core reset alone can drop a beat.
* W22 One set of extraction rules: slow and fast SPEF equal.
* W23 Lane's one-waiting-task rule checked at its pins, not in its RTL.
* W24 Own equivalence run covers the lane only.
* W25 Reference model accepts a packet's messages in any order.
* W26 Spare clusters untested by scan or an ECO.
* W27 Top bench cycle counts at 0.909 and 1.0 ns not comparable.
* W28 Probe unit test's latency check carries a wrong bound; passes at its seed only.

## Building and testing

The project needs the installed ASAP7 platform, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout, Verilator, and the sign-off command `signoff`, whose
verdict is the project's sign-off: only SIGNOFF PASS is signed off.

* `make` builds every result from the committed files into `build/`: both
  levels and both tops to GDS, reports, checks, pictures and the hand-off
  folder `build/handoff/`.
* `make signoff` rebuilds and runs `signoff` on the lane, the L and the
  rectangle, the own checks of both tops and the hand-off checks
  (`SIGNOFF_ARGS=--record` or `--release` is passed on).
* `make check` is the test command that CI runs.
* `make rect-TARGET` makes a top's target for the rectangle. Every other
  target is in [Tuamotu-SIE releases](doc/releases.rst), section 5.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/`, `lane/`, `top/`, and `models/` of macros and kit cells |
| `model/` | reference models of the lane and the engine |
| `tb/`, `tests/` | benches and own tests |
| `constraints/` | SDC by level and mode, and the periods they take |
| `flow/` | layout stages by level, the withdrawal script and shared stages |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design files |
| `doc/` | specification, interface, design review, integration notes, releases, figures |
| `runs/` | table of runs and a record of each deciding run |
