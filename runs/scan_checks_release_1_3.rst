Scan and floorplan checks of release 1.3
========================================

Release 1.3 stitches the scan chains after the clock tree (``cts/stitch.odb``), so the placed
database no longer holds chains, and it places groups of spare cells whose two scan flops are tied
low and stay off the chains. The project's chain checks read the placed layout and counted every
flop with a scan input, so CI failed and a spare flop would have failed as a flop on no chain. This
run moves the chain checks to the tree stage, teaches them the spares, and adds the release 1.3
targets to the layout targets.

Run checks-1.3 built both levels from synthesis to their final databases at commit 4e0a95d with the
route ECO fix below (``make slice-final``, then ``make top-final``), in an empty build folder. The
slice took 1 minute 16 s. The top's first attempt stopped in the route ECO after 4 minutes 39 s, and
the rest of the top took 2 minutes 33 s once it was mended. Every figure below comes from that build unless a line says otherwise. The flow's own reports of
its final databases, in the functional mode, give these figures, which the sign-off command has not
confirmed:

=========== ================ =============== ============== ===========
Level       Setup at SS      Hold at FF      Router markers Cells
=========== ================ =============== ============== ===========
pcl_slice   +13.0 ps         +11.6 ps        0              19,045
malinau_pcl +23.4 ps         +13.3 ps        0              25,241
=========== ================ =============== ============== ===========

What the checks read
--------------------

=========================== ====================================== ============================================
Check                       Before                                 Now
=========================== ====================================== ============================================
``ci-flow``                 ``place/dplace.odb``                   ``cts/tree.odb``, tree, stitch and repair
``check-floorplan-*``       ``place/dplace.def`` for all           floorplan on ``place/dplace.def``, chains on
                                                                   ``cts/tree.def`` and ``cts/scan_chains.txt``
``scan-shift-*``            ``place/dplace.v``, place/ record      ``cts/tree.v``, ``cts/scan_chains.txt``
``scan-shift-final-*``      place/ record                          ``cts/scan_chains.txt``
``equiv-slice-placed``      ``place/dplace.v``                     ``cts/tree.v``
``xcheck``                  ``place/dplace.v``                     ``cts/tree.v``
``early-slice``             ``place/dplace.def``                   ``cts/tree.def``
=========================== ====================================== ============================================

The chain part of the floorplan check now also compares each traced chain with the stitching
record element by element, as the final-netlist trace already did. The hand-off reads neither the
record nor the placed netlist, so it is unchanged.

The early sign-off check takes the tree stage's DEF. On the placed DEF it passed, but with the note
``4298 scan pins have no driver yet, which only an early run allows`` and 15,006 timed endpoints, so
the scan ports' paths and the exceptions on them were not judged. On ``cts/tree.def`` it passes with
27,906 timed endpoints in 95 s (``build/signoff/early_slice_tree``)::

    PASS  placement    2 of 2 items passed, 5 s
    PASS  constrained  26 of 26 items passed, 94 s
    PASS  exceptions   3 of 3 items passed, 94 s
    PASS  sdc          29 of 29 items passed, 94 s
    figures: timed_endpoints=27906 exceptions=9 excepted_endpoints=0

Equivalence of the tree stage's slice netlist with its RTL passes (``Verdict: EQUIVALENT``, 8 s).
The proof leaves registers unpaired, and the netlist has 4,349 register outputs against the
reference's 4,329. The 20 extra ones are the spare flops, which no compare point reads, because
their outputs are open and their inputs are tied, so they do not enter the proof.

Spares in the chain checks
--------------------------

A spare is known by its name alone. The floorplan check and ``tests/scan/netlist.py`` take the
prefix from ``spare_prefix`` in the level's flow settings. Spares are counted apart from the scan
flops and from the plain flops, and a check fails if:

- a spare flop lies on a chain,
- an input of a spare, other than a flop's clock, is not on a tie cell's net,
- an output of a spare, other than a tie cell's, drives anything,
- any other scan flop is on no chain or on two.

