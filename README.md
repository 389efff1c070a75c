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

Five releases stand, each signed off by the sign-off command from a fresh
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

Release 1.3 is built from its tag: `git checkout v1.3` in a fresh clone
with an empty build folder, then `make` or `make signoff`. Its ECO 1
patches and scripts, and its `sie_top_eco1` configuration, are in that
tree only; `make` there builds release 1.2's lane and top and applies the
ECO. Every other tag builds the same way.

The outlines are a 101.034 x 99.900 um lane and an L of 438.456 x 240.340
um less a 224.220 x 119.900 um notch for the top, as the specification
derives in section 13.3. The layout picture is revision B's routed top.
The tools that run each step are listed in `tools/README.rst`.

## Targets and results

The figures below are release 1.4's, from runs L22 and T27 of one `make
signoff --record` on a fresh clone of commit 4f2c7be (the table of
`runs/README.rst` lists them), with the bench runs in them and the
project's own checks in the same run. The release runs L23 and T28 on a
fresh clone of commit a44ce92 gave the same figures, with every planted
spare fault caught. Release 1.3's figures (runs L19 and T22, release 1.2's
layouts rebuilt) are given in brackets where they differ.

| Target | Requirement | Lane | Top | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, 0.63 V, 100 C | +58.7 ps (+61.5) | +51.5 ps (+43.5) | met |
| Fabric clock | 1.333 ns, asynchronous | | met | met |
| Hold at SS and FF | met; top at FF no thinner than release 1.0's +7.9 ps | +12.5 ps at FF (+13.5) | +10.7 ps at FF (+11.2) | met |
| Flat timing across the levels | setup and hold, both modes, SS and FF | | setup +17.3 ps (SS), hold +10.7 ps (FF), own check (+20.7, +11.2) | met |
| Shift mode | 10 ns, scan_en = 1, test_mode = 1 | +6,325.7 ps | +507.2 ps | met |
| Setup / hold uncertainty | 30 ps / 10 ps | in the constraints, checked | checked | met |
| Fetch input delay | 470 ps | | checked | met |
| Result output delay | 550 ps | | checked | met |
| Lane utilization | 53% +/- 1.5 points at placement, spares counted | 53.5% placed (53.0%), 60.2% routed | | met |
| Lane global route | no overflowed edge at the release seed and four other seeds | none at seeds 1 to 6 (run L21) | | met |
| Channels between lanes | at most 12 um | | 11.86 um and 11.86 um (own check) | met |
| SLVT share per level | at most 25% | 0% (own check) | 0% (own check) | met |
| Layers | lanes M1-M6; top signals M1-M7, M8-M9 power | checked | checked | met |
| Static IR drop | 3% per rail, as 0.5% lane and 2.5% top | 0.22% | 1.80% (1.78%), every bump on its own rail's strap | met (estimate, typical-only memory views) |
| Probe round trip | at most 9 cycles | | 6 cycles, top bench on the RTL and both netlists | met |
| Merge throughput | ceil(a/8)+ceil(b/8) plus at most 10 | plus 6 | | met |
| Cache capacity | 262,144 bits | | 8 x 256 x 128 bits | met |
| Outline | lane 10,095 um2, top 105,385 um2 at most | 10,093.3 um2 | 105,378.5 um2 | met |
| Notch and fetch pins | 224.22 x 119.90 um, pins at release 1.1's offsets from the inside corner | | checked (floorplan check) | met |
| Power on the bench's workload | lane 38.0 mW, engine 250.0 mW at most | 32.9 mW (33.1) | 217.2 mW (217.9) | met (estimate, typical-only memory views) |
| Spare clusters | 20 in a lane, about 40 at the top, each register within 20 um (lane) and 30 um (top) of one | 20, farthest register 11.4 um | 41, farthest register 20.0 um | met (floorplan checks) |
| Metal-ID bits | 16 ties in one row beside the read-back, each bit on the tie of 0x03 | | 16 in synthesis and layout, 0.1 um from the read-back's centre, 0x03 | met (floorplan check) |
| Planted faults | metal-ID value, missing or moved cluster, spare flop in a chain, unclocked pin | | 6 of 6 RTL faults fail the bench; the spare, timing-gate and metal-ID faults are caught | met |
| Size | about 22,000 and 16,000 cells (estimates) | 9,593 at synthesis | 10,010 at synthesis | measured sizes are the planned sizes |

The lane's seed trials are in `runs/lane_12_revision_b.rst`, the bumps
in `runs/top_14_bumps.rst`, the release runs in `runs/release_1_4.rst`,
and the power split by part in `doc/integration.rst`, section 6.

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
strap of its own rail (run T26).

Open, and the weaknesses that remain:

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
* A spare flop that an ECO uses is outside the scan chains, and the spare
  clusters are not reached by scan or by any test; only their ties, places
  and open outputs are checked.
* The metal-ID ties were placed and checked, but no metal-only change of a
  bit has been made on revision B's layout yet.

## Building and testing

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and streaming, Verilator,
and the sign-off command `signoff`, whose verdict is the project's sign-off:
only SIGNOFF PASS is signed off.

* `make` builds every result from the committed files: the run-time macro
  list, both levels to GDS with their spares, timing reports, floorplan
  checks, the lane's equivalence proof, the layout pictures and the hand-off
  folder in `build/handoff/`.
* `make signoff` rebuilds both levels and runs the sign-off command on the
  lane and the top, the project's own checks on the final files, and the
  hand-off check. `SIGNOFF_ARGS=--record` or `--release` is passed to both
  sign-off runs.
* `make handoff` builds the hand-off folder, and `make handoff-check` reads it
  afresh in a timing session (`doc/integration.rst`).
* `make check` is the test command that CI runs: function checks and mutants
  at both levels, the withdrawn-shape test, the probe round trip, the lane
  task-rule bench, the top bench with lane monitors on the RTL, the placed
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
  six RTL faults of its own.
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
| `tools/` | tool command lines, the synthesis script and tool versions |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items and design files |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each deciding run |
