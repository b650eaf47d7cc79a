# Malinau-PCL

Malinau-PCL is the 2,048-rule header classifier of one 400G port: it takes a 104-bit five-tuple
key every two cycles at 1.2 GHz and returns every matching rule, lowest first. The top
(`malinau_pcl`) searches the four range fields in boundary trees, indexes the protocol, reads one
interval record per field and dispatches the surviving chunk positions to four hardened rule
slices (`pcl_slice`), which read, AND and encode 64-bit rule chunks from eight banks each. The
design is SystemVerilog in ASAP7 with 41 SRAM macros. The specification, interface and
integration notes are in `doc/`.

![Routed top level: four slices around the spine of tree and record macros](runs/malinau_pcl_eco_routed.png)

The routed top of release 1.2 (run release-1.2, the ECO'd top at commit 5cafddc): slices in the
corners, the tree and record macros in the spine, keys entering on the west edge and matches
leaving on the east, clock, APB and test pins on the south edge.

## Status

**Release 1.2.** `make signoff SIGNOFF_FLAGS=--record` from a clean checkout (run release-1.2,
`runs/release_1_2.rst`, at commit 5cafddc) gives **SIGNOFF PASS** for the slice, the top and the
ECO'd top: `SIGNOFF PASS pcl_slice: 28 passed`, `SIGNOFF PASS malinau_pcl: 29 passed` and
`SIGNOFF PASS malinau_pcl_eco: 30 passed`. With the release bars (`make release`) all three
pass again and nothing is open. The project's own checks pass on both tops, the ECO'd netlist is
proved equal to the patched RTL by sign-off and by the equivalence tool (`make equiv-eco`), and
memory BIST passes on the ECO'd top's final netlist. No row is pending in `signoff/`.

Release 1.2 is one functional ECO of release 1.1's top (`runs/eco_intake_stalls.rst`):
`CNT_INTAKE_STALLS` counts lost key slots rather than stalled cycles, and `ID` reads 0x5043_4C02
(`doc/interface.rst`, sections Key link and Counters). The RTL and testbench changes are patches in
`eco/` that make applies to a copy of the sources, so `rtl/`, `tb/` and the layout scripts are those
of release 1.1, and make rebuilds release 1.1's DEF, netlists and parasitics to the byte (its GDS
differs only in header dates). The patch adds five cells into runs of fill, moves and resizes none
and reroutes 223 nets, against the ECO's goals of 10 cells and 326 nets. The slice is unchanged.
Release 1.1 (`runs/release_1_1.rst`) was the first release with every project check passing, and
release 1.0 (`runs/release_1_0.rst`) the first to sign off both levels.

