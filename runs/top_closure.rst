Closure of the top after release-1
==================================

Release-1 signed off the slice but not the top, which failed static IR drop and left slew misses
open. We fixed the classes one at a time at their cause, in trial runs of the top on the slice's
final views. Each trial ran ``make top-final`` in the working checkout (build folder
``build-main``) at four threads, restarting from the stage that changed. The release run then
rebuilt both levels from a clean checkout (``release_1_0.rst``). The trials are named closure-1
to closure-11 here and have rows in ``runs.csv``.

Power grid
----------

The release-1 drop map put the worst drop over ``u_slice2`` and ``u_slice1``. The drop analysis
feeds each slice's current (53.7 mW, 59.7 mW at peak) into the slice's M6 supply pins at their two
ends and their middle. The top's M7 straps over a slice were the core grid's, at 5.4 um with no
relation to those feed points, so the feed points at the slice's edges reached M7 only through
several microns of M6. The V6 arrays at each crossing had one cut across the 0.288 um strap
(``-cut_pitch {0.34 0.08}``), and M8 and M9 were four 1.6 um straps under each row and column of
bumps with nothing between them. We traced the drop from each feed point back to the bumps on
release-1's grid with the slices and macros as current sources: about 7.3 mV was spent on M6
between a feed point and its nearest via to M7, and 6.8 mV in the sparse M8 straps.

The new grid (``flow/top_pdn.tcl``):

- M8 and M9 form a mesh over the whole die, 2.0 um straps at a 6.4 um pitch with one VDD and one
  VSS strap in each pitch;
- each slice takes M7 straps of its own, 0.544 um at 5.565 um (28 pitches across), VSS at its
  west edge and middle and VDD at its east edge and on both sides of the middle, so that every
  feed point has an M7 strap of its net within a few microns;
- V6 arrays use an 80 nm cut pitch both ways (32 nm cuts, 48 nm apart, against the 45 nm
  spacing rule), in the core grid and the slices' grid.

The same probe on the new grid gave 3.8 mV (VDD) and 3.5 mV (VSS) against 10.6 and 15.2 mV. The
sign-off figures are in the release record.

Test enables and slew
---------------------

Release-1 missed the slew limit at 61 pins at SS. The trees of ``test_mode``, ``scan_en`` and
``mbist_en`` were built before the clock tree with 40% of the slew limit in hand, but the setup
repair after the tree then removed or downsized 1,709 of their buffers, since the functional
constraints hold these nets constant. The other misses were long nets that setup repair after
global routing had rebuffered across the spine.

- The test enable repair takes the wire resistance and capacitance per micron fitted to the
  extracted SS wires of release-1 (0.0290 kohm/um and 0.1995 fF/um), keeps 40% of both the slew
  and the capacitance limits, and marks its 364 buffers and inverters to be kept.
- The route ECO at SS lists the pins over 272 ps (85% of the limit) on extracted wires, with the
  test inputs' case analysis lifted, and takes each driver to a stronger cell of its threshold
  flavour, twice over. Its nets are routed again. No repair against neighbour switching is run.

In release-1.0 the sizing found 16 drivers over 272 ps in its first round and resized 15 of them,
and 4 in its second, and sign-off's worst slew at SS was 0.295 ns. The
fitted wire model was tried in the timing repairs as well, and doubled the hold buffers of the
tree stage (1,440 against 781), so it is used for the test enables only.

Hold after routing
------------------

Closure-1, with the new grid and the test enable trees, left 156 hold misses at FF after detailed
routing (worst -57.1 ps), and the route ECO put in 1,521 buffers. The router left 13 to 28 shorts at
the foot of the spine, beside the record macros where the south pins' wires enter, and the
extraction refused the layout (RCX-0577). Routing the markers' nets again (two rounds) and then
every net on a cell within 3 um of a marker (812 nets) did not clear them: 14, 26 and 54 markers
were left.

Of the 156 misses, 126 were scan inputs between registers of different clock gates. 53 of the
top's 84 clock gates drive registers spread over more than 40 um, some over the whole spine
(``u_intake/u_key_gate``, 120 registers over 304 um of half-perimeter), and their branches cross the
record macros. The gated branches of ``u_control.u_table_cdc/g_data[6]``, ``u_record_read/g_field[2]``
and ``g_field[1].u_search/g_root[0]`` came up to 60 ps late after routing. The placement's wire
estimate does not see these detours. Global routing does, and overstates them.

