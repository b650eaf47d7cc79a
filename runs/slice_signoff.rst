Slice ECO, GDS and first sign-off
=================================

The routed slice of run cts-2 (``slice_routing_fix.rst``) was taken through a post-route ECO, fill,
the GDS merge and the hand-off views with ``make slice-final``, and then through the whole sign-off
with ``make signoff-slice``. Placement, clock tree and routing were not changed. They were run
again only because the stage runner hashes the settings files that the new stages share with them,
and they gave the figures of cts-2 again.

ECO on the routed slice
-----------------------

A first sign-off run on the routed database, before any ECO, found two faults:

- hold at FF was 2.9 ps short on one endpoint in all three modes, ``scan_in[0]`` to the scan input
  of ``g_bank[0].u_bank/data[52]``, the miss that the flow had read as 1.9 ps;
- 160 ports met logic with no buffer between, the inputs that drive gates directly and the outputs
  whose net also feeds logic inside the slice.

The ECO (``flow/route_eco.tcl``) therefore puts a buffer on every port but the clock, which
already meets the tree's root buffer, and then repairs timing on extracted wires. Only the new
cells are placed, the others stay locked, and the nets of the new cells lose their wires and are
routed again incrementally.

The first version repaired hold in a session of the fast corner alone, as the placed hold repair
does. It met hold, but the port buffer on ``tw_valid``, a BUFx2 driving a net of 4.8 fF, took
41.5 ps, and 14 paths from ``tw_valid`` into the input FIFO's head register missed setup at SS by
up to 8.0 ps::

     3    4.8   32.6   41.5  717.3 v port_buffer3051/Y (BUFx2_ASAP7_75t_R)
     ...
                             -8.0   slack (VIOLATED)

The ECO now loads both corners in one session. It repairs setup at SS first, keeping 10 ps, then
hold at FF to the 6 ps margin of the placed repair, which now sees setup at SS and keeps it. The repair
gave the ``tw_valid`` buffer a BUFx3 (24.2 ps) and swapped one more cell's threshold voltage.

======================================== ============ ============ ============ ============
Run                                      Setup SS     Hold FF      Setup TT     Hold TT
======================================== ============ ============ ============ ============
Routed, before the ECO (flow)            +12.5 ps     -1.9 ps      +118.3 ps    +6.7 ps
Routed, before the ECO (sign-off)        +27.0 ps     -2.9 ps      +121.9 ps    +5.7 ps
ECO at FF alone (flow, not kept)         -8.0 ps      +12.1 ps     +99.5 ps     +18.5 ps
ECO at SS and FF, no setup margin (flow) +2.9 ps      +12.1 ps     +105.3 ps    +19.0 ps
ECO at SS and FF, 10 ps margin (flow)    +9.3 ps      +12.1 ps     +109.2 ps    +19.0 ps
Same, final database (sign-off)          +16.1 ps     +10.9 ps     +113.5 ps    +18.7 ps
======================================== ============ ============ ============ ============

The kept ECO added 244 port buffers and 726 hold buffers (970 cells, 0.6% of the cell area),
and routed 1,937 nets again. The router ended with no violation after three iterations. Sign-off
reads setup 7 ps better and hold 1 ps worse than the flow on the same layout, so the flow's
figures stay the ones to steer by.

Fill, GDS and views
-------------------

The rows are filled with the kit's FILLER and FILLERxp5 cells of all three flavours (245,133
cells). Decap cells are left out, since after routing they can break the spacing to wires.

The GDS is merged by ``flow/gds_merge.py`` from the final DEF, the technology and cell LEFs with
their full paths, the platform's layer map and the cells' GDS of the three flavours. The kit ships
no layout for ``fakeram_256x64``, so its cell stays empty, and sign-off takes the banks as black
boxes with the LEF's pins. The script checks that every component of the DEF is placed in the GDS,
that every master but the bank has a layout, and that the GDS holds at least as many vias as the
DEF's nets:

================================= ===================================================
Figure                            Value
================================= ===================================================
File size                         51.6 MB
Components, masters               267,157 of 156 masters, all placed as in the DEF
Vias on the DEF's nets            275,712 (296,684 via instances in the GDS)
Layers                            M1 to M6, V0 to V5, pin and label layers of M5, M6
================================= ===================================================

