First placement of both levels
==============================

The first synthesised netlists (``LANES = 3``) were taken through floorplan, power grid, scan
replacement, global placement, scan stitching and detailed placement with ``make place``, and the
slice's abstract and timing views were written from its placed database for the top. Timing is
setup at SS (0.63 V, 100 C) with the functional constraints, 25 ps of uncertainty and 5% derates,
on ideal clocks, as no clock tree exists yet. The top times each slice by the slice's view of its
own placement.

Floorplans
----------

================================ ============================ ===================================
Figure                           Slice                        Top
================================ ============================ ===================================
Netlist cells, flops             15,776, 4,274                13,595, 4,175 (slices as blocks)
Die, um                          153.36 x 110.16              323.03 x 324.81
Core, um                         151.20 x 108.00 (1.40:1)     318.71 x 320.49
Start utilization                51.9% (after the scan swap)  slices, macros and cells 82%
Macros                           8 banks, pins to channels    4 slices, 4 trees, 5 records
Channels                         3 of 16.96 um between banks  11.976 um between slices
Spine                                                         100.17 um
Placed cells, taps aside         17,418                       19,852
Scan chains                      2 of 2,137 flops             8 of 450 to 451 flops and a slice
                                                              chain each, 1 of 511 APB flops
================================ ============================ ===================================

In the slice, two banks stand on the west edge (MY) and two on the east edge (R0) above the pin
corner, and four along the north edge, back to back in pairs. Each bank's pin edge faces a channel
of 16.96 um, wide enough for rows that take taps. The ports sit on the south edge: dispatch, hits,
clock and reset over its last 40 um to the east, the test ports in the 10 um next to them, and the
table ports along the rest.

In the top, slice 0 stands north-west in R0, slice 1 north-east in MY, slice 2 south-west in MX and
slice 3 south-east in R180, so every slice's ports face the spine and its dispatch corner the die
centre. The tree columns (fields 0 and 1 in MY, fields 2 and 3 in R0) face each other across a
20 um channel in the west of the spine, and the five record macros stand back to back in pairs
from the east tree column to the middle. The 62 synchroniser flops stay without scan.

Timing at SS
------------

========================== ============ ============ ============ ============
Stage                      Slice WNS    Slice TNS    Top WNS      Top TNS
========================== ============ ============ ============ ============
Global placement           +52.8 ps     0            -114.0 ps    -2,328 ps
Scan stitched              +48.0 ps     0            -124.4 ps    -3,402 ps
Detailed placement         +53.7 ps     0            -74.9 ps     -1,227 ps
========================== ============ ============ ============ ============

The slice meets the target of a worst slack of -42 ps with room. The top misses it at global
placement by 72 ps. Its failing endpoints by unit, at global placement:

================ ========= ========== ===================================================================
Unit             Failing   Worst, ps  Worst path
================ ========= ========== ===================================================================
u_table_entry    30        -114.0     g_field[0] tree macro ``rd_out[60]`` to ``tbl_rdata[60]``
g_field          18        -103.3     g_field[1] ``key2[1]`` to ``tree_addr[0]``
u_record_read    3         -28.4      ``u_control.u_bist/record_bist_inject[1]`` to record ``group_fail[5]``
u_intake         4         -21.2      ``key_valid`` to ``credit[2][2]``
u_control        2         -14.8      ``u_counters/counters[32]`` to ``counters[63]``
================ ========= ========== ===================================================================

The same top netlist placed once before, with the slice's M6 bands 1.1 um lower and so slightly
different slice views, read -93.2 ps at global placement and -59.9 ps after detailed placement. The
top's worst paths are wire-bound and move by some 20 ps from one placement to the next, but the
units that fail stay the same.

Diagnosis
---------

- The table read-back takes the tree macro's output straight into the read-data multiplexer of
  ``u_table_entry``, which sits near the record macros, because it also gathers the records' and
  the slices' read data. From tree 0, the farthest, the path is the macro's 240 ps, about 400 ps of
  buffered wire over some 105 um and 190 ps of multiplexer (from the earlier placement)::

    239.8  239.8 v g_field[0].u_search/u_tree/g_64x256.u_macro/rd_out[51] (fakeram7_64x256)
     36.4  276.2 v g_field[0].u_search/u_tree/max_length7160/Y (BUFx2_ASAP7_75t_R)
     ...      (nine more buffers)
     37.4  638.7 v g_field[0].u_search/u_tree/max_length7169/Y (BUFx3_ASAP7_75t_R)
     64.8  859.5 v u_table_entry/_1609_/Y (AO332x1_ASAP7_75t_L)
                -93.2   slack (VIOLATED)

  No placement brings every macro near one multiplexer. The word is already registered beside
  each tree for the lookup (level-one and level-two words), so the fix is in the RTL of the field
  search and the table entry: read back from that register, one cycle later.
- The level-two compare of ``g_field`` runs from one key register through 20 cells to
  ``tree_addr``. The register drives the seven comparators through a single buffer (17 fF, 140 ps
  of slew), and the comparators are ripple chains of OA332 and AO332 cells. The key register wants
  a copy for each comparator, and the compare fewer levels.
- ``record_bist_inject`` crosses from the BIST control to the record wrappers' compare in one
  cycle. It is quasi-static, and a register beside the records takes the distance out.
- ``key_valid`` arrives 330 ps into the cycle and passes a chain of three full adders into the
  credit counters of ``u_intake``. The counters should count from the registered handshake.
- The 64-bit counter in ``u_counters`` misses by 15 to 18 ps, its carry chain over the upper word.

The scan stitch adds the chain nets before their repair, so the slices' scan outputs miss in the
functional mode at that stage (``u_slice0/scan_out[1]`` to ``scan_out[1]``, -71.0 ps). Detailed
placement buffers them. The functional constraints budget the scan ports, which the limits give a
budget in shift mode only.

Checks
------

``make check-floorplan`` passed on both levels (34 and 55 checks). It was seen to fail on a copy of
the slice's DEF with bank 0 turned from MY to R0::

    FAIL g_bank\[0\].u_bank/u_sram/g_256x64.u_macro (R0) has its west pin edge toward the logic (blocked by core edge)
    1 failures

The early sign-off run on each placed DEF passed lock, placement (taps), exceptions and
constrained, and failed sdc, where the port entries of the limits do not match the budgets that
the constraints give in each mode.

The whole flow of both levels, views, drop analysis, pictures and checks took 169 s on four threads
from a clean build folder, and no session used more than 0.7 GB.

Not checked
-----------

Hold, the clock tree and routing. Timing with ideal clocks only, and the top's with the slices'
placement views.
