# Malinau-PCL

Malinau-PCL is the 2,048-rule header classifier of one 400G port: it takes a 104-bit five-tuple
key every two cycles at 1.2 GHz and returns every matching rule, lowest first. The top
(`malinau_pcl`) searches the four range fields in boundary trees, indexes the protocol, reads one
interval record per field and dispatches the surviving chunk positions to four hardened rule
slices (`pcl_slice`), which read, AND and encode 64-bit rule chunks from eight banks each. The
design is SystemVerilog in ASAP7 with 41 SRAM macros. The specification, interface and
integration notes are in `doc/`.

![Routed top level: four slices around the spine of tree and record macros](runs/malinau_pcl_routed.png)

The routed top of release 1.3.1 (run release-1.3.1, commit 1701c82): slices in the corners, the tree and record macros in the spine, keys entering on the west edge and matches
leaving on the east, clock, APB and test pins on the south edge.

## Status

**Release 1.3.1, signed off.** `make signoff SIGNOFF_FLAGS=--record` from a clean checkout (run
release-1.3.1, `runs/release_1_3_1.rst`, at commit 1701c82, empty build folder) exits 0 in 28
minutes: `SIGNOFF PASS pcl_slice: 28 passed`, `SIGNOFF PASS malinau_pcl: 29 passed`, every project
check (`make checks`) and memory BIST on the final netlists pass. With the release bars (`make
release`) both pass again with nothing open (29 and 30 passed), and `signoff/pending` holds no row.
`make handoff` gives release 1.3.1's views with the spares in them as in release 1.3. A confirmation
run at commit fa45a0f (run confirm-1.3.1), which only shares the routed sessions' code, gave the same
verdicts from a clean checkout (`make signoff` exit 0 in 32 minutes, `make release` 29 and 30 passed)
and final layouts identical to run release-1.3.1's.

