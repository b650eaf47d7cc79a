Clock ECO of release 1.3.1: the top's skew taken back on extracted wires
======================================================================

The run record Clock branches of release 1.3 found that routing, not the tree, spreads the top's
registers: each routed clock net comes out a few picoseconds off the placement's estimate, with no
bias, and the errors add up along the deepest west branches (+22.3 ps on the latest branch) while
the east leaves come out up to 8.7 ps early. The global routes do not show it, and a tighter tree
bound gave the same tree. The fix therefore sits in a new stage after detailed routing,
``route/clock`` (``flow/top_clock_eco.tcl``), before the route ECO.

The stage
---------

On the flow's extraction at SS it reads every leaf group of the top (a clock gate or layout copy of
one, or a plain leaf buffer, with its registers; spare flops left out) and centres a window of 34 ps
(``clock_eco_skew``) on the mean arrival of the top's registers. For each group outside the window
it takes the highest tree buffer above the group below which every group lies outside on the same
side, and moves that buffer to the next threshold flavour: LVT to SLVT for late groups, LVT to RVT
for early ones. A change that pushes a group under it past the other edge, or gives a slower buffer
an output slew above the tree's 45 ps aim, is taken back. Rounds repeat until the spread fits.

The flavours of a cell share its layout, so no cell moves and no wire changes: the extraction stays
valid after the change, and the router has nothing to do. The buffers above a slice's pin, the
clock port buffers, the slices' and macros' tap and delay buffers and the clock gates are not
changed; nor is any cell resized, moved or added. The route ECO follows: its slow-corner session
repairs setup, and its fast-corner session times every scan input again on extracted wires and
gives any within the 7 ps scan hold margin delay cells of its own, which is the condition of
finding R18 for a clock change after the stitch.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause addressed
     - Flat skew at SS (sign-off extraction)
   * - release 1.3 (run release-1.3): slices aimed 10 ps behind the top's mean, no clock ECO
     - (the miss)
     - 43.0 ps
   * - development run clock-eco-1: the clock ECO at a 34 ps aim, with the top laid out again from its
       tree stage on release 1.3's placement (working tree of commit 1701c82)
     - per-net wire errors adding up along the west branches and the short east leaves
     - 33.5 ps; 29.9 TT, 32.3 FF
   * - run release-1.3.1: the same from a clean checkout of 1701c82 (run record Release 1.3.1)
     - as above
     - 33.5 ps; 29.9 TT, 32.3 FF, the same changes and figures as clock-eco-1

One attempt sufficed. The stage changed ten buffers in two rounds (``route/clock_changes.txt``), one
more pick being taken back in the first round:

.. list-table::
   :header-rows: 1

   * - Round
     - Buffer
     - Change
     - Groups below
   * - 1
     - ``clkbuf_6_0__f_clk``
     - BUFx12f LVT to SLVT
     - 11, the west plain leaves ``clkbuf_leaf_47_clk`` to ``clkbuf_leaf_57_clk``
   * - 1
     - ``clkbuf_0_g_field_1__u_search_u_key6_gate_u_icg_gclk1``
     - BUFx12f LVT to SLVT
     - 1, the latest gated branch
   * - 1
     - ``clkbuf_0_g_field_1__u_search__0413_``, ``clkbuf_0_u_table_entry_u_tree_gate_u_icg_gclk5``
     - BUFx12f LVT to SLVT
     - 1 each
   * - 1
     - ``clkbuf_leaf_60_clk``, ``clkbuf_leaf_10_clk``
     - BUFx8 and BUFx6f LVT to SLVT
     - 1 each
   * - 2
     - ``clkbuf_leaf_39_clk``, ``clkbuf_leaf_40_clk``
     - BUFx8 LVT to RVT
     - 1 each, east leaves
   * - 2
     - ``clkbuf_leaf_45_clk``, ``clkbuf_leaf_46_clk``
     - BUFx4 LVT to RVT
     - 1 each, east leaves

Before and after
----------------

Development run clock-eco-1; run release-1.3.1 gave the same figures. The flow's figures are the top's registers alone on the flow's
extraction (``scripts/clock_branches.tcl`` on ``route/droute.odb`` and ``route/clock.odb``, one session
a corner); the flat figures are ``make checks`` (``flat-timing``) on sign-off's extraction, every mode
alike:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1 (clock-eco-1)
   * - top registers, flow's extraction, SS
     - 43.6 ps (408.0 to 451.6)
     - 33.0 ps (412.3 to 445.3)
   * - top registers, flow's extraction, TT and FF
     - 33.8 and 34.3 ps
     - 30.1 and 32.2 ps
   * - hierarchy, flat, SS
     - 43.0 ps (406.6 to 449.6), FAIL
     - 33.5 ps (410.0 to 443.5), PASS
   * - hierarchy, flat, TT
     - 33.5 ps
     - 29.9 ps
   * - hierarchy, flat, FF
     - 34.2 ps
     - 32.3 ps
   * - top alone at sign-off (its ``clock_skew`` figure)
     - 42.2 ps
     - 36.1 ps
   * - scan inputs within 7 ps at the route ECO's fast-corner session
     - 1
     - 1
   * - hold cells feeding scan inputs at the top, on the 8 slice-to-top hops
     - 47 of 342, 2 stages
     - 47 of 343, 2 stages
   * - scan hops at sign-off, FF, ``shift``: capturing after launch, padded, hold cells on hops
     - 2,392, 33, 49
     - 2,393, 32, 49
   * - worst hop hold at sign-off, FF, ``shift``
     - +14.47 ps
     - +14.46 ps
   * - top setup at SS (sign-off)
     - +51.7 ps
     - +75.3 ps
   * - top hold at FF, SS and TT (sign-off)
     - +14.5, +38.4, +27.2 ps
     - +14.4, +25.7, +21.3 ps
   * - power at the workload (sign-off)
     - 327.02 mW
     - 327.03 mW

The hops were timed again by the route ECO's fast-corner session and listed at sign-off's extraction by
``make diagnosis-hops``; no hop captures more than 20 ps after it launches, as in release 1.3. Hold at
SS and TT falls by 13 and 6 ps at the top, since the faster west branches capture earlier, and stays
well above the 6 ps margin.
