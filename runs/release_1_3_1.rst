Release 1.3.1: the hierarchy's clock skew within the tree's bound
================================================================

Run release-1.3.1 built release 1.3.1 in a fresh clone at commit 1701c82 with an empty build folder,
by ``make signoff SIGNOFF_FLAGS=--record``, then ``make release``, ``make handoff
HANDOFF_RUN=release-1.3.1`` and ``make top-picture``, and read the build with ``make diagnosis-clock-branches``, ``make
diagnosis-functional-hold`` and ``make diagnosis-hops``. ``make signoff`` built the slice and the top
to GDS, ran the sign-off command on both, then the project's checks and memory BIST on the final
netlists, and exited 0 after 27 minutes 42 seconds on 15 cores at four threads a stage.

Run confirm-1.3.1 repeated ``make signoff`` and ``make release`` in a fresh clone at commit fa45a0f,
which only shares the routed sessions' code between the clock ECO and the route ECO: ``make signoff``
exited 0 in 31 minutes 44 seconds with the same verdicts (29 and 30 passed, the record check
included, so every recorded figure holds), both levels' final DEFs were identical to this run's, and
the skew was again 33.5, 29.9 and 32.3 ps.
``make release`` there gave ``SIGNOFF PASS`` for both again (29 and 30 passed).

Release 1.3.1 changes no function and does not change the slice: its final DEF is byte for byte
release 1.3's. The top differs from release 1.3 in one stage, the clock ECO after detailed routing
(run record Clock ECO of release 1.3.1), and in what the route ECO then did on its changed clock.

================================ ============================================================
Step                             Result
================================ ============================================================
``make slice-final``             slice GDS and views
``make signoff-slice`` (record)  ``SIGNOFF PASS pcl_slice: 28 passed``
``make top-final``               top GDS
``make signoff-top`` (record)    ``SIGNOFF PASS malinau_pcl: 29 passed``
``make checks``                  every check passes, the hierarchy's clock skew included
``make bist-final``              ``BIST PASS``, 44 runs, 41 macros
``make signoff``                 exit 0
release bars                     ``SIGNOFF PASS`` for both: 29 and 30 passed
``make handoff``                 31 files and their manifest
================================ ============================================================

Verdicts
--------

::

    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS malinau_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    memory BIST: BIST PASS in 11 s (build/bist_final/run.log)
    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS malinau_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two lines are the runs with the release bars (``make release``), which compare their figures
with ``runs/signoff.csv``. The record of both levels' figures there is that of this run.

Clock skew of the hierarchy
---------------------------

``make checks`` (``flat-timing``), both levels' final netlists linked flat on sign-off's extraction,
spare flops left out; every mode gives the same figure at a corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.3.1
     - Release 1.3
     - Release 1.2
   * - SS
     - 33.5 ps (410.0 to 443.5)
     - 43.0 ps, FAIL
     - 33.3 ps
   * - TT
     - 29.9 ps
     - 33.5 ps
     - 28.4 ps
   * - FF
     - 32.3 ps
     - 34.2 ps
     - 30.3 ps

The slice's own skew is 18.7 ps at SS, as in release 1.3. The top's tree as built, the routes and the
clock ECO are read point by point in the table below (``make diagnosis-clock-branches``): the ECO
takes the top's registers from 43.6 ps to 33.0 ps on the flow's extraction at SS, and sign-off reads
32.6 ps for them.

Figures against release 1.3
---------------------------

