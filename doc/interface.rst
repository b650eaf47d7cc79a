=====================
Malinau-PCL interface
=====================

Malinau-PCL takes keys from the parser on one valid/ready link and gives every matching rule to the action engine on another. APB on its own clock loads the tables, reads the counters and reports memory BIST. The ports of the hardened slice ``pcl_slice`` are seen only by the top and are given at the end.

All ports are active high unless their name ends in ``_n`` or is ``presetn``. Every transfer happens at a rising edge of the port's clock.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.769 ns (1.3 GHz) in ``func`` and ``bist``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns in every mode, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - a key is offered
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     - the block takes a key at this edge if one is offered, driven by a register
   * - ``key_data``
     - in
     - 104
     - ``clk``
     - ``{src_addr[31:0], dst_addr[31:0], src_port[15:0], dst_port[15:0], proto[7:0]}`` from bit 103 down
   * - ``key_tag``
     - in
     - 16
     - ``clk``
     - returned with every beat of the lookup
   * - ``match_valid``
     - out
     - 1
     - ``clk``
     - a beat is offered
   * - ``match_ready``
     - in
     - 1
     - ``clk``
     - the action engine takes the beat
   * - ``match_tag``
     - out
     - 16
     - ``clk``
     - ``key_tag`` of the lookup
   * - ``match_rule``
     - out
     - 11
     - ``clk``
     - rule number ``{slice[1:0], rule[8:0]}``, 0 when ``match_hit = 0``
   * - ``match_hit``
     - out
     - 1
     - ``clk``
     - 1 for a matching rule, 0 for the single beat of a lookup without a match
   * - ``match_last``
     - out
     - 1
     - ``clk``
     - last beat of the lookup
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB3 select, enable and direction
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data in the cycle that completes a read without error, 0 in every other cycle (around ``presetn``, section Resets)
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - completes the access phase
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - error, high only in the cycle that completes a refused access (around ``presetn``, section Resets)
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     - shift
     - scan chain inputs, unread in RTL
   * - ``scan_out``
     - out
     - 9
     - shift
     - scan chain outputs, 0 in RTL
   * - ``mbist_en``
     - in
     - 1
     - async
     - runs memory BIST while high
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - BIST finished on all 41 macros
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - BIST found a fault, valid with ``mbist_done``

``key_ready``, ``match_valid``, ``apb_ready``, ``apb_slverr``, ``mbist_done`` and ``mbist_fail`` are never unknown once the reset of their domain has acted. The other outputs are undefined while their qualifier is low. The timing budgets at the ports are given in the Malinau-PCL integration notes, section Clocks and port budgets.


Lookup
======

The key's fields are numbered 0 to 4: ``src_addr = key_data[103:72]``, ``dst_addr = key_data[71:40]``, ``src_port = key_data[39:24]``, ``dst_port = key_data[23:8]`` and ``proto = key_data[7:0]``. Fields 0 and 1 are 32 bits wide and fields 2 and 3 are 16 bits wide. Comparisons are unsigned.

A lookup gives the rules that the tables select for the key, as the table words stand when the key's slot reaches them (section Requests that meet). For each range field f with value v and width W:

- ``r`` is the number of the three root boundaries of field f that are at most v
- ``a`` is the number of boundaries k = 0 to 6 of tree word ``r`` (bits ``[kW +: W]``) that are at most v
- ``b`` is the number of boundaries of tree word ``4 + 8r + a`` that are at most v
- the interval is ``i = 64r + 8a + b``

The protocol field's interval is ``proto`` itself. Field f's record is word i of its record macro, and slice s's part of it holds ``summary = record[32s +: 8]`` and ``pointer = record[32s + 8 +: 11]``.

For slice s the surviving positions are the AND of the five summaries. For each surviving position c and each field f, the chunk address is ``(pointer_f + popcount(summary_f & ((1 << c) - 1))) mod 2048``, which is word ``address[10:3]`` of bank ``address[2:0]``. The AND of the five chunks has bit j set for each matching rule, and the rule number is ``512s + 64c + j``.

The words are used as stored, whether or not the boundaries are sorted. The rule compiler's side of the formats is given in the Malinau-PCL integration notes, section Rule compiler.


Key link
========

A key is taken at a rising ``clk`` edge where ``key_valid`` and ``key_ready`` are both high. ``key_data`` and ``key_tag`` are sampled at that edge and at no other.

