Hand-off views of run release-1
===============================

Run release-1.0 built the hand-off again from its own databases: 31 files (``release_1_0.rst``).

The hand-off views were gathered with ``make handoff HANDOFF_RUN=release-1`` from the release-1
build of both levels, its two whole sign-off runs and the IR maps of its checks. The build was
reused as it stood, so no stage of the flow ran again. The target copies the GDS of both levels,
the slice's abstract and Liberty views, both sign-off runs' parasitics, the mode SDCs and the IR
maps, and writes the two netlists of each level from its final database. It took 8 s.

Files
-----

==================================== ================ ==================
File                                 Bytes            Judged by
==================================== ================ ==================
``gds/malinau_pcl.gds``              153,334,646      top run
``gds/pcl_slice.gds``                51,578,542       slice run
``lef/pcl_slice.lef``                49,029           top run
``lib/pcl_slice_SS.lib``             731,575          top run
``lib/pcl_slice_TT.lib``             726,919          top run
``lib/pcl_slice_FF.lib``             717,817          top run
``lib/pcl_slice_CORNER.latency``     292 to 299
``netlist/layout/malinau_pcl.v``     34,100,455
``netlist/layout/pcl_slice.v``       19,964,081
``netlist/simulation/malinau_pcl.v`` 5,046,562
``netlist/simulation/pcl_slice.v``   3,707,638
``spef/malinau_pcl_CORNER.spef``     97,970,129
``spef/pcl_slice_CORNER.spef``       46,177,333
``sdc/`` (8 files)                   873 to 3,478     the six mode files
``ir/`` (4 maps)                     30,832 to 51,356
``MANIFEST``                         3,997
==================================== ================ ==================

The folder holds 31 files and 703 MB. The manifest gives each file's sha256, the commit, both
sign-off verdicts (slice PASS, top FAIL) and the slice's mean register latency, 189.8 ps at SS,
139.7 ps at TT and 112.0 ps at FF. "Judged by" means that the file is byte for byte one that the
sign-off run read.

The layout netlists keep every cell with its supply pins: 267,157 instances in the slice and
471,080 in the top, of which 247,155 and 442,300 are fillers and taps. The simulation netlists
leave out the cells that have supply pins alone, which leaves 20,002 instances in the slice (19,994
placed cells and 8 banks) and 28,780 in the top (28,767 cells, 9 macros and 4 slices). They hold
the same instances and connections as the netlists that the sign-off runs exported, and differ
only in the order of declarations and of the macros' pins.

Consistency of the views
------------------------

A timing session that read only hand-off files, the simulation netlist, that level's SPEF and its
``func`` SDC (the top with the slice's Liberty views), gave the sign-off's slack to within 2 ps:

================================== ============== ==============
Worst slack, ``func``              Hand-off files Sign-off
================================== ============== ==============
slice, setup SS                    +14.4 ps       +16.1 ps
slice, hold FF                     +10.9 ps       +10.9 ps
top, setup SS                      +13.0 ps       +13.4 ps
top, hold SS                       +33.2 ps       +33.3 ps
top, hold FF                       +10.4 ps       +10.4 ps
================================== ============== ==============

That session found 6 drivers without parasitics in the slice and 22 in the top, among them the
unread ``apb_addr[1:0]``, constant cells and unused outputs.

Failures seen
-------------

Each of these inputs made the target fail, and it passed again once the input was restored:

- no run name: ``handoff: name the run, as in make handoff HANDOFF_RUN=release-1``
- an IR map removed: ``No rule to make target 'build/checks/ir/malinau_pcl_VSS.png'``
- a parasitics file of the top's sign-off run removed: ``No rule to make target
  'build/signoff/top_full/parasitics/TT.spef'``
- one byte added to the copied slice GDS: ``handoff: FAIL gds/pcl_slice.gds differs from every file
  that the sign-off runs judged``
- a stray file in the folder: ``handoff: FAIL sdc/old.sdc is not a hand-off file``

Not checked
-----------

- The layout netlists were not compared with the GDS by LVS outside the sign-off runs, and neither
  netlist was simulated here. The BIST simulation on the final netlists is part of the sign-off
  runs and is not copied.
- The IR maps are those of release-1's checks, the sign-off's drop at the workload scaled to 1.25
  times its power. They rest on the macros' abstract power and are estimates.
- The macros are empty cells in the top's GDS, since the kit ships only their abstracts.
- The top has no abstract or timing view of its own in the hand-off.
