# Tuamotu-SIE

Tuamotu-SIE is the triangle-count set-intersection engine of a graph
analytics accelerator. For each edge (u, v) it counts the common neighbors of
u and v: a merge of two sorted neighbor lists, or, where u is a hub, a probe
of each neighbor of v into a bitmap of u's neighbors. The engine takes tasks,
lists, bitmap fills and configuration on a 256-bit AXI4-Stream at 750 MHz and
returns 64-bit totals on a 64-bit stream at 1.0 GHz. It is built on ASAP7 as
one top level, `sie_top`, with four hardened lane partitions, `sie_lane`,
and a hub bitmap cache rebanked onto eight `fakeram_256x128` macros after the
256x256 shape was withdrawn.

<img src="doc/figures/sie_top_routed.png" width="520" alt="sie_top routed: hub and cache banks in the northwest, lanes 0 and 1 in the northeast, lanes 2 and 3 in the southwest, the fetch engine's notch empty at the lower right">

Six releases stand, each signed off by the sign-off command from a fresh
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

Main after `v1.5` (not a release, no tag) holds release 1.5's design
unchanged and the first step of release 1.6, the 1.1 GHz speed grade
(`clk_core` at 0.909 ns):

* The top bench sets each clock and reset from its own value: `clk_core`
  from `+period_ns`, `clk_fab` from `+fabric_period_ns` (1.333 ns unless
  given), 16 ns resets and 10 ns shift clocks, and prints them once a run.
  At 1.0 ns every run of both configurations' bench lists prints what
  release 1.5's bench printed, line for line apart from that line, and
  every run passes at 0.909 ns (`make bench-periods`, run F8,
  `runs/function_08_bench_periods.rst`). ECO 2's bench patch was brought
  onto it.
* `make period-read` reads release 1.5's routed lane, revision B's top,
  ECO 2's top and the flat design at 0.909 ns with the committed
  constraints otherwise as released, and lists the failing endpoints by
  path group (runs L26 and T34, `runs/speed_01_read_0909.rst`): lane
  -47.8 ps, revision B's top -40.5 ps, ECO 2's top -53.5 ps, flat
  -81.1 ps at SS; hold passes everywhere. Nothing in the design changed.
* A fresh clone of commit fe481c9 ran `make signoff` to SIGNOFF PASS for
  `sie_lane`, `sie_top` and `sie_top_eco2` (runs L27, T35 and T36) with
  every own check passing and the final DEF files of L24, T30 and T31, so
  the figures below stand for main as well.

Release 1.3 is built from its tag: `git checkout v1.3` in a fresh clone
with an empty build folder, then `make` or `make signoff`. Its ECO 1
patches and scripts, and its `sie_top_eco1` configuration, are in that
tree only; `make` there builds release 1.2's lane and top and applies the
ECO. Every other tag builds the same way. In release 1.5's tree `make`
builds revision B's lane and top exactly as release 1.4 did, applies ECO
2's patches to a copy in the build folder, and makes the ECO on the routed
top; the hand-off folder holds ECO 2's top.

<img src="doc/figures/sie_top_eco2_region.png" width="520" alt="ECO 2's region of the top: the four used spare clusters, the message register, the epoch register and the metal-ID row, with the new nets and the touched nets drawn">

The outlines are a 101.034 x 99.900 um lane and an L of 438.456 x 240.340
um less a 224.220 x 119.900 um notch for the top, as the specification
derives in section 13.3. The first layout picture is revision B's routed top, the second ECO 2's
region, with the used spares, the new nets and the touched nets.
The tools that run each step are listed in `tools/README.rst`.

## Targets and results

The figures below are release 1.5's, from runs L24, T30 and T31 of one
`make signoff --record` on a fresh clone of commit 346c40f (the table of
`runs/README.rst` lists them): revision B's lane (L24) and top (T30),
rebuilt, and ECO 2's top (T31), with the bench runs in them and the
project's own checks of both tops in the same run. The top's column gives
ECO 2's figures, with revision B's in brackets where they differ; the
lane's are revision B's and unchanged. The release runs L25, T32 and T33 on
a fresh clone of commit 8163423 gave the same figures and the same final
DEF files, and so did main's runs L27, T35 and T36 on a fresh clone of
commit fe481c9, with the revised top bench.

