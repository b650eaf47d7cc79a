Closure at 1.3 GHz
==================

The trial (run record Trial at 1.3 GHz) left three classes of miss at 0.769 ns: setup on input port paths at both levels, where hold buffers and the slice's port budgets took the time, and the hierarchy's clock spread. Each run below changed what the one before it showed, from a clean build folder of the development tree, and was judged on the final databases of both levels at SS (setup) and FF (hold) on the flow's extraction and on flat timing of the whole hierarchy (``scripts/flat_timing.tcl``, the same script as the project check ``flat-timing``). The figures are the development runs' own, rows closure20-1 to closure20-14 of ``runs/runs.csv``. Runs 7 to 9 stopped at the top's clock ECO (an error in its report, and two trees that we judged from the ECO's own figures), so they have no flat figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice setup
     - Top setup
     - Flat setup, hold
     - Flat skew SS, TT, FF (clk)
   * - trial
     - release 1.4's flow at 0.769 ns
     - -47.0
     - -15.0
     - -24.5, --
     - 68.8, --, --
   * - closure20-1
     - slice port budgets; hold repaired with SS and FF loaded; skew bound 38 ps, clock ECO aim 32 ps
     - +7.3
     - -5.8
     - -5.8, +12.0
     - 49.3, 41.2, 43.1
   * - closure20-2
     - threshold flavour policy; clock ECO takes clock gates; slices' clock pins levelled
     - met
     - -14.4
     - -11.8, +13.0
     - 30.6, 37.1, 40.8
   * - closure20-3
     - hold misses from input ports mended at their endpoints; slice outputs behind BUFx6f; ``pclk`` in the clock ECO
     - met
     - -0.7
     - -0.7, +13.7
     - 40.5, 40.0, 43.1
   * - closure20-4
     - slices' pins aimed from the top's latest register; top's flavour margin 20 ps
     - met
     - +0.1
     - +0.1, +13.7
     - 31.5, 34.2, 40.1
   * - closure20-5
     - hold session's setup derate 2.7; slices aimed 6 ps ahead
     - met
     - +21.8
     - +21.8, +11.4
     - 33.8, 31.6, 38.5
   * - closure20-6
     - slice's tree aimed at 18 ps
     - +8.2
     - met
     - +15.2, +10.2
     - 34.4, 37.7, 44.4
   * - closure20-7
     - clock ECO holds SS and FF
     - --
     - --
     - --
     - top alone 34.4 at SS, 44.4 at FF
   * - closure20-8
     - gate copies of four registers
     - --
     - --
     - --
     - top alone 47.0 at SS, 44.8 at FF
   * - closure20-9
     - clock ECO by leaf cell, under gates too
     - --
     - --
     - --
     - top alone 38.6 at SS, 41.5 at FF
   * - closure20-10
     - gate copies of eight registers again, leaf by leaf
     - met
     - met
     - +15.2, +10.2
     - 32.5, 37.1, 44.6
   * - closure20-10b
     - gate copies of two registers
     - met
     - -100.4
     - -101.1, +7.9
     - 31.3, 28.7, 32.4
   * - closure20-11
     - the table answer gate not copied
     - +8.2
     - +26.6
     - +15.2, +13.7
     - 36.3, 32.5, 34.5
   * - closure20-12
     - recovery one flavour at a time; the top's older SLVT step removed
     - met
     - met
     - +15.2, +14.2
     - 41.0, 37.4, 37.5
   * - closure20-14
     - the top's tree starts later where the slices' lead falls short
     - met
     - met
     - +15.2, +13.2
     - 30.4, 28.0, 33.4
   * - closure20-15
     - the slice's test enables sized on extracted wires
     - +7.9
     - +11.4
     - +11.4, +11.0
     - 31.5, 27.2, 30.9

All slacks and spreads are in ps; "met" means no failing endpoint at the level.

What each run found
-------------------

closure20-1. With the slice's budgets derived from flat timing and hold repaired in a session that also holds SS, the slice met setup (+7.3 ps) and its port paths lost their hold buffers. The top's one miss was a search path, ``key2_high`` to ``tree_addr`` in ``g_field[1].u_search``: 17 cells, 11 of them logic, all SLVT, launched by an RVT scan flop with 113 ps of clock to output. The flow's repairs may not touch the scan flops, so no repair could take that flop faster. The top's tree spread 56.4 ps before its clock ECO and 36.1 ps after it, with three gated groups still late and every buffer below their gates already SLVT.

closure20-2. The flavour policy (``flow/flavours.tcl``) may take flops faster as well as logic, and it moved 760 slice and 4,579 top cells back towards RVT where they had 60 ps or more. The search path did not miss again, in this run or later ones, though we did not trace which change took it back. The clock ECO, now free to change a clock gate's flavour, brought the top to 30.6 ps. Two new misses showed: ``tw_ack`` of a slice reached the top's answer gate 14.4 ps late, because the slice's ``BUFx2`` port buffer drove 27 fF of the top's wire with a slew of 232 ps and 438 ps from the slice's clock pin; and ``pclk``'s registers spread over 45.7 ps, one gated copy's registers lying 52 um from their gate.

