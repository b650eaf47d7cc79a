Scan chains of release 1.3
==========================

Release 1.2 stitched the chains by location after global placement, before the clock tree existed. A hop whose capture flop sat on a later branch than its launch flop then missed hold at FF, and the flow padded it: 1,005 of the slice's 1,191 hold cells and 3,020 of the top's 3,117 fed scan inputs (run record Diagnosis of release 1.2). Release 1.3 stitches once the tree is built, in the order of its arrivals (Malinau-PCL specification, section Scan). The figures below are from run release-1.3 (a clean checkout with an empty build folder, runs/release_1_3.rst) unless a row names another run.

Order and hops
--------------

Inside a chain the flops of one tree leaf form a group, the groups follow each other by falling mean clock arrival at FF on the tree's global routes, and each group is taken nearest flop first. Each slice chain heads its top chain. The stitch writes every hop with the launch and capture arrivals at FF and its length (``build/LEVEL/cts/scan_hops.txt``), and ``scripts/chain_summary.py`` gives the tables below from it.

.. list-table::
   :header-rows: 1

   * - Level
     - Hops
     - Between groups
     - Wire
     - Mean hop
     - Longest
     - Over 45 um
     - Capturing after launch
     - Latest of those
   * - slice (2 chains)
     - 4,296
     - 282
     - 15,839 um
     - 3.7 um
     - 77.5 um
     - 27
     - 1,674 (98 between groups)
     - 4.0 ps (2.6 ps between groups)
   * - top (9 chains)
     - 4,666
     - 529
     - 29,477 um
     - 6.3 um
     - 232.1 um
     - 147
     - 1,671 (126 between groups)
     - 4.5 ps (4.0 ps between groups)

A hop that captures after it launches does so by a few picoseconds, inside a group or where a flop's arrival differs from its group's mean. Hops between groups are longer (21 um in the slice and 35 um at the top on average) because groups follow arrival rather than place. The eight hops from the slices' scan outputs into the top run 6.5 to 232 um, since the latest group of a top chain can stand anywhere in its stretch.

The tie window was chosen on development runs of the slice while the stitch was written. With a window of 1 ps the nearest of the groups within it came next, and 82 hold cells fed scan inputs after the route ECO, with 4 ps 120, and with exact ties only 41. A hop between groups whose clock paths split near the root loses 12 to 17 ps to the 5% derates at FF, so a group that captures even slightly after its predecessor launches needs delay cells. The flow keeps exact ties only.

Slice chains:

.. include:: scan_chains_release_1_3_slice.rst

Top chains:

.. include:: scan_chains_release_1_3_top.rst

Both tables are written by ``scripts/chain_summary.py`` from the stitch's hop listings of run release-1.3.

Hold cells at scan inputs
-------------------------

A hold cell feeds a scan input when its output reaches an ``SI`` pin through buffers and delay cells. Counts by stage, from ``make diagnosis`` (``scripts/cell_classes.tcl``):

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Release 1.2 hold cells (feeding scan inputs)
     - Release 1.3 hold cells (feeding scan inputs)
   * - slice, tree
     - 19 (0)
     - 9 (0)
   * - slice, hold stage at FF
     - 446 (322)
     - 134 (6)
   * - slice, route ECO
     - 726 (683)
     - 63 (21)
   * - slice, all
     - 1,191 (1,005)
     - 206 (27)
   * - top, hold stage at FF
     - 395 (344)
     - 116 (10)
   * - top, global routes
     - 5 (5) and 1,686 ``scan_hold`` (1,686)
     - 2 ``scan_hold`` (2)
   * - top, route ECO at SS
     - 21 (0)
     - 22 (0)
   * - top, route ECO at FF
     - 25 and 985 ``scan_hold`` (985)
     - 201 (36) and 1 ``scan_hold`` (1)
   * - top, all
     - 3,117 (3,020)
     - 342 (49)

The top's scan inputs now take delay cells only where they are short of 7 ps on global routes (two) or on extracted wires (one), against 20 and 25 ps in release 1.2 (Malinau-PCL specification, section Scan hold margin). Two of the 49 cells stand on one of the eight hops from a slice into the top (``u_slice3`` into ``u_dispatch/tw_valid[3]``, 6.5 um long), against the target of eight delay stages at most, so the layout targets count 47 beside those hops. The other hold cells of the top come from the route ECO's repair to the flow's 6 ps margin, which release 1.2 held at 2 ps, and from the hold stage.

At sign-off's extraction at FF in ``shift`` (``make diagnosis``, ``build/diagnosis/LEVEL_hops.txt``), no hop of either level captures more than 20 ps after it launches. In the slice 2,241 hops capture up to 10 ps late and 14 of them carry delay cells; at the top 2,392 hops capture up to 20 ps late, 22 of them by 5 ps or more, and 33 carry delay cells. The worst scan input's hold at FF is +11.9 ps in the slice and +14.5 ps at the top.

Setup along the flow
--------------------

The chains now load every scan flop's output from the tree stage on, and the tree stage's repairs run after the stitch. Setup at SS, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - detailed placement (ideal clocks)
     - +26.2
     - +28.1
     - -14.1
     - +45.8
   * - tree, before its repair (chains stitched in 1.3)
     - n/a
     - -16.9
     - -82.8
     - -211.5
   * - tree, after its repair
     - +15.2
     - +14.7
     - +64.5
     - +72.2
   * - global route (the slice repairs nothing here)
     - +1.1
     - -5.7
     - -27.5
     - +41.2
   * - route ECO, extracted
     - +9.3
     - +10.4
     - +9.2
     - +66.8
   * - sign-off
     - +16.1
     - +19.9
     - +12.5
     - +64.0

The chains' load and the tree take the top from +45.8 ps at placement to -211.5 ps before the tree's repair, which repairs it to +72.2 ps. Release 1.2's figures are from its own stage reports in the release-1.2 build, and release 1.3's from those of run release-1.3.

Hold at FF
----------

Sign-off times the scan inputs in every mode, since the kit's scan flops have no condition on the ``SI`` checks, so its worst hold is the same in ``func``, ``shift`` and ``bist``. Worst hold at FF at sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2, each mode
     - Release 1.3, each mode
     - Worst path of release 1.3
   * - slice
     - +10.9 (a scan input in the crossbar)
     - +11.9
     - a scan input (``u_address/done[0]`` to ``done[2]``)
   * - top
     - +13.1 (``key_data[87]`` to the intake)
     - +14.5
     - a scan input (``u_record_read/g_field[4].value[39]`` to ``g_field[2].value[54]``)

Not checked
-----------

- The arrivals at FF in the committed hop tables are those of the stitch's global routes. Sign-off's extracted arrivals of each hop are in ``build/diagnosis/LEVEL_hops.tsv`` of the run and summarised above, and are not committed.
- The slice's and the top's chains were not compared with an order that follows the tree's topology, which could put fewer hops across branches that split near the root.