| Target | Requirement | Lane | Top | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, 0.63 V, 100 C | +58.7 ps | +50.8 ps (+51.5) | met |
| Fabric clock | 1.333 ns, asynchronous | | met | met |
| Hold at SS and FF | met; top at FF no thinner than release 1.0's +7.9 ps | +12.5 ps at FF | +10.9 ps at FF (+10.7) | met |
| Flat timing across the levels | setup and hold, both modes, SS and FF | | setup +17.3 ps (SS), hold +10.9 ps (FF), own check (+17.3, +10.7) | met |
| Shift mode | 10 ns, scan_en = 1, test_mode = 1 | +6,325.7 ps | +507.2 ps | met |
| Setup / hold uncertainty | 30 ps / 10 ps | in the constraints, checked | checked | met |
| Fetch input delay | 470 ps | | checked | met |
| Result output delay | 550 ps | | checked | met |
| Lane utilization | 53% +/- 1.5 points at placement, spares counted | 53.5% placed, 60.2% routed | | met |
| Lane global route | no overflowed edge at the release seed and four other seeds | none at seeds 1 to 6 (run L21) | | met |
| Channels between lanes | at most 12 um | | 11.86 um and 11.86 um (own check) | met |
| SLVT share per level | at most 25% | 0% (own check) | 0% (own check) | met |
| Layers | lanes M1-M6; top signals M1-M7, M8-M9 power | checked | checked | met |
| Static IR drop | 3% per rail, as 0.5% lane and 2.5% top | 0.22% | 1.80%, every bump on its own rail's strap | met (estimate, typical-only memory views) |
| Probe round trip | at most 9 cycles | | 6 cycles, top bench on the RTL and both netlists | met |
| Merge throughput | ceil(a/8)+ceil(b/8) plus at most 10 | plus 6 | | met |
| Cache capacity | 262,144 bits | | 8 x 256 x 128 bits | met |
| Outline | lane 10,095 um2, top 105,385 um2 at most | 10,093.3 um2 | 105,378.5 um2 | met |
| Notch and fetch pins | 224.22 x 119.90 um, pins at release 1.1's offsets from the inside corner | | checked (floorplan check) | met |
| Power on the bench's workload | lane 38.0 mW, engine 250.0 mW at most | 32.9 mW | 217.2 mW | met (estimate, typical-only memory views) |
| Epoch in error reports | bits 15:8 of every report carry its packet's epoch; `REVISION` 0x0000_0105 | | ECO bench 15 of 15 items, with reports of every code in epochs 0, 255, across the wrap and in each epoch of a walking one | met |
| Metal-only ECO | no cell added, removed, moved or resized; M5 to M9 and V4 to V9 unchanged; at most 60 nets routed again | | 0, 0, 0, 0; frozen 18 of 18 items; 46 nets; only M1 to M4 and V1 to V3 differ in the GDS | met |
| Spare clusters | 20 in a lane, about 40 at the top, each register within 20 um (lane) and 30 um (top) of one | 20, farthest register 11.4 um, none used | 41, 19 gates of clusters 08, 18, 19 and 32 used by ECO 2, 514 unused | met (floorplan checks) |
| Metal-ID bits | 16 ties in one row beside the read-back, each bit on the tie of the RTL's value | | 0x05 (0x03), bits 1 and 2 moved | met (floorplan check) |
| Planted faults | every changed rule, a used spare missing from the table, a metal-ID bit on its old tie | | 5 of 5 ECO faults and 4 of revision B's fail the ECO's bench; both layout faults caught | met |
| Size | about 22,000 and 16,000 cells (estimates) | 9,593 at synthesis | 10,054 at synthesis (10,010) | measured sizes are the planned sizes |

