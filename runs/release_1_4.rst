Release 1.4: the metal-only ECO signed off from a clean checkout
================================================================

Run release-1.4 built release 1.4 in a fresh clone at commit 4641f22 with an empty build folder, by
``make signoff SIGNOFF_FLAGS=--record``, then ``make release``, ``make handoff
HANDOFF_RUN=release-1.4``, ``make eco-picture top-picture``, ``make spare-tables`` and ``make
diagnosis-functional-hold`` on the ECO'd top. ``make signoff`` built the slice and release 1.3.1's
top from the frozen sources, ran the ECO on the top's final database, the sign-off command on all
three configurations, the project's equivalence proof of the ECO'd top, the project's checks on both
hierarchies and memory BIST on both tops' netlists, and exited 0 after 66 minutes 29 seconds on 15 cores at
four threads a stage.

================================== ============================================================
Step                               Result
================================== ============================================================
``make slice-final``               slice GDS and views, final DEF identical to release-1.3.1's
``make signoff-slice`` (record)    ``SIGNOFF PASS pcl_slice: 28 passed``
``make top-final``                 release 1.3.1's top, final DEF identical to release-1.3.1's
``make signoff-top`` (record)      ``SIGNOFF PASS malinau_pcl: 29 passed``
``make eco-final``                 ECO'd top, final DEF and netlist identical to run eco-1's
``make signoff-eco`` (record)      ``SIGNOFF PASS malinau_pcl_eco: 30 passed``
``make equiv-eco``                 both steps equivalent, ``slot_credit`` on ``spare_g26_c7``
``make checks``                    every check passes on release 1.3.1's hierarchy
``make checks-eco``                every check passes on the ECO'd hierarchy
``make bist-final``                ``BIST PASS``, 44 runs
``make bist-final-eco``            ``BIST PASS``, 44 runs
``make signoff``                   exit 0
release bars                       ``SIGNOFF PASS`` for all three: 29, 30 and 31 passed
``make handoff``                   32 files and their manifest
================================== ============================================================

Verdicts
--------

::

    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS malinau_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS malinau_pcl_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    equivalence of build/malinau_pcl_eco/final/malinau_pcl.v with build/eco/tree: PASS
    memory BIST: BIST PASS in 30 s (build/bist_final/run.log)
    memory BIST: BIST PASS in 33 s (build/bist_final_eco/run.log)
    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS malinau_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS malinau_pcl_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lines of ``make release`` compare every figure with ``runs/signoff.csv``, which this run
recorded. Release 1.3.1's top and the slice are rebuilt by the first half of ``make signoff`` from the
frozen sources: both levels' final DEFs are byte for byte those of run
release-1.3.1, the ECO'd top's final DEF and netlist those of run eco-1, and the top's sign-off and checks give release 1.3.1's figures again (skew 33.5, 29.9
and 32.3 ps, setup at SS +75.3 ps, hold at FF +14.4 ps).

Release 1.4 against release 1.3.1
---------------------------------

The ECO'd top's figures (sign-off of ``malinau_pcl_eco``, ``make checks-eco``, ``make
bist-final-eco``, ``make diagnosis-functional-hold``) against release 1.3.1's top in the same run:

================================================ ================= =================
Figure                                           release 1.3.1     release 1.4
================================================ ================= =================
Setup at SS, top, every mode                     +75.3 ps          +38.5 ps
Setup at SS, flat                                +18.7 ps          +18.7 ps
Hold at FF, top, each of func, shift, bist       +14.4 ps          +14.4 ps
Hold at SS and TT, top                           +25.7, +21.3 ps   +23.4, +22.0 ps
Hold at FF, flat                                 +11.9 ps          +11.9 ps
Hold at FF, top's functional endpoints alone     +15.05 ps         +16.12 ps
Clock skew of the hierarchy, SS, TT, FF          33.5, 29.9, 32.3  33.5, 29.7, 32.2
Power at the workload                            327.03 mW         327.03 mW
Static IR drop at peak power, top VDD, VSS       1.01%, 1.33%      1.01%, 1.33%
IR drop of both levels at 1.25 times peak        1.63%, 2.04%      1.63%, 2.04%
SLVT share, top and chip                         6.5%, 2.1%        6.5%, 2.1%
Scan chain 5                                     2,669, inverting  2,670, direct
Spare cells used, top                            0 of 280          4 of 280
Placed cells, top                                23,958            23,958
================================================ ================= =================

The top's worst setup path at SS is now the ECO's, from ``key_valid``'s port budget through the
lost-slot condition and the spare AO21 into ``evt_credit_stall``; it keeps +38.5 ps against release
1.2's +12.5 ps. Hold at SS moves by 2.3 ps on the port path into ``u_intake/key[57]`` and stays met; its cause was
not traced.

The ECO itself, its choices, touched nets, frozen figures and new paths are in
``runs/eco_credit_slots.rst``; the bench in ``runs/eco_credit_slots_bench.rst``; the equivalence
proof in ``runs/eco_equivalence.rst``.

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.4`` wrote 32 files and ``MANIFEST``. The top's GDS, netlists,
SPEF and SDC are the ECO's, judged by ``eco_full``; the slice's GDS, abstract and timing views are
release 1.3.1's, judged by ``slice_full``; ``netlist/used_spares.txt`` lists the four spares. The top's
GDS in the hand-off is the ECO's final GDS byte for byte. The manifest names the commit with one
tracked file changed, ``runs/signoff.csv``, which ``--record`` rewrote and which was committed after
the run.

Not run or weak
---------------

- The sign-off bench checks ``CNT_CREDIT_STALLS`` within a range where the ports cannot tell a slice's
  credit; the four-state runs check it exactly at every snapshot.
- The project's equivalence proof takes two steps through the patched RTL's synthesis; sign-off's
  ``rtl`` check compares the final netlist with the patched RTL in one.
- Power, IR drop and timing through the macros rest on their typical-only abstract views and are
  estimates.
