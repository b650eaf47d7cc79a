Release run: both levels from a clean checkout
==============================================

Run release-1 rebuilt both levels from an empty build folder at commit 1530b7f, with the pending
list of 27289e8, and ran the sign-off command on each and then the project's own checks. The
steps were those of ``make signoff``, with the top's run recording its figures
(``signoff run signoff/malinau_pcl.toml --record``). The top's layout is run top-3, which a build
in the working checkout made first and which the clean build repeated to the byte (same final
DEF).

Changes since top-2
-------------------

- The slices' scan inputs now come from the top's scan input ports in the RTL, and the stitching
  starts top chains 0 to 7 with a slice's chain. Top-2's equivalence checks had failed on the eight
  ``scan_in`` pins of the slices, which the RTL tied low and the layout drove from the top's flops.
  The scan shift simulation passes on the new chains (2,668 to 2,669 flops, chain 8 512).
- The repair of the test inputs' nets before the tree keeps 40% of each slew limit in hand. A
  repair after routing was tried first and stopped: the router's repair also buffered 2,402 nets
  against their neighbours' switching, 4,200 buffers in all, and detailed routing stood at 18,292
  violations in its seventh pass::

      [INFO RSZ-9972] Found 2402 net(s) into or over blocks that need sharper edges.
      [INFO RSZ-0038] Inserted 4200 buffers in 3133 nets.

- The GDS merge's own check took the routed top's 100,076 RECT patches for vias and failed. It
  now counts only vias.

Top-3 layout
------------

======================================== ============ ============
Stage                                    Setup SS     Hold
======================================== ============ ============
Clock tree, before and after repair      -59.1, +43.6 ps
Hold repair at FF (781 buffers)                       +5.0 ps FF
Global route, before and after repair    -341.0, -47.4 ps
Detailed route (extracted), 0 markers    +4.9 ps      +11.1 ps SS
Route ECO at FF (1,027 buffers)                       +10.7 ps FF
Route ECO at SS                          +3.2 ps, nothing to repair
======================================== ============ ============

Global routing ended with 326 tracks of overflow on 318 gcell edges, none short by more than one
track, and detailed routing closed them without a marker.

Sign-off
--------

The slice passed every check (``SIGNOFF PASS pcl_slice: 28 passed``, lock included). The top ended
``SIGNOFF FAIL malinau_pcl: 27 passed; failed: ir; open: electrical``::

    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 61 pins over; worst u_control.u_apb/rebuffer4170/A 0.4385 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.0014 % (at most 1.8), 14 mV at u_slice1 (245.334, 266.41)
            fail drop/VSS: 2.6316 % (at most 1.8), 18.4 mV at u_slice2 (79.218, 58.968)
    PASS  levels       1 of 1 items passed

=============================== ================ ================
Figure                          pcl_slice        malinau_pcl
=============================== ================ ================
Setup, worst (SS)               +16.1 ps         +13.4 ps
Hold, worst (FF)                +10.9 ps         +10.4 ps
Clock latency, skew (SS)        203, 18.1 ps     366, 52.0 ps
Clock pin slew (TT)             33.3 ps          54.7 ps
Power (workload)                53.7 mW          295.7 mW
IR drop, worst rail             0.31%            2.63%
Placed cells                    19,994           28,767
Die                             154.1 x 110.7 um 324.6 x 325.9 um
=============================== ================ ================

The top's IR drop rose from 1.64% in top-2 because its run now finds the slice's own run in the
same build and counts each slice with that run's power. The drop lies over the slices, where the
top's straps carry the slices' current. The slew misses are on nets that global-route setup
repair rebuffered across the spine, test enables among them, whose routed wires are slower than
the estimate.

Own checks
----------

``make checks`` on the two runs' outputs:

- layout targets pass: SLVT 0.3% slice, 7.8% top, 2.3% over all 108,743 placed cells; slice
  start 51.9% and 1.400:1; channels 12.000 um; every pin edge; M6 bands 560 of 1,730 tracks
  (32.4%), none crossed by a slice wire and all open in the abstract
- flat timing of the top with four slice netlists and their parasitics: func setup +2.4 ps at SS
  (bist enable synchroniser into ``u_slice2``), hold +10.4 ps at FF, against +13.4 and +10.4 ps in
  the top's own sign-off
- clock skew fails at the top: clk arrivals with the slices' registers spread by 116.2 ps at SS
  against the flow's 40 ps aim; the slice's own skew is 18.3 ps
- clock slew: no constraint limits clock-path slew, so the script only lists the worst slews
- unknown control outputs after both resets: none in 400 ns on the final netlists
- IR maps of both rails and levels at 1.25 times the workload's power: ``runs/ir_*_release1.png``

Not done: the scan shift simulation ran on the placed netlists, not on the final ones, whose
filler cells have no simulation model in the kit's set.
