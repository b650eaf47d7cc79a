# Malinau-PCL

Malinau-PCL is the 2,048-rule header classifier of one 400G port: it takes a 104-bit five-tuple
key every two cycles at 1.2 GHz and returns every matching rule, lowest first. The top
(`malinau_pcl`) searches the four range fields in boundary trees, indexes the protocol, reads one
interval record per field and dispatches the surviving chunk positions to four hardened rule
slices (`pcl_slice`), which read, AND and encode 64-bit rule chunks from eight banks each. The
design is SystemVerilog in ASAP7 with 41 SRAM macros. The specification, interface and
integration notes are in `doc/`.

![Routed top level: four slices around the spine of tree and record macros](runs/malinau_pcl_routed.png)

The routed top of release 1.3 (run release-1.3, commit f09f3ce): slices in the corners, the tree and record macros in the spine, keys entering on the west edge and matches
leaving on the east, clock, APB and test pins on the south edge.

## Status

**Release 1.3.** `make signoff SIGNOFF_FLAGS=--record` from a clean checkout (run release-1.3,
`runs/release_1_3.rst`, at commit f09f3ce) gives **SIGNOFF PASS** for both levels:
`SIGNOFF PASS pcl_slice: 28 passed` and `SIGNOFF PASS malinau_pcl: 29 passed`, and with the release
bars (`make release`) both pass again with nothing open (29 and 30 passed). Memory BIST and every project check on the final netlists pass but one:
the hierarchy's clock skew at SS, 43.0 ps against the clock tree's 40 ps bound, so `make signoff`
fails (exit 1) at the project's check `flat-timing` at this release's commit, and release 1.3 is not
signed off. Release 1.3.1 (in work) takes the skew back with a clock ECO on the routed top.

Release 1.3 lays both levels out again with no functional change. The ECO of release 1.2 is folded
into `rtl/` and `tb/`, `ID` stays 0x5043_4C02, and the testbench is release 1.2's as locked. Its
three changes:
- the scan chains are stitched after the clock tree, in the order of its arrivals at FF, so that the
  hold cells at scan inputs fall from 1,005 to 27 in the slice and from 3,020 to 47 at the top
  (`runs/scan_chains_release_1_3.rst`);
- the top's setup repair buffers are recovered at their cause, the placer's early repairs and one
  buffering step on global routes (`runs/buffer_recovery.rst`), from 7,375 to 3,338;
- spare cells for metal-only ECOs stand on a grid at both levels: 14 groups (140 cells) in the slice
  and 28 (280) at the top, listed in `doc/integration.rst`.

The diagnosis that led to the changes is `runs/diagnosis_release_1_2.rst`. Release 1.2 rebuilds by
`make signoff` at commit 9adb446 and release 1.1 at commit 0dd8f8f. RTL is frozen at commit 03bc295,
and two changes came after it: the slices' scan inputs from the top's scan ports (7fd6ed9) and the
fold of release 1.2's patches (58ed312). The slice's outline is 152.0 x 108.5 um of core and 154.1 x
110.7 um of die, and the top's 324.6 x 325.9 um, as in release 1.2.

| Target | Limit | Release 1.3 | Release 1.2 | Run |
|---|---|---|---|---|
| Rate at peak workload | 2.0 cycles per lookup | 2.000 | 2.000 | bench `workload`, release-1.3 |
| Key to first match | 22 cycles | 21 | 21 | bench `workload`, release-1.3 |
| Bench runs on RTL and netlists | all pass, under 40 s | 12 of 12 on RTL and on both final netlists | the same | release-1.3 |
| Mutants | 26 of 30, 14 of 20 in control | top 29 of 30 and 18 of 20; slice 30 of 30 and 18 of 20 | top 29 of 30 and 18 of 20 | release-1.3 |
| Line and branch coverage | 90% | 100% and 100% (top run), 99.3% and 99.3% (slice run) | 100% and 100% | release-1.3 |
| Setup at SS, every mode | no worse than release 1.2 | slice +19.9 ps, top +51.7 ps | slice +16.1, top +12.5 | release-1.3 |
| Hold at FF, each of func, shift, bist | met, and func no worse than release 1.2 | slice +11.9 ps, top +14.5 ps in every mode | slice +10.9, top +13.1 | release-1.3 |
| Flat timing of the hierarchy | setup no worse than release 1.2, hold met | setup +18.7 ps SS, hold +30.3 ps SS and +11.9 ps FF | setup +16.9 SS, hold +29.2 SS and +10.9 FF | `make checks`, release-1.3 |
| Clock skew | 40 ps aim of the flow | slice 18.7 ps; hierarchy **43.0 ps at SS (miss)**, 33.5 at TT, 34.2 at FF | slice 18.3; hierarchy 33.3 SS, 28.4 TT, 30.3 FF | `make checks`, release-1.3 |
| Hold cells feeding scan inputs | at most 100 slice, 300 top | 27 of 206 slice, 47 of 342 top | 1,005 of 1,191, 3,020 of 3,117 | `make checks` (`layout-targets`), release-1.3 |
| Delay stages on slice-to-top hops | at most 8 | 2, on one of the 8 hops | not counted | `make checks` (`layout-targets`), release-1.3 |
| Setup repair buffers at the top | at most 5,500 | 3,338 | 7,375 | `make checks` (`layout-targets`), release-1.3 |
| Spare cells | about 1% of logic cells, every flop within 48 um | 0.74% slice, 1.18% top; farthest flop 34.9 um and 38.8 um | none | `make checks` (`layout-targets`), release-1.3 |
| Power at the workload | at most release 1.2's | 327.0 mW | 328.3 mW | sign-off `power`, release-1.3 |
| Static IR drop at peak power | 0.6% slice, 1.8% top | 0.31% slice; 1.01% VDD and 1.33% VSS top | 0.31%; 1.01% VDD, 1.33% VSS | release-1.3 |
| IR drop of both levels at 1.25 times peak | 3% per rail | 1.63% VDD, 2.04% VSS | 1.63% VDD, 2.05% VSS | `make checks` (`ir-sum`), release-1.3 |
| Slew, capacitance, fanout | Liberty limits | met at both levels, every corner | met | release-1.3 |
| Router markers, DRC, LVS | none | 0, pass, pass at both levels | the same | release-1.3 |
| Outlines, pins, macros, grid, clock structure | as in release 1.2 | the same floorplan, pin and grid scripts and settings, outlines and pin edges checked; the slices' clock taps take 1 to 4 BUFx3 delay stages (release 1.2: 0 to 1 BUFx4), to align them with the top's registers | | `make checks` (`layout-targets`), release-1.3 |
| SLVT share | at most 35% | 0.7% slice, 6.5% top, 2.1% in all | 0.3%, 7.0%, 2.2% | `make checks`, release-1.3 |
| Unknown control outputs after reset | none | none after both resets | none | `make checks` (final netlists), release-1.3 |
| Scan shift on the final netlists | every chain | 9 top chains and 2 slice chains pass | the same | `make checks` (`scan-final`), release-1.3 |
| Memory BIST on the final netlists | all 41 macros | 44 runs pass: clean, each macro's corrupt control, two unused numbers | 44 runs pass | `make bist-final`, release-1.3 |
| Cells, whole design | about 116,000 placed (statement of work) | 100,553 placed (4 x 19,149 + 23,957), taps and fill aside | 110,374 | release-1.3 |

