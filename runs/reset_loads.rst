Reset loads check
=================

Either reset may be asserted at any time (Malinau-PCL interface, section Resets). The flops of a
reset synchroniser clear asynchronously, so its output, and the AND of two such outputs, falls at
any point of a cycle and reaches its loads at different times. A register that the reset clears is
safe, because its next state is a constant while the reset is asserted. A register whose next state
depends on such a net but is not forced to a constant can take a different decision from the other
registers of its load at the same edge. At 67c1401 this could tear a table command: ``presetn``
asserted just before a core edge could set ``tbl_valid`` while a data word's clock gate or the held
command fields did not load. Commit 4349382 takes those terms from registered copies of the resets.

The check
---------

``make reset-loads`` writes each top's synthesised netlist as JSON (``make synth-json``) and runs
``scripts/reset_loads.py`` on it with the cells' functions from the ASAP7 Liberty files. It works as
follows:

- The sources are the outputs of every flop whose clear or preset is live with ``test_mode`` and
  ``scan_en`` held at 0. In both tops these are the eight flops of the four reset synchronisers.
- A register's next state is its flop's ``next_state``, or ``ENA ? D : Q`` behind a clock gate,
  with the enable taken from the gate's state table.
- For each source and each register or SRAM input pin that the source reaches through logic, the
  check decides whether the next state is a constant while the source is asserted. Every other
  input, including the state of every other register, is free.
- A constant is proved by three-valued simulation, with the source asserted and every other input
  unknown. Two values seen among 256 random patterns prove a finding. A load that neither step
  decides is enumerated when it has at most 16 free inputs, and is otherwise given to z3 as an
  SMT-LIB2 query, whose answer must be ``sat`` or ``unsat``.
- The slices are black boxes. Their ``rst_n`` pins are listed as not judged, and the slice's own run
  covers them.
- ``scripts/reset_loads.toml`` allows ``u_control.u_apb.error`` on the APB copy of the core reset,
  with its reason, and an entry that matches nothing fails the check.

Each finding is printed with its register, its source and one witness, which is a partial assignment
under which one named input flips the next state. The check fails on a finding, an unmatched
allow-list entry, a netlist without sources, a cell that it cannot model or an undecided query.

We checked the decision steps against each other on the 2K netlist of 67c1401. Without the random
patterns (``--patterns 1``) the open loads went to enumeration (639) and to the solver (552), and
without enumeration as well all 1,191 went to the solver. With the three-valued step also turned off
in a scratch copy of the script, the solver proved the 624 constant loads constant. All four runs
gave the same findings, bit for bit. A stand-in solver that answered ``unknown`` and a missing solver
each made the check fail.

Before and after the mend
-------------------------

We synthesised both tops from a checkout of 67c1401, wrote the netlists as JSON with the same
command as ``make synth-json``, and ran the script and allow-list of this record's commit on them.
Each top had 51 findings. The registers are below, all under ``u_control``, with the 2K top's bit
counts. The 4K top has one bit more in each target field and in ``inject_macro`` (603 bits against
600).

=============================================== ==== ==================================
Register                                        Bits Sources under which it still loads
=============================================== ==== ==================================
``u_table_cdc.tbl_valid``                       1    core presetn
``u_table_cdc.tbl_write, tbl_target, tbl_addr`` 15   core rst_n, core presetn
``u_table_cdc.g_data[0..7].value``              256  core rst_n, core presetn
``u_counters.g_held[0].value``                  48   core rst_n, core presetn
``u_apb.g_stage[0..7].value``                   256  APB rst_n, APB presetn
``u_apb.table_write, table_target, table_addr`` 15   APB rst_n, APB presetn
``u_apb.ready``                                 1    APB rst_n
``u_apb.table_dropped``                         1    APB rst_n
``u_apb.inject_en, inject_macro``               7    APB rst_n
``u_apb.error``                                 1    APB rst_n (allowed)
=============================================== ==== ==================================

``u_apb.table_busy`` is not among them. Each reset alone clears it at 67c1401, ``presetn`` directly
and a core reset through the dropped branch, so its next state is a constant. Its partner
``table_dropped`` holds its value under a core reset when no command is pending, and is found. The
CTRL register's ``inject_en`` and ``inject_macro`` are found too, because at 67c1401 the core reset
refused a register write, so it decided whether the write took effect. Lines from the 2K top's run::

    source u_control.u_resets.u_clk_presetn_sync.stage2 (preset, asserted 0): 327 loads reached, 7 constant, 320 not
    finding register u_control.u_table_cdc.tbl_valid (1 bit) on u_control.u_resets.u_clk_presetn_sync.stage2
      witness for u_control.u_table_cdc.tbl_valid with the source asserted: u_control.u_resets.u_clk_rst_sync.stage2=1 u_table_entry.tbl_ack=0; next state 0 with u_control.u_table_cdc.tbl_valid=0 and 1 with u_control.u_table_cdc.tbl_valid=1
    reset loads FAIL: malinau_pcl, 51 findings, 1 allowed, 0 errors; decided 624 by three-valued simulation, 1191 by random patterns, 0 by enumeration, 0 by the solver; 5.0 s

At 4349382 both tops pass. Every source reaches only loads that it clears, but for ``error``::

    source u_control.u_resets.u_clk_rst_sync.stage2 (preset, asserted 0): 519 loads reached, 519 constant, 0 not
    source u_control.u_resets.u_pclk_rst_sync.stage2 (preset, asserted 0): 3 loads reached, 2 constant, 1 not
    allowed register u_control.u_apb.error (1 bit) on u_control.u_resets.u_pclk_rst_sync.stage2
    reset loads PASS: malinau_pcl, 0 findings, 1 allowed, 0 errors; decided 572 by three-valued simulation, 1 by random patterns, 0 by enumeration, 0 by the solver; 4.5 s
    reset loads PASS: malinau_pcl_4k, 0 findings, 1 allowed, 0 errors; decided 662 by three-valued simulation, 1 by random patterns, 0 by enumeration, 0 by the solver; 5.2 s

========== ======================== ======================== ====================
Top        Findings at 67c1401      Findings at 4349382      Allowed
========== ======================== ======================== ====================
2K         51 (600 register bits)   0                        ``u_apb.error``
4K         51 (603 register bits)   0                        ``u_apb.error``
========== ======================== ======================== ====================

The slice
---------

The slice has no synchroniser of its own. Its ``rst_n`` comes from the top's core synchroniser, so
``make reset-loads-slice`` takes that port as the source. Of the slice's 4,298 registers, 227 are
reached by ``rst_n`` and every one is cleared by it, and no SRAM pin is reached. The run passes and
is not part of CI::

    source rst_n (port, asserted 0): 227 loads reached, 227 constant, 0 not
    reset loads PASS: pcl_slice, 0 findings, 0 allowed, 0 errors; decided 227 by three-valued simulation, 0 by random patterns, 0 by enumeration, 0 by the solver; 3.1 s

Run times and limits
--------------------

From empty synthesis folders ``make reset-loads`` took 34 s here, most of it the two syntheses. In
CI these are shared with ``early-top`` and ``early-top4k``, and the JSON and the two checks add about
11 s. We did not run the whole of ``make ci``.

- The check reads the synthesised netlists. The placed and routed netlists, with scan flops and
  buffers, were not checked.
- It judges the structure and not the skew. With every other register free it can report a load
  that no reachable state shows, and none such came up here.
- It does not look inside a black box from the top. The slice's run covers its inside.