``key_ready`` comes from a register and is never high in two consecutive cycles, because a key slot lasts two cycles. The second cycle of a slot, the only one in which ``key_ready`` can be high, is its ready cycle. The ready cycles fall in every second cycle from the core reset on, so each ``key_ready`` pulse shows their parity. ``key_ready`` does not depend on ``key_valid`` or ``match_ready`` in the same cycle. It is low in a slot while any of these holds:

- the core is in reset or still leaving it (section Resets)
- ``mbist_en`` is high, as seen through a synchroniser up to three cycles late
- a table command takes the slot
- a slice has no credit left
- the tag FIFO is full, that is 16 keys have been taken whose last beat has not yet entered the output or skid register

Otherwise ``key_ready`` is high in every second cycle. The block does not need ``key_valid`` to be held until the key is taken, and tags need not be unique.


Match stream
============

A beat is taken at a rising ``clk`` edge where ``match_valid`` and ``match_ready`` are both high. Once ``match_valid`` is high, it and every ``match_*`` output hold until the beat is taken. The match outputs come from registers, and ``match_ready`` may change in any cycle and stay low for any time.

Every lookup gives its beats in the order in which the keys were taken, and the beats of two lookups never interleave:

- a lookup with matches gives one beat per matching rule in increasing ``match_rule``, each with ``match_hit = 1``
- a lookup without a match gives one beat with ``match_hit = 0`` and ``match_rule = 0``
- ``match_last = 1`` on the last beat of each lookup and only there
- ``match_tag`` is the lookup's ``key_tag`` on each of its beats

No beat is lost, duplicated or reordered under back-pressure.


Rate and latency
================

A lookup has no conflict when, in every slice, at most ``LANES`` positions survive and no bank serves more than two of the reads. ``LANES`` is 3 as built.

With ``match_ready`` high and no earlier lookup holding a slice or the stream, the first beat of a lookup without conflict is taken at the 21st rising edge after its key. The specification's bound is 22. A lookup waits behind earlier lookups that a slice has not yet served, and such a backlog drains only in key slots in which no key is taken.

On a steady stream of lookups the cycles per lookup are the largest of these figures:

- 2, the key slot
- the slowest slice's time ``T``
- the number of beats of the lookup

A slice with surviving positions makes one pass for each ``LANES`` of them, rounded up. Each pass reads five chunks per position and lasts the larger of 2 and the reads in its busiest bank. ``T`` is the sum over the passes, and 0 for a slice without survivors. The peak workload (three dense positions in every slice, no bank read more than twice, at most two beats per lookup) therefore runs at 2.0 cycles per lookup, 650 million lookups a second at 1.3 GHz.


APB
===

The slave follows APB3. An access starts with a setup cycle (``apb_sel = 1``, ``apb_enable = 0``) and continues with access cycles (``apb_enable = 1``) until ``apb_ready`` is high. It completes at the rising ``pclk`` edge where ``apb_sel``, ``apb_enable`` and ``apb_ready`` are high, and ``apb_slverr`` and, for a read, ``apb_rdata`` are valid at that edge. An access with ``apb_slverr = 1`` has no effect.

All accesses are 32 bits wide and ``apb_addr[1:0]`` is ignored. A write to ``SNAP`` holds ``apb_ready`` low until the core has copied the counters (section Requests that meet). Every other access, and every refused one, completes in its second access cycle, because the answer is registered. Every access therefore has at least one wait state. Around an APB reset, section Resets applies.

