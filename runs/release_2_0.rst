Release 2.0
===========

Release 2.0 is the 1.3 GHz speed grade: both levels laid out again from the sources at ``clk`` 0.769 ns, with release 1.4's function folded into the RTL and the testbench. Run release-2.0 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit f24869a with an empty build folder, followed in the same clone by ``make release``, ``make handoff HANDOFF_RUN=release-2.0``, the routed pictures, the spare tables and ``make diagnosis-functional-hold``.

Sign-off
--------

``make signoff`` exited 0 in 40 minutes 20 seconds::

    SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS malinau_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    44 runs, 0 failed, macro coverage PASS
    memory BIST: BIST PASS in 12 s (build/bist_final/run.log)

Every project check of ``make checks`` passed on the two sign-off runs' outputs: layout targets, clock skew of each level, clock slew, flat timing with the hierarchy's skew, the unknown-output check after reset, the IR sum and maps, and scan shift through every chain of the final netlists with the chains' trace. The release bars are in section Release bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcl_slice``
     - ``malinau_pcl``
     - Source
   * - setup at SS, worst mode
     - +10.3 ps
     - +36.2 ps
     - sign-off ``slack``
   * - hold at FF, worst mode
     - +14.6 ps
     - +13.9 ps
     - sign-off ``slack``
   * - hold at FF, functional endpoints alone
     - +17.13 ps
     - +16.44 ps
     - ``make diagnosis-functional-hold``
   * - hold at SS and TT
     - +38.6, +24.5 ps
     - +33.1, +22.2 ps
     - sign-off ``slack``
   * - registers' skew at SS, TT, FF
     - 20.6, 16.9, 16.8 ps
     - sign-off 34.4 ps at SS
     - ``make checks`` (``clock-skew``), sign-off ``clocks``
   * - power at the workload (TT)
     - 65.24 mW
     - 357.43 mW, the slices counted with their own runs
     - sign-off ``power``
   * - leakage
     - 1.04 mW
     - 1.18 mW of the top's own cells and macros, 5.33 mW with the slices
     - sign-off ``power``
   * - IR drop at the workload
     - 0.33%
     - 1.45%
     - sign-off ``ir``
   * - placed cells (SLVT)
     - 20,234 (222, 1.1%)
     - 23,821 (383, 1.6%)
     - ``make checks`` (``layout-targets``)
   * - spare cells
     - 230 in 23 groups
     - 280 in 28 groups
     - ``make checks`` (``layout-targets``)
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - sign-off
   * - line and branch coverage
     - 99.3%, 99.3%
     - 100%, 100%
     - sign-off ``coverage``
   * - mutants (all, control)
     - 100%, 90%
     - 93.3%, 90%
     - sign-off ``mutants``

The chip holds 104,757 placed cells (4 x 20,234 + 23,821), taps and fill aside, with 1,271 SLVT (1.2%).

Flat timing of the hierarchy
----------------------------

The project's flat check reads both sign-off runs' netlists and parasitics, the slices' four times::

    mode  cor check    wns_ps      tns_ps    top_ps  verdict
    func  SS  setup      23.9         0.0      36.2  PASS
    func  SS  hold       33.6         0.0      33.1  PASS
    func  FF  setup     180.5         0.0     176.4  PASS
    func  FF  hold       13.9         0.0      13.9  PASS

The other modes read the same figures, shift's setup aside (+423.7 ps at SS). The hierarchy's registers spread over 32.6 ps at SS, 26.6 ps at TT and 27.0 ps at FF in every mode for ``clk``, against the bound of 38 ps, and over 14.2, 11.0 and 13.4 ps for ``pclk``::

    func  SS  clk    all        21372   379.9   412.4   396.6    32.6   38.0   38.5 316.8..380.9   PASS
    func  TT  clk    all        21372   272.2   298.7   285.4    26.6   38.0   38.5 227.0..276.5   PASS
    func  FF  clk    all        21372   211.2   238.2   224.6    27.0   38.0   38.5 178.6..222.6   PASS

