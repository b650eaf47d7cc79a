=========================
Malinau-PCL specification
=========================

Malinau-PCL classifies the five-tuple key of a packet against 2,048 rules and returns every rule that matches, lowest rule number first. It is the header classifier of one 400G port of the network security processor, built in ASAP7 for a 1.3 GHz core clock. A second part, Malinau-PCL 4K, classifies against 4,096 rules with eight slices at 1.2 GHz (section Malinau-PCL 4K). The parser hands it a 104-bit key and a 16-bit tag on a valid/ready link, and the action engine takes the matches on a second valid/ready link. APB on its own clock loads the tables and reads the counters.

The classifier works on bit vectors. Each field value falls into an interval between sorted boundaries, and each interval carries the vector of rules whose range covers it. A key matches the rules whose bits are set in all five vectors. We cut each vector into chunks of 64 rules and store only the chunks that the interval needs, with an 8-bit summary of which chunk positions are present.

The block has two levels. The top, ``malinau_pcl``, searches the four range fields in boundary trees, indexes the protocol field directly, reads one interval record per field and sends the surviving chunk positions to four rule slices. Each slice, ``pcl_slice``, holds 512 rules in eight chunk banks. It reads the chunks, aligns them through a crossbar, ANDs them and encodes the hits. The top merges the four hit streams into one stream in rule order.


Levels and sizing
=================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
     - Planned cells, placed
     - Cell ceiling
   * - top
     - ``malinau_pcl``
     - 1
     - 4 tree, 5 record
     - 28,800
     - 32,000
   * - slice
     - ``pcl_slice``
     - ``u_slice0`` to ``u_slice3``
     - 8 banks
     - 20,000
     - 50,000

The slice is hardened once and placed four times. The top instantiates its RTL with no parameter override. The design places about 108,800 cells, of which 48,800 are unique. Cell counts here leave out taps, fillers and macros, and the top's count leaves out its slices.

The sizing parameter is ``LANES`` in ``pcl_pkg``, the number of chunk positions that one slice pass fetches and ANDs. The statement of work accepts 2 to 3. We set 3 after the first synthesis, because it brings the total nearest the 116,000 placed cells of the statement of work and is the only setting at which the rate target can be met.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Operand registers
     - AND tree bits
     - Passes for three positions
     - Cycles per lookup, peak workload
   * - 3
     - 15 x 64 bits
     - 192
     - 1
     - 2
   * - 2
     - 10 x 64 bits
     - 128
     - 2
     - 4

At ``LANES = 2`` the peak workload's three positions need two passes of at least two cycles each, and the rate target is missed. The target is not relaxed. At that setting it stays on the pending list as a miss.

Planned size
------------

The statement of work estimated 25,000 cells per slice and 16,000 for the top's own logic, about 116,000 placed cells in all and 41,000 unique. The estimates stayed the planned size until both levels had been routed and signed off once. The planned size now follows the measured counts of each level, because the count is set by the function at the largest ``LANES`` accepted. Reaching 116,000 would take cells that serve no function, and we neither pad the design nor cut its function.

.. list-table::
   :header-rows: 1

   * - Count
     - Slice
     - Top
     - Whole design
   * - estimate of the statement of work
     - 25,000
     - 16,000
     - 116,000
   * - first synthesis
     - 15,776
     - 13,595
     - 76,699
   * - synthesised, release-1
     - 16,484
     - 18,369
     - 84,305
   * - synthesised without buffers and ties, release-1
     - 16,481
     - 18,358
     - 84,282
   * - placed, release-1
     - 19,994
     - 28,767
     - 108,743
   * - growth from synthesis to placement, release-1
     - 21%
     - 57%
     - 29%
   * - placed, release-1.0
     - 19,994
     - 32,086
     - 112,062
   * - placed, release-1.1
     - 19,994
     - 30,393
     - 110,369
   * - placed, release-1.2
     - 19,994
     - 30,398
     - 110,374
   * - planned size, placed
     - 20,000
     - 28,800
     - 108,800

The first synthesis is given in the run record First synthesis and the choice of ``LANES``, with the slice's cells by unit at both settings. The release-1 figures are those of the sign-off runs of both levels in the run record Release run: both levels from a clean checkout, and the release-1.0 figures those of the run record Release 1.0: both levels from a clean checkout. The top of release-1.0 holds 3,319 cells more than that of release-1: delay cells at scan inputs and hold buffers of the closure in the run record Closure of the top after release-1, which puts the whole design 3% over the planned size. The top of release-1.1, with its clock tree rebuilt in the run record Release 1.1: the top's clock tree rebuilt, holds 1,693 cells fewer than that of release-1.0, which puts the whole design 1.4% over the planned size: 164 clock gate copies, and 1,704 fewer buffers and 123 fewer delay cells at scan inputs. Release-1.2 is release-1.1 with the five cells of the ECO in the run record ECO of release 1.2: lost key slots and ID 0x5043_4C02 in the top's final database.

The two levels moved in opposite directions:

- The slice synthesises to 66% of its estimate. At ``LANES = 3`` its crossbar, operand registers, AND tree and encoder are as wide as the function needs, and only a larger ``LANES`` would widen them. Placement, the clock tree, hold repair and the routed ECO add 21%, of which the ECO's 244 port buffers and 726 hold buffers are the largest single step.
- The top's own logic grew from 13,595 cells to 18,369 with the second compare set of the field search, the key copies, the tree read-back register and the pipelined counters, which its timing needed. Placement adds 57%, most of it buffers on the long wires across the spine and around the slices (6,051 at first placement), and hold repair (781 buffers) and the route ECO (1,027 buffers) add more.

The whole design thus places 108,743 cells, 94% of the estimated 116,000, and 48,761 unique cells against the estimated 41,000. The planned size is 20,000 placed cells per slice and 28,800 for the top's own logic, and we track the synthesised counts of about 16,500 and 18,400 against it. The ceiling in each level's limits stays at twice the first estimate (50,000 and 32,000), because synthesis settings alone move the count by half, and the synthesised counts of both levels lie well inside it. Release 2.0's counts at 0.769 ns are recorded in its run record.


Lookup pipeline
===============

Keys are taken only in the even cycle of a two-cycle slot. Edges are counted from the key's handshake at edge 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Unit
     - Work
   * - 0
     - intake
     - key and tag registered, the tag copied once more at edge 1 and written into the tag FIFO at edge 2
   * - 1
     - field search
     - root compare, level-one address
   * - 2
     - field search
     - tree macro reads level one
   * - 3
     - field search
     - level-one word registered
   * - 4
     - field search
     - seven compares, level-two address
   * - 5
     - field search
     - tree macro reads level two
   * - 6
     - field search
     - level-two word registered, protocol byte aligned
   * - 7
     - field search
     - interval number registered
   * - 8
     - record read
     - five record macros read
   * - 9
     - record read
     - records registered at the centre of the spine
   * - 10
     - slice input
     - summaries ANDed, surviving positions and pointers registered in each slice
   * - 11
     - address generation
     - chunk addresses for the first ``LANES`` positions
   * - 12
     - bank scheduler
     - first read of each bank to slot 0, second to slot 1
   * - 13, 14
     - banks
     - slot 0 and slot 1 reads
   * - 14, 15
     - banks
     - read data registered beside each bank
   * - 15, 16
     - crossbar
     - chunks into the ``5 x LANES`` operand registers
   * - 17
     - AND tree
     - ``64 x LANES`` hit bits registered
   * - 18
     - multi-hit encoder
     - lowest hit into the slice's hit FIFO
   * - 19
     - merge
     - slice heads registered in the top
   * - 20
     - merge
     - match beat registered at the output
   * - 21
     - match stream
     - first match taken by the action engine

Because keys arrive in even cycles, each tree macro reads level one in even cycles and level two in odd ones, and each record macro reads in even cycles only. A stage holds about ten to twelve gate levels at the slow corner plus its wire. Every macro output goes straight into a register beside the macro.

The first match is taken at edge 21, one cycle inside the specification's bound of 22. The bound is set by the action engine, and an added stage cannot absorb a long wire. The record fan-out to four slices (edges 9 to 10) and the merge across the spine (edges 18 to 20) therefore get no added stage, and the floorplan keeps both short. A third read in a bank, or more than ``LANES`` positions, adds cycles in the slice only.

No stage has been added for the 1.3 GHz grade. A stage may be added only where a path report shows that no layout change can close the path. It must keep the latency within 22 cycles and keep the rate too, because the buffers are sized to the loops that they serve (finding R24):

- a stage between pass issue (edge 11) and the encoder's slot release (edge 19) stretches the slot turn from 10 to 11 cycles, so the encoder needs a sixth pass slot
- a stage ahead of address generation stretches the credit loop from 14 to 16 cycles, so the intake needs a ninth credit and the dispatch FIFO a ninth entry to keep the spare credit

The buffer table and the cycle counts of the Malinau-PCL interface are then derived again.


Rate
----

The core clock follows from the line. The statement of work's 595 Mpps of minimum frames at two cycles per lookup needs 1.19 GHz, which it sets at 1.2 GHz. Release 2.0 is the 1.3 GHz speed grade (0.769 ns), which takes 650 Mpps at two cycles per lookup. Every setup check has 64 ps less than at 1.2 GHz, and hold and the port budgets in picoseconds do not depend on the period, so a part that meets 1.3 GHz also serves the 1.2 GHz grade.

On a steady stream of lookups the cycles per lookup are the largest of these figures:

- two, for the key slot
- the time of the slowest slice, which is the sum over its passes of the larger of two and the number of reads in the pass's busiest bank
- the number of beats that the lookup gives, since the match stream carries one rule a cycle

A slice with ``p`` surviving positions makes ``ceil(p / LANES)`` passes and reads five chunks per position, one per field. A slice without surviving positions makes one pass of two cycles without reads, which carries its no-hit entry to the encoder. It therefore never sets the rate, and we count its time as 0.

At ``LANES = 3`` the rate is therefore one lookup per two cycles (650 Mpps) while at most three positions survive in each slice, no bank serves more than two reads of a pass, and the lookup gives at most two beats. Each further read in a bank costs a cycle, and so does each further beat. The peak workload stays inside these rules. It has three dense positions in every slice and no bank read more than twice, and its chunks AND to at most two beats per lookup.


Credit loop
-----------

