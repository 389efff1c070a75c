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

The RTL is frozen at commit 8a9bac6. Both levels sign off: the whole run of the
sign-off command gives SIGNOFF PASS for `sie_lane` (run L8) and for
`sie_top` (run T8). The outlines are a 106.11 x 99.90 um lane and an L of
448.44 x 240.34 um less a 224.22 x 119.90 um notch for the top (specification,
section 13.3).

## Targets and results

The figures below come from the whole sign-off runs on the files of commit
85a1ea8 (lane: run L8, top: run T8 in `runs/README.rst`; later commits change
documents only), the bench runs in them, and the project's own checks
(`make own-checks`).

| Target | Requirement | Lane | Top | Status |
|---|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, 0.63 V, 100 C | +98.7 ps | +83.5 ps | met |
| Fabric clock | 1.333 ns, asynchronous | | met, in the same run | met |
| Hold at SS and FF | met | +12.8 ps (FF) | +7.2 ps (FF) | met |
| Flat timing across the levels | setup and hold, both modes, SS and FF | | setup +38.8 ps (SS), hold +10.3 ps (FF), own check | met |
| Shift mode | 10 ns, scan_en = 1, test_mode = 1 | met | met | met |
| Setup / hold uncertainty | 30 ps / 10 ps | in the constraints, checked by sign-off | same | met |
| Fetch input delay | 470 ps | | checked by sign-off | met |
| Result output delay | 550 ps | | checked by sign-off | met |
| Lane utilization | 53% | 53.1% placed, 57.2% routed (tree and hold buffers) | | met at placement |
| Channels between lanes | at most 12 um | | 11.39 um, 11.97 um | met |
| SLVT share per level | at most 25% | 0% | 0% | met |
| Layers | lanes M1-M6; top signals M1-M7, M8-M9 power | checked by sign-off | checked by sign-off | met |
| Static IR drop | 3% per rail, as 0.5% lane and 2.5% top | 0.27% | 2.10% | met (estimate, typical-only memory views) |
| Probe round trip | at most 9 cycles | | 6 cycles | met |
| Merge throughput | ceil(a/8)+ceil(b/8) plus at most 10 | plus 6 | | met |
| Cache capacity | 262,144 bits | | 8 x 256 x 128 bits | met |
| Size | about 22,000 and 16,000 cells (estimates) | 12,769 at synthesis | 10,849 at synthesis | measured sizes are the planned sizes |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`); the RTL of
both levels, frozen; the lane, top and probe-path benches with their
reference models, coverage and mutants at both levels; the withdrawal of the
256x256 shape with a test that an instance of it fails synthesis; constraints
by level and mode; both levels to GDS; the whole sign-off runs of both
levels (SIGNOFF PASS); the hand-off views; the project's own scan shift, four-state,
flat-timing and SLVT checks.

Open:

* In the mutant runs the dispatcher is simulated from its source, not from
  the flattened reading that the other modules use. With no mutant on, that
  reading hangs one bench run (`+test=config`, slot remap), which the source,
  the synthesized netlist and the routed netlist all pass. A lockstep
  simulation of the dispatcher's reading against its source found no
  difference, so the cause is not yet known.
* DRC of each level was run on the sampled windows that the sign-off command
  draws, not on the whole die.
* The memories' timing and power rest on the kit's typical-only views, so
  those figures are estimates.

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
  lane and then the top, and the project's own checks on the final files.
* `make check` is the test command that CI runs: function checks and mutants
  at both levels, the withdrawn-shape test, the probe round trip, the placed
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