Power and IR drop
-----------------

The workload's power at TT is 357.43 mW against the goal of 366 mW, and the leakage goal of 16.2 mW passes with 1.18 mW. That figure is the top's own cells and macros: each slice counts into the top's power with the 65.24 mW of its own run, of which 1.04 mW is leakage, so the hierarchy leaks 5.33 mW. Macros are counted at 3.28 mW a bank and 5.46 mW a tree or record macro, as the limits give them. The IR drops of both levels summed at 1.25 times peak power (``make checks``, ``ir-sum``)::

    rail  slice_mV    top_mV at           slice_x      top_x      sum_x    sum_%  limit%  verdict
    VDD      2.208     7.734 u_slice2       2.760      9.667     12.427    1.775     3.0  PASS
    VSS      2.342    10.151 u_slice3       2.928     12.689     15.616    2.231     3.0  PASS

The maps at that load are ``runs/ir_pcl_slice_VDD.png``, ``runs/ir_pcl_slice_VSS.png``, ``runs/ir_malinau_pcl_VDD.png``, ``runs/ir_malinau_pcl_VSS.png`` and, with each slice's drop added to the top's, ``runs/ir_malinau_pcl_sum_VDD.png`` and ``runs/ir_malinau_pcl_sum_VSS.png``. The macros' power and the drop rest on their abstract views and are estimates.

Scan and BIST
-------------

The shift simulation passed through all nine top chains and both slice chains of the final netlists. Chains 0 to 7 hold 2,668 (even) and 2,669 (odd) flops, the odd ones inverting, and chain 8 holds the 512 flops of the APB domain; each slice chain holds 2,149 flops. Memory BIST passed on the final netlists in 44 runs over all 41 macros, each macro's compare inverted in turn. No control output was unknown after both resets in the four-state check.

Release bars
------------

``make release`` applied the release bars to both levels in 24 minutes 31 seconds, with nothing open::

    SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS malinau_pcl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` holds no row.

Hand-off
--------

``make handoff HANDOFF_RUN=release-2.0`` gathered 33 files and their manifest in ``build/handoff``: both levels' GDS, the slice's abstract LEF, its Liberty and latency files at SS, TT and FF timed at 0.769 ns, the SPEF of both levels at each corner from the sign-off runs, the SDC of each mode with the common file at both levels, the IR maps of each level and rail at 1.25 times peak power, the layout and simulation netlists of both levels, and the final netlists' BIST record with the digests of the netlists it ran. The manifest holds the GDS, the slice's views and the mode SDCs to the files that the sign-off runs judged. The routed pictures are ``runs/malinau_pcl_routed.png`` and ``runs/pcl_slice_routed.png``, and the spare tables of the integration notes were written from the final DEFs (``make spare-tables``).

Release 1.4
-----------

Release 1.4's recorded sign-off (run release-1.4, record at commit 877dfe3) stands, and release 1.4 rebuilds at commit 98e4c7a, the last at which its ECO stage and configuration stand. The lock now holds release 2.0's limits and testbench, so a lock check at that commit fails in all three of its configurations (``signoff run signoff/NAME.toml --only lock``, run in a clone beside the lock)::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 3 of 48 locked files are missing or changed: signoff/malinau_pcl.limits.toml, signoff/pcl_slice.limits.toml, tb/pcl_tb.sv

Its other checks were not run again.

Not checked
-----------

Sign-off's mutant check still lists survivor 20, the inject decode of one slice bank, which the locked testbench reaches only when its random bank falls on it; the project's every-macro BIST testbench catches it on the RTL (``make bist-mutant-20``, run record Surviving mutants after release-1). Survivors 19, 95 and 98 stand as before. Sign-off times the scan inputs in every mode, so its worst hold in ``func`` is that of ``shift``; the functional endpoints alone are given above.
