=============================
Malinau-PCL integration notes
=============================

Malinau-PCL is the 2,048-rule header classifier of one 400G port. The processor holds two, one per port. Each is delivered as one hard block, ``malinau_pcl``, which contains its four rule slices (``pcl_slice``, hardened once and placed four times) and its 41 SRAM macros. It runs its core at 1.2 GHz, takes keys from the parser and gives matches to the action engine, and is programmed over APB at 100 MHz.


Instancing
==========

``malinau_pcl`` has no parameters. Its outline is first cut at 322 x 324 um, and the final size comes with its abstract. It is placed with its west edge toward the parser, which abuts it, and its east edge toward the action engine. APB, clocks, resets and test pins sit on the south edge near the middle. The block routes signals on M1 to M7 and carries its supply straps on M8 and M9 under the bumps.

The slices are part of the block's layout and need no placement at chip level. Their views are delivered for the block's own flat timing and for reuse.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Port
     - Requirement
     - Notes
   * - ``clk``
     - 0.833 ns in ``func`` and ``bist``, 10 ns in ``shift``
     - core, both levels
   * - ``pclk``
     - 10 ns in every mode
     - APB, asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 30 ns with both clocks running
     - core reset, asynchronous
   * - ``presetn``
     - low for at least 30 ns with both clocks running
     - APB reset, asynchronous

The block synchronises both resets itself. They can come from any source and be released in any order. The minimum length and what each reset does alone are derived in the Malinau-PCL specification, section Resets, and the port behaviour is given in the Malinau-PCL interface, section Resets. A core reset keeps the tables, and traffic can resume after it without a reload.

The block was closed against the port budgets of the Malinau-PCL specification, section Constraints, counted from the mean clock arrival at its registers. The chip keeps the rest of each period on its side. The block's Liberty views give its actual arcs at each corner.


Power
=====

The block expects bumps at 50 um pitch in both directions, in an array centred on it, with VDD where column plus row is even and VSS elsewhere. The first-cut outline takes 6 x 6 bumps. Each bump lands on the block's M9 and M8 straps under a pad that we assume to be 20 um square. If the package's pad differs, the IR analysis is run again with it.

The block holds static drop to 3% per rail at 1.25 times its peak power, measured from the bump pads. The slice takes 0.75% of that and the top 2.25%. The drop in the package and bumps is outside this share, and the chip's supply budget must allow for it on top.

Peak power is that of back-to-back minimum frames. The macros draw 141 mW of it (3 mW per bank and 5 mW per tree or record macro), and the logic's share comes from the workload's activity. Both rest on abstract SRAM models, and the power and IR figures delivered are estimates. The block has one supply, VDD and VSS.


Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 1.2 GHz, ``pclk`` 100 MHz
   * - ``shift``
     - 1
     - 1
     - 0
     - both 100 MHz
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk`` 1.2 GHz, ``pclk`` 100 MHz

The three pins are static within a mode, and each mode has its own SDC. Both resets are applied after ``shift``, which leaves the block in an arbitrary state. The tables are loaded after ``bist``, which overwrites them.


Scan
====

The block has nine chains. No chain mixes clock domains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Contents
   * - 0 to 7
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - chain i mod 2 of slice i / 2 and a share of the top's core flops
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - the flops of the APB domain

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1 and drives both clocks at 100 MHz. The synchronised resets are then held inactive, and the clock gates pass the clock. Synchroniser flops are not in the chains. The chains are stitched by location, and the order of the flops in a chain is given by the final netlist's connections.


Memory BIST
===========

BIST runs March C- at speed on all 41 macros in parallel:

#. Hold ``rst_n`` low, set ``mbist_en`` to 1 with ``test_mode`` and ``scan_en`` at 0, and run both clocks at their functional rates.
#. Release the resets.
#. Wait for ``mbist_done``, within 3,000 core cycles (2.5 us).
#. Read ``mbist_fail``, or ``STATUS`` over APB for the failing unit.
#. Set ``mbist_en`` to 0 and load the tables.

To see a failure reported, release the resets with ``mbist_en`` at 0, write ``CTRL`` with ``inject_en = 1`` and the macro's number, and then raise ``mbist_en``. BIST ends with ``mbist_fail = 1`` and the unit's bit set in ``STATUS``. Clear ``CTRL`` and reset the core before a real run.


