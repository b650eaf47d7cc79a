# Malinau-PCL

Malinau-PCL is the 2,048-rule header classifier of one 400G port: it takes a 104-bit five-tuple
key every two cycles at 1.3 GHz and returns every matching rule, lowest first. The top
(`malinau_pcl`) searches the four range fields in boundary trees, indexes the protocol, reads one
interval record per field and dispatches the surviving chunk positions to four hardened rule
slices (`pcl_slice`), which read, AND and encode 64-bit rule chunks from eight banks each. The
design is SystemVerilog in ASAP7 with 41 SRAM macros. The specification, interface and
integration notes are in `doc/`.

![Routed top level: four slices around the spine of tree and record macros](runs/malinau_pcl_routed.png)

The routed top of release 2.0 (run release-2.0, commit f24869a): slices in the corners, the tree and
record macros in the spine, keys entering on the west edge and matches leaving on the east, clock, APB
and test pins on the south edge. The routed slice is `runs/pcl_slice_routed.png`.

## Status

**Release 2.0, the 1.3 GHz speed grade.** `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
(run release-2.0, `runs/release_2_0.rst`, at commit f24869a, empty build folder) exits 0 in 40 minutes:
`SIGNOFF PASS pcl_slice: 28 passed`, `SIGNOFF PASS malinau_pcl: 29 passed`, every project check on the
hierarchy (`make checks`) and memory BIST on the final netlists pass, all at `clk` 0.769 ns in `func`
and `bist`. With the release bars (`make release`) both pass again with nothing open (29 and 30 passed). `signoff/pending` holds no row, and `make handoff` gives release 2.0's views.

Release 2.0 lays out both levels again from the sources, with release 1.4's function folded into
`rtl/` and `tb/` (the credit stall counter counts lost slots, `ID` reads 0x5043_4C03); the testbench is
the one the sign-off lock holds. No RTL changed beyond the fold and no pipeline stage was added: at
0.769 ns every miss of the trial started at an input port (run record `runs/trial_1_3_ghz.rst`). The
closure (`runs/closure_1_3_ghz.rst`, runs closure20-1 to closure20-15) derived the slice's port budgets
again from flat timing, repairs hold with setup kept at SS and mends hold from input ports at their
endpoints, adds a threshold flavour policy to each route ECO (faster on the paths that need it,
back towards RVT where there is slack, SLVT held under 30%), copies clock gates down to two registers,
starts the top's tree later where the slices' lead falls short, and balances both clocks at SS and FF
in the top's clock ECO, gates included.

Release 1.4's recorded sign-off (run release-1.4, record at commit 877dfe3) stands, and release 1.4
rebuilds at commit 98e4c7a. A sign-off run there fails the lock check, since the lock now holds release
2.0's limits and testbench (checked with `signoff run --only lock` in all three of its configurations;
its other checks were not run again). A 1.2 GHz part can come from release 2.0, with 64 ps more setup
slack at that clock. The slice's outline is 152.0 x 108.5 um of core and 154.1 x 110.7 um of die, and
the top's 324.6 x 325.9 um, both as in release 1.3.1.

| Target | Limit | Release 2.0 (0.769 ns) | Release 1.4 (0.833 ns) | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `pcl_slice` 28 passed, `malinau_pcl` 29 passed | 28, 29 (and the ECO'd top 30) | release-2.0 |
| Setup at SS, every mode | met at each level and flat | slice +10.3 ps, top +36.2 ps, flat +23.9 ps | slice +19.9, top +38.5, flat +18.7 | release-2.0 |
| Hold at FF, every mode | met with the 6 ps and scan 7 ps margins | slice +14.6 ps, top +13.9 ps, flat +13.9 ps | +11.9, +14.4, +11.9 | release-2.0 |
| Hold at FF, functional endpoints alone | reported | slice +17.13 ps, top +16.44 ps | top +16.12 | `make diagnosis-functional-hold`, release-2.0 |
| Hold at SS and TT | met | slice +38.6, +24.5 ps; top +33.1, +22.2 ps | top +23.4, +22.0 | release-2.0 |
| Clock skew of the hierarchy, flat | at most 38 ps at SS, TT and FF, every mode | 32.6, 26.6, 27.0 ps | 33.5, 29.7, 32.2 (bound 40) | `make checks`, release-2.0 |
| Clock ECO window on the top's registers | 32 ps | 31.9 ps at SS and 26.1 ps at FF on the flow's extraction; 32.6, 26.6, 27.0 ps at SS, TT, FF on sign-off's (flat check) | 34 ps window | release-2.0 |
| Rate at peak workload | 2.0 cycles per lookup | 2.000 (650 Mpps) | 2.000 | bench `workload`, release-2.0 |
| Key to first match | 22 cycles | 21 | 21 | bench `workload`, release-2.0 |
| Power at the workload | at most 366 mW | 357.43 mW | 327.03 mW | sign-off `power`, release-2.0 |
| Leakage | at most 16.2 mW | 1.18 mW (top's own; 5.33 mW with the slices) | 5.4 mW | sign-off `power`, release-2.0 |
| IR drop of both levels at 1.25 times peak | 3% per rail | 1.78% VDD, 2.23% VSS | 1.63%, 2.04% | `make checks` (`ir-sum`), release-2.0 |
| SLVT share | at most 35% | slice 1.1%, top 1.6%, chip 1.2% | top 6.5%, chip 2.1% | `make checks` (`layout-targets`), release-2.0 |
| Die areas | 17,100 and 106,000 um2 | 17,061 and 105,782 um2 | the same | sign-off `goals`, release-2.0 |
| Spare cells | at least 1% of logic cells at global placement | slice 230 in 23 groups, top 280 in 28 | 140, 280 | `make checks` (`layout-targets`), release-2.0 |
| Router markers, DRC, LVS | none | 0, pass, pass | the same | release-2.0 |
| Scan shift on the final netlists | every chain | 9 top chains (2,668 or 2,669 flops, 512 on `pclk`) and 2 slice chains pass | pass | `make checks` (`scan-final`), release-2.0 |
| Unknown control outputs after reset | none | none after both resets | none | `make checks`, release-2.0 |
| Memory BIST on the final netlists | all 41 macros | 44 runs pass | 44 | `make bist-final`, release-2.0 |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20 | 29 of 30, 18 of 20 | release-2.0 |
| Line and branch coverage | 90% | 100% and 100% (top) | 100%, 100% | release-2.0 |
| Cells, whole design | about 116,000 placed (statement of work) | 104,757 placed (4 x 20,234 + 23,821), taps and fill aside | 100,554 | release-2.0 |

The run table is `runs/runs.csv`, and each run that decided something has a record in `runs/`. Power
and IR drop rest on the macros' abstract views and are estimates. The IR maps of release 2.0 at 1.25
times peak power are `runs/ir_pcl_slice_VDD.png`, `runs/ir_pcl_slice_VSS.png`,
`runs/ir_malinau_pcl_VDD.png`, `runs/ir_malinau_pcl_VSS.png` and, with each slice's drop added to the
top's, `runs/ir_malinau_pcl_sum_VDD.png` and `runs/ir_malinau_pcl_sum_VSS.png`.

Closed:
- the fold of release 1.4 into `rtl/` and `tb/`, the lock's limits in `signoff/`, `design.json` and the
  `func` and `bist` constraints at 0.769 ns, and the retirement of release 1.4's ECO stage;
- the trial's path record by unit, class and cause, each closure run that decided something, and the
  release record;
- specification, interface, integration notes and the review table (`doc/`), with findings R1 to R29
  covered by runs that pass (R27 did not hold);
- the hand-off of release 2.0 (`make handoff`), with the slice's Liberty at SS, TT and FF timed at the
  new period and the BIST record;
- a test that catches the new surviving mutant 20 (`make bist-mutant-20`, in CI).

Open:
- sign-off's mutant check lists survivor 20, the inject decode of one slice bank, because the locked
  testbench picks one random bank per slice; the project's every-macro BIST testbench catches it on the
  RTL, outside the sign-off bench (`runs/mutants_closure.rst`);
- two older surviving mutants that no test at the ports can catch, the write flag of the table answer
  register and the record BIST's drain counter; the four-state simulation catches both with checks of
  internal signals, and their equivalence proofs are set up but undecided;
- the clock ECO closes the top's registers to 31.9 ps at SS on the flow's extraction, but sign-off's
  extraction reads them over 32.6 ps at SS in the flat check (and 34.4 ps in sign-off's own clock skew
  figure, which counts the top alone), 0.6 ps over the ECO's 32 ps window; the hierarchy's bound of
  38 ps, which the window's 6 ps serve, holds at every corner;
- sign-off times the scan inputs in every mode, because the kit's scan flops have no condition on
  their scan input checks, so its worst hold of `func` is that of `shift`; the project's slack script
  gives the functional endpoints alone beside it;
- the top's clock tree came out differently from run to run while the closure changed other stages
  (run record Closure at 1.3 GHz): the tree stage now starts the top later for the slices' lead, but
  the hierarchy's spread still moved between 30 and 36 ps at SS across the last runs;
- 104,757 placed cells against about 116,000 in the statement of work, at the largest `LANES` it
  accepts; the specification gives the measured size.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, runs the testbench, mutants and coverage under sign-off and every bench run in
the simulator's four states at the period of `clk` in `design.json`, runs the every-macro BIST bench on
the RTL and on a copy with mutant 20, which it must catch, takes the slice through
synthesis, floorplan, power grid, scan, placement, spare cells, its clock tree and the stitch of its
chains, holds the slice's tree stage and the top's synthesised netlist to their constraints with
`signoff run --early`, proves the slice's stitched netlist equal to its RTL, checks the floorplan
and the chains, and shifts a pattern through both slice chains. It took 8 minutes 25 seconds on 15
cores from an empty build folder and an empty HOME at commit 70752f7.

    make signoff

rebuilds both levels to GDS, runs the sign-off command on the slice and the top, then the project's
own checks on the hierarchy (`make checks`) and memory BIST on the final netlists, and fails at the end
if any step failed. `make signoff SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`,
and `make release` then applies the release bars to both levels.
Other targets:

| Target | What it builds |
|---|---|
| `make synth` | both levels' netlists in `build/<level>/synth/` |
| `make place` | both levels through spare cells and detailed placement, a database and DEF a stage |
| `make slice-final` | the slice through clock tree, stitch, routing, route ECO, fill, GDS and its final views in `build/pcl_slice/final/` |
| `make top-final` | the top through clock tree, stitch, routing, clock ECO, route ECO, fill and GDS in `build/malinau_pcl/final/` |
| `make signoff-slice`, `make signoff-top` | the whole sign-off run of one level |
| `make checks` | the project's own checks on both levels' sign-off outputs |
| `make bad-inputs` | the scan, floorplan and skew checks on faulty copies of the slice's and the top's layouts and on wrong lists of used spares, each of which must fail |
| `make release` | the release bars on the slice and the top, after a run that recorded their figures |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels and their manifest in `build/handoff/`, each from its own final folder and sign-off run |
| `make bist-final` | memory BIST of all 41 macros on the final netlists of both levels |
| `make diagnosis` | cells and power by class and stage, scan hold and hops, spine rows and rebuffer chains of a build, in `build/diagnosis/` |
| `make diagnosis-clock-branches` | the top's leaf-group clock arrivals at SS from the built tree to sign-off, with the clock paths of the earliest and latest registers |
| `make diagnosis-functional-hold` | the worst hold at FF of each level's functional endpoints, scan inputs left out, in each mode beside sign-off's figure |
| `make spare-tables` | the spare group tables of `doc/integration.rst` from the final DEFs, with any cells that `USED_SPARES` lists marked as used |
| `make equiv-mutants` | the equivalence proof of the crossbar's `load_end` mutant |
| `make abstract` | the slice's abstract LEF and its Liberty at SS, TT and FF, from its final database |
| `make check-floorplan` | the floorplan, layer and scan checks on both levels |
| `make ir` | the static IR estimate of both placed levels |
| `make scan-shift` | the scan shift simulation through every chain of both levels' tree stages |
| `make bench-4state` | every bench run in the simulator's four states |
| `make layout-pictures` | `runs/pcl_slice_placed.png` and `runs/malinau_pcl_placed.png` |
| `make top-picture`, `make slice-picture` | `runs/malinau_pcl_routed.png`, `runs/pcl_slice_routed.png` |
| `make bist-rtl`, `make bist-mutant-20` | the every-macro BIST bench on the RTL, and on a copy with mutant 20, which it must catch |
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
| `scripts/` | the stage runner, the floorplan check, the project's own sign-off checks and the diagnosis |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/`, `design.json` | the slice's and the top's design descriptions |
| `runs/` | run table, run records and the layout pictures |
| `doc/` | specification, interface, integration notes and design review |
| `tools/` | everything that names the team's tools |
