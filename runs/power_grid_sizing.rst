Slice power grid sizing
=======================

The slice's grid has M1 and M2 rails, vertical M5 straps and horizontal M6 straps, which are the
block's supply pins. One third of the M6 tracks is held in routing blockages (the M6 bands) for the
top's routes, so the M6 straps and the bands share the layer with the slice's own wires. The limit
is 0.6% static drop at peak power in the slice.

We placed the synthesised slice (15,776 cells, 4,274 flops) three times with the same floorplan
and compared the drop at the typical corner (0.70 V). Each bank draws 3 mW, and every other net
switches 0.25 times a cycle, since the workload's activity is not yet known. The clock gates'
current is left out until the clock tree spreads it over its buffers. The sources are the M6
supply pins, as sign-off feeds a block. All figures rest on the abstract bank models and an assumed
activity, so they are estimates.

Results
-------

========================== ======== ======== ======== ============== =============
Grid                       VDD drop VSS drop Worst at M6 tracks left M5 tracks
                                                      to the slice   taken by grid
========================== ======== ======== ======== ============== =============
M5 0.12/5.4, M6 0.544/10.8 1.08%    0.75%    banks    48%            6%
M5 0.12/2.7, M6 0.544/10.8 0.53%    0.37%    banks    48%            12%
M5 0.12/2.7, M6 0.288/5.4  0.22%    0.17%    banks    52%            12%
========================== ======== ======== ======== ============== =============

Widths and pitches are in um, and a pitch holds one VDD and one VSS strap. The M6 share counts the
band (a third), the strap pair and its gap, out of the tracks of one pitch.

Diagnosis
---------

The worst drop sits at the banks in every grid. A bank's supply bars run on M4 across the macro,
so its 4.3 mA climb the M5 straps to the nearest M6 strap of its net. With M6 straps at 10.8 um
that climb is up to 5.4 um of narrow M5, which halving the M5 pitch only halves. Halving the M6
pitch shortens the climb itself. With the narrower M6 straps (0.288 um) and the VDD and VSS straps
of a pair 0.224 um apart, the pair takes fewer M6 tracks than the wide pair did, and the band keeps
its third in twice as many bands of 1.8 um.

The third grid was kept: M1 and M2 rails of 0.018 um, M5 straps of 0.12 um at 2.7 um and M6 straps
of 0.288 um at 5.4 um, with 20 M6 bands of 1.8 um. It leaves a margin of about 2.5 times to the
limit for the workload's activity. Counted at placement, where a clock gate alone drives all its
flops, the clock gates of the encoder's entries would set the worst drop (5.6 mV, 0.79%, on their
own rail), which the tree's buffers will share out. That is why they are left out here.

The top's grid was sized once, for its 1.8% limit: M7 straps of 0.544 um at 5.4 um over the whole
die, and under each bump pad two M8 and two M9 straps of 1.6 um per net. With the slices at their
own estimate (39.4 mW each), the trees and records at 5 mW and the top's logic, 221 mW in all, it
read 1.39% (VDD) and 1.27% (VSS) from the 49 bumps at 50 um. ``make ir`` repeats both analyses,
and on the slice's final placement it reads 0.18% on each net.

Not checked
-----------

The drop at the workload's activity, the drop after the clock tree and routing, and the current
density of the straps and vias.
