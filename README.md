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

Four releases stand, each signed off by the sign-off command from a fresh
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
  area. The lane's width was chosen from placed and globally routed trials
  (1,851 sites, 53.0% at placement, no overflowed edge), and the top's west
  half shrank with it while the fetch engine's notch and pins stayed put
  (runs L17 and T19, release runs L18 and T20). The lane draws 33.1 mW and
  the engine 217.9 mW.
* Release 1.3, tag `v1.3` (the commit that adds the release runs' records
  to dac0511): ECO 1, a functional change of the configuration
  map made on release 1.2's routed top. Address 0x0A is the read-only
  `REVISION` (0x0000_0103), and a write to a read-only register draws an
  error report with the new code 5. The released RTL, benches, models and
  scripts are unchanged, and `make` still builds release 1.2's lane and top
  exactly; the change is held as patches in `eco/eco1/` that make applies
  to a copy, and a script on the routed database adds 11 cells in fill
  beside the logic they join, keeps every released cell in its place and
  size, and routes 33 nets again with every wire but those over the new
  cells held. The ECO has
  its own sign-off configuration, `sie_top_eco1`, with the top's limits, a
  frozen table and its own goals. A fresh clone of commit b698c96 ran
  `make signoff` with `--record`, which rebuilt release 1.2's lane and top
  (final DEF files equal to a build of `v1.2`), applied the ECO, and gave SIGNOFF PASS for `sie_lane` (run L19),
  `sie_top` (run T22) and `sie_top_eco1` (run T23), with every own check
  passing on both tops. A fresh clone of commit dac0511 (recorded figures
  and records only) ran the release runs, which gave SIGNOFF PASS at all
  three (runs L20, T24 and T25) with the same figures. The lane draws
  33.1 mW and the engine 217.9 mW.

The outlines are a 101.034 x 99.900 um lane and an L of 438.456 x 240.340
um less a 224.220 x 119.900 um notch for the top, as the specification
derives in section 13.3. The layout picture is release 1.2's routed top,
which ECO 1 changes only in the decoder's area
(`doc/figures/sie_top_eco1_cells.png`).
The tools that run each step are listed in `tools/README.rst`.

## Targets and results

The figures below are release 1.3's, from runs L19 and T23 on commit
b698c96 (the table of `runs/README.rst` lists them): the lane as released
in 1.2, and the top after ECO 1, with the bench runs in them and the
project's own checks in the same `make signoff`. The release runs L20 and
T25 on commit dac0511 gave the same figures. Release 1.2's top (run T19,
and T22 in the same build), where it differs, is given in brackets.

| Target | Requirement | Lane | Top after ECO 1 | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, 0.63 V, 100 C | +61.5 ps | +44.5 ps (+43.5) | met |
| Fabric clock | 1.333 ns, asynchronous | | met | met |
| Hold at SS and FF | met; top at FF no thinner than release 1.0's +7.9 ps | +13.5 ps at FF | +11.1 ps at FF (+11.2) | met |
| Flat timing across the levels | setup and hold, both modes, SS and FF | | setup +20.2 ps (SS), hold +11.2 ps (FF), own check (+20.7, +11.2) | met |
| Shift mode | 10 ns, scan_en = 1, test_mode = 1 | +6,205 ps | +514.1 ps | met |
| Setup / hold uncertainty | 30 ps / 10 ps | in the constraints, checked | checked | met |
| Fetch input delay | 470 ps | | checked | met |
| Result output delay | 550 ps | | checked | met |
| Lane utilization | 53% +/- 1.5 points at placement | 53.0% placed, 60.0% routed (own check) | | met |
| Channels between lanes | at most 12 um | | 11.86 um and 11.86 um (own check) | met |
| SLVT share per level | at most 25% | 0% (own check) | 0% (own check) | met |
| Layers | lanes M1-M6; top signals M1-M7, M8-M9 power | checked | checked | met |
| Static IR drop | 3% per rail, as 0.5% lane and 2.5% top | 0.22% | 1.78% (1.78%) | met (estimate, typical-only memory views) |
| Probe round trip | at most 9 cycles | | 6 cycles, top bench on the RTL and both netlists | met |
| Merge throughput | ceil(a/8)+ceil(b/8) plus at most 10 | plus 6 | | met |
| Cache capacity | 262,144 bits | | 8 x 256 x 128 bits | met |
| Outline | lane 10,095 um2, top 105,385 um2 at most | 10,093.3 um2 | 105,378.5 um2 | met |
| Notch and fetch pins | 224.22 x 119.90 um, pins at release 1.1's offsets from the inside corner | | checked (floorplan check) | met |
| Power on the bench's workload | lane 38.0 mW, engine 250.0 mW at most | 33.1 mW | 217.9 mW (217.9) | met (estimate, typical-only memory views) |
| Size | about 22,000 and 16,000 cells (estimates) | 9,593 at synthesis | 10,021 at synthesis of the patched RTL (9,975) | measured sizes are the planned sizes |
| ECO: released cells moved / resized | 0 / 0 | | 0 / 0 | met |
| ECO: cells added | at most 100 | | 11 | met |
| ECO: nets routed again | at most 300 | | 33 | met |
| ECO: frozen ports, pins, pin order, outline, clock tree | unchanged from release 1.2's routed top | | 5 of 5 items | met |
| ECO: planted faults, one for each changed rule | each fails the ECO's bench | | 5 of 5 | met |
| ECO: released bench on the ECO's RTL | each failure first on a changed rule | | 6 runs fail, 4 pass, as expected | met |

