Diagnosis of release 1.2: cells by stage, power by class, scan hold and repair buffers
=======================================================================================

Run diagnosis-1.2 read the release-1.2 databases, built from the sources at commit 9adb446, before
the respin changes the flow. Nothing was rebuilt and the sign-off command was not run. The stage
databases of both levels, the top's functional ECO and the sign-off runs of the slice and of the
ECO'd top (layout, extraction, workload activity and timing reports) were read in place, by::

    make diagnosis DIAG_FLOW=1.2 DIAG_BUILD=$REL12 DIAG_SIGNOFF_SLICE=$REL12/signoff/slice_full \
      DIAG_SIGNOFF_TOP=$REL12/signoff/eco_full DIAG_TOP_ECO=$REL12/malinau_pcl_eco/final/malinau_pcl.odb

where ``$REL12`` is release 1.2's build folder. The run took about a minute at four threads a
session. The outputs are in ``build/diagnosis``. The scripts are ``scripts/cell_classes.tcl``,
``class_power.tcl``, ``pin_slack.tcl``, ``slack_stats.tcl``, ``scan_hops.tcl``,
``spine_rows.tcl`` and ``rebuffer_chains.tcl``, driven by ``scripts/diagnosis.mk``.

Cells by class and stage
------------------------

Each cell is given the first stage database that holds its name and is classified there, by its
cell and its name. The release-1.2 top is release 1.1's top with the five cells of the ECO, so its
stages run from the scan swap to the functional ECO. Cells counted as placed are those other than
fill, taps and macros, as sign-off counts them. The class script stops on a cell that it cannot
classify. Given a copy of the slice's route ECO database with one inverter added, it stopped with
``can't classify spare_inv_0 (INVx1_ASAP7_75t_R), first seen at eco``. The SLVT column gives the
row's SLVT cells at the top, then in the slice.

================================ ============== ======= ======= ========
Class and kind                   Stage          Top     Slice   SLVT
================================ ============== ======= ======= ========
Logic from synthesis             scan           13,423  12,072  858/40
Scan flops                       scan           4,667   4,298   4/3
Other sequential (synchronisers) scan           62      0       3/0
Clock gates from synthesis       scan           84      31      0
Clock gate copies of the layout  tree           164     0       0
Tree builder's buffers           tree           634     342     0
Bank taps and clocks             tree           18      16      0
Slice taps and clocks            tree           8       0       0
Slice delay buffers              tree           2       0       0
Clock port buffers               tree           2       0       0
Rebuffers                        gplace         3,279   1,706   481/12
Rebuffers                        tree           384     52      42/0
Rebuffers                        groute         3,712   0       601/0
Remapped logic                   tree           93      37      39/9
Remapped logic                   groute         37      0       28/0
Max-length buffers               gplace, dplace 245     0       13/0
Max-length buffers               tree           4       0       1/0
Slew buffers                     gplace, dplace 119     4       21/0
Slew buffers (test enables)      tree           322     0       41/0
Port buffers                     eco            0       244     0/2
Hold cells                       tree           0       19      0
Hold cells                       hold           395     446     0
Hold cells                       groute         5       0       0
Scan hold cells                  ghold          1,686   0       0
Hold cells                       eco_setup      21      0       0
Hold cells                       eco (hold)     25      726     0
Scan hold cells                  eco (hold)     985     0       0
Tie cells                        scan, gplace   17      1       0
Functional ECO cells             functional_eco 5       0       0
Placed cells                                    30,398  19,994  2,132/66
Macros                                          13      8
Fill and taps                                   432,741 247,155
================================ ============== ======= ======= ========

No cell of either level was split or cloned. The top's placement added 4,126 rebuffers, of which
the tree stage's setup repair removed 834 and the global route stage 13, and 1,124 max-length
buffers, of which 880 went, all but one at the tree stage.

Hold cells whose output reaches a scan input through buffers:

============================== ============== ==============
Stage that added them          Top            Slice
============================== ============== ==============
Setup repair of the tree stage none           0 of 19
Hold repair at placement       344 of 395     322 of 446
Setup repair on global routes  5 of 5         none
Scan inputs on global routes   1,686 of 1,686 none
Route ECO at SS                0 of 21        none
Route ECO at FF                985 of 1,010   683 of 726
All stages                     3,020 of 3,117 1,005 of 1,191
============================== ============== ==============

The job's figures against ours:

====================================== =========== ====================================
Figure                                 Job         This run
====================================== =========== ====================================
Top, placed cells                      30,398      30,398
Top, scan flops                        4,657       4,667
Top, rebuffers                         7,375       7,375
Top, rebuffers driving one rebuffer    1,702       1,945 alone, 2,982 among other loads
Top, hold cells                        3,117       3,117
Top, scan_hold and hold cells          2,671, 446  2,671, 446
Top, hold cells feeding a scan input   3,020       3,020
Slice, placed cells                    19,994      19,994
Slice, scan flops                      4,298       4,298
Slice, rebuffers                       1,758       1,758
Slice, hold cells                      1,191       1,191
Slice, hold cells feeding a scan input 1,005       1,005
Power at the workload, top             328.3 mW    328.318 mW
====================================== =========== ====================================

Every count agrees but two. The top holds 4,667 scan flops: the chain listing of the stitch holds
4,667 flops besides the eight slice chains, and sign-off timed 4,667 scan inputs. The job's 1,702
rebuffers driving exactly one other rebuffer was not found by either reading. Eight rebuffers
drive nothing (``rebuffer726``, ``rebuffer728`` to ``rebuffer731``, ``rebuffer4542``,
``rebuffer4689`` and ``rebuffer5516``).

Power by class
--------------

Sign-off's power figure is the sum of its per-instance table on the final layout at TT, with its
typical extraction and the workload's activity (the run test=workload, from the traffic's start to
its end). Each memory macro then adds the figure of the limits file (5 mW for a tree or record
macro, 3 mW for a bank), and each slice adds its own level's total. The same sum from the router's
per-instance power, on the same layout, parasitics and activity, gave 59.691 mW for the slice
(sign-off 59.691 mW) and 328.318 mW for the top (sign-off 328.301 mW, 0.005% apart). The slices'
output nets take 0.019 mW there that sign-off left at zero.

================== ======= ========= =======================
Class              Top, mW Slice, mW Four slices and top, mW
================== ======= ========= =======================
Logic              1.700   1.437     7.45
Flops              4.162   3.890     19.72
Clock gates        0.233   0.047     0.42
Clock tree         3.058   1.816     10.32
Repair buffers     2.700   1.319     7.98
of which rebuffers 2.277   1.290     7.44
Hold cells         0.130   0.054     0.35
Memory macros      77.551  51.129    282.07
Slices             238.783
Total              328.318 59.691    328.32
================== ======= ========= =======================

The memories take 86% of the power. The repair buffers of both levels take 2.4% and the hold
cells 0.1%, so recovering them changes the workload's power by a few milliwatts at most.

Hop skew against chain order
----------------------------

Release 1.2 stitched the chains by location after global placement, before the tree existed. On
sign-off's layout and FF extraction in scan shift mode, every hop (a flop's QN to the next scan
input) was listed with its launch and capture clock arrivals (the late arrival at each clock pin),
its length between the two pins, its hold slack and the hold cells in front of the scan input.
These slacks agree with sign-off's own report at every one of the top's 4,666 captured inputs
within 0.17 ps. Top (``build/diagnosis/malinau_pcl_hops.txt``)::

    flop hops 4658, block hops 8, hop length mean 3.6 um, 95% 10.8 um, longest 113.9 um
    skew, ps           hops   padded    cells    length     slack  slack p5
    -20 to -10           48       15       15       5.6      45.5      28.1
    -10 to -5           281      115      117       4.2      45.5      25.5
    -5 to 0            1993      987     1024       3.4      47.4      25.4
    0 to 5             2002     1274     1413       3.6      50.6      25.7
    5 to 10             286      263      374       4.7      55.9      30.2
    10 to 20             48       47       77       4.3      56.7      49.5
    capture later than launch: 2336 hops, 1584 of them padded with 1864 hold cells

The slice has 4,296 hops of 2.6 um on average, and 2,115 of them capture later than they launch.
Of its 247 hops that capture 5 to 20 ps late, 222 are padded, against 6 of the 259 that capture
5 to 20 ps early. Every arrival lies within 20 ps of its neighbour's, because neighbours by
location mostly share a leaf. Half the hops capture later than they launch, and the hold cells
gather on those. At the top, 93% of the hops that capture 5 to 20 ps late are padded, against 40%
of those that capture 5 to 20 ps early. The eight hops out of the slices have no launch arrival at
the top's level. They are 68 to 145 um long, have 83 to 148 ps of hold slack and no hold cell.

Hold margins
------------

The flow repairs hold to 6 ps at placement at both levels and in the slice's route ECO, and to
2 ps in the top's route ECO. At the top, scan inputs are repaired to 20 ps on global routes and to
25 ps in the route ECO. The scan input repairs count one delay cell for each 50 ps of
shortfall and never less than one, and that cell adds about 44 ps at FF. Sign-off's margin is zero
slack, the 8 ps of hold uncertainty being in the constraints. Hold slack at the scan inputs on
sign-off's layout and FF extraction in scan shift mode, in ps:

