Release 1.3: both levels laid out again, with chains in the tree's order and spare cells
========================================================================================

Run release-1.3 built release 1.3 in a fresh clone at commit f09f3ce with an empty build folder, by ``make signoff SIGNOFF_FLAGS=--record``, then ``make release``, ``make diagnosis``, ``make top-picture`` and ``make handoff HANDOFF_RUN=release-1.3``. ``make signoff`` built the slice and the top to GDS, ran the sign-off command on both, then the project's checks and memory BIST on the final netlists. It took 27 minutes 51 seconds on 15 cores at four threads a stage. Release 1.3 changes no function: the patches of release 1.2 are folded into ``rtl/`` and ``tb/``, and the testbench is release 1.2's.

================================ ============================================================
Step                             Result
================================ ============================================================
``make slice-final``             slice GDS and views
``make signoff-slice`` (record)  ``SIGNOFF PASS pcl_slice: 28 passed``
``make top-final``               top GDS
``make signoff-top`` (record)    ``SIGNOFF PASS malinau_pcl: 29 passed``
``make checks``                  every check passes but the hierarchy's clock skew at SS
``make bist-final``              ``BIST PASS``, 44 runs, 41 macros
release bars                     ``SIGNOFF PASS`` for both: 29 and 30 passed
``make handoff``                 31 files and their manifest
================================ ============================================================

Verdicts
--------

::

    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS malinau_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    memory BIST: BIST PASS in 11 s (build/bist_final/run.log)
    FAIL flat-timing
    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS malinau_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two lines are the runs with the release bars (``make release``), which compare their figures with ``runs/signoff.csv`` and leave nothing open. ``FAIL flat-timing`` is the project's check of the hierarchy's clock skew at SS (section Flat clock skew at SS); the flat setup and hold in the same check pass.

The record of both levels' figures in ``runs/signoff.csv`` is that of this run. The rows of the ECO'd top of release 1.2 stay as they were.

Figures against release 1.2
---------------------------