A table command is posted. A ``TBL_CMD`` write that is not refused completes like any other write, hands the command to the core and sets ``tbl_busy`` in ``STATUS``. The core's answer crosses back to ``pclk`` through two synchroniser stages, and ``tbl_busy`` falls at the next edge. For a read command ``TBL_DATA0`` to ``TBL_DATA7`` hold the word read from that edge on. While ``tbl_busy`` is 1, a ``TBL_CMD`` write and every ``TBL_DATA`` access are refused, and all other registers are served as usual. Software therefore writes ``TBL_CMD`` and polls ``STATUS`` until ``tbl_busy`` reads 0, and it then checks ``tbl_dropped``.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 20 34

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5043_4C03
     - block identity
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - BIST self-test
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - BIST result and table command state
   * - 0x040
     - ``TBL_CMD``
     - WO
     - none
     - starts a table access
   * - 0x080 + 4n, n = 0 to 7
     - ``TBL_DATA0`` to ``TBL_DATA7``
     - RW
     - undefined
     - staging bits ``[32n +: 32]``
   * - 0x100
     - ``SNAP``
     - WO
     - none
     - copies the counters into the snapshot, data ignored
   * - 0x104
     - ``CNT_LOOKUPS``
     - RO
     - 0x0000_0000
     - snapshot of the lookup counter
   * - 0x108
     - ``CNT_HIT_BEATS``
     - RO
     - 0x0000_0000
     - snapshot of the hit beat counter
   * - 0x10C
     - ``CNT_NOMATCH``
     - RO
     - 0x0000_0000
     - snapshot of the no-match counter
   * - 0x110
     - ``CNT_EXTRA_CYCLES``
     - RO
     - 0x0000_0000
     - snapshot of the extra cycle counter
   * - 0x114
     - ``CNT_INTAKE_STALLS``
     - RO
     - 0x0000_0000
     - snapshot of the intake stall counter
   * - 0x118
     - ``CNT_CREDIT_STALLS``
     - RO
     - 0x0000_0000
     - snapshot of the credit stall counter

``CTRL`` is reset by ``presetn``. ``STATUS`` bits 14:0 are reset by ``rst_n``, and bits 17:16 as given below. ``TBL_DATA`` has no reset. It is undefined until written or filled by a read command, and it then keeps its contents through either reset. The ``CNT`` registers read 0 after either reset until a ``SNAP`` completes. Bits that the tables below leave out read 0 and ignore writes.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``inject_macro``
     - macro whose BIST compare is inverted, numbered as below, 41 to 63 select none
   * - 8
     - ``inject_en``
     - 1 inverts the compare of ``inject_macro``

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``mbist_done``
     - as the pin
   * - 1
     - ``mbist_fail``
     - as the pin
   * - 14:2
     - fail map
     - bit 2 + u is set when unit u failed: u = 0 to 3 tree macro of field u, 4 to 8 record macro of field u - 4, 9 to 12 any bank of slice u - 9
   * - 16
     - ``tbl_busy``
     - a table command is pending, set by an accepted ``TBL_CMD``
   * - 17
     - ``tbl_dropped``
     - the last command was dropped by a core reset

Bits 14:0 follow the core's BIST state through synchronisers, up to three ``pclk`` periods late. Because ``mbist_fail`` and the fail map are final one ``clk`` cycle before ``mbist_done`` rises (section Modes and BIST), a read that shows ``mbist_done = 1`` shows the final result. Bits 16 and 17 are registers on ``pclk``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - ``tbl_busy``
     - ``tbl_dropped``
   * - ``TBL_CMD`` accepted
     - 1
     - 0
   * - answer of the core
     - 0
     - unchanged
   * - ``rst_n`` seen on ``pclk`` with ``tbl_busy = 1``
     - 0
     - 1
   * - ``rst_n`` seen on ``pclk`` with ``tbl_busy = 0``
     - unchanged
     - unchanged
   * - ``presetn``
     - 0
     - 0

``tbl_busy`` is set at the edge that completes the ``TBL_CMD``, so a ``STATUS`` read that starts after the ``TBL_CMD`` completes always sees the command. Both bits are 0 after both resets.

.. list-table:: TBL_CMD
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``target``
     - table, as in section Tables
   * - 15:8
     - ``addr``
     - word address
   * - 16
     - ``write``
     - 1 writes the staged word, 0 reads the word into the staging registers

BIST macro numbers for ``CTRL.inject_macro``:

.. list-table::
   :header-rows: 1

   * - Number
     - Macro
   * - 0 to 3
     - tree macro of field 0 to 3
   * - 4 to 8
     - record macro of field 0 to 4
   * - 9 + 8s + b
     - bank b of slice s

Note that these numbers differ from the table targets of the same macros.


