Clock tree and routing of the top
=================================

Run top-1 took the top from detailed placement to GDS with ``make top-final`` and ran the whole
sign-off on it with ``make signoff-top``. The slices are the routed slice's final views (abstract
LEF, Liberty at SS, TT and FF with the tree's insertion delay, GDS). Setup is timed at SS and hold
at FF, each in a session of its own corner, and the routed stages on extracted wires.

Two floorplan changes were needed before the top routed without markers, and the run was made
with both. They are not part of the closure scripts:

- The stacked tree macros abutted, as the slice's banks once did, and the router left M4 markers
  at their common edge (``_3901_`` against ``g_field[2]`` and ``g_field[3]`` at y = 162.96 um). They
  now stand apart by the M4 wide-metal spacing, rounded up to the pin pitch (0.096 um).
- The south pins sat on M5 and M7, and the core grid's M7 straps run to the die edge. Twelve M7
  pins lay under a strap and shorted to it (``apb_addr[11]`` against VSS at x = 156.86 um), which
  also stopped the extraction. The south pins are now on M3 and M5.

Clock structure
---------------

The tree is built for the top's 4,737 register clock pins and 84 clock gates, with LVT buffers,
a skew bound of 40 ps and a slew aim of 60 ps. The tree and record macros and the four slices
leave the clock net first and are hung on branch nets of the tree afterwards, each behind a
BUFx12f at the tap and a buffer at its pin:

- A macro is hung where the driver leads the registers' mean by 80 ps, as in the slice.
- A slice is hung where the driver leads the mean by 60 ps plus the mean of its view's shortest
  and longest insertion delay (169.5 and 219.8 ps at SS, at 60 ps of clock slew). No branch net is
  that early, so all four hang on the net after the clock port's buffer.
- Taps go only on nets that drive buffers alone. A tap on a leaf net slowed the clock gates on it
  and the registers behind them.

The clock port is on the south edge, 110 um below the spine, and the channel between the
southern slices holds no rows. The port's driver alone gave that wire 240 ps of slew with the root
buffer and the slices' taps on it, so one BUFx12f takes the wire at the spine.

The flat picture adds each slice's insertion delay from its view to the arrival at its pin, after
the route ECO:

============================== ================ ================
Figure                         SS               FF
============================== ================ ================
Top registers, mean            368.4 ps         215.9 ps
Top registers, range           213.1 to 432.2   125.8 to 255.4
Slice pins                     144.8 to 173.1   79.1 to 101.0
Slice registers (flat)         295.0 to 393.0   173.1 to 234.5
Slice registers, from the mean -73.4 to +24.6   -42.8 to +18.6
Both levels, spread            219.1 ps         129.6 ps
Worst register clock slew      84.2 ps          65.4 ps
============================== ================ ================

The slices' registers lie within the top's own range at both corners, up to 73 ps before the top's
mean at SS. The spread is the top's own: its earliest registers are clocked 155 ps before its
mean at SS.

Timing
------

========================================= ========== ========== ========== ==========
Stage                                     Setup SS   TNS SS     Hold FF    Hold SS
========================================= ========== ========== ========== ==========
Tree, before repair                       -81.0 ps   -9,625 ps
Tree and setup repair                     +39.2 ps   0          -41.2 ps   -69.6 ps
Hold repair (764 buffers)                 +30.0 ps   0          +4.0 ps    +26.7 ps
Global route, before repair               -235.4 ps  -7,248 ps
Global route, after setup repair          -25.5 ps   -46.4 ps   -22.9 ps   -47.4 ps
Detailed route (extracted)                +23.7 ps   0                     -2.8 ps
ECO at FF (763 cells)                     -37.7 ps   -37.7 ps   +9.9 ps    -3.0 ps
ECO at SS (535 cells)                     +12.1 ps   0          +10.0 ps   +9.1 ps
========================================= ========== ========== ========== ==========

At TT the final database has +191.9 ps of setup and +22.0 ps of hold. The global route estimate
runs much worse than the extracted wires, because global routing took the spine's southern rows
round the crowded macro edges. Its repair added about 4,300 buffers.

Routing
-------

Signals route on M2 to M7, clock nets on M4 to M7. With a quarter of every layer held back, the
spine's southern rows overflowed by 1,519 gcell edges, 1,141 of them on M6. The spine carries the
lookup from west to east on the horizontal layers, so M4 and M6 now keep 10% in hand and M2 20%:

====== ========== ========== ======== ==========
Layer  Resource   Demand     Usage    Overflow
====== ========== ========== ======== ==========
M2     694,911    86,503     12.5%    19
M3     790,127    172,850    21.9%    2
M4     685,778    137,975    20.1%    7
M5     783,223    170,598    21.8%    30
M6     1,212,484  283,147    23.4%    35
M7     1,449,510  184,305    12.7%    14
====== ========== ========== ======== ==========

The 107 edges left over are each short by one or two tracks, beside the record and tree macros'
pin edges at x = 71, 105 and 171 um. Detailed routing closed them and ended with no markers in
5.3 minutes, and so did both ECO routes.

Run time
--------

On four threads: tree 25 s, hold repair 10 s, global route with its repair 1.5 min, detailed
route 5.5 min, each ECO 3 to 10 min, fill and views 1 min, GDS merge 1 min. No session used over
1.7 GB.

Sign-off
--------

The whole sign-off ran on the final DEF and GDS in 30 minutes and ended ``SIGNOFF FAIL``. Setup
and hold pass in every mode and corner, and so do routing, DRC, LVS, the grid and IR drop:

=============================== ================ =====================================
Figure                          Value            Limit
=============================== ================ =====================================
Setup, worst (func, SS)         +17.2 ps         0
Hold, worst (func, FF)          +9.1 ps          0
Clock latency, skew             365 ps, 42.0 ps  
Port skew                       12.2 ps          30 ps
Clock pin slew at TT            69.6 ps          60 ps
IR drop                         1.64% (11.5 mV)  1.8%
Power                           80.8 mW          (75.3 mW in macros and slices)
Router markers, DRC, LVS        0, pass, pass
=============================== ================ =====================================

The failing checks, each with its cause::

    FAIL  equiv, rtl   4666 of 4728 registers' next states differ ... scan that the synthesised
                       netlist lacks goes in [[inserted]]
    FAIL  structure    2 unread inputs not listed under [[allow]]: apb_addr[0], apb_addr[1]
    FAIL  crossings    753 crossings with no [[crossing]] entry (func and bist)
    FAIL  clocks       slew/func/TT: 69.613 ps (at most 60), u_control.u_table_cdc/g_data[5].value[0]/CLK
    FAIL  electrical   slew/func/SS: 67 pins over; worst u_control.u_apb/g_stage[4].u_gate.u_icg/SE
                       0.4715 ns (at most 0.32)
    FAIL  levels       pcl_slice: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for malinau_pcl

- The configuration had no ``[[inserted]]`` entry for the scan chains, which are stitched in the
  layout. It has one now, holding ``scan_en`` at 0.
- The clock gates' test enables come from ``scan_en``, which every mode holds by case analysis.
  24 of them hang on one BUFx5 of the placement's buffer tree, spread over the die. The clock tree
  stage now repairs the nets of the test inputs with their case analysis lifted, which did not
  cure it (top-2 below).
- One register clock pin is 9.6 ps over the limit at TT. The tree now aims at 45 ps at SS.
- The slice's GDS was judged by its own sign-off in its own build, and the levels check looks
  for that run in this one.
- ``apb_addr[1:0]`` and the crossings belong to the RTL and its configuration entries.

Second run
----------

Run top-2 took the same placement through the stages again after three changes: the tree aims
at 45 ps of slew, the test inputs' nets are repaired in the tree stage with their case analysis
lifted, and pclk gets a buffer at the spine. A slice's insertion delay is
now read at the 10 ps of slew at its own pin buffer, which moved the slices 7 ps earlier.
That repair added 143 buffers on 72 nets but left the 24 clock gate enables on their one buffer,
whose routed net reaches 0.50 ns of slew at SS. Its slew on placement wires was not looked at.

========================================= ============ ============
Figure                                    top-1        top-2
========================================= ============ ============
Tree, setup SS after repair               +39.2 ps     +43.8 ps
Hold FF before and after hold repair      -41.2, +4.0  -50.9, +1.5
Global route overflow (edges)             107          88
Global route, setup SS after repair       -25.5 ps     +40.7 ps
Detailed route, setup and hold SS         +23.7, -2.8  +56.9, +15.5
Router markers                            0            0
ECO, cells added at FF and SS             763, 535     1,026, 0
Final setup SS, hold SS                   +12.1, +9.1  +56.8, +29.1
Final hold FF, hold TT                    +10.0, +22.0 +11.0, +21.8
Register clock slew at TT                 71.3 ps      43.8 ps
Mean register latency SS, FF              368, 216 ps  352, 201 ps
Flat spread of both levels SS, FF         219, 130 ps  169, 104 ps
Slice registers from the mean at SS       -73 to +25   -69 to +25
Placed cells, taps and fillers aside      29,497       24,985
========================================= ============ ============

The setup repair on global routes added about 4,300 buffers in top-1 and few in top-2, from
-235 and -389 ps before it. Which of the three changes made that difference was not traced.

The whole sign-off of top-2, run with ``--record``, ends ``SIGNOFF FAIL`` on the items that
``signoff/pending`` now lists. Setup, hold, clocks, routing, DRC, LVS, IR drop and the bench pass:

=============================== ================ ================
Figure                          top-1            top-2
=============================== ================ ================
Setup, worst                    +17.2 ps         +69.1 ps
Hold, worst                     +9.1 ps          +9.8 ps
Clock latency, skew             365, 42.0 ps     347, 38.0 ps
Port skew                       12.2 ps          22.1 ps
Clock pin slew at TT            69.6 ps          43.2 ps
IR drop                         1.64%            1.64%
Power                           80.8 mW          80.6 mW
Wire length                     577,144 um       563,323 um
Failing checks                  8                6
=============================== ================ ================

What still fails::

    FAIL  equiv, rtl   fail macros: 8 of 2543 macro inputs differ ...: u_slice3/scan_in[0], ...
    FAIL  structure    2 unread inputs not listed under [[allow]]: apb_addr[0], apb_addr[1]
    FAIL  crossings    753 crossings with no [[crossing]] entry (func and bist)
    FAIL  electrical   slew/func/SS: 33 pins over; worst u_control.u_apb/g_stage[4].u_gate.u_icg/SE
                       0.5035 ns (at most 0.32)
    FAIL  levels       pcl_slice: no run of its own has judged this GDS

The next step for the electrical item is a repair of the scan_en tree on routed wires in the
route ECO, with its case analysis lifted there too.

Open
----

- The slew at the pclk root buffer's input was 185 ps at SS, because pclk crosses the same 110 um
  of the south channel from a BUFx2 with no buffer at the spine. pclk now gets its own buffer
  there too.
- The slice hangs of the north slices drive 100 um of wire from one buffer at the spine.
