Clock tree and routing of the slice
===================================

The placed slice of run place-2 was taken through the clock tree, hold repair, global routing
and detailed routing with ``make cts-slice groute-slice droute-slice``. The placement was not run
again. Setup is timed at SS and hold at FF, each in a session of its own corner, with the
functional constraints read again after the tree, so that the port delays count from the
registers' mean clock arrival. Placed and globally routed stages are timed on estimated wires,
and the detailed route on wires extracted with the kit's rules.

Clock structure
---------------

The clock reaches 4,306 register clock pins, 3,198 of them behind the 31 clock gates of
``pcl_clock_gate``, and the clock pins of the eight banks. The tree builder balances the gated
branches against the free ones. Its figures at SS:

=============================== =============================================================
Figure                          Value
=============================== =============================================================
Buffers                         260 (103 BUFx12f, 108 BUFx6f, 46 BUFx4, 3 BUFx8, all LVT)
Levels, leaf buffers            6, 217
Tree wire                       10,035 um
Insertion, skew by the builder  209.4 to 219.6 ps, 10.2 ps
Skew limit, slew aim            40 ps (5% of the period), 60 ps at the register pins
Clock gate arrival              111.7 ps before the last register
=============================== =============================================================

The banks' clock pins are taken off the clock before the tree is built. Each bank is then hung
on the nearest ungated tree net whose driver leads the registers' mean by 80 ps, through a
BUFx12f at that net and a BUFx6f at the bank's pin. The buffers and the wire between them take up
the lead, so the banks are clocked close to the registers' mean (200.3 to 217.5 ps against a
mean of 208.1 ps at SS). The bank wrappers' own logic then meets the banks' 50 ps of input hold
at FF with 31.4 ps to spare, and no delay cell is needed on the 592 bank inputs.

Two earlier placements of the bank buffers were built and dropped (slews at SS):

======================================= ============== ============== ===========================
Bank buffers                            Gate CLK slew  Bank CLK slew  Bank arrival, mean 208 ps
======================================= ============== ============== ===========================
One BUFx6f at the bank, long wire on    72.1 ps        under 60 ps    near the mean
the tree net (four banks on one net)
One BUFx12f at the tap, long wire to    50.0 ps        180.7 ps       190 to 236 ps
the bank's 25 fF pin
BUFx12f at the tap, BUFx6f at the bank  50.0 ps        under 60 ps    200 to 218 ps
======================================= ============== ============== ===========================

The first version slowed the edge at every clock gate on the two tap nets, which would have left
3 ps below the clock pin limit of 60 ps at TT (57.2 ps). The second drove 90 um of wire and the
bank's pin from one buffer.

Hold repair
-----------

Before hold repair, 815 endpoints were within the hold margin of 6 ps at FF (worst -33.7 ps).
They were 685 endpoints behind input ports, whose hold delay of 0 counts from the registers'
mean, so that every register clocked later than the mean needs the difference plus its hold
time, and 130 scan hops, whose shift inputs are timed in the functional mode too. The repair
added 557 buffers. No bank input needed one.

Timing
------

================================ ========== ========== ========== ========== ==========
Stage                            Setup SS   TNS SS     Hold FF    Hold TT    Setup TT
================================ ========== ========== ========== ========== ==========
Detailed placement (ideal)       +36.5 ps   0
Tree and setup repair            +14.9 ps   0          -33.7 ps
Hold repair (placement wires)    +8.1 ps    0          +4.1 ps    +9.6 ps    +113.5 ps
Global route                     +1.4 ps    0          +3.9 ps    +9.4 ps    +112.2 ps
Detailed route (extracted)       -3.5 ps    -13.1 ps   +2.5 ps    +6.0 ps    +111.5 ps
================================ ========== ========== ========== ========== ==========

The routed slice misses setup at SS on six endpoints, by at most 3.5 ps. All six are the
``read_carry`` registers of the address generation, from ``u_input/u_fifo/head_data[40]``. The path
has been the slice's worst since placement, and it is bound by logic: a full adder (FAx1) drives
six loads from its SN output with 170 ps of slew and 155 ps of delay::

     6    3.5  170.3  154.8  640.0 v u_address/_0972_/SN (FAx1_ASAP7_75t_R)
               15.4    0.0  974.5 ^ u_address/read_carry[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             -3.5   slack (VIOLATED)

The kit has no stronger full adder, so repair can't size it. The fix is in synthesis (no adder
cells on this carry) or in the RTL of the address generation.

The clock after detailed routing, from the reports of each corner:

========================= ========== ========== ==========
Figure                    SS         TT         FF
========================= ========== ========== ==========
Mean register latency     198.2 ps   145.4 ps   115.9 ps
Latency range, derated    160 to 228 119 to 167 97 to 134
Worst register CLK slew   60.4 ps    41.7 ps    32.4 ps
Worst clock gate CLK slew 48.2 ps    39.8 ps    37.0 ps
========================= ========== ========== ==========

The latency range holds the 5% derates and the banks, which the tree clocks early or late by up to
10 ps. The limit on clock pin slew is 60 ps at TT.

Routing
-------

Signals route on M2 to M6 and clock nets of the tree on M4 to M6. The 20 M6 bands held for the
top stay in the database as obstructions. Every layer keeps 25% of its capacity back for
detailed routing. Global routing ended with no overflow after five extra rounds (2 tracks on one
gcell edge before the last), so no layer needed another adjustment:

====== ========== ======== ======== ==========
Layer  Resource   Demand   Usage    Overflow
====== ========== ======== ======== ==========
M2     273,967    39,979   14.6%    0
M3     364,220    92,498   25.4%    0
M4     269,624    86,102   31.9%    0
M5     352,005    45,619   13.0%    0
M6     155,708    34,076   21.9%    0
====== ========== ======== ======== ==========

The tightest place is at (60.4, 44.5) um, in the middle of the core, at 98% of what detailed routing can
fill. Total wire is 216,651 um with 176,909 vias. Detailed routing reached no violations of its
own count in five iterations, and its report holds two M4 spacing markers that it leaves out of
that count, both between a bank's ``rd_out[0]`` pin and the bank stacked below it::

    violation type: Metal Spacing
        srcs: net:g_bank\[0\].u_bank/_001_ inst:g_bank\[1\].u_bank/u_sram/g_256x64.u_macro
        bbox = (17.7760, 67.3440) - (17.8000, 67.3920) on Layer M4

Banks 0 and 1 on the west edge and banks 6 and 7 on the east edge abut, and the lowest read pin
of the upper bank lies at their common edge, where it can only be reached next to the lower
bank's obstruction. The fix is a gap between the stacked banks in the floorplan, which needs the
placement to be run again.

Run time and memory
-------------------

On four threads each stage took under 15 s of wall time, and the three make targets about 80 s
together. No session used more than 0.65 GB.

Not checked
-----------

The shift and BIST modes, the signoff command on the routed database, antennas, fill, and the
clock pin slew at TT on extracted wires of a signoff run.