Tables
======

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 12 28

   * - Table
     - ``target``
     - ``addr``
     - Bits
     - Staging bits used
   * - tree of field f = 0 to 3
     - f
     - 0 to 63, bits 7:6 ignored
     - 256
     - ``TBL_DATA0`` to ``TBL_DATA7``
   * - record of field f = 0 to 4
     - 4 + f
     - 0 to 255
     - 128
     - ``TBL_DATA0`` to ``TBL_DATA3``
   * - root of field f = 0 to 3
     - 9 + f
     - 0 to 2
     - 32 or 16
     - ``TBL_DATA0[W-1:0]``
   * - bank b of slice s
     - 16 + 8s + b
     - 0 to 255
     - 64
     - ``TBL_DATA0``, ``TBL_DATA1``

Targets 13 to 15 and 48 to 63 are unused. A write takes the low bits of the staging registers and leaves them unchanged. A read fills all eight, zero-extended above the word.

The words have these formats.

Tree word
   Boundary k (k = 0 to 6) is at bits ``[kW +: W]``, with W = 32 for fields 0 and 1 and 16 for fields 2 and 3. The bits above ``7W`` are stored and read back but not used. Words 0 to 3 are level one and words 4 to 35 level two. Words 36 to 63 are stored but not used by lookups.

Root
   ``addr`` 0, 1 and 2 hold ``S[63]``, ``S[127]`` and ``S[191]``, W bits each.

Record word
   Slice s takes bits ``[32s +: 32]``, with ``summary`` in bits 7:0 and ``pointer`` in bits 18:8. Bits 31:19 are stored but not used.

Chunk (bank word)
   Bit j is rule 64c + j of the slice, for the chunk position c that the records' summaries and pointers assign to it.

The tables have no reset and keep their words through either reset. BIST overwrites every macro but leaves the root flops.


Counters
========

The counters count on ``clk`` from the core reset, are 32 bits wide and wrap.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Counts
   * - ``CNT_LOOKUPS``
     - keys taken
   * - ``CNT_HIT_BEATS``
     - beats taken with ``match_hit = 1``
   * - ``CNT_NOMATCH``
     - beats taken with ``match_hit = 0``, one per lookup without a match
   * - ``CNT_EXTRA_CYCLES``
     - for each lookup and slice, the cycles of ``T`` beyond 2 (section Rate and latency)
   * - ``CNT_INTAKE_STALLS``
     - lost key slots, as defined below
   * - ``CNT_CREDIT_STALLS``
     - lost key slots in which a slice had no credit left, as defined below

A key slot is lost when ``key_valid`` is high in its ready cycle (section Key link) and ``key_ready`` is held low in that cycle by one of these:

- a table command takes the slot
- a slice has no credit left
- the tag FIFO is full
- ``mbist_en`` is high

``CNT_INTAKE_STALLS`` adds one for each lost slot. Slots in which the core is in reset or still leaving it are not counted. ``key_valid`` in the first cycle of a slot does not count, so a key that is withdrawn before the ready cycle loses no slot. A source that holds ``key_valid`` high at full rate leaves the counter at 0 while none of the conditions holds.

``CNT_CREDIT_STALLS`` adds one for each slot that ``CNT_INTAKE_STALLS`` counts in which a slice had no credit left when the slot was decided. The slot is decided in the cycle before its ready cycle, and the credit of a key taken at the first edge of that cycle counts as spent. A slot lost to several causes counts once in each counter whose cause it has, so a slot lost to a table command while a slice was short of credit adds one to both. Slots in which the core is in reset or still leaving it count in neither.

Both counters start from 0 at the same core reset and wrap at 2^32. At every snapshot

``(CNT_INTAKE_STALLS - CNT_CREDIT_STALLS) mod 2^32``

is therefore the number of lost slots in which every slice had credit. The difference must be taken modulo 2^32, because either counter can wrap first (a stalled source loses a slot every two cycles, so the counters wrap after about 6.6 s).

A ``SNAP`` copies all six at one core edge between the first access cycle and the completing edge. Each ``CNT`` register then holds the events of every cycle up to that edge and none after it, the same edge for all six. The snapshot stays until the next ``SNAP``.

Parts with an earlier ``ID`` count some stalls in cycles rather than slots. With ``ID`` 0x5043_4C01 ``CNT_INTAKE_STALLS`` counts every cycle with ``key_valid = 1`` and ``key_ready = 0``. With 0x5043_4C01 or 0x5043_4C02 ``CNT_CREDIT_STALLS`` counts every cycle with ``key_valid = 1`` while a slice has no credit, the credit of a key taken at the previous edge counted as spent. Those counts do not obey the relation above, so software reads ``ID`` before it uses it.


