=============================
Malinau-PCL integration notes
=============================

Malinau-PCL is the 2,048-rule header classifier of one 400G port, and the processor holds two, one per port. Each is delivered as one hard block, ``malinau_pcl``, which contains its four rule slices (``pcl_slice``, hardened once and placed four times) and its 41 SRAM macros. The core runs at 1.3 GHz, takes keys from the parser on the west edge and gives matches to the action engine on the east edge. Tables and counters are reached over APB at 100 MHz on the south edge.

Release 2.0 is the 1.3 GHz speed grade. It lays both levels out again from the sources, with release 1.4's function and register map, and keeps the outlines, pin sides, macro placement and power grid (section Release history).

Figures marked release-1 come from the release run of both levels, described in the run record Release run: both levels from a clean checkout, those marked release-1.0 from the run record Release 1.0: both levels from a clean checkout, and those marked release-1.1 from the run record Release 1.1: the top's clock tree rebuilt. Release 1.2 was release 1.1 with one functional ECO of the top (run record ECO of release 1.2: lost key slots and ID 0x5043_4C02 in the top's final database), which left the figures below as they were to within 0.2 ps and 0.1 mW. The figures below stay those of the releases named with them, all measured at 1.2 GHz, and release 2.0's figures are recorded in its run record.


Placement and pins
==================

``malinau_pcl`` has no parameters. Its die is 324.6 x 325.9 um (release-1). It is placed with its west edge toward the parser, which abuts it, and its east edge toward the action engine. The slices are part of the block's layout and need no placement at chip level.

Signals route on M1 to M7 inside the block, and M8 and M9 carry its supply mesh. Every signal pin is on the die edge:

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 12 24

   * - Edge
     - Signals
     - Pins
     - Layers
     - Span along the edge, um from the south-west corner
   * - west
     - ``key_valid``, ``key_ready``, ``key_data[103:0]``, ``key_tag[15:0]``
     - 122
     - M4, M6
     - 129.2 to 197.2
   * - east
     - ``match_valid``, ``match_ready``, ``match_tag[15:0]``, ``match_rule[10:0]``, ``match_hit``, ``match_last``
     - 31
     - M4, M6
     - 155.9 to 172.1
   * - south
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, the APB ports, ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``, ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - 108
     - M3, M5
     - 156.8 to 167.8

The west and east pins lie within the spine's height, and the south pins at the channel between ``u_slice2`` and ``u_slice3``. The port list and the behaviour at each port are given in the Malinau-PCL interface, section Top ports.


