# Tuamotu-SIE

Tuamotu-SIE is the triangle-count set-intersection engine of a graph
analytics accelerator. For each edge (u, v) it counts the common neighbors of
u and v: a merge of two sorted neighbor lists, or, where u is a hub, a probe
of each neighbor of v into a bitmap of u's neighbors. The engine takes tasks,
lists, bitmap fills and configuration on a 256-bit AXI4-Stream at 750 MHz and
returns 64-bit totals on a 64-bit stream at 1.1 GHz (1.0 GHz up to release
1.5). It is built on ASAP7 as
a top level with four hardened lane partitions, `sie_lane`, and a hub
bitmap cache rebanked onto sixteen `fakeram_256x64` macros after the
256x256 and 256x128 shapes were withdrawn. The top comes in two outlines
from one netlist: the L, `sie_top`, and the rectangle, `sie_top_rect`, for
a tile whose fetch engine abuts the engine's west edge.

<img src="doc/figures/sie_top_routed.png" width="520" alt="sie_top routed: hub and cache banks in the northwest, lanes 0 and 1 in the northeast, lanes 2 and 3 in the southwest, the fetch engine's notch empty at the lower right">

Nine releases stand, each signed off by the sign-off command from a fresh
clone with an empty build folder.

* Release 1.0, tag `v1.0`, commit be8e7fb: the engine as first closed, with
  SIGNOFF PASS for `sie_lane` and `sie_top` (runs L10 and T12, release runs
  L11 and T13). It drew 42.7 mW in a lane and 280.0 mW in the engine.
* Release 1.1, tag `v1.1`, commit 813b48d: release 1.0's function,
  outlines, ports, benches and reference models, with every memory clocked
  through a gate enabled by its access, every register bank of eight bits or
  more with a load enable clocked through a gate of its own (188 gates, 87%
  of the flops), and LVT cells with setup slack swapped to RVT after routing
  (runs L14 and T16, release runs L15 and T17). The lane draws 33.3 mW and
  the engine 219.0 mW, under the goals of 38.0 and 250.0 mW.
* Release 1.2, tag `v1.2`, commit 88aa1cf: release 1.1's RTL, ports,
  constraints, clock gates and leakage stage in outlines re-derived for
  area (runs L17 and T19, release runs L18 and T20). The lane draws
  33.1 mW and the engine 217.9 mW.
* Release 1.3, tag `v1.3`, commit d9f3c26: ECO 1, a functional change of
  the configuration map made on release 1.2's routed top (`REVISION` at
  0x0A, error code 5 for writes to read-only registers), with its own
  sign-off configuration `sie_top_eco1` (runs L19, T22 and T23, release
  runs L20, T24 and T25).
* Release 1.4, revision B, tag `v1.4` (the commit that adds the release
  runs' records to a44ce92): a full build of both levels with release
  1.3's function in the RTL, spare-cell clusters at each level (20 in
  each lane, 41 at the top), a metal-programmable `REVISION[7:0]` of
  sixteen tie cells, a lane that routes with no overflowed edge at six
  placement seeds, and every top bump on a strap of its own rail (runs
  L22 and T27, release runs L23 and T28). `REVISION` still reads
  0x0000_0103, since revision B changes no function.
* Release 1.5, tag `v1.5` (the commit that adds the release runs'
  records to 8163423): ECO 2, a metal-only change of revision B's routed top. Every
  error report carries the epoch of its packet in bits 15:8, and
  `REVISION` reads 0x0000_0105. 19 spare gates of four clusters and two
  metal-ID ties were connected; no cell was added, removed, moved or
  resized, and only M1 to M4 and V1 to V3 changed. The lane is revision
  B's. It is signed off by its own configuration `sie_top_eco2` beside
  `sie_lane` and `sie_top` (runs L24, T30 and T31, release runs L25, T32
  and T33).
