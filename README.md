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

Release 1.0 (tag `v1.0`) is signed off. The RTL was frozen at commit
8a9bac6 and changed after that twice: the reset synchronizer's test bypass
became kit cells that synthesis keeps (run T9), and, for the failing run F1,
the dispatcher's slot records are written at constant positions. A fresh
clone of commit e517a3f with an empty build folder ran `make signoff`, which
rebuilt both levels from the committed files and gave SIGNOFF PASS for
`sie_lane` (run L10) and `sie_top` (run T12), with every own check and the
hand-off check passing. On the same files, with the clone at commit 2ebb550
(documents and records only), the sign-off command's release runs
(`--release`) gave SIGNOFF PASS for `sie_lane` (run L11) and `sie_top` (run
T13). The outlines are a 106.11 x 99.90 um lane and an L of
448.44 x 240.34 um less a 224.22 x 119.90 um notch for the top
(specification, section 13.3).

## Targets and results

The figures below come from runs L10 and T12 on commit e517a3f (the table of
`runs/README.rst` lists them), the bench runs in them, and the project's own
checks in the same `make signoff`. Later commits change documents and
records only.

| Target | Requirement | Lane | Top | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, 0.63 V, 100 C | +98.7 ps (L10) | +104.1 ps (T12) | met |
| Fabric clock | 1.333 ns, asynchronous | | met, in T12 | met |
| Hold at SS and FF | met | +12.8 ps at FF (L10) | +7.9 ps at FF (T12) | met |
| Flat timing across the levels | setup and hold, both modes, SS and FF | | setup +74.5 ps (SS), hold +7.9 ps (FF), own check with T12 | met |
| Shift mode | 10 ns, scan_en = 1, test_mode = 1 | +6,221 ps (L10) | +530.6 ps (T12) | met |
| Setup / hold uncertainty | 30 ps / 10 ps | in the constraints, checked in L10 | checked in T12 | met |
| Fetch input delay | 470 ps | | checked in T12 | met |
| Result output delay | 550 ps | | checked in T12 | met |
| Lane utilization | 53% | 53.1% placed, 57.2% routed (own check with L10) | | met at placement |
| Channels between lanes | at most 12 um | | 11.39 um and 11.97 um (own check with T12) | met |
| SLVT share per level | at most 25% | 0% (own check) | 0% (own check) | met |
| Layers | lanes M1-M6; top signals M1-M7, M8-M9 power | checked in L10 | checked in T12 | met |
| Static IR drop | 3% per rail, as 0.5% lane and 2.5% top | 0.27% (L10) | 2.10% (T12) | met (estimate, typical-only memory views) |
| Probe round trip | at most 9 cycles | | 6 cycles, top bench on the RTL and both netlists (T12) | met |
| Merge throughput | ceil(a/8)+ceil(b/8) plus at most 10 | plus 6 (L10) | | met |
| Cache capacity | 262,144 bits | | 8 x 256 x 128 bits | met |
| Outline | lane 10,600.4 um2, top 107,778.1 um2 at most | 10,600.4 um2 (L10) | 107,778.1 um2 (T12) | met |
| Size | about 22,000 and 16,000 cells (estimates) | 12,769 at synthesis | 10,773 at synthesis | measured sizes are the planned sizes |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`); the RTL of both levels; the lane, top, probe-path and task-rule
benches with their reference models, coverage and mutants at both levels,
with the dispatcher drawn in the mutant runs; the withdrawal of the 256x256
shape with a test that an instance of it fails synthesis; constraints by
level and mode, with the reset exceptions only on the paths into the
synchronizers; both levels to GDS; the whole sign-off runs of both levels
from a fresh clone; the hand-off folder with its manifest and a fresh
timing read; the project's own scan shift, four-state, lane-monitor,
flat-timing and SLVT checks.

Open, and the weaknesses that remain:

* Crosstalk is not analysed, by the layout's timing or by the sign-off
  command. The router's crosstalk cures are on and buffer most nets over
  50 um at the top (run T10).
* DRC of each level was run on the sampled windows that the sign-off command
  draws, not on the whole die.
* The memories' timing and power rest on the kit's typical-only views, so
  those figures and the IR drops are estimates.
* The sign-off bench may not reach inside the design, so it measures the
  probe round trip from the engine's ports, as the extra cycles of a probe
  that sends a request over one that does not. Monitors bound to the lanes'
  pins give the same figure in the simulator's own runs on the RTL and both
  netlists (`make own-lane-monitors`).
* One mutant survives at the top: the lane control's `wait_base` loaded on
  every cycle, which no input of the top can show, because the stage register
  in front of the lane holds the task's base while it waits. The lane's own
  bench catches it (run F3).
* No stream traffic is defined while `test_mode` is 1. A core reset alone in
  test mode can drop a fetch beat, so the tester resets both domains together.
* The lane's utilization of 53% is met at placement; the clock tree and hold
  buffers take it to 57.2%.
* The kit gives one set of extraction rules, so the hand-off folder's slow and
  fast SPEF files hold the same parasitics.
* The lane's rule of one waiting task is checked at its pins by a bound
  checker, not in its RTL, whose assertion fired before reset in gate-level
  runs (run F2).

## Building and testing

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and streaming, Verilator,
and the sign-off command `signoff`, whose verdict is the project's sign-off:
only SIGNOFF PASS is signed off.

* `make` builds every result from the committed files: the run-time macro
  list, both levels to GDS, timing reports, floorplan checks, the lane's
  equivalence proof, the layout pictures and the hand-off views in
  `build/handoff/`.
* `make signoff` rebuilds both levels and runs the sign-off command on the
  lane and then the top, the project's own checks on the final files, and the
  hand-off check. `SIGNOFF_ARGS=--record` or `--release` is passed to both
  sign-off runs.
* `make handoff` builds the hand-off folder, and `make handoff-check` reads it
  afresh in a timing session (`doc/integration.rst`).
* `make check` is the test command that CI runs: function checks and mutants
  at both levels, the withdrawn-shape test, the probe round trip, the lane
  task-rule bench, the top bench with lane monitors on the RTL, the placed
  gates and floorplan checks, equivalence, and the early sign-off of each
  placed level.

`build/` is made by the build and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `lane/`, `top/`, and `models/` of the macros for simulation |
| `model/` | reference models of the lane and the engine |
| `tb/`, `tests/` | benches, the probe-path bench and the withdrawn-shape test |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, the withdrawal script and shared stages |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design files |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each deciding run |
