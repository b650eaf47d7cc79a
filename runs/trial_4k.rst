Trial of the 4K part
====================

The trial took ``malinau_pcl_4k`` from its first synthesis (commit a165461 of the RTL, 21,611 cells, 5,343 registers, 8 slices and 9 SRAM macros) through placement and global routing, and then through the whole flow to the final database, the GDS and sign-off's timing and layout groups. The slice is release 2.0's, unchanged, with its views closed at 0.769 ns. Every timing figure is at SS, 0.63 V, 100 C, at ``clk`` 0.833 ns in ``func``, on the flow's own estimate or extraction unless a line names sign-off. Path classes come from ``scripts/stage_paths.tcl`` (ideal clocks before the tree, propagated after it), and the slice boundary margins from the route ECO's extraction. The runs are trial4k-1 to trial4k-3 in ``runs/runs.csv``.

Floorplan
---------

Each field has a column of its own in the spine, its tree above its record, and the columns face channels of logic: fields 1 and 2 the channel at the die centre, where the slices' pin corners meet the spine, fields 3 and 4 the channel east of it, and field 0 the intake in the west. The protocol field has no tree, and its column holds the record alone. The slices stand in two columns and four rows with 12 um channels, as the plan draws them.

The spine's height follows from a column: a record (84 um), a tree (46.8 um), and a band of rows of 4.32 um along each slice row, for the repeaters and registers at the slices' port edges. In trial4k-1 the tree stood on the record, 0.14 um apart, which gave a spine of 139.6 um and a die of 324.6 x 610.7 um (198,243 um2). The columns then covered 215 of the spine's 320 um width over its whole height, so every bus across the spine crossed them on M6 alone: the table's write and read words (9 macros of 256 bits), the keys to the field columns and the dispatch to the slices. Global routing overflowed by 43,250 gcell edges, 15% of the die over capacity and up to 189% beside field 0's column, all of it within the spine:

.. list-table::
   :header-rows: 1

   * - Run
     - Spine
     - Die
     - Global route overflow
     - Over capacity
   * - trial4k-1
     - 139.6 um
     - 198,243 um2
     - 43,250
     - 15% of the die, up to 189%
   * - trial4k-2
     - 155.8 um
     - 203,501 um2
     - 3,431
     - 6%, up to 145%

