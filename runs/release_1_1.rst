Release 1.1: the top's clock tree rebuilt
=========================================

Run release-1.1 rebuilt the top from its clock tree stage with the clock gate copies, the levelled
slice clock pins and the 25 ps tree aim of trial skew-3 (``top_closure.rst``), and ran both
levels' sign-off again, since the testbench gained its internal checks (``mutants_closure.rst``).
It ran in a clone at commit 087a98f whose build folder held release-1.0's stages. The stages are
keyed by the content of their inputs, so the slice's layout and the top's placement were kept, and
every top stage from the tree on ran again. The steps are those of
``make signoff SIGNOFF_FLAGS=--record``, then ``make checks``, ``make release``,
``make bist-final`` and ``make handoff HANDOFF_RUN=release-1.1``:

================================ ========= =============================================
Step                             Commit    Result
================================ ========= =============================================
``make top-final``               087a98f   top GDS; its final DEF is that of trial skew-3 to the byte
``make signoff-slice`` (record)  087a98f   ``SIGNOFF PASS pcl_slice: 28 passed``
``make signoff-top`` (record)    087a98f   ``SIGNOFF PASS malinau_pcl: 29 passed``
``make checks``                  087a98f   every check passes
release bars, slice              087a98f   ``SIGNOFF PASS pcl_slice: 29 passed``
release bars, top                087a98f   ``SIGNOFF PASS malinau_pcl: 30 passed``
``make bist-final``              087a98f   ``BIST PASS``, 44 runs
``make handoff``                 087a98f   31 files and their manifest
================================ ========= =============================================

The slice's final netlist is that of release-1.0 to the byte (sha256 c7bc7d49...). The top's stages
took about 17 minutes at four threads, and the sign-off runs about 9 minutes for the slice, beside
the top's layout, and 19 for the top.

Verdicts
--------

::

    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS malinau_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS malinau_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two lines are the runs with the release bars, which compare their figures with
``runs/signoff.csv`` and leave nothing open.

Figures
-------

=============================== ================ ================ ================
Figure                          pcl_slice        malinau_pcl      release-1.0 top
=============================== ================ ================ ================
Setup, worst (SS)               +16.1 ps         +12.7 ps         +3.0 ps
Hold, worst (FF)                +10.9 ps         +13.1 ps         +12.8 ps
Clock latency, skew (SS)        203, 18.1 ps     372, 31.2 ps     379, 55.9 ps
Slew, worst (SS)                0.244 ns         0.263 ns         0.295 ns
Power at peak (TT)              59.7 mW          328.3 mW         328.1 mW
IR drop, VDD and VSS at peak    0.29%, 0.31%     1.01%, 1.33%     1.01%, 1.33%
Placed cells                    19,994           30,393           32,086
Wire                            169,469 um       611,689 um       610,117 um
Mutants caught                  30/30, 18/20     29/30, 18/20     29/30, 18/20
=============================== ================ ================ ================

The top holds 248 clock gates (84 and 164 copies), 9,184 buffers against 10,888 in release-1.0 and
2,671 delay cells at scan inputs against 2,794.

Project checks (``make checks``):

- layout targets: all pass; SLVT 7.0% in the top and 2.2% over the chip;
- flat timing: setup +17.0 ps at SS and hold +29.2 ps at SS and +10.9 ps at FF, every mode;
- clock skew of the slice: 18.3 to 19.2 ps, pass;
- flat clock skew of the hierarchy: 33.3 ps at SS, 28.4 at TT, 30.4 at FF, against 40 ps, pass
  (release-1.0: 96.4, 80.6 and 72.3 ps). The top's registers spread from 387.1 to 420.4 ps at SS
  and the four slices' from 391.7 to 411.8 ps;
- IR sum at 1.25 times peak: VDD 1.63% and VSS 2.05% against 3%, pass;
- unknown control outputs after both resets: ``XCHECK PASS``;
- scan shift on the final netlists: the top's 9 chains and the slice's 2 chains, pass.

The flat skew, as ``make checks`` printed it for the functional mode::

    mode  cor clock  part       sinks  min_ps  max_ps mean_ps skew_ps target  5%win banks_ps       verdict
    func  SS  clk    all        21371   387.1   420.4   400.9    33.3   40.0   41.7 314.1..380.9   PASS
    func  TT  clk    all        21371   274.6   303.0   288.8    28.4   40.0   41.7 223.3..280.9   PASS
    func  FF  clk    all        21371   213.2   243.6   227.6    30.4   40.0   41.7 174.2..226.4   PASS

Memory BIST on the final netlists
---------------------------------

``make bist-final`` ran the top's final netlist (sha256 c14eb96e...) with the slice's in its four
places: 44 runs, 0 failed, macro coverage PASS, in 27 s. The clean run reached ``mbist_done`` after
2,569 cycles with ``mbist_fail`` low, and each macro's corrupt control set ``mbist_fail``.

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.1`` wrote 31 files to ``build/handoff`` with their manifest.
The manifest notes the tracked files that the run changed in the clone (``runs/signoff.csv``,
written by the recording runs, and ``runs/malinau_pcl_routed.png``), both committed after it.

Not run or open
---------------

- The mutants of the table answer register's write flag and of the record BIST's drain counter
  survive in sign-off, whose bench may not reach inside the design; the four-state runs catch
  both (``mutants_closure.rst``).
- Power, IR drop and timing through the macros rest on their abstract, typical-only models.