RTL is frozen at commit 03bc295. One change came after it, with its reason in the commit: the
slices' scan inputs are taken from the top's scan ports (7fd6ed9, from the sign-off equivalence
report), and release 1.2 changes it only by the patch in `eco/`. The slice's outline is 152.0 x
108.5 um of core and 154.1 x 110.7 um of die at the 52% starting utilization. The top's outline,
324.6 x 325.9 um, is set by the four slices, the 12 um channels and the spine, in which the top's
own cells start at 12% of the free rows.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Rate at peak workload | 2.0 cycles per lookup | 2.000 | bench `workload`, release-1.2 |
| Key to first match | 22 cycles | 21 | bench `workload`, release-1.2 |
| Bench runs on RTL and netlists | all pass, under 40 s | 12 of 12 on the patched RTL (23.6 s) and on the ECO'd and slice final netlists | release-1.2 |
| Lost key slots | 0 at full rate, exact under each stall cause | 0, and exact under table commands, credit, tag FIFO and BIST | bench `counters`, release-1.2 |
| Mutants | 26 of 30, 14 of 20 in control | ECO'd top 29 of 30 and 18 of 20; slice 30 of 30 and 18 of 20 | release-1.2 |
| Line and branch coverage | 90% | 100% and 100% (top run) | release-1.2 |
| Setup at SS, every mode | met | slice +16.1 ps, ECO'd top +12.5 ps | release-1.2 |
| Hold at FF, every mode | met | slice +10.9 ps, ECO'd top +13.1 ps | release-1.2 |
| Flat timing of the hierarchy | met at SS and FF | setup +16.9 ps SS, hold +29.2 ps SS and +10.9 ps FF | `make checks-eco`, release-1.2 |
| Clock skew, flat | 40 ps aim of the flow | slice 18.3 ps; hierarchy 33.3 ps at SS, 28.4 at TT, 30.3 at FF | `make checks-eco`, release-1.2 |
| Slew, capacitance, fanout | Liberty limits | met at both levels, every corner; top's worst slew 0.263 ns at SS against 0.32 | release-1.2 |
| Static IR drop at peak power | 0.6% slice, 1.8% top | 0.31% slice; 1.01% VDD and 1.33% VSS top | release-1.2 |
| IR drop of both levels at 1.25 times peak | 3% per rail | 1.63% VDD, 2.05% VSS | `make checks-eco` (`ir-sum`), release-1.2 |
| Router markers, DRC, LVS | none | 0, pass, pass at both levels | release-1.2 |
| ECO: cells added, moved, resized | goals: 10, 0, 0 | 5, 0, 0 | sign-off of the ECO, release-1.2 |
| ECO: nets rerouted | goal: 326 (1% of the top's nets) | 223: 11 that changed pins, 212 that the router moved | sign-off of the ECO, release-1.2 |
| ECO: frozen ports, pins, outline, placement, clock tree | unchanged | unchanged, no exception | sign-off of the ECO, release-1.2 |
| ECO'd netlist against the patched RTL | proved | sign-off equivalence and `make equiv-eco` pass; release 1.1's netlist fails against it | release-1.2 |
| SLVT share | at most 35% | 0.3% slice, 7.0% top, 2.2% in all | `make checks-eco`, release-1.2 |
| Slice outline | near 1.4:1 at 52% | 1.400:1, 51.9% at start | `make checks-eco`, release-1.2 |
| Top outline | at most 106,000 um2 | 105,782 um2 | release-1.2 |
| Top channels, pin edges | at most 12 um, per plan | 12.000 um, every port on its edge | `make checks-eco`, release-1.2 |
| M6 bands of the slice | a third of the tracks | 560 of 1,730 (32.4%), free and open in the abstract | `make checks-eco`, release-1.2 |
| Unknown control outputs after reset | none | none after both resets | `make checks-eco` (final netlists), release-1.2 |
| Scan shift on the final netlists | every chain | 9 top chains and 2 slice chains pass | `make checks-eco` (`scan-final`), release-1.2 |
| Memory BIST on the final netlists | all 41 macros | 44 runs pass: clean, each macro's corrupt control, two unused numbers | `make bist-final-eco`, release-1.2 |
| Cells, whole design | 108,800 placed (specification, from release-1) | 110,374 placed (4 x 19,994 + 30,398), taps and fill aside | release-1.2 |
| Cells, slice and top's logic | 25,000 and 16,000 estimates | 16,481 and 18,382 logic cells | release-1.2 |

The run table is `runs/runs.csv`, and each run that decided something has a record in `runs/`; the
closure of the top after release-1 is in `runs/top_closure.rst`, and the ECO in
`runs/eco_intake_stalls.rst` and `runs/eco_intake_stalls_bench.rst`. Power and IR drop rest on the
macros' abstract views and are estimates. IR maps of release 1.2 at 1.25 times peak power are
`runs/ir_pcl_slice_VDD.png`, `runs/ir_pcl_slice_VSS.png`, `runs/ir_malinau_pcl_VDD.png`,
`runs/ir_malinau_pcl_VSS.png` and, with each slice's drop added to the top's,
`runs/ir_malinau_pcl_sum_VDD.png` and `runs/ir_malinau_pcl_sum_VSS.png`. The release-1 maps, with
the old grid, are the same names ending in `_release1`.

Closed:
- specification, interface, integration notes and the review table (`doc/`), with findings R1 to
  R13 of both reviews covered by runs that pass, and the documents updated in place to release 1.2;
- the reference model and the twelve-run testbench, on RTL and on the final netlists, and the
  patched bench of release 1.2, which counts lost key slots at the ports; the old bench fails on
  the patched RTL and the new one on release 1.1's (`make bench-eco-crossings`);
- the ECO of release 1.2 as a scripted stage on release 1.1's final database, with its own sign-off
  configuration (`signoff/malinau_pcl_eco.toml`): the frozen table, its goals and every check pass;
- both levels' whole sign-off, with the top's power grid redesigned (M8 and M9 mesh, the slices'
  own M7 straps) and its slew misses fixed at their cause (`runs/top_closure.rst`);
- every project check on both tops: layout targets, flat timing, slice clock skew, flat clock skew
  of the hierarchy, clock slew listing, unknown outputs after reset, IR sum and maps, scan shift on
  the final netlists;
- hand-off views of release 1.2 (`make handoff`) and memory BIST on the final netlists
  (`make bist-final-eco`);
- the planned size in the specification, corrected from the measured counts of release-1.

Open:
- two surviving mutants that no test at the ports can catch, the write flag of the table answer
  register and the record BIST's drain counter; the four-state simulation catches both with checks
  of internal signals, which the sign-off's bench may not hold, and their equivalence proofs are
  set up but undecided (`runs/mutants_closure.rst`);
- the ECO's changed lines are not among the sign-off's sampled mutants; hand mutations of them
  were caught by the `counters` run, which is not a sign-off result;
- the router moved the wires of 212 nets beside the patch, which sign-off counts and does not
  name;
- 110,374 placed cells against about 116,000 in the statement of work, at the largest `LANES` it
  accepts; the specification gives the measured size.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, runs the testbench, mutants and coverage under sign-off and every bench run in
the simulator's four states, on the frozen sources and on the patched ones of release 1.2, takes
the slice through synthesis, floorplan, power grid, scan and placement, holds the placed slice and
the top's synthesised netlist to their constraints with `signoff run --early`, proves the placed
slice netlist equal to its RTL, checks the floorplan and shifts a pattern through both slice
chains. It took 15 minutes on 15 cores at 0b0e123.

    make signoff

rebuilds both levels to GDS, makes the ECO of release 1.2 on the top's final database, proves the
ECO'd netlist equal to the patched RTL, runs the sign-off command on the slice, the top and the
ECO'd top, then the project's own checks on both tops (`make checks`, `make checks-eco`) and
memory BIST on the ECO'd top. `make signoff SIGNOFF_FLAGS=--record` records the figures in
`runs/signoff.csv`, and `make release` then applies the release bars to all three. Other targets:

| Target | What it builds |
|---|---|
| `make synth` | both levels' netlists in `build/<level>/synth/` |
| `make place` | both levels through detailed placement, a database and DEF a stage |
| `make slice-final` | the slice through route ECO, fill, GDS and its final views in `build/pcl_slice/final/` |
| `make top-final` | the top through clock tree, routing, route ECO, fill and GDS in `build/malinau_pcl/final/` |
| `make signoff-slice`, `make signoff-top` | the whole sign-off run of one level |
| `make eco-final` | the ECO of release 1.2: patched synthesis, plan, placement and routing into release 1.1's final database, and GDS, in `build/malinau_pcl_eco/` |
| `make signoff-eco` | the whole sign-off run of the ECO'd top |
| `make eco-endpoints` | setup and hold at the ECO's registers before and after it |
| `make checks` | the project's own checks on both levels' sign-off outputs |
| `make release` | the release bars on the slice, the top and the ECO'd top, after a run that recorded its figures |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of release 1.2 (the ECO'd top with the slice) and their manifest in `build/handoff/`; `HANDOFF_TOP=frozen` gives release 1.1's in `build/handoff_frozen/` |
| `make bist-final` | memory BIST of all 41 macros on the final netlists of both levels |
| `make eco-tree` | the sources with the patches in `eco/` applied, in `build/eco/tree/` |
| `make equiv-eco` | the equivalence proof of the ECO'd top's final netlist against the patched RTL, in functional mode |
| `make checks-eco` | the project's own checks on the ECO'd top's sign-off run and final layout, in `build/checks_eco/` |
| `make bist-final-eco` | memory BIST on the ECO'd top's final netlist with the slice's, in `build/bist_final_eco/` |
| `make equiv-mutants` | the equivalence proof of the crossbar's `load_end` mutant |
| `make abstract` | the slice's abstract LEF and its Liberty at SS, TT and FF, from its final database |
| `make check-floorplan` | the floorplan, layer and scan checks on both placed levels |
| `make ir` | the static IR estimate of both placed levels |
| `make scan-shift` | the scan shift simulation through every chain of both placed levels |
| `make bench-4state` | every bench run in the simulator's four states |
| `make layout-pictures` | `runs/pcl_slice_placed.png` and `runs/malinau_pcl_placed.png` |
| `make -C model cases` | the test cases in `tests/cases/` from the reference model |