The intake holds eight credits for each slice and takes a key only when each slice has one. The loop below answers finding R2 of the Malinau-PCL design review. A credit is spent at edge 0. The count itself drops at edge 1, to keep ``key_valid`` off the credit counts, and until then the key's stage flag stands for the credit, so every decision sees the same count as if it had dropped at edge 0. The entry reaches the slice at edge 10 and is freed at edge 11, when address generation takes it. The slice returns the credit as a ``dsp_credit`` pulse, which the top counts at edge 12. The ``key_ready`` register sees it at edge 13 and the credit can be spent again at edge 14, the next even slot.

A credit is therefore out for 14 cycles, which is seven slots, and full rate needs seven credits. Five credits would allow five keys per 14 cycles (2.8 cycles per lookup). We provide eight, one more than needed. The spare lets a slice fall up to two cycles behind the intake, for example after one third read in a bank, before the intake loses a slot. The dispatch FIFO has one entry per credit and cannot overflow.


Memories and table formats
==========================

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
     - Size (um)
     - Reads per lookup
   * - boundary tree, one per range field
     - ``fakeram7_64x256``
     - 4
     - top
     - 33.25 x 46.8
     - 2
   * - interval record, one per field
     - ``fakeram_256x128``
     - 5
     - top
     - 16.72 x 84.0
     - 1
   * - rule chunk bank
     - ``fakeram_256x64``
     - 8 per slice, 32 in all
     - slice
     - 16.72 x 42.0
     - up to 2 at full rate

Each macro is single-port, and a table access takes a cycle in which that macro is not read. Each macro sits behind the wrapper ``pcl_sram``, which holds its BIST multiplexer and read compare, and registers the BIST select and compare controls beside the macro, because the controller may stand far from it. We use one model of our own for all three, in which a write replaces the word, because the kit ships no model for ``fakeram7_64x256`` and its other models OR their writes. A read in a write cycle gives undefined data and is never used. The sizes come from the kit's abstract views and are estimates.

Boundary trees
--------------

A range field has up to 255 sorted boundaries ``S[0]`` to ``S[254]``. The interval of a key value is the number of boundaries that are at most the value, 0 to 255. Unused boundaries hold the field's maximum value. The maximum value then always falls in interval 255, and the intervals between the last real boundary and 255 repeat the last record.

The search runs in three levels:

- the root is three boundaries in flops, ``S[63]``, ``S[127]`` and ``S[191]``, and ``r`` is the count of them at most the key
- tree word ``r`` (0 to 3) is a level-one node with ``S[64r + 8k + 7]`` for k = 0 to 6, and ``a`` is the count at most the key
- tree word ``4 + 8r + a`` (4 to 35) is a level-two node with ``S[64r + 8a + k]`` for k = 0 to 6, and ``b`` is the count at most the key

The interval is ``64r + 8a + b``. Each level counts its compares rather than decoding them, so the result is the count of boundaries at most the key even when a node or the root is not sorted. Level one and level two have their own seven comparators, each fed by its own copies of the key field, and both read the one node register beside the tree macro. A tree word holds boundary k at bits ``[kW +: W]``, where W is the field width (32 for the addresses, 16 for the ports). The bits above ``7W`` and words 36 to 63 are stored and read back but not used by lookups. The protocol field needs no search, and its byte addresses its record macro directly.

Records and chunks
------------------

A record word holds 32 bits for each slice, slice s at bits ``[32s +: 32]``:

- ``summary[7:0]``, in which bit c is set when chunk position c (rules 64c to 64c + 63 of the slice) holds a rule that this interval matches
- ``pointer[18:8]``, the chunk address of the interval's first chunk
- 13 spare bits, stored and ignored

The chunks of the set summary bits are stored in position order from the pointer. The chunk for position c of field f is at chunk address ``pointer_f + popcount(summary_f & ((1 << c) - 1))``, modulo 2,048. The low three bits of a chunk address select the bank and the upper eight the word. Consecutive chunks of one interval therefore lie in consecutive banks. A slice stores 2,048 chunks, shared by its five fields. Bit j of a chunk is set when rule 64c + j of the slice matches that interval of the field. A set summary bit may point at an all-zero chunk, and the lookup is still correct.

A slice ANDs the five summaries to find the surviving positions. For each surviving position it ANDs the five chunks, and every set bit is a matching rule ``512s + 64c + j``.


Flow control
============

Intake and dispatch
-------------------

The intake takes a key in an even cycle when it holds a credit for each slice, the tag FIFO has room for the key after the tags still on their way into it, no table command is waiting for that slot, the core is out of reset and BIST is not enabled. ``key_ready`` is a register computed one cycle ahead from these conditions. No path runs from ``match_ready`` to ``key_ready``.

Dispatch sends every lookup to all four slices, with or without survivors, as positions, summaries and pointers. The top pipeline from the intake to dispatch never stalls. Each entry in it already holds a credit of each slice that it goes to and always finds room in the slice's dispatch FIFO.

Inside a slice, address generation picks the lowest ``LANES`` surviving positions, and positions beyond ``LANES`` take further passes. The scheduler gives each bank one read per cycle. The crossbar selects, for each operand register, the bank and slot of its chunk, and carries 512 bits a cycle. Lanes that a pass does not use are masked in the AND tree. The encoder emits one rule a cycle, lowest first, with ``hit_last`` on the last hit of the lookup, and a lookup without a hit in the slice gives one entry with ``hit_any = 0``.

Merge and back-pressure
-----------------------

The merge reads the heads of its four head buffers, which take the slices' hit FIFO entries, each cycle in slice order. It gives the hits of slice 0 first and slice 3 last, drops the no-hit entries of a lookup in one cycle, and pairs the beats with the tag at the head of the tag FIFO. A lookup without a hit in any slice gives one beat with ``match_hit = 0``.

Back-pressure passes from the action engine to the parser in steps:

- with ``match_ready`` low the output register holds its beat, a skid register takes one more, and the merge stops
- the merge's head buffers fill and the top lowers ``hit_ready``
- a full hit FIFO stops the encoder, and the scheduler issues no pass once the encoder's five pass slots are taken, so no pass is dropped or repeated
- the slice frees no dispatch entry and returns no credit
- the intake stops when any slice is out of credits or the tag FIFO is full

No beat is lost, duplicated or reordered on the way, and the top pipeline ahead of dispatch keeps running on its credits. Under a long stop the tag FIFO fills first. A lookup returns its credits when its last pass is issued, but keeps its tag until its last beat enters the output or skid register, and the output and skid registers, head buffers, hit FIFOs and pass slots can hold 13 lookups of one beat each whose credits are already back.

Buffer sizes
------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 10 55

   * - Buffer
     - Where
     - Entries
     - Derivation
   * - dispatch FIFO
     - each slice
     - 8
     - one per credit
   * - tag FIFO
     - top intake
     - 16
     - a two-beat lookup frees its tag at edge 21, when its last beat enters the output register, the ``key_ready`` register sees it at 23 and the next key is taken at 24, so a tag is held 12 slots at full rate and 4 entries are spare
   * - pass slots
     - encoder of each slice
     - 5
     - a pass holds its slot from issue at edge 11 until the encoder releases it at edge 19, and the scheduler sees the slot free one cycle later, so passes every two cycles need five
   * - hit FIFO
     - each slice
     - 4
     - twice the two entries that one entry a cycle needs between a registered ``hit_valid`` and a registered ``hit_ready``
   * - head buffer
     - top merge, per slice
     - 2
     - ``hit_ready`` is a register, so a second entry keeps one entry a cycle coming while the merge holds the first
   * - skid register
     - top merge
     - 1
     - ``match_ready`` reaches only the output and skid registers and never the merge

Release 2.0 adds no stage (section Setup at 1.3 GHz), so these entries and the cycle counts of the Malinau-PCL interface stand as derived for the pipeline above (finding R24). A stage added later follows the rules of section Lookup pipeline.


Table access
============

The APB slave and the table staging registers run on ``pclk``. A table access stages up to 256 bits in ``TBL_DATA0`` to ``TBL_DATA7``, and writing ``TBL_CMD`` starts it. The command is posted. Its write completes in the second access cycle like any register write, and at that edge it sets ``tbl_busy`` in ``STATUS`` and the command leaves for the core. Software polls ``STATUS`` until the bit falls.

The command and the staged data cross to ``clk`` by a toggle synchroniser with held data. The APB side holds both steady until the core answers, because it refuses a ``TBL_CMD`` and every ``TBL_DATA`` access while ``tbl_busy`` is 1, and only the toggle passes through synchronisers. The answer returns the same way, and ``tbl_busy`` falls at the ``pclk`` edge after the answer's second synchroniser stage. The fall and the load of a read's word are decided at that edge against the registered copies of the resets (section Resets). A read answer replaces the core's held copy of the staged data with the word read, and the APB side loads it into the staging registers at the edge where ``tbl_busy`` falls. A write answer carries no data and leaves the staging registers as they were.

In the core the intake gives the command the next key slot. It skips the key, and the access travels down the lookup pipeline in that slot as a marked entry. A bank access also needs a credit of its slice, and takes it ahead of any key. Each macro is accessed when the entry reaches the stage that reads it:

.. list-table::
   :header-rows: 1

   * - Target
     - Accessed at
   * - root flops
     - edge 1, the root compare
   * - tree words 0 to 3 (level one)
     - edge 2, the level-one read
   * - tree words 4 to 63 (level two and unused)
     - edge 5, the level-two read
   * - record macro
     - edge 8, the record read
   * - bank
     - the slice's scheduler, one cycle in place of a pass, in dispatch order, with the bank accessed two edges later

A tree word is written at the stage that reads its level. The key taken one slot before the entry reads level two at edge 3, counted from the entry, so a level-two word written at edge 2 would give that key an old level-one word and a new level-two word. Written at edge 5 it gives that key both old words and the next key both new ones.

A tree word that is read back is registered beside the trees in the cycle after the macro read, and crosses the spine to the answer register in the next cycle, so that no macro output crosses the spine in one cycle. This adds one cycle to a tree access and none to a lookup. In a slice, ``tw_ack`` leaves four edges after the scheduler takes the entry. The scheduler takes a table entry only when no pass holds it. A second table entry right behind another would wait one cycle, but the crossing takes a command only after the one before it is done, so that case does not occur.

A command written while ``mbist_en`` is high waits in the core, with ``tbl_busy`` at 1, until the synchronised ``mbist_en`` falls, because the BIST controllers own the macros.

