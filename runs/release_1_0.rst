Release 1.0: both levels from a clean checkout
==============================================

Run release-1.0 rebuilt both levels from an empty build folder in a fresh clone, ran the sign-off
command on each with ``--record``, then the project's own checks, the release bars, the memory BIST
on the final netlists and the hand-off views. The steps are those of
``make signoff SIGNOFF_FLAGS=--record`` followed by ``make release``, ``make bist-final`` and
``make handoff HANDOFF_RUN=release-1.0``, run one target at a time so that the slice's sign-off
could start while the top's closure was still being tried:

================================ ========= =============================================
Step                             Commit    Result
================================ ========= =============================================
``make slice-final``             687b92a   slice GDS and views, the slice's inputs as at a33d1f7
``make signoff-slice`` (record)  6c41b86   ``SIGNOFF PASS pcl_slice: 28 passed``
``make top-final``               a33d1f7   top GDS, the same final DEF as trial closure-11
``make signoff-top`` (record)    a33d1f7   ``SIGNOFF PASS malinau_pcl: 29 passed``
``make checks``                  a33d1f7   every check passes but the flat clock skew
release bars, slice              a33d1f7   ``SIGNOFF PASS pcl_slice: 29 passed``
release bars, top                a33d1f7   ``SIGNOFF PASS malinau_pcl: 30 passed``
``make bist-final``              a33d1f7   ``BIST PASS``, 44 runs
``make handoff``                 a33d1f7   31 files and their manifest
================================ ========= =============================================

No file that the slice's layout or sign-off reads changed between 687b92a and a33d1f7; the commits
between them are the top's route ECO, its constraints of no level, and records. The slice's final
netlist is the same to the byte as release-1's (sha256 c7bc7d49...). The layout stages took about
7 minutes for the slice and 20 for the top at four threads, and the sign-off runs 11 minutes for
the slice and 15 for the top, with other runs on the machine.

Verdicts
--------

::

    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS malinau_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS malinau_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The last two lines are the runs with the release bars (``make release``), which compare their
figures with ``runs/signoff.csv`` and leave nothing open.

Figures
-------

=============================== ================ ================ ================
Figure                          pcl_slice        malinau_pcl      release-1 top
=============================== ================ ================ ================
Setup, worst (SS)               +16.1 ps         +3.0 ps          +13.4 ps
Hold, worst (FF)                +10.9 ps         +12.8 ps         +10.4 ps
Clock latency, skew (SS)        203, 18.1 ps     379, 55.9 ps     366, 52.0 ps
Slew, worst (SS)                0.244 ns         0.295 ns         0.439 ns (61 over)
Power at peak (TT)              59.7 mW          328.1 mW         327.7 mW
IR drop, VDD and VSS at peak    0.29%, 0.31%     1.01%, 1.33%     2.23%, 2.93%
Placed cells                    19,994           32,086           28,767
Wire                            169,469 um       610,117 um       582,870 um
Mutants caught                  30/30, 18/20     29/30, 18/20     28/30, 18/20
=============================== ================ ================ ================

The top's release-1 drop is that of its peak-power run (``ir_peak.rst``). The top's closest setup
path is the table write acknowledge from ``u_slice2`` (``runs/top_closure.rst``). The top grew by
3,319 placed cells over release-1. It holds 2,794 delay cells at scan inputs (1,877 placed on the
global routes and 917 in the route ECO) besides its hold buffers.

Project checks (``make checks``):

- layout targets: all pass; SLVT 8.3% in the top and 2.6% over the chip;
- flat timing: setup +7.6 ps at SS and hold +9.8 ps at SS and +10.9 ps at FF, every mode;
- clock skew of the slice: 18.3 to 19.2 ps, pass;
- flat clock skew of the hierarchy: 96.4 ps at SS, 80.6 at TT, 72.3 at FF, against 40 ps: **fail**.
  The top's own registers spread by 57.9 ps at SS (393.1 to 451.1 ps); slices 2 and 3 reach their
  registers at 354.7 to 374.6 ps, 30 ps before slices 0 and 1;
- IR sum at 1.25 times peak: VDD 1.63% and VSS 2.05% against 3%, pass (release-1: 3.15% and
  4.04%);
- unknown control outputs after both resets: ``XCHECK PASS``;
- scan shift on the final netlists: the top's 9 chains (2,668 to 2,669 flops, chain 8 512) and
  the slice's 2 chains, pass.

The IR sum, as ``make ir-sum`` printed it::

    rail  slice_mV    top_mV at           slice_x      top_x      sum_x    sum_%  limit%  verdict
    VDD      2.038     7.086 u_slice2       2.547      8.857     11.405    1.629     3.0  PASS
    VSS      2.164     9.290 u_slice3       2.705     11.612     14.317    2.045     3.0  PASS

Memory BIST on the final netlists
---------------------------------

``make bist-final`` ran the top's final netlist (sha256 d525be3f...) with the slice's in its four
places: the clean run with ``mbist_en`` raised in reset took 2,569 cycles to ``mbist_done`` with
``mbist_fail`` low, each of the 41 macros' corrupt control set ``mbist_fail`` and its unit's bit in
2,568 cycles, and the two numbers that name no macro left it low. 44 runs, 0 failed, macro coverage
PASS, in 20 s::

    run 1  from reset  CTRL 000  done after 2569 cycles  mbist_fail 0  STATUS 00000001  PASS
    run 2  after CTRL  CTRL 100  done after 2568 cycles  mbist_fail 1  STATUS 00000007  PASS
    run 44  after CTRL  CTRL 13f  done after 2568 cycles  mbist_fail 0  STATUS 00000001  PASS
    memory BIST: BIST PASS in 20 s (build/bist_final/run.log)

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.0`` wrote 31 files to ``build/handoff`` with a manifest that
names the run and commit and marks the GDS, views and SDCs that the sign-off runs judged. The
manifest notes two tracked files changed in the clone: ``runs/signoff.csv``, which the recording
runs wrote, and ``runs/malinau_pcl_routed.png``, drawn from this run. Both are committed after it.

Not run or open
---------------

- The flat clock skew misses the flow's aim and stays in ``signoff/pending``.
- The mutants of the table answer register's write flag and of the record BIST's drain counter
  survive (``runs/mutants_closure.rst``).
- Power, IR drop and timing through the macros rest on their abstract, typical-only models.
