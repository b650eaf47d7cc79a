# Malinau-PCL

Malinau-PCL is a header classifier for a 400G port: it takes a 104-bit five-tuple key every two
cycles and returns every matching rule, lowest first. The top searches the four range fields in
boundary trees, indexes the protocol, reads one interval record per field and dispatches the
surviving chunk positions to hardened rule slices (`pcl_slice`), which read, AND and encode 64-bit
rule chunks from eight banks each, 512 rules a slice. The design is SystemVerilog in ASAP7, and both
parts share one set of unit files that take the slice count:

| Part | Top | Rules | Slices | SRAM macros | Clock |
|---|---|---|---|---|---|
| Malinau-PCL | `malinau_pcl` | 2,048 | 4 | 41 | 1.3 GHz (`clk` 0.769 ns), release 3.1 |
| Malinau-PCL 4K | `malinau_pcl_4k` | 4,096 | 8 | 73 | 1.2 GHz (`clk` 0.833 ns), release 3.1 |

The specification, interface and integration notes of both parts are in `doc/`.

![Routed 2K top: four slices around the spine of tree and record macros](runs/malinau_pcl_routed.png)

The routed 2K top of run rc31-2 (commit a9c6646): slices in the corners, the tree and record macros
in the spine, keys entering on the west edge and matches leaving on the east, clock, APB and test pins
on the south edge.

![Routed 4K top: eight slices in two columns and four rows around the spine](runs/malinau_pcl_4k_routed.png)

The routed 4K top of run rc31-5 (commit 0b601c2): two columns and four rows of slices, the spine
between the second and third rows with a column of tree over record for each field, keys and `clk`
on the west edge, matches on the east, APB and test pins on the south edge. The routed slice is
`runs/pcl_slice_routed.png`.

## Status

**Release 3.1: table commands back to nine cycles, both parts signed off again.** The crossing mend
of release 3.0 had made every table command two `pclk` edges slower. The APB slave now takes the
table answer at the edge where it arrives, so a command with its `STATUS` reads takes nine cycles
again without traffic, within the integration notes' eleven and about 1.7 ms a full load. The 4K
bench's `tables` run holds 128 commands of every target kind to eleven cycles; it fails at release
3.0 (twelve cycles) and passes now (`runs/release_3_1.rst`). Both tops were laid out anew from the
new netlists; the slice is unchanged.

- Run rc31-2 built the slice and both tops from a clean checkout of commit a9c6646 into an empty build
  folder with `make signoff SIGNOFF_FLAGS=--record`: `SIGNOFF PASS pcl_slice: 28 passed` and
  `SIGNOFF PASS malinau_pcl: 29 passed`, every project check of the 2K hierarchy and memory BIST on
  its final netlists (46 runs) pass, and the release bars pass (`SIGNOFF PASS` 29 and 30). Its top-level
  `make` was stopped by mistake during the final stages, and the rest of the recipe was called in the
  same folder.
- The 4K top of run rc31-2 met sign-off but not the hierarchy's skew (48.2 ps at SS). Its clock tree
  now joins far-flung registers of small clock gate groups to nearby groups (43d814f), and a flavour
  ECO of two cells after routing mends the last two misses of flat timing (0b601c2). Run rc31-5 laid
  out the 4K top again in the same folder: `SIGNOFF PASS malinau_pcl_4k: 29 passed`, every project
  check of the 4K hierarchy (skew 36.6, 38.0 and 39.3 ps at SS, TT and FF) and memory BIST on its
  final netlists (78 runs) pass, and the release bar passes (`SIGNOFF PASS` 30).
- `make handoff HANDOFF_RUN=rc31` wrote the hand-off views of both parts from that folder, with every
  GDS equal to the judged one.
- The route ECO now mends drivers over their Liberty capacitance limit (a 2K pin of run rc31-1 at
  23.09 fF against 23.04 fF).

Release 3.0's crossing mend stands (`runs/crossing_mend.rst`): each domain has registered copies of
its resets for loads that span several registers, the APB slave's `error` register alone samples the
core reset for an access's answer, and `mbist_done` rises one `clk` edge after `mbist_fail` and the fail
map are final. `make reset-loads` and the BIST bench's late-fault runs check it in CI.

