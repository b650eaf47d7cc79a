Peak activity and IR drop of both levels
========================================

The static drop of a rail adds up over the two levels. A cell in a slice sees the drop of the
slice's own grid from its M6 pins, and under it the drop of the top's grid at that slice. The
specification's Power grid section shares the 3% limit at 1.25 times peak power as 0.75% in the
slice and 2.25% in the top, and the limits files hold these as 0.6% and 1.8% at peak power. The
sign-off command judges each level alone, at the power of its workload run.

``make ir-sum`` (``scripts/ir_sum.tcl``) reads the sign-off runs of both levels (``SIGNOFF_SLICE``
and ``SIGNOFF_TOP``). On each rail it adds the slice's worst drop to the top's drop at each slice,
scales the sum to 1.25 times peak power and fails above 3%. It also fails when a run's power was
not counted over the peak traffic and no peak power is given (``SLICE_PEAK_MW``, ``TOP_PEAK_MW``),
and when a file is missing or a line can't be read. ``make ir-maps`` draws each level's drop and
the drop of both levels over the whole die at that power, as PNG pictures and CSV tables of the
scaled drop per 1 um pixel under ``build/checks/ir/``.

We read the whole sign-off runs of release-1 (``build/signoff/slice_full`` and ``top_full``) and
two runs of the power and drop checks alone on the same databases, with the activity counted over
the peak traffic (``slice_peak`` and ``top_peak``). All figures rest on the abstract macro models
and are estimates.

Peak workload
-------------

Sign-off takes its activity from the bench run ``test=workload``, since neither configuration
names a workload. It runs the final netlist at a clk period of 0.833 ns and computes power in mode
func at the typical corner. The run loads 350 table words over APB, sends one lone key for the
latency and then the other 599 keys of ``tests/cases/workload`` back to back, with ``key_valid``
held and ``match_ready`` high. The case is written by ``model/pcl_cases.py`` (seed 11). The model
gives the same pattern for every one of its 600 keys:

=============================================== ==============================
Per lookup, from the model                      All 600 keys
=============================================== ==============================
Surviving chunk positions                       3 in every slice
Reads of the busiest bank of a slice            2
Chunk reads (4 slices, 3 positions, 5 fields)   60
Bits set in a chunk read                        51.2 of 64 on average (36 to 64)
Match beats                                     2, both from one slice
=============================================== ==============================

The bench measured 2.000 cycles per lookup at the intake and at the output over 599 lookups, the
first match 21 cycles after its key and no credit stall. A key every two cycles at 1.2 GHz is the
rate of back-to-back minimum frames, and every lookup fetches three dense chunk positions in every
slice, which is the peak draw of the statement of work's Power grid section. At ``LANES = 3`` a
lookup fetches no more positions in one pass, and a third read in a bank or a third beat would
lower the rate.

