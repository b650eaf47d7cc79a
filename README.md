# Malinau-PCL

Malinau-PCL is a header classifier for a 400G port: it takes a 104-bit five-tuple key every two
cycles and returns every matching rule, lowest first. The top searches the four range fields in
boundary trees, indexes the protocol, reads one interval record per field and dispatches the
surviving chunk positions to hardened rule slices (`pcl_slice`), which read, AND and encode 64-bit
rule chunks from eight banks each, 512 rules a slice. The design is SystemVerilog in ASAP7, and both
parts share one set of unit files that take the slice count:

| Part | Top | Rules | Slices | SRAM macros | Clock |
|---|---|---|---|---|---|
| Malinau-PCL | `malinau_pcl` | 2,048 | 4 | 41 | 1.3 GHz (`clk` 0.769 ns), release 2.0 |
| Malinau-PCL 4K | `malinau_pcl_4k` | 4,096 | 8 | 73 | 1.2 GHz (`clk` 0.833 ns), release 3.0 |

The specification, interface and integration notes of both parts are in `doc/`.

![Routed 2K top: four slices around the spine of tree and record macros](runs/malinau_pcl_routed.png)

The routed 2K top of release 2.0 (run release-2.0, commit f24869a; run rc30-1 gives the same
layout): slices in the corners, the tree and record macros in the spine, keys entering on the west
edge and matches leaving on the east, clock, APB and test pins on the south edge.

![Routed 4K top: eight slices in two columns and four rows around the spine](runs/malinau_pcl_4k_routed.png)

The routed 4K top of run rc30-1 (commit c215b46): two columns and four rows of slices, the spine
between the second and third rows with a column of tree over record for each field, keys and `clk`
on the west edge, matches on the east, APB and test pins on the south edge. The routed slice is
`runs/pcl_slice_routed.png`.

## Status

**Release 3.0 in progress: the 4K part beside release 2.0.** Run rc30-1 (`runs/release_3_0.rst`) built
the slice and both tops from a clean checkout of commit c215b46 into an empty build folder with
`make signoff SIGNOFF_FLAGS=--record`. The 4K top's sign-off run was killed for lack of memory while
other work shared the machine, and was run again alone in the same build folder from commit 86b33c4,
whose layout stages were all up to date (only documents and the 4K design file's macro list had
changed), followed by the 4K part's project checks and BIST. The verdicts:

- `SIGNOFF PASS pcl_slice: 28 passed` and `SIGNOFF PASS malinau_pcl: 29 passed`, with release 2.0's
  figures; every project check of the 2K hierarchy and BIST of its 41 macros pass.
- `SIGNOFF FAIL malinau_pcl_4k: 28 passed; failed: electrical` (six slew pins, listed since as a row of
  `tb/pending`); the 4K part's project checks pass but for the
  hierarchy's clock skew; BIST of all 73 macros passes on its final netlist.
- `make release` was not run, and `make handoff` did not finish for this run (see Open).

The 2K part stays release 2.0: the top's units now take the slice count, but the 2K part's
synthesised netlist and the slice's are byte for byte release 2.0's, `make equiv-top-release` proves the
2K netlist equal to release 2.0's RTL (and fails against release 1.3.1's), and the 2K top laid out from an
empty folder at the shared flow scripts gives release 2.0's final DEF and netlist. At release 2.0's commit
the lock check now fails on the 4K part's limits alone (finding R33), and release 2.0's recorded sign-off
stands.

The 4K part has its own top (`rtl/top/malinau_pcl_4k.sv`), testbench (`tb/pcl_4k_tb.sv`, written from the
specification), design file, constraints, floorplan and clock tree. The trial (`runs/trial_4k.rst`,
trial4k-1 to trial4k-3) found no path that a layout change could not close, so no pipeline stage was
added and the credit loop keeps its spare credit. A band of rows between each tree and its record in the
spine cleared global routing, and the core tree runs from the spine's centre to the slice pin pairs.

Targets of the 4K part, run rc30-1 at 0.833 ns:

| Target | Limit | Figure | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | FAIL, 28 passed; electrical (6 slew pins over 320 ps by at most 3.3 ps) | rc30-1 |
| Setup at SS, every mode | met at the top and flat | top +22.4 ps, flat +24.6 ps | rc30-1 |
| Hold at FF, every mode | 6 ps, scan 7 ps | top and flat +12.7 ps; functional endpoints +16.4 ps, scan inputs +12.7 ps | rc30-1 |
| Clock skew of the hierarchy, flat | at most 40 ps at SS, TT and FF | **44.0, 47.4, 52.8 ps: missed** | `make checks-top4k`, rc30-1 |
| Rate at peak workload | 2.0 cycles per lookup | 2.000 (600 Mpps) | bench `workload`, rc30-1 |
| Key to first match | 22 cycles | 21 | bench `workload`, rc30-1 |
| Power at the workload | at most 700 mW | 638.76 mW (each slice at 65.24 mW) | sign-off `power`, rc30-1 |
| IR drop of both levels at 1.25 times peak | 3% per rail | 1.87% VDD, 2.25% VSS | `make checks-top4k` (`ir-sum`), rc30-1 |
| SLVT share | at most 35% | top 0.7%, chip 1.0% | `make checks-top4k`, rc30-1 |
| Die area | at most 210,000 um2 | 203,500 um2 (324.6 x 626.9 um) | sign-off `goals`, rc30-1 |
| Channels, pin sides, routing layers | the floorplan rules | pass | `make checks-top4k`, sign-off `routing`, rc30-1 |
| Router markers, DRC, LVS | none | 0, pass, pass | rc30-1 |
| Scan shift on the final netlists | every chain | 9 chains pass | `make checks-top4k`, rc30-1 |
| Unknown control outputs after reset | none | none | `make checks-top4k`, rc30-1 |
| Memory BIST on the final netlist | all 73 macros | 76 runs pass | `make bist-final-top4k`, rc30-1 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | rc30-1 |
| Line and branch coverage | 90% | 100% and 100% | rc30-1 |
| Bench time on RTL | under 40 s, at most twelve runs | 34.7 s, twelve runs | rc30-1 |
| Placed cells | reported | 195,771 (8 x 20,234 + 33,899), top limit 44,000 | rc30-1 |

Targets of the 2K part, release 2.0's figures, which run rc30-1 reproduces:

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
and IR drop rest on the macros' abstract views and are estimates. The IR maps at 1.25 times peak
power are `runs/ir_*.png`: release 2.0's for the slice and the 2K top, and run rc30-1's for the 4K top
(`runs/ir_malinau_pcl_4k_VDD.png`, `_VSS.png`, and with each slice's drop added, `_sum_VDD.png`,
`_sum_VSS.png`).

Closed:
- the lock's 4K limits and pending list; the specification, interface, integration notes and review
  table (`doc/`) for the 4K part, with findings R30 to R33 and the test or run that covers each (R33
  closed);
- one set of unit files for both parts, the 4K top with `fakeram7_256x256` records, `match_rule[11:0]`,
  `ID` 0x5043_4C83, the `BIST_FAIL` register and BIST of all 73 macros; the 2K netlist unchanged;
- the 4K reference model and testbench, mutants and coverage at their bars, and CI's 4K checks;
- the 4K constraints, floorplan, mirror clock tree, flow, sign-off configuration, project checks,
  BIST on the final netlist, and the trial record by unit, class and cause.

Open:
- the 4K hierarchy's clock skew: 44.0, 47.4 and 52.8 ps at SS, TT and FF against 40 ps. The top's own
  registers spread over 35.9 ps at SS and the eight slices' pins over 13 ps against the 6 ps share, and
  the slices' clock paths, mostly wire, speed up less from SS to FF than the top's tree. The flow at HEAD
  aims the slice pins at SS and FF together in the clock ECO and keeps the slice tree's trunk at double
  spacing; development run trial4k-7 then reads 37.4, 35.1 and 36.6 ps in every mode by flat timing of
  its sign-off run, a margin of 2.6 ps at SS (`runs/closure_4k.rst`). No whole run and no `make checks`
  have judged it yet. The 2K top laid out from an empty folder at 2689586 gives release 2.0's final DEF
  and netlist (development run chk2k-2);
- six slew pins of the 4K top over 320 ps at SS by at most 3.3 ps (`tb/pending`); in trial4k-7 one pin
  is left, 322.2 ps on a driver already at its largest size and fastest flavour, which needs a shorter
  route through the band at the spine's centre;
- `make release` on the three configurations, and the hand-off of run rc30-1: the second checkout that
  reran the 4K sign-off merged the 2K GDS again, because the merge's stage names the slice LEF by its
  absolute path, and the new GDS differs from the judged one in its date stamps;
- sign-off's mutant survivors: 2K 17 (caught by `make bist-mutant-17`), 20, 95 and 98; 4K 15 (one bank's
  inject decode; the locked-style bench injects one random bank a slice), 20, 96, 103 (slice 7's
  dispatch FIFO pointer) and 104;
- the 4K testbench repeats much of the locked 2K testbench, and the 4K top much of the 2K top, since
  neither the locked bench nor the 2K top's hierarchy may change (`duplicates`);
- scan inputs timed in every mode; the 2K part's 104,757 placed cells against about 116,000; power and
  IR are estimates on the macros' abstract views.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It lints both tops, runs each part's testbench, mutants and coverage under sign-off and every 2K bench
run in the simulator's four states, runs the every-macro BIST bench on the RTL of both parts and on
copies with a mutant that each must catch (sign-off's survivor 17 of the 2K part, and the 4K part's
inject field cut to six bits, finding R30), takes the slice through synthesis, floorplan, power grid,
scan, placement, spare cells, its clock tree and the stitch of its chains, holds the slice's tree stage
and both tops' synthesised netlists to their constraints with `signoff run --early`, proves the
slice's stitched netlist equal to its RTL, checks the floorplan and the chains, and shifts a pattern
through both slice chains. The targets run three at a time. It took 13 minutes 19 seconds from an empty
build folder and an empty HOME at commit d0331a5, on 15 cores that were also running layout work.

    make signoff

