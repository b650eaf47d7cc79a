ECO of release 1.4: the bench of the credit stall counter
=========================================================

Release 1.4 changes one counter and the identity. ``CNT_CREDIT_STALLS`` counts the lost key slots in
which a slice had no credit left when the slot was decided, in place of cycles, and ``ID`` reads
0x5043_4C03. The rule and the relation of the two stall counters modulo 2^32 are given in the
Malinau-PCL interface, section Counters. The RTL change is ``eco/credit_slots_rtl.patch``. The bench
change is ``eco/credit_slots_testbench.patch``, which sorts after it and was written from the interface
document before the RTL patch was read. ``make eco-tree`` applies both to the copy in
``build/eco/tree``, and the frozen ``rtl/``, ``tb/``, ``model/`` and ``tests/`` are unchanged.

The model gives the beats and extra cycles of each key and has no counter, and the bench counts lost
slots at the ports. The model and the cases in ``tests/cases`` therefore need no change, and there is no
model patch.

What the bench checks
---------------------

The bench already counts each lost slot at the ports, a slot whose ready cycle has ``key_valid`` high
and ``key_ready`` low. It now sorts each lost slot by the credit of its decision cycle, the cycle before
the ready cycle, from what the ports show after that cycle's first edge:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Sort
     - Condition at the ports
   * - credit left
     - fewer lookups in flight than the 8 credits of a slice (one fewer while a bank command may be
       waiting), since a lookup returns its credits before its last beat leaves
   * - credit short
     - no other cause can hold: no table command may be waiting in the core, fewer than 16 lookups are
       in flight, and ``mbist_en`` has been low for 6 edges
   * - open
     - anything else, until a later slot is short with no key taken and no bank command started
       between them, because credits only come back in that time

At every snapshot the credit stall counter must lie between the short slots known at the ``SNAP``
setup edge and those that may count at its answer (open slots, a reset window or a slot cut by the
snapshot), modulo 2^32. The difference ``CNT_INTAKE_STALLS - CNT_CREDIT_STALLS`` is taken in 32-bit
arithmetic and must lie, modulo 2^32, between the slots with credit left known at the setup edge and
those possible at the answer. The old inequality on credit stall cycles is gone.

In the four-state run (``make bench-4state-eco``) the bench also reads the term that ``key_ready``'s
register reads, every slice's credit, in each decision cycle. It fails where that term contradicts the
sorting at the ports, and it settles each open slot by it, so every snapshot of every run is checked
exactly there.

The ``counters`` run goes on with these phases. Each starts and ends at an idle intake, so that the
counter difference over the phase is exact.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - Phase
     - Source and sink
     - Expected
   * - full rate
     - workload keys at full rate, ``match_ready`` high
     - 0 lost, 0 credit
   * - table commands
     - the same, with four record reads in the traffic
     - 4 lost, 0 credit, since full rate needs 7 of the 8 credits
   * - credits
     - 14 keys of at least 60 beats, ``match_ready`` low until the intake stops and 60 to 99 cycles more
     - every lost slot in both counters, at least 50, none open
   * - credits and table commands
     - the same with two record reads after the intake stopped
     - every lost slot in both, the reads' slots included, none open
   * - withdrawn keys
     - the same, then a key offered in the first cycle of each slot and withdrawn before its ready cycle
       for 100 to 139 cycles, between two snapshots
     - neither counter moves between the snapshots, then every lost slot in both
   * - tag FIFO
     - 40 keys of one beat without a match, held off the same way
     - the bench's count, open at the ports

The other cases are these:

- ``mbist_en``: the ``bist`` and ``bist_inject`` runs offer a key in every cycle of each self-test with
  no lookup in flight, so the credit stall counter must read 0 and the relation must equal the intake
  stall count.
- Core reset alone in mid-traffic: the ``core_reset`` run puts a core reset into a credit stall, holds
  the source off again behind new lookups and checks that both counters start from 0 at that reset with
  no slot open. Its reset trials in traffic check both counters at every later snapshot.
- APB reset alone: the ``apb_reset`` run does the same with an APB reset, and the phase must show every
  lost slot before and after the reset in both counters.