The release-1 runs counted the activity over the whole run, 0 to 45,496 ns. The peak traffic runs
from 44,235.1 to 45,251.4 ns (the bench's figures ``traffic_start_ns`` and ``traffic_end_ns``),
1,016.3 ns or 2.2% of the run. Before it the datapath idles for 44.2 us while APB loads the
tables. The release-1 power is therefore an average in which the logic's activity is diluted
about 45 times. The macros' power is not, because each macro's clock pin takes its Liberty energy
in every cycle and ``power.macro_mw`` adds a fixed figure.

Sign-off annotated 100% of the pins in every run (96,559 in the slice, 109,501 in the top), and
``power/unannotated.txt`` is empty in all four.

Power at peak
-------------

For the peak runs, a configuration that includes each level's own adds ``power.from_ns =
"traffic_start_ns"`` and ``power.to_ns = "traffic_end_ns"``. It was run with ``--only power,ir``,
and for the slice also ``lvs``, so that the slice's report holds the GDS by which the top's run
finds it and counts each slice with its power. The window holds 1,220 cycles. In 1,198 of them a
key is taken every two cycles, and the rest are the pipeline's drain.

=================== =========== =========== =========== ===========
Power (mW)          Slice,      Slice,      Top,        Top,
                    whole run   peak        whole run   peak
=================== =========== =========== =========== ===========
Total               53.68       59.69       295.69      327.65
Macros              50.87       51.13       289.98      316.21
Clock               1.06        1.86        2.02        2.66
Sequential          1.68        3.89        2.36        4.06
Combinational       0.07        2.81        1.33        4.73
Leakage             1.04        1.04        1.21        1.22
=================== =========== =========== =========== ===========

The top's macros include the four slices at their own run's power (53.68 and 59.69 mW). Peak power
is 11.2% above the release-1 figure in the slice and 10.8% in the top.

Sign-off counts each macro at its Liberty clock energy plus ``power.macro_mw``. A bank's clock pin
takes 1.345 pJ per edge, 3.23 mW at 1.2 GHz, so with its leakage and the 3 mW of ``macro_mw`` a
bank counts 6.4 mW at peak against the specification's 3 mW. A tree macro counts 8.8 mW and a
record macro 8.4 mW against 5 mW. By the specification's own count, the logic at peak
(4 x 8.56 + 11.45 mW) and the macros' 141 mW give 186.7 mW, where sign-off counts 327.65 mW. The
drops below are taken at sign-off's power, as the sign-off checks of both levels are, and are
pessimistic by up to that ratio.

Drop of both levels
-------------------

``make ir-sum`` gives these worst drops, the top's at the slice named. The release-1 rows take each
run's power as the peak, which the check refuses, and are shown for the difference.

=========== ==== ============ ================ ================ ================ =======
Runs        Rail Slice        Top, at slice    Sum              Sum at 1.25x     Limit
=========== ==== ============ ================ ================ ================ =======
release-1   VDD  2.04 mV      14.01 (u_slice1) 16.05 mV, 2.29%  20.06 mV, 2.87%  3%
release-1   VSS  2.16 mV      18.42 (u_slice2) 20.59 mV, 2.94%  25.73 mV, 3.68%  3%
peak        VDD  2.04 mV      15.58 (u_slice1) 17.62 mV, 2.52%  22.02 mV, 3.15%  3%
peak        VSS  2.16 mV      20.49 (u_slice2) 22.65 mV, 3.24%  28.31 mV, 4.04%  3%
=========== ==== ============ ================ ================ ================ =======

At peak the slice stays at 0.29% (VDD) and 0.31% (VSS) against its 0.6%, and the top reads 2.23%
and 2.93% against its 1.8%. Both rails miss 3% at 1.25 times peak power, VDD by 1.0 mV and VSS by
7.3 mV, and the top's share is 88% and 90% of the sum. The top's own cells stay lower, with 18.0 mV
(VDD) and 19.2 mV (VSS) at 1.25 times peak at the tree macros of fields 3 and 2.

The slice's worst drop does not move at peak. It lies at the banks' clock pins, and the banks draw
the same in both windows, while the added power is logic away from them. Scaling the release-1
runs by the ratio of total powers (``SLICE_PEAK_MW=59.691 TOP_PEAK_MW=327.652``) therefore reads
slightly high, 22.24 mV (3.18%) and 28.52 mV (4.07%), and the peak runs are the figures to use.

::

    rail  slice_mV    top_mV at           slice_x      top_x      sum_x    sum_%  limit%  verdict
    VDD      2.038    15.580 u_slice1       2.547     19.475     22.022    3.146     3.0  FAIL
    VSS      2.164    20.486 u_slice2       2.705     25.608     28.312    4.045     3.0  FAIL

The maps of the peak runs (``make ir-maps SIGNOFF_SLICE=build/signoff/slice_peak
SIGNOFF_TOP=build/signoff/top_peak``) are ``pcl_slice_VDD.png``, ``pcl_slice_VSS.png``,
``malinau_pcl_VDD.png``, ``malinau_pcl_VSS.png``, and ``malinau_pcl_sum_VDD.png`` and
``malinau_pcl_sum_VSS.png`` for the die with each slice's drop on the top's, each with a CSV of
the same name. In the top's analysis each slice is one current source at one point, so the map of
the die puts that point's drop under all of the slice.

Failures seen
-------------

``make ir-sum`` was run once on each kind of bad input:

- a voltage with a letter in line 1,000 of the top's ``VDD.voltage.csv``:
  ``build/bad/top_bad/ir/VDD.voltage.csv line 1000: can't read
  'FILLER_0_5059,VDD,M1,275.4000,114.2100,0.69x712'``, and make fails;
- the top's ``power/instances.tsv`` missing: ``couldn't open
  "build/bad/top_bad/power/instances.tsv": no such file or directory``, and make fails;
- the release-1 runs as they are: ``FAIL pcl_slice: power 53.68 mW counted over 45496 ns of
  test=workload, of which the peak traffic is 1016 ns (2.2%)``, the same for the top, and ``FAIL
  VSS: 25.73 mV (3.676% of 0.70 V)``.

``make ir-maps`` after a failed ``ir-sum`` draws nothing and fails with ``gives no peak scale``.

Still open
----------

- The sign-off configurations of both levels count the activity over the whole workload run, so
  their power and drop are not at peak. With ``power.from_ns = "traffic_start_ns"`` and
  ``power.to_ns = "traffic_end_ns"`` they would judge the limits at peak power.
- Both rails miss 3% at 1.25 times peak power, and the top misses its 1.8% at peak, on the top's
  grid over the slices.

Not checked: current density (``ir/*.current.csv``), the top's drop across each slice's M6 pins,
the power of slices 1 to 3 (every copy counts with the power of ``u_slice0``), glitch power, and
the peak runs as whole sign-off runs.