Sign-off figures, from ``report.json`` of each run; release 1.2's top is its ECO'd top (run eco_full of release-1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - setup at SS, every mode
     - +16.1 ps
     - +19.9 ps
     - +12.5 ps
     - +51.7 ps
   * - hold at FF, each of func, shift and bist
     - +10.9 ps
     - +11.9 ps
     - +13.1 ps
     - +14.5 ps
   * - hold at SS and TT
     - +29.6, +18.7 ps
     - +30.4, +18.6 ps
     - +34.9, +18.9 ps
     - +38.4, +27.2 ps
   * - power at the workload
     - 59.69 mW
     - 59.67 mW
     - 328.3 mW
     - 327.0 mW
   * - static IR drop at peak, worst rail
     - 0.31%
     - 0.31%
     - 1.33%
     - 1.33%
   * - placed cells
     - 19,994
     - 19,149
     - 30,398
     - 23,957
   * - cell area
     - 3,256 um2
     - 3,206 um2
     - 4,397 um2
     - 3,746 um2
   * - wire
     - 169,469 um
     - 171,018 um
     - 611,887 um
     - 549,679 um
   * - mutants killed, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - line and branch coverage
     - 99.3%, 99.3%
     - 99.3%, 99.3%
     - 100%, 100%
     - 100%, 100%

The worst hold at FF is a scan input in both slices (``u_address/done[0]`` to ``done[2]`` in release 1.3) and, in release 1.3, at the top (``u_record_read/g_field[4].value[39]`` to ``g_field[2].value[54]``), where release 1.2's was the input ``key_data[87]`` into the intake. Sign-off times the scan inputs in every mode, because the kit's scan flops have no condition on their scan input checks, so its ``func`` and ``bist`` figures equal ``shift``'s. Each is no worse than release 1.2's in every mode, so the functional modes' target holds under that reading and, a fortiori, on the functional endpoints alone.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.2
   * - hold cells feeding scan inputs
     - 27 of 206 slice, 47 of 342 top beside the slice-to-top hops
     - 1,005 of 1,191, 3,020 of 3,117
   * - delay stages on the slice-to-top hops
     - 2, on one hop
     - not counted
   * - setup repair buffers at the top
     - 3,338
     - 7,375
   * - spares
     - 140 in 14 groups (0.74% of 19,009 logic cells) slice; 280 in 28 groups (1.18% of 23,677) top; farthest flop 34.9 and 38.8 um from a group
     - none
   * - flat timing
     - setup +18.7 ps SS, +193.5 FF; hold +30.3 ps SS, +11.9 FF
     - setup +16.9 SS; hold +29.2 SS, +10.9 FF
   * - clock skew, slice
     - 18.7 ps SS, 18.4 TT, 20.0 FF
     - 18.3 ps
   * - clock skew of the hierarchy, flat
     - **43.0 ps at SS** against the 40 ps aim (FAIL); 33.5 TT, 34.2 FF
     - 33.3 SS, 28.4 TT, 30.3 FF
   * - IR drop of both levels at 1.25 times peak
     - 1.63% VDD, 2.04% VSS
     - 1.63%, 2.05%
   * - SLVT share
     - 0.7% slice, 6.5% top, 2.1% in all
     - 0.3%, 7.0%, 2.2%
   * - unknown control outputs after reset, scan shift on the final netlists
     - pass, all 11 chains
     - pass
   * - slice outline, top channels and pin edges, M6 bands
     - as in release 1.2
     - 

The skew checks leave the spare flops out (168 in the hierarchy), since a spare flop carries no data path until an ECO uses it and the ECO times it then.

Flat clock skew at SS
---------------------

The one check that fails. The slices' registers lie inside the top's range (slice clock entries at 215.4 to 226.4 ps), so the hierarchy's spread is the top's own: 406.6 to 449.6 ps at SS, from ``u_merge/skid_tag[3]`` on a plain leaf to the gated branch of ``g_field[1].u_search/u_key6_gate.u_icg_copy1``. At TT and FF the same tree spreads over 33.5 and 34.2 ps. Three attempts were made:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause found
     - Flat skew at SS
   * - development run at dd1cff7: slices levelled to the latest slice pin
     - the slices' registers 19 ps ahead of the top's mean, and a leaf of spare flops 10 ps ahead of every top register
     - 53.0 ps (sign-off extraction)
   * - spare flops hung on the nearest leaf after the tree
     - the tree builder, without the spares, built another tree whose top registers spread over 42 ps
     - 47.0 ps (flow extraction), dropped
   * - run release-1.3: slices aimed 10 ps behind the top's mean, spares on the tree and left out of the figure
     - the top's own routed spread
     - 43.0 ps (sign-off extraction)

A fourth trial held the tree builder to 20 ps in place of 25 ps. It gave the same tree, since the built tree's skew is 16.7 ps and the builder expects routing to add 24.9 ps, so the figure did not move. The routed top adds about 25 ps to the tree's own skew. The miss stands in the pending list with its figure and cause. Sign-off's own clock checks and the ports' skew windows pass.

Corrected in release 1.3.1: this record first said that the spread sat mostly on the gated branches of the clock gate copies, that finding R18 keeps the tree unchanged after the stitch, and that release 1.2's route ECO had strengthened slow branches. None of the three holds. The run record Clock branches of release 1.3 finds the spread regional, on the deep west branches, plain leaves as much as gated ones; release 1.2's detailed routes already spread 33.6 ps and its route ECO changed no clock cell. Finding R18 lets a tree cell change after the stitch provided every hop is timed again and its misses repaired, which the route ECO's fast-corner session does.

Cells and power by class
------------------------

From ``make diagnosis`` on this run and on the release-1.2 build (``DIAG_FLOW=1.2``), at the final databases:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - logic
     - 12,072
     - 12,066
     - 13,428
     - 13,559
   * - scan flops, other flops
     - 4,298
     - 4,298
     - 4,667, 62
     - 4,667, 62
   * - clock gates (synthesis, layout copies)
     - 31
     - 31
     - 84, 164
     - 84, 138
   * - clock tree buffers
     - 358
     - 313
     - 664
     - 569
   * - setup repair buffers (``rebuffer``)
     - 1,758
     - 1,807
     - 7,375
     - 3,338
   * - other repair (remap, max length, slew)
     - 41
     - 48
     - 820
     - 890
   * - port buffers
     - 244
     - 237
     - 0
     - 2
   * - hold cells (``hold``, ``scan_hold``)
     - 1,191
     - 206
     - 446, 2,671
     - 339, 3
   * - scan output buffers
     - 0
     - 2
     - 0
     - 9
   * - spare cells (gates, flops, ties)
     - 0
     - 98, 28, 14
     - 0
     - 196, 56, 28
   * - ties
     - 1
     - 1
     - 17
     - 17
   * - placed cells (SLVT)
     - 19,994 (66)
     - 19,149 (134)
     - 30,398 (2,132)
     - 23,957 (1,557)

The top's logic of release 1.2 counts the five cells of its ECO. The whole design places 4 x 19,149 + 23,957 = 100,553 cells, against 110,374 in release 1.2.

Power at the workload at TT, by class (mW), from the same runs:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - logic
     - 1.437
     - 1.429
     - 1.700
     - 1.775
   * - flops (spares apart)
     - 3.890
     - 3.962
     - 4.162
     - 4.335
   * - clock gates
     - 0.047
     - 0.046
     - 0.233
     - 0.206
   * - clock tree
     - 1.816
     - 1.809
     - 3.058
     - 2.968
   * - repair buffers
     - 1.319
     - 1.246
     - 2.700
     - 1.230
   * - hold cells
     - 0.054
     - 0.011
     - 0.130
     - 0.038
   * - spare cells
     - 0.000
     - 0.041
     - 0.000
     - 0.081
   * - macros (the top: its 13 macros and the four slices)
     - 51.129
     - 51.129
     - 316.334
     - 316.415
   * - total
     - 59.692
     - 59.673
     - 328.317
     - 327.052

Sign-off gives 59.67 and 327.02 mW. The top's spare flops take 0.081 mW for their clock pins, and the recovered repair buffers 1.47 mW less than in release 1.2.

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.3`` gathered 31 files and their manifest into ``build/handoff``, as for release 1.2. The spares are in both levels' netlists (140 spare instances in ``pcl_slice.v``, 280 in ``malinau_pcl.v``, layout and simulation forms alike) and in the GDS, where the slice's cell holds 14 and the top's 28 instances of ``TIELOx1_ASAP7_75t_R``, one for each group. The slice's LEF is an abstract of pins and obstructions and names no cell, so its spares lie under its obstructions like every other cell of the slice.

Not run or not checked
----------------------

- Release 1.2's build was read in place for the comparison; it was not rebuilt in this run.
- The mutants of sign-off sample the RTL as before; the survivors are those of release 1.2 (19 and 98 at the top, 104 and 107 in the slice's control set).
- Power, IR drop and timing through the macros rest on the macros' abstract views and are estimates.
