# Malinau-PCL

Malinau-PCL is the 2,048-rule header classifier of one 400G port: it takes a 104-bit five-tuple
key every two cycles at 1.2 GHz and returns every matching rule, lowest first. The top
(`malinau_pcl`) searches the four range fields in boundary trees, indexes the protocol, reads one
interval record per field and dispatches the surviving chunk positions to four hardened rule
slices (`pcl_slice`), which read, AND and encode 64-bit rule chunks from eight banks each. The
design is SystemVerilog in ASAP7 with 41 SRAM macros. The specification, interface and
integration notes are in `doc/`.

![Routed top level: four slices around the spine of tree and record macros](runs/malinau_pcl_eco_routed.png)

The routed top of release 1.4 (run release-1.4, commit 4641f22): slices in the corners, the tree and record macros in the
spine, keys entering on the west edge and matches leaving on the east, clock, APB and test pins on the
south edge. The ECO's wires are too short to see at this scale; `runs/malinau_pcl_eco_nets.png` shows
them alone over the cells around the two spare groups used.

## Status

**Release 1.4, metal-only ECO of release 1.3.1's top.** `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout (run release-1.4, `runs/release_1_4.rst`, at commit 4641f22, empty build folder) exits 0 in
66 minutes: `SIGNOFF PASS pcl_slice: 28 passed`, `SIGNOFF PASS malinau_pcl: 29 passed` (release
1.3.1's top, rebuilt from the frozen sources), `SIGNOFF PASS malinau_pcl_eco: 30 passed`, the project's
equivalence proof of the ECO'd top, every project check on both hierarchies (`make checks`, `make
checks-eco`) and memory BIST on both tops' netlists pass. With the release bars (`make release`) all
three pass again with nothing open (29, 30 and 31 passed), and `signoff/pending` holds no row. `make
handoff` gives release 1.4's views: the top's from the ECO database, the slice's as release 1.3.1's.

Release 1.4 changes what `CNT_CREDIT_STALLS` counts (lost key slots in which a slice had no credit
when the slot was decided, so that `CNT_INTAKE_STALLS - CNT_CREDIT_STALLS` modulo 2^32 gives the slots
lost with credit everywhere) and sets `ID` to 0x5043_4C03, in metal only on release 1.3.1's routed
top; the slice is release 1.3.1's. The RTL, bench and their patches are in `eco/`, which make applies
to a copy of the sources, so the frozen sources still build release 1.3.1 first. The ECO stage
(`flow/top_eco.mk`, `runs/eco_credit_slots.rst`) finds the nets by name and connectivity, takes one
spare flop whose clock arrival lies inside the registers' window at SS, TT and FF and three spare gates,
stitches the flop into `clk` chain 5 between two flops whose FF arrivals bracket its own, and routes the
13 touched nets on M2 to M5 with every other net held. No cell is added, removed, moved or resized, and
M6 to M9 and V5 to V8 are unchanged (sign-off's frozen check). Chain 5 grows to 2,670 flops and no
longer inverts, the release's one change at the test ports.

Release 1.3.1 rebuilds at commit a31b72d and, with the frozen sources unchanged, as the first half of
`make signoff` at this commit (`SIGNOFF PASS malinau_pcl` on `build/malinau_pcl/final`); release 1.3
rebuilds at commit a8c2205, release 1.2 at 9adb446 and release 1.1 at 0dd8f8f. RTL is frozen at commit
03bc295, with the slices' scan inputs from the top's scan ports (7fd6ed9) and the fold of release 1.2's
patches (58ed312) after it. The slice's outline is 152.0 x 108.5 um of core and 154.1 x 110.7 um of
die, and the top's 324.6 x 325.9 um.

| Target | Limit | Release 1.4 (ECO'd top) | Release 1.3.1 | Run |
|---|---|---|---|---|
| Sign-off of the ECO | SIGNOFF PASS | `malinau_pcl_eco`: 30 passed, 31 with the release bars; frozen 15 of 15 | | release-1.4 |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0; 4 spares used | | sign-off `frozen`, release-1.4 |
| Nets rerouted | the 13 that the change touches | 13, on M2 to M5 with M1 at pins | | sign-off `frozen`, `runs/eco_credit_slots.rst` |
| Frozen layers | M6 to M9, V5 to V8 unchanged | 0 changes, with placement, base layers, clock tree, pins | | sign-off `frozen`, release-1.4 |
| Equivalence | ECO netlist equal to the patched RTL and its synthesis | sign-off `equiv` and `rtl` pass; `make equiv-eco` passes with `slot_credit` mapped to `spare_g26_c7` (two steps) | | release-1.4 |
| Rate at peak workload | 2.0 cycles per lookup | 2.000 | 2.000 | bench `workload`, release-1.4 |
| Key to first match | 22 cycles | 21 | 21 | bench `workload`, release-1.4 |
| Bench runs on RTL and netlists | all pass, under 40 s | 12 of 12 on the patched RTL and on the ECO'd netlist | 12 of 12 | release-1.4 |
| Mutants | 26 of 30, 14 of 20 in control | patched top 29 of 30 and 18 of 20 | top 29 of 30, 18 of 20 | release-1.4 |
| Line and branch coverage | 90% | 100% and 100% (patched top) | 100% and 100% | release-1.4 |
| Clock skew of the hierarchy, flat | at most 40 ps at SS, TT and FF, every mode | 33.5 SS, 29.7 TT, 32.2 FF, used flop counted (4,180 top sinks) | 33.5, 29.9, 32.3 | `make checks-eco`, release-1.4 |
| Setup at SS, every mode | no worse than release 1.2 (top +12.5, flat +16.9 ps) | top +38.5 ps (the ECO's event register), flat +18.7 ps | top +75.3, flat +18.7 | release-1.4 |
| Hold at FF, each of func, shift, bist | met with the 6 ps margin | top +14.4 ps, flat +11.9 ps | +14.4, +11.9 | release-1.4 |
| Hold at FF, functional endpoints alone | no worse than release 1.2 (top +12.78 ps) | top +16.12 ps in each mode | +15.05 | `make diagnosis-functional-hold`, release-1.4 |
| Hold at SS and TT | met | top +23.4 and +22.0 ps | +25.7, +21.3 | release-1.4 |
| New paths (decision to flop, flop to event, two scan hops, `ID` bit) | listed before and after routing | SS setup +20.5 ps or more, FF hold +25.8 ps or more after routing | | `runs/eco_credit_slots.rst` |
| Power at the workload | at most 328.3 mW | 327.03 mW | 327.03 mW | sign-off `power`, release-1.4 |
| IR drop of both levels at 1.25 times peak | 3% per rail | 1.63% VDD, 2.04% VSS | the same | `make checks-eco` (`ir-sum`), release-1.4 |
| SLVT share | at most 35% | 6.5% top, 2.1% in all | the same | `make checks-eco`, release-1.4 |
| Scan shift on the final netlists | every chain, read from the ECO's netlist | 9 top chains and 2 slice chains pass; chain 5 2,670 flops, direct | chain 5 2,669, inverting | `make checks-eco` (`scan-final`), release-1.4 |
| Unknown control outputs after reset | none | none after both resets | none | `make checks-eco`, release-1.4 |
| Memory BIST on the final netlists | all 41 macros | 44 runs pass on the ECO'd netlists | 44 | `make bist-final-eco`, release-1.4 |
| Router markers, DRC, LVS | none | 0, pass, pass | the same | release-1.4 |
| Spare cells | the same elsewhere | 276 of 280 top spares on their ties, names and places unchanged; slice's 140 unchanged | 280, 140 | `make checks-eco` (`layout-targets`) |
| Cells, whole design | about 116,000 placed (statement of work) | 100,554 placed (4 x 19,149 + 23,958), taps and fill aside | 100,554 | release-1.4 |

Release 1.3.1's own figures (run release-1.3.1, commit 1701c82) stand in `runs/release_1_3_1.rst`;
the slice's are unchanged in release 1.4: setup at SS +19.9 ps, hold at FF +11.9 ps, skew 18.7 ps,
hold cells at scan inputs 27 slice and 47 top, 2 delay stages, 3,338 setup repair buffers.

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
  R23 covered by runs that pass; the specification's section Metal-only ECO of release 1.4 gives the
  logic on the spares, the flop's choice, chain 5's new length and polarity and the layers held, and
  the interface gives the counters' relation modulo 2^32 and what release 1.3.1 counted;
- the patched testbench (`eco/credit_slots_testbench.patch`, `runs/eco_credit_slots_bench.rst`),
  written from the interface's new text, which checks the new count at every snapshot and the
  relation in 32-bit arithmetic, with mutants and coverage at the base design's bars;
- the ECO stage, its record, pictures and used spare list, the checks on the ECO'd hierarchy with used
  spares counted (`make checks-eco`, `make bad-inputs`), memory BIST on its netlists and the project's
  equivalence proof with the register mapped (`runs/eco_equivalence.rst`);
- the hand-off of release 1.4 (`make handoff`): the top's views from the ECO database, the slice's as
  release 1.3.1's;
- CI runs the ECO's bench under sign-off and in four states beside the base design's.

Open:
- the sign-off bench sees only the ports, which cannot always tell whether a slice had credit, so it
  checks `CNT_CREDIT_STALLS` exactly in the counters phases, the BIST runs and the reset-in-stall
  checks and within a range elsewhere (up to 1,848 slots in `apb_reset`); the four-state runs read the
  intake's credit state and check the count exactly at every snapshot (`runs/eco_credit_slots_bench.rst`);
  the counters cannot wrap through the ports in a simulation, so the wrap is checked in the four-state
  `counters` run, which starts both counters near 2^32;
- the project's equivalence proof takes two steps through the patched RTL's synthesis: the one-step
  proof from the patched RTL to the final netlist stayed undecided in five forms; sign-off's `rtl`
  check compares the final netlist with the patched RTL directly and passes;
- the ECO's window is the top's registers, inside the hierarchy's; the stage does not read the slices'
  registers, as release 1.3.1's clock ECO does not, and the flat check confirms the skew;
- two surviving mutants that no test at the ports can catch, the write flag of the table answer
  register and the record BIST's drain counter; the four-state simulation catches both with checks
  of internal signals, and their equivalence proofs are set up but undecided (`runs/mutants_closure.rst`);
- sign-off times the scan inputs in every mode, because the kit's scan flops have no condition on
  their scan input checks, so its worst hold of `func` is that of `shift`; the project's slack script
  gives the functional endpoints alone beside it;
- the job's figures of 1,702 chained rebuffers and of the top's cells at 12% of the spine's rows were
  not reproduced by the diagnosis, which counts 1,945 and 18.0%;
- 100,554 placed cells against about 116,000 in the statement of work, at the largest `LANES` it
  accepts; the specification gives the measured size.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It lints the RTL, runs the testbench, mutants and coverage under sign-off and every bench run in
the simulator's four states at the period of `clk` in `design.json`, takes the slice through
synthesis, floorplan, power grid, scan, placement, spare cells, its clock tree and the stitch of its
chains, holds the slice's tree stage and the top's synthesised netlist to their constraints with
`signoff run --early`, proves the slice's stitched netlist equal to its RTL, checks the floorplan
and the chains, and shifts a pattern through both slice chains. It took 7 minutes 28 seconds on 15 cores from an empty build folder and an
empty HOME at commit c6de6c2.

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
| `make top-picture` | `runs/malinau_pcl_routed.png` |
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