The 4K part has its own top (`rtl/top/malinau_pcl_4k.sv`), testbench (`tb/pcl_4k_tb.sv`, written from the
specification), design file, constraints, floorplan and clock tree. The trial (`runs/trial_4k.rst`,
trial4k-1 to trial4k-3) found no path that a layout change could not close, so no pipeline stage was
added and the credit loop keeps its spare credit. A band of rows between each tree and its record in the
spine cleared global routing, and the core tree runs from the spine's centre to the slice pin pairs.

Targets of the 4K part, run rc31-5 at 0.833 ns:

| Target | Limit | Figure | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 passed | rc31-5 |
| Setup at SS, every mode | met at the top and flat | top +17.0 ps, flat +8.2 ps | rc31-5 |
| Hold at FF, every mode | 6 ps, scan 7 ps | top and flat +13.5 ps; functional endpoints +14.5 ps, scan inputs +13.5 ps | rc31-5 |
| Clock skew of the hierarchy, flat | at most 40 ps at SS, TT and FF | 36.6, 38.0, 39.3 ps | `make checks-top4k`, rc31-5 |
| Rate at peak workload | 2.0 cycles per lookup | 2.000 (600 Mpps) | bench `workload`, rc31-5 |
| Key to first match | 22 cycles | 21 | bench `workload`, rc31-5 |
| Power at the workload | at most 700 mW | 637.68 mW (each slice at 65.24 mW) | sign-off `power`, rc31-5 |
| IR drop of both levels at 1.25 times peak | 3% per rail | 1.87% VDD, 2.25% VSS | `make checks-top4k` (`ir-sum`), rc31-5 |
| SLVT share | at most 35% | top 0.7%, chip 1.0% | `make checks-top4k`, rc31-5 |
| Die area | at most 210,000 um2 | 203,500 um2 (324.6 x 626.9 um) | sign-off `goals`, rc31-5 |
| Channels, pin sides, routing layers | the floorplan rules | pass | `make checks-top4k`, sign-off `routing`, rc31-5 |
| Router markers, DRC, LVS | none | 0, pass, pass | rc31-5 |
| Scan shift on the final netlists | every chain | 9 chains pass | `make checks-top4k`, rc31-5 |
| Unknown control outputs after reset | none | none | `make checks-top4k`, rc31-5 |
| Memory BIST on the final netlist | all 73 macros | 78 runs pass | `make bist-final-top4k`, rc31-5 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | rc31-5 |
| Line and branch coverage | 90% | 100% and 100% | rc31-5 |
| Placed cells | reported | 195,689 (8 x 20,234 + 33,817), top limit 44,000 | rc31-5 |

Targets of the 2K part, run rc31-2 beside release 3.0:

| Target | Limit | Run rc31-2 (0.769 ns) | Release 3.0, run rc30-2 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | `pcl_slice` 28 passed, `malinau_pcl` 29 passed | 28, 29 | rc31-2 |
| Setup at SS, every mode | met at each level and flat | slice +10.3 ps, top +37.3 ps, flat +23.9 ps | +10.3, +32.8, +23.9 | rc31-2 |
| Hold at FF, every mode | met with the 6 ps and scan 7 ps margins | slice +14.6 ps, top +9.7 ps, flat +9.6 ps (functional endpoints +12.7 ps) | +14.6, +9.2, +9.2 | rc31-2 |
| Clock skew of the hierarchy, flat | at most 38 ps at SS, TT and FF, every mode | 29.2, 28.5, 28.1 ps | 30.1, 31.3, 37.2 | `make checks`, rc31-2 |
| Rate at peak workload | 2.0 cycles per lookup | 2.000 (650 Mpps) | 2.000 | bench `workload`, rc31-2 |
| Key to first match | 22 cycles | 21 | 21 | bench `workload`, rc31-2 |
| Power at the workload | at most 366 mW | 356.98 mW | 356.90 mW | sign-off `power`, rc31-2 |
| Leakage | at most 16.2 mW | 1.18 mW (top's own) | 1.18 mW | sign-off `power`, rc31-2 |
| IR drop of both levels at 1.25 times peak | 3% per rail | 1.77% VDD, 2.23% VSS | the same | `make checks` (`ir-sum`), rc31-2 |
| SLVT share | at most 35% | slice 1.1%, top 1.6%, chip 1.2% | 1.1%, 1.8%, 1.3% | `make checks` (`layout-targets`), rc31-2 |
| Die areas | 17,100 and 106,000 um2 | 17,061 and 105,782 um2 | the same | sign-off `goals`, rc31-2 |
| Spare cells | at least 1% of logic cells at global placement | slice 230 in 23 groups, top 280 in 28 | the same | `make checks` (`layout-targets`), rc31-2 |
| Router markers, DRC, LVS | none | 0, pass, pass | the same | rc31-2 |
| Scan shift on the final netlists | every chain | 9 top chains and 2 slice chains pass | pass | `make checks` (`scan-final`), rc31-2 |
| Unknown control outputs after reset | none | none after both resets | none | `make checks`, rc31-2 |
| Memory BIST on the final netlists | all 41 macros | 46 runs pass | 46 runs | `make bist-final`, rc31-2 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 18 of 20 | 28, 18 | rc31-2 |
| Line and branch coverage | 90% | 100% and 100% (top) | 100%, 100% | rc31-2 |
| Cells, whole design | about 116,000 placed (statement of work) | 105,239 placed (4 x 20,234 + 24,303), taps and fill aside | 105,151 | rc31-2 |

The run table is `runs/runs.csv`, and each run that decided something has a record in `runs/`. Power
and IR drop rest on the macros' abstract views and are estimates. The IR maps at 1.25 times peak
power are `runs/ir_*.png`, run rc31-2's for the 2K top and rc31-5's for the 4K top
(`runs/ir_malinau_pcl_VDD.png`, `_VSS.png`, `runs/ir_malinau_pcl_4k_VDD.png`, `_VSS.png`, and with each
slice's drop added, `_sum_VDD.png`, `_sum_VSS.png`) and the slice's.

Closed:
- tree words whose boundaries are stored out of order: the 4K bench's random case stores every tree
  word shuffled, and the locked 2K bench's random run reads the 2K part's unsorted case, with real
  boundaries at both levels of every field; a miscount of the compare flags that every other test
  passes fails both runs (`make bench-unsorted-mutant`, in CI);
- table commands within the integration notes' eleven cycles again (nine without traffic), with the
  4K bench's `tables` run that fails at release 3.0 and passes now, on both parts' new layouts;
- the route ECO's capacitance mend, and the 4K clock tree's far gate groups and flavour ECO, which
  closed run rc31-2's capacitance pin and 4K skew (`runs/release_3_1.rst`);
- the 4K part: the lock's 4K limits, its RTL, reference model, testbench, constraints, floorplan, mirror
  clock tree, flow, sign-off configuration, project checks and BIST on the final netlist, all passing in
  run rc31-5; findings R30 to R33 closed with the test or run that covers each;
- the top's clock crossings in both parts: loads decided by registered copies of the resets, the APB
  answer sampled by one register, BIST done after its result, with a structural check and a BIST test
  that each fail on the old RTL (`runs/crossing_mend.rst`, `runs/reset_loads.rst`);
- the interface's statements on `presetn` and the answer signals, the bank command's bound, the first
  beat's wait, the BIST pins in reset, the first access after `presetn`, `mbist_en` in traffic, the tag
  FIFO's limit and a command behind a withdrawn bank command;
- the GDS merge gives the same file in every checkout (no time stamps, the slice's LEF path expanded by
  the shell), so the hand-off no longer merges a top's GDS again.

Open:
- margins: the 4K hierarchy's skew has 0.7 ps left at FF (39.3 against 40 ps), its flat setup 8.2 ps
  at SS, and the 4K top's hold +5.0 ps at SS (a tree macro's read into a node register); the 2K top's
  hold at FF is 2.6 ps above the scan margin (+9.6 against 7 ps);
- sign-off's mutant survivors: 2K 17 (caught by `make bist-mutant-17`), 20 and 100 (their equivalence
  jobs, `make equiv-mutant-answer-write` and `make equiv-mutant-drain`, end without an answer), and 96
  (proved equal by `make equiv-mutant-load-end`); 4K 20, 98, 106 (slice 7's dispatch FIFO pointer) and
  107. The 4K mutant 10 (slice 7's merge `head_valid` held at 1) is a real difference, which
  `make equiv-mutant-head-valid` now shows, and the random run catches it only by its timing
  (`runs/mutant_10_head_valid.rst`);
- the reset loads check reads the synthesised netlists, not the routed ones, and polling `STATUS` cannot
  show the BIST tear in zero-delay simulation, so the late-fault runs rest on the core-side assertion;
- the 4K testbench repeats much of the locked 2K testbench, and the 4K top much of the 2K top, since
  neither the locked bench nor the 2K top's hierarchy may change (`duplicates`);
- scan inputs timed in every mode; the 2K part's 105,239 placed cells against about 116,000; power and
  IR are estimates on the macros' abstract views.

## Using the repository

The test command, which CI runs on a clean checkout:

    make ci

It lints both tops, runs each part's testbench, mutants and coverage under sign-off and every 2K bench
run in the simulator's four states, checks that no register of either top's netlist loads on a term of
an asynchronously asserted reset (`make reset-loads`), runs the every-macro BIST bench on the RTL of both parts and on
copies with a mutant that each must catch (sign-off's survivor 17 of the 2K part, and the 4K part's
inject field cut to six bits, finding R30), runs the random run of each part's bench on tree words
stored out of order, on the RTL and on a copy with a miscount of the compare flags that both must
catch (`make bench-unsorted-mutant`), takes the slice through synthesis, floorplan, power grid,
scan, placement, spare cells, its clock tree and the stitch of its chains, holds the slice's tree stage
and both tops' synthesised netlists to their constraints with `signoff run --early`, proves the
slice's stitched netlist equal to its RTL, checks the floorplan and the chains, and shifts a pattern
through both slice chains. The targets run three at a time. It took 9 minutes 48 seconds from an
empty build folder and an empty HOME at commit 7579fb3, on 15 cores with nothing else running.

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
| `make equiv-top-release` | the 2K top's netlist compared with the RTL of a given commit (`RELEASE_COMMIT`, release 2.0's by default, which the crossing mend no longer equals) |
| `make diagnosis` | cells and power by class and stage, scan hold and hops, spine rows and rebuffer chains of a 2K build, in `build/diagnosis/` |
| `make diagnosis-clock-branches` | the 2K top's leaf-group clock arrivals at SS from the built tree to sign-off |
| `make diagnosis-functional-hold` | the worst hold at FF of each level's functional endpoints, scan inputs left out, in each mode |
| `make spare-tables` | the spare group tables of `doc/integration.rst` from the final DEFs |
| `make equiv-mutants`, `make equiv-mutant-head-valid` | the equivalence proof of the crossbar's `load_end` mutant (`make equiv-mutant-load-end`), and the equivalence job that must find the 4K merge's `head_valid` mutant different |
| `make abstract` | the slice's abstract LEF and its Liberty at SS, TT and FF, from its final database |
| `make check-floorplan`, `make check-floorplan-top4k` | the floorplan, layer and scan checks |
| `make bench-4state` | every 2K bench run in the simulator's four states |
| `make bench-unsorted`, `make bench-unsorted-mutant` | the random run of the locked 2K bench on the 2K part's unsorted case (`tests/cases_unsorted`) and of the 4K bench, on the RTL and on a copy with the miscount of `tests/mutants/field_search_first_sum.patch`, which both must catch |
| `make top-picture`, `make top4k-picture`, `make slice-picture` | `runs/malinau_pcl_routed.png`, `runs/malinau_pcl_4k_routed.png`, `runs/pcl_slice_routed.png` |
| `make -C model cases`, `make -C model cases_4k`, `make -C model cases_unsorted` | the test cases in `tests/cases/`, `tests/cases_4k/` and `tests/cases_unsorted/` from the reference model |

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
| `tb/`, `model/`, `tests/cases/`, `tests/cases_4k/`, `tests/cases_unsorted/` | the 2K testbench (locked), the 4K testbench, the reference model and its generated cases for each part, and the 2K part's case of unsorted tree words |
| `tests/mutants/` | RTL faults that a bench run must catch |
| `constraints/` | one SDC per mode at each level |
| `flow/` | layout scripts and per-level settings, and `flow.mk` |
| `scripts/` | the stage runner, the floorplan check, the project's own sign-off checks and the diagnosis |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/`, `design.json` | the slice's, the 4K top's and the 2K top's design descriptions |
| `runs/` | run table, run records and the layout pictures |
| `doc/` | specification, interface, integration notes and design review |
| `tools/` | everything that names the team's tools |
