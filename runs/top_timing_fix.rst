Top timing fixed in the RTL
===========================

The integrated top (field search with counted compares, table read-back, merge and control) was
synthesised and placed with ``make place``. Timing is setup at SS with the functional constraints,
25 ps of uncertainty, 5% derates (10% on the macros) and ideal clocks, before any clock tree. The
slice was placed again first, after the BIST controls were registered beside each macro, and its
views were written for the top from that placement.

Before
------

The top missed the target of -42 ps by 96 ps at global placement and by 142 ps after detailed
placement. The failing endpoints, by unit, at global placement:

================ ========= ========== ===================================================================
Unit             Failing   Worst, ps  Worst path and cause
================ ========= ========== ===================================================================
u_table_entry    44        -138.2     tree macro ``rd_out`` across the spine into the read-back mux
u_record_read    3         -88.7      BIST ``expected`` from the central controller into the compare
g_field          9         -88.0      key mux, 14-fanout buffer, seven compares and a full-adder count
u_control        5         -61.5      32-bit counter add
u_intake         2         -34.4      ``key_tag`` through a load-enable mux
u_merge          1         -28.6      ``hit_rule`` of slice 0 into the head buffer's mux
================ ========= ========== ===================================================================

After detailed placement the field search was worst (-184.5 ps): the count of the seven compare
bits had been mapped onto full-adder cells, one of which took 196 ps on its sum output.

Fixes
-----

All of them are in the RTL. The plan's pipeline edges are unchanged, so the first match is still
taken at edge 21.

- Field search: level one and level two have their own compare sets, each fed by its own copies of
  the key field, so no multiplexer or wide buffer sits in front of the comparators. Each compare
  is a balanced tree of less-than and equal flags, and the seven compare bits are counted as two
  sums of three plus the last bit. The level-two address chooses between two registered values.
- Table read-back: the tree word is registered beside the trees before it crosses the spine, which
  adds one cycle to a tree access and none to a lookup.
- BIST: the controllers issue their compare controls with the read, and each wrapper registers the
  select and the compare controls beside its macro.
- Counters: each is four 8-bit parts with registered carries, and the snapshot copies part k at k
  edges after part 0, so all six counters are still cut at one edge.
- Intake: the tag is copied once more before the tag FIFO, and a key's credit is taken one edge
  after its handshake, with the pending spend counted, so the credit count is unchanged cycle for
  cycle. ``key_valid`` now reaches only a few flops.
- Merge: the slices' hit pins reach the head registers by wire alone, behind clock gates.

After
-----

=========================== =========== =========== =========== ===========
Stage                       Slice WNS   Slice TNS   Top WNS     Top TNS
=========================== =========== =========== =========== ===========
Global placement            +27.9 ps    0           +6.3 ps     0
Scan stitched               +25.1 ps    0           -129.3 ps   -876.6 ps
Detailed placement          +36.5 ps    0           +36.5 ps    0
=========================== =========== =========== =========== ===========

Both levels are now inside the target at global and detailed placement. The dip after stitching is
the scan wiring's load on the key flops that feed the root compare, before the repair that runs
with detailed placement. The root compare is the top's closest path at global placement.

=============================== ============= ============= =============
Figure                          Slice         Top           Total
=============================== ============= ============= =============
Synthesised cells               16,192        18,406        83,174
Placed cells, taps aside        17,986        24,112        96,056
Tap cells                       2,017         4,128         12,196
SLVT share of placed cells      2.3%          1.6%
Utilization after placement     53%           83% (slices and macros included)
=============================== ============= ============= =============

The top's synthesised count grew from 13,595 to 18,406 with the second compare set, the key copies,
the tree read-back register and the pipelined counters. It is now above its estimate of 16,000 and
below the ceiling of 32,000. Placed, the design holds 96,056 cells without taps against the planned
116,000.

The IR estimate of this run (every net switching a quarter of the cycles, macros at the limits'
powers, typical corner) gives 0.20% drop in the slice against its 0.6% and 1.26% in the top against
its 1.8%. It rests on the macros' abstract views and an assumed activity, so it is an estimate.

Not checked in this run: hold, the clock tree, routing, and the other modes and corners.