Errors
======

An access completes with ``apb_slverr = 1`` and has no effect in these cases:

- an address that is not in the register map
- a write to ``ID``, ``STATUS`` or a ``CNT`` register
- a read of ``TBL_CMD`` or ``SNAP``
- a ``TBL_CMD`` with an unused target, or with a root target and ``addr`` above 2
- a write to ``TBL_CMD``, or a read or write of a ``TBL_DATA`` word, while ``tbl_busy`` is 1
- any access while the core is in reset (section Resets)
- a ``SNAP`` that is pending when ``rst_n`` is asserted

A refused ``TBL_CMD`` is never sent to the core. An access pending when ``presetn`` is asserted gets no answer, since APB itself is then in reset. A table command that a core reset drops is not answered with an error, because its ``TBL_CMD`` has already completed. It is reported by ``tbl_dropped``.


Requests that meet
==================

The bounds below are measured from the first access cycle of the ``TBL_CMD`` to the fall of ``tbl_busy``. For a root, tree or record target ``tbl_busy`` falls within 10 ``pclk`` periods, whatever ``match_ready`` does, unless a bank command withdrawn by ``presetn`` still waits in its slice, which it then follows. For a bank target with ``match_ready`` high it falls within 10 ``pclk`` periods of the first access cycle or of the last beat of the lookups taken before it, whichever is later. A ``SNAP`` completes within 10 ``pclk`` periods of its first access cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - table write and lookups on the same macro
     - Keys taken before the first access cycle of the ``TBL_CMD`` see the old word, and keys taken after ``tbl_busy`` falls see the new one. Of the keys between, those up to some key see the old word and all later ones the new. This holds for every target, root and both tree levels included.
   * - table read and lookups
     - The read changes nothing for the lookups.
   * - table read and table write of the same word
     - In APB order. A read returns the word after every write command accepted before it.
   * - two table commands, or a command and ``TBL_DATA``
     - Serialised by ``tbl_busy``. While it is 1 the second ``TBL_CMD`` and every ``TBL_DATA`` access get ``apb_slverr`` and have no effect.
   * - key and table command in the same slot
     - The table command takes the slot. ``key_ready`` is low in it and the key is taken in a later slot.
   * - bank access and traffic in its slice
     - The access waits behind the entries ahead of it in that slice, within the bound above.
   * - table access and ``match_ready`` low
     - Root, tree and record accesses are done within the bound. A bank access spends a credit of its slice and waits behind the lookups ahead of it, so ``tbl_busy`` stays 1 for as long as ``match_ready`` holds that slice. Once the slice drains the bound applies again. APB is not held, and the other registers are served meanwhile.
   * - ``SNAP`` and traffic
     - One cut for all six counters, as in section Counters.
   * - ``SNAP`` and a table command
     - Independent. A ``SNAP`` written while ``tbl_busy`` is 1 completes within its bound.
   * - APB access and core reset
     - ``apb_slverr``, no effect.
   * - ``rst_n`` during a pending table command
     - Dropped. ``tbl_busy`` is 0 and ``tbl_dropped`` is 1 when the core leaves reset. A dropped write either reached its word or did not, and no other word changed. A dropped read leaves ``TBL_DATA`` as it was. The command is not repeated after the reset.
   * - ``rst_n`` during a pending ``SNAP``
     - Dropped and answered with ``apb_slverr`` within three ``pclk`` periods.
   * - ``presetn`` during a pending table command
     - ``tbl_busy`` and ``tbl_dropped`` are cleared. A command that has reached the core is carried out there without an answer, and one that has not is dropped, so a write either reached its word or did not. A read leaves ``TBL_DATA`` as it was. The command is not repeated. The next ``TBL_CMD`` is accepted at once, is carried out after the earlier command, and gets its own answer.
   * - ``presetn`` during a pending ``SNAP``
     - Dropped without an answer. The next ``SNAP`` completes on its own access.
   * - both resets together
     - ``apb_ready`` is low until APB leaves reset, then accesses get ``apb_slverr`` until the core leaves reset.
   * - ``mbist_en`` and traffic
     - No key is taken while ``mbist_en`` is high. Lookups already taken still end with a ``match_last`` beat, but their rules are undefined, because BIST overwrites the tables.
   * - ``TBL_CMD`` and ``mbist_en``
     - The ``TBL_CMD`` completes at once. The command waits in the core with ``tbl_busy`` at 1 until the synchronised ``mbist_en`` is low, and is then carried out.
   * - ``CTRL`` and a running BIST
     - A change takes effect at an undefined point of the run. ``CTRL`` is written before ``mbist_en`` rises.
   * - ``match_ready`` held low
     - Beats wait, ``key_ready`` falls once the buffers are full, and nothing is lost.


