Release 3.0: whole runs of both parts
=====================================

Run rc30-2: both parts with the crossing mend
---------------------------------------------

Run rc30-2 built the slice and both tops from a clean checkout of commit b57a240 into an empty build folder with ``make signoff SIGNOFF_FLAGS=--record``, alone on the machine but for a CI run in its first half. It took 70 minutes. The commits after it change only tests, records and documents; memory BIST on the final netlists was run again in the same folder at aad9ae6 with the late-fault runs of the crossing mend (``runs/crossing_mend.rst``). The verdicts::

    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS malinau_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS malinau_pcl_4k: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 2K part now carries the crossing mend, so its netlist is no longer release 2.0's (18,419 cells against 18,513). The slice is unchanged and gives release 2.0's figures. The final DEF and GDS of both tops equal those of the development build laid out at 1b26030, and the GDS merge now gives the same file in every checkout. ``make checks`` and BIST pass on both hierarchies:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``malinau_pcl`` (0.769 ns)
     - ``malinau_pcl_4k`` (0.833 ns)
     - Limit
   * - setup at SS, top and flat
     - +32.8 and +23.9 ps
     - +28.1 and +25.5 ps
     - met
   * - hold at FF, top and flat
     - +9.2 ps; functional endpoints +13.4 ps, scan inputs +9.2 ps
     - +9.2 ps; functional endpoints +14.3 ps, scan inputs +9.2 ps
     - 6 and 7 ps margins
   * - hierarchy skew at SS, TT, FF
     - 30.1, 31.3, 37.2 ps
     - 30.1, 34.7, 38.5 ps
     - 38 and 40 ps
   * - power at the workload
     - 356.90 mW
     - 637.82 mW
     - 366 and 700 mW
   * - IR drop of both levels at 1.25 times peak
     - 1.77% VDD, 2.23% VSS
     - 1.87% VDD, 2.25% VSS
     - 3% per rail
   * - SLVT, top and chip
     - 1.8% and 1.3%
     - 0.8% and 1.0%
     - 35%
   * - placed cells
     - 105,151 (4 x 20,234 + 24,215)
     - 195,560 (8 x 20,234 + 33,688)
     - reported
   * - mutants
     - 28 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - BIST on the final netlists
     - 46 runs, all 41 macros
     - 78 runs, all 73 macros
     - every macro

Lines of the 4K top's sign-off report (``build/signoff_top4k.log`` of the run)::

    PASS  lvs          7 of 7 items passed, 915 s
    PASS  crossings    13 of 13 items passed, 1689 s
    PASS  power        4 of 4 items passed, 1714 s
    PASS  electrical   19 of 19 items passed, 1742 s
    PASS  slack        63 of 63 items passed, 1747 s
    PASS  clocks       24 of 24 items passed, 2054 s
    PASS  ir           2 of 2 items passed, 2193 s
    PASS  drc          3 of 3 items passed, 2287 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=637.82 period_ns=0.833 setup_slack_ns=0.028111 hold_slack_ns=0.009175 ...

Scan shift through every chain, the unknown-output check after both resets, the IR sum, the layout targets and the floorplan rules pass on both parts. The 4K part's six slew pins of run rc30-1 are gone (electrical 19 of 19), and its skew is within 40 ps at every corner with the clock ECO's SS and FF aim (finding R31), with 1.5 ps left at FF. The 2K part's hold at FF fell from +13.9 to +9.2 ps on a scan input, against the 7 ps margin.

Release bars and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

In the same folder, ``make release-slice`` and ``make release-top4k`` ran side by side, then ``make release-top``, each a whole run under the release bars against the figures that rc30-2 recorded::

    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS malinau_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS malinau_pcl_4k: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The three did not run in parallel as ``make release`` runs them, to keep the memory of two top runs and the slice's apart. ``make handoff HANDOFF_RUN=rc30-2`` then wrote 51 files and their manifest, with every GDS equal to the file its sign-off run judged (``handoff: 51 files in build/handoff, manifest build/handoff/MANIFEST``). The manifest names commit aad9ae6 with the run's recorded figures, pictures and spare table still uncommitted in that checkout; they were committed afterwards.

Run rc30-1
----------

Run rc30-1 built the slice and both tops from a clean checkout of commit c215b46 into an empty build folder, with ``make signoff SIGNOFF_FLAGS=--record``. Its 4K sign-off run was killed by the kernel for lack of memory while the 2K top's run, a CI run and a 4K skew experiment shared the machine, so we ran it again alone in the same build folder from commit 86b33c4 (``make signoff-top4k SIGNOFF_FLAGS=--record``). Between the two commits only documents, records and the 4K design file's macro list changed, and every layout stage of the second call was up to date. The 4K part's project checks and its memory BIST were then run again on that sign-off run's outputs (``make checks-top4k``, ``make bist-final-top4k``).

Release 3.0 is not finished with this run. The 4K part misses the hierarchy's skew bound and six slew pins, and ``make release`` was not run. The figures below are those of run rc30-1.

The 2K part stays release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The units of ``rtl/top`` now take the slice count, and the 2K top passes none, so that its parameters stay at four slices. Its synthesised netlist is byte for byte release 2.0's (sha256 609966fe...), 18,513 cells and 4,730 registers, and so is the slice's (b6ac070d...). ``make equiv-top-release`` proves the 2K netlist equal to the RTL of release 2.0's commit f24869a, with the slice a black box in both::

    Verdict: EQUIVALENT (exit 0): ... control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 13