Release 1.3.1 closes release 1.3's one miss, the hierarchy's clock skew at SS (43.0 ps against the
tree's 40 ps bound), with no functional change and no change to the slice, whose final layout is
release 1.3's byte for byte. The diagnosis (`runs/clock_branches_release_1_3.rst`) found that routing,
not the tree, spread the top's registers: each routed clock net lands a few picoseconds off the
placement's estimate, and the errors added 22 ps along the deep west branches while the east leaves
came out 9 ps early. A new stage after detailed routing, the clock ECO (`flow/top_clock_eco.tcl`,
`runs/clock_eco_release_1_3_1.rst`), reads every leaf group on extracted wires and moves ten tree
buffers to another threshold flavour, which keeps every cell's place and every wire; the route ECO
then times every scan hop again at FF. The skew is now 33.5 ps at SS, 29.9 at TT and 32.3 at FF.

Release 1.3 rebuilds by `make signoff` at commit a8c2205, where `make signoff` ends in the
`flat-timing` failure; release 1.2 rebuilds at commit 9adb446 and release 1.1 at commit 0dd8f8f. RTL
is frozen at commit 03bc295, and two changes came after it: the slices' scan inputs from the top's scan
ports (7fd6ed9) and the fold of release 1.2's patches (58ed312). The slice's outline is 152.0 x 108.5
um of core and 154.1 x 110.7 um of die, and the top's 324.6 x 325.9 um, as in release 1.2.

| Target | Limit | Release 1.3.1 | Release 1.3 | Run |
|---|---|---|---|---|
| Rate at peak workload | 2.0 cycles per lookup | 2.000 | 2.000 | bench `workload`, release-1.3.1 |
| Key to first match | 22 cycles | 21 | 21 | bench `workload`, release-1.3.1 |
| Bench runs on RTL and netlists | all pass, under 40 s | 12 of 12 on RTL and on both final netlists | the same | release-1.3.1 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 18 of 20; slice 30 of 30 and 18 of 20 | the same | release-1.3.1 |
| Line and branch coverage | 90% | 100% and 100% (top run), 99.3% and 99.3% (slice run) | the same | release-1.3.1 |
| Clock skew of the hierarchy, flat | at most 40 ps at SS, TT and FF, every mode | **33.5 ps SS**, 29.9 TT, 32.3 FF; slice 18.7 | 43.0 SS (miss), 33.5 TT, 34.2 FF; slice 18.7 | `make checks`, release-1.3.1 |
| Setup at SS, every mode | no worse than release 1.2 (slice +16.1, top +12.5, flat +16.9 ps) | slice +19.9 ps, top +75.3 ps, flat +18.7 ps | slice +19.9, top +51.7, flat +18.7 | release-1.3.1 |
| Hold at FF, each of func, shift, bist | met with the 6 ps flow margin, func no worse than release 1.2 (slice +10.9, top +13.1 ps) | slice +11.9 ps, top +14.4 ps, flat +11.9 ps | slice +11.9, top +14.5, flat +11.9 | release-1.3.1 |
| Hold at FF, functional endpoints alone | no worse than release 1.2 (slice +14.40, top +12.78 ps) | slice +16.26 ps, top +15.05 ps in each mode | slice +16.26, top +17.68 | `make diagnosis-functional-hold`, release-1.3.1 |
| Hold at SS and TT | met | top +25.7 and +21.3 ps; slice +30.4 and +18.6 | top +38.4 and +27.2 | release-1.3.1 |
| Hold cells feeding scan inputs | at most 100 slice, 300 top | 27 of 206 slice, 47 of 343 top | 27 of 206, 47 of 342 | `make checks` (`layout-targets`), release-1.3.1 |
| Delay stages on slice-to-top hops | at most 8 | 2, on one of the 8 hops | 2 | `make checks` (`layout-targets`), release-1.3.1 |
| Setup repair buffers at the top | at most 5,500 | 3,338 | 3,338 | `make checks` (`layout-targets`), release-1.3.1 |
| Spare cells | as release 1.3 placed them | the same 140 and 280 cells, names, locations and tie nets (final DEFs compared) | 0.74% slice, 1.18% top; farthest flop 34.9 and 38.8 um | release-1.3.1 |
| Power at the workload | at most 328.3 mW | 327.03 mW | 327.02 mW | sign-off `power`, release-1.3.1 |
| Static IR drop at peak power | 0.6% slice, 1.8% top | 0.31% slice; 1.01% VDD and 1.33% VSS top | the same | release-1.3.1 |
| IR drop of both levels at 1.25 times peak | 3% per rail | 1.63% VDD, 2.04% VSS | the same | `make checks` (`ir-sum`), release-1.3.1 |
| Slew, capacitance, fanout | Liberty limits | met at both levels, every corner | met | release-1.3.1 |
| Router markers, DRC, LVS | none | 0, pass, pass at both levels | the same | release-1.3.1 |
| Outlines, pins, macros, grid, clock structure | as in release 1.3 | the same floorplan, pin and grid scripts and settings, outlines and pin edges checked; the same tree, with 6 buffers LVT to SLVT and 4 LVT to RVT by the clock ECO | | `make checks` (`layout-targets`), release-1.3.1 |
| SLVT share | at most 35% | 0.7% slice, 6.5% top, 2.1% in all | the same | `make checks`, release-1.3.1 |
| Unknown control outputs after reset | none | none after both resets | none | `make checks` (final netlists), release-1.3.1 |
| Scan shift on the final netlists | every chain | 9 top chains and 2 slice chains pass | the same | `make checks` (`scan-final`), release-1.3.1 |
| Memory BIST on the final netlists | all 41 macros | 44 runs pass: clean, each macro's corrupt control, two unused numbers | the same | `make bist-final`, release-1.3.1 |
| Cells, whole design | about 116,000 placed (statement of work) | 100,554 placed (4 x 19,149 + 23,958), taps and fill aside | 100,553 | release-1.3.1 |

Cells by class at the final databases (`make diagnosis`, release-1.3 against the release-1.2 build;
release 1.3.1's slice is release 1.3's, and its top has one hold cell more):

| Class | Slice 1.2 | Slice 1.3 | Top 1.2 | Top 1.3 |
|---|---|---|---|---|
| logic | 12,072 | 12,066 | 13,428 | 13,559 |
| scan flops, other flops | 4,298 | 4,298 | 4,667, 62 | 4,667, 62 |
| clock gates (synthesis, layout copies) | 31 | 31 | 84, 164 | 84, 138 |
| clock tree buffers | 358 | 313 | 664 | 569 |
| setup repair buffers (`rebuffer`) | 1,758 | 1,807 | 7,375 | 3,338 |
| other repair buffers (remap, length, slew) | 41 | 48 | 820 | 890 |
| port buffers | 244 | 237 | 0 | 2 |
| hold cells (`hold`, `scan_hold`) | 1,191 | 206 | 446, 2,671 | 339, 3 |
| spare cells | 0 | 140 | 0 | 280 |
| placed cells, taps and fill aside (SLVT) | 19,994 (66) | 19,149 (134) | 30,398 (2,132) | 23,957 (1,557) |

The run table is `runs/runs.csv`, and each run that decided something has a record in `runs/`. Power
and IR drop rest on the macros' abstract views and are estimates. IR maps of release 1.3 at 1.25
times peak power are `runs/ir_pcl_slice_VDD.png`, `runs/ir_pcl_slice_VSS.png`,
`runs/ir_malinau_pcl_VDD.png`, `runs/ir_malinau_pcl_VSS.png` and, with each slice's drop added to the
top's, `runs/ir_malinau_pcl_sum_VDD.png` and `runs/ir_malinau_pcl_sum_VSS.png`.

Closed:
- specification, interface, integration notes and the review table (`doc/`), with findings R1 to
  R18 covered by runs that pass; the specification derives the spare grid and the scan hold margin,
  and its section Clock tree says how the skew bound is met after routing and which clock change is
  allowed after the stitch;
- the reference model and the twelve-run testbench, on RTL and on the final netlists;
- both levels' whole sign-off from a clean checkout, memory BIST and every project check on the final
  netlists, the hierarchy's clock skew included, and the hand-off views of release 1.3.1 (`make
  handoff`), with the spares in the GDS and netlists;
- the release 1.3 targets, kept: scan-input hold cells, slice-to-top delay stages, the top's setup
  repair buffers, spares and their reach, setup no worse than release 1.2 at each level and flat,
  hold with the 6 ps flow margin and no worse than release 1.2's in each mode in both readings,
  power no higher;
- CI runs the slice through its tree and the stitch and checks its chains there.

Open:
- two surviving mutants that no test at the ports can catch, the write flag of the table answer
  register and the record BIST's drain counter; the four-state simulation catches both with checks
  of internal signals, which the sign-off's bench may not hold, and their equivalence proofs are
  set up but undecided (`runs/mutants_closure.rst`);
- sign-off times the scan inputs in every mode, because the kit's scan flops have no condition on
  their scan input checks, so its worst hold of `func` is that of `shift`; the project's slack script
  gives the functional endpoints alone beside it (`runs/release_1_3_1.rst`);
- the clock ECO centres its window on the top's mean and does not read the slices' registers, which
  the tree stage sets behind that mean; the flat check confirms them inside (410.0 ps against the top's
  410.9 ps earliest at SS), but the stage itself would not see a slice drift out;
- the job's figures of 1,702 chained rebuffers and of the top's cells at 12% of the spine's rows were
  not reproduced by the diagnosis, which counts 1,945 and 18.0%;
- 100,554 placed cells against about 116,000 in the statement of work, at the largest `LANES` it
  accepts; the specification gives the measured size.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, runs the testbench, mutants and coverage under sign-off and every bench run in
the simulator's four states, takes the slice through synthesis, floorplan, power grid, scan,
placement, spare cells, its clock tree and the stitch of its chains, holds the slice's tree stage
and the top's synthesised netlist to their constraints with `signoff run --early`, proves the
slice's stitched netlist equal to its RTL, checks the floorplan and the chains, and shifts a pattern
through both slice chains. It took 8 minutes 17 seconds on 15 cores from an empty build folder and an
empty HOME at commit d794a34.

    make signoff

rebuilds both levels to GDS and the ECO on the top's final database, runs the sign-off command on the
slice, the top and the ECO'd top, then the project's own checks on both hierarchies (`make checks`,
`make checks-eco`) and memory BIST on both tops' final netlists. `make signoff SIGNOFF_FLAGS=--record`
records the figures in `runs/signoff.csv`, and `make release` then applies the release bars to all three.
Other targets:

| Target | What it builds |
|---|---|
| `make synth` | both levels' netlists in `build/<level>/synth/` |
| `make place` | both levels through spare cells and detailed placement, a database and DEF a stage |
| `make slice-final` | the slice through clock tree, stitch, routing, route ECO, fill, GDS and its final views in `build/pcl_slice/final/` |
| `make top-final` | the top through clock tree, stitch, routing, clock ECO, route ECO, fill and GDS in `build/malinau_pcl/final/` |
| `make signoff-slice`, `make signoff-top`, `make signoff-eco` | the whole sign-off run of one level, or of the ECO'd top |
| `make checks` | the project's own checks on both levels' sign-off outputs |
| `make checks-eco` | the same checks on the ECO'd hierarchy, with the ECO's list of used spares, in `build/checks_eco/` |
| `make bad-inputs` | the scan, floorplan and skew checks on faulty copies of the slice's and the top's layouts and on wrong lists of used spares, each of which must fail |
| `make release` | the release bars on the slice, the top and the ECO'd top, after a run that recorded their figures |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels and their manifest in `build/handoff/`, the top's from the ECO (`HANDOFF_TOP=frozen` gives the frozen top's in `build/handoff_frozen/`) |
| `make bist-final` | memory BIST of all 41 macros on the final netlists of both levels |
| `make bist-final-eco` | memory BIST on the ECO'd top's final netlist with the slice's, in `build/bist_final_eco/` |
| `make diagnosis` | cells and power by class and stage, scan hold and hops, spine rows and rebuffer chains of a build, in `build/diagnosis/` |
| `make diagnosis-clock-branches` | the top's leaf-group clock arrivals at SS from the built tree to sign-off, with the clock paths of the earliest and latest registers |
| `make diagnosis-functional-hold` | the worst hold at FF of each level's functional endpoints, scan inputs left out, in each mode beside sign-off's figure |
| `make spare-tables` | the spare group tables of `doc/integration.rst` from the final DEFs, the top's from the ECO's with the used cells |
| `make eco-final`, `make equiv-eco` | the ECO method of release 1.2 (patches in `eco/`, cone finder, ECO stage), kept for the next change and out of sign-off |
| `make equiv-mutants` | the equivalence proof of the crossbar's `load_end` mutant |
| `make abstract` | the slice's abstract LEF and its Liberty at SS, TT and FF, from its final database |
| `make check-floorplan` | the floorplan, layer and scan checks on both levels |
| `make ir` | the static IR estimate of both placed levels |
| `make scan-shift` | the scan shift simulation through every chain of both levels' tree stages |
| `make bench-4state` | every bench run in the simulator's four states |
| `make layout-pictures` | `runs/pcl_slice_placed.png` and `runs/malinau_pcl_placed.png` |
| `make top-picture` | `runs/malinau_pcl_routed.png` |
| `make -C model cases` | the test cases in `tests/cases/` from the reference model |

The project needs the `signoff` command (the sign-off tool, configured in `signoff/`), the
OpenROAD flow scripts' ASAP7 platform (`FLOW_HOME`), Verilator, OpenROAD, Python with the KLayout module (`PYTHON_EXE`) for the GDS merge, ImageMagick for the
pictures, Python 3, Tcl, `patch` and the Z3 SMT solver, which proves the ECO's plan. The team's synthesis, layout, simulation and equivalence tools, their
versions and the steps each runs are described in `tools/README.rst`. `build/` is made by the
targets and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | shared package, SRAM wrapper, BIST controller, synchronisers and clock gate; `rtl/slice/` and `rtl/top/` |
| `sim/` | the simulation model of the three macro types and of the clock gate |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and its generated cases |
| `constraints/` | one SDC per mode at each level |
| `flow/` | layout scripts and per-level settings, `flow.mk`, and the ECO method with `top_eco.mk` |
| `scripts/` | the stage runner, the floorplan check, the project's own sign-off checks, the diagnosis and the ECO's planner |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/`, `design.json` | the slice's and the top's design descriptions |
| `runs/` | run table, run records and the layout pictures |
| `doc/` | specification, interface, integration notes and design review |
| `tools/` | everything that names the team's tools |