Resets
======

Each reset must be held low for at least 30 ns with both clocks running. Either may be asserted or released at any time, alone or with the other, and in any cycle of a transfer between the clocks.

While ``rst_n`` is low:

- ``key_ready`` and ``match_valid`` are low from the first rising ``clk`` edge after ``rst_n`` falls, and ``mbist_done`` and ``mbist_fail`` from the second
- a key or beat transferred at that edge may or may not be counted, and such a key gives no beat
- every lookup in flight is dropped, and no beat of a key taken before the reset appears afterwards
- every APB access that completes after the first ``pclk`` edge after ``rst_n`` falls gets ``apb_slverr``
- the counters and ``STATUS`` bits 14:0 are 0
- ``tbl_busy`` is 0, and ``tbl_dropped`` is 1 if a table command was pending

While ``presetn`` is low, ``apb_ready`` is low from the moment ``presetn`` falls, and ``apb_rdata``, ``apb_slverr``, ``CTRL``, ``tbl_busy`` and ``tbl_dropped`` are 0 from the first rising ``pclk`` edge after it. A register write (``CTRL``, ``TBL_DATA`` or ``TBL_CMD``) is decided at the first edge of its access phase and takes effect at the edge that completes the access, the second access edge, and only if ``presetn`` had not fallen before the first. A write cut by ``presetn`` between its first access edge and the edge that would complete it is never answered, but it may still reach its register. A ``TBL_DATA`` write cut in this way reaches its word. A ``CTRL`` write is lost, since ``presetn`` clears ``CTRL`` at that edge, and the command of a ``TBL_CMD`` is dropped, because the core's end of the crossing is already in reset when the command arrives. The core goes on with its lookups.

After ``rst_n`` rises, ``key_ready`` is high again within 8 ``clk`` cycles, unless another condition of section Key link holds. An APB access that completes within two ``pclk`` edges of the release gets ``apb_slverr``, and one that completes from the fourth edge on is served. In between, either outcome is correct.

After ``presetn`` rises, an access other than a ``SNAP`` that was started in the first cycle waits and completes within four ``pclk`` periods. A ``SNAP`` keeps its bound of section Requests that meet.


Modes and BIST
==============

``test_mode``, ``scan_en`` and ``mbist_en`` are static within a mode. In ``func`` all three are 0, in ``shift`` ``test_mode`` and ``scan_en`` are 1, and in ``bist`` ``mbist_en`` is 1. Both clocks run at 10 ns in ``shift``.

BIST starts when ``mbist_en`` is high and the core is out of reset, and runs once. ``mbist_done`` rises within 3,000 core cycles of that point and stays high, with ``mbist_fail`` valid, until the next core reset. ``mbist_fail`` and the fail map are final one ``clk`` cycle before ``mbist_done`` rises. ``mbist_en`` must stay high until ``mbist_done`` rises. When it falls the block returns to ``func``, and the tables must be loaded again.

For a self-test, ``CTRL`` is written with ``inject_en = 1`` and a macro number after the core leaves reset and before ``mbist_en`` rises. BIST then ends with ``mbist_fail = 1`` and the unit's bit set in the fail map of ``STATUS``.


Malinau-PCL 4K
==============

Malinau-PCL 4K classifies against 4,096 rules with eight copies of the slice. It keeps every port, transfer, table format and rule of the sections above, with the differences given here. Its core clock is 0.833 ns (1.2 GHz) in ``func`` and ``bist``, and the peak workload therefore runs at 600 million lookups a second.

Function
--------

