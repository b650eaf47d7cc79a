Release 3.1: table commands back to nine cycles
===============================================

The crossing mend of release 3.0 made every table command two ``pclk`` edges slower. The command now leaves at the edge that completes the ``TBL_CMD``, which the mend needs, because a core reset is sampled by ``error`` alone and an access answered with ``apb_slverr`` must have no effect. The answer, already through its synchroniser, was also registered once more (``table_answer``) before ``tbl_busy`` fell. That second edge changed nothing at the ports: ``read_back`` and the fall of ``tbl_busy`` already decide on the registered reset copies, and ``table_done`` is a function of registers alone (``answer_sync`` and ``answer_seen``). With both edges, tree, record and bank commands took twelve cycles with their ``STATUS`` reads, past the integration notes' eleven and 1.7 ms a full load.

Fix
---

Commit defbe53 takes the answer at the edge where it arrives. ``tbl_busy`` falls at the ``pclk`` edge after the answer's second synchroniser stage, and the fall and the load of a read's word are still decided on the registered copies. The command still leaves at the completing edge. The documents give the eleven cycles and about 1.7 ms again, and say when ``tbl_busy`` falls (48caa8a).

Without traffic the core answers a root command within 6.6 ns of the completing edge, a tree command within 11.6 ns, a record command within 13.3 ns and a bank command within 19.0 ns, all inside the two ``pclk`` periods that the integration notes count. These are the latest times over the 128 commands that end the 4K bench's ``tables`` run (seed 4), read from the toggle of the crossing's answer in a probe of that run at defbe53.

Test
----

The 4K bench's ``tables`` run now ends with 64 table reads, each written back, of random targets of every kind (tree, record, root, bank), without traffic and with ``STATUS`` read back to back. Each command with its reads must end within eleven ``pclk`` cycles of its setup cycle (7af2065). The locked 2K bench is unchanged, and the 4K bench runs the same ``pcl_apb``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Slowest command with its reads (tree, record, root, bank)
     - ``tables`` run
   * - before the crossing mend (67c1401)
     - 9, 9, 9, 9 cycles
     - pass
   * - release 3.0 (bdfeaf3)
     - 12, 12, 9, 12 cycles (the run stops at ten errors, on trees, records and banks)
     - FAIL (``table read of target 1 took 12 pclk cycles with its STATUS reads, bound 11``)
   * - release 3.1 (defbe53)
     - 9, 9, 9, 9 cycles
     - pass

Under sign-off at 48caa8a the locked 2K bench and the 4K bench pass 16 of 16 items each, and ``make reset-loads`` passes on both tops (only ``u_control.u_apb.error`` samples a reset, by the allow-list). Sign-off's 4K mutant draw now catches mutants 10 and 15 as well (``runs/mutant_10_head_valid.rst``), so its survivors are 20, 98, 106 and 107. The 2K survivors are unchanged (17, 20, 96 and 100).

Run rc31-1
----------

