Scan shift on the final netlists
================================

Until this run the scan shift simulation read the placed netlists only, because the final netlists
hold fill and tap cells that have no model. The route ECO and hold repair also add buffers after the
chains are stitched, so the chains of the final database could differ from the stitching record of
placement. ``make scan-shift-final`` now runs the shift bench on the final netlists of both levels,
and ``make checks`` runs it as ``scan-final``.

Method
------

- ``tests/scan/netlist.py`` writes a copy of each netlist without the cells whose LEF views have no
  pin but power and ground. This left out 247,155 fill and tap cells of the slice and 442,300 of the
  top.
- The same script traces each chain from ``scan_in[c]`` through buffers, inverters and the slices'
  own chains to ``scan_out[c]``. It fails on a net that reaches no scan input or more than one, on a
  chain that ends at another port, on a scan flop that no chain reaches, and on any difference in
  order from the stitching record. The traced lengths are those the bench expects.
- The bench flushes every chain with zeros and ones, measures its length and polarity, and shifts a
  random pattern through it, in four states from an unknown start.

Results
-------

The release-1 final netlists (the same files as in the record of the BIST run) passed at both
levels, and the traced chains follow the stitching records element by element. The check took 23 s.

=========== ====== ========================= ============== =========
Level       Chains Flops per chain           Polarity       Result
=========== ====== ========================= ============== =========
pcl_slice   2      2,149 and 2,149           both inverting SCAN PASS
malinau_pcl 9      2,668 (5), 2,669 (3), 512 3 inverting    SCAN PASS
=========== ====== ========================= ============== =========

The top's chains 0 to 7 begin with one slice chain each, so they hold 2,149 slice flops and 519 or
520 flops of the top. Chain 8 holds the 512 flops of the APB domain.

Bad inputs
----------

Two copies of the slice's final netlist, each with one pin of ``u_encoder/any_flag`` tied to 0:

- ``SI`` tied: the trace stops with ``chain 0: after 2115 elements net _2332_ reaches no scan
  input`` and ``34 scan flops on no chain``, and the target fails before the simulation.
- ``SE`` tied: the trace passes, and the simulation gives ``chain 0  length 0  expected 2149
  inverting  FAIL (measured length differs)`` and ``SCAN FAIL``.

Unchecked
---------

The simulation has no delays, so shift timing rests on the ``shift`` mode of the timing sign-off.
Capture is not simulated.