- ``match_rule`` is 12 bits wide, ``{slice[2:0], rule[8:0]}``, and the rule number of section Lookup is ``512s + 64c + j`` for slices s = 0 to 7.
- A lookup gives the hits of slice 0 first and those of slice 7 last, each slice's in increasing rule order, so the beats stay in increasing ``match_rule``.
- A record word is 256 bits wide. Slice s takes bits ``[32s +: 32]``, with ``summary`` in bits 7:0 and ``pointer`` in bits 18:8 as before.
- The rate and latency of section Rate and latency hold over the eight slices.
- ``mbist_done`` covers all 73 macros: 4 tree macros, 5 record macros and the 64 banks.

Registers
---------

The register map is that of section Registers, with these changes.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 20 34

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5043_4C83
     - block identity
   * - 0x00C
     - ``BIST_FAIL``
     - RO
     - 0x0000_0000
     - BIST fail map

.. list-table:: Fields of the 4K part
   :header-rows: 1
   :widths: 14 12 20 54

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CTRL``
     - 6:0
     - ``inject_macro``
     - macro whose BIST compare is inverted, numbered as below, 73 to 127 select none
   * - ``STATUS``
     - 15:2
     - none
     - read 0, since the fail map has a register of its own
   * - ``BIST_FAIL``
     - 16:0
     - fail map
     - bit u is set when unit u failed: u = 0 to 3 tree macro of field u, 4 to 8 record macro of field u - 4, 9 to 16 any bank of slice u - 9
   * - ``TBL_CMD``
     - 6:0
     - ``target``
     - table, as below

``BIST_FAIL`` follows the core's BIST state through synchronisers, up to three ``pclk`` periods late, and is reset by ``rst_n`` as ``STATUS`` bits 1:0 are. A read of it made after a ``STATUS`` read that shows ``mbist_done = 1`` gives the final map. A write to it is refused, as a write to ``STATUS`` is. A self-test ends with ``mbist_fail = 1`` and the unit's bit set in ``BIST_FAIL``.

BIST macro numbers for ``CTRL.inject_macro`` are 0 to 3 for the tree macros of fields 0 to 3, 4 to 8 for the record macros of fields 0 to 4, and ``9 + 8s + b`` for bank b of slice s, up to 72 for bank 7 of slice 7.

.. list-table:: Table targets of the 4K part
   :header-rows: 1
   :widths: 26 14 20 12 28

   * - Table
     - ``target``
     - ``addr``
     - Bits
     - Staging bits used
   * - tree of field f = 0 to 3
     - f
     - 0 to 63, bits 7:6 ignored
     - 256
     - ``TBL_DATA0`` to ``TBL_DATA7``
   * - record of field f = 0 to 4
     - 4 + f
     - 0 to 255
     - 256
     - ``TBL_DATA0`` to ``TBL_DATA7``
   * - root of field f = 0 to 3
     - 9 + f
     - 0 to 2
     - 32 or 16
     - ``TBL_DATA0[W-1:0]``
   * - bank b of slice s = 0 to 7
     - 16 + 8s + b
     - 0 to 255
     - 64
     - ``TBL_DATA0``, ``TBL_DATA1``

Targets 13 to 15 and 80 to 127 are unused, and a ``TBL_CMD`` with one of them is refused with ``apb_slverr``. The bound of section Requests that meet for a bank target counts from the last beat of the lookups taken before it, as on the 2K part.

Test
----

The nine scan ports stay. Chains 0 to 7 each run through the chains of two slices and then through the top's core flops, and chain 8 holds the APB flops. Chain ``k = 2p + c`` (c = 0 or 1) enters chain c of the first slice of pair p and continues into chain c of the second.

.. list-table::
   :header-rows: 1

   * - Pair p
     - First slice
     - Second slice
   * - 0
     - 0
     - 2
   * - 1
     - 1
     - 3
   * - 2
     - 6
     - 4
   * - 3
     - 7
     - 5


Slice ports
===========