Because every access takes a slot of its own, it never waits for a free macro cycle and it is ordered against the lookups. This answers finding R6 of the Malinau-PCL design review, where a write waited for a free cycle in a bank that traffic kept busy. Keys taken before it see the old word and keys taken after it see the new one. A read returns the word that a key in its slot would read.

A top-macro or root access needs no credit, and the pipeline ahead of dispatch never stalls, so it is done within a fixed time whatever the match stream does, unless it follows a bank command withdrawn by an APB reset that still waits in its slice (see below). A bank access is a dispatch entry like a lookup. It spends a credit of its slice and waits for one when the slice has none, and it is then done in dispatch order behind the lookups ahead of it. It is bounded by the lookups ahead of it and their beats while ``match_ready`` is high. While ``match_ready`` holds the slice, the bank access waits as long as the stall lasts. APB is not held meanwhile, because the command is posted, so only ``tbl_busy`` stays set and every other register is served. The bounds are given in the Malinau-PCL interface, section Requests that meet.

Each access is ordered on its own. A rule change that spans several words is seen word by word. The rule compiler therefore orders the writes of an update, or traffic is held while it loads.

A command withdrawn by an APB reset may already be in the core, waiting for its slot or on its way down the pipeline. The APB reset clears ``tbl_busy``, and the next ``TBL_CMD`` is accepted at once. The datapath completes the earlier entry from its own held copy of the command and data, gives no acknowledge for it, and takes the next command only after that entry is done. A later command thus cannot take an earlier entry's acknowledge or its data. A core reset clears the pipeline and leaves no such entry. It drops a pending command, clears ``tbl_busy`` and sets ``tbl_dropped`` in ``STATUS``, which stays set until the next accepted ``TBL_CMD`` or an APB reset.


Counters
========

Six counters run on ``clk``: lookups, match beats with a hit, no-match lookups, extra bank cycles, lost key slots and lost key slots in which a slice was short of credit. They are 32 bits wide, wrap, and are cleared together by the core reset. Counting on ``pclk`` would lose counts, since 1,000 back-to-back lookups take 2,000 core cycles but only 153 APB cycles.

The intake counts a lost slot in the slot's ready cycle, the cycle in which its slot flag is set, when ``key_valid`` is high and ``key_ready`` low, so a full-rate source that is never held off adds nothing. In the same cycle it counts a credit stall when, in addition, a slice had no credit left when the slot was decided. The decision is made in the cycle before the ready cycle, where ``key_ready``'s register reads the credit state, and the intake keeps that state for the ready cycle in a register of its own (``slot_credit``, every slice has credit). A credit shortage at the decision always holds ``key_ready`` low, so every credit stall is also a lost slot, and the difference of the two counters modulo 2^32 is the number of slots lost with credit at every slice. The exact rules are given in the Malinau-PCL interface, section Counters.

Each event is registered where it occurs and again at the counters, so every event is counted the same number of edges after its cycle. A counter is four 8-bit parts with registered carries, to keep the adds short. Part k is copied k edges after part 0, which gives exactly the count at the edge of part 0.

