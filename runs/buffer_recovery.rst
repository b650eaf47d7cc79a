Setup repair buffers of the top recovered
=========================================

Release 1.2's top holds 7,375 ``rebuffer`` cells on its global routes, 1,945 of them driving exactly
one other rebuffer and nothing else. We traced them to the stage that added them, read the paths
and the placement density behind them, and changed the two steps that the reports blame. All
figures are setup at SS and hold at FF from the flow's own stage reports. Buffers are counted by
the name of the step that added them (``report_buffer_counts``), and chains by a rebuffer whose
output net has a single load, another rebuffer, in the stage's unrouted DEF.

Runs
----

================ =============================================================================
Run              What it is
================ =============================================================================
release-1.2      release 1.2's own build, read from its stage databases and reports
recover-0        the folded sources with release 1.2's flow unchanged, to global route and
                 through the route ECO (``make groute-top eco-top``)
recover-e1       release 1.2's own clock tree database (``cts/cts.odb``) through the global route
                 stage twice: with its own repair (it gives release 1.2's figures back exactly)
                 and with the repair sized first
recover-1a       recover-0 with none of the placer's repairs kept
recover-1b       recover-0 with the placer's repairs at an overflow of 0.2 or less kept
recover-2        recover-1b with the repair on global routes sized first: the committed flow, at
                 commits 6e87a38 and 83122a6, to global route and through the route ECO
recover-3a, 3b   recover-2 with the tree's repair sized first, with (3a) and without (3b) the
                 chain links on side paths removed before it
recover-4a, 4b   recover-2 with the rows between the spine macros and the slices blocked for
                 global placement, fully (4a) or to 25% (4b)
================ =============================================================================

Every run starts from the folded sources' synthesis, except release-1.2 and recover-e1, and reads
release 1.2's slice views. The flow is deterministic: recover-0 and recover-2 were each run twice
and gave the same figures.

Where the buffers come from
---------------------------

The 7,375 have two sources.

- 4,126 were put in by the timing-driven global placement, which keeps the buffers of its own
  design repair. Its first pass runs at an overflow of 0.33, while the cells are still spreading,
  and adds 11.8% of cell area (``GPL-0107 Timing-driven: repair_design delta area: 363.684 um^2
  (+11.88%)``). They buffer slew, load, fanout and length, not setup (in recover-0 ``scan_en``
  alone has 299 of them on its 4,751 loads). The tree stage's repairs removed 1,830 buffers of
  every class and added 449, and 3,676 rebuffers were left.
- 3,699 came from one buffering step of the setup repair on global routes. Before that repair
  setup read -233.6 ps over 120 endpoints. Sizing alone took it to -52.4 ps over 18 endpoints, and
  the buffering step that followed inserted 3,728 buffers. The paths are the table read-back
  (``u_table_entry/tree_word``, ``tbl_rdata``) and the slices' table writes (``tw_wdata``), which
  cross the spine. Their nets were routed 2.3 to 4.5 times their bounding boxes, and one two-pin
  net of 41 um was routed over 239 um round the macros. The new buffers follow those detours, so
  the chains rose from 459 after the tree to 1,945, and the overflowing gcell edges from 92 to
  1,207 once the repaired nets were routed again.

The plan reads the spine logic as spread thin. The placements do not show it. Between x = 50 and
200 um the cells fill 55% of the rows in release-1.2 and 58% in recover-2, against a target density
of 0.60. The logic packs the channels between the macro columns and the rows beside the macros,
and the east 70 um of the spine stay empty. The 18% of the free rows that the top's cells need
(``GPL-0019 Utilization: 18.231 %`` in release-1.2) is the average over the whole spine. The
detours come from the crowded rows at the macros' pin edges (``GRT-9011 Tightest area (102.6,
137.9) (104.9, 140.2) um: 127%``), not from distance.

The chains sit on side paths. Of the 459 after release 1.2's tree, 455 have 50 ps of setup slack
or more on the placement estimate, most of them 100 to 350 ps, and four are untimed.

Fixes
-----

- Global placement of the top keeps only the placer's repairs at an overflow of 0.2 or less
  (``place_keep_repair_overflow 0.2`` in the top's settings, passed to ``global_placement
  -keep_resize_below_overflow``). The buffers are then chosen on a nearly final placement. Setup
  after global placement went from -56.9 to +14.6 ps and the tree left 3,143 rebuffers in place of
  3,557 (recover-0 against recover-1b). The slice keeps every pass.
- The setup repair on global routes sizes first (``repair_timing -setup -skip_buffering``), and the
  full repair runs only where setup still fails. On release 1.2's own database this added 322
  rebuffers in place of 3,699 and met setup (recover-e1).