Cells by class at the final databases (`make diagnosis`, release-1.3 against the release-1.2 build):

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
  R18 covered by runs that pass; the specification derives the spare grid and the scan hold margin;
- the reference model and the twelve-run testbench, on RTL and on the final netlists;
- both levels' whole sign-off from a clean checkout, memory BIST and every project check on the final
  netlists but the hierarchy's skew at SS, and the hand-off views of release 1.3 (`make handoff`),
  with the spares in the GDS and netlists;
- the release 1.3 targets above: scan-input hold cells, slice-to-top delay stages, the top's setup
  repair buffers, spares and their reach, setup no worse than release 1.2 at each level and flat,
  hold with the 6 ps flow margin and no worse than release 1.2's in each mode, power no higher;
- CI runs the slice through its tree and the new stitch and checks its chains there.

Open:
- the hierarchy's flat clock skew at SS is 43.0 ps against the flow's 40 ps aim (33.5 at TT, 34.2
  at FF; release 1.2 33.3 at SS): the top's routed gated branches spread its own registers, and
  since the tree is kept unchanged after the stitch, the route ECO no longer strengthens slow
  branches. Three attempts and a fourth trial are in `runs/release_1_3.rst`; sign-off's clock and
  port skew checks pass;
- two surviving mutants that no test at the ports can catch, the write flag of the table answer
  register and the record BIST's drain counter; the four-state simulation catches both with checks
  of internal signals, which the sign-off's bench may not hold, and their equivalence proofs are
  set up but undecided (`runs/mutants_closure.rst`);
- sign-off times the scan inputs in every mode, because the kit's scan flops have no condition on
  their scan input checks, so its worst hold of `func` is that of `shift`; release 1.2's and 1.3's
  figures are given by mode, and 1.3's is no worse in each;
- the job's figures of 1,702 chained rebuffers and of the top's cells at 12% of the spine's rows were
  not reproduced by the diagnosis, which counts 1,945 and 18.0%;
- 100,553 placed cells against about 116,000 in the statement of work, at the largest `LANES` it
  accepts; the specification gives the measured size.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, runs the testbench, mutants and coverage under sign-off and every bench run in
the simulator's four states, takes the slice through synthesis, floorplan, power grid, scan,
placement, spare cells, its clock tree and the stitch of its chains, holds the slice's tree stage
and the top's synthesised netlist to their constraints with `signoff run --early`, proves the
slice's stitched netlist equal to its RTL, checks the floorplan and the chains, and shifts a pattern
through both slice chains. It took 9 minutes 29 seconds on 15 cores from an empty build folder at commit aa844b9.

    make signoff

rebuilds both levels to GDS, runs the sign-off command on the slice and the top, then the project's
own checks (`make checks`) and memory BIST on the final netlists. `make signoff SIGNOFF_FLAGS=--record`
records the figures in `runs/signoff.csv`, and `make release` then applies the release bars to both.
Other targets:

| Target | What it builds |
|---|---|
| `make synth` | both levels' netlists in `build/<level>/synth/` |
| `make place` | both levels through spare cells and detailed placement, a database and DEF a stage |
| `make slice-final` | the slice through clock tree, stitch, routing, route ECO, fill, GDS and its final views in `build/pcl_slice/final/` |
| `make top-final` | the top through clock tree, stitch, routing, route ECO, fill and GDS in `build/malinau_pcl/final/` |
| `make signoff-slice`, `make signoff-top` | the whole sign-off run of one level |
| `make checks` | the project's own checks on both levels' sign-off outputs |
| `make bad-inputs` | the scan and floorplan checks on faulty copies of the slice's layouts, each of which must fail |
| `make release` | the release bars on the slice and the top, after a run that recorded its figures |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels and their manifest in `build/handoff/` |
| `make bist-final` | memory BIST of all 41 macros on the final netlists of both levels |
| `make diagnosis` | cells and power by class and stage, scan hold and hops, spine rows and rebuffer chains of a build, in `build/diagnosis/` |
| `make spare-tables` | the spare group tables of `doc/integration.rst` from the final DEFs |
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