The abstract LEF and the Liberty of each corner are written from the final database, each view in
a session of its own corner, from the constraints without port drivers and with the extracted
parasitics of that corner. The kit has one set of extraction rules, so the three SPEF files hold
the same wires. The top balances its tree to these latencies (rising edge, clock slew of 20 ps):

====== ======================== ======================= =======================
Corner Mean register latency    Clock tree path, min    Clock tree path, max
====== ======================== ======================= =======================
SS     189.8 ps                 162.3 ps                212.6 ps
TT     139.7 ps                 122.9 ps                159.9 ps
FF     112.0 ps                 100.7 ps                130.1 ps
====== ======================== ======================= =======================

Sign-off reads the mean latency 13 ps later at SS (203.1 ps), because its constraints drive the
clock port through a BUFx2, which the views leave out.

Sign-off
--------

The first whole run failed on the bench, which could not be built without the top's memory
models, on ``structure`` (``test_mode`` has no load in the slice), and on ``equiv`` and ``rtl``,
which compared the scan chains until the scan ports were listed as inserted. Once the
configuration was mended, the recording run (``signoff run signoff/pcl_slice.toml --record``)
passed every check but one, in 22 minutes. The failing check was ``design``, since the
configuration now names the top's memories for the bench while the design description listed
only the bank::

    FAIL  design       13 of 14 items passed, 107 s
            fail macros: 2 macros of the RTL are missing from "macros": fakeram_256x128, fakeram7_64x256

The slice's RTL holds all three memories in the branches of its memory wrapper, so the design
description now lists them. A second whole run, ``make signoff-slice`` on the same database, then
passed in 20 minutes. The lock check is not applicable in a checkout without the locked files
beside it::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pcl_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

=============== =========================================================================
Check           Result of the final database
=============== =========================================================================
slack           54 of 54: setup at SS +16.1 ps, hold at FF +10.9 ps, in all three modes
clocks          latency 203.1 ps at SS, skew 18.1 ps, clock pin slew 33.3 ps at TT
electrical      19 of 19, every port on a buffer
routing         no marker, no open or short, 169,469 um of wire and 245,522 vias
drc             no marker outside the 10 rules that stock blocks break (21,288 markers),
                on 39 of the 192 windows of 10 um
lvs             every pin traced, the banks taken as black boxes with their LEF pins
power           53.7 mW in the workload, 50.9 mW of it in the banks
ir              0.31% (2.16 mV), fed at 580 VDD and 560 VSS points
bench, gatesim  12 runs on RTL, and on the synthesised and the final netlist
equiv, rtl      final netlist equal to the synthesised one and to the RTL, scan held off
mutants         passed, two survivors in the BIST controller's drain and address logic
=============== =========================================================================

The drop is taken at the workload's power, with each bank at its figure for the peak rate and the
logic at the workload's activity. Scaled to 1.25 times that power it is 0.39%, within the slice's
share of 0.6%. Power and drop rest on the banks' abstract views and are estimates.

The figures of the recording run stand in ``runs/signoff.csv``, and the second run kept to them.
No miss of the slice is left, so ``signoff/pending`` holds no row for it.

Run time
--------

Wall times on four threads:

=========================================== ==========
Stage                                       Time
=========================================== ==========
Clock tree, hold repair and both routes     50 s
ECO                                         14 s
Fill and final database                     3 s
Timing and SPEF, each corner                5 to 6 s
GDS merge                                   20 s
Abstract LEF, Liberty of each corner        2 s, 6 s
Whole sign-off run                          20 to 22 min
=========================================== ==========

``make slice-final`` in a clean checkout took 2 min 48 s from synthesis to the views, and wrote
the same final DEF, byte for byte.

Not checked
-----------

- The flat timing of the slice inside the top, and the top on these views.
- The timing views against the layout, which sign-off does not judge.
- The DRC deck on the 153 windows that the run did not draw.
- The inside of the banks, which the kit ships as abstracts only.