A write to ``SNAP`` crosses to ``clk`` by the handshake and copies all six counters into a snapshot in this way. The snapshot is held until the next ``SNAP``, and APB reads it from ``pclk`` while it stands still. Because all six are cut at the same edge, the events of a cycle are either in every counter or in none. The snapshot has no reset, so the ``CNT`` registers read 0 after either reset until a ``SNAP`` completes.


Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` and ``bist``
     - ``shift``
     - Domain
   * - core
     - ``clk``
     - 0.769 ns (1.3 GHz)
     - 10 ns
     - all logic but APB, both levels
   * - APB
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave, its registers and the staging registers

The two clocks are asynchronous in every mode. In scan shift the tester drives both at 100 MHz. The slice has ``clk`` only.

Both clocks enter on the south edge at the channel between ``u_slice2`` and ``u_slice3`` and reach the spine through that channel. The core tree drives the top's registers, its nine macros and the four slices' clock pins, which sit at the slice corners nearest the die centre. The four insertion points are therefore close together.

Clock gates (``pcl_clock_gate``) cover register groups of 16 bits or more that load on a shared, mostly idle enable, such as the staging registers, the root flops, the dispatch FIFO entries and the snapshot. The 11-bit entries of the merge's head buffers are gated as well, so that the slices' hit pins reach them by wire alone. Their test enable is ``scan_en``.

Every crossing between the two domains is one of these:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Method
   * - table command and staged data
     - ``pclk`` to ``clk``
     - toggle through ``pcl_sync``, data held
   * - table acknowledge and read data
     - ``clk`` to ``pclk``
     - toggle through ``pcl_sync``, data held
   * - snapshot request, acknowledge and values
     - both
     - toggles through ``pcl_sync``, values held
   * - BIST status and self-test selection
     - both
     - ``pcl_sync`` on each bit, static while BIST runs, done one edge after the result (section Memory BIST)
   * - ``mbist_en`` pin
     - into ``clk``
     - ``pcl_sync``
   * - resets
     - into both
     - ``pcl_reset_sync``

Every control bit that crosses passes two synchroniser stages, and multi-bit data cross only while held and qualified by a synchronised toggle. The data paths of a crossing are bounded by one core period and settle before the toggle is seen.

Clock tree
----------

The registers of the whole hierarchy, read flat with the slices, spread over at most 38 ps at SS, TT and FF in every mode. That is the 5% window of the port registers, 38.4 ps at 769 ps, from which the key and match budgets count (finding R25), and the project's check ``flat-timing`` applies it. Spare flops still on their tie cell stay out of that figure.

Each level's tree is built at SS on the placement's wire estimate, to an aim of its own below that bound: 25 ps at the top and 18 ps in the slice. Bounded at 38 ps, the slice's registers spread over 26 ps, and with the top's tree the hierarchy then ended 0.5 ps over the bound at FF. Aimed at 18 ps, they spread over 20.9 ps at SS and 17.0 ps at FF (run record Closure at 1.3 GHz).

At the top, a clock gate whose registers spread over more than 40 um of half-perimeter gets layout copies. Its registers are halved along the longer side until each group spans at most 40 um, and a group of fewer than four registers is not split, so every copy drives at least two. Every group but the one nearest the gate gets a copy of the gate, with the same clock, enable and test enable, at the group's centre. The table answer gate (``u_table_entry/u_answer_gate``) is not copied, because its enable comes from the slices' ``tw_ack`` late in the cycle and copies would spread its gating checks over the spine.

In the 4K part a group of fewer than four registers that spans more than 80 um is not given a copy. Its registers join the nearest of the gate's other groups instead, because the record words lie between the record macros of the spine. A copy for two registers 113 um apart was legalised beside one of them, and the other's branch came 10 ps after every other register of the top, while copies of their own for one or two registers, with no buffer behind the gate, came up to 20 ps early (run record Release 3.1).

The slices' clock pins and the macros are hung on the top's tree once it is built, each through a tap buffer on an ungated tree net and a buffer at its pin. A slice's tap net leads the top's register mean by at least the slice's insertion from its view and the two buffers' share. The earliest net a pin can hang on is the clock port buffer's, and where even that comes later than a slice needs, delay buffers of about 22 ps each at SS stand between the port buffer and the top's tree root, as many as the shortfall rounds to, so that the top's registers start later and the slices keep their pins. The slices' lead was 24.2 ps short in development run closure20-12, whose slices' registers then lay 10 ps behind the top's latest, and one buffer closed it in closure20-14. Delay buffers ahead of the tap buffers then bring each slice's pin within half a step of the latest pin, or of the pin that puts the slice's registers at the top's mean, whichever is later.

After routing the estimate no longer holds. Each routed clock net comes out a few picoseconds faster or slower than estimated, -8.6 to +5.5 ps a stage with no bias in release 1.3, and along the top's longest branches these errors add up: its west leaves came out 20 to 24 ps late and its east leaves 5 to 9 ps early, 43.0 ps in all at SS where the tree had built 22.5 ps. Global routes do not show it (run record Clock branches of release 1.3).

The top therefore takes its skew back after detailed routing, in a clock ECO on the flow's extraction, in one session that holds SS and FF. It balances ``clk`` and then ``pclk``, each with its own groups and window and at most eight rounds:

- The registers fall into leaf groups, one for each cell that drives register clock pins: a plain leaf buffer, a clock gate or a copy of one, or a buffer below a gate. Each group's earliest and latest arrival is read at both corners. Macros, the slices' clock pins and spare flops are not in the groups.
- At each corner a window of 32 ps is centred on the mean arrival of the top's registers at that corner.
- A group is late when it passes the end of the window at either corner, and early when it starts before the window at either corner. A group that is both is left alone, so a group moves only when it lies outside the window on the same side at every corner where it lies outside.
- For each late or early group, the highest tree buffer or clock gate above it below which every group is out on the same side goes to the next threshold flavour: faster for late groups (RVT to LVT, LVT to SLVT), slower for early ones. A cell is tried at most once on each side. The flavours share their layout, so no cell moves and no wire changes, and the extraction stays valid.
- A change is taken back when a group below it crosses the other edge of the window at either corner, or when a slower cell's output slew passes the tree's aim of 45 ps. The rounds end when the spread fits the window at both corners or no cell is left to change.

The leaf groups follow the leaf cells under a gate as well, so that one late leaf of a gate's registers can be taken faster alone. Clock gates change flavour as the buffers do, because the trial left three gated groups late with every buffer below their gates already SLVT (run record Trial at 1.3 GHz). FF is held in the same session, because a window met at SS alone left the top's registers over 44.4 ps at FF, where the late groups' delay was mostly wire that faster buffers did not take back. ``pclk`` is balanced as well, since its gated copies spread over 45.7 ps at SS in a development run (run record Closure at 1.3 GHz).

After the rounds of ``clk`` the ECO aims each slice's clock pin at SS. The slice's latest register is to arrive 6 ps ahead of the top's latest register, so the pin's aim is the arrival of the top's latest register less 6 ps and less the longest clock insertion of the slice's SS view under the 1.05 late derate, as flat timing reads it. The buffers that serve that slice alone (its delay, tap and pin buffers) change flavour one step at a time, nearest the pin first, until the pin lies within 2 ps of its aim. A step that takes the pin more than 2 ps past the aim is taken back. Routing moved the slices' pins by up to 11 ps at SS in development run closure20-1, which the delay buffers of 22 ps cannot level. Aimed at the top's latest register itself in development run closure20-4, the slices' registers ended 1.2 ps past it at SS and 11.1 ps at FF, since wire delay does not scale with the corner as cell delay does, so the aim keeps 6 ps in hand.

The 6 ps between the ECO's 32 ps and the 38 ps bound cover TT, which the session does not hold, and sign-off's own extraction. The clock port buffers and the macros' tap and pin buffers keep their cells. A buffer above a slice's clock pin changes only in the slices' step, and only when it serves that slice alone.

Clock changes after the scan stitch
-----------------------------------

The chains are ordered on the tree's arrivals at FF (section Scan), so every cell between the clock ports and the clock pins is kept from the timing repairs and from the route ECO's slew sizing. The top's clock ECO is the one general change to the clock network allowed after the stitch. It may take the top's tree buffers and clock gates, and the delay, tap and pin buffers that serve a single slice, to another threshold flavour. It runs before the route ECO, whose fast-corner session then times every scan input again on extracted wires and gives each one within the 7 ps scan hold margin delay cells of its own (section Scan hold margin), as it does after every routing. Besides it, a level's flavour ECO after routing may name single cells, clock buffers among them, that its final stage takes to another flavour. The 4K part's takes one leaf buffer of the record words from LVT to RVT (run record Release 3.1). No repair follows it, so sign-off and the project's flat hold check at FF judge the scan hops that it clocks. No clock cell is resized, moved, added or removed after the stitch, and the slice's tree does not change after its own stitch.

The threshold flavour policy of the route ECO (section Setup at 1.3 GHz) may take a scan flop faster after the stitch, which shortens its clock to output, and at the top the route ECO's slew repair may take a scan flop to a stronger scan flop or a faster flavour. Its hops are timed again in the same way, in the slice by the route ECO's hold repair in the same session, and at the top by the fast corner's session.

Resets
======

Each reset (``rst_n`` for the core, ``presetn`` for APB) is an asynchronous input that enters a two-stage synchroniser in each domain that it reaches:

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronised to ``clk``, resets
     - Synchronised to ``pclk``, resets
   * - ``rst_n``
     - all core logic, the four slices and the ``clk`` ends of the crossings
     - the ``pclk`` ends of the crossings, and marks the core as in reset for APB
   * - ``presetn``
     - the ``clk`` ends of the crossings
     - the APB slave, its registers and the ``pclk`` ends of the crossings

Assertion is asynchronous and release takes two edges of the receiving clock. All other flops use the synchronised reset synchronously, because ASAP7's scan flops have no reset pin, and only flops that need a reset get one. The tables (macros and root flops), the staging registers, the snapshot and the ``pcl_sync`` stages of the crossings have none. In ``test_mode`` the synchronised resets are held inactive, so that scan shift does not reset the logic it passes through.

Each domain also has registered copies of its synchronised resets (``pcl_resets``), which change only at a clock edge and follow assertion and release one edge later. A synchronised reset falls at any point of a cycle and reaches its loads at different times. That is harmless where it clears a register, so the synchronised resets clear registers directly. Every load that spans several registers, or that decides for registers which the reset does not clear, takes its reset term from a copy instead, so that all of its registers see the same decision at one edge. Among them are the captures of both crossings, the register writes and table command of an APB access, the fall of ``tbl_busy`` with the load of a read's word, and the snapshot's valid flag. The APB slave's error register alone samples the core reset directly, for an access's answer, and the access's effects follow from the registered answer.

Both ends of each crossing are reset by either reset. Without that, ``rst_n`` alone after a completed write would reset the core's toggle copy while the APB request stayed at 1, and the core would see an edge at release and write the word again from half-updated staging registers.

Minimum length
--------------

Each reset must be held for at least 30 ns, three ``pclk`` periods, with both clocks running.

The outputs of the reset synchronisers fall as soon as the input falls, in both domains, and the logic of each domain is reset at its next clock edge while the input is still low. The loads that take a registered copy, and ``mbist_done`` and ``mbist_fail``, which are registered from the BIST controllers' results, follow one edge later. The core logic therefore needs two ``clk`` edges and the APB logic two ``pclk`` edges.

The floor is set by the table crossing, because the ``pcl_sync`` stages of the crossings have no reset and are flushed by the cleared toggles. Its APB side clears the request toggle from the registered copy, at the second ``pclk`` edge after the reset starts, up to two ``pclk`` periods (2 Tp) later. The cleared value then needs two ``clk`` edges through the core's stages. The core end of the crossing leaves reset on its registered copy three ``clk`` edges after the input rises, one edge more than those stages take, so one ``clk`` period (Tc) comes off the wait. The length w must therefore cover:

- w > 2 Tp - Tc + clock-to-output + setup, about 19.3 ns

The counters' request toggle clears from the synchronised reset at the first ``pclk`` edge, so the snapshot crossing needs one ``pclk`` period less. The core ends clear their answer toggles at the second ``clk`` edge, and the APB ends leave reset three ``pclk`` edges after the input rises, which covers the APB side's stages in the same way. The 30 ns leave about 10.7 ns, one ``pclk`` period, above the floor. The core domain sees 39 edges in that time, far more than the two edges that clear its synchronous flops, its pipeline, its FIFOs and its handshakes.

One domain alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Part
     - ``rst_n`` alone
     - ``presetn`` alone
   * - key link
     - ``key_ready`` low, lookups in flight dropped
     - unchanged
   * - match stream
     - ``match_valid`` low, beats not yet taken dropped
     - unchanged
   * - tables
     - kept
     - kept
   * - counters
     - cleared
     - keep counting
   * - BIST result
     - cleared, BIST runs again if ``mbist_en`` is high at release
     - unchanged
   * - APB registers
     - kept, but the ``CNT`` registers read 0 until a ``SNAP`` completes
     - ``CTRL`` cleared, the ``CNT`` registers read 0 until a ``SNAP`` completes, staging kept
   * - pending table command
     - dropped, ``tbl_busy`` cleared and ``tbl_dropped`` set
     - ``tbl_busy`` and ``tbl_dropped`` cleared, an entry already in the core completed without an answer
   * - pending ``SNAP``
     - dropped and answered with ``apb_slverr``
     - dropped, no answer
   * - APB accesses
     - answered with ``apb_slverr`` until the core leaves reset
     - held by ``apb_ready`` low until APB leaves reset

A dropped write may or may not have reached its table, but none is repeated after the reset. The exact port behaviour around each reset is given in the Malinau-PCL interface, section Resets.


Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 0
     - 0
     - 0.769 ns
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 0
     - 10 ns
     - 10 ns
   * - ``bist``
     - 0
     - 0
     - 1
     - 0.769 ns
     - 10 ns

Each mode has its own SDC with case analysis on the three pins, and the names are the same at both levels. In ``func`` the block classifies keys and APB loads tables and reads counters. In ``shift`` the chains shift, the synchronised resets are held inactive and the clock gates are open. In ``bist`` the BIST controllers own every macro, the intake takes no keys and no table command, and APB reads the BIST status.


Floorplan
=========

Slice
-----

The slice core is first cut at 150 x 107 um (1.4:1). Its eight banks take 8 x 702 = 5,618 um2 and its 25,000 cells about 2,800 um2, so at 52% utilization the core needs (5,618 + 2,800) / 0.52 = 16,190 um2. At 1.4:1 that is 150.5 x 107.5 um, and 150 x 107 um is 52.4% used. The core is recomputed the same way from the first synthesised area with scan. The bank area rests on the kit's abstract and is an estimate.

The port edge is the south edge of the slice's own frame. The slice has 280 pins. The dispatch, hit, clock and reset pins (120) sit at its east end, which is the corner nearest the die centre in each copy, and the table, BIST, status and scan pins take the rest of that edge.

The macros are placed along three edges:

- two banks on the west edge, 84 um of the 107 um height
- four along the north edge in facing pairs, 67 um of the 117 um between the side banks
- two on the east edge above the pin corner

A bank has its pins on one long edge (M4), and each bank faces that edge toward the logic. The crossbar, operand registers and AND tree fill the middle, and the encoder sits by the hit pins.

Signals route on M1 to M6. One third of the M6 tracks are held by routing blockages in horizontal bands that leave the slice's M6 straps clear. The slice's abstract leaves those bands open for the top, which routes across the slice on M6 as well as on M7.

Top
---

::

    north (die edge)
    +----------------+----+----------------+
    | u_slice0   R0  | 12 | u_slice1   MY  |
    | ports south    | um | ports south    |
    +----------------+----+----------------+
    | keys | 4 tree macros | 5 record macros | merge | matches |   spine, 100 um
    +----------------+----+----------------+
    | u_slice2   MX  |    | u_slice3  R180 |
    | ports north    |    | ports north    |
    +----------------+----+----------------+
         south: clk, resets, APB and test pins at the channel

The top is first cut at 322 x 324 um. Two slices and a 12 um channel span 312 um, and two slice rows and the 100 um spine span 314 um, with 5 um left at each die edge. The orientations put each slice's port edge on the spine and its pin corner at the die centre.

The spine runs west to east between the slice rows and follows the data. Keys enter on the west edge within the spine's height. The tree macros stand in the west part, the record macros at the centre, and the merge and output registers in the east part by the match pins on the east edge. The spine holds 6,224 um2 of tree macros, 7,022 um2 of record macros and about 1,800 um2 of cells, 47% of its 32,200 um2 (estimates from the abstracts and the cell estimate). Two tree macros stacked take 93.6 um and a record macro 84 um of the spine's height.

The channels between slices are 12 um at most. The top has 261 pins:

- keys on the west edge (122)
- matches on the east edge (31)
- clocks, resets, APB and test pins on the south edge at the channel between ``u_slice2`` and ``u_slice3`` (108), whose wires reach the spine through that channel and over the slices on M7

The top routes signals on M1 to M7 and carries supply up to M9.

Spare cells
-----------

Each level carries groups of spare cells for metal-only changes to its control logic. A group holds ten RVT cells: a tie cell (``TIELOx1``), two inverters (``INVx1``), a ``NAND2x1``, a ``NOR2x1``, an ``AO21x1``, an ``OA21x2``, a buffer (``BUFx2``) and two scan flops (``SDFHx1``). All inputs but the flops' clock are tied low by the group's tie cell, and the outputs are open. All names begin with ``spare_``, which the stitch and the project's scan and floorplan checks recognise. The instance names and locations are given in the Malinau-PCL integration notes, section Spare cells.

The groups are placed after global placement at the points of a grid, legalised with the other cells and fixed once legal. The gates, the tie cells and their nets are kept (``dont_touch``) from all repairs. The flops are left free, because the tree builder stops on a kept register and would leave it off the tree. No data path reaches the spare flops, so no repair changes them.

Each flop of a level must have a group within reach of one routing stage. We take the reach as the wire that an x1 spare drives at SS within half the Liberty slew limit of 320 ps, that is within 160 ps:

- At SS and a 40 ps input slew, ``INVx1_ASAP7_75t_R`` rises in 87.0 ps into 5.76 fF and in 166.4 ps into 11.52 fF, so it reaches 160 ps at 11.1 fF.
- Less a flop's input pin (0.51 fF at ``D`` of ``SDFHx1_ASAP7_75t_R``) this leaves 10.5 fF of wire, which is 61 um at 0.173 fF/um.
- Routing detours add a quarter to the Manhattan distance, which leaves 61 / 1.25 = 49 um. We use 48 um.

The wire's resistance (0.0323 kohm/um) adds about 11 ps of Elmore delay over 61 um, well inside the other half of the limit.

A square grid of pitch p leaves no point farther than p from a grid point, half a pitch each way, so the pitch may be at most the reach. The core is divided into the fewest columns and rows whose pitch stays within 48 um, with a point at the centre of each cell of the grid. Points that fall on a macro or a slice, with the macro halo, or off the cell rows, as in the channels between the slices, are dropped. Where the points left give fewer groups than 1% of the level's logic cells at global placement (every standard cell but flops, latches, ties, taps and fill), the longer pitch is cut by one column or row at a time until they do. A flop that is then out of reach of every point, as beside a macro, gets a group at its own place.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells at global placement
     - Groups for 1%
     - Grid
     - Pitch
     - Points kept
     - Groups added beside flops
     - Groups
     - Spare cells
   * - slice
     - 14,008
     - 15
     - 7 x 5
     - 21.7 x 21.7 um
     - 23 of 35
     - 0
     - 23
     - 230
   * - top
     - 18,841
     - 19
     - 9 x 10
     - 35.6 x 32.2 um
     - 26 of 90
     - 2
     - 28
     - 280

In release 1.3, at the reach alone the slice took a 4 x 3 grid with 10 groups, 0.55% of its logic cells, and the top a 7 x 7 grid whose four points in the channels were legalised onto the rows of other groups. The README gives the spares' share of the final cell counts.

The table gives release 2.0's global placement (run release-2.0). The spares follow the rule, not a fixed count (finding R28): the slice's 14,008 logic cells passed 14,000, so it wanted a fifteenth group, and its grid came out finer than release 1.3's 6 x 5 points and 14 groups of 13,929 cells, with 23 points on rows. The top's 18,841 cells kept release 1.3's grid.

The spare flops' clock pins are on the core clock ``clk``, so the tree builder hangs them on the tree and balances them with the registers around them. A metal-only ECO then uses a spare flop without touching the tree, by reconnecting ``D`` and ``QN`` only. The cost is two clock pins per group, 0.45 fF each at SS plus their wire to the leaf, and their clock power, which is small beside the 4,298 scan flops of a slice and the top's 4,667. With ``CLK`` tied low, an ECO flop would have to be joined to whatever leaf net is nearest, on a branch that the tree never balanced. Where the tree builder gives the spares of two groups a leaf of their own, as in the empty east of the top's spine, that leaf runs about 10 ps ahead of the other registers at SS. The project's skew checks leave out the spare flops that are still on their tie cell, since they carry no data path. A spare flop that a metal-only change takes into use carries data and counts as a register (finding R20). Hanging the spare flops on the nearest leaf after the tree was tried and dropped, because the tree builder then built another tree whose top registers spread 8 ps wider.


Power grid
==========

The package places bumps at 50 um pitch in both directions, in an array centred on the die, with VDD where column plus row is even and VSS elsewhere. A bump lands on M9 and M8 straps of its own net under a 20 um square pad, which is our assumption for IR until the package states the pad. Sign-off is fed at points on those straps within each pad. An array of n bumps with 20 um pads fits a side of length L when (n - 1) x 50 + 20 <= L, so the first-cut die takes 6 x 6 bumps, 18 of each net.

The slice grid has M1 and M2 rails, M5 straps and M6 straps, and the M6 straps are its supply pins. The M5 straps cross and meet the banks' M4 supply stripes. In the spine the top repeats the slice's lower grid to reach its cells and macros, with M7 straps of 0.544 um at 5.4 um.

The top grid is sized from the current that it carries. The drop analysis feeds a slice's current into each of its M6 pins at the two ends and the middle, so over each slice the top places M7 straps of its own, 0.544 um wide at a 5.565 um pitch (28 pitches across the slice), with VSS at the slice's west edge and middle and VDD at its east edge and on both sides of the middle. Every feed point then has a strap of its net within a few microns, and every crossing of a slice pin and a top strap holds a V6 array at an 80 nm cut pitch. M8 and M9 form a mesh over the whole die, 2.0 um straps at a 6.4 um pitch with one VDD and one VSS strap in each pitch, so that a slice's current spreads to every bump around it rather than to the straps under the nearest pads. A 20 um pad covers three straps of its own net.

The drops of the two levels add. The 3% limit at 1.25 times peak power is shared out as 0.75% in the slice and 2.25% in the top, because the top carries the whole die's current from the bumps through M9, M8 and M7 while a slice carries only its own from its M6 pins down. Static drop scales with load current, and the limits hold 0.6% and 1.8% at peak power.

Peak power is the logic power of the workload run plus the macros at the peak rate. The statement of work gives 3 mW per bank and 5 mW per tree or record macro at back-to-back minimum frames, 595.2 Mpps. At 1.3 GHz the workload takes a key every two cycles, 650 Mpps, so we scale both figures by the frame rate (650 / 595.2), not by the clock ratio, which would read them as if they had been given at 600 Mpps (finding R26):

.. list-table::
   :header-rows: 1

   * - Macros
     - Each
     - Count
     - Total
   * - bank
     - 3.28 mW
     - 32
     - 105.0 mW
   * - tree and record
     - 5.46 mW
     - 9
     - 49.1 mW

The static drop stays within 3% per rail at 1.25 times this peak, with the same shares for the two levels. The macro figures rest on abstract models, and any IR figure that uses them is an estimate.

The workload's power at sign-off must be at most 366 mW, of which leakage at most 16.2 mW. The bar starts from release 1.4's 327.03 mW at the workload (run release-1.4), of which about 5.4 mW is leakage. Its 321.6 mW of switching power scaled to 1.3 GHz gives 348.4 mW, the macro figures above the clock ratio add 1.2 mW, and leakage may reach three times 5.4 mW for the faster cells, which makes 365.8 mW. Release 2.0's figures are recorded in its run record. BIST accesses every macro in every cycle, twice the record macros' peak rate, while the datapath logic is idle. Its power is to be compared with the workload's once that is measured. The grid keeps its size through routing and timing closure.


Test
====

Scan
----

Scan replaces every flop but the synchronisers after the floorplan. The chains are stitched after the clock tree, in the order of its clock arrivals, so that a hop between flops launches no earlier than it captures. No chain mixes clock domains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Contents
   * - slice
     - 2 (``scan_in[1:0]``, ``scan_out[1:0]``)
     - ``clk``
     - every slice flop but the spares
   * - top
     - 8 (``scan_in[7:0]``, ``scan_out[7:0]``)
     - ``clk``
     - chain i runs through chain i mod 2 of slice i / 2 and a share of the top's core flops
   * - top
     - 1 (``scan_in[8]``, ``scan_out[8]``)
     - ``pclk``
     - the flops of the APB domain

The clock tree stage runs in three sessions at each level:

#. The tree is built at SS.
#. The chains are stitched at FF on global routes of the tree's nets. The routes are dropped again afterwards.
#. ``repair_design`` and setup repair run at SS, and they see the chains' wires on each scan flop's output.

Each domain's flops are cut into chains by location as before. They are taken up and down vertical strips, 10 um wide in the slice and 20 um at the top, and divided into equal shares, so that each chain covers one stretch of the core. Inside a chain the order follows the tree:

- The flops whose clock pins one leaf of the tree drives, a buffer or a clock gate copy, form a group.
- The groups follow each other in falling mean clock arrival at FF. Groups of exactly equal arrival are taken nearest first.
- Inside a group the nearest flop comes next.

Each slice chain heads its top chain, because the RTL connects the slices' scan inputs to the top's scan ports, and only the top's flops are ordered behind it. Each chain ends in a buffer (``BUFx2_ASAP7_75t_R``) at its scan output, because a port register at the end of a chain would otherwise share its output net with a functional port. Chain count, balance, ports and domains are those of release 1.2. The stitch lists every hop with its launch and capture clock arrivals at FF and its length.

Once the order is taken, every cell between the clock ports and the clock pins of the registers, macros and slices is kept (``dont_touch``) from the timing repairs and from the route ECO's slew sizing, since the order holds only while the arrivals stay as they were read. The top's clock ECO after detailed routing may still change the threshold flavour of tree buffers, clock gates and the buffers that serve a single slice, and every hop is then timed again and its misses repaired (section Clock changes after the scan stitch).

A hop whose capture clock splits from its launch clock near the root loses 12 to 17 ps to the 5% derates at FF, so any hop that captures after it launches needs delay cells. We therefore count only equal arrivals as tied. A window of a few picoseconds lets the distance pick a group that captures after its predecessor launches, and the slice's scan inputs then took more hold cells:

.. list-table::
   :header-rows: 1

   * - Order of the slice's chains
     - Hold cells at scan inputs after the route ECO
     - Run
   * - by location after global placement
     - 1,005
     - release-1.2
   * - by the tree, 4 ps tie window
     - 120
     - development run of the slice
   * - by the tree, 1 ps tie window
     - 82
     - development run of the slice
   * - by the tree, exact ties
     - 41
     - development run of the slice

The development runs were made on the slice before commit 4e0a95d, while the stitch was written.

Clock gates have their test enable on ``scan_en`` and pass the clock while the chains shift. The synchroniser flops stay out of the chains. Those of the reset synchronisers have an asynchronous reset, which no ASAP7 scan flop has. The spare flops (section Spare cells) are scan flops on no chain, and the stitch and the project's scan checks know them by their name prefix. A spare flop that a metal-only change takes into use joins a ``clk`` chain at a hop whose launch and capture arrivals at FF bracket its own (finding R19, and the Malinau-PCL integration notes, section Using the spares). In ``test_mode`` the synchronised resets are held inactive. In RTL the top passes ``scan_in[7:0]`` to the slices' scan inputs, two to each slice. The other scan inputs are unread and the scan outputs are tied to 0, and the flow connects them.

Scan hold margin
----------------

Hold is repaired at FF. The flow repairs every endpoint at each level to a 6 ps hold margin, which protects flat timing across the hierarchy. At the top, scan inputs that are still short of their own margin also get delay cells (``HB4xp67_ASAP7_75t_R``), first on the global routes and then in the route ECO on extracted wires. That margin is sign-off's margin plus the worst gap by which sign-off's extraction read a scan input below the flow's, 6.8 ps, rounded to 7 ps.

The gaps are flow slack less sign-off slack at FF, on the scan inputs of release 1.2 whose path did not change after the stage (run record Diagnosis of release 1.2):

.. list-table::
   :header-rows: 1

   * - Stage
     - Mean
     - 95th percentile
     - Worst
   * - top, global routes after the scan repair
     - 0.50 ps
     - 5.4 ps (9.5 ps at the 99th)
     - 63 ps
   * - top, route ECO's extraction
     - 0.87 ps
     - 1.96 ps
     - 6.8 ps
   * - slice, placement estimate
     - 0.30 ps
     - 2.4 ps
     - 15.2 ps
   * - slice, route ECO's extraction
     - 0.59 ps
     - 1.42 ps
     - 2.9 ps

The same 7 ps serves on the global routes, since they read 95% of the inputs near that margin within 6.5 ps and the route ECO reads every scan input again on extracted wires. A margin for the global routes' worst gap would have padded inputs that extraction passes.

Release 1.2 padded the top's scan inputs to 20 ps on global routes and to 25 ps on extracted wires, and its route ECO repaired the top's other endpoints to 2 ps. The route ECO now repairs them to the flow's 6 ps. In the slice, scan inputs are repaired with every other endpoint to the 6 ps margin, at the hold stage and in the route ECO, where the extraction gap is at most 2.9 ps.

Memory BIST
-----------

BIST runs March C- at speed on all 41 macros in parallel:

- up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0)
- ten operations per word, so 10N cycles for N words and a few to drain
- about 2,570 cycles (2.0 us) for the 256-word macros, 640 and a few for the trees

Each controller (``pcl_mbist``) drives all macros of one depth in parallel. The top has two (trees and records) and each slice one for its banks. All start together when the synchronised ``mbist_en`` is high after reset, and run once. A controller writes the background bit over the whole word and issues the compare controls with each read. The wrapper registers them beside its macro, compares the read data over the next two cycles and holds a sticky fail until reset. ``mbist_fail`` is the OR of all fails. Each unit's fail bit is final no later than its done, and ``mbist_done`` rises one ``clk`` edge after ``mbist_fail`` and the fail map have taken their final values, because each bit crosses to ``pclk`` on its own synchroniser. A ``pclk`` edge that takes done from its synchroniser then takes the final fail bit and map from theirs. The ``STATUS`` register gives both and a fail map by unit.

A self-test control inverts one macro's compare, selected in ``CTRL``, so that the testbench can show a failure being reported. The tables are loaded after BIST, which overwrites the macros.


Constraints
===========

Setup is closed at SS (0.63 V, 100 C) and hold at every corner. Constraints are arranged by mode, clock and interface.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - clock uncertainty
     - 25 ps setup, 8 ps hold
   * - derates
     - 5% on cells and nets, early and late
   * - macros
     - 10% derate, because the three macros have only a typical view
   * - macro clock to output
     - 240 ps budget (the typical 218 ps plus 10%)
   * - keys
     - 330 ps on ``key_valid``, ``key_data`` and ``key_tag`` in, and on ``key_ready`` out
   * - matches
     - 420 ps on ``match_*`` out, and on ``match_ready`` in
   * - APB
     - 45% of ``pclk`` each way
   * - scan ports
     - 45% of the shift clock each way
   * - drivers and loads
     - every input driven by ``BUFx2_ASAP7_75t_R``, every output loaded with 4 fF
   * - crossings and asynchronous inputs
     - bounded by one core period, 0.769 ns
   * - Vt mix
     - SLVT at most 35% of cells at each level

Port delays count from the mean clock arrival at the registers. The key and match budgets apply in ``func`` and ``bist``. The budget on the ready of each link assumes that the neighbour keeps the same share of the period on its side.

The key and match budgets stay in picoseconds at 1.3 GHz, because the parser and the action engine do not get faster. A key input therefore has 769 - 330 - 25 = 414 ps from the west pins to its first register, and a match output 769 - 420 - 25 = 324 ps from its register to the east pins, 64 ps less each than at 1.2 GHz, so both sets of registers sit at their edges. A macro stage has 769 - 25 - 240 = 504 ps left for the wire to its register and the register's setup.

Every path across the slice boundary runs from a register on one side to a register on the other. The slice keeps its part short, since its outputs leave from registers and its inputs pass at most a few gates before their register. The slice's SDC gives the top a share of the period at each port, counted from the slice's mean register arrival:

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share
     - Slice's need
     - Budget at 0.833 ns
     - Budget at 0.769 ns
   * - ``dsp_valid``, ``dsp_pos``, ``dsp_summary``, ``dsp_pointer`` in
     - 335 ps
     - 306 ps
     - 450 ps
     - 380 ps
   * - ``tw_valid`` in
     - 311 ps
     - 341 ps
     - 450 ps
     - 360 ps
   * - ``tw_write``, ``tw_bank``, ``tw_addr``, ``tw_wdata`` in
     - 436 ps
     - 264 ps
     - 450 ps
     - 450 ps
   * - ``hit_ready`` in
     - 211 ps
     - 441 ps
     - 300 ps
     - 260 ps
   * - ``mbist_en``, ``mbist_inject`` in
     - 308 ps
     - 249 ps
     - 300 ps
     - 400 ps
   * - ``rst_n`` in
     - 275 ps
     - 325 ps
     - 400 ps
     - 350 ps
   * - ``hit_rule``, ``hit_any``, ``hit_last`` out
     - 216 ps
     - 237 ps
     - 400 ps
     - 360 ps
   * - ``hit_valid``, ``stat_extra`` out
     - 406 ps
     - 199 ps
     - 400 ps
     - 470 ps
   * - ``dsp_credit`` out
     - 455 ps
     - 187 ps
     - 400 ps
     - 500 ps
   * - ``tw_ack``, ``tw_rdata`` out
     - 530 ps
     - 223 ps
     - 400 ps
     - 500 ps
   * - ``mbist_done``, ``mbist_fail`` out
     - 320 ps
     - 200 ps
     - 400 ps
     - 430 ps

Release 1.4's budgets were set at 0.833 ns at 1.6 to 3 times estimates of the top's own paths. At 0.769 ns they left the slice 294 ps on its dispatch and table inputs, and the port budget was the first cause of nine of the trial's slice misses. We derived the budgets again from flat timing of the whole hierarchy at SS on the trial's layout (run record Trial at 1.3 GHz). The top's share at a port is counted from the slice's mean register arrival, as the slice's constraints count it. For an input it is the time from that arrival to the latest arrival at the pin, and for an output the period less the time from that arrival to the latest required time at the pin. The worst bit of any of the four slices stands for the port. The slice's own run gives what it needs at the same port, and each budget gives the top its share and half of what the period leaves over after both. The table write and answer ports have little left over, since their two figures add up to 700 and 753 ps. Flat timing passed both with more to spare (+61.9 ps into a slice, +55.0 ps out of one), because their worst bits do not lie on the same paths at both ends.

The budgets apply in ``func`` and ``bist``, and ``shift`` keeps the same values against its 10 ns clock. The slice's sign-off configuration checks the same values.

The crossing bound of one core period is a timing exception with a written reason. The data of a crossing are held for at least two cycles of the receiving clock before its toggle is seen, and a bound of one core period lets them settle first.

Setup at 1.3 GHz
----------------

Every setup check loses 64 ps against 1.2 GHz. On release 1.3.1's layout the slice's worst setup at SS was +19.9 ps and the flat paths across the boundary +18.7 ps (run release-1.3.1), so they would miss by about 44 and 45 ps at 0.769 ns. We looked for the time in this order:

#. Both levels are placed on trial at 0.769 ns, and the failing paths are listed by unit and cause.
#. A path whose logic depth alone exceeds the period, once its placed delay is counted, is changed in RTL. A pipeline stage is the last resort and follows the rules of section Lookup pipeline.
#. A threshold voltage policy keeps RVT where there is slack and uses LVT, then SLVT, on the paths that need it, within the 35% SLVT limit.
#. The floorplan and the clock tree change only where a path report names them. Outline, macro places, pin sides and the power grid stay those of release 1.3.1.

The trial laid out both levels at 0.769 ns with release 1.4's flow (run record Trial at 1.3 GHz). Synthesis mapped 93.8% of the slice's 16,537 cells and 94.4% of the top's 18,500 to RVT. The placed levels were timed with ideal clocks, and the whole flow was then run once to its final databases. Every figure is at SS:

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - Stage
     - Level
     - Worst setup
     - Failing endpoints by unit, class and first cause
   * - placed, ideal clocks
     - ``pcl_slice``
     - +7.0 ps
     - none
   * - placed, ideal clocks
     - ``malinau_pcl``
     - -21.2 ps
     - 1 in ``u_table_entry``, register to register, logic depth (``answer_root[1]`` to ``tbl_rdata[18]``, 9 cells, 555 ps of cells and 54 ps of wire)
   * - routed
     - ``pcl_slice``
     - -47.0 ps
     - 65 in ``u_input``, port to register: 48 hold buffers (-47.0 ps), 9 port budget (-11.6 ps), 8 fanout (-5.8 ps)
   * - routed
     - ``malinau_pcl``
     - -15.0 ps
     - 16 in ``u_merge``, port to register, hold buffers
   * - routed
     - flat
     - -24.5 ps
     - 17 in ``u_merge``, the same paths

No path's logic alone came near the period. The deepest placed path of the top took 555 ps of cell delay, where the period leaves 769 - 25 - 30 = 714 ps after the uncertainty and the register's setup. No register-to-register path missed once the flow's repairs had run, at either level or flat, and the slice's encoder and scheduler paths, 15 to 19 gates of mostly RVT in release 1.3.1, met 0.769 ns. We therefore changed no RTL and added no pipeline stage.

Every routed miss started at an input port:

- In the slice, ``tw_valid`` and ``dsp_valid`` reach the dispatch FIFO's head and entry registers through 250 ps of cells. The budget of 450 ps left them 294 ps, and two hold buffers of 65 ps between them took the rest. The buffers were there for a short path from ``dsp_summary[13]`` through the same gate.
- At the top, the hold repair ran in a session of the fast corner alone, which cannot see what a buffer costs at SS. It put two buffers (59 ps at SS) on ``match_ready``'s own net, ahead of every path from it into the match registers.

The fixes were the slice's port budgets (section Constraints), the hold repair of section Hold at 1.3 GHz, the threshold flavour policy below and the slice's output buffers. The hierarchy's clock also spread over 68.8 ps against the 38 ps bound, which section Clock tree takes up.

The policy runs in the route ECO of each level, on extracted wires, since a change of flavour moves no cell and no wire. The flavours of a cell share its footprint and pins. The ECO first takes cells faster, before its setup and hold repairs, and takes cells back towards RVT at its end, once the ECO's cells have been routed and extracted. At the top both steps run in the slow corner's session, ahead of the fast corner's hold session.

- Faster. In each of up to three rounds, every cell on the worst path into each endpoint short of the setup margin moves one flavour faster. A path's RVT cells go to LVT first, and its LVT cells go to SLVT only in a round where the path has no RVT cell left. Flops are included, because the timing repairs may not touch the scan flops, and an RVT scan flop with 113 ps of clock to output launched the top's worst search path in a development run (run record Closure at 1.3 GHz). A move to SLVT is skipped once SLVT would pass 30% of the level's cells, which keeps room below the 35% limit for the repairs.
- Slower. A cell whose worst setup slack over its pins is at least twice the recovery margin moves one flavour slower, SLVT cells first and then LVT cells, and the move is taken back when the cell keeps less than the recovery margin or its output slew passes 250 ps. A cell moves one flavour at most in a session. A cell without a timed pin, such as a buffer of a test enable held by case analysis, keeps its flavour, because its slew was repaired with the case analysis lifted.
- Cells left alone. The clock network, which the tree and the clock ECO set, the clock gates, kept cells such as the test enable trees, spare cells, ties and physical cells keep their flavour in both steps.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``pcl_slice``
     - ``malinau_pcl``
   * - setup margin (``flavour_setup_margin``)
     - 10 ps
     - 20 ps
   * - rounds (``flavour_rounds``)
     - 3
     - 3
   * - recovery margin (``flavour_recover_margin``)
     - 30 ps
     - 30 ps
   * - output slew of a slower cell (``flavour_max_slew``)
     - 250 ps
     - 250 ps
   * - SLVT share held by the flow (``slvt_cap``)
     - 30%
     - 30%

The top keeps the larger setup margin, because its fast corner's hold session runs after the policy and costs setup at SS, 12 ps on a reset path in development run closure20-3. The slice mends hold in the same session as the policy. An older step of the top's slow-corner session, which took near paths straight to SLVT, was removed in development run closure20-12, so every flavour change now follows the policy.

The slice's route ECO gives each port but the clock a buffer of its own. Outputs now get ``BUFx6f_ASAP7_75t_R``, and inputs keep ``BUFx2_ASAP7_75t_R``. Behind a ``BUFx2`` the top's wire at ``tw_ack`` (27 fF) took 438 ps from the slice's clock pin at SS, with a slew of 232 ps, and reached the top's answer gate 14.4 ps late (run record Closure at 1.3 GHz). The slice's route ECO also sizes the drivers of nets whose slew at SS passes 272 ps (85% of the Liberty limit) with the test inputs' case analysis lifted, as the top's does, because the functional constraints hold ``scan_en`` and no repair saw its nets: an inverter from the tree stage drove 17 scan enables at 344 ps in a sign-off run of development run closure20-14.

At the top, a driver that the sizing rounds leave over the aim is taken in this order. It takes the next stronger cell of its own kind and flavour, which for a scan flop is a stronger scan flop, one that the repairs may not place. A buffer that alone drives the slow net, or is its only load where no stronger driver mends it, moves to a place on a row halfway between the cell or port that drives it and the cells that it drives. In the 4K part, any other driver still over the aim on the ECO's own extraction then takes faster flavours at the end of the slow corner's session, which move no cell and no wire. No buffer is added for slew after routing: at the 4K top, where the router takes wires round the tree macros of the crowded centre of the spine, buffers added there rerouted into router markers, or into a search path short of setup (run record Closure of the 4K part).

Each session of the top's route ECO also finds the drivers over their Liberty capacitance limit at its own corner. Such a driver takes the next stronger cell of its own kind and flavour, and where its kind has none, a ``BUFx4_ASAP7_75t_R`` placed at the driver takes the wire and its loads. Run rc31-1 left one such pin in the 2K top, an ``AOI21x1`` on a 37 um wire at 23.09 fF against 23.04 fF at FF, which the flow read at 23.50 fF at SS and now buffers (run record Release 3.1).

In release 2.0 the policy took 72 of the slice's cells faster and 754 slower, and 9 of the top's cells faster and 3,586 slower. SLVT ends at 222 of the slice's 20,234 cells (1.1%), 383 of the top's 23,821 (1.6%) and 1,271 of the chip's 104,757 (1.2%), by the project's check ``layout-targets`` (run release-2.0).

Hold at 1.3 GHz
---------------

Hold is repaired at FF to the flow's 6 ps margin. Release 2.0 makes each repair keep setup at SS:

- The placed hold repair after the clock tree runs in a session that holds SS and FF, so that it sees what a hold buffer costs at SS. The slice's route ECO already held both corners.
- Before that repair, a hold miss on a path from an input port is mended at its own endpoint, where the delay costs the short path alone. The repair would put its buffers on the port's net, ahead of the long paths from the port too. The endpoint gets ``BUFx2_ASAP7_75t_R`` cells in front of it, one for every 10 ps that it is short of the 6 ps margin at FF, rounded up, when its setup at SS keeps 40 ps after 35 ps for each cell. Otherwise it is left to the repair.
- The top's route ECO repairs hold in a session of the fast corner alone, after the slow corner's session. For its repairs that session reads setup with data delays 2.7 times those at FF, so that it keeps off paths that have little setup at SS. A ``BUFx2`` takes 11 to 12 ps at FF and 29 to 33 ps at SS (run record Closure at 1.3 GHz), and with a factor of 2.0 the session's buffers took 22 ps of setup at SS from a table crossing path in development run closure20-4.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value, both levels
   * - ``port_hold_cell``
     - ``BUFx2_ASAP7_75t_R``
   * - ``port_hold_step``
     - 10 ps at FF counted for each cell
   * - ``port_hold_setup_cost``
     - 35 ps at SS counted for each cell
   * - ``port_hold_setup_margin``
     - 40 ps of setup at SS left at the endpoint
   * - ``eco_hold_setup_derate`` (top)
     - 2.7, data delays for setup in the fast corner's session


Malinau-PCL 4K
==============

Malinau-PCL 4K serves a port that needs 4,096 rules. It places eight copies of release 2.0's slice, unchanged, under a larger top, ``malinau_pcl_4k``, and runs at 1.2 GHz (``clk`` 0.833 ns), which the statement of work's 595 Mpps of minimum frames at two cycles per lookup needs. The slice keeps its release 2.0 layout, abstract and timing views, closed at 0.769 ns, so every path inside a slice has 64 ps more than it needed there. The 2,048-rule part stays as release 2.0 left it and is signed off again beside the 4K part. Its function, registers and scan chains are given in the Malinau-PCL interface, section Malinau-PCL 4K.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
     - Own estimate
     - Cell ceiling
   * - 4K top
     - ``malinau_pcl_4k``
     - 1
     - 4 tree, 5 record
     - 22,000 cells
     - 44,000
   * - slice
     - ``pcl_slice``
     - ``u_slice0`` to ``u_slice7``
     - 8 banks
     - release 2.0's
     - 50,000

The estimate is the 2K top's 16,000 cells of the statement of work plus 6,000 for four more dispatch ports and credit counters, records twice as wide, an eight-way merge and the repeaters on the longer wires to the slices.

Sources
-------

Both parts share one set of unit files. The units in ``rtl/top`` take the slice count as a parameter, and each part has its own top module. The 4K part differs from the 2K part in the slice count, the record macro (``fakeram7_256x256``, one 256-bit word per interval), the width of the rule number, the register fields that were sized for four slices and 41 macros, and ``ID``. The slice's RTL, constraints, layout and limits do not change, and its release 2.0 views serve both tops. The 2K part's synthesised netlist is meant to stay release 2.0's. Where it changes, the 2K part is laid out and closed again, and its run record says why.

Pipeline and credit loop
------------------------

The 4K part keeps the 2K part's edges, with the first match at edge 21 and the bound of 22. The record fan-out now reaches slices up to two rows from the spine, and the merge reads eight heads. At most one stage may be added on the lookup path, and only where a path report shows that no layout change closes the path (finding R32):

- a dispatch stage between the record registers and the slices, with the first match then at edge 22
- or a merge stage between the slices' hit FIFOs and the output register, where the head buffers then grow to keep one entry a cycle across the longer handshake

A register on the credit return may come with either. A dispatch stage, a credit return register or both stretch the credit loop of section Credit loop from 14 to 16 cycles, the next even slot. That needs all eight credits and takes the spare, which then no longer absorbs a slice that falls behind. Such a stage therefore stands only while the workload measures 2.0 cycles per lookup, and this section then records that the spare is gone.

Boundary margins at 0.833 ns
----------------------------

Before layout we derived the margin of each boundary path to the outer slices from the 2K part's flat paths. The worst path through each port group of any slice was read at SS on release 2.0's routed top with the slices' SS views and the flow's extraction (``scripts/boundary_paths.tcl``, run release-2.0). Its slack already holds the slice's fixed share, since the view's setup and clock-to-output arcs stand for the slice's side of the boundary. The 4K part adds 64 ps of period. An outer slice's pin corner lies one slice height and a channel further from the spine than an inner slice's, 123 um, and the taller spine adds about 20 um, so its paths cross about 143 um more wire than the 2K part's. The rate at which that wire costs time decides the margin:

.. list-table::
   :header-rows: 1

   * - Ports
     - 2K worst slack
     - Top's part, span
     - Rate as built
     - Margin at 1.4 ps/um
     - Margin at 0.6 ps/um
     - Break-even rate
   * - ``dsp_valid`` in
     - +54.1 ps
     - 225 ps, 139 um
     - 1.62 ps/um
     - -82 ps
     - +32 ps
     - 0.83 ps/um
   * - ``dsp_pos`` in
     - +123.3 ps
     - 222 ps, 30 um
     - 7.5 ps/um
     - -13 ps
     - +102 ps
     - 1.31 ps/um
   * - ``dsp_summary``, ``dsp_pointer`` in
     - +184.5 ps
     - 118 ps, 27 um
     - 4.5 ps/um
     - +48 ps
     - +163 ps
     - 1.74 ps/um
   * - ``dsp_credit`` out
     - +102.9 ps
     - 385 ps, 137 um
     - 2.80 ps/um
     - -33 ps
     - +81 ps
     - 1.17 ps/um
   * - ``hit_ready`` in
     - +54.5 ps
     - 143 ps, 123 um
     - 1.17 ps/um
     - -82 ps
     - +33 ps
     - 0.83 ps/um
   * - ``hit_valid`` out
     - +170.6 ps
     - 302 ps, 134 um
     - 2.26 ps/um
     - +35 ps
     - +149 ps
     - 1.64 ps/um
   * - ``hit_rule``, ``hit_any``, ``hit_last`` out
     - +307.4 ps
     - 77 ps, 120 um
     - 0.64 ps/um
     - +171 ps
     - +286 ps
     - 2.60 ps/um
   * - ``tw_valid`` in
     - +56.1 ps
     - 213 ps, 158 um
     - 1.35 ps/um
     - -80 ps
     - +34 ps
     - 0.84 ps/um
   * - ``tw_ack`` out
     - +44.4 ps
     - 459 ps, 182 um
     - 2.52 ps/um
     - -92 ps
     - +22 ps
     - 0.76 ps/um

The top's part runs from the launching register's output to the slice's input pin, or from the slice's output pin to the capturing register, and its rate is that time over the Manhattan span. Where the span is short the rate is mostly logic. The wires of release 2.0 cost 1.2 to 1.6 ps/um, because the repairs stopped once the 2K part met its period, and the margins at 1.4 ps/um show what those wires would give over the added 143 um. The kit's M7 (12.5 ohm and 0.147 fF a micron) driven by strong repeaters is expected to reach about 0.6 ps/um, which every group passes. The break-even rate is the slack plus 64 ps over the added span. The broadcast and handshake nets (``dsp_valid``, ``tw_valid``, ``hit_ready``, ``tw_ack``) need the added wire at about half the rate as built, so the 4K floorplan runs them on M6 and M7 and the trial shows whether the repairs reach it. A path that no layout change closes then takes the stage of section Pipeline and credit loop.

Floorplan
---------

The eight slices stand in two columns and four rows, with the spine across the middle between the second and third rows. The north slices are placed as in the 2K part (``u_slice0`` and ``u_slice2`` R0, ``u_slice1`` and ``u_slice3`` MY) and the south slices mirrored (``u_slice4`` and ``u_slice6`` MX, ``u_slice5`` and ``u_slice7`` R180), so every slice's pin corner sits by the vertical channel and its port edge faces the spine. An outer slice's wires reach the spine over the inner slice and through the channel on M7, turning in the M6 bands that the slice leaves open. Two columns keep the longest wire from the spine to a pin corner at about one slice height and a channel more than in the 2K part. Four columns in two rows would put the west slices about 300 um from the merge.

The die keeps the 2K part's width of 324.6 um. Its height is four slice rows of 110.7 um, two 12 um channels between the rows of each half, the spine and the edge margins of 2.16 um. The spine holds four tree macros (33.25 x 46.8 um) and five record macros (33.25 x 84 um), 20,190 um2 in all, and about 1.5 times the 2K top's cells. Each field has a column of its own in the spine, its tree above its record, and the columns face channels of logic where the slices' pin corners meet the spine. A column stacked without a gap (a spine of 139.6 um, a die of 198,243 um2) left every bus across the spine only M6 over the macros, and global routing overflowed by 43,250 (run record Trial of the 4K part). A band of rows between each tree and its record opens M2 and M4 across the columns, so the spine is a record (84 um), the band (16.4 um), a tree (46.8 um) and a band of rows of 4.32 um along each slice row, 155.8 um in all. The die is then 324.6 x 626.9 um, 203,501 um2 against the limit of 210,000 um2. The top's cells took 5,193 um2, 1.39 times the 2K top's, and fill a sixth of the rows that the macros leave. Channels stay at most 12 um. Keys and ``clk`` enter on the west edge within the spine, matches leave on the east edge, and ``pclk``, the resets, APB and test pins sit on the south edge at the channel. The top routes on M1 to M7. The bump array, the strap plan and the spare cell rule are the 2K part's, over the larger die.

Clock tree and skew budget
--------------------------

The core tree reaches eight slice clock pins at four heights, the outer ones about 123 um further from the spine than the inner ones. A tree started at the south edge would reach the slices over 100 to 500 um of wire and make up the difference with delay cells, which track wire badly from SS to FF (finding R31). The root therefore sits at the centre of the spine, fed from ``clk`` on the west edge, and mirror-image north and south branches reach the pin pairs, with the outer and inner branches matched by wire rather than by delay cells. ``pclk`` keeps its own tree.

The hierarchy's bound is 40 ps at SS, TT and FF in every mode, the 5% window of the port registers at 833 ps. We split it before layout:

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
     - Basis
   * - a slice's own registers
     - 21 ps
     - release 2.0's slice: 20.9 ps at SS, 17.0 ps at FF, fixed
   * - the eight slice clock pins, once each slice's insertion is counted
     - 6 ps
     - held at SS and FF together by the clock ECO
   * - the top's registers beyond the slices' window
     - 13 ps
     - 6 ps before the earliest slice register and 7 ps after the latest

A slice's clock path from the root is about 225 um of wire and three buffers of the slice tree, and wire delay stays the same from SS to FF, while the top's tree and the slice's own tree are mostly cells, which speed up about 1.7 times. Aimed at SS alone, as in the 2K part, the slices' latest registers came 8 ps after the top's latest at SS and 29 ps after it at FF (run record Trial of the 4K part). The 4K part's clock ECO therefore aims each slice at SS and FF together:

- A slice's registers lie from its pin arrival plus the view's longest insertion under the late derate back over the slice's own spread, which flat timing reads as 20.6 ps at SS and 16.8 ps at FF.
- At each corner the slice's cost is the span of its registers and the top's together. Flavour steps are kept where they lower the larger of the two costs, or their sum where the larger stays, first on the trunk and pair buffers, from the root down, and then on each pin buffer.
- The slices then sit early in the top's window at SS and late in it at FF, so that neither corner takes the whole difference.

The trunk and pair nets keep twice the layers' spacing to their neighbours. Without it the south trunk ran beside signal wires for most of its length, coupling made up 46 of its 67 fF, and sign-off's extraction read the outer south pair 11 ps later than the flow's extraction did. The tree stage reports the slice pin arrivals at SS and FF, and the project's flat check applies the bound to the whole hierarchy.

Power
-----

Sign-off counts each slice copy with its own run's power, release 2.0's 65.24 mW at 1.3 GHz, so the slices count 521.9 mW, more than they draw at 1.2 GHz. The 2K top's own power at 1.2 GHz was 88.3 mW (release 1.4: 327.03 mW less four slices of 59.67 mW). A record macro of 256 x 256 counts 10 mW at 595 Mpps, twice the 5 mW of a 256 x 128 macro, since it reads twice the bits at the same depth. With 25 mW more for the record macros' figures, about 18 mW for their own Liberty power and 6 mW for more logic, the 4K top's own power is about 137 mW, and the workload's power as sign-off counts it is about 659 mW. The goal is 700 mW. IR drop stays within 3% per rail at 1.25 times the 4K part's peak power, summed over both levels, with the 2K part's shares of 0.6% for the slice and 1.8% for the top at peak.

Test
----

The 4K part keeps the nine scan ports. Chains 0 to 7 each pass through two slices' chains, outer slice first, and then through the top's core flops, and chain 8 holds the APB flops. Memory BIST covers all 73 macros, 64 banks, 4 tree and 5 record macros. The record macros hold 256 words, as in the 2K part, so the run ends within the same bound of 3,000 core cycles.

Verification
------------

The reference model takes the slice count. The 4K part has its own testbench, written from this specification and the interface by an engineer who did not write the RTL, with at most twelve runs under 40 s together on RTL. Its workload run prints ``FIGURE cycles_per_lookup`` and ``FIGURE first_match_cycles``, and its runs write and read bank 7 of slice 7, inject a BIST fault into macro 72, and poll ``STATUS`` after a fault in a slice-5 bank (finding R30). The 2K testbench and its bench data stay locked and unchanged. Tree words whose boundaries are stored out of order are read at level two by the 4K bench's random run, whose case stores every tree word shuffled, and at both levels of every range field by the locked 2K bench's random run on the 2K part's unsorted case in ``tests/cases_unsorted`` (``make bench-unsorted``), which holds 64 to 120 boundaries a field and loads every table word. ``make bench-unsorted-mutant`` requires both runs to fail, with a beat that differs from the reference model's, on a copy of the RTL that miscounts the first three compare flags of a word when they are out of order.


Release history
===============

Release 2.0 is the 1.3 GHz speed grade, laid out again at both levels from the sources with release 1.4's function. Release 1.4 stays the 1.2 GHz reference.

Release 1.4 changed the credit stall counter and ``ID`` in metal only, on four spare cells of release 1.3.1's routed top, and kept release 1.3.1's slice. It was signed off in a configuration of its own, and it rebuilds from its own commit, 877dfe3, which holds its record (run release-1.4). That recorded sign-off stands. A new sign-off run at that commit fails the lock check, because the locked limits are now release 2.0's. Release 2.0 took the change into the sources, so the ECO's patches, its stage and scripts and its sign-off configuration were retired with it.