``tests/scan/chain_lengths.tcl`` reads the stitching records only, which never list a spare, so it
is unchanged.

=========== =================== =========================================== =============
Level       Spare cells         Tree stage's chains                         Final netlist
=========== =================== =========================================== =============
pcl_slice   100, 20 flops       2 chains, 4,298 flops, follow the record    ``SCAN PASS``
malinau_pcl 230, 46 flops       9 chains, 4,667 flops, follow the record    ``SCAN PASS``
=========== =================== =========================================== =============

Release 1.3 targets
-------------------

``scripts/layout_targets.tcl`` reads each level's final DEF, here the flow's own
(``make layout-targets SLICE_FINAL_DEF=build/pcl_slice/final/final.def
TOP_FINAL_DEF=build/malinau_pcl/final/malinau_pcl.def``). Its definitions:

- A hold cell is an instance whose name begins with ``hold`` or ``scan_hold``. It feeds a scan input
  when its output reaches an ``SI`` pin through buffers and delay cells alone.
- A slice-to-top hop runs from a slice's ``scan_out`` pin to the first ``SI`` pin of the top. Its
  delay stages are the hold cells on it, and they are left out of the top's 300. The repair
  buffers on these hops (10 on the eight hops, ``rebuffer`` and ``load_slew``) are not delay stages.
- Setup repair buffers are instances whose names begin with ``rebuffer`` or ``split``.
- Logic cells are the standard cells less fill, tap and decap cells and less the spares. We read
  "about 1%" as 0.5% to 2% of them.
- Every flop, latch and clock gate but the spares must lie within ``spare_reach`` (48 um, Manhattan)
  of a group's centre, the mean of the centres of its cells.

=================================== ============ ============================ ============================
Target                              Limit        pcl_slice                    malinau_pcl
=================================== ============ ============================ ============================
hold cells feeding scan inputs      100 and 300  42 of 271, PASS              1,429 of 1,611, FAIL
delay stages on slice-to-top hops   8            no such hop                  1, PASS
setup repair buffers                5,500, top   1,685, no limit              3,737, PASS
spare cells, share of logic cells   0.5 to 2%    100 of 18,945, 0.53%, PASS   230 of 25,011, 0.92%, PASS
sequential cells beyond reach, um   48           0 of 4,329, farthest 40.9    0 of 4,954, farthest 45.7
=================================== ============ ============================ ============================

The top's hold cells at scan inputs fail by far. 1,423 of them are ``scan_hold`` cells. The
global-route hold session placed 90, and the route ECO's fast-corner session added 1,333, one for
each scan input that it logs as short (``scan hold: 1333 scan inputs short of 25 ps``). The slice
stays under its limit with 42.

Bad inputs
----------

``make bad-inputs`` writes copies of the slice's tree-stage DEF and final layout with one fault each
(``tests/scan/bad_layout.tcl``), runs the checks on them and fails if any check passes. The count
targets, which no small fault exceeds, run on the real final layouts with each limit set one below
the layout's own figure. Every check failed as it must:

- ``SI`` of ``u_crossbar/g_operand[2].stored[5]`` taken off its net, floorplan check, then the
  final-netlist trace::

    FAIL chain 0 from scan_in to scan_out: 1074 flops, clock clk, last u_crossbar/g_operand\[2\].stored\[29\]$_DFF_P_
    FAIL chain 0 follows the stitching record (1074 elements traced, 2149 recorded, first difference at element 1074)
    FAIL every scan flop in exactly one chain (4298 flops, 1075 left out, 0 twice, first u_crossbar/g_operand\[0\].stored\[0\]$_DFF_P_)
    FAIL pcl_slice: chain 0: after 1074 elements net _0190_ reaches no scan input
    FAIL pcl_slice: 1075 scan flops on no chain, first u_crossbar/g_operand[0].stored[0]$_DFF_P_
    FAIL pcl_slice: chain 0 has 1074 elements and the stitching record 2149, first difference at element 1074