* Release 1.6, revision C, tag `v1.6` (the commit that adds the release
  runs' records to 7a453d8): a full build of both levels closed with
  `clk_core` at 0.909 ns (1.1 GHz) at SS, with release 1.5's function and
  ECO 2's change in the RTL (`REVISION` 0x0000_0105). The result stream
  has a two-entry register slice, the lane's window select and waiting
  flag have register copies, and the probe unit has no carry chain through
  all its bits; setup repair may use SLVT on failing paths (0.2% of the
  lane's cells, 5.0% of the top's). Runs L28 and T37 (build and read),
  L29 and T38 (sign-off from a fresh clone), release runs L30 and T39. A
  part closed at 1.1 GHz also serves the 1.0 GHz grade, so no 1.0 GHz
  build is kept.
* Release 1.7, revision D, tag `v1.7` (the commit that adds the release
  runs' records to eddcff2): the hub bitmap cache on sixteen
  `fakeram_256x64` banks after the second memory release withdrew
  `fakeram_256x128`, at the same 262,144 bits and the same 6-cycle probe
  round trip, with `clk_core` at 0.909 ns. Function, `REVISION`
  (0x0000_0105), lane, benches and reference models are release 1.6's.
  Each slot's four banks stand in two columns facing its select channel,
  the grid over the banks is denser, and the engine draws 239.9 mW with
  the banks' stated 4 mW each. Runs L32 and T41 (sign-off from a fresh
  clone), release runs L33 and T42.
* Release 1.8, tag `v1.8` (the commit that adds the release runs'
  records to b33d67d): the derivative `sie_top_rect` beside the L, a
  214.236 x 360.240 um rectangle with the fetch stream, clocks and scan on
  the west edge and the results on the north edge, built by one flow from
  the L's netlist and lane, with its own floorplan, pins, bumps (28 a
  rail), spares and hand-off views under its own name. The L and the lane
  are release 1.7's layouts exactly. Runs L34, T43 and R1 (sign-off from a
  fresh clone), release runs L35, T44 and R2.

<img src="doc/figures/sie_top_rect_routed.png" width="260" alt="sie_top_rect routed: lanes 0 and 1 at the north, the bank block and the FIFO row in the hub band, lanes 2 and 3 at the south, fetch and clock pins on the west edge and result pins over the north channel">

Release 1.7 is built from its tag: `git checkout v1.7` in a fresh clone
with an empty build folder, then `make` or `make signoff`; its tree builds
the L alone.

Release 1.6 is built from its tag: `git checkout v1.6` in a fresh clone
with an empty build folder, then `make` or `make signoff`; its tree holds
the eight-bank cache on `fakeram_256x128`, which the installed kit still
ships, and its own withdrawal script, which withdraws the 256x256 alone.
Release 1.5 is built from its tag: `git checkout v1.5` in a fresh clone
with an empty build folder, then `make` or `make signoff`; its tree holds
ECO 2's patches, scripts and `sie_top_eco2` configuration, which main no
longer has. Release 1.3 is built the same way from `v1.3`. Its ECO 1
patches and scripts, and its `sie_top_eco1` configuration, are in that
tree only; `make` there builds release 1.2's lane and top and applies the
ECO. Every other tag builds the same way. In release 1.5's tree `make`
builds revision B's lane and top exactly as release 1.4 did, applies ECO
2's patches to a copy in the build folder, and makes the ECO on the routed
top; the hand-off folder holds ECO 2's top.

The outlines are a 101.034 x 99.900 um lane, an L of 438.456 x 240.340
um less a 224.220 x 119.900 um notch for `sie_top`, as the specification
derives in section 13.3, and a rectangle of 214.236 x 360.240 um for
`sie_top_rect` (section 22). The layout pictures are the routed tops from
`make` at the release commit.
The tools that run each step are listed in `tools/README.rst`.

## Targets and results