- ``ID``: every run reads it in the first access after each reset.
- Wrap: in the four-state ``counters`` run the bench sets the intake stall counter 30 below 2^32 and the
  credit stall counter 200 below at an idle intake, so the credits phase wraps the first alone
  (``counters 77 and 4294967203``) and the next phase the second.

Results
-------

``make bench-signoff-eco`` on commit f4f3984 (sign-off on ``eco/design.json``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 343 s
    SIGNOFF PARTIAL malinau_pcl_eco (not signed off): 5 passed; not run: gatesim, ...

A first run on commit cc8854c, before a table command cut by an APB reset kept its slots open, passed in
the same way with the same figures and a simulation time of 28.9 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run at f4f3984
     - Bar
   * - bench runs
     - 12 pass
     - 12 at most
   * - RTL simulation of all runs, sign-off figure
     - 28.6 s
     - 40 s
   * - the same binaries again, one run after another
     - 23.8 and 24.3 s, ``counters`` 4.1 to 4.7 s
     -
   * - mutants, all
     - 29 of 30
     - 26 of 30
   * - mutants, control
     - 18 of 20
     - 14 of 20
   * - line and branch coverage
     - 100% (888 lines) and 100% (306 branches)
     - 90%
   * - four-state runs (``make bench-4state-eco``)
     - 12 pass, 15 s on 4 threads
     -

The machine was shared with another layout job during these runs, so the sign-off figure is above the
one-after-another time. The frozen bench, run alone under sign-off in the same session
(``--only lock,design,bench``), still passes, with a simulation figure of 25.3 s and 20.8 s one run after
another (``counters`` 3.2 s). The new phases and the resets in a credit stall therefore add about 3.5 s,
most of it the extra table loads. The ``counters`` run of the sign-off bench printed::

    full rate: 0 slots lost, 0 at the ports, 0 to credit, 0 open at the ports, counters 0 and 0
    table commands: 4 slots lost, 4 at the ports, 0 to credit, 4 open at the ports, counters 4 and 0
    credits: 98 slots lost, 98 at the ports, 98 to credit, 0 open at the ports, counters 102 and 98
    credits and table commands: 329 slots lost, 329 at the ports, 329 to credit, 0 open at the ports, counters 431 and 427
    withdrawn keys: 216 in a credit stall, counters stay at 451 and 447
    withdrawn keys: 75 slots lost, 75 at the ports, 75 to credit, 0 open at the ports, counters 506 and 502
    tag FIFO: 66 slots lost, 66 at the ports, 7 to credit, 59 open at the ports, counters 572 and 509

In the sign-off runs the ports left these slots open, and the credit stall counter was checked within
the widest range below. The ranges are wide where a bank command waits behind a stopped match stream,
since every slot of its wait stays open.

.. list-table::
   :header-rows: 1
   :widths: 28 24 18 30

   * - Run
     - Lost slots sorted at the ports
     - Open
     - Widest credit range at a snapshot
   * - ``workload``, ``apb_errors``
     - 0
     - 0
     - 0
   * - ``random``
     - 348
     - 12
     - 6
   * - ``conflict``
     - 1,542
     - 0
     - 0
   * - ``backpressure``
     - 11,796
     - 1,237
     - 1,236
   * - ``tables``
     - 222
     - 225
     - 0
   * - ``counters``
     - 2,701
     - 167
     - 63
   * - ``core_reset``
     - 1,042
     - 814
     - 41
   * - ``apb_reset``
     - 1,622
     - 1,919
     - 1,848
   * - ``both_resets``
     - 698
     - 1,217
     - 7
   * - ``bist``, ``bist_inject``
     - 2,594 and 7,739
     - 0
     - 0

Mutants
-------

The draw is the base design's, and so are its survivors: 19 (``answer_write``), 95 (the crossbar's
``load_end`` reset) and 98 (the record BIST's drain counter), discussed in the run record Surviving
mutants after release-1. No mutant of the draw falls in the changed lines of the intake. We therefore
mutated them by hand and ran the sign-off bench, without the internal checks, in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Runs that fail
   * - decision credit stuck at 1
     - ``random``, ``conflict``, ``backpressure``, ``counters``, the three reset runs
   * - decision credit stuck at 0
     - ``counters`` (table commands phase), ``bist``, ``bist_inject``
   * - decision credit inverted
     - nine runs, all but ``workload``, ``tables`` and ``apb_errors``
   * - ready cycle's credit in place of the decision cycle's
     - the seven runs of the first row
   * - any slice's credit in place of every slice's
     - the same seven
   * - credit of the key taken at the first edge not spent
     - the same seven
   * - decision credit one cycle late
     - the same seven
   * - event without the slot flag
     - the same seven
   * - event without ``key_valid``
     - the same seven
   * - event without ``!key_ready``
     - none

For example::

    decision credit stuck at 1:  ERROR 71389.3 ns: counter credit stalls reads 0, expected 357 to 370 modulo 2^32
    decision credit stuck at 0:  ERROR 101094.6 ns: table commands: 4 slots lost to credit of 4 lost, expected 0
    ready cycle's credit:        ERROR 71389.3 ns: counter credit stalls reads 141, expected 357 to 370 modulo 2^32

The last mutant is equivalent. ``key_ready``'s register loads every slice's credit ANDed with the
other conditions at the same edge as the decision register, so ``key_ready`` is low whenever the
decision register shows a shortage.

Bad input
---------

The patched bench was run in four states on the frozen RTL, release 1.3.1's counting
(``make bench-4state-eco ECO_SIM_RTL=.``). Every run fails, each on ``ID`` in its first access::

    ERROR 84.6 ns: first access after the reset: ID 50434c02 answered APB_OK

With only ``ID`` changed in a copy of the frozen RTL (``ECO_SIM_RTL`` pointing at it), seven runs fail
on the credit stall counter (``random``, ``conflict``, ``backpressure``, ``counters`` and the three
reset runs), for example::

    ERROR 47624.6 ns: counter credit stalls reads 338, expected 174 to 201 modulo 2^32             (counters)
    ERROR 47624.6 ns: intake stalls 179 less credit stalls 338 give 4294967137 modulo 2^32, expected 0 to 0
    ERROR 33418.2 ns: counter credit stalls reads 13420, expected 6732 to 6732 modulo 2^32         (backpressure)

``workload``, ``tables``, ``apb_errors`` and the BIST runs pass there, because no slice runs short of
credit in them and both rules give 0. Run again with ``+max_errors=1000``, the ``counters`` run on that
RTL fails in each credit phase, and shows the withdrawn keys counted as cycles::

    ERROR 122804.6 ns: credits: 214 slots lost to credit of 107 lost, expected 107
    ERROR 125194.6 ns: 210 keys withdrawn before the ready cycle, counters from 425 and 726 to 425 and 936

The relation was also seen to fail once written without the modulus. A copy of the patched bench that
subtracts the two counters as 64-bit numbers fails in the four-state ``counters`` run at the first
snapshot after the intake stall counter wraps::

    ERROR 122804.6 ns: intake stalls 77 less credit stalls 4294967203 give 170 modulo 2^32, expected 170 to 170

The printed value is the 32-bit one. The 64-bit difference, 77 less 4,294,967,203, is negative and
fails the comparison.

CI time
-------

CI gains ``bench-signoff-eco``, 5 min 10 s and 5 min 44 s wall in its two runs on 15 cores beside
another layout job, and ``bench-4state-eco``, 15 s. With the 8 min 17 s of the README's CI time that is
about 14 minutes.

Not checked
-----------

- The counters cannot wrap through the ports in simulation, since 2^32 lost slots take about 8.6
  billion cycles. The wrap is run only in the four-state run, where the bench sets the counters. In the
  sign-off runs the relation is checked in the same 32-bit form without a wrap.
- The sign-off bench checks the credit stall counter exactly only where the ports decide every slot:
  the decided phases, the BIST and reset checks and the runs whose range stays 0. Elsewhere it checks a
  range, up to 1,848 slots wide in ``apb_reset``. The rule that a table command takes exactly one slot
  is not used to narrow it.
- The tag FIFO phase leaves 59 slots open at the ports and is exact only in the four-state run.
- The gate-level bench (sign-off's ``gatesim``), equivalence and layout checks of the ECO are not part
  of this record.
- No row was added to ``runs/runs.csv``, whose columns hold layout figures.
