Project checks of release 3.0
=============================

The project's own checks now judge both parts: the slice with the 2K top (``malinau_pcl``) as before, and the 4K top (``malinau_pcl_4k``) with its eight slices. ``make checks`` runs the 2K list and then the 4K list (``make checks-top4k``), memory BIST runs on each part's final netlists (``make bist-final``, ``make bist-final-top4k``), and ``make bad-inputs`` and ``make bad-inputs-top4k`` show each check failing on a faulty copy of its input. Two sets of runs are recorded here.

The 2K part on release 2.0's outputs
------------------------------------

Run checks-rel20-copy: ``make checks-2k`` and ``make bist-final`` on copies of release 2.0's sign-off runs (``slice_full``, ``top_full``) and final layouts, at commit 5151bdf. Every table came out equal to release 2.0's (run release-2.0) file for file:

- ``flat_timing.txt``, ``clock_skew_flat.txt``, ``clock_skew.txt``, ``clock_slew.txt``
- both levels' layout figures, the IR sum and the six IR map tables
- the chains' trace of the scan shift, the scan and reset runs, and the chain checks
- the BIST record, 44 runs on the same netlists (``netlists.sha256`` equal)

The flat table gains the hold margin rows at FF, which release 2.0 did not judge. They pass in every mode:

::

    func  FF  hold_fn    14.9           -         -  PASS at least 6 ps
    func  FF  hold_si    13.9           -         -  PASS at least 7 ps

The layout log words the hops out of slices differently and adds a line of placed cells (4 slices of 20,234 and the top's 23,821, 104,757 in all), with the same figures.

The 4K part on the trial layout
-------------------------------

Run checks-top4k-trial: ``make checks`` at commit 5151bdf on copies of the trial layout of the 4K top (final database of 00:22, netlist digest c40bcc93) and of its sign-off run ``top4k_trial``, which ran the layout and timing checks only. The slice is release 2.0's.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - flat setup at SS, every mode
     - +15.3 ps (``func`` and ``bist``); the top alone in sign-off -16.1 ps
     - pass
   * - flat hold at FF, every mode
     - +13.5 ps; functional endpoints +16.6 ps (6 ps margin), scan inputs +13.5 ps (7 ps margin)
     - pass
   * - hierarchy's clock skew, every mode
     - SS 35.1 ps, TT 35.1 ps, FF 43.5 ps against 40 ps
     - fail at FF
   * - slice clock pins at SS
     - u_slice0 and u_slice1 247.0 and 247.1 ps, the other six 258.2 to 260.7 ps
     - reported
   * - clock slew of the 4K top, worst at SS
     - tree 160.8 ps, gates 56.7 ps, registers 62.3 ps, macros 44.0 ps; no SDC limit on clock paths
     - listed
   * - SLVT share
     - top 262 of 34,266 cells (0.8%), part 2,038 of 196,138 (1.0%)
     - pass
   * - placed cells of the part
     - 8 slices of 20,234 and the top's 34,266, 196,138 in all
     - reported
   * - channels, pin sides, slices toward the spine, spares
     - 12.0 um channels in every row and between the rows of each half, 420 spares in 42 groups (1.24%)
     - pass
   * - unknown outputs after both resets
     - none in 480 core and 40 APB samples
     - pass
   * - scan shift of the final netlist
     - chains 0 to 7 of 4,892 or 4,893 flops through two slices each, chain 8 of 514, traced equal to the stitching record
     - pass
   * - chains in the final layout
     - 0 failures
     - pass
   * - memory BIST of the final netlist
     - 73 macros seen and passed, 76 runs (``make bist-final-top4k``)
     - pass
   * - IR sum of both levels and maps
     - not measured
     - fail, the run has no drop analysis

The skew misses at FF between the top's earliest register (270.5 ps) and the latest slice register (u_slice4, 314.0 ps). At SS the top's registers start with the slices' (455.4 ps) and the spread is 35.1 ps. The slice pins are not held together either: u_slice0 and u_slice1, the north outer pair, enter 11 to 14 ps before the other six at SS, against the 6 ps share of the specification's skew budget.

The sign-off run's power and drop checks stopped before they measured anything. Its layout netlist holds instances and nets of one name (``slice_pair_north_inner`` and three more of the slice clock tree), which the sign-off's netlist reader refuses. The simulator only warns of them, so the scan, reset and BIST runs pass, but the IR sum and its maps can't run until the tree's buffers are named apart from their nets. The hand-off of the 4K part waits for those maps.

Bad inputs
----------

``make bad-inputs`` passed on release 2.0's copies, with the three new faults of the 2K part failing as they must: twenty buffers ahead of the clock pin of u_slice2 (flat skew, 522.2 ps against 38 ps), 10 ps more hold uncertainty (functional endpoints +4.9 ps against 6 ps and scan inputs +3.9 ps against 7 ps, while hold itself passes) and the top's VDD drop raised three times (4.537% against 3%).

``make bad-inputs-top4k`` on the trial layout: every fault failed its check but the raised drop, which could not run because the run has no drop analysis.

.. list-table::
   :header-rows: 1

   * - Fault
     - Checks that failed
   * - chain 0's hop into u_slice2 cut
     - chain check, chain tracer, scan shift, layout targets
   * - u_slice6 turned to R0
     - layout targets (279 pins off its edge toward the spine)
   * - second row from the south moved 4 um north
     - layout targets (channel 16.0 um)
   * - u_slice7 removed
     - layout targets (7 slices of 8)
   * - key_ready undriven
     - unknown outputs after reset
   * - twenty buffers ahead of u_slice6's clock pin
     - flat skew
   * - 10 ps more hold uncertainty
     - hold margin at scan inputs (+3.5 ps against 7 ps)
   * - count limits one below the layout's figures
     - layout targets
   * - VDD drop raised three times
     - not run, no drop analysis in ``top4k_trial``

What was not run: a whole sign-off of the 4K top, so its IR sum, maps and hand-off, and ``make signoff`` and ``make release`` over all three configurations.
