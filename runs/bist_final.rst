Memory BIST on the final netlists
=================================

Run release-1.0 repeated this on its own final netlists with the same result (``release_1_0.rst``).

The requirements ask for the memory BIST of all 41 macros to pass in simulation on the final
netlist, as a deliverable of the hand-off. We ran it with ``make bist-final`` on the final netlists
of run release-1: the top's netlist with the slice's netlist in each of its four places, and the
project's macro models in ``sim/``. The sign-off's own gate-level run of the top reads the slice as
RTL, and its bench picks six of the 41 macros at random for the self-test, so this is the first run
with every level as a netlist and every macro's self-test.

Setup
-----

- Testbench ``tests/bist/bist_final_tb.sv`` with ``tests/bist/bist_macro_monitor.sv``, at commit
  17f070a, run by the rule of commit 79af61b.
- The release-1 netlists ``build/malinau_pcl/final/malinau_pcl.v`` and
  ``build/pcl_slice/final/final.v``, with these sha256 sums::

    7f42dbfa818b89f8f724774777a613f57c5ce26c6a104a58430252171bc33cf9  malinau_pcl.v
    c7bc7d49c0e62dadc035e537bc9585904c1b9d1ea5fe1479ac6abff6a1e0e640  final.v

  A rebuild of the slice's final stages and of the top from clock tree to final stage on this branch
  gave both files again byte for byte.
- Fill and tap cells are left out of the simulation copies (247,155 in the slice, 442,300 in the
  top), since they have no pin but power and ground and no model.
- The kit's RVT cell models, with every LVT and SLVT cell as an alias of its RVT twin, in the
  simulator's four states from an unknown start, without timing. ``clk`` runs at 0.833 ns and
  ``pclk`` at 10 ns, and each run begins with both resets held for 30 ns.

The first run raises ``mbist_en`` while the core is in reset, as the integration notes describe,
and counts every macro's accesses. Each of the next 41 runs writes ``CTRL`` with ``inject_en = 1``
and one macro's number after the resets and then raises ``mbist_en``. The last two select the
numbers 41 and 63, which name no macro.

Results
-------

The whole run took 38 s, of which 32 s were the simulation, and ended with ``BIST PASS``.

================================= ====== ============== =============== ======
Run                               Cycles ``mbist_fail`` ``STATUS``      Result
================================= ====== ============== =============== ======
Clean, ``mbist_en`` in reset      2,569  0              0x0000_0001     pass
Tree macro 0 to 3 inverted        2,568  1              bit 2 to 5 set  pass
Record macro 4 to 8 inverted      2,568  1              bit 6 to 10 set pass
Bank of slice 0 (9 to 16)         2,568  1              bit 11 set      pass
Bank of slice 1 (17 to 24)        2,568  1              bit 12 set      pass
Bank of slice 2 (25 to 32)        2,568  1              bit 13 set      pass
Bank of slice 3 (33 to 40)        2,568  1              bit 14 set      pass
Numbers 41 and 63                 2,568  0              0x0000_0001     pass
================================= ====== ============== =============== ======

Cycles count rising ``clk`` edges from the release of ``rst_n`` in the clean run, and from the rise
of ``mbist_en`` in the others, to ``mbist_done``. The limit is 3,000. In every injected run the fail
map holds exactly the unit's bit besides ``mbist_done`` and ``mbist_fail``, and in the clean runs
``mbist_fail`` never rose.

The monitor bound into the macro model counted, in the clean run, the writes and reads of words of
zeros and of ones, which March C- makes 3N and 2N times each for N words, and the visits of each
word, which must be ten:

=========================== ======= ===================== ====================
Macro                       Count   Writes 0s / 1s        Reads 0s / 1s
=========================== ======= ===================== ====================
64x256, tree of fields 0-3  4       192 / 128             192 / 128
256x128, record, fields 0-4 5       768 / 512             768 / 512
256x64, bank, slice 0 to 3  8 each  768 / 512             768 / 512
=========================== ======= ===================== ====================

Lines of the log (``build/bist_final/run.log``)::

  run 1  from reset  CTRL 000  done after 2569 cycles  mbist_fail 0  STATUS 00000001  PASS
  macro 256x64  writes 768/512  reads 768/512  words 256/256  unclear 0  PASS  bist_final_tb.dut.u_slice2.g_bank[3].u_bank/u_sram/g_256x64.u_macro.u_model.u_bist_monitor
  41 macros seen, 41 passed: 4 of 64x256, 5 of 256x128, 32 of 256x64; slices 8 8 8 8
  run 2  after CTRL  CTRL 100  done after 2568 cycles  mbist_fail 1  STATUS 00000007  PASS
  run 11  after CTRL  CTRL 109  done after 2568 cycles  mbist_fail 1  STATUS 00000803  PASS
  run 43  after CTRL  CTRL 129  done after 2568 cycles  mbist_fail 0  STATUS 00000001  PASS
  44 runs, 0 failed, macro coverage PASS
  BIST PASS

A bad input
-----------

In a copy of the slice's netlist, bit 63 of bank 3's ``wd_in`` was tied to 0, so every slice has one
stuck bit in that bank. The same target, with ``BIST_SLICE_NETLIST`` pointing at the copy, failed::

  run 1  from reset  CTRL 000  done after 2569 cycles  mbist_fail 1  STATUS 00007803  FAIL mbist_fail rose while running mbist_fail 1 STATUS 00007803, expected 00000001
  macro 256x64  writes 768/0  reads 768/0  words 256/256  unclear 1024  FAIL  bist_final_tb.dut.u_slice0.g_bank[3].u_bank/u_sram/g_256x64.u_macro.u_model.u_bist_monitor
  run 11  after CTRL  CTRL 109  done after 2568 cycles  mbist_fail 1  STATUS 00007803  FAIL STATUS 00007803, expected 00000803
  44 runs, 44 failed, macro coverage FAIL
  BIST FAIL

Unchecked
---------

- The simulation has no delays, so BIST at 1.2 GHz rests on the timing sign-off of the ``bist``
  mode, not on this run.
- The macro models are the project's behavioural model of all three types, so the macros' own
  faults are not modelled. The self-test shows that each macro's compare reaches ``mbist_fail`` and
  the fail map, and the monitor shows that each macro sees the whole March C- sequence.
- The fail map names a slice, not a bank, as specified. Which bank of a slice failed is not seen
  at the pins.
- One seed was run. ``make checks`` does not run this target.