The slice is seen only by the top. Every port but ``clk`` is in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronised core reset, used synchronously
   * - ``dsp_valid``
     - in
     - 1
     - one-cycle pulse, a lookup entry
   * - ``dsp_pos``
     - in
     - 8
     - AND of the five summaries for this slice
   * - ``dsp_summary``
     - in
     - 40
     - field f's summary at ``[8f +: 8]``
   * - ``dsp_pointer``
     - in
     - 55
     - field f's pointer at ``[11f +: 11]``
   * - ``dsp_credit``
     - out
     - 1
     - one-cycle pulse per freed dispatch entry, from a register
   * - ``hit_valid``
     - out
     - 1
     - an entry is offered, from the hit FIFO's register
   * - ``hit_ready``
     - in
     - 1
     - the top takes the entry, from a register in the top
   * - ``hit_rule``
     - out
     - 9
     - rule within the slice, 0 when ``hit_any = 0``
   * - ``hit_any``
     - out
     - 1
     - 1 for a hit, 0 for the slice's single entry of a lookup without a hit
   * - ``hit_last``
     - out
     - 1
     - last entry of the lookup in this slice
   * - ``tw_valid``
     - in
     - 1
     - one-cycle pulse, a table entry
   * - ``tw_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``tw_bank``
     - in
     - 3
     - bank
   * - ``tw_addr``
     - in
     - 8
     - word
   * - ``tw_wdata``
     - in
     - 64
     - write data
   * - ``tw_ack``
     - out
     - 1
     - one-cycle pulse when the access is done, from a register
   * - ``tw_rdata``
     - out
     - 64
     - read word with ``tw_ack``, 0 for a write
   * - ``stat_extra``
     - out
     - 1
     - high for each extra cycle of a lookup, one cycle after it, from a register
   * - ``mbist_en``
     - in
     - 1
     - runs BIST on the eight banks while high, from a register in the top
   * - ``mbist_inject``
     - in
     - 8
     - one-hot, inverts bank b's BIST compare, static while BIST runs
   * - ``mbist_done``
     - out
     - 1
     - BIST finished on the eight banks
   * - ``mbist_fail``
     - out
     - 1
     - BIST found a fault, valid with ``mbist_done``
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs, unread in RTL
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs, 0 in RTL

Dispatch and credits
--------------------

The top sends an entry as a one-cycle pulse on ``dsp_valid`` (a lookup) or ``tw_valid`` (a table access), with its fields in the same cycle. In any two consecutive cycles at most one of the two pulses is high. The slice has no ready. The top starts with 8 credits after the core reset, spends one per entry and gets one back per ``dsp_credit`` pulse, so at most 8 entries are outstanding. The slice frees entries in dispatch order and never returns more credits than it received entries.

The slice reads only the positions set in ``dsp_pos``. It looks a lookup entry up as in section Lookup, for its own slice, and ``hit_rule`` is ``64c + j``.

Hits
----

An entry is taken at a rising edge where ``hit_valid`` and ``hit_ready`` are both high. Once ``hit_valid`` is high, it and the ``hit_*`` outputs hold until the entry is taken. For each lookup entry, in dispatch order, the slice gives either its hits in increasing ``hit_rule`` with ``hit_any = 1`` and ``hit_last = 1`` on the last, or one entry with ``hit_any = 0``, ``hit_last = 1`` and ``hit_rule = 0``. A table entry gives nothing here.

With ``hit_ready`` high and no entry ahead, the first entry of a lookup without conflict can be taken at the 9th edge after the edge that samples ``dsp_valid``. ``stat_extra`` is high for ``T - 2`` cycles of each lookup whose slice time ``T`` exceeds 2. These are the cycles of its first pass beyond the first two and every cycle of its later passes, and ``stat_extra`` follows each of them by one cycle.

Table entries
-------------

A table entry is done in dispatch order among the lookups. Lookups dispatched before it see the old word and those after it the new. ``tw_ack`` pulses once when it is done, with the read word on ``tw_rdata`` for a read and 0 for a write. Its credit returns by ``dsp_credit`` like a lookup's. At most one table entry is outstanding, since the crossing takes a new command only after the core has finished the one before. The slice takes a table entry when no pass holds its scheduler, and ``tw_ack`` pulses four edges later. With no entry ahead, ``tw_ack`` therefore pulses within 6 edges of the edge that samples ``tw_valid``, and each entry ahead adds at most its own slice time.

Reset and BIST
--------------

``rst_n`` acts at every rising edge while it is low. It drops every entry in flight and holds ``dsp_credit``, ``hit_valid``, ``tw_ack``, ``stat_extra``, ``mbist_done`` and ``mbist_fail`` low. The banks keep their words. The top resets its credit counts with the same reset.

With ``mbist_en`` high after reset, the slice runs March C- once on its eight banks. ``mbist_done`` and ``mbist_fail`` then stay until the next reset. The top sends no entry while ``mbist_en`` is high.