- The route ECO's slew sizing now leaves a driver that is not a standard cell as it is. recover-0
  stopped on one, ``u_slice2`` (``can't read "flavour"``), and recover-2 met none.

Results
-------

================================== ============== ============== ==============
Figure                             release-1.2    recover-0      recover-2
================================== ============== ============== ==============
**Global placement**
Rebuffers (chains)                 4,126 (546)    4,033 (487)    3,642 (393)
Design repair buffers              1,232          1,109          1,579
Placed cells, taps aside           23,755         23,563         23,642
Setup WNS, TNS                     -31.6, -63.7   -56.9, -359.7  +14.6, 0
**Detailed placement**
Setup WNS, TNS                     -14.1, -21.6   -44.7, -166.8  +32.0, 0
**Clock tree and its repair**
Setup WNS before repair            -82.8          -115.3         -142.2
Rebuffers (chains)                 3,676 (459)    3,557 (442)    3,143 (321)
Design repair buffers              691            543            787
Clock tree and macro clock buffers 662            573            535
Placed cells, taps aside           23,582         23,186         22,979
Setup WNS, TNS                     +64.5, 0       +38.0, 0       +55.7, 0
**Hold repair (FF)**
Hold cells                         395            352            299
Hold WNS                           +5.7           -0.9           +4.0
**Global route and its repair**
Setup WNS before repair            -233.6         -219.0         -144.7
Rebuffers (chains)                 7,375 (1,945)  3,557 (442)    3,143 (321)
Design repair buffers              690            543            787
Hold cells                         400            351            299
Placed cells, taps aside           27,689         23,537         23,278
Routing demand, tracks             1,095,867      1,037,239      943,514
Overflow, tracks                   96, 1,278      60, 70         80, 75
Setup WNS, TNS                     -27.5, -117.0  +42.0, 0       +34.5, 0
**Hold on global routes (FF)**
Hold WNS, scan-input delay cells   -6.0, 1,686    -14.7, 1,580   -9.3, 1,561
**Route ECO**
Rebuffers                          7,375          3,557          3,143
Placed cells, taps aside           30,406         26,171         25,979
Setup SS, hold FF, hold TT         +7.2, +14.8,   +37.3, +13.5,  +33.3, +12.2,
                                   +21.8          +25.5          +23.4
Router markers                     0              0              0
================================== ============== ============== ==============

Overflow is the tracks over capacity after the first global route and after the repaired nets
are routed again. The design repair buffers are those named ``load_slew`` and ``max_length``. The
scan-input delay cells are the cells that the hold stage on global routes puts in front of scan
inputs. Placed cells include the 13 macros and slices.

Setup at the route ECO is +33.3 ps, above release 1.2's +7.2 ps. Hold at FF there is +12.2 ps,
met and above the flow's 6 ps margin, but 2.6 ps below release 1.2's +14.8 ps. recover-0 shows
most of the setup gain without our changes, so the folded sources' synthesis accounts for much of
it.

On release 1.2's own tree database, the repair on global routes alone gives:

================================== ================= =================
Figure (recover-e1)                Full repair       Sized first
================================== ================= =================
Rebuffers (chains)                 7,375 (1,945)     3,998 (590)
Setup WNS, TNS after rerouting     -27.5, -117.0     +19.3, 0
Overflow, tracks (gcell edges)     1,278 (1,207)     144 (142)
================================== ================= =================

The power at global route, estimated at TT with every net switching a quarter of the cycles, is
62.3 mW in release-1.2, 59.6 mW in recover-0 and 58.3 mW in recover-2. It is the top alone on the
placement estimate's activity, not the workload's power.

Trials that were not taken
--------------------------

================ ================================================================================
Run              Outcome
================ ================================================================================
recover-1a       With none of the placer's repairs kept, the flow's own design repair put in
                 3,067 buffers in their place, so the count moved from one class to another.
                 Setup after placement read -142.6 ps. At global route: 659 rebuffers, 3,067
                 design repair buffers, +35.4 ps.
recover-1b       The old repair on global routes added 121 rebuffers to recover-2's tree
                 database and ended at +21.7 ps, against none and +34.5 ps in recover-2.
recover-3a       Removing the 355 chain links on paths with 100 ps or more before the tree's
                 repair, then buffering the nets again, took 189 rebuffers out and put 178
                 design repair buffers in. Setup after the tree fell from +71.6 to +58.7 ps
                 and before the repair on global routes from -63.6 to -208.4 ps, that repair
                 then added 167 rebuffers, and the fast corner's hold failures on global routes
                 rose from 17 to 42. The chains on the placement are repeaters on long side
                 wires that the nets need.
recover-3b       Sizing first in the tree's repair gave 3,223 rebuffers and +71.6 ps after the
                 tree, against 3,143 and +55.7 ps in recover-2, and +46.7 ps on global routes
                 with no buffer added there. The repair's buffer steps ran either way: about
                 2,000 of the placer's buffers removed and 440 to 470 added. It was left out,
                 as it did not lower the count.
recover-4a       Blocking the rows between the macros and the slices for global placement took
                 setup after placement to -140.2 ps and before the repair on global routes to
                 -352.5 ps. It ended there at -26.9 ps with 4,138 rebuffers and 1,528 design
                 repair buffers.
recover-4b       At 25% density in those rows: -291.2 ps before the repair on global routes,
                 3,483 rebuffers, 1,187 design repair buffers and 749 clock buffers after it.
================ ================================================================================

No setup margin was changed. The tree's repair ends 38 to 65 ps above zero on its own, and the
estimate loses 150 to 230 ps from the tree to the global routes on the paths across the spine,
which no margin on the placement covers. Sizing on the global routes closes that loss.

The slice
---------

The slice's reports do not show the top's causes, so its settings are unchanged. Its 1,758
``rebuffer`` cells (1,173 buffers and 585 inverters) were all put in by global placement, 23 of
them drive one other rebuffer, and its global route stage runs no setup repair. Setup after its
placement is already +21.2 ps.

Not run
-------

The slice was not laid out again. The top was not taken past the route ECO: no final database,
no extraction for sign-off, no GDS and no sign-off run, so the sign-off figures of the respin and
the workload's power are still to come. The scan chains were stitched after global placement, as
in release 1.2, so these figures do not include a stitch after the tree, whose load the tree's
setup repair will then see.
