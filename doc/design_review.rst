=========================
Malinau-PCL design review
=========================

The plan was reviewed before design work against the statement of work. Each finding below was shown with a failing case worked through the plan, and the plan was then fixed. No requirement was eased. A finding stays open until the test or run that covers it passes.

Findings R9 to R13 come from a second review of the plan, made in the same way. We worked each case through the design as built. R9 changed the table command, R10 to R12 already held in the design, and R13 had been settled by R3.

Findings R14 to R18 come from a review of the release 1.3 respin, made on the plan's new section before any design work on it. It read the statement of work and the whole plan and worked its cases through the respin against the design of release 1.2. Each finding fixed the plan, and no target was eased for setup or for the functional modes.

Findings R19 to R23 come from a review of the release 1.4 metal-only ECO, made in the same way on the plan's new section before design work. Its cases were worked cycle by cycle through the change, at resets and mode changes, and against the timing, skew, scan and layer budgets. The counter's logic itself held, and no target was eased.

Findings R24 to R29 come from a review of the release 2.0 speed grade, made in the same way on the plan's new section before design work. Its cases were worked through the loops, the clock bounds, the power figures and the lock. R27 did not hold on checking, and no target was eased.

Findings R30 to R33 come from a review of release 3.0, the 4K part, made in the same way on the plan's new section before design work. Its cases were worked through the register map, the clock tree from the die edge, the record fan-out at 0.833 ns and the lock.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 27 22 13

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Three dense positions in every slice with one hit each give 12 beats at one a cycle, 12 cycles per lookup against 2. Two hits in one slice with a separate last marker took 3 cycles.
     - serious
     - The stream carries one rule a cycle and each beat beyond two costs a cycle (Malinau-PCL specification, section Rate). ``hit_last`` rides on the last hit, and a no-hit entry comes only from a slice without a hit. The peak workload ANDs to at most two beats.
     - ``workload`` run (``cycles_per_lookup`` at 2.0 with two hits in one slice), ``backpressure`` run
     - closed: the ``workload`` run gives 2.000 cycles per lookup and the ``backpressure`` run passes, under ``signoff run --only bench``
   * - R2
     - A credit spent at edge 0 returns for the slot at edge 14. Five credits gave 5 keys per 14 cycles, 2.8 cycles per lookup without conflicts.
     - serious
     - 8 credits and an 8-entry dispatch FIFO per slice, with the loop derived in the Malinau-PCL specification, section Credit loop.
     - ``workload`` run (``cycles_per_lookup`` at 2.0, ``CNT_CREDIT_STALLS`` at 0)
     - closed: the ``workload`` run passes with ``CNT_CREDIT_STALLS`` at 0
   * - R3
     - At ``LANES = 2`` three positions need two passes of at least two cycles, 4 cycles per lookup on the peak workload.
     - serious
     - The choice by cell count stays within the accepted 2 to 3. The specification states the rate of each setting, and at 2 the rate target stays a miss, unrelaxed.
     - synthesised counts at both settings in runs/ and the README, ``workload`` run against the locked goal
     - closed: counts at both settings in runs/, ``LANES = 3`` kept, ``workload`` at 2.000
   * - R4
     - 1,000 back-to-back lookups take 2,000 core cycles but 166 APB cycles, so a counter on ``pclk`` reads at most 166.
     - serious
     - Counters run on ``clk``, and ``SNAP`` copies them into a held snapshot by the handshake.
     - ``counters`` run
     - closed: the ``counters`` run passes
   * - R5
     - After a completed write, ``rst_n`` alone resets the core's toggle copy while the APB request stays at 1. At release the core writes the word again from half-updated staging. ``presetn`` alone gives the mirror case.
     - serious
     - Both ends of each crossing are reset by either reset, through its own synchroniser. A pending access is dropped and answered with ``apb_slverr``, and APB answers ``apb_slverr`` while the core is in reset.
     - ``core_reset`` and ``apb_reset`` runs
     - closed: the ``core_reset``, ``apb_reset`` and ``both_resets`` runs pass
   * - R6
     - One flow at line rate puts five reads into bank 3, so every pass lasts 5 cycles and the bank is never free. A write to it never landed and held ``apb_ready`` low.
     - serious
     - A table access travels down the lookup pipeline in a skipped key slot and is done at the macro's read stage, ordered against the lookups.
     - ``tables`` run
     - closed: the ``tables`` run passes
   * - R7
     - The three macros have only a typical view. With a 5% derate the sign-off ``sdc`` check fails on all 41 instances.
     - serious
     - Every mode's SDC derates the macros by 10%, and macro stages are budgeted at 240 ps clock to output.
     - ``signoff run --early`` at both levels in every mode, in CI
     - closed: ``signoff run --early`` passes its sdc check at both levels in CI
   * - R8
     - ``cells`` is twice the estimate and the size check allows 1.5 times it, so a 70,000-cell slice would pass.
     - serious as reported
     - None. The ceiling stays at twice each estimate, because synthesis settings alone move the count by half. The estimates stay the planned size.
     - synthesised and placed counts against the estimates in runs/ and the README
     - closed: synthesised and placed counts in runs/ and the README
   * - R9
     - ``match_ready`` is held low until every slice's dispatch FIFO is full and the intake has no credit left. A bank write then waits behind the stalled lookups, and because ``TBL_CMD`` held ``apb_ready`` low until the answer, APB stayed held for as long as the match stream was stalled.
     - serious
     - No entry was lost, since a bank access already spent a credit of its slice ahead of any key. ``TBL_CMD`` is now posted. It completes at once and sets ``tbl_busy`` in ``STATUS``, which falls with the core's answer, and ``TBL_CMD`` and ``TBL_DATA`` are refused while it is set. A bank access waits behind the lookups ahead of it for as long as the stall lasts, in place of the plan's rule that a table access never waits on traffic (Malinau-PCL specification, section Table access).
     - ``backpressure`` run (a bank write and read with ``match_ready`` held low until the intake stops)
     - closed: ``backpressure`` passes, no lookup lost and ``TBL_CMD`` done in two access cycles with the slice stopped
   * - R10
     - A bank command waits behind a stalled slice and ``presetn`` is pulsed alone. Software stages new data and starts a second command. When the stall ends, the first entry could write the second command's data to its own address or take the second command's answer.
     - serious as reported
     - None needed, as built. The core keeps the command and data of an entry in its own registers until the acknowledge, completes a withdrawn entry without an answer, and takes the next command only after it. The posted command keeps this, and ``presetn`` clears ``tbl_busy``. A withdrawn write either reached its word or did not (Malinau-PCL interface, section Requests that meet).
     - ``apb_reset`` run (``presetn`` while a bank command waits behind a stalled slice)
     - closed: ``apb_reset`` and ``both_resets`` pass, with the cut command behind a full queue and behind a short one
   * - R11
     - Bank passes start without room reserved for their hits, so the hits of a multi-hit lookup are overwritten.
     - serious as reported
     - None needed, as built. The scheduler issues a pass only while one of the encoder's five pass slots is free, and the encoder frees the slot when the pass is fully encoded.
     - ``conflict`` run (five-hit lookups back to back in one slice)
     - closed: ``conflict`` passes on five-hit lookups followed by two keys, back to back and under random ``match_ready``
   * - R12
     - A core reset clears the root boundaries but keeps the tree and record words that depend on them.
     - serious as reported
     - None needed, as built. The root flops and the macros have no reset, and the tables keep their words through either reset.
     - ``core_reset`` run (lookups after ``rst_n`` without reloading, with non-zero roots)
     - closed: ``core_reset`` passes with roots at 1000, 2000 and 3000 before and after ``rst_n`` alone
   * - R13
     - ``LANES`` is chosen by cell count, which can select a design at half the required rate.
     - serious as reported
     - None. This was already settled by R3, and ``LANES`` is fixed at 3.
     - synthesised counts at both settings (run record First synthesis and the choice of LANES)
     - closed: ``LANES = 3`` kept, counts at both settings recorded
   * - R14
     - A top chain ordered as a whole by falling arrival puts about half of its top flops ahead of the slice's chain. A top flop then drives the slice's ``scan_in`` pin, which the RTL connects to the top's ``scan_in`` port, and sign-off equivalence of the top fails. The hop into the slice also sees the slice's register spread as negative skew, because the slice's timing view has no clock arrival at ``scan_out``.
     - serious
     - Each slice chain heads its top chain, and only the top's flops are ordered behind it. The eight hops from a slice into the top take delay cells where they need them (Malinau-PCL specification, section Scan).
     - sign-off equivalence of the top, the scan shift simulation through every chain on the final netlists, hold at FF in ``shift`` at the top and flat
     - closed: sign-off equivalence of the top passes, the scan shift passes through all 9 top chains and both slice chains on the final netlists, and hold at FF in ``shift`` is +14.5 ps at the top and +11.9 ps flat (run release-1.3)
   * - R15
     - The top's hold of +13.1 ps at FF in release 1.2 rests on padding every scan input within 20 to 25 ps. A hop between groups in the right order, whose clock paths split near the root, loses 12 to 17 ps to the 5% early and late derates at FF and lands at +1 to +18 ps. Keeping +13.1 ps on every hop, with the gap between the flow and sign-off on top, would need the padding back.
     - serious
     - Hold is met at every corner and mode with the flow's 6 ps margin, which protects flat timing, and the functional modes' worst hold at FF stays no worse than release 1.2's. Scan inputs at the top get a wider margin only by the measured gap between the flow's wires and sign-off's extraction (Malinau-PCL specification, section Scan hold margin). The setup targets stay at release 1.2's figures.
     - sign-off timing at both levels and the flat timing check, reported by mode in the release record
     - closed on run release-1.3.1: hold is met at every corner and mode at both levels, at FF +11.9 ps in the slice and +14.4 ps at the top in each of ``func``, ``shift`` and ``bist`` against release 1.2's +10.9 and +13.1 ps, flat +11.9 ps at FF; on the functional endpoints alone, scan inputs left out, +16.26 ps in the slice and +15.05 ps at the top against release 1.2's +14.40 and +12.78 ps by the project's slack script; setup no worse than release 1.2's (runs/release_1_3_1.rst; first closed on run release-1.3)
   * - R16
     - The chain check in CI and the scan netlist check count every flop with a scan input. A spare scan flop fails as a flop on no chain, and a spare plain flop as a flop without scan. The stitch stops on a scan flop whose clock has no chains. With the stitch after the tree, the placed database that CI reads has no chains.
     - serious
     - Spares carry the prefix ``spare_``, their flops are scan flops, and the stitch leaves them off the chains (Malinau-PCL specification, sections Spare cells and Scan). The scan and floorplan checks take the same prefix and still fail on any other flop off a chain, and CI runs the slice through its tree and the stitch and checks that database.
     - the floorplan and scan checks in CI, each seen to fail once on a flop left off a chain
     - closed: CI checks the slice's chains on its tree stage, and ``make bad-inputs`` shows the floorplan and netlist checks failing on a design flop left off a chain and on a spare renamed without the prefix (runs/scan_checks_release_1_3.rst)
   * - R17
     - A scan flop drives its logic and the next scan input from one output. A hop of 45 to 55 um adds about 10 fF, which slows an RVT flop's clock to output at SS from 91 to 150 ps on every functional path that it starts, against +12.5 ps of setup.
     - serious
     - The tree stage builds the tree, stitches the chains and only then runs ``repair_design`` and setup repair, which see the chains' load. Groups of equal arrival are taken nearest first, so that hops stay short (Malinau-PCL specification, section Scan).
     - setup at SS at placement, after the tree and at sign-off in the respin's record, with the chains' hop lengths
     - closed: setup at SS is +28.1 ps at placement, -16.9 ps before and +14.7 ps after the tree's repair and +19.9 ps at sign-off in the slice, and +45.8, -211.5, +72.2 and +51.7 ps at the top, with the hop lengths listed by chain (runs/scan_chains_release_1_3.rst)
   * - R18
     - Earlier records show tree estimates that moved by 12 to 60 ps once routed, a clock branch that arrived 84 ps earlier at FF after the route ECO sized its driver, and leaves in a different order at SS and at FF. A group ordered on such figures captures 20 to 80 ps after its predecessor launches.
     - serious
     - The order is taken at FF on global routes of the clock nets. Once it is taken, every cell of the tree is kept from the timing repairs and from the route ECO's slew sizing. A tree cell may change after that only if every hop is timed again and its misses repaired: the one such change is the top's clock ECO after detailed routing, which takes tree buffers to another threshold flavour, and the route ECO's fast-corner session after it times every scan input and repairs those within the 7 ps margin (Malinau-PCL specification, sections Scan and Clock changes after the scan stitch).
     - hold at FF in ``shift`` at sign-off, and the listing of each chain's hops with the launch and capture arrivals at FF in the respin's record; after the clock ECO, the route ECO's timing of the scan inputs and the hops at sign-off's extraction
     - closed on run release-1.3.1: the clock ECO changed ten tree buffers, the route ECO's fast-corner session then timed every scan input and gave delay cells to the one within 7 ps, hold at FF in ``shift`` at sign-off is +11.9 ps in the slice and +14.4 ps at the top, no hop captures more than 20 ps after it launches on sign-off's extraction and the worst hop holds +14.46 ps (runs/release_1_3_1.rst); first closed on run release-1.3 with the hop tables of runs/scan_chains_release_1_3.rst
   * - R19
     - Stitched into the nearest chain by distance, the used flop can land on the APB chain, which would mix ``clk`` and ``pclk``, or at a hop whose order by FF arrival it breaks, which would need delay cells that only spares can give. The chain also gains a flop and an inversion, so release 1.3.1's shift patterns fail at its ``scan_out``.
     - serious
     - The flop joins a ``clk`` chain at a hop whose launch and capture arrivals at FF bracket its own, and both new hops are timed at FF in ``shift`` before routing. The new length and polarity are given as the release's one change at the test ports, and the scan shift simulation reads the chains from the ECO's netlist (run record ECO of release 1.4: lost credit slots and ID 0x5043_4C03 on the top's spare cells).
     - the scan shift simulation through every chain on the ECO's netlist, hold at FF in ``shift`` at sign-off of ``malinau_pcl_eco`` and flat, the hop listing of the changed chain in the ECO's record
     - closed on run release-1.4: the flop joins chain 5 between ``part[127]`` and ``part[190]``, whose FF arrivals (240.2 and 238.7 ps) bracket its own (240.0 ps); both new hops hold +25.8 and +26.4 ps at FF in ``shift`` after routing (+24.7 and +25.3 ps before); the scan shift passes through all nine top chains read from the ECO's netlist, chain 5 with 2,670 flops and no inversion; hold at FF in ``shift`` is +14.4 ps at sign-off of ``malinau_pcl_eco`` and +11.9 ps flat (runs/eco_credit_slots.rst, runs/release_1_4.rst)
   * - R20
     - The checks exempt every ``spare_`` instance, so the used flop would never count in the flat skew. Had release 1.3.1 closed at 37 ps with the flop 4 ps ahead of the earliest register, the skew would be 41 ps with no legal repair, since tree, placement and sizes are frozen.
     - serious
     - The flop is chosen by its extracted arrival at SS, TT and FF inside the registers' window, and the stage stops before any edit if none fits. The stage writes the list of used spares, and the checks count those and exempt only spares still on their tie cell.
     - the flat skew check on the ECO'd hierarchy at SS, TT and FF; the scan check seen to fail once on a used spare left off its chain
     - closed on run release-1.4: the flop's arrival lies inside the top registers' window at SS, TT and FF (423.4, 304.8, 240.0 ps); the flat skew with the used flop counted is 33.5, 29.7 and 32.2 ps in every mode; ``make bad-inputs`` shows the chain, netlist and shift checks failing on a used spare left off its chain and the skew and layout checks failing on a listed spare still on its tie (runs/eco_credit_slots.rst)
   * - R21
     - The split scan hop and the ``scan_en`` branch can carry M6 or M7 wire, since chains cross the spine and ``scan_en`` reaches it over the slices on M7. Routed again on M1 to M5 their M6 wire disappears, and on every layer M6 and M7 metal moves, which fails the frozen check. With only M6 to M9 and the vias between them held, a V5 dropped under an M6 run would pass and leave floating metal.
     - serious
     - Touched nets are chosen or tapped where their wiring lies below M6, and routed on M1 to M5 only. The stage lists their layers and stops on any at M6 or above, and V5 joins the frozen layers.
     - the frozen check of ``malinau_pcl_eco`` with M6 to M9 and V5 to V8, LVS and DRC of the ECO's GDS, the touched nets' layers in the ECO's record
     - closed on run release-1.4: sign-off's frozen check of ``malinau_pcl_eco`` passes 15 of 15 items with M6 to M9 and V5 to V8 unchanged and 13 nets rerouted; the 13 touched nets had wire on M1 to M4 only and are routed on M2 to M5; DRC and LVS of the ECO's GDS pass (runs/eco_credit_slots.rst)
   * - R22
     - Proving the ECO netlist only against the patched RTL's synthesis leaves the new counter resting on an unchecked run, and the new register has its RTL name in one design and a spare's name, with only ``QN``, in the other, so a proof by names finds no partner.
     - serious
     - Sign-off proves the ECO netlist against the patched RTL and against its synthesis, and the project's proof uses the patched RTL with the register mapped to the used flop. The patched register holds what the flop stores, so no state is inverted.
     - sign-off ``equiv`` and ``rtl`` of ``malinau_pcl_eco``, and the project's equivalence proof on the ECO's netlist
     - closed on run release-1.4: sign-off's ``equiv`` and ``rtl`` of ``malinau_pcl_eco`` pass, and ``make equiv-eco`` proves the ECO'd netlist against the patched RTL in two steps with ``slot_credit`` mapped to ``spare_g26_c7``; with the map left out, and on release 1.3.1's netlist, it fails; the one-step proof from the patched RTL stays undecided (runs/eco_equivalence.rst)
   * - R23
     - With 32-bit wrapping counters, ``CNT_INTAKE_STALLS`` at 0xFFFF_FFFF and ``CNT_CREDIT_STALLS`` at 0xFFFF_FFFD become 0x0000_0000 and 0xFFFF_FFFE after one slot lost to credit, so ``CNT_CREDIT_STALLS <= CNT_INTAKE_STALLS`` is false. A stalled source loses a slot every 1.67 ns, so the counters wrap in about 7 s.
     - minor
     - The relation is stated modulo 2^32: the difference of the two counters is the number of lost slots in which every slice had credit (Malinau-PCL interface, section Counters).
     - the patched testbench's check of that form and of the exact count at every snapshot; the four-state ``counters`` run with both counters started near 2^32
     - closed on run eco-bench-1 and release-1.4: the bench takes the difference in 32-bit arithmetic at every snapshot in all twelve runs; the four-state ``counters`` run starts both counters near 2^32, so each wraps alone, and a 64-bit difference fails there; the exact count is checked at every snapshot in the four-state runs and within a range at the ports where they cannot tell a slice's credit (runs/eco_credit_slots_bench.rst)
   * - R24
     - The plan allowed an added stage on the latency bound alone. A stage between pass issue (edge 11) and the encoder's slot release (edge 19) makes the slot turn 11 cycles, so five pass slots carry five passes per 11 cycles, 2.2 cycles per lookup on the peak workload, while key to first match reads 22 and passes. A stage ahead of address generation makes the credit loop 16 cycles and uses all eight credits, so the spare credit that absorbs a third read in a bank is gone.
     - serious
     - A stage is added only where a path report shows that no layout change can close the path. A stage in the slot loop brings a sixth pass slot, and one ahead of address generation a ninth credit and dispatch FIFO entry. The buffer table and the interface's cycle counts are then derived again (Malinau-PCL specification, sections Lookup pipeline and Buffer sizes).
     - the bench at 0.769 ns: ``workload`` run (``cycles_per_lookup`` at 2.0, ``first_match_cycles`` at most 22), ``conflict`` and ``backpressure`` runs
     - closed: no stage was added (run record Trial at 1.3 GHz), and under sign-off at 0.769 ns the ``workload`` run gives 2.000 cycles per lookup and 21 cycles to the first match, and every bench run passes at both levels (run release-2.0)
   * - R25
     - The skew bound was the 5% window of the port registers, 40 ps at 833 ps. At 769 ps the window is 38.4 ps. With the clock ECO at 34 ps on the top at SS and 39.5 ps read at FF, a 40 ps bound passes a tree 1.1 ps outside the window that the key and match budgets count from.
     - serious
     - The bound is 38 ps at SS, TT and FF in every mode, and the clock ECO's window on the top's registers is 32 ps, which keeps its 6 ps for TT, FF and extraction (Malinau-PCL specification, section Clock tree).
     - the flat skew check at SS, TT and FF in every mode on release 2.0's hierarchy, and sign-off's port register window at each level
     - closed: ``make checks`` reads the hierarchy's registers within 32.6, 26.6 and 27.0 ps at SS, TT and FF in every mode, and sign-off's ``clocks`` check passes at both levels (run release-2.0)
   * - R26
     - The statement of work gives 3 and 5 mW per macro at 595 Mpps. Scaled by the clock ratio (1.3 / 1.2) they become 3.25 and 5.42 mW, as if given at 600 Mpps, which counts the 41 macros 1.2 mW low in power and IR. With the right figures the power bar comes to 365.8 mW, over the 365 mW first planned.
     - minor
     - The limits carry 3.28 and 5.46 mW (650 / 595.2), and the power bar is 366 mW with leakage at most 16.2 mW (Malinau-PCL specification, section Power grid).
     - sign-off power and IR of both levels with the locked macro figures, and the summed IR at 1.25 times the new peak
     - closed: sign-off power at the workload is 357.43 mW against the 366 mW goal, the leakage goal passes (1.18 mW for the top's own cells and macros, 5.3 mW with the slices' own runs), and the summed IR drop is 1.78% on VDD and 2.23% on VSS at 1.25 times peak, all with 3.28 and 5.46 mW a macro (run release-2.0)
   * - R27
     - The plan said that release 1.4's model change was a patch, and the fold named only the RTL and the testbench, so the reference model would count a stall of four cycles as four where the RTL counts two slots.
     - did not hold
     - None needed. Release 1.4 had no model patch, and the reference model holds no counters: it gives each key's expected beats and its extra bank cycles, and nothing of slots, credits or stalls. The fold makes release 1.4's counter text the base text of the specification and the interface (Malinau-PCL interface, section Counters).
     - the folded testbench, which counts the events itself and at each counter check compares all six counters, and the difference of the two stall counters modulo 2^32, with its own counts
     - did not hold on checking: the model has no counter, and the folded testbench checks all six counters and their relation at each of its counter checks, exactly in the four-state RTL run and within a range at the ports where these cannot tell a slice's credit
   * - R28
     - The slice's 14 groups are 1% of 13,929 logic cells at global placement, and the rule adds a group past 14,000. A synthesis at 0.769 ns with more buffering can pass that, so a spare count held at 140 per slice would break the rule.
     - minor
     - Spares follow the specification's rule (at least 1% of logic cells at global placement, on the same grid), not a fixed count (Malinau-PCL specification, section Spare cells).
     - the layout targets check of spare groups at both levels
     - closed: the slice's 14,008 logic cells at global placement took 23 groups (230 cells, 1.15% of its 20,004 final logic cells), and the top's 18,841 took 28 (280 cells, 1.19%), and ``layout-targets`` passes both (run release-2.0)
   * - R29
     - The locked limits move to 0.769 ns while the project's copies hold 0.833 ns, so the lock check fails on every landing until they are copied, and a new sign-off run at release 1.4's commit fails the lock check in every configuration. The lock cannot go back to 0.833 ns, since no target is relaxed.
     - minor
     - The first landing of release 2.0 carries the limits, the period in ``design.json``, the ``func`` and ``bist`` constraints and the fold together, with misses listed in ``signoff/pending``. Release 1.4's recorded sign-off stands and is not run again, and 1.2 GHz parts come from release 2.0, with 64 ps more setup slack at that clock (Malinau-PCL specification, section Release history).
     - CI's lock check on the first landing, and the README's release table
     - closed: the lock check passes in CI from the first landing on (commit 2ed3d7d), and at release 1.4's commit (98e4c7a) the lock check (``signoff run --only lock``) fails in all three configurations on the two limits files and the testbench, as the finding expects; release 1.4's other checks were not run again
   * - R30
     - Bank b of slice s is table target 16 + 8s + b, but the 2K part's target field is 6 bits, so bank 0 of slice 6 (target 64) wraps or is refused and rules 3,072 to 4,095 cannot be loaded. The fail-map bit of slice s is 11 + s, so a bank fault in slice 5 sets bit 16, which is ``tbl_busy``, and software polling it hangs. The inject field cannot name macros 64 to 72.
     - serious
     - The 4K part's target field takes the 80 targets and its inject field macro 72, and the fail map moves to ``BIST_FAIL``, a register of its own (Malinau-PCL interface, section Malinau-PCL 4K).
     - the 4K testbench's runs that write and read bank 7 of slice 7, inject a BIST fault into macro 72, and poll ``STATUS`` after a fault in a slice-5 bank
     - closed: the 4K testbench's ``tables`` run writes and reads bank 7 of slice 7 (target 79) under traffic, ``apb_errors`` refuses targets 13 to 15 and 80 to 127, ``bist`` sees a fault in macro 72 set ``BIST_FAIL`` bit 16, and ``bist_inject``, after a fault in a slice-5 bank, polls ``STATUS`` with ``tbl_busy`` and ``tbl_dropped`` undisturbed and bit 14 of ``BIST_FAIL`` set; all pass in sign-off's bench, and ``make bist-mutant-top4k`` fails macros 64 to 72 with the inject field cut to six bits (run rc30-1)
   * - R31
     - With the clock port at the south channel, the slice pin corners lie about 113, 236, 376 and 498 um from it. Delay cells standing in for 385 um of wire would put the outer slices about 20 to 25 ps apart at FF, which with a slice's own 17 ps spread uses the 40 ps bound before the top's registers count.
     - serious
     - ``clk`` enters on the west edge within the spine, the tree's root sits at the spine's centre, mirror north and south branches reach the pin pairs matched by wire, the skew budget is split before layout, and the clock ECO holds the slice pins at SS and FF together (Malinau-PCL specification, section Clock tree and skew budget).
     - the flat skew check of the 4K hierarchy at SS, TT and FF in every mode, and the tree stage's report of slice pin arrivals at SS and FF
     - closed: run rc30-1's flat skew check read 44.0, 47.4 and 52.8 ps at SS, TT and FF against 40 ps; with the clock ECO holding the slice pins at SS and FF together, run rc30-2's ``make checks`` reads 30.1, 34.7 and 38.5 ps in every mode, and its sign-off passes
   * - R32
     - The record fan-out grows by about 185 um. The 2K top's share of that path is 335 ps and the slice's fixed need 306 ps, which leaves about 502 ps at 0.833 ns against about 480 to 490 ps of logic and buffered wire. The plan allowed a stage only in the merge, on the claim that a dispatch stage needs a ninth slice entry, which it needs only to keep the spare credit.
     - serious
     - One stage on the lookup path, at dispatch or in the merge, with an optional credit return register; the 16-cycle loop takes the spare credit and stands only while the workload measures 2.0 cycles per lookup. The boundary margins to the outer slices are derived before layout (Malinau-PCL specification, sections Pipeline and credit loop, and Boundary margins at 0.833 ns).
     - the 4K workload's rate and first match figures, the backpressure and conflict runs, and flat timing of the 4K hierarchy at SS
     - closed: the trial found no path that a layout change could not close, so no stage was added and the spare credit stays; the 4K workload measures 2.0 cycles per lookup and the first match at 21 cycles, the backpressure and conflict runs pass, and flat timing of the 4K hierarchy at SS passes with +24.6 ps (runs trial4k-1 to trial4k-3, rc30-1)
   * - R33
     - Every locked file must have an equal copy in the project. Release 2.0's commit has no copy of the 4K part's limits, so a new sign-off run there fails the lock check in every configuration, against the plan's claim that it passes.
     - minor
     - Release 2.0's recorded sign-off stands and its commit builds. The release record shows the lock failure with ``signoff run --only lock`` at that commit.
     - the lock check at release 2.0's commit, recorded in the release record
     - closed: at release 2.0's commit (f24869a) ``signoff run --only lock`` fails for ``pcl_slice`` and ``malinau_pcl`` on the one missing file, the 4K part's limits, and passes its other items; the other checks were not run again there