With two clocks the job turns the checker's control rule off, and sign-off's crossings check covers the crossings. The same job against release 1.3.1's RTL (``RELEASE_COMMIT=1701c82``, with the old stall counter and ``ID``) ends ``NOT-EQUIVALENT (exit 1)``, as it must. A layout of the 2K top from an empty folder at the shared flow scripts (commit 5435315, development run chk2k) gave a final DEF and netlist identical to release 2.0's, and run rc30-1 reads the same figures as release 2.0:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Setup at SS
     - Hold at FF
     - Power
   * - ``pcl_slice``
     - SIGNOFF PASS, 28 passed
     - +10.3 ps
     - +14.6 ps
     - 65.24 mW
   * - ``malinau_pcl``
     - SIGNOFF PASS, 29 passed
     - +36.2 ps
     - +13.9 ps
     - 357.43 mW

The project's checks of the 2K hierarchy pass with release 2.0's tables: flat setup +23.9 ps at SS, hold +13.9 ps at FF (functional endpoints +14.9, scan inputs +13.9 against the 6 and 7 ps margins), the registers within 32.6 ps at SS against 38 ps, no unknown output after reset, the IR sum, scan shift through every chain, and memory BIST of all 41 macros on the final netlists.

Sign-off's mutant draw moved with the units' new text. The 2K part's survivors are now 17 (the tree macros' inject decode held off), 20 (the table answer register's write flag, release 2.0's survivor 19), 95 (the crossbar's ``load_end`` reset, proved equal by ``make equiv-mutant-load-end``) and 98 (the record BIST's drain counter), 28 of 30 and 18 of 20 caught. Release 2.0's survivor 20 is no longer drawn. ``make bist-mutant-17`` runs the every-macro BIST bench on a copy with mutant 17 and passes when exactly the four tree-macro runs fail, and CI runs it.

Lock at release 2.0's commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 2.0's commit f24869a, a clone beside the lock, ``signoff run --only lock`` fails for both of its configurations on the 4K part's limits, the one locked file it lacks (finding R33)::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 49 locked files are missing or changed: signoff/malinau_pcl_4k.limits.toml

Its other checks were not run again there, and release 2.0's recorded sign-off stands.

The 4K part
~~~~~~~~~~~

The 4K top went through the whole flow in run rc30-1, and its sign-off, project checks and BIST ran as above. Sign-off passes 28 checks and fails one::

    FAIL  electrical   16 of 19 items passed, 933 s
            fail slew/func/SS: 6 pins over; worst u_table_entry/_3257_/A 0.3233 ns (at most 0.32), rebuffer11206/A 0.3228 ns (at most 0.32)
    SIGNOFF FAIL malinau_pcl_4k (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The six pins now stand in ``tb/pending`` in place of the lock's general row for the 4K part; no sign-off run has been made with that row yet. Figures of the sign-off run and the project's checks (``make checks-top4k``, ``make bist-final-top4k``):

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
   * - setup at SS, top and flat
     - +22.4 ps and +24.6 ps
     - met
   * - hold at FF, top and flat
     - +12.7 ps; functional endpoints +16.4 ps, scan inputs +12.7 ps
     - 6 and 7 ps margins
   * - hierarchy skew at SS, TT, FF
     - 44.0, 47.4, 52.8 ps
     - 40 ps, missed
   * - power at the workload
     - 638.76 mW
     - 700 mW
   * - IR drop of both levels at 1.25 times peak
     - 1.87% VDD, 2.25% VSS
     - 3% per rail
   * - SLVT
     - top 0.7% (228 of 33,899), chip 1.0%
     - 35%
   * - die
     - 203,500 um2
     - 210,000 um2
   * - cycles per lookup, first match
     - 2.0, 21 cycles
     - 2.0, 22
   * - mutants, coverage
     - 28 of 30 and 17 of 20; 100% lines and branches
     - 26 of 30, 14 of 20; 90%
   * - bench on RTL
     - 34.7 s for twelve runs
     - 40 s
   * - BIST on the final netlist
     - 76 runs, all 73 macros
     - every macro
   * - placed cells
     - 195,771 (8 x 20,234 + 33,899)
     - top at most 44,000

The skew comes from three shares. At SS the top's own registers spread over 35.9 ps (452.6 to 488.5 ps), and the slices' registers run from 462.7 ps (``u_slice5``) to 496.6 ps (``u_slice6`` and ``u_slice7``), so the slices' pins spread over about 13 ps against their 6 ps share and the outer south pair ends 8 ps past the top's latest register::

    func  SS  clk    top         4783   452.6   488.5   470.4    35.9
    func  SS  clk    u_slice5    4298   462.7   483.3   472.9    20.6
    func  SS  clk    u_slice6    4298   476.0   496.6   486.2    20.6
    func  SS  clk    all        39167   452.6   496.6   478.2    44.0   40.0   41.7   FAIL

At FF the spread grows to 52.8 ps, because the slices' clock paths are mostly wire and speed up less from SS to FF than the top's tree, and the clock ECO of run rc30-1 aimed the slice pins at SS alone. The flow's clock ECO now aims them at SS and FF together, and the route ECO mends slew drivers in place; those commits came after run rc30-1 and are not in its figures.

Hand-off and release
~~~~~~~~~~~~~~~~~~~~

``make release`` was not run. ``make handoff HANDOFF_RUN=rc30-1`` stopped with ``gds/malinau_pcl.gds differs from every file that the sign-off runs judged``: the second checkout that ran the 4K sign-off again merged the 2K top's GDS once more, because the merge stage names the slice's LEF by its absolute path, so its stamp differs between checkouts, and the merged file carries a new date stamp. The judged GDS and the merged one differ only there, but the check compares bytes, and it was right to stop.

Run times
~~~~~~~~~

On 15 cores shared with CI runs and a 4K clock experiment: ``make signoff`` of rc30-1 took 70 minutes, with its 4K sign-off lost, and the 4K top's sign-off alone then took 33 minutes. CI took 13 minutes 19 seconds at commit d0331a5 on the same shared machine.