ECO 1's layout is in `runs/top_13_eco1.rst` and its bench, planted faults
and released-bench runs in `runs/function_06_eco1_bench.rst`. The lane's
outline trials are in `runs/lane_11_outline.rst`, the top's west half in
`runs/top_12_west_half.rst`, and the power split by part in
`doc/integration.rst`, section 6.

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`), with the clock gates in section 8.1 of the specification and the
release 1.1 review findings P1 to P5; the RTL of both levels with the memory
and register clock gates; the lane, top, probe-path and task-rule benches
with their reference models, coverage and mutants at both levels; the
withdrawal of the 256x256 shape with a test that an instance of it fails
synthesis; constraints by level and mode; both levels to GDS, with the
memory gates beside their clock pins, the trees built through the gates,
the lane's detailed routing started at zero global-route overflow, and the
leakage stage after routing; the whole sign-off runs of both levels from a
fresh clone; the hand-off folder with its manifest and a fresh timing read;
the project's own scan shift, four-state, lane-monitor, flat-timing, SLVT,
clock gate and reducer gate checks; the planted faults of the review (run
F4). Release 1.2 closed the lane's utilization target with an outline
chosen from trials (run L16) and shrank the top with it, keeping the
notch and the fetch pins (run T18), with the review findings A1 to A6.
Release 1.3 closed ECO 1 on release 1.2's routed top: the RTL, bench and
model patches, five planted faults, the released bench on the ECO's RTL
(run F6), the layout change with every released cell kept and every other
wire held (run T21), the ECO's own sign-off configuration with its frozen
table and goals, every own check again on the ECO's top, the hand-off
folder with the ECO's top, and the review findings E1 to E3.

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
* The lane's detailed routing starts with no global-route edge over capacity
  at the flow's fixed seed and thread count, but four of five other
  placement seeds left 2 to 6 such edges after repair, beside the gap
  between ping and pong, and of the widths tried only 1,851
  and 1,860 sites routed with none (run L16). The stage stops on any.
* At the top, two VSS bumps of the 50 um array whose pads cross the notch's
  west edge find no strap of their rail, because the grid stops short of the
  notch there, and feed nothing in the drop analysis (run T18).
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
* ECO 1: the project's own equivalence run gave no answer on the top in two
  tries, so the top's equivalence with the patched RTL rests on the
  sign-off command's `equiv` check alone; the own run covers the lane.
* ECO 1: the script names the five released gates that the change joins,
  which holds for release 1.2's build only; `make eco1-points` fails if
  one no longer holds its term. The route frees the neighbours' wires over
  the new cells (21 signal nets), so 33 nets are routed again, not only the
  touched ones.
* ECO 1: the reference model accepts one packet's messages in any order, so
  code 5 before code 3 is checked only in the bench's directed sections,
  not in random traffic. The released bench's outcomes on the ECO's RTL in
  the reset and random runs follow the simulator's random draws, and were
  run on the project's simulator only (run F6).

## Building and testing

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and streaming, Verilator,
and the sign-off command `signoff`, whose verdict is the project's sign-off:
only SIGNOFF PASS is signed off.

* `make` builds every result from the committed files: the run-time macro
  list, both levels to GDS, ECO 1 on the top, timing reports, floorplan
  checks, the lane's equivalence proof, the layout pictures and the hand-off
  views in `build/handoff/`.
* `make signoff` rebuilds both levels and ECO 1, and runs the sign-off
  command on the lane, the top and the ECO's top (`sie_top_eco1`), the
  project's own checks on the final files and again on the ECO's top
  (`make own-checks-eco1`), and the hand-off check.
  `SIGNOFF_ARGS=--record` or `--release` is passed to the three sign-off
  runs.
* `make eco1` applies ECO 1's patches to a copy (`make eco1-source`,
  `ECO1_FAULT=tests/faults/eco1_NAME.patch` adds a planted fault),
  synthesizes it as the equivalence reference, makes the change on release
  1.2's routed top and writes its GDS, views, timing and picture. `make
  eco1-released-bench` runs the locked bench on the ECO's RTL against
  `eco/eco1/released_bench.txt`, and `make eco1-points-fault` shows the
  points check failing on a wrong gate.
* `make handoff` builds the hand-off folder, and `make handoff-check` reads it
  afresh in a timing session (`doc/integration.rst`).
* `make check` is the test command that CI runs: function checks and mutants
  at both levels, the ECO's lock, design and bench on its patched copy (which
  stops if a patch no longer applies) and the released bench on it, the
  withdrawn-shape test, the probe round trip, the lane
  task-rule bench, the top bench with lane monitors on the RTL, the placed
  gates and floorplan checks, equivalence, and the early sign-off of each
  placed level.
* `make fault-bench FAULT=tests/faults/NAME.patch FAULT_BENCH=lane|top|xcheck
  FAULT_RUN=+test=...` runs a bench on a copy of the RTL with a planted fault
  and passes only when the bench fails, and `make own-gates-fault` does the
  same for the clock gate check (`runs/function_04_faults.rst`). `make
  own-reducer-gates-fault` and `make top-floorplan-fault` do the same for the
  reducer gate bench and the top's floorplan check.
* `make lane-outline-trials` places and globally routes the lane in each
  width of `LANE_TRIAL_WIDTHS`, and `make lane-seed-trials` at other
  placement seeds, each in its own folder under `build/trials`, and print
  their utilization and overflowed edges (`runs/lane_11_outline.rst`).

`build/` is made by the build and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `lane/`, `top/`, and `models/` of the macros for simulation |
| `model/` | reference models of the lane and the engine |
| `tb/`, `tests/` | benches, the probe-path bench and the withdrawn-shape test |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level, the withdrawal script and shared stages |
| `eco/` | ECO 1: RTL, bench and model patches and the scripts on the routed top |
| `tools/` | tool command lines, the synthesis script and tool versions |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design files |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each deciding run |
