Clock branches of release 1.3: where routing spreads the top's registers
=======================================================================

Run diagnosis-clock-1.3 reads release 1.3's top (run release-1.3, clean clone at f09f3ce) at four
points of the flow and at sign-off, to find where the hierarchy's clock skew of 43.0 ps at SS comes
from, against the clock tree's bound of 40 ps. The same reading of release 1.2's build (run
release-1.2, the layout flow's top before its functional ECO) stands beside it.

What was run
------------

``make diagnosis-clock-branches`` (``scripts/diagnosis.mk``) runs ``scripts/clock_branches.tcl`` in one
session at SS for each point and writes the tables with ``scripts/clock_branches.py``:

- ``built``: ``cts/built.odb``, the tree as built, on the placement's wire estimate;
- ``tree``: ``cts/tree.odb``, after the scan stitch and the tree stage's repairs, on the same estimate;
- ``groute``: ``route/ghold.odb``, the global routes once hold is repaired on them, read back from their
  guides;
- ``droute``: ``route/droute.odb`` with the flow's extraction of the detailed routes;
- ``signoff``: the final database with sign-off's own extraction at SS
  (``build/signoff/top_full/parasitics/SS.spef``).

A leaf group is the set of registers behind one clock gate or layout copy of it, or behind one plain
leaf buffer; spare flops are left out, as in the project's skew checks. The slices appear by their
clock pins, since they are timing views in these sessions; their registers lie inside the top's
range at sign-off (``make checks``, release-1.3: 409.9 to 439.2 ps against the top's 406.6 to
449.6 ps). Release 1.2 was read with ``DIAG_FLOW=1.2``, whose flow had no separate built tree.

Commands::

    make diagnosis-clock-branches DIAG_FLOW=1.3 DIAG_BUILD=<release-1.3 build> \
      DIAG_SIGNOFF_TOP=<release-1.3 build>/signoff/top_full DIAG_BRANCH_TABLE=runs/clock_branches_release_1_3_table.rst
    make diagnosis-clock-branches DIAG_FLOW=1.2 DIAG_BUILD=<release-1.2 build> \
      DIAG_SIGNOFF_TOP=<release-1.2 build>/signoff/top_full DIAG_BRANCH_TABLE=runs/clock_branches_release_1_2_table.rst

Both tables are generated files and are included at the end of this record.

Findings
--------

**Routing makes the miss, and the tree cannot see it.** On the placement's estimate the top's
registers spread over 22.5 ps as built and 22.8 ps after the stitch and repair. The tree builder's
own report gives 16.7 ps for the same tree, since it counts only the buffer tree's sinks. The detailed
routes spread them over 43.6 ps on the flow's extraction and 43.0 ps on sign-off's. The global routes
are no guide: read back from their guides they put every register 35 to 80 ps late and spread them
over 69.4 ps, so the flow has no point before detailed routing where the routed spread shows.

**It is regional and adds up along the deepest branches.** From the tree as built to sign-off the
groups west of x = 100 um, the field search and intake registers beside the west slices, move 15.8 ps
later on average, those in the centre 3.1 ps later and those east of x = 220 um 1.1 ps earlier. All
eleven plain leaves at x = 54 to 64 um (``clkbuf_leaf_47_clk`` to ``clkbuf_leaf_57_clk``) move 20 to
24 ps later, and the four leaves at x = 237 to 246 um (``clkbuf_leaf_39/40/45/46_clk``) 5 to 9 ps
earlier. Over the 651 tree nets the stage delay (driver input to latest load) changes by -8.6 to
+5.5 ps from the estimate to sign-off, with a mean of -0.1 ps: there is no bias in the estimate, but
each net's error adds up along a branch, and the west branches are the longest.

**The latest branch**, ``g_field[1].u_search/u_key6_gate.u_icg_copy1`` (34 registers, x = 58 um), has ten
nets from the port. It arrives 22.3 ps later at sign-off than as built, step by step at the path's
loads:

- the first four nets, which every branch of this half of the tree shares: +3.7 ps;
- ``clknet_2_0__f_clk`` (BUFx12f, fanout 3, 158 um of half-perimeter, 179 um routed on M6 and M7):
  +3.5 ps to its west load, against +0.1 ps to its east load;
- ``clknet_3_0__f_clk`` (BUFx12f, fanout 5, 70 um, 84 um routed): +3.1 ps;
- ``clknet_leaf_1_clk`` (BUFx12f, fanout 10, 82 um of half-perimeter, 145 um routed on M6 and M7,
  output slew 47 ps estimated and 54 ps extracted): +5.4 ps, the largest single step;
- ``clknet_leaf_6_clk`` and the gate (fanout 8 and 1): +3.2 ps together;
- ``clknet_0_..._u_key6_gate_u_icg_gclk1`` (BUFx12f, fanout 34, 38 um of half-perimeter, 78 um
  routed over M2 to M7): +3.4 ps.

**The earliest branch**, the plain leaf ``clkbuf_leaf_40_clk`` (13 registers, x = 246 um), arrives
8.7 ps earlier at sign-off than as built. It shares its first five nets with the latest branch
(+3.8 ps up to the east load of ``clknet_2_0__f_clk``), and its last four nets, mostly on M6 and M7
(``clknet_5_1__f_clk`` 232 um routed for 158 um of half-perimeter, ``clknet_leaf_40_clk`` 47 um for 39),
come out faster than estimated by 1.1, 3.0, 3.2 and 5.2 ps: their drivers' output slews fall from
53 to 46 ps and from 34 to 28 ps on the last two.

As built, these two branches stood 12.0 ps apart (415.3 and 427.3 ps); at sign-off they stand 43.0 ps
apart (406.6 and 449.6 ps), the 22.3 ps of the one and the 8.7 ps of the other added on. The paths'
tables and the table of tree nets whose stage delay changed most follow at the end.

**Release 1.2's route ECO did not take it back.** Release 1.2's tree spread over 24.4 ps on the
estimate, its detailed routes over 33.6 ps and sign-off read 33.3 ps. Its route ECO resized no clock
driver: the slow corner's slew sizing named ten data buffers and one flop, and no cell of the tree.
Routing added 9 ps there and 21 ps in release 1.3, because the per-net errors fell differently on the
two trees (release 1.2: west +5.1 ps, centre +2.2 ps, east -3.0 ps from the tree to sign-off). The
release 1.3 record and the specification said that release 1.2's route ECO had strengthened slow
branches; that was not so, and both are corrected in release 1.3.1.

**Conclusion.** The tree builder balances on the estimate, and a tighter bound gave the same tree
(release 1.3's fourth trial). The spread appears only on extracted detailed routes, so it is taken
back there, in a clock ECO on the routed database that reads each branch's arrival and changes the
branches that lie outside the bound. Since the error sits on the nets' wires, not on the tree's
structure, the ECO changes how fast a branch's buffers drive, not where they stand or how they are
wired: the threshold flavour of a buffer, whose layout is the same in each flavour. Its record is
the run record Clock ECO of release 1.3.1.

.. include:: clock_branches_release_1_3_table.rst

.. include:: clock_branches_release_1_2_table.rst
