First synthesis and the choice of LANES
=======================================

The first syntheses of both levels set ``LANES``, the number of chunk positions that one slice pass
fetches and ANDs. The plan takes the setting, within the 2 to 3 that the statement of work accepts,
that brings the total nearest 116,000 placed cells (four slices and the top's own logic). The design
review (R3, R8) keeps the estimates of 25,000 cells per slice and 16,000 for the top as the planned
size, and asks for the synthesised counts at both settings.

Both levels were synthesised for ASAP7 at SS (0.63 V, 100 C) with the 833 ps clock and the
functional constraints of each level, with ``make synth`` for ``LANES = 3``. For ``LANES = 2`` the
same script read a copy of the package with that one value changed. The top holds the slice as a
black box, so its count is its own logic with the nine tree and record macros and the four slice
instances.

Cell counts
-----------

=========================== ============ ============ ============ ============
Figure                      Slice, 3     Slice, 2     Top, 3       Top, 2
=========================== ============ ============ ============ ============
Cells (macros included)     15,776       12,013       13,595       13,595
Registers                   4,274        3,465        4,175        4,175
Clock gates                 31           26           76           76
Inverters                   2,041        1,554        2,626        2,626
Area, um2 (macros included) 8,053.1      7,466.9      15,113.2     15,113.2
Area of cells, um2          2,549.3      1,963.1      2,163.9      2,163.9
SLVT share of cells         1.4%         1.0%         3.2%         3.2%
Slack by the estimate, ps   1            0            5            5
=========================== ============ ============ ============ ============

The top's logic does not depend on ``LANES``, and both of its runs gave the same netlist.

====================================== =========== ===========
Total (4 x slice + top)                LANES = 3   LANES = 2
====================================== =========== ===========
Synthesised cells                      76,699      61,647
Share of 116,000                       66%         53%
Slice against its 25,000 estimate      63%         48%
====================================== =========== ===========

The top's own logic is 85% of its 16,000 estimate. Placement adds port buffers and timing repair to
these counts, and the clock tree and hold repair add more later. The first placement of both levels
(``LANES = 3``, before the clock tree) gives this growth. It placed an earlier slice netlist of 15,171
cells, from before the last edits of the slice's RTL:

=============================== =========== =========== =========
Cells                           Synthesis   Placement   Growth
=============================== =========== =========== =========
Slice, taps aside               15,171      16,694      10%
Top, taps aside                 13,595      19,651      45%
Total, 4 x slice + top          74,279      86,427      16%
Total, tap cells included       ..          98,562      ..
=============================== =========== =========== =========

Most of the top's growth is 6,051 buffers on its long wires. With the slice's growth of 10%, the
present slice would place about 17,350 cells at ``LANES = 3`` and 13,200 at ``LANES = 2``, for totals
of about 89,100 (77% of 116,000) and 72,500 (63%). ``LANES = 3`` comes nearer to 116,000 at any
growth up to 67%. It is also the only setting at which a lookup with three surviving positions takes
one pass, so that the rate target can be met. We keep ``LANES = 3``.

The slice's cells by unit at ``LANES = 3`` show where the size goes. The crossbar carries
``5 x LANES`` operands of 64 bits, so it shrinks most at ``LANES = 2``.

================ =========== ===========
Unit             LANES = 3   LANES = 2
================ =========== ===========
crossbar         5,349       3,570
encoder          3,298       2,224
scheduler        1,716       1,132
input            1,540       1,563
banks (8)        1,213       1,211
slice level      1,051       781
address          922         842
table            357         357
hit FIFO         185         189
memory BIST      145         144
================ =========== ===========

The top's cells by unit are field search 4,221 (four copies), control 3,640, table entry 1,365,
record read 1,359, merge 900, tag FIFO 362, intake 248, dispatch 89 and the protocol delay 24, with
1,387 at the top level.

The top was first built with 13,007 cells. Synthesis then noted that a four-state simulation of that
netlist would show x at ``match_hit`` and nine other points where the RTL has a value, because a
choice with equal arms had become gates that pass the x of its select. Since the project's own
four-state netlist simulation must show no unknown control output after reset, synthesis now builds
such choices as the RTL reads them (FLOW-060), for 588 more cells and 0.3% more area. The slice was
unchanged by it.

Timing of the netlists
----------------------

The synthesis estimate counts wires, the clock tree and the port buffers that layout will add, and it
meets the clock at both levels with 0 to 5 ps to spare, since synthesis trades all spare time for
area. Synthesis runs with 5% more late derate than the constraints, as room for placement. The top's
latest path by the estimate is the root compare of the field search::

    Path from u_intake/key[48]$_DFF_P_/QN to g_field[1].u_search/tree_addr[0]$_DFF_P_/D:
      starts at 13.151, arrives at 770.319, is needed at 775.098, slack 4.779

The slice's latest path by the estimate forms the chunk addresses at edge 11, from the head of the
dispatch FIFO::

    Path from u_input/u_fifo/head_data[8]$_DFF_P_/QN to u_address/read_bank[16]$_DFF_P_/D:
      starts at 12.738, arrives at 794.524, is needed at 795.377, slack 0.853

An earlier version of the slice's RTL left some 380 ps of a build for speed unused. The present one
gives no such note, so the address generation is now near the period by its logic.

The netlists were also timed in OpenSTA at SS with the functional constraints, ideal clocks and no
wire load. Nets that synthesis leaves to layout to buffer are timed unbuffered there. The runs table
gives these figures for the synthesis rows.

====================================== =========== ========= ===================================
Worst path by unit (LANES = 3)         Slack, ps   Cells     Note
====================================== =========== ========= ===================================
slice: ``tw_valid`` to input FIFO      -66.2       9         port net with 85 loads, unbuffered
slice: ``rst_n`` to memory BIST        49.6        6
slice: ``hit_ready`` to hit FIFO       72.3        11
slice: scheduler to scheduler          121.6       17        pass end
slice: input FIFO to address           128.8       19        chunk address, edge 11
slice: hit FIFO to encoder             141.4       13
slice: encoder to hit FIFO             156.7       15
slice: encoder to encoder              161.1       16        multi-hit priority
top: ``match_ready`` to merge          54.0        6         output register load
top: counters increment                129.7       26        32-bit counters
top: intake key to tree address        133.6       23        edge 1, root compare
top: field search root to tree address 142.2       20
top: merge to merge                    156.1       13
top: intake to field search interval   158.6       20
top: merge to tag FIFO                 166.8       15
====================================== =========== ========= ===================================

The slice's worst path ends at the dispatch FIFO's occupancy count, which ``tw_valid`` updates
through seven gates after the 450 ps that the slice's budget leaves outside::

    450.0  450.0 ^ input external delay
    126.6  576.6 ^ tw_valid (in)                                    85 loads
    ...
    17.2   845.9 ^ u_input/u_fifo/_2120_/Y (AND2x2_ASAP7_75t_SL)
                   u_input/u_fifo/store_count[2]$_SDFF_PP0_/D      slack -66.2

The 85 loads of that port alone take 127 ps unbuffered. Placement buffers the net, but this path stays the slice's
tightest at the port, and registering the valid before the count is updated would relieve it.

What was not checked
--------------------

- Placed cell counts after the clock tree and hold repair, which the first placement does not have yet.
- Timing with placement wires: the figures above rest on the synthesis estimate and on OpenSTA without
  wires.
- The top's paths through the slices were timed only against a first slice view at SS, written before
  the slice was routed. Paths into the slices (the worst is ``rst_n``, 116.5 ps) met it with no wire load.