Sign-off figures of the top, from ``report.json`` of each run; the slice's are release 1.3's to the
last digit but for the simulator's run time:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.3
     - Top 1.3.1
     - Target
   * - setup at SS, every mode
     - +51.7 ps
     - +75.3 ps
     - no worse than release 1.2 (+12.5)
   * - hold at FF, each of func, shift and bist
     - +14.5 ps
     - +14.4 ps
     - met with the 6 ps margin; no worse than release 1.2 (+13.1)
   * - hold at SS and TT
     - +38.4, +27.2 ps
     - +25.7, +21.3 ps
     - met
   * - clock skew of the top alone (sign-off's figure)
     - 42.2 ps
     - 36.1 ps
     -
   * - port skew
     - 16.5 ps
     - 13.7 ps
     -
   * - power at the workload
     - 327.02 mW
     - 327.03 mW
     - at most 328.3 mW
   * - static IR drop at peak, worst rail
     - 1.33%
     - 1.33%
     - 1.8%
   * - IR drop of both levels at 1.25 times peak
     - 1.63% VDD, 2.04% VSS
     - 1.63% VDD, 2.04% VSS (the same drops)
     - 3% per rail
   * - placed cells
     - 23,957
     - 23,958
     -
   * - hold cells feeding scan inputs beside the slice-to-top hops
     - 47 of 342
     - 47 of 343
     - at most 300
   * - delay stages on the slice-to-top hops
     - 2
     - 2
     - at most 8
   * - setup repair buffers
     - 3,338
     - 3,338
     - at most 5,500
   * - spares
     - 280 in 28 groups
     - the same cells, names, locations and tie nets
     - as release 1.3
   * - SLVT share
     - 6.5%
     - 6.5% (6 tree buffers more, 4 fewer LVT to RVT)
     - at most 35%

The slice keeps 27 of 206 hold cells at scan inputs (at most 100), 140 spares in 14 groups and
setup +19.9 ps, hold +11.9 ps at SS and FF. The flat timing gives setup +18.7 ps at SS and +202.3 ps at
FF, and hold +17.6 ps at SS and +11.9 ps at FF, in every mode.

The spare groups were compared in the final DEFs of run release-1.3 and run release-1.3.1: the
component line of each of the 280 ``spare_`` instances (name, cell, placement and location) and the
whole definition of each of the 28 tie nets, connections and wires included, are identical (the same
digest over both).

Worst hold of the functional endpoints
--------------------------------------

Sign-off times the scan inputs in every mode, since the kit's scan flops have no condition on their
scan input checks, so its worst hold of ``func`` and ``bist`` is that of ``shift``. The project's slack
script (``scripts/pin_slack.tcl``, ``PINS=functional``, by ``make diagnosis-functional-hold``) reads
sign-off's layout and extraction at FF in each mode's constraints and lists every endpoint but the
scan inputs, with the worst over all endpoints in the same session beside it. The top is read with
the slice's timing view, which is why its figures differ from sign-off's flat reading by up to 0.3 ps:

.. list-table::
   :header-rows: 1

   * - Level, build
     - Functional endpoints alone, each of func, shift, bist
     - All endpoints, same session
     - Sign-off, each mode
   * - slice, release 1.2
     - +14.40 ps (``u_scheduler/grant_bank[20]``)
     - +10.93 ps
     - +10.9 ps
   * - slice, release 1.3.1
     - +16.26 ps (``u_scheduler/grant_lane_valid[1]``)
     - +11.87 ps
     - +11.9 ps
   * - top, release 1.2 (its ECO'd top, as signed off)
     - +12.78 ps (``u_intake/key[87]``)
     - +12.78 ps
     - +13.1 ps
   * - top, release 1.3
     - +17.68 ps (``u_control.u_table_cdc/g_data[6].value[26]``)
     - +14.47 ps
     - +14.5 ps
   * - top, release 1.3.1
     - +15.05 ps (``u_intake/key[57]``)
     - +14.46 ps
     - +14.4 ps

In both readings the functional modes' worst hold at FF is no worse than release 1.2's at either level.
The three modes give the same figure: hold does not depend on the period, and no case analysis of the
modes cuts a functional hold path.

Scan hops after the clock ECO
-----------------------------

Finding R18 lets the clock change after the stitch if every hop is timed again and its misses
repaired. The route ECO's fast-corner session timed every scan input on its extraction after the
clock ECO and found one within the 7 ps margin, as in release 1.3, which took delay cells. At
sign-off's extraction at FF in ``shift`` (``make diagnosis-hops``), 2,393 hops capture after they launch
(release 1.3: 2,392), 32 of them padded (33), 49 hold cells stand on hops (49), none captures more
than 20 ps after it launches, and the worst hop's hold is +14.46 ps (+14.47).

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.3.1`` gathered 31 files and their manifest into ``build/handoff``,
as for release 1.3. The spares are in both levels' netlists (140 ``spare_`` instances in ``pcl_slice.v``
and 280 in ``malinau_pcl.v``, layout and simulation forms alike) and in the GDS, where the slice's cell
holds 14 and the top's 28 instances of ``TIELOx1_ASAP7_75t_R``, one for each group, as in release 1.3.
The slice's GDS, LEF and timing views are release 1.3's.

.. include:: clock_branches_release_1_3_1_table.rst