rebuilds the slice and both tops to GDS, runs the sign-off command on all three, then the project's own
checks on both hierarchies (`make checks`) and memory BIST on every final netlist, and fails at the end
if any step failed. Both tops are laid out beside the slice's sign-off run, and the two tops' runs go
side by side. `make signoff SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv`, and
`make release` then applies the release bars to the three configurations. Other targets (a target of
the 4K part ends in `-top4k`, beside the 2K part's `-top`):

| Target | What it builds |
|---|---|
| `make synth`, `make synth-top4k` | the slice's and the 2K top's netlists, and the 4K top's, in `build/<level>/synth/` |
| `make place`, `make place-top4k` | the levels through spare cells and detailed placement, a database and DEF a stage |
| `make slice-final` | the slice through clock tree, stitch, routing, route ECO, fill, GDS and its final views in `build/pcl_slice/final/` |
| `make top-final`, `make top4k-final` | a top through clock tree, stitch, routing, clock ECO, route ECO, fill and GDS in `build/<level>/final/` |
| `make signoff-slice`, `make signoff-top`, `make signoff-top4k` | the whole sign-off run of one configuration |
| `make checks`, `make checks-top4k` | the project's own checks on both hierarchies' sign-off outputs, or on the 4K part's alone |
| `make bad-inputs`, `make bad-inputs-top4k` | the scan, floorplan, skew, hold margin and IR checks on faulty copies of each part's layouts and outputs, each of which must fail |
| `make flat-timing-top4k` | flat timing and the hierarchy's skew of the 4K part in every mode at SS, TT and FF |
| `make release` | the release bars on all three configurations, after a run that recorded their figures |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both parts and their manifest in `build/handoff/`, each from its own final folder and sign-off run |
| `make bist-final`, `make bist-final-top4k` | memory BIST of all 41 or 73 macros on a part's final netlists |
| `make bist-rtl`, `make bist-mutant-17`, `make bist-rtl-top4k`, `make bist-mutant-top4k` | the every-macro BIST bench on the RTL, and on copies with a mutant, which it must catch |
| `make scan-shift`, `make scan-shift-top4k`, `make xcheck-top4k` | scan shift through every chain of the tree stages, and the unknown-output check after reset |
| `make equiv-top-release` | the 2K top's netlist proved against the RTL of release 2.0's commit (`RELEASE_COMMIT`) |
| `make diagnosis` | cells and power by class and stage, scan hold and hops, spine rows and rebuffer chains of a 2K build, in `build/diagnosis/` |
| `make diagnosis-clock-branches` | the 2K top's leaf-group clock arrivals at SS from the built tree to sign-off |
| `make diagnosis-functional-hold` | the worst hold at FF of each level's functional endpoints, scan inputs left out, in each mode |
| `make spare-tables` | the spare group tables of `doc/integration.rst` from the final DEFs |
| `make equiv-mutants` | the equivalence proof of the crossbar's `load_end` mutant |
| `make abstract` | the slice's abstract LEF and its Liberty at SS, TT and FF, from its final database |
| `make check-floorplan`, `make check-floorplan-top4k` | the floorplan, layer and scan checks |
| `make bench-4state` | every 2K bench run in the simulator's four states |
| `make top-picture`, `make top4k-picture`, `make slice-picture` | `runs/malinau_pcl_routed.png`, `runs/malinau_pcl_4k_routed.png`, `runs/pcl_slice_routed.png` |
| `make -C model cases`, `make -C model cases_4k` | the test cases in `tests/cases/` and `tests/cases_4k/` from the reference model |

The project needs the `signoff` command (the sign-off tool, configured in `signoff/`), the
OpenROAD flow scripts' ASAP7 platform (`FLOW_HOME`), Verilator, OpenROAD, Python with the KLayout module (`PYTHON_EXE`) for the GDS merge, ImageMagick for the
pictures, Python 3 and Tcl. The team's synthesis, layout, simulation and equivalence tools, their
versions and the steps each runs are described in `tools/README.rst`. `build/` is made by the
targets and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | shared package, SRAM wrapper, BIST controller, synchronisers and clock gate; `rtl/slice/`, and `rtl/top/` with the units that take the slice count and both tops |
| `sim/` | the simulation models of the four macro types and of the clock gate |
| `tb/`, `model/`, `tests/cases/`, `tests/cases_4k/` | the 2K testbench (locked), the 4K testbench, the reference model and its generated cases for each part |
| `constraints/` | one SDC per mode at each level |
| `flow/` | layout scripts and per-level settings, and `flow.mk` |
| `scripts/` | the stage runner, the floorplan check, the project's own sign-off checks and the diagnosis |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/`, `design.json` | the slice's, the 4K top's and the 2K top's design descriptions |
| `runs/` | run table, run records and the layout pictures |
| `doc/` | specification, interface, integration notes and design review |
| `tools/` | everything that names the team's tools |
