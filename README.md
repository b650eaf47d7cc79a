# Malinau-PCL

Malinau-PCL is the 2,048-rule header classifier of one 400G port: it takes a 104-bit five-tuple
key every two cycles at 1.2 GHz and returns every matching rule, lowest first. The top
(`malinau_pcl`) searches the four range fields in boundary trees, indexes the protocol, reads one
interval record per field and dispatches the surviving chunk positions to four hardened rule
slices (`pcl_slice`), which read, AND and encode 64-bit rule chunks from eight banks each. The
design is SystemVerilog in ASAP7 with 41 SRAM macros. The specification, interface and
integration notes are in `doc/`.

![Placed top level: four slices around the spine of tree and record macros](runs/malinau_pcl_placed.png)

The placed top (run place-3, commit a13f01f): slices in the corners, the tree and record macros
in the spine, keys entering on the west edge and matches leaving on the east.

## Status

The design is **not signed off**. The RTL of both levels is complete at full size, the testbench
passes on it, and both levels are placed within the timing target at SS, the top with little margin. The slice has a first
clock tree and detailed route; the top's flow ends at detailed placement. GDS, the other modes and
the sign-off run (`make signoff`) do not exist yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Rate at peak workload | 2.0 cycles per lookup | 2.000 | bench `workload`, CI run at cb88fbf |
| Key to first match | 22 cycles | 21 | bench `workload`, CI run at cb88fbf |
| Bench runs on RTL | all pass, under 40 s | 12 of 12 pass, 33 s | `signoff run --only bench`, CI run at cb88fbf |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only mutants`, CI run at cb88fbf |
| Line and branch coverage | 90% | 100% (863 lines) and 100% (307 branches) | `signoff run --only coverage` at e18d0a3 |
| Setup at SS, slice, placed | no worse than -42 ps before the tree | +21.2 ps global, +26.2 ps detailed | place-3, a13f01f |
| Setup at SS, top, placed | no worse than -42 ps before the tree | -25.7 ps global, -11.5 ps detailed | place-3, a13f01f |
| Constraints against the limits | `signoff run --early` passes | PARTIAL, every judged check passing, at both levels | CI run at cb88fbf |
| Placed slice netlist against RTL | equivalent | equivalent (scan held off) | `make equiv-slice-placed`, CI run at cb88fbf |
| Cells, slice | 25,000 estimate, 50,000 ceiling | 16,492 synthesised, 18,230 placed (taps aside) | place-3, a13f01f |
| Cells, top's own logic | 16,000 estimate, 32,000 ceiling | 18,416 synthesised, 24,234 placed (taps aside) | place-3, a13f01f |
| Cells, whole design | about 116,000 placed | 97,154 placed, taps aside (109,528 with taps) | place-3, a13f01f |
| SLVT share | at most 35% | 1.5% slice, 1.4% top (placed) | place-3, a13f01f |
| Slice outline | 1.4:1 at 52% | 152.0 x 108.5 um core (1.40:1), 51.9% at start, 53% placed | place-3, a13f01f |
| Top channels | at most 12 um | 12.000 um | place-3, a13f01f |
| Slice after detailed routing | setup and hold met, no router markers | setup at SS +12.5 ps, hold at FF -1.9 ps (1 endpoint), 0 overflow, 0 markers | cts-2, 48bd5be |
| Static IR drop, estimate | 0.6% slice, 1.8% top at peak | 0.19% and 1.32% (assumed activity 0.25) | place-3, a13f01f |

Figures of run place-3 come from `runs/placement_after_fixes.rst`, and the earlier runs' from the other records in `runs/`; the run table is `runs/runs.csv`.
The IR figures rest on the macros' abstract views and an assumed switching activity, so they are
estimates. Timing before the clock tree uses ideal clocks.

Closed in this milestone:
- the specification, interface, integration notes and the review table (`doc/`), with every
  finding of the design review covered by a run that passes;
- the reference model and the twelve-run testbench, passing on RTL, with mutants and coverage;
- the RTL of both levels at `LANES = 3`, chosen from the counts at both settings
  (`runs/synthesis_lanes.rst`);
- per-mode constraints at both levels, held to the limits in CI;
- floorplan, power grid, scan replacement and stitching, and placement of both levels, with the
  floorplan check in CI;
- a scan shift simulation through every chain of both placed levels (2 slice chains of 2,149
  flops, 9 top chains of 511 to 2,669 flops, all passing), the slice's in CI.

Open:
- the routed slice's hold miss of 1.9 ps at FF on one scan input path, which needs a hold repair
  after routing (`runs/slice_routing_fix.rst`);
- the top's clock tree and routing, GDS, the slice's final abstract, and the sign-off run at both
  levels;
- the top's placed margin: table access and BIST control fan-outs at -11.5 ps, to be cut in the
  RTL (`runs/placement_after_fixes.rst`);
- the whole design places 97,154 cells without taps against the planned 116,000, at the
  largest `LANES` the statement of work accepts;
- gate-level simulation of the bench and of BIST on the final netlist (the scan shift simulation
  runs on the placed netlists only, before the clock tree);
- power and IR from the workload's real activity;
- four surviving mutants in the CI run at cb88fbf, which no test at the ports has caught: the
  write flag of the table answer register (`pcl_table_entry`, read data of a write is never used),
  the SNAP answer synchroniser's output inverted (`pcl_counters`, only moves a snapshot's answer
  earlier after a reset), a reset of the crossbar's `load_end` that a longer reset makes redundant,
  and the record BIST's drain counter (its controller ends with the slices' controllers).

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, runs the testbench and mutants under sign-off and every bench run in the
simulator's four states, takes the slice through
synthesis, floorplan, power grid, scan and placement, holds the placed slice and the top's
synthesised netlist to their constraints with `signoff run --early`, proves the placed slice
netlist equal to its RTL, checks the floorplan and shifts a pattern through both slice chains.
It took 11 minutes on 15 cores at cb88fbf.
Other targets:

| Target | What it builds |
|---|---|
| `make synth` | both levels' netlists in `build/<level>/synth/` |
| `make place` | both levels through detailed placement, a database and DEF a stage |
| `make abstract` | the slice's abstract LEF and its Liberty at SS, TT and FF |
| `make check-floorplan` | the floorplan, layer and scan checks on both placed levels |
| `make ir` | the static IR estimate of both placed levels |
| `make scan-shift` | the scan shift simulation through every chain of both placed levels |
| `make bench-4state` | every bench run in the simulator's four states |
| `make layout-pictures` | `runs/pcl_slice_placed.png` and `runs/malinau_pcl_placed.png` |
| `make -C model cases` | the test cases in `tests/cases/` from the reference model |

The project needs the `signoff` command (the sign-off tool, configured in `signoff/`), the
OpenROAD flow scripts' ASAP7 platform (`FLOW_HOME`), Verilator, OpenROAD, ImageMagick for the
pictures, Python 3 and Tcl. The team's synthesis, layout, simulation and equivalence tools, their
versions and the steps each runs are described in `tools/README.rst`. `build/` is made by the
targets and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | shared package, SRAM wrapper, BIST controller, synchronisers and clock gate; `rtl/slice/` and `rtl/top/` |
| `sim/` | the simulation model of the three macro types and of the clock gate |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and its generated cases |
| `constraints/` | one SDC per mode at each level |
| `flow/` | layout scripts and per-level settings, and `flow.mk` |
| `scripts/` | the stage runner and the floorplan check |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/`, `design.json` | the slice's and the top's design descriptions |
| `runs/` | run table, run records and the layout pictures |
| `doc/` | specification, interface, integration notes and design review |
| `tools/` | everything that names the team's tools |