================= ===== ====== ==== ====== ==== =======
Scan inputs       Count Lowest 5%   Median 95%  Highest
================= ===== ====== ==== ====== ==== =======
Top, padded       2,701 23.9   53.3 62.0   69.4 82.8
Top, not padded   1,966 23.3   25.0 31.3   44.0 148.1
Slice, padded     916   13.7   16.8 23.1   26.3 29.4
Slice, not padded 3,382 10.9   12.9 21.8   42.6 60.0
================= ===== ====== ==== ====== ==== =======

2,671 of the top's 2,701 padded inputs end 40 to 100 ps above sign-off's margin. The 985 inputs
that the top's route ECO padded stood at 11.4 to 25.0 ps on its extraction (median 22.5 ps), so
nearly all were above the 20 ps of the global routes and below the ECO's 25 ps. In the slice, the
route ECO's hold repair reported three endpoints under its 6 ps margin and inserted 726 hold
cells, 683 of them in front of 682 scan inputs. On the detailed route's extraction at FF, 95% of
those inputs stood at 8.6 ps or more (median 11.6 ps, highest 16.0 ps), and the repair ended at
+12.1 ps. A session that loads SS and FF together, as the ECO's does, gives the same scan input
slacks as FF alone (within 0.4 ps), so the repair itself pads beyond the margin that it is given.

Routed estimates against extraction at the scan inputs
------------------------------------------------------

Each stage was timed at FF in a session of its own, with the flow's functional constraints, on the
stage's own estimate or extraction, and set against sign-off pin by pin. The table gives the
stage's slack less sign-off's at inputs whose buffers in front did not change after the stage, in
ps. A positive figure is the flow's optimism.

========================================== ====== ===== ====== ===== ======
Stage                                      Inputs Mean  95%    99%   Worst
========================================== ====== ===== ====== ===== ======
Top, hold stage, placement estimate        1,401  -0.92 +3.78        +16.86
Top, before the scan repair, global routes 1,996  +1.61 +10.65 +19.1 +43.10
Top, after the scan repair, global routes  3,682  +0.50 +5.44  +9.5  +63.36
Top, detailed route's extraction           3,682  +0.80 +1.87        +6.72
Top, route ECO's extraction                4,667  +0.87 +1.96  +2.7  +6.80
Slice, hold stage, placement estimate      3,616  +0.30 +2.39        +15.17
Slice, route ECO's extraction              4,298  +0.59 +1.42        +2.88
========================================== ====== ===== ====== ===== ======

Of the top's inputs within 50 ps of the margin at sign-off, the global routes after the scan
repair were +1.60 ps off on average and +6.51 ps at the 95th percentile (1,975 inputs), and the
route ECO's extraction +0.84 and +1.94 ps. Inputs whose path changed later differ by the added
cells, -43.6 ps at the median for the top's delay cell and -12.4 ps for the slice's hold buffer.

We derive a scan hold margin of 7 ps for the respin, repaired on global routes and again on the
route ECO's extraction. The worst difference between the route ECO's extraction and sign-off is
6.8 ps at the top and 2.9 ps in the slice, which 7 ps covers at every input. The global routes
after repair are within 6.5 ps at the 95th percentile of the inputs near the margin, so about
one input in twenty can reach the route ECO short of 7 ps, where the same margin repairs it. At
7 ps the global routes before the scan repair put 258 of the top's inputs under the margin, 187 of
them on hops that capture later than they launch, against the 1,713 under 20 ps that took 2,671
delay cells. At the slice's tree stage, 214 inputs stood under 7 ps.

Spread of the spine's cells
---------------------------