- ``spare_g00_c7`` renamed ``g00_c7``, floorplan check, then the final-netlist trace::

    FAIL every scan flop in exactly one chain (4299 flops, 1 left out, 0 twice, first g00_c7)
    FAIL pcl_slice: 1 scan flops on no chain, first g00_c7

- ``SE`` of ``spare_g00_c7`` taken off its tie net, floorplan check, then the final-netlist trace::

    FAIL spares (spare_*) tied and open: 100 cells, 20 of them flops (1 pins astray: {spare_g00_c7/SE is not tied})
    FAIL pcl_slice: spare spare_g00_c7 SE is not tied

- every spare group but ``g00`` removed, layout targets::

    FAIL 10 spare cells in 1 groups, 0.05% of 18945 logic cells, within 0.5% to 2.0%
    FAIL 3596 of 4329 flops, latches and clock gates beyond 48 um of a spare group's centre, farthest 143.5 um

- each count limit one below the figure, layout targets of the slice, then of the top::

    FAIL 42 of 271 hold cells feed scan inputs, at most 41
    FAIL 1 delay stages on the 8 slice-to-top hops, at most 0 (0 0 0 0 0 0 1 0 by hop)
    FAIL 1429 of 1611 hold cells feed scan inputs beside the slice-to-top hops, at most 1428
    FAIL 3737 setup repair buffers (rebuffer*, split*), at most 3736

The spare tie fault first passed the final-netlist trace, because an unconnected pin is missing
from the netlist and the trace took the pins from the netlist. It now takes them from the cell's
view.

Route ECO fix
-------------

The top's first build stopped in the route ECO's slow-corner session with ``can't read "flavour":
no such variable``. The slew sizing had taken ``u_slice2``, whose output pin drives a net over the
slew aim, for a cell to size, and its cell name has no threshold flavour. A hardened block now
counts as a driver with no stronger cell (``slew: u_slice2 (pcl_slice) at 338.3 ps has no stronger
cell``), and the top reached its final stage.

CI
--

``bash .ci/run`` with ``CI=true`` in a fresh clone of commit 55aa81d, with an empty build folder,
passed in 12 minutes 39 s (759 s), against about 15 minutes for release 1.2's CI. Other jobs of
this run shared the machine for part of that time.

========================================================== ==========
Step                                                       Time
========================================================== ==========
packages and lint                                          1 min 22 s
``bench-signoff`` (lock, design, bench, coverage, mutants) 7 min 41 s
``bench-4state``                                           14 s
``ci-flow``, synthesis to ``cts/tree.odb``                 19 s
``early-slice`` on ``cts/tree.def``                        64 s
``equiv-slice-placed``                                     4 s
``check-floorplan-slice`` and ``scan-shift-slice``         18 s
slice to its final views, ``early-top``                    1 min 37 s
========================================================== ==========

The floorplan check gave 39 passing lines and ``0 failures`` there, and the shift bench
``SCAN PASS``. The later commits on this branch change only checks that CI does not run.

Not run or open
---------------

- The sign-off command ran only as ``--early`` on the slice. Timing, hold and the other sign-off
  checks of this build were not run.
- The top's 1,429 hold cells at scan inputs miss the target of 300. The route ECO pads every scan
  input that lies within 25 ps of hold at FF, and the checks only count the result.
- The slice's spare share of 0.53% lies just inside our reading of "about 1%". A band of 0.75% to
  1.25% would fail it.
- This build placed 23 groups at the top, 7 of them beside flops out of the grid's reach, where the
  commit that added the spares gives 22.
- ``check-floorplan-top`` and ``scan-shift-top`` are outside CI as before. They pass on this build.
- The specification (section Test) and the integration notes (section Scan) still say that chains
  are stitched by location after global placement.