Run rc31-1 built the slice and both tops from a clean checkout of 48caa8a into an empty build folder with ``make signoff SIGNOFF_FLAGS=--record``. The slice and the 4K top passed. The 2K top failed one electrical item::

    FAIL  electrical   16 of 19 items passed, 387 s
            fail capacitance/func/FF: 1 pins over; worst u_table_entry/remap7392/Y 23.09 fF (at most 23.04)
    SIGNOFF FAIL malinau_pcl (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The pin is an ``AOI21x1_ASAP7_75t_SL``, the largest cell of its kind, driving one inverter over a 37 um wire of 23 fF, on a path with 337 ps of setup slack. The route ECO sized drivers for slew but did not look at capacitance. Each of its sessions now finds the drivers over their Liberty limit at its own corner and gives each a stronger cell of its flavour, or, where its kind has none, a ``BUFx4_ASAP7_75t_R`` at the driver that takes the wire (a9c6646). The slow session reads the pin at 23.50 fF and buffers it. The 4K top has no such driver at either corner, so its databases are unchanged. The run's ``make checks`` and BIST were stopped once the next run had started.

Run rc31-2: the slice and the 2K part
-------------------------------------

Run rc31-2 built the slice and both tops from a clean checkout of a9c6646 into an empty build folder with ``make signoff SIGNOFF_FLAGS=--record``. Its top-level ``make`` was stopped by mistake while the tops' final stages ran, and the sub-make that builds the slice's sign-off and both tops' final stages ran on to its end. The rest of the recipe (both tops' sign-off runs with ``--record``, ``make checks``, ``make bist-final`` and ``make bist-final-top4k``) was then called in the same folder, as the recipe calls it. The final DEF and GDS of the 2K top equal those of development build ``build-main`` at a9c6646, and those of the 4K top equal run rc31-1's::

    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS malinau_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS malinau_pcl_4k: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice and the 2K part are released from this run. ``make checks`` and ``make bist-final`` pass on the 2K hierarchy, and the release bars pass in the same folder (``make release-slice``, then ``make release-top``)::

    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS malinau_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure, 2K part
     - Release 3.0 (rc30-2)
     - Release 3.1 (rc31-2)
     - Limit
   * - setup at SS, top and flat
     - +32.8 and +23.9 ps
     - +37.3 and +23.9 ps
     - met
   * - hold at FF, top and flat
     - +9.2 ps; functional endpoints +13.4 ps
     - +9.7 and +9.6 ps; functional endpoints +12.7 ps, scan inputs +9.6 ps
     - 6 and 7 ps margins
   * - hierarchy skew at SS, TT, FF
     - 30.1, 31.3, 37.2 ps
     - 29.2, 28.5, 28.1 ps
     - 38 ps
   * - power at the workload
     - 356.90 mW
     - 356.98 mW
     - 366 mW
   * - IR drop of both levels at 1.25 times peak
     - 1.77% VDD, 2.23% VSS
     - 1.77% VDD, 2.23% VSS
     - 3% per rail
   * - SLVT, top and chip
     - 1.8% and 1.3%
     - 1.6% and 1.2%
     - 35%
   * - synthesised top, placed cells
     - 18,419; 105,151 (4 x 20,234 + 24,215)
     - 18,405; 105,239 (4 x 20,234 + 24,303)
     - reported
   * - BIST on the final netlists
     - 46 runs
     - 46 runs
     - every macro

The bench's traffic now starts at 44,234 ns in place of 54,165 ns, because the table load before it is faster.

The 4K top of this run met sign-off, with setup +32.1 ps and hold +14.2 ps, but the project's flat timing of its hierarchy failed the skew bound, 48.2, 44.1 and 45.0 ps at SS, TT and FF against 40 ps::

    func  SS  clk    top         4785   451.1   499.3   470.0    48.2
    func  SS  clk    all        39169   451.1   499.3   469.6    48.2   40.0   41.7 314.1..451.3   FAIL

The top's own registers spread over 48 ps. ``u_record_read/g_field[2].u_gate.u_icg_copy6`` drove ``value[107]`` and ``value[108]``, 113 um apart between the record macros. Its copy was legalised beside ``value[107]``, and the leaf of ``value[108]`` came 10 ps after every other register of the top (498.3 ps at SS, 305.2 ps at FF). The placement gave nine groups of two or three registers spanning 114 to 130 um, against two in run rc30-2, because a group of fewer than four registers was never split. The clock ECO then took the spread from 51.1 to 43.3 ps at SS and ran out of buffers to change.

Runs rc31-3 to rc31-5: the 4K top
---------------------------------

The 4K top was laid out again from its clock tree stage in the same folder, at each commit below, and its sign-off, checks and BIST run there again. The 2K part's stages were not run again in that folder. Its flow at the later commits differs only where a level sets the new variables, and in development build ``build-main`` its final DEF at 0b601c2 equals run rc31-2's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock ECO, top's registers at SS and FF
     - Flat checks of the hierarchy
   * - rc31-2 (a9c6646)
     - none
     - 43.3 and 41.0 ps
     - skew 48.2, 44.1, 45.0 ps: FAIL
   * - rc31-3 (8d50a14)
     - far groups split into copies of one or two registers
     - 39.7 and 31.9 ps, no buffer left to change
     - not run; copies with no buffer behind the gate came 15 to 20 ps before the mean
   * - rc31-4 (43d814f)
     - registers of far groups join the nearest other group of the gate
     - 33.9 and 29.7 ps
     - skew 36.6, 39.3, 40.2 ps; flat setup -0.9 ps at SS: FAIL
   * - rc31-5 (0b601c2)
     - flavour ECO of two cells after routing
     - as rc31-4
     - skew 36.6, 38.0, 39.3 ps; flat setup +8.2 ps at SS: PASS