closure20-3. Hold misses from input ports now got delay cells in front of their own endpoints (17 in the slice, 851 in the top), the slice's outputs a ``BUFx6f``, and ``pclk`` its own pass of the clock ECO (17.7 ps). What was left was the slices' registers, 7 to 10 ps behind the top's mean after the tree stage's delay buffers, which each move 22 ps.

closure20-4. Aiming each slice's latest register at the top's latest one put the hierarchy at 31.5 ps at SS but 40.1 ps at FF. The top's setup fell to +0.1 ps, because the fast corner's hold session put buffers on a table crossing path whose setup at SS it reads with data delays doubled; a ``BUFx2`` takes 29 to 33 ps at SS against 11 to 12 ps at FF.

closure20-5. The hold session's setup derate of 2.7 kept the top at +21.8 ps. The slices, aimed 6 ps ahead of the top's latest register at SS, still ended 0.5 ps over the bound at FF: the pins of the two slices that lie 110 to 125 um from their tap came out 7 ps later than the other two at FF while level at SS, since wire delay does not scale with the corner as cell delay does.

closure20-6. The slice's tree aimed at 18 ps spread its registers over 20.9 ps at SS and 17.0 ps at FF (26.2 and 25.3 before). The top's own tree came out wider this time, 61.1 ps before its ECO, and the ECO, which read SS alone, left it at 34.4 ps at SS and 44.4 ps at FF: the late groups' delay was mostly wire, which the faster buffers did not take back at FF.

closure20-7. The clock ECO now held SS and FF in one session and moved a group only when it lay outside the window on the same side at every corner where it was outside at all. It stopped with six groups late at FF and no cell left to change: gate copies of 8 to 12 registers sat between register halves 80 um apart, since a group under 16 registers was not split, and their far leaves were already SLVT.

closure20-8 and closure20-9. Copies of four registers gave a tree that spread 72.1 ps before the ECO, with one copy of six registers spread over 15 ps by itself, and the ECO, taking groups by leaf cell from closure20-9 on, still ended at 38.6 ps at SS.

closure20-10 and closure20-10b ran side by side. With copies of eight registers the hierarchy stayed at 44.6 ps at FF; with copies of two it came to 31.3, 28.7 and 32.4 ps, but the table answer gate's copies now spread over the spine, and their gating checks, whose enable comes from the slices' ``tw_ack`` late in the cycle, missed by 100 ps at SS.

closure20-11. With the answer gate left whole and every other gate copied down to two registers, every target was met at both levels and flat: setup +8.2 ps (slice) and +26.6 ps (top) on the flow's extraction, +15.2 ps flat, hold +13.7 ps at FF, skew 36.3, 32.5 and 34.5 ps.

closure20-12. Two corrections to the flavour policy (a cell moves one flavour at a time in recovery, and the top's route ECO lost an older step that took near paths straight to SLVT) gave another tree, in which the slices' registers lay 10 ps behind the top's latest, with every buffer that serves a slice alone already SLVT: 41.0 ps at SS. The tree stage had reported the cause: the slices' lead was 24 ps short, since the earliest net a slice's pin can hang on, the port buffer's, came later than the top's register mean less the slice's insertion delay.

closure20-13 moved the tree stage's aim for the slices (an offset ahead of the top's mean), which changed nothing, since no slice took a delay buffer.

closure20-14. The tree stage now puts delay buffers between the port buffer and the top's tree root when the slices' lead is short, so that the top's registers start later and the slices keep their pins: one buffer of 22 ps for 24.2 ps short. The hierarchy spread over 30.4, 28.0 and 33.4 ps at SS, TT and FF, with setup +15.2 ps and hold +13.2 ps flat.

closure20-15. A sign-off run of closure20-14's slice failed its electrical check: an inverter that the tree stage's repair had put in the ``scan_en`` tree drove 17 scan enables at 344 ps at SS against 320 ps, since the functional constraints hold ``scan_en`` and no repair saw that net. The slice's route ECO now sizes such drivers on extracted wires with the test inputs' case analysis lifted, as the top's already did (one inverter to ``INVx3``), and sign-off's electrical check of the slice passed. The hierarchy then spread over 31.5, 27.2 and 30.9 ps, with setup +11.4 ps at SS and hold +11.0 ps at FF flat, and the slice's own setup +7.9 ps. This is the configuration of release 2.0's sign-off run.

Not checked in these runs
-------------------------

The development runs were judged by the flow's extraction and the project's flat timing, not by sign-off; sign-off's own figures are in the record of release 2.0. Power, IR, scan and BIST were left to that run.