The ECO's working-tree run, its changed paths and its first tries are in
`runs/top_15_eco2.rst`, the ECO's bench in `runs/function_07_eco2_bench.rst`,
the release runs in `runs/release_1_5.rst`, and the change list for chip
integration in `doc/integration.rst`, section 11.

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`); the RTL of both levels with the memory and register clock gates
and release 1.3's configuration map; the lane, top, probe-path and
task-rule benches with their reference models, coverage and mutants at
both levels; the withdrawal of the 256x256 shape with a test that an
instance of it fails synthesis; constraints by level and mode; both levels
to GDS with the clock gates, the leakage stage and the spare clusters; the
whole sign-off runs of both levels from a fresh clone; the hand-off folder
with its manifest, spare maps and metal-ID map, and a fresh timing read;
the project's own scan shift, four-state, lane-monitor, flat-timing, SLVT,
clock gate, reducer gate and bump source checks; the planted faults of
every review. Revision B closed the review findings B1 to B5: the spares
created after the scan swap and kept out of the chains (`make
own-spares-fault`), the timing gates that pass only the spare flops' tied
clock pins (`make own-timing-gate-fault`), the metal-ID ties kept through
synthesis and checked in the netlist and the layout (`make
top-metal-id-fault`), the locked models with `REVISION` at 0x0000_0103 and
a planted metal-ID value that fails the bench, and the reach of the lane's
spares. The lane's global route has no overflowed edge at the release seed
and at seeds 2 to 6 (run L21), and every bump source of the top lies on a
strap of its own rail (run T26). Release 1.5 closed ECO 2 as a metal-only
change on revision B's routed top and its review findings G1 to G3: the
ECO's bench with reports in every epoch of a walking one and its five
planted faults, the frozen layers M5 to M9 and V4 to V9 with every touched
net's revision B wiring kept, and the own checks of the ECO's top with the
patched copy's metal-ID value and the table of used spares (`make
own-checks-eco2`, with a used spare left out of the table and a metal-ID
bit on its old tie as planted faults).

Open, and the weaknesses that remain:

* The 1.1 GHz speed grade is open: release 1.5 misses setup at 0.909 ns by
  47.8 ps in the lane, 53.5 ps at ECO 2's top and 81.1 ps flat in the
  flow's read (runs L26 and T34). The paths through the lanes' probe and
  credit pins pass with 3.0 to 3.4 ps only. Revision C, its limits at
  0.909 ns and the locked revised bench are still to come.
* Flat, the lanes' own full-adder paths read up to 45 ps worse than in the
  lane alone, by the timer's term for inputs that switch together
  (`tools/README.rst`); the lane's +20 ps aim does not cover it.
* In the functional mode the lane's constraints time its scan outputs with
  the 600 ps output budget (-15.8 ps at 0.909 ns), though they carry no data
  there; a cut would need its proof.
* The bench comparison at 1.0 ns holds at the simulator's seed 1, the one
  that sign-off and the targets use. Sign-off's bench check at 0.909 ns was
  seen to pass on a copy of the tree only (run F8); its power check at
  0.909 ns waits for revision C's constraints.
* The period read counts each failing endpoint's worst path only, and it
  does not use sign-off's extraction, which read the lane 15.5 ps better at
  1.0 ns.

* One mutant survives the sign-off bench at the top: the reducer's epoch 1
  total gate held open (`carry` stuck at 1), which only loads the total with
  its own value and so changes no output (run F4). The own bench
  `tests/reducer_gates_tb.sv` catches it at the gate's enable (`make
  own-reducer-gates-fault`, run F5), but it reads a signal inside the
  design, so the sign-off command's mutant check still counts the mutant as
  a survivor.
* The memory savings and every power and IR figure rest on the kit's
  typical-only memory views, which charge the clock pin on every edge that
  reaches it. The FIFO memories save little, because the top's workload
  streams a beat in most cycles.
* The lane's seed trials other than the release seed ran at 2 or 3 threads,
  not the build's 8, and were taken to the global route only; detailed
  routing ran at the release seed alone (run L21). The lane's margin is
  thin: before the last change, seeds 3 and 6 left one edge each.
* Hold repair in the lane may use the kit's delay cells, which the cell list
  bars elsewhere for their weak drive; sign-off's electrical checks pass
  with them.
* Crosstalk is not analysed, by the layout's timing or by the sign-off
  command. The router's crosstalk cures are on and buffer most nets over
  50 um at the top (run T10).
* DRC of each level was run on the sampled windows that the sign-off command
  draws, not on the whole die.
* The sign-off bench may not reach inside the design, so it measures the
  probe round trip from the engine's ports, as the extra cycles of a probe
  that sends a request over one that does not. Monitors bound to the lanes'
  pins give the same figure in the simulator's own runs on the RTL and both
  netlists (`make own-lane-monitors`).
* No stream traffic is defined while `test_mode` is 1. A core reset alone in
  test mode can drop a fetch beat, so the tester resets both domains together.
* The kit gives one set of extraction rules, so the hand-off folder's slow and
  fast SPEF files hold the same parasitics.
* The lane's rule of one waiting task is checked at its pins by a bound
  checker, not in its RTL, whose assertion fired before reset in gate-level
  runs (run F2).
* The project's own equivalence run covers the lane; at the top it gave no
  answer in release 1.3, so the top's equivalence rests on the sign-off
  command's `equiv` check.
* The reference model accepts one packet's messages in any order, so code 5
  before code 3 is checked only in the bench's directed sections.
* The spare clusters are not reached by scan or by any test; only their
  ties, places, open outputs and, for ECO 2's, their connections are
  checked. ECO 2 uses no spare flop.
* ECO 2 costs the message register's paths margin: bit 11 runs through
  cluster 08, about 30 um away, and holds +37.5 ps at SS in the flow's own
  report (`reports/changed_paths.rpt`) against +184.8 ps before. Sign-off's
  worst setup is +50.8 ps, elsewhere.
* The report kind's net drives eight new loads with no inverter pair: its
  worst slew is 188.4 ps at SS against the 320 ps limit, with +302.6 ps of
  setup slack on its worst path. The top's worst slew, 226.8 ps, is at a
  spare input of ECO 2 (`spare_19_nand1/B`).
* Where a bit takes a NAND form, its old input net (bits 8, 12, 13 and 14)
  keeps its driver and no load, since no cell may be removed.
* The metal-ID bits moved on M1 to M3, not on M1 and M2 alone as the plan
  described; every change stays on M1 to M4.
* The ECO's route check passes the shorts of a branch with its own net's
  held wiring, and a start pin's held access alone (32 cases), by rule:
  they join one net once the branch is spliced in. Of the ECO's 1,363
  changed places, 1,179 lie in the sign-off DRC's windows and 184 were
  checked by the router only.

## Building and testing

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and streaming, Verilator,
and the sign-off command `signoff`, whose verdict is the project's sign-off:
only SIGNOFF PASS is signed off.

* `make` builds every result from the committed files: the run-time macro
  list, both levels to GDS with their spares, ECO 2 on revision B's routed
  top, timing reports, floorplan checks, the lane's equivalence proof, the
  layout pictures and release 1.5's hand-off folder in `build/handoff/`.
* `make signoff` rebuilds both levels, makes ECO 2, and runs the sign-off
  command on the lane, revision B's top and ECO 2's top (`sie_top_eco2`),
  the project's own checks on both tops (`own-checks`, `own-checks-eco2`),
  the list of ECO 2's places in the DRC windows, and the hand-off check.
  `SIGNOFF_ARGS=--record` or `--release` is passed to the three sign-off
  runs.
* ECO 2 is built by `make eco2-source` (the patched copy under
  `build/sie_top_eco2/src`; a patch that no longer applies stops make),
  `eco2-synth` (the equivalence reference) and `eco2-layout` (connections,
  route, final database, GDS, timing and views), and `make
  eco2-released-bench` runs revision B's bench on its RTL.
* `make handoff` builds the hand-off folder, and `make handoff-check` reads it
  afresh in a timing session (`doc/integration.rst`).
* `make check` is the test command that CI runs: function checks and mutants
  at both levels, the withdrawn-shape test, the probe round trip, the lane
  task-rule bench, the top bench with lane monitors on the RTL, the top
  bench at both core periods against release 1.5's with its planted fault, the placed
  gates and floorplan checks with the planted metal-ID, spare and timing-gate
  faults, equivalence, and the early sign-off of each placed level.
* `make fault-bench FAULT=tests/faults/NAME.patch FAULT_BENCH=lane|top|xcheck
  FAULT_RUN=+test=...` runs a bench on a copy of the RTL with a planted fault
  and passes only when the bench fails, and `make own-gates-fault` does the
  same for the clock gate check (`runs/function_04_faults.rst`). `make
  own-reducer-gates-fault`, `top-floorplan-fault`, `top-metal-id-fault`,
  `own-spares-fault`, `own-timing-gate-fault` and `own-bump-sources-fault`
  do the same for the reducer gate bench, the floorplan checks, the timing
  gate and the bump source check. The top's sign-off configuration plants
  six RTL faults of its own, and ECO 2's nine. `make eco2-spares-fault`,
  `eco2-metal-id-fault`, `eco2-route-check-fault` and `handoff-fault` show
  the ECO's floorplan items, its route check, the spare map and the layer
  comparison failing on planted inputs.
* `make bench-periods` runs every run of the top's and ECO 2's bench
  lists with release 1.5's bench at 1.0 ns (read from its commit) and
  this tree's at 1.0 and 0.909 ns, and fails unless the 1.0 ns logs match
  line for line and the 0.909 ns runs pass; `make bench-periods-fault`
  shows the comparison failing on a planted fault's log. Both are in `make
  check`.
* `make period-read READ_PERIOD_PS=909` reads the routed levels and the
  flat design at another core period and writes the table of failing
  endpoints by path group to `build/period_read_909/table.txt`.
* `make lane-outline-trials` places and globally routes the lane in each
  width of `LANE_TRIAL_WIDTHS`, and `make lane-seed-trials` at other
  placement seeds, each in its own folder under `build/trials`, and print
  their utilization and overflowed edges (`runs/lane_12_revision_b.rst`).

`build/` is made by the build and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `lane/`, `top/`, and `models/` of the macros and kit cells for simulation |
| `model/` | reference models of the lane and the engine |
| `tb/`, `tests/` | benches, the probe-path bench and the withdrawn-shape test |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, the withdrawal script and shared stages |
| `eco/` | ECO 2's patches, layout scripts and table of used spares |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items and design files |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each deciding run |