The project needs the `signoff` command (the sign-off tool, configured in `signoff/`), the
OpenROAD flow scripts' ASAP7 platform (`FLOW_HOME`), Verilator, OpenROAD, Python with the KLayout module (`PYTHON_EXE`) for the GDS merge, ImageMagick for the
pictures, Python 3, Tcl, `patch` and the Z3 SMT solver, which proves the ECO's plan. The team's synthesis, layout, simulation and equivalence tools, their
versions and the steps each runs are described in `tools/README.rst`. `build/` is made by the
targets and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | shared package, SRAM wrapper, BIST controller, synchronisers and clock gate; `rtl/slice/` and `rtl/top/`, as frozen for release 1.1 |
| `eco/` | the patches of release 1.2 to the RTL and the testbench, and the ECO's design description |
| `sim/` | the simulation model of the three macro types and of the clock gate |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model and its generated cases |
| `constraints/` | one SDC per mode at each level |
| `flow/` | layout scripts and per-level settings, `flow.mk`, and the ECO stage with `top_eco.mk` |
| `scripts/` | the stage runner, the floorplan check, the project's own sign-off checks and the ECO's planner |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/`, `design.json` | the slice's and the top's design descriptions |
| `runs/` | run table, run records and the layout pictures |
| `doc/` | specification, interface, integration notes and design review |
| `tools/` | everything that names the team's tools |