Clocks and port budgets
=======================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` and ``bist``
     - ``shift``
     - Domain
   * - ``clk``
     - 0.769 ns (1.3 GHz)
     - 10 ns
     - core, both levels
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB, asynchronous to ``clk``

Every port budget counts from the mean clock arrival at the block's registers, so the chip balances its own registers on each link to that arrival. The block's mean register latency from each clock pin, as the sign-off run of release 2.0 measured it (run release-2.0):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 367.1 ps
     - 263.5 ps
     - 206.7 ps
   * - ``pclk``
     - 329.1 ps
     - 239.9 ps
     - 191.2 ps

The block is closed against these budgets, which leave the rest of each period to the chip. The key and match budgets stay in picoseconds at 1.3 GHz, so inside the block a key pin has 769 - 330 - 25 = 414 ps to its first register and a match register 769 - 420 - 25 = 324 ps to its pin, after the 25 ps of setup uncertainty (Malinau-PCL specification, section Constraints). Every input is assumed driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Budget outside the block
     - Modes
   * - ``key_valid``, ``key_data``, ``key_tag`` in, ``key_ready`` out
     - 330 ps
     - every mode
   * - ``match_ready`` in, ``match_*`` out
     - 420 ps
     - every mode
   * - APB ports
     - 4.5 ns, 45% of ``pclk``
     - every mode
   * - ``scan_in``, ``scan_out``
     - 45% of the shift clock
     - ``shift``
   * - ``scan_in``, ``scan_out``
     - 20% of the clock
     - ``func``, ``bist``
   * - ``mbist_done``, ``mbist_fail``
     - 45% of ``clk``
     - every mode
   * - ``rst_n``, ``presetn``
     - asynchronous, to reach the synchronisers within 0.769 ns
     - every mode
   * - ``test_mode``, ``scan_en``, ``mbist_en``
     - static within a mode
     - every mode

Slice latency
-------------

The top's clock tree is balanced against the slice's clock insertion, which the slice's Liberty views give as clock tree paths from its ``clk`` pin. The table gives the mean register latency of each view and the range of its clock tree paths at a 40 ps slew on ``clk``, from release 2.0's final database (run release-2.0). The shortest paths are the banks', whose clock is taken early on purpose.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register latency
     - Clock tree paths at 40 ps
   * - SS
     - 198.8 ps
     - 176.3 to 226.1 ps
   * - TT
     - 146.3 ps
     - 132.2 to 169.4 ps
   * - FF
     - 117.2 ps
     - 107.2 to 137.0 ps

The slice's own SDC gives the top a share of the period at each port, counted from the slice's mean register arrival. Release 2.0 derives these budgets again at 0.769 ns from flat timing of the whole hierarchy at SS, from 260 ps on ``hit_ready`` to 500 ps on ``dsp_credit``, ``tw_ack`` and ``tw_rdata``, and the Malinau-PCL specification, section Constraints, gives them port by port. A reuse of the slice views must keep the budgets that its views were closed with.


Power
=====

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are its M7, M8 and M9 straps, which span the die. The grid has these layers:

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Level
     - Layer
     - Straps
     - Use
   * - slice
     - M1, M2
     - rails on the cell rows
     - cells
   * - slice
     - M5
     - 0.12 um at 2.7 um
     - meet the banks' M4 supply stripes
   * - slice
     - M6
     - 0.288 um at 5.4 um, horizontal
     - the slice's supply pins
   * - top
     - M1, M2, M5, M6
     - as in the slice
     - the spine's cells and macros
   * - top
     - M7
     - 0.544 um at 5.4 um, over the spine and channels
     - meet the spine's M6 straps
   * - top
     - M7
     - 0.544 um at 5.565 um over each slice, VSS at its west edge and middle, VDD at its east edge
     - meet the slices' M6 straps with 80 nm pitch via arrays
   * - top
     - M8, M9
     - 2.0 um at 6.4 um, a VDD and a VSS strap in each pitch, over the whole die
     - mesh, receives the bumps

The block expects bumps at a 50 um pitch in both directions, in an array centred on it, with VDD where column plus row is even and VSS elsewhere. The release-1 die takes 7 x 7 bumps, 25 VDD and 24 VSS, the first at (12.3, 12.9) um. Each bump lands on the M9 and M8 straps of its own net under a pad that we assume to be 20 um square. If the package's pad differs, the IR analysis is run again with it.

The static drop is limited to 3% per rail at 1.25 times peak power, measured from the bump pads. Peak power counts 3.28 mW per bank and 5.46 mW per tree or record macro, the statement of work's 3 and 5 mW at 595 Mpps scaled to the 650 Mpps of 1.3 GHz. The slice takes 0.75% of that and the top 2.25%, which is 0.6% and 1.8% at peak power. The drop in the package and bumps is outside this share, and the chip's supply budget must allow for it on top. In release-1.1, at peak power, the slice drops 0.31% and the top 1.01% on VDD and 1.33% on VSS, and the two levels together 1.63% and 2.05% at 1.25 times peak power. Both levels meet their shares.

Peak power is that of back-to-back minimum frames. The sign-off of release-1.3 gives 327.0 mW for the block over the workload's peak traffic at TT and 1.2 GHz, of which each slice takes 59.7 mW. At 1.3 GHz the block must stay within 366 mW at the workload, of which at most 16.2 mW is leakage (Malinau-PCL specification, section Power grid), and release 2.0's power and drops are recorded in its run record. These figures, and the IR maps delivered with the block, rest on the macros' abstract models and are estimates (section Estimates).


M6 bands over the slices
========================

Each slice leaves a third of its M6 tracks to the top. Routing blockages hold 20 horizontal bands, each 1.8 um high at a 5.4 um pitch, between the slice's M6 strap pairs, and the slice's abstract leaves exactly those bands open. In the slice's own frame the first band runs from y = 4.136 um to 5.936 um. Together they hold 560 of the slice's 1,730 M6 tracks (32.4%, release-1), and no slice wire crosses them. The top routes over the slices on M6 in these bands and on M7, and the mirrored copies carry the bands mirrored with them. The chip sees the bands only through the block's layout, since the top uses them.


Resets and start-up
===================

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
   * - ``rst_n``
     - core
     - 30 ns, low with both clocks running
   * - ``presetn``
     - APB
     - 30 ns, low with both clocks running

The block synchronises both resets itself. They can come from any source, and be asserted and released in any order, alone or together. The minimum length and what each reset does alone are derived in the Malinau-PCL specification, section Resets, and the port behaviour around each reset is given in the Malinau-PCL interface, section Resets. A core reset keeps the tables, so traffic can resume after it without a reload.

A start-up runs in this order:

#. Start both clocks at their functional rates, with ``test_mode``, ``scan_en`` and ``mbist_en`` at 0.
#. Hold ``rst_n`` and ``presetn`` low for at least 30 ns, and release them.
#. Wait four ``pclk`` periods, after which APB accesses are served.
#. Load the tables (section Programming). ``key_ready`` is already high at most 8 ``clk`` cycles after ``rst_n`` rises, so keys must be held back until the load is done.
#. Offer keys.

After ``shift`` both resets are applied again, because scan leaves the block in an arbitrary state. After ``bist`` the tables are loaded again, because BIST overwrites them.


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
     - ``clk`` 1.3 GHz, ``pclk`` 100 MHz
   * - ``shift``
     - 1
     - 1
     - 0
     - both 100 MHz
   * - ``bist``
     - 0
     - 0
     - 1
     - ``clk`` 1.3 GHz, ``pclk`` 100 MHz

The three pins are static within a mode, and each mode has its own SDC at both levels.


Programming
===========

Register fields, table targets and word formats are given in the Malinau-PCL interface, sections Registers and Tables. Every access is 32 bits wide and has at least one wait state.

Loading tables
--------------

A table word is written in three steps:

#. Write the ``TBL_DATA`` registers (0x080 to 0x09C) that the word needs: one for a root, two for a bank, four for a record and eight for a tree word.
#. Write ``TBL_CMD`` (0x040) with ``write = 1`` (bit 16), the target (bits 5:0) and the address (bits 15:8).
#. Read ``STATUS`` (0x008) until ``tbl_busy`` (bit 16) is 0, and then check that ``tbl_dropped`` (bit 17) is 0.

The ``TBL_CMD`` write completes at once and sets ``tbl_busy``, so a stalled match stream never holds the bus. The bit falls when the core has done the access. A bank access waits behind the lookups already in its slice, so while ``match_ready`` is held low it can stay busy for as long as the stall lasts. While ``tbl_busy`` is 1, ``TBL_CMD`` and ``TBL_DATA`` accesses are refused with ``apb_slverr``. ``tbl_dropped`` is set when a core reset drops the command, and such a write may or may not have reached its word. The staging registers keep their value through a write command, so words that share staged data need only the changed registers.

A read is a ``TBL_CMD`` with ``write = 0``. Once ``tbl_busy`` is 0 the word stands in ``TBL_DATA`` in place of the staged data. A command written while ``mbist_en`` is high waits in the core until it falls. The other refusals are listed in the Malinau-PCL interface, section Errors.

A full load writes 144 tree words, 12 roots, 1,280 records and 8,192 chunks. That is 22,668 data writes of three ``pclk`` cycles (setup, one wait state and the completing cycle) and 9,628 commands, each followed by ``STATUS`` reads until the access is done. Without traffic the core answers within two ``pclk`` periods of the edge that completes the ``TBL_CMD``. The answer then passes two synchroniser stages (Malinau-PCL specification, section Table access), so ``tbl_busy`` falls at most four ``pclk`` edges after that edge. A ``STATUS`` read samples the bit at its first access edge, so the second read after the ``TBL_CMD`` sees it low. A command with its reads therefore takes nine cycles. Counting at most eleven cycles a command without traffic, a full load takes at most about 1.7 ms.

The block orders each word against the lookups, but not a set of words. A change that adds or removes rules within the existing intervals can be made in traffic, by writing the new chunks into free chunk space first and then the records that point at them. A change that moves a boundary renumbers the intervals of its field, so traffic is held while it loads. Tables are undefined at power-up and after BIST, and a core reset keeps them.

Reading counters
----------------

#. Write ``SNAP`` (0x100). The write completes once the core has copied its counters, within 10 ``pclk`` periods.
#. Read the six ``CNT`` registers (0x104 to 0x118).

The six values are one cut of the core's counters, taken at one core edge. The counters are 32 bits wide and wrap, and rates are taken as differences modulo 2^32. ``CNT_INTAKE_STALLS`` gives the key slots that the parser lost to the block, and stays at 0 while a full-rate parser is never held off. ``CNT_CREDIT_STALLS`` gives those of the lost slots in which a slice was short of credit, so ``(CNT_INTAKE_STALLS - CNT_CREDIT_STALLS) mod 2^32`` is the number of lost slots in which every slice had credit (Malinau-PCL interface, section Counters). At the full rate of 650 million lookups a second the lookup counter wraps after 6.6 s, so it must be read more often than that. The ``CNT`` registers read 0 after either reset until a ``SNAP`` completes.

Parts that read ``ID`` 0x5043_4C01 or 0x5043_4C02 count some stalls in cycles, as the interface gives, so software that uses the stall counters reads ``ID`` first.

Rule compiler
-------------

The reference model compiles a rule set into the tree, root, record and chunk tables, and gives the expected beats for each key. Its images are written with the sequence above. The rules of the formats are these:

- A rule r (0 to 2,047) has an inclusive range on each range field and a protocol that is one value or any. It lives in slice r / 512, chunk position (r mod 512) / 64, bit r mod 64.
- The boundaries of a range field are the values lo and hi + 1 of its rules (hi + 1 only where hi is below the field's maximum), sorted, with duplicates removed. A field takes at most 255. The unused ones hold the maximum value.
- Record i of a field holds, for each slice, the summary and pointer of the rules that cover the values with exactly i boundaries at or below them. The maximum value always falls in interval 255. Record 255 is therefore that value's, and the unreachable intervals before it repeat the last record.
- The protocol's record v holds the rules whose protocol is v or any.
- An interval's chunks are stored as one run from its pointer, in position order. The five fields of a slice share its 2,048 chunks, and intervals with equal records share one run.
- A rule set fits when every range field has at most 255 boundaries and every slice's runs fit in 2,048 chunks.

The low three bits of a chunk address pick the bank. The compiler chooses where each run starts and can spread the five chunks of a position over different banks. Any placement gives correct matches, and placements with at most two reads per bank in a pass keep the full rate.


Memory BIST
===========

BIST runs March C- at speed on all 41 macros in parallel:

#. Hold ``rst_n`` low, set ``mbist_en`` to 1 with ``test_mode`` and ``scan_en`` at 0, and run both clocks at their functional rates.
#. Release the resets.
#. Wait for ``mbist_done``, within 3,000 core cycles (2.3 us), or poll ``STATUS`` over APB until bit 0 is set.
#. Read ``mbist_fail``, or take bit 1 and the fail map of the failing unit from the ``STATUS`` read that showed ``mbist_done``. That read already shows the final result, because ``mbist_fail`` and the fail map are final one ``clk`` cycle before ``mbist_done`` rises (Malinau-PCL interface, section Modes and BIST).
#. Set ``mbist_en`` to 0 and load the tables.

To see a failure reported, release the resets with ``mbist_en`` at 0, write ``CTRL`` (0x004) with ``inject_en = 1`` and the macro's number, and then raise ``mbist_en``. BIST ends with ``mbist_fail = 1`` and the unit's bit set in ``STATUS``. Clear ``CTRL`` and reset the core before a real run. The macro numbers are given in the Malinau-PCL interface, section Registers.


Scan
====

The block has nine chains, and no chain mixes clock domains. Chains 0 to 7 each begin with one chain of a slice and continue through the top's core flops. Chain 8 holds the flops of the APB domain. The lengths are those of release 2.0's final netlists (run release-2.0).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Contents
     - Flops
   * - 0 to 7
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - chain i mod 2 of slice i / 2 (2,149 flops), then 519 or 520 of the top's core flops
     - 2,668 (even chains), 2,669 (odd chains)
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - the flops of the APB domain
     - 512

To shift, the tester sets ``test_mode`` and ``scan_en`` to 1 and drives both clocks at 100 MHz. The synchronised resets are then held inactive and the clock gates pass the clock. Synchroniser flops are not in the chains. The kit's scan flop has an inverting output, so a chain returns the data shifted in either unchanged or complemented. In release 2.0 the odd chains (1, 3, 5 and 7) return the complement and the others the data unchanged. The chains are stitched after the clock tree, in the order of its clock arrivals (Malinau-PCL specification, section Scan), and the order of the flops in a chain is given by the final netlist's connections. The spare flops are on no chain (section Spare cells). Release 2.0 stitched its chains again on its own tree, so patterns are made again for it. The shift simulation through every chain passed on the final netlists of release-1 (run record Scan shift on the final netlists), release-1.2, release-1.3, release-1.4 and release-2.0.


Spare cells
===========

Both levels hold groups of spare cells for a metal-only ECO. Their grid and its pitch are derived in the Malinau-PCL specification, section Spare cells, and each flop of a level lies within 48 um of a group in Manhattan distance. Group NN holds ten RVT cells, all named from the group:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs on ``spare_gNN_low``
     - Output
   * - ``spare_gNN_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - none
     - ``L``, which drives ``spare_gNN_low``
   * - ``spare_gNN_c0``, ``spare_gNN_c1``
     - ``INVx1_ASAP7_75t_R``
     - ``A``
     - ``Y``
   * - ``spare_gNN_c2``
     - ``NAND2x1_ASAP7_75t_R``
     - ``A``, ``B``
     - ``Y``
   * - ``spare_gNN_c3``
     - ``NOR2x1_ASAP7_75t_R``
     - ``A``, ``B``
     - ``Y``
   * - ``spare_gNN_c4``
     - ``AO21x1_ASAP7_75t_R``
     - ``A1``, ``A2``, ``B``
     - ``Y``
   * - ``spare_gNN_c5``
     - ``OA21x2_ASAP7_75t_R``
     - ``A1``, ``A2``, ``B``
     - ``Y``
   * - ``spare_gNN_c6``
     - ``BUFx2_ASAP7_75t_R``
     - ``A``
     - ``Y``
   * - ``spare_gNN_c7``, ``spare_gNN_c8``
     - ``SDFHx1_ASAP7_75t_R``
     - ``D``, ``SE``, ``SI``, with ``CLK`` on ``clk``
     - ``QN``

The outputs are open. The gates, the tie cells and the ``spare_gNN_low`` nets are kept (``dont_touch``) from all repairs, and all spare cells are fixed. The spare flops are hung on the clock tree with the registers around them.

Locations
---------

The tables give the origin of each group's tie cell in the level's frame, from the final DEF of each level. The other nine cells of a group stand within a few microns of it. Each copy of the slice carries its groups in its own orientation (``u_slice0`` R0, ``u_slice1`` MY, ``u_slice2`` MX, ``u_slice3`` R180). The tables are written by ``make spare-tables``. They give release 2.0's final layout (run release-2.0): 23 groups in the slice and 28 at the top, none in use.

.. include:: spare_cells_pcl_slice.rst

.. include:: spare_cells_malinau_pcl.rst

Using the spares
----------------

A metal-only ECO changes wires and vias only, and the base layers stay as they are. It uses the spares in these steps:

#. For each gate of the change, choose a spare of that function in a group near the logic that it joins.
#. Lift ``dont_touch`` from the spare cells and the ``spare_gNN_low`` nets that the ECO edits. The other spares stay kept.
#. Cut each input that the change needs off ``spare_gNN_low`` and connect it to its new net. The tie net belongs to one group, and the group's other cells stay tied to it.
#. Connect the outputs that the change needs. Outputs left unused stay open.
#. Route the new connections on the level's signal layers, M2 to M6 in the slice and M2 to M7 at the top. The slice's M6 bands stay free for the top.

A spare flop takes its data on ``D`` and gives it inverted on ``QN``, so reconnecting those two pins is enough. Its ``CLK`` is already on the tree and balanced. With ``SE`` and ``SI`` still tied, the flop captures ``D`` in all modes and is on no chain.

To put a spare flop on a chain, cut ``SE`` and ``SI`` off the tie net, connect ``SE`` to the ``scan_en`` net that serves the flops around it and ``SI`` to the output of the chain's element before it, and move the next element's ``SI`` to the spare's ``QN``. The flop joins a ``clk`` chain at a hop whose launch and capture arrivals at FF bracket its own, so that neither new hop launches earlier than it captures. The chain then holds one flop more and its output polarity flips. The stitch's chain record (``build/LEVEL/cts/scan_chains.txt``) must list the flop at its place, because the scan shift check compares the traced chains with that record element by element. The new hops' hold in ``shift`` at FF must be checked with the rest.

A spare flop taken into use must count as a register in the skew checks and as a chain flop in the scan checks, so the change lists the spares that it uses for them. Release 1.4 made such a change (section Release history), and its stage was retired at release 2.0, so a later change brings its own stage, patches and sign-off configuration.


Release history
===============

Release 2.0 is the 1.3 GHz speed grade, with release 1.4's function, register map and ``ID`` (0x5043_4C03). For integration and test it changes these:

- Clock. ``clk`` runs at 0.769 ns (1.3 GHz) in ``func`` and ``bist`` and stays at 10 ns in ``shift``, and ``pclk`` stays at 10 ns. Every cycle count at the ports stays as it was, and the peak workload runs at 650 million lookups a second.
- Key and match budgets. They stay 330 and 420 ps outside the block, because the parser and the action engine do not get faster. Inside the block a key pin has 414 ps to its first register and a match register 324 ps to its pin, 64 ps less each than at 1.2 GHz (section Clocks and port budgets).
- Power. The block must stay within 366 mW at the workload, of which at most 16.2 mW is leakage, where release 1.4 drew 327.0 mW at 1.2 GHz. Release 2.0 draws 357.4 mW at the workload at TT, each slice 65.2 mW of it, and its leakage is 5.3 mW in all (1.2 mW in the top's own cells and macros, 1.0 mW in each slice; run release-2.0).

- IR drop. The limit stays 3% per rail at 1.25 times peak power, with the macros counted at 3.28 and 5.46 mW, and the grid keeps its size (section Power). Release 2.0's drops of both levels summed come to 1.78% on VDD and 2.23% on VSS at that load (run release-2.0).

- Timing model. The slice's Liberty views are made at the new period from the slice's final database, one corner a session, so that no view takes a figure from another corner. The views of both levels are new files with the same names, ports and pin sides, and the slice's port budgets are those of release 2.0 (section Slice latency).
- Scan. The chains are stitched again, so their lengths and polarities change (section Scan).

Release 1.4 changed the credit stall counter and ``ID`` in metal only, on four spare cells of release 1.3.1's routed top (``spare_g26_c7``, ``spare_g26_c4``, ``spare_g03_c0`` and ``spare_g03_c2``), with the spare flop on chain 5. Its hand-off, with the changed top, rebuilds from commit 877dfe3, which holds its record (run release-1.4). Release 2.0 took the change into the sources, and the ECO's stage and scripts were retired with it.


Hand-off views
==============

The views are built from a clean checkout with the whole flow and both sign-off runs, and then gathered by one target::

    make signoff
    make handoff HANDOFF_RUN=<run>

``make handoff`` takes the final databases of both levels, the outputs of both sign-off runs and the IR maps of the project's checks, and fails when one of them is missing. It also fails when the GDS, the slice's views or a mode's SDC differ from the files that the sign-off runs judged. Everything lands in ``build/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Contents
   * - ``gds/malinau_pcl.gds``
     - the block, merged with the slices' layout, with each macro as an empty cell
   * - ``gds/pcl_slice.gds``
     - the slice alone
   * - ``lef/pcl_slice.lef``
     - the slice's abstract, with the M6 bands open
   * - ``lib/pcl_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the slice's timing model at each corner, with its clock tree paths
   * - ``lib/pcl_slice_SS.latency``, ``_TT``, ``_FF``
     - the slice's mean register latency and clock tree paths by slew
   * - ``netlist/layout/LEVEL.v``
     - every cell of the layout, fillers and taps included, with the supply pins
   * - ``netlist/simulation/LEVEL.v``
     - the cells with a function, without supply pins, for simulation and timing
   * - ``spef/LEVEL_CORNER.spef``
     - the sign-off run's extraction at SS, TT and FF
   * - ``sdc/LEVEL_MODE.sdc``, ``sdc/LEVEL_common.sdc``
     - the constraints of ``func``, ``shift`` and ``bist``, as the sign-off read them
   * - ``ir/LEVEL_RAIL.png``
     - static drop of VDD and VSS at 1.25 times peak power, estimates
   * - ``MANIFEST``
     - size and sha256 of every file, the run's name, the commit, the sign-off verdict of each level and the slice's clock insertion at each corner

The top's netlists hold the slices as instances of ``pcl_slice``, so a simulation of the block reads the slice's netlist with it, with the kit's cell models and a model of each macro. The kit has one set of extraction rules, so the three SPEF files of a level hold the same values, and the corners differ only in their Liberty. A mode's SDC sources the level's common SDC from its own folder, and the common SDC sources the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which place each port budget at the mean register arrival. The BIST simulation on the final netlist is part of each level's sign-off run and is not copied.

``make handoff`` takes the slice from ``build/pcl_slice/final`` and its sign-off run ``build/signoff/slice_full``, the top from ``build/malinau_pcl/final`` and its run ``build/signoff/top_full``, and the IR maps from ``make checks`` in ``build/checks``. It builds release 2.0's views, the slice's timing model at 0.769 ns included. The hand-off of release 1.4, with its changed top, is rebuilt from commit 877dfe3, that of release 1.2 from commit 9adb446, and that of release 1.1 from commit 0dd8f8f.


Malinau-PCL 4K
==============

Malinau-PCL 4K is the 4,096-rule part for a port that needs twice the rules. It is delivered as one hard block, ``malinau_pcl_4k``, which contains eight copies of release 2.0's slice and 73 SRAM macros, and runs at 1.2 GHz (``clk`` 0.833 ns in ``func`` and ``bist``). Its ports, transfers and programming are those of the 2K part, with the differences of the Malinau-PCL interface, section Malinau-PCL 4K: a 12-bit ``match_rule``, 256-bit record words, ``BIST_FAIL`` at 0x00C, 7-bit table target and BIST inject fields, and ``ID`` 0x5043_4C83. Software that serves both parts reads ``ID`` first.

The die is 324.6 x 626.9 um, the 2K part's width with four rows of slices and a taller spine. Signals route on M1 to M7, and M8 and M9 carry the supply mesh over the same bump array and strap plan as the 2K part. Every signal pin is on the die edge:

.. list-table::
   :header-rows: 1
   :widths: 10 46 8 12 24

   * - Edge
     - Signals
     - Pins
     - Layers
     - Span along the edge, um from the south-west corner
   * - west
     - ``clk``, ``key_valid``, ``key_ready``, ``key_data[103:0]``, ``key_tag[15:0]``
     - 123
     - M4, M6
     - 254.7 to 339.2
   * - east
     - ``match_valid``, ``match_ready``, ``match_tag[15:0]``, ``match_rule[11:0]``, ``match_hit``, ``match_last``
     - 32
     - M4, M6
     - 330.3 to 337.1
   * - south
     - ``rst_n``, ``pclk``, ``presetn``, the APB ports, ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``, ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - 107
     - M3, M5
     - 156.8 to 167.8

Unlike the 2K part, ``clk`` enters on the west edge within the spine, because the core tree's root stands at the spine's centre (Malinau-PCL specification, section Clock tree and skew budget). The key and match budgets are the 2K part's in picoseconds, 330 and 420 ps outside the block, so at 0.833 ns a key pin has 478 ps to its first register. The scan chains 0 to 7 each pass through two slices before the top's flops, so they are about twice as long as the 2K part's. Memory BIST runs on all 73 macros within 3,000 core cycles, and a fault in a slice past the fourth shows in ``BIST_FAIL`` without touching ``tbl_busy``.

The hand-off of both parts comes from one run (section Hand-off views), with the 4K part's GDS, netlists, SPEF, SDC by mode and IR maps beside the 2K part's, and the slice's views serving both.


Estimates
=========

The three macro types (``fakeram_256x64``, ``fakeram_256x128`` and ``fakeram7_64x256``) have abstract views and one typical Liberty view each. Every figure that rests on them is an estimate:

- Timing through the macros. Every corner uses the typical view, derated by 10% early and late, and macro stages were budgeted with 240 ps of clock to output. Setup at SS and hold at FF are met in release-1 on that basis.
- Power. The macros draw 3.28 mW per bank and 5.46 mW per tree or record macro at the peak rate of 1.3 GHz, 154.1 mW in all. The block's 327.0 mW at the workload (release-1.3, at 1.2 GHz) includes the macros' modelled power at the 3 and 5 mW of that rate.
- IR drop and the IR maps, which take that power.
- Area and the floorplan around the macros, which take the abstracts' sizes.
- The macros' layout. The kit ships only their abstracts, so each macro is an empty cell in the GDS, and DRC and LVS take it as a black box with the abstract's pins.

The package's pad size is also assumed (20 um square), and the IR figures move with it.
