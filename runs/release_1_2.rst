Release 1.2: the ECO'd top from a clean checkout
================================================

Run release-1.2 built release 1.2 in a fresh clone at commit 5cafddc with an empty build folder,
by ``make signoff SIGNOFF_FLAGS=--record``, then ``make release`` and
``make handoff HANDOFF_RUN=release-1.2``. ``make signoff`` built the slice and the top to GDS, made
the ECO of ``runs/eco_intake_stalls.rst`` on the top's final database, proved the ECO'd netlist
against the patched RTL, ran the sign-off command on the slice, the top and the ECO'd top, then the
project's checks on both tops and memory BIST on the ECO'd top. It took 50 minutes on 15 cores at
four threads a stage, with CI running beside it for the first 16 minutes. The slice and the top took
10 minutes to GDS, and the ECO under two.

================================ ============================================================
Step                             Result
================================ ============================================================
``make slice-final``             slice GDS and views
``make signoff-slice`` (record)  ``SIGNOFF PASS pcl_slice: 28 passed``
``make top-final``               release 1.1's top GDS
``make signoff-top`` (record)    ``SIGNOFF PASS malinau_pcl: 29 passed``
``make eco-final``               ECO'd top: 5 cells added, 11 nets routed anew, no router marker
``make equiv-eco``               rtl and final steps ``EQUIVALENT``, ``PASS``
``make signoff-eco`` (record)    ``SIGNOFF PASS malinau_pcl_eco: 30 passed``
``make checks``                  every check passes on release 1.1's top
``make checks-eco``              every check passes on the ECO'd top
``make bist-final-eco``          ``BIST PASS``, 44 runs
release bars                     ``SIGNOFF PASS`` for all three: 29, 30 and 31 passed
``make handoff``                 31 files and their manifest, the top from the ECO's run
================================ ============================================================

Release 1.1 rebuilt to the byte
-------------------------------

The frozen sources and scripts rebuilt release 1.1 from nothing. Against release-1.1's own build,
the top's synthesis netlist, final DEF, final netlist and SPEF, and the slice's final DEF and netlist
are the same to the byte. The top's GDS differs only in the date fields of its library and
structure headers (the BGNLIB record and 420 BGNSTR records). The ECO'd top's DEF and netlist are
the same to the byte as those of the ECO's development run, so the ECO stage repeats too.

Verdicts
--------

::

    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS malinau_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS malinau_pcl_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    equivalence rtl: Verdict: EQUIVALENT, exit 0 in 4 s
    equivalence final: Verdict: EQUIVALENT, exit 0 in 1 s
    memory BIST: BIST PASS in 13 s (build/bist_final_eco/run.log)
    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS malinau_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS malinau_pcl_eco: 31 passed; not applicable: antenna, rebuilt, faults

The last three lines are the runs with the release bars (``make release``), which compare their
figures with ``runs/signoff.csv`` and leave nothing open.

The record of the ECO's figures is new in ``runs/signoff.csv``. The slice's and the top's rows did
not change.

Figures of the ECO'd top
------------------------

======================================= ==========================================================
Figure                                  Release 1.2
======================================= ==========================================================
Setup, worst (SS)                       +12.5 ps, ``u_slice2/tw_ack`` to ``u_table_entry/tbl_rdata[57]``
Hold, worst (FF)                        +13.1 ps
Flat timing of the hierarchy            setup +16.9 ps at SS; hold +29.2 ps at SS and +10.9 ps at FF
Flat clock skew                         33.3 ps at SS, 28.4 at TT, 30.3 at FF, against 40
Power at peak (TT)                      328.3 mW
IR drop at peak, top                    1.01% VDD, 1.33% VSS
IR drop of both levels, 1.25 times peak 1.63% VDD, 2.05% VSS, against 3%
Mutants, coverage                       29 of 30, 18 of 20; 886 of 886 lines, 306 of 306 branches
Bench on the patched RTL                12 runs, 23.6 s
Placed cells                            30,398 top, 110,374 with the four slices
ECO goals                               5 cells added, 0 moved, 0 resized, 223 nets rerouted
======================================= ==========================================================

Not run
-------

- The release-1.1 form of the hand-off (``HANDOFF_TOP=frozen``) was not built in this run.
- The two undecided equivalence proofs of mutants 19 and 98 (``runs/mutants_closure.rst``) were not
  run.