Run rc31-4 signed off (setup +8.9 ps, hold +5.0 ps at SS, both above sign-off's bars), but flat timing of the hierarchy failed twice. The input ``match_ready`` reached ``u_merge/match_hit`` 0.9 ps short at SS, through two hold buffers of the route ECO, and the top's earliest register at FF (``u_record_read/g_field[0].value[15]``, 262.4 ps) lay 40.2 ps before the latest slice register. The flavour ECO of run rc31-5 takes the second hold buffer to SLVT and that register's leaf buffer to RVT, which moves no cell and no wire (``flow/malinau_pcl_4k_final_eco.tcl``). The tree of rc31-4 is otherwise kept.

Run rc31-5 built the 4K top's final stage and GDS again at 0b601c2 in the same folder (``flavour ECO: hold24561 from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL`` and the leaf buffer from ``BUFx4_ASAP7_75t_L`` to ``BUFx4_ASAP7_75t_R``), then ran ``make signoff-top4k SIGNOFF_FLAGS=--record``, ``make checks-top4k``, ``make bist-final-top4k`` and ``make release-top4k``::

    SIGNOFF PASS malinau_pcl_4k: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    func  SS  clk    all        39169   448.4   485.0   468.2    36.6   40.0   41.7 303.4..455.4   PASS
    func  FF  clk    all        39169   263.2   302.6   286.3    39.3   40.0   41.7 181.6..287.1   PASS
    func  SS  setup       8.2         0.0      17.0  PASS
    SIGNOFF PASS malinau_pcl_4k: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure, 4K part
     - Release 3.0 (rc30-2)
     - Release 3.1 (rc31-5)
     - Limit
   * - setup at SS, top and flat
     - +28.1 and +25.5 ps
     - +17.0 and +8.2 ps
     - met
   * - hold, top and flat
     - +9.2 ps at FF
     - +5.0 ps at SS; +13.5 ps at FF (functional endpoints +14.5 ps, scan inputs +13.5 ps)
     - met; 6 and 7 ps margins at FF
   * - hierarchy skew at SS, TT, FF
     - 30.1, 34.7, 38.5 ps
     - 36.6, 38.0, 39.3 ps
     - 40 ps
   * - power at the workload
     - 637.82 mW
     - 637.68 mW
     - 700 mW
   * - IR drop of both levels at 1.25 times peak
     - 1.87% VDD, 2.25% VSS
     - 1.87% VDD, 2.25% VSS
     - 3% per rail
   * - SLVT, top and chip
     - 0.8% and 1.0%
     - 0.7% and 1.0%
     - 35%
   * - synthesised top, placed cells
     - 21,568; 195,560 (8 x 20,234 + 33,688)
     - 21,550; 195,689 (8 x 20,234 + 33,817)
     - top at most 44,000
   * - mutants
     - 27 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 26 of 30, 14 of 20
   * - BIST on the final netlist
     - 78 runs
     - 78 runs
     - every macro

The 4K part's margins are thinner than release 3.0's: the skew has 0.7 ps left at FF, flat setup 8.2 ps at SS, and the worst hold of the top's own sign-off is +5.0 ps at SS, on the read of ``g_field[1]``'s tree macro into ``node[146]``. Each passes its bar, and none was worked on further in this release.

Hand-off
--------

In the same folder at 0b601c2, ``make handoff HANDOFF_RUN=rc31`` gathered the slice's and the 2K part's views of run rc31-2 and the 4K part's of run rc31-5 (``handoff: 51 files in build/handoff, manifest build/handoff/MANIFEST``), with every GDS equal to the file its sign-off run judged. The 2K top's final stage ran again there at 0b601c2, because its script changed, and gave the same DEF and GDS. CI passed in a clean clone of 0b601c2 with an empty HOME in 1,233 s, on a machine that was also running the 4K release run.