The spine runs from y = 112.9 to 213.0 um between the slices and holds 16,912 um2 of free rows. At
global placement the top's own cells (logic, flops, clock gates and ties) fill 18.0% of them, not
the 12% that the job states. They are packed into the west and middle, beside the tree and record
macros, while the eastern third is nearly empty. The final database, with the spine at 10 um bins
(``build/diagnosis/malinau_pcl_spine.txt``; percent of each bin's free rows)::

    x, um         free um2    own repair   hold  clock removed  total rebuffers
       60 to 70       980.1   50.0   13.6    4.2    1.9    0.0   69.7      1140
      100 to 110       55.2   29.6   42.1    2.9    4.0    0.0   78.6       181
      120 to 130      766.5   50.9   15.8    3.8    1.7    0.0   72.2       996
      170 to 180      770.8   50.4   13.7    5.5    1.9    0.0   71.6       924
      240 to 250      980.1    8.1    0.5    1.5    0.3    0.0   10.3        51
       50 to 230     6356.3   45.4   12.8    4.2    2.0    0.0   64.3      6945
      230 to 330     9059.5    2.4    0.3    0.4    0.1    0.0    3.2       292

Between x = 50 and 230 um, 38% of the free rows hold 93% of the top's own cell area and 6,945 of
the 7,375 rebuffers (94%). The narrow rows between the macros (x = 70 to 120 and 140 to 170) are
22 to 42% repair buffers. At the end of placement the same band was already 44.5% own cells and
5.1% repair, so the crowding is the placer's, and the buffers followed it.

Repair stages and margins
-------------------------

On the placement estimate after the tree the top read +35.0 ps of setup at SS. The first global
routes read -233.6 ps, 120 endpoints failing. The global route stage's repair first resized cells
(-52.4 ps with 18 endpoints failing), then inserted 3,728 buffers in one step (+20.6 ps) and sized
4,667 cells in all. Against the detailed route's extraction of the same netlist at the data
inputs within 50 ps of failing there, the placement estimate was 126 ps optimistic at the median
(43 inputs) and the global routes 1.5 ps optimistic at the median, with 5% of them 26 ps
pessimistic and 5% 34 ps optimistic. The crowded spine's detours were therefore real, and the
global routes' estimate is within about 30 ps either way.

Sign-off's SS extraction gives the setup slack through each rebuffer:

====== === ===== ====== ======= ======== ==== =========
Stage  <20 20-50 50-100 100-200 over 200 none Rebuffers
====== === ===== ====== ======= ======== ==== =========
gplace 7   33    139    1,047   1,739    314  3,279
tree   1   2     10     111     260      0    384
groute 15  62    385    1,495   1,755    0    3,712
slice  10  75    57     85      1,303    228  1,758
====== === ===== ====== ======= ======== ==== =========

At the top, 6,407 rebuffers (87%) lie on paths with 100 ps of setup slack or more at sign-off, and
23 on paths with less than 20 ps.

Chains (a rebuffer that drives another rebuffer alone) at the top: 1,156 chains hold 3,101
rebuffers, 687 of two, 297 of three, 94 of four and 78 of five to ten. Their median setup slack
at the end is 84 to 251 ps by length, and the lowest 12.2 ps. 437 chains have other loads on
their root's net, and 135 end more than 20 ps above their root's slack, so their root's critical
load lies elsewhere (side paths). 549 chains hold rebuffers of both placement and global route,
313 of global route alone and 150 of placement alone. The slice has 161 chains of two or three
rebuffers, almost all from placement, ending at 38 to 380 ps of slack.

What follows for release 1.3
----------------------------

- Chains ordered by clock arrival remove the late captures on which the hold cells gather, and at
  a 7 ps scan margin the top's global routes put 258 inputs short, not 1,713.
- One delay cell of about 44 ps for every shortfall left the top's padded inputs 53 to 83 ps
  above sign-off. A finer step, or a buffer sized to the shortfall, is needed with a margin of 7 ps.
- The router's hold repair padded the slice's scan inputs to about twice its 6 ps margin on
  extracted wires, so its aim is to be checked against its result at each stage.
- The spine's logic fills 45% of the rows between x = 50 and 230 um and 2% east of them. Spreading
  it is the way to fewer routed detours and fewer global-route rebuffers.
- 87% of the top's rebuffers sit on paths with 100 ps of setup slack or more at sign-off, and the
  eight that drive nothing can go.

What was not checked
--------------------

- The job's 1,702 rebuffers driving one other and the 12% start of the spine's own cells were not
  reproduced, and the 4,657 scan flops differ from the 4,667 counted.
- Reloading the top's global routes from the stage's guides put 6 scan inputs below 20 ps (lowest
  16.35 ps), where the stage's own session had none, so the global-route rows carry a few ps of
  that difference. The sessions' worst hold over all endpoints differs from the stage reports by
  up to 3 ps on port paths, whose budgets follow the mean clock arrival.
- In scan shift mode at FF our session's worst hold over all endpoints was 12.78 ps against
  sign-off's 13.07 ps, on a path that is not a scan input.
- Hops use late arrivals at the clock pins. The common path's credit is in the slack only, and
  the hops out of the slices have no launch arrival at the top.
- The side-path test is by slack alone. Which of a root's loads is critical was not traced.
- Why the slice's route ECO padded inputs that met its margin was seen from its own log only, and
  not traced inside the repair.
- The cause of the extraction's steady 0.6 to 0.9 ps of optimism against sign-off's was not
  traced.
- No layout was built, and nothing of the respin was tried.
