Mend of the top's clock crossings
=================================

Two faults in units that both tops share did not show in zero-delay simulation. A reset synchroniser's output falls at any point of a cycle, and it was a data or enable term of loads that span several registers: the table crossing's capture (``tbl_valid``, the held command fields and the eight data gates), the counters' capture, and the APB slave's access, refusal, read answer and dropped flag. Reaching those registers at different times, it could take a table command in part, or end a read with ``tbl_busy`` and ``tbl_dropped`` low and ``TBL_DATA`` half loaded. The BIST result crossed to ``pclk`` on one synchroniser a bit, and a fault that only the last read of March C- finds set ``mbist_fail``, the fail map and ``mbist_done`` at the same core edge, so a ``pclk`` edge could read done and passed.

Mend
----

Commit 4349382 (with the documents merged at 1b26030):

- ``pcl_resets`` makes registered copies of either reset in each domain. The synchronised resets still clear registers directly, and every load that spans several registers, or that decides for registers which the reset does not clear, takes its reset term from a copy.
- The first try took every APB decision from the copies. The locked 2K bench failed 6 of 16 runs on it (``APB access to 040 completed without an error while the core is in reset``, ``first access after the reset: ID 00000000 answered APB_ERROR``, ``TBL_DATA1 reads 2a6489e0, expected d59b761f, after a reset 5.537 ns into a write``), because the interface fixes the first ``pclk`` edge after a reset falls for the answers. The slave now decides an access at its first access edge as before, but the core reset enters only the ``error`` register, which answers the access alone (``apb_ready`` is ready or error). Writes, ``TBL_CMD`` and the staging words take effect at the completing edge from the registered answer and the copy of ``presetn``, a table answer is taken one edge after it arrives against the copies, and a pending ``SNAP`` that meets a core reset is answered by ``error`` alone. A second try that delayed the ``SNAP`` answer too failed the ``core_reset`` run (``snapshot pending at a core reset was answered without an error``) and was not kept.
- ``pcl_top_bist`` registers done one edge after its units' done, so ``mbist_fail`` and the fail map are final one ``clk`` edge before ``mbist_done`` rises. Done still falls at the second edge of a core reset.

Every answer keeps its edge. A table command takes two more ``pclk`` edges (the command leaves at the completing edge, and the answer is taken one edge after it arrives), and the reset floor rises from about 10.1 ns to 19.3 ns against the 30 ns minimum (Malinau-PCL specification, section Resets).

Tests
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend (67c1401)
     - After (4349382)
   * - ``make reset-loads``, both tops (``runs/reset_loads.rst``)
     - FAIL, 51 findings on each top
     - PASS, only ``u_control.u_apb.error`` samples a reset, by the allow-list
   * - ``make bist-rtl``, bank fault at the last read
     - BIST FAIL, run 45: ``mbist_fail`` and the fail map change at the edge where ``mbist_done`` rises
     - BIST PASS, 46 runs
   * - ``make bist-rtl-top4k``, the same
     - BIST FAIL, run 77
     - BIST PASS, 78 runs
   * - locked 2K bench and the 4K bench under sign-off
     - pass
     - 16 of 16 each; mutants and coverage at their bars

The record-macro fault runs (46 and 78) pass before the mend as well, since the record controller's fail bit settles one edge before its done. Polling ``STATUS`` back to back cannot show the tear in zero-delay simulation; it was seen to fail on a copy of the RTL whose ``STATUS`` takes done from the tree controller alone. The reset loads check reads the synthesised netlists, not the routed ones.

Sign-off's mutant draw moved with the new text: the 2K survivors are 17, 20, 96 (the crossbar's ``load_end``, which ``make equiv-mutant-load-end`` proves equal) and 100 (the record BIST's drain counter); the 4K survivors are 10 (slice 7's merge head buffer with ``head_valid`` set in reset, newly drawn and proved equal by ``make equiv-mutant-head-valid``, section Survivor 10), 15, 20, 98, 106 and 107, 27 of 30 and 17 of 20 caught. ``make equiv-mutant-drain`` and ``make equiv-mutant-answer-write`` end without an answer (exit 2), as they did before the mend, so survivors 20 and 100 stay unproved.

Layout
------

Both tops were laid out again from the new netlists in development build ``build-main`` at 1b26030, with the slice unchanged. The 2K top signed off but for the levels and record checks, which a recorded slice run settles (setup +32.8 ps, hold +9.2 ps). The 4K top's development sign-off (``--only slack,electrical,clocks`` at 9c29e5f) passed all three, with no slew pin over the limit, so the pending row of six pins was removed. Flat timing of the 4K hierarchy on those outputs read a skew of 30.1, 34.7 and 38.5 ps at SS, TT and FF against 40 ps, setup +25.5 ps and hold +9.2 ps. The whole run is run rc30-2 (``runs/release_3_0.rst``).

Survivor 10
-----------

``make equiv-mutant-head-valid`` proves the 4K survivor 10 equal to the RTL on the merge with eight slices, where ``head_valid`` of slice 7's head buffer is set by the reset and ``rst_n`` is free after a single reset tick, so the proof holds for any reset length and does not rest on the core reset synchroniser. At 57c5c6c the proof took 11 s and the whole target 13 s, and the buffer alone must differ (``NOT-EQUIVALENT (exit 1)`` at ``head_valid``), as did the same job with the mutant moved to slice 0 (at ``match_rule``) in a single run outside the target::

    Verdict: EQUIVALENT (exit 0): ... mode reset, with registers free (not paired one to one), assuming the run starts from a reset, 1 ticks of clk: rst_n=0; ...

A first try with the merge behind the synchroniser also proved equal with ``test_mode`` held at 0 (17 s), but its job with ``test_mode`` free ended ``INCONCLUSIVE (exit 2)`` after 14 minutes, because in test mode the reset sets no register. That job therefore is not the one that must find the difference.

The proof above compared a reset value of 1, while sign-off's mutant 10 holds the next value of ``head_valid`` at 1 in every cycle. That mutant differs, and the bench catches it (run record "4K mutant 10 and its equivalence job").
