# Malinau-PCL

Malinau-PCL is the 2,048-rule header classifier of one 400G port: it takes a 104-bit five-tuple
key every two cycles at 1.2 GHz and returns every matching rule, lowest first. The top
(`malinau_pcl`) searches the four range fields in boundary trees, indexes the protocol, reads one
interval record per field and dispatches the surviving chunk positions to four hardened rule
slices (`pcl_slice`), which read, AND and encode 64-bit rule chunks from eight banks each. The
design is SystemVerilog in ASAP7 with 41 SRAM macros. The specification, interface and
integration notes are in `doc/`.

![Routed top level: four slices around the spine of tree and record macros](runs/malinau_pcl_routed.png)

The routed top (run release-1, commit 1530b7f): slices in the corners, the tree and record macros
in the spine, keys entering on the west edge and matches leaving on the east, clock, APB and test
pins on the south edge.

## Status

The design is **not signed off**. Both levels have GDS and a whole sign-off run in every mode
from a clean checkout (run release-1, `runs/release_signoff.rst`). The slice gives
**SIGNOFF PASS**. The top gives SIGNOFF FAIL on one check, static IR drop, and has its clock gate
and rebuffer slew misses open in `signoff/pending`.

RTL is frozen at commit 03bc295. One change came after it, with its reason in the commit: the
slices' scan inputs are taken from the top's scan ports (7fd6ed9, from the sign-off equivalence
report). The outline at the 52% starting utilization is 152.0 x 108.5 um of core and 154.1 x
110.7 um of die for the slice. The top's outline, 324.6 x 325.9 um, is set by the four slices,
the 12 um channels and the spine, in which the top's own cells start at 12% of the free rows.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Rate at peak workload | 2.0 cycles per lookup | 2.000 | bench `workload`, release-1 at 1530b7f |
| Key to first match | 22 cycles | 21 | bench `workload`, release-1 |
| Bench runs on RTL and netlists | all pass, under 40 s | 12 of 12 on RTL (37.9 s) and on both final netlists | release-1 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | release-1 |
| Line and branch coverage | 90% | 100% and 100% (top run) | release-1 |
| Setup at SS, every mode | met | slice +16.1 ps, top +13.4 ps | release-1 |
| Hold at FF, every mode | met | slice +10.9 ps, top +10.4 ps | release-1 |
| Flat timing of the hierarchy | met at SS and FF | setup +2.4 ps SS, hold +10.4 ps FF | `make checks`, release-1 |
| Clock skew, flat | 40 ps aim of the flow | slice 18.3 ps; top 116.2 ps at SS with the slices' registers (missed) | `make checks`, release-1 |
| Slew, capacitance, fanout | Liberty limits | slice met; top 61 pins over slew at SS, worst 0.44 ns against 0.32 (missed) | release-1 |
| Static IR drop at the workload | 0.6% slice, 1.8% top | 0.31% slice; 2.63% VSS and 2.00% VDD top (missed) | release-1 |
| Router markers, DRC, LVS | none | 0, pass, pass at both levels | release-1 |
| SLVT share | at most 35% | 0.3% slice, 7.8% top, 2.3% in all | `make checks`, release-1 |
| Slice outline | near 1.4:1 at 52% | 1.400:1, 51.9% at start | `make checks`, release-1 |
| Top channels, pin edges | at most 12 um, per plan | 12.000 um, every port on its edge | `make checks`, release-1 |
| M6 bands of the slice | a third of the tracks | 560 of 1,730 (32.4%), free and open in the abstract | `make checks`, release-1 |
| Unknown control outputs after reset | none | none in 400 ns after both resets | `make checks` (final netlists), release-1 |
| Cells, whole design | about 116,000 placed | 108,743 placed (4 x 19,994 + 28,767), taps and fill aside | release-1 |
| Cells, slice and top's logic | 25,000 and 16,000 estimates | 16,481 and 18,358 logic cells | release-1 |

The run table is `runs/runs.csv`, and each run that decided something has a record in `runs/`.
Power and IR drop rest on the macros' abstract views and are estimates. IR maps at 1.25 times the
workload's power are `runs/ir_pcl_slice_VDD.png`, `runs/ir_pcl_slice_VSS.png`,
`runs/ir_malinau_pcl_VDD.png` and `runs/ir_malinau_pcl_VSS.png`.