The new stage ``ghold`` (``flow/top_groute_hold.tcl``) runs between global and detailed routing in
a session of the fast corner. It routes globally, and every scan input that misses hold on the
global routes gets HB4xp67 delay cells of its own in front of it, counted at 50 ps each, in up to
three rounds. Detailed routing then takes them with every other net. The remaining hold misses,
at register data and macro inputs, stay with the route ECO on extracted wires.

=========== ============================================ ===================== =========================
Trial       Hold before detailed routing                 Route ECO             Result
=========== ============================================ ===================== =========================
closure-1   tree stage only (1,014 buffers)              FF: 1,521 buffers     13 markers, no extraction
closure-2   timing repair on global routes (2,000)       FF: 103 buffers       setup -44.6 ps at SS
closure-3   the same, data inputs left out (1,973)       not reached           setup -229.8 ps at SS
closure-4   the same, scan inputs alone (1,973)          not reached           same netlist as closure-3
closure-5   delay cells at scan inputs, 30 ps (317)      FF: 883 buffers       setup -69.9 ps at SS
closure-6   delay cells at scan inputs, 50 ps (264)      FF: 912 buffers       setup -16.6 ps at SS
closure-7   as closure-6                                 FF with setup derate  sign-off: setup +4.6 ps,
                                                         (910 buffers)         hold -5.4 ps at FF
closure-8   as closure-7, 20 ps margin (1,877)           as closure-7 (303)    sign-off: setup -4.9 ps,
                                                                               hold -5.3 ps at FF
closure-10  as closure-8                                 FF also at scan       sign-off: setup +4.8 ps,
                                                         inputs (917), SS      hold -4.2 ps at FF
                                                         SLVT on near paths
closure-11  as closure-8                                 SS first, then FF     see the release record
=========== ============================================ ===================== =========================

The results before closure-7 are the ECO's own timing on its extraction, the later ones sign-off's.
Closure-9 was closure-10 without a keep flag on the scan inputs' delay cells (sign-off: setup
+3.4 ps, hold -6.5 ps at FF); the flag was taken out again after closure-10.

The timing repair on global routes works on the whole path and padded the nets shared with search
paths: in closure-3 eight buffers stood after ``g_field[1].u_search/key2_low[3]`` on a net that
fed a tree macro's address and a search path, which then missed setup by 229.8 ps. Limiting it to
scan inputs gave the same netlist, since those buffers served a scan input behind the shared net.
Delay cells placed at the scan input touch no other path. Counted at 30 ps, up to six of them took
690 ps at SS in front of a record register's scan input, which then missed setup in the functional
mode, so they are counted at their falling delay of about 50 ps.