A band of 16.2 um (60 rows) between each tree and its record opens M2 and M4 across every column, and the router's total congestion fell from 51,299 to 1,635 (release 2.0's 2K top: 2,799 overflow). The spine is then 84 + 16.4 + 46.8 + 2 x 4.32 = 155.8 um (the band comes to 16.4 um once the spine is rounded to whole rows), within the plan's 157 um, and the die 324.6 x 626.9 um, 203,501 um2 against the limit of 210,000. The spine holds 20,190 um2 of macros in 49,905 um2. The top's cells took 5,193 um2 in trial4k-2 (sign-off's figure), 1.39 times the 2K top's 3,731 um2 of release 2.0 where the plan assumed 1.5, and would fill 17% of the rows that the macros leave even if every one of them stood in the spine.

The first floorplan of the power grid used the 2K part's M6 and mesh offsets. An M8 strap then crossed the top edge of the inner north slices, whose M7 straps reached 1.5 um past the slice onto a core M6 strap, and routing a trial floorplan of the slices and macros alone left 784 cut spacing markers on V6 there. The 4K settings shift the M6 straps by 1.0 um and the mesh by 1.6 um, which left none.

Placement, ideal clocks
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup
     - Total
     - Failing endpoints
   * - trial4k-1
     - -348.8 ps
     - -30,377 ps
     - 373
   * - trial4k-2
     - -202.6 ps
     - -6,993 ps
     - 155

In trial4k-1 the misses were the table's paths and the write bus to the slices: the answer multiplexer from all nine macros into ``tbl_rdata`` (``u_table_entry``, macro to register, -348.8 ps, 12 to 18 cells and 120 to 160 ps of wire), ``answer_record`` with 25 to 33 loads, and ``tw_wdata`` from ``u_dispatch`` into the outer slices (-264.4 ps, 14 buffers and no logic over 243 ps of wire). By slice port the failing endpoints were ``tw_wdata`` 82, ``tw_ack`` 35, ``tw_rdata`` 16, ``tw_addr`` 9, ``dsp_credit`` 5, ``stat_extra`` 4, ``scan_in`` 4 and ``tw_bank`` 3. No dispatch input (``dsp_*``) or hit port missed. With the band (trial4k-2) 37 ``tw_wdata``, 8 ``tw_ack`` and 4 ``scan_in`` endpoints were left, and the worst path was the field search of field 1 (13 cells, 10 of them logic, -202.6 ps). The stage's cause column counts a path of repeaters as depth: the write bus paths carry no logic.

After the tree and on global routes, propagated clocks
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage (SS and FF session)
     - Global routes, SS
   * - trial4k-1
     - -127.7 ps, 74 endpoints
     - -143.0 ps, 268 endpoints, -10,965 ps in all
   * - trial4k-2
     - -56.0 ps, 8 endpoints
     - -25.8 ps, 5 endpoints

After the tree stage's repairs in trial4k-2 the misses were ``scan_in`` into the outer slices at the 20% budget of ``func`` (port to slice, wire: from the south edge to ``u_slice1`` is about 500 um), four ``match_rule`` paths of the merge (-17.6 ps, register to register, 15 to 17 cells of which 8 to 9 logic, 144 ps of wire), and one ``tw_rdata`` into the answer register. On global routes five paths of field 1's search from ``key2_high`` to ``tree_addr`` missed by up to -25.8 ps (19 cells, 14 of them logic). The route ECO closed every one of them.

Slice boundary after the route ECO
----------------------------------

The worst setup slack at SS into or out of each slice port group on trial4k-2's final extraction, in ps, with the slice timed by its release 2.0 view:

.. list-table::
   :header-rows: 1

   * - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
     - u_slice4
     - u_slice5
     - u_slice6
     - u_slice7
   * - ``dsp_*`` in
     - 48.5
     - 46.1
     - 142.9
     - 99.4
     - 171.6
     - 177.9
     - 127.3
     - 126.3
   * - ``dsp_credit``
     - 151.9
     - 173.1
     - 172.4
     - 114.9
     - 232.2
     - 185.1
     - 122.7
     - 147.4
   * - ``hit_*`` out
     - 139.9
     - 96.6
     - 124.0
     - 94.7
     - 293.1
     - 274.9
     - 223.5
     - 201.2
   * - ``hit_ready``
     - 65.7
     - 57.0
     - 129.0
     - 137.3
     - 164.8
     - 150.7
     - 211.8
     - 172.4
   * - ``tw_ack``
     - 48.0
     - 56.5
     - 77.2
     - 55.4
     - 105.7
     - 115.1
     - 48.5
     - 64.6
   * - ``tw_*`` in
     - 54.1
     - 56.5
     - 101.8
     - 116.4
     - 89.8
     - 100.2
     - 47.3
     - 70.5

The record fan-out to the outer north slices is the tightest lookup path, at +46 ps, and no layout change was needed to close it, so the trial gives no case for the pipeline stage that the plan allows.

Routed, and sign-off's timing and layout groups
-----------------------------------------------

trial4k-2 ran the whole flow once with the band. The route ECO ended at +0.6 ps at SS and +13.6 ps of hold at FF with no router marker, but sign-off (``--only timing,layout``) failed: the nets of the slices' clock tree had the names of their buffers, so sign-off's netlist could not be read for power and drop, 14 clock nets went unextracted, and the slices' capture clocks then arrived early enough to fail ``tw_wdata`` into ``u_slice6`` by 16.1 ps. Seventeen pins were over the 320 ps slew limit at SS, up to 375 ps, on flops and gates that drive long wires and have no stronger cell.

trial4k-3 named the tree's nets apart from their buffers and kept them on M6 and M7. A buffer at the output of each slow driver with no stronger cell was tried in the route ECO: its reroute grew from 7 to 106 router markers in three rounds and extraction refused the layout, so that change was taken out again.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow, SS setup
     - Flow, FF hold
     - Router markers
     - Sign-off setup (SS)
     - Sign-off hold (FF)
     - Sign-off verdict of the groups run
   * - trial4k-2
     - +0.6 ps
     - +13.6 ps
     - 0
     - -16.1 ps
     - -0.1 ps
     - 9 passed; power, drop, parasitics, slack and electrical failed
   * - trial4k-3
     - +28.8 ps
     - +12.6 ps
     - 0
     - +22.4 ps
     - +12.7 ps
     - 11 passed; electrical failed; power and drop did not run

In trial4k-3 (sign-off run ``build/signoff/top4k_trial``) slack, parasitics, clocks, constrained, exceptions, sdc, corners, macros, placement, grid and routing passed, at every mode and corner. Six pins stay over the slew limit at SS, by 3.3 ps at most (``u_table_entry/_3257_/A`` at 323.3 ps, ``rebuffer11206/A`` at 322.8 ps). Power and drop did not run, because the design file is a local draft with the 2K part's bench, which does not build against the 4K part's macro list. The 4K part's own bench is to come. The top's own figures: 33,899 placed cells (420 of them spares in 42 groups, 1.46% of the 28,686 logic cells at global placement), 5,197 um2 of cells, 0.7% SLVT, 990 mm of wire, 0 router markers, clock skew of the top's registers 37.2 ps.

Clock tree
----------

``clk`` enters on the west edge at the spine's centre. Its port buffer stands at the edge and its root at the die centre of the spine, where the tree builder's first buffer is moved beside it. Two trunk buffers on the root's net each drive the outer pair of one half and the inner pair of the other, 58.9 um from the root and 136 um from each pair in the placement, and each pair buffer drives a buffer beside each of its two pins. The slices' lead is set by delay buffers ahead of the top's tree (two in trial4k-3), common to all slices.

Slice clock pin arrivals in trial4k-3, in ps:

.. list-table::
   :header-rows: 1

   * - Stage and corner
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
     - u_slice4
     - u_slice5
     - u_slice6
     - u_slice7
   * - tree stage, SS
     - 235.0
     - 234.8
     - 234.5
     - 234.2
     - 233.3
     - 232.7
     - 234.9
     - 234.7
   * - tree stage, FF
     - 155.2
     - 155.0
     - 154.8
     - 154.6
     - 154.0
     - 153.4
     - 155.2
     - 155.0
   * - routed, before the clock ECO, SS
     - 236.8
     - 236.8
     - 256.6
     - 256.5
     - 255.5
     - 254.6
     - 255.1
     - 254.8
   * - final, SS
     - 257.7
     - 257.7
     - 256.7
     - 256.5
     - 255.5
     - 254.6
     - 255.1
     - 254.8
   * - final, FF
     - 164.6
     - 164.5
     - 171.1
     - 171.0
     - 171.5
     - 170.8
     - 170.7
     - 170.4

The tree's estimate put all eight pins within 2.3 ps at SS and 1.8 ps at FF (trial4k-2: 1.5 and 1.3 ps). After detailed routing the branch from the north trunk to the south inner pair took a 19 um jog on M6 (155 um against 136 um to the north outer pair), and the outer north pair came 19 ps early. The clock ECO now steps a buffer that serves several slices and nothing else before each slice's own buffers: the outer north pair buffer went from LVT to RVT and each of its pin buffers one step more, which brought the eight pins within 3.1 ps at SS. At FF the outer north pair stays 6.5 ps early, since the ECO aims the slices at SS alone.

Flat timing and skew of the hierarchy
-------------------------------------

``make flat-timing-top4k`` on trial4k-3's sign-off run and the slice's whole run (``build/signoff/slice_full``, SIGNOFF PASS, 29 checks):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Skew of the hierarchy (bound 40 ps)
     - Top's registers
     - Slices' registers
   * - SS
     - +24.6 ps
     - +17.7 ps
     - 44.0 ps, fails
     - 452.6 to 488.5 ps
     - 462.7 to 496.6 ps
   * - TT
     - not checked
     - not checked
     - 47.4 ps, fails
     - 336.7 to 362.1 ps
     - 355.3 to 384.2 ps
   * - FF
     - +182.0 ps
     - +12.7 ps
     - 52.8 ps, fails
     - 267.9 to 291.7 ps
     - 289.6 to 320.7 ps

Setup and hold pass flat in every mode. The skew fails at every corner, for three reasons that the trial shows:

- The slices' registers lie behind the top's at every corner, and more so at FF. The slices' clock path is mostly wire (about 190 um from the root to each pin), which hardly speeds up from SS to FF, while the top's tree is mostly cells: the slice pins' arrival falls by a factor of 1.5 from SS to FF, the top's register mean by 1.7.
- Sign-off's extraction reads the slice pins apart where the flow's puts them together: the outer south pair comes about 9 ps later against the outer north pair than the flow's extraction had it.
- The clock ECO aims the slices 6 ps ahead of the top's latest register at SS on the flow's extraction, and sign-off read them 8 ps past it.

Not run or left open
--------------------

- The skew of the hierarchy (44.0, 47.4 and 52.8 ps against 40 ps) and six pins over the slew limit at SS, by 3.3 ps at most, were left to the runs of the run record Closure of the 4K part.
- Power and drop, which need the 4K part's bench and design file. DRC, LVS and the function and logic groups were not run.
- The project's other checks (``make checks``) have no 4K target yet beyond the floorplan and flat timing, and ``make handoff`` and the diagnosis targets serve the 2K part alone.
- The floorplan check of the 4K top passed on the placed layout and the tree stage's chains, and failed as it must on a copy of the placed DEF with ``u_slice6`` turned to R0 (two failures: its orientation and its pin corner).

Run times
---------

On 4 threads for every tool, at most two runs at once: synthesis 13 s; floorplan to detailed placement 35 s; tree, stitch, repair and hold repair 1 minute; global routes and their hold repair 1 minute; detailed routing 11 minutes in trial4k-3 (9.5 in trial4k-2); clock ECO 10 s; route ECO 3 minutes in trial4k-3 (18 minutes in trial4k-2, whose reroute took longer); final database and GDS 2 minutes. From the stitch to the GDS trial4k-3 took 19 minutes. Sign-off's timing and layout groups took 993 s, the slice's whole sign-off 1,491 s and flat timing of the hierarchy at three corners 85 s.