Closed:
- specification, interface, integration notes and the review table (`doc/`), with findings R1 to
  R13 of both reviews covered by runs that pass (the table command is now posted, so a stalled
  match stream never holds APB);
- the reference model and the twelve-run testbench, on RTL and on the final netlists;
- both levels through clock tree, routing, route ECO, fill and GDS, with the slice's final abstract
  (M6 bands open) and one Liberty view per corner, each from a session with one corner loaded;
- the slice's whole sign-off (`SIGNOFF PASS pcl_slice: 28 passed`);
- the top's equivalence, crossings, timing, clocks, routing, DRC, LVS and levels checks;
- the project's own checks (`make checks`): layout targets, flat timing, clock slew listing,
  unknown outputs after reset and IR maps.

Open:
- the top's static IR drop, 2.63% against 1.8%, once the slices' own power is counted: the top's
  grid over the slices needs more straps (`signoff/pending`);
- 61 pins over the slew limit at the top, on nets that global-route setup repair rebuffered across
  the spine; a repair after routing also buffered thousands of nets against neighbour switching
  and was withdrawn (`runs/release_signoff.rst`);
- the top's clock skew with the slices' registers, 116.2 ps at SS against the flow's 40 ps aim,
  although sign-off's slack and port skew checks pass;
- the scan shift simulation runs on the placed netlists, not on the final ones;
- 108,743 placed cells against the planned 116,000, at the largest `LANES` the statement of work
  accepts;
- four surviving mutants that no test at the ports can catch: the write flag of the table answer
  register, the SNAP answer synchroniser inverted, a redundant reset of the crossbar's `load_end`,
  and the record BIST's drain counter.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, runs the testbench, mutants and coverage under sign-off and every bench run in
the simulator's four states, takes the slice through synthesis, floorplan, power grid, scan and
placement, holds the placed slice and the top's synthesised netlist to their constraints with
`signoff run --early`, proves the placed slice netlist equal to its RTL, checks the floorplan and
shifts a pattern through both slice chains. It took 18 minutes on 15 cores at 27289e8.

    make signoff

rebuilds both levels to GDS, runs the sign-off command on the slice and then on the top, and
then the project's own checks (`make checks`). It took about 70 minutes for run release-1.
Other targets:

| Target | What it builds |
|---|---|
| `make synth` | both levels' netlists in `build/<level>/synth/` |
| `make place` | both levels through detailed placement, a database and DEF a stage |
| `make slice-final` | the slice through route ECO, fill, GDS and its final views in `build/pcl_slice/final/` |
| `make top-final` | the top through clock tree, routing, route ECO, fill and GDS in `build/malinau_pcl/final/` |
| `make signoff-slice`, `make signoff-top` | the whole sign-off run of one level |
| `make checks` | the project's own checks on both levels' sign-off outputs |
| `make abstract` | the slice's abstract LEF and its Liberty at SS, TT and FF, from its final database |
| `make check-floorplan` | the floorplan, layer and scan checks on both placed levels |
| `make ir` | the static IR estimate of both placed levels |
| `make scan-shift` | the scan shift simulation through every chain of both placed levels |
| `make bench-4state` | every bench run in the simulator's four states |
| `make layout-pictures` | `runs/pcl_slice_placed.png` and `runs/malinau_pcl_placed.png` |
| `make -C model cases` | the test cases in `tests/cases/` from the reference model |

The project needs the `signoff` command (the sign-off tool, configured in `signoff/`), the
OpenROAD flow scripts' ASAP7 platform (`FLOW_HOME`), Verilator, OpenROAD, Python with the KLayout module (`PYTHON_EXE`) for the GDS merge, ImageMagick for the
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
| `scripts/` | the stage runner, the floorplan check and the project's own sign-off checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/`, `design.json` | the slice's and the top's design descriptions |
| `runs/` | run table, run records and the layout pictures |
| `doc/` | specification, interface, integration notes and design review |
| `tools/` | everything that names the team's tools |