The route ECO's session at FF sees setup at FF only, with 200 ps to spare, and closure-6's hold
buffer in front of ``g_field[0].u_search/tree_addr[3]`` left it 16.6 ps short at SS. The session now
scales the data delays for setup by 2.0, about SS over FF, while it repairs hold. Sign-off then
read setup at SS 7 to 12 ps better than the ECO's own extraction, and hold at FF 1.5 to 16 ps worse.
Two ECO-only variants of closure-7 changed nothing that sign-off would see: freeing the cells of the
failing setup path for the setup repair (-7.8 ps against -6.6 in the ECO's timing) and running the
finish of setup repair (the same database to the byte). Both were taken out again.

The table write acknowledge from ``u_slice2`` to ``u_table_entry/tbl_rdata[58]`` is the top's
closest setup path. It leaves the slice 400 ps after its clock pin and crosses the spine through
eleven cells, and the slice hangs on the root of the tree, so its clock can come no earlier. Since
closure-10 the session at SS takes the cells of the paths within 10 ps of setup to their SLVT twins,
which have the same layout (seven cells, 7 ps on that path).

In closure-8 and closure-10 one record register's scan input (``u_record_read/g_field[2].value[46]``)
missed hold at FF in sign-off. Closure-10 showed why. The session at SS strengthened the driver of a
record clock branch (``clkbuf_0_u_record_read__0002_``) whose detailed route had 340 ps of slew, and
routed its net again. That branch then came 84 ps earlier at FF, after the hold repair at FF had run,
and the scan input that it launches into missed hold. The route ECO now runs the session at SS first
and the hold repair at FF last, on the final clock routes, and that session also gives every scan
input within 25 ps of hold delay cells of its own.

Clock skew
----------

The flat skew of release-1 was 74.3 ps at SS against the flow's 40 ps aim (``clock_skew_flat.rst``),
and 96.4 ps in release-1.0. Two fixes were tried and withdrawn:

- Delay buffers ahead of the southern slices' pin buffers (closure-1 and closure-2) brought those
  slices' pins from 154 to 188 and 193 ps, level with the northern ones, but the table write
  acknowledge from ``u_slice2`` to ``u_table_entry/tbl_rdata[58]`` then missed setup at SS by
  44.6 ps. That path had used the slice's early clock.
- The tree builder was asked to copy clock gates whose registers lie far apart. It made no copy,
  and the tree was the same to the picosecond (latency 338.2 to 358.0 ps, tree skew 19.8 ps).

We then read release-1.0's routed arrivals at SS register by register. The top's registers spread
from 393.1 to 451.1 ps, and the late tail sat behind far-spread gates
(``u_control.u_table_cdc/g_data[7]`` 406 to 453 ps over 138 x 93 um, ``u_record_read/g_field[2]``,
``g_field[1].u_search/g_root[0]``), whose clock pins the tree had reached 90 ps apart to make up
for the long wires behind them. The tree's own estimate had put the same registers within 28.5 ps.
The slices hung on the port buffer's net, which lies at the southern edge of the spine, so the
southern slices' pins came 27 ps before the northern ones (152 against 179 and 192 ps), and
slices 2 and 3 set the earliest arrivals of the whole chip. The acknowledge path from ``u_slice2``
zigzagged through the answer multiplexer between the northern and southern slices' data, and its
slack depended on the repair's outcome more than on the slice's clock.

The third fix has three parts, in ``flow/top_clock_tree.tcl``:

- every clock gate whose registers span more than 40 um of half-perimeter is copied, its
  registers split by location into groups of at most 40 um and at least 8 registers, each copy
  with the same clock, enable and test enable (53 gates split, 164 copies);
- a delay buffer ahead of each southern slice's tap buffer brings all four slices' clock pins
  within 2 ps of each other (184.2 to 185.6 ps on the placement estimate);
- the tree builder aims at 25 ps rather than the 40 ps bound, since in trial skew-2 its tree of
  27 ps on the estimate spread the routed registers over 40.2 ps.

The trials ran the whole top from the tree stage on the slice's release-1.0 views, and were
measured with the flat timing script on the flow's extraction and, for the last two, on
sign-off's (``signoff run --only slack,electrical,clocks,corners``):

=========== ========================================== ===================== ================== ==================
Trial       Change                                     Flat skew SS/TT/FF    Top's own at SS    Setup SS, hold FF
=========== ========================================== ===================== ================== ==================
release-1.0 (flow's extraction)                        100.4 / 83.1 / 74.1   58.1 ps            -3.4, +12.1 ps
skew-1      gate copies, registers' tree held back     93.8 / 68.7 / 54.7    46.4 ps            -5.7, +12.1 ps
            by two buffers
skew-2      and slices' pins level, one buffer         40.2 / 37.1 / 38.4    40.2 ps            +4.7, +12.1 ps
skew-2      sign-off's extraction                      40.9 / 39.4 / 40.7    40.9 ps            +14.3, +10.6 ps
skew-3      and a 25 ps tree aim, no buffer            34.0 / 25.1 / 28.0    33.6 ps            +9.0, +12.1 ps
skew-3      sign-off's extraction                      33.3 / 28.4 / 30.4    33.3 ps            +12.7, +13.1 ps
=========== ========================================== ===================== ================== ==================

Setup and hold are the flat script's on the flow's extraction and sign-off's own on its
extraction. With the 25 ps aim the registers' tree came 12 ps later than in skew-2 by itself, so
the buffers that held it back were no longer needed and were taken out of the script; the tree
stage then wrote the same DEF as in skew-3. In skew-3 the acknowledge from ``u_slice2`` is
again the top's closest path (+7.2 ps at SS on the flow's extraction, slice 2 now level with the
others). The release run is in ``release_1_1.rst``.

BIST enable into the slices
---------------------------

The slice's timing view had no check at ``mbist_en``, because the functional constraints hold it at
0, so the top's run did not time its BIST enable synchroniser into the slices, which flat timing had
found 11 ps worse. The views are now written with that case analysis lifted, and the top times the
path in its own run.