Programming
===========

Register fields, table targets and word formats are given in the Malinau-PCL interface, sections Registers and Tables.

Loading tables
--------------

A table word is written in two steps:

#. Write the ``TBL_DATA`` registers that the word needs (one for a root, two for a bank, four for a record, eight for a tree word).
#. Write ``TBL_CMD`` with ``write = 1``, the target and the address.
#. Read ``STATUS`` until ``tbl_busy`` is 0, then check that ``tbl_dropped`` is 0.

The ``TBL_CMD`` write completes at once and sets ``tbl_busy``, so a stalled match stream never holds the bus. The bit falls when the core has done the access. A bank access waits behind the lookups already in its slice, so while ``match_ready`` is held low it can stay busy for as long as the stall lasts. While ``tbl_busy`` is 1, ``TBL_CMD`` and ``TBL_DATA`` accesses are refused with ``apb_slverr``. ``tbl_dropped`` is set when a core reset drops the command, and such a write may or may not have reached its word. The staging registers keep their value through a write command, and words that share staged data need only the changed registers. A read is a ``TBL_CMD`` with ``write = 0``, after which the word stands in ``TBL_DATA`` in place of the staged data once ``tbl_busy`` is 0. A command written while ``mbist_en`` is high waits in the core until it falls. The other refusals are listed in the Malinau-PCL interface, section Errors.

A full load writes 144 tree words, 12 roots, 1,280 records and 8,192 chunks. That is 22,668 data writes of three ``pclk`` cycles (setup, one wait state and the completing cycle) and 9,628 commands, each followed by ``STATUS`` reads until the access is done, at most eleven cycles a command without traffic, so it takes at most about 1.7 ms.

The block orders each word against the lookups, but not a set of words. A change that adds or removes rules within the existing intervals can be made in traffic, by writing the new chunks into free chunk space first and then the records that point at them. A change that moves a boundary renumbers the intervals of its field, so traffic is held while it loads. Tables are undefined at power-up and after BIST, and a core reset keeps them.

Reading counters
----------------

Write ``SNAP``, then read the six ``CNT`` registers. They are one cut of the core's counters, taken at one core cycle. The counters are 32 bits wide and wrap, and rates are taken as differences modulo 2^32. At the full rate of 600 million lookups a second the lookup counter wraps after 7.2 s and is read more often than that.


Rule compiler
=============

The reference model compiles a rule set into the tree, root, record and chunk tables, and gives the expected beats for each key. Its images are written with the sequence above. The rules of the formats are these:

- A rule r (0 to 2,047) has an inclusive range on each range field and a protocol that is one value or any. It lives in slice r / 512, chunk position (r mod 512) / 64, bit r mod 64.
- The boundaries of a range field are the values lo and hi + 1 of its rules (hi + 1 only where hi is below the field's maximum), sorted, with duplicates removed. A field takes at most 255. The unused ones hold the maximum value.
- Record i of a field holds, for each slice, the summary and pointer of the rules that cover the values with exactly i boundaries at or below them. The maximum value always falls in interval 255. Record 255 is therefore that value's, and the unreachable intervals before it repeat the last record.
- The protocol's record v holds the rules whose protocol is v or any.
- An interval's chunks are stored as one run from its pointer, in position order. The five fields of a slice share its 2,048 chunks, and intervals with equal records share one run.
- A rule set fits when every range field has at most 255 boundaries and every slice's runs fit in 2,048 chunks.

The low three bits of a chunk address pick the bank. The compiler chooses where each run starts and can spread the five chunks of a position over different banks. Any placement gives correct matches, and placements with at most two reads per bank in a pass keep the full rate.


Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - View
     - Levels
     - Notes
   * - GDS
     - top and slice
     - the top's GDS contains the slices
   * - LEF abstract
     - top and slice
     - the slice's abstract leaves a third of M6 open for the top
   * - Liberty
     - top and slice
     - each sign-off corner, the slice's as its timing model
   * - netlist
     - top and slice
     - synthesised with scan, and final
   * - SPEF
     - top and slice
     - each sign-off corner
   * - SDC
     - top and slice
     - ``func``, ``shift`` and ``bist``
   * - IR maps
     - top and slice
     - VDD and VSS at 1.25 times peak power, estimates
   * - BIST simulation
     - top
     - BIST and its self-test on the final netlist