The figures below are release 1.8's, from runs L34, T43 and R1 of one
`make signoff --record` on a fresh clone of commit 3a2ad18, with the
project's own checks of both tops in the same run, and from the period
read of the same layouts (`runs/rect_01_derivative.rst`,
`runs/cache_01_revision_d.rst`). The lane's layout and figures are L29's
and the L's are T41's, whose final DEF files the build gave again. The
release runs L35, T44 and R2 on a fresh clone of commit b33d67d gave the
same figures and final DEF files. Where a row gives one figure for the top, it holds for both
tops; "L" and "rect." name them where they differ.

| Target | Requirement | Lane | Top: L (T43) and rectangle (R1) | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 0.909 ns, 0.63 V, 100 C | +38.7 ps | L +53.8 ps, rect. +55.0 ps; every top path at least +50.3 / +50.1 ps alone (period read) | met |
| Fabric clock | 1.333 ns, asynchronous | | met | met |
| Hold at SS and FF | met; top at FF no thinner than +7.9 ps | +6.2 ps (shift), +11.8 ps (func) at FF | L +13.5 ps, rect. +13.0 ps at FF | met |
| Flat timing across the levels | setup and hold, both modes, SS and FF | | L +50.3 / +13.5 ps, rect. +50.3 / +13.0 ps (setup SS / hold FF, own check) | met |
| Lane port budgets | the top's times at the lane pins within the lane's budgets | | every group within, task in 561.2 (L) and 498.2 ps (rect.) of 570 ps | met |
| Shift mode | 10 ns, scan_en = 1, test_mode = 1 | +6,191.1 ps | L +477.8 ps, rect. +495.4 ps | met |
| Setup / hold uncertainty | 30 ps / 10 ps | in the constraints, checked | checked | met |
| Fetch input delay | 470 ps | | checked | met |
| Result output delay | 550 ps | | checked; result port +66.5 ps (L), +79.2 ps (rect.) alone | met |
| Lane utilization | 53% +/- 1.5 points at placement, spares counted | 52.4% placed (own check) | | met |
| Lane global route | no overflowed edge at the release seed and four other seeds | none at seeds 1 to 6 (run L28) | | met |
| Top global route | no overflowed edge | | none in either top, before and after repair (the stage stops on one) | met |
| Channels between lanes | at most 12 um | | 11.86 um in every pair (own check) | met |
| SLVT share per level | at most 25% | 0.2% (own check) | L 8.6%, rect. 8.2% (own check) | met |
| Layers | lanes M1-M6; top signals M1-M7, M8-M9 power | checked | checked | met |
| Static IR drop | 3% per rail, as 0.5% lane and 2.5% top | 0.22% | L 1.84%, rect. 1.88% (aim 2.2%), every bump on its own rail's strap | met (estimate, typical-only memory views) |
| Probe round trip | at most 9 cycles | | 6 cycles, top bench on the RTL and the netlists of both tops | met |
| Merge throughput | ceil(a/8)+ceil(b/8) plus at most 10 | plus 6 | | met |
| Cache capacity | 262,144 bits | | 16 x 256 x 64 bits | met |
| Cache banks | sixteen 256x64, two columns a slot facing its channel, no overlap or halo entered | | 16 banks, 24 macros at each top, 36 memory macros (floorplan checks) | met |
| Withdrawn shapes | 256x256 and 256x128 fail synthesis | | a case each (`make test-withdrawn`) | met |
| Outline | lane 10,095 um2, L 105,385 um2, rectangle 77,230 um2 at most | 10,093.3 um2 | L 105,378.5 um2 (bounding box), rect. 77,176.4 um2 (214.236 x 360.240 um) | met |
| Notch and fetch pins (L) | 224.22 x 119.90 um, pins at release 1.1's offsets from the inside corner | | checked (floorplan check) | met |
| Pin sides (rectangle) | fetch, clocks and scan on the west edge, results on the north edge | | checked with the fetch group order (floorplan check, six planted faults) | met |
| Hand-off names | the rectangle's views named `sie_top_rect`, no name defined by two levels | | checked (hand-off names check and its planted clash) | met |
| Power on the bench's workload | lane 38.0 mW, engine 250.0 mW at most, at 0.909 ns | 33.8 mW | L 239.9 mW, rect. 239.4 mW, with 4 mW stated for each bank | met (estimate, typical-only memory views) |
| Epoch in error reports | bits 15:8 of every report carry its packet's epoch; `REVISION` 0x0000_0105 | | top bench 15 of 15 items with the epochs run; five planted epoch faults fail it | met |
| Spare clusters | 20 in a lane, about 40 at the top, each register within 20 um (lane) and 30 um (top) of one | 20, every spare free | L 41, rect. 42 (farthest register 23.3 um), every spare free | met (floorplan checks) |
| Metal-ID bits | 16 ties in one row beside the read-back, each bit on the tie of the RTL's value | | 0x05 in both | met (floorplan checks) |
| Size | about 22,000 and 16,000 cells (estimates) | 9,640 at synthesis | 10,511 at synthesis | measured sizes are the planned sizes |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`); the RTL of both levels with the memory and register clock gates,
the configuration map and the epoch in error reports; the lane, top,
probe-path, probe-unit and task-rule benches with their reference models,
coverage and mutants at both levels; the withdrawal of the 256x256 and
256x128 shapes with a test that an instance of either fails synthesis; constraints by level
and mode, with every period and bound from `constraints/periods.sdc`; both
levels to GDS with the clock gates, the spare clusters, the lane's ECO
stage and the leakage stage; the whole sign-off runs of both levels from a
fresh clone at 0.909 ns; the hand-off folder with its manifest, spare maps
and metal-ID map; the project's own scan shift, four-state, lane-monitor,
lane-rule, probe-answer, flat-timing, SLVT, clock gate, reducer gate and
bump source checks; the planted faults of every review. Revision C closed
the review findings H2 to H7 and I1 to I4 (`doc/design_review.rst`,
section 9): the result slice's valid cut by the port's reset, no third
prefetch entry, credits and FIFOs at 8, crossing bounds from the shorter
period, the locked bench row dropped once nothing failed under it, the
top's 50 ps on port paths, and own checks of the copies, the memory gates
and the probe answers on the RTL and the final netlists. Revision D closed
the review findings J1 to J4 (`doc/design_review.rst`, section 10): the
cache on sixteen 256x64 banks with the floorplan stopping on any overlap
or halo entered (planted faults in `make top-macro-faults`), the engine's
power of 239.9 mW with the banks' stated power, the banks' denser grid and
its drop map (`doc/figures/sie_top_ir_northwest.png`), and the 4 mW
reading with its sensitivity. Release 1.8 closed the review findings K1 to
K6 (`doc/design_review.rst`, section 11): the rectangle's hand-off views
under their own name with a names check and its planted clash, the outline
held to the tile's slot by the locked ceiling and the floorplan check, the
clock pins on the west edge, the bump counts and a drop analysis of the
grid stage kept as a flow step, the north arm's routes across the bank
block read by layer, and the requirements' pin sides checked with planted
faults. Every own check of the top runs on both tops.

Open, and the weaknesses that remain:

* The rectangle's grid-stage drop step stops on a rail over the share; that
  stop was seen once on a hand-made thinned grid, not in a kept target.
  Its figures rest on T41's power by part and spread the top's cells evenly.
* The rectangle's report of routes across the bank block counts tracks
  before the supply straps take theirs; it is a reading, and the global
  route's own capacity check is what stops the flow.
* The rectangle's floorplan faults edit the placed DEF at fixed
  coordinates; a moved floorplan makes the target stop with "changes
  nothing" rather than pass.
* The rectangle's layout database keeps the module's name, `sie_top`, and
  is not in the hand-off folder; its DEF stands for it.
* The rectangle's closest top paths alone are +50.1 ps (crossbar request
  FIFO's gate enables), 0.1 ps above the 50 ps margin.

* The two banks of each cache column stand two M4 tracks (96 nm) apart,
  not abutted as the plan set: abutted, sign-off's routing check failed
  on the wide-metal spacing between the banks' blockages and the wires on
  the upper banks' lowest pins (run T40). A column is 84.096 um and keeps
  3.728 um above the FIFO row.
* The layout's constraints give the result port 20 ps more than its
  550 ps budget, because the layout times SS and FF in one session, where
  the mean clock arrival falls on another register than in sign-off's
  one-corner sessions; one build read the port 8 ps worse alone than the
  flow did. Other port paths carry no such margin.
* The grid over the banks was chosen with a scratch drop analysis of the
  layout tool's, not kept in the repository; only sign-off's drop figures
  are recorded as results.

* The reset ports' maximum delay into their synchronizers is two core
  periods (1,818 ps), not the shorter period that the plan set for every
  crossing: the ports' arrival already holds their 500 ps budget after the
  mean clock arrival (about 380 ps), so one period left the first top at
  -90.7 ps with almost no wire. The Gray and handshake crossings take
  909 ps (`doc/specification.rst`, section 20.1).
* The layout's constraints of the lane take the setup check off `scan_en`
  and `scan_in`, as the top's always did. Sign-off's functional mode holds
  `scan_en` at 0 and its shift mode times both at 10 ns, which is the
  argument for it; no assertion checks it.
* The lane's port budgets follow the top's measured outside times, which
  moved by up to 315 ps between builds, because the top is repaired
  against the lanes' timing views. One build on the way measured the
  reset at 678.7 ps, above its 660 ps budget; the release build's figures
  are within every budget, and flat timing checks the whole path
  (`runs/speed_02_revision_c.rst`, section 4).
* The lane's hold at FF is +6.2 ps in shift mode and +6.1 ps after
  detailed routing in the flow's own read; flat timing reads +13.9 ps.
* The lane's seed trials were taken to the global route only; detailed
  routing ran at the release seed alone.
* The lane's ECO stage makes no change in the release build. Its SLVT swaps
  and repair round were seen on earlier builds only.
* One mutant survives the sign-off bench at the top: the reducer's epoch 1
  total gate held open (`carry` stuck at 1), which only loads the total with
  its own value and so changes no output (run F4). The own bench
  `tests/reducer_gates_tb.sv` catches it (`make own-reducer-gates-fault`,
  run F5). Two more survive at times in the sign-off command's draw: a copy
  of the window select with the other reset value, which the own lane-rule
  check catches (run F9), and a high bit of the probe unit's range compare,
  which `make probe-unit` catches (`make probe-unit-fault` plants it).
* The memory savings and every power and IR figure rest on the kit's
  typical-only memory views, which charge the clock pin on every edge that
  reaches it.
* Hold repair in the lane may use the kit's delay cells, which the cell list
  bars elsewhere for their weak drive; sign-off's electrical checks pass
  with them.
* Crosstalk is not analysed, by the layout's timing or by the sign-off
  command.
* DRC of each level was run on the sampled windows that the sign-off command
  draws, not on the whole die.
* The sign-off bench may not reach inside the design, so it measures the
  probe round trip from the engine's ports. Monitors bound to the lanes'
  pins give the same figure in the simulator's own runs on the RTL and both
  netlists (`make own-lane-monitors`).
* No stream traffic is defined while `test_mode` is 1. A core reset alone in
  test mode can drop a fetch beat, so the tester resets both domains together.
* The kit gives one set of extraction rules, so the hand-off folder's slow and
  fast SPEF files hold the same parasitics.
* The lane's rule of one waiting task is checked at its pins by a bound
  checker, not in its RTL (run F2).
* The project's own equivalence run covers the lane; the top's equivalence
  rests on the sign-off command's `equiv` check.
* The reference model accepts one packet's messages in any order, so code 5
  before code 3 is checked only in the bench's directed sections.
* The spare clusters are not reached by scan or by any test; only their
  ties, places and open outputs are checked, and no ECO has used revision
  D's.
* The top bench's cycle count at 0.909 ns (4,019) is not comparable with
  1.0 ns (3,611): its random draws follow the port timing, so the workload
  differs (run F10).

## Building and testing

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and streaming, Verilator,
and the sign-off command `signoff`, whose verdict is the project's sign-off:
only SIGNOFF PASS is signed off.

* `make` builds every result from the committed files: the run-time macro
  list, both levels to GDS with their spares, timing reports, floorplan
  checks, the lane's equivalence proof, the layout pictures and the
  hand-off folder in `build/handoff/`.
* `make signoff` rebuilds every level and runs the sign-off command on the
  lane, the L and the rectangle, the project's own checks of both tops
  (`own-checks`, `rect-own-checks`), the hand-off check with its names
  check, and the planted clash of names. `SIGNOFF_ARGS=--record` or
  `--release` is passed to every sign-off run.
* `make handoff` builds the hand-off folder, and `make handoff-check` reads it
  afresh in a timing session (`doc/integration.rst`).
* `make check` is the test command that CI runs: function checks and mutants
  at both levels, the period check and its planted fault, the
  withdrawn-shape test, the probe round trip, the probe-unit bench and its
  planted fault, the lane task-rule bench, the top bench with lane monitors, the lane-rule and
  probe-answer checks on the RTL, the placed gates and floorplan checks of
  the lane and both tops with their planted floorplan, metal-ID, bank and
  macro, spare and timing-gate faults, equivalence, and the early sign-off
  of each placed level.
* `make fault-bench FAULT=tests/faults/NAME.patch FAULT_BENCH=lane|top|xcheck
  FAULT_RUN=+test=...` runs a bench on a copy of the RTL with a planted fault
  and passes only when the bench fails, and `make own-gates-fault` does the
  same for the clock gate check (`runs/function_04_faults.rst`). `make
  own-reducer-gates-fault`, `own-lane-rules-fault`,
  `own-probe-answers-fault`, `probe-unit-fault`, `own-periods-fault`,
  `top-floorplan-fault`, `top-metal-id-fault`, `top-macro-faults` (and
  their `rect-` forms), `handoff-names-fault`,
  `own-spares-fault`,
  `own-timing-gate-fault` and `own-bump-sources-fault` do the same for the
  reducer gate bench, the lane rules, the probe answers, the probe-unit
  bench, the period check, the floorplan checks, the hand-off names
  check, the timing gate and the bump source check. The top's sign-off
  configuration
  plants twelve RTL faults of its own.
* `make top-ir-map`, after `make signoff`, draws the worst drop over the
  hub quadrant from the top's sign-off run into
  `doc/figures/sie_top_ir_northwest.png`; `make rect-top-ir-map` draws the
  rectangle's into `doc/figures/sie_top_rect_ir.png`.
* The rectangle is built by the top's rules with `TOP_LEVEL=sie_top_rect`:
  `make rect-TARGET` makes a named target such as `rect-top`,
  `rect-top-check`, `rect-top-signoff`, `rect-own-checks` or
  `rect-top-floorplan-fault`, and a file target takes
  `make TOP_LEVEL=sie_top_rect FILE`. `make top-grid-drop` (or
  `rect-top-grid-drop`) runs the drop analysis of the grid stage.
* `make period-read READ_PERIOD_PS=909` reads the routed levels and the
  flat design at a core period and writes the table of endpoints by path
  group to `build/period_read_909/table.txt`; `READ_SLACK_LIMIT=100` lists
  every endpoint under 100 ps instead of the failing ones.
* `make lane-outline-trials` places and globally routes the lane in each
  width of `LANE_TRIAL_WIDTHS`, and `make lane-seed-trials` at other
  placement seeds, each in its own folder under `build/trials`, and print
  their utilization and overflowed edges.

`build/` is made by the build and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `lane/`, `top/`, and `models/` of the macros and kit cells for simulation |
| `model/` | reference models of the lane and the engine |
| `tb/`, `tests/` | benches, the probe-path bench and the withdrawn-shape test |
| `constraints/` | SDC by level and mode, and the periods they all take |
| `flow/` | layout stages by level, the withdrawal script and shared stages |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items and design files |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each deciding run |
