ECO of release 1.2: the bench of the lost key slot counter
==========================================================

Release 1.2 changes one thing at the ports. ``CNT_INTAKE_STALLS`` counts lost key slots in place of
stalled cycles, and ``ID`` reads 0x5043_4C02. The rule is given in the Malinau-PCL interface, section
Counters. The RTL change is the patch ``eco/intake_slots_rtl.patch``. The bench change is
``eco/intake_slots_testbench.patch``, which sorts after it, and ``make eco-tree`` applies both to a
copy in ``build/eco/tree``. The frozen ``rtl/``, ``tb/``, ``model/`` and ``tests/`` are unchanged.

What the bench does now
-----------------------

- It learns the parity of the ready cycles from ``key_ready`` after each core reset and fails when
  ``key_ready`` rises in a cycle of the other parity. Until the parity is known it keeps the
  candidates of both parities apart and adds the right ones when the first ``key_ready`` shows it.
- Its own count is one for each ready cycle with ``key_valid`` high and ``key_ready`` low. Every
  snapshot is checked against it, as before.
- The old check that credit stalls never exceed intake stalls no longer holds, because the credit
  counter still counts cycles. It is replaced by
  ``CNT_CREDIT_STALLS <= 2 * CNT_INTAKE_STALLS + W + 1``, with W the held slots whose key was
  withdrawn before the ready cycle, counted at the ports, and 1 for a slot cut by the snapshot.
- The ``counters`` run goes on with four phases, each between two snapshots of an idle intake, so
  that the counter must equal the bench's count exactly. The BIST runs take such a snapshot after
  each self-test, during which a key was offered in every cycle. The same phases run alone as
  ``+test=intake_stalls``. They are not a run of their own in the sign-off list, because the
  sign-off bench takes twelve runs at most. A first description with a thirteenth run was refused by
  the design check: ``fail bench/runs: 13 runs (at most 12)``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Phase
     - Source and sink
     - Lost slots expected
   * - full rate
     - workload keys at full rate, ``match_ready`` high
     - exactly 0, and the counter reads 0
   * - table commands
     - the same, with four record reads in the traffic
     - exactly 4
   * - credits
     - keys of four or more beats, ``match_ready`` low until the intake stops and 60 to 99 cycles more
     - the bench's count, at least 50
   * - tag FIFO
     - keys of one beat without a match, held off the same way
     - the bench's count, at least 50
   * - BIST (``bist`` and ``bist_inject`` runs)
     - a key forced in every cycle while ``mbist_en`` is high
     - the bench's count, at least half the cycles until ``mbist_done``

The model gives the beats and extra cycles of each key. It has no counter of its own, so it and the
cases in ``tests/cases`` are unchanged, and the lost slots are counted by the bench at the ports.

Results
-------

``make bench-signoff-eco`` (sign-off on ``eco/design.json``, with the patches of this record's
commit)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  mutants      2 of 2 items passed, 278 s
            all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF PARTIAL malinau_pcl_eco (not signed off): 5 passed; not run: gatesim, ...

A first run, before the BIST runs took their snapshot, passed in the same way.

The sign-off's ``counters`` run printed::

    full rate: 0 slots lost, 0 at the ports, credit stalls 0
    table commands: 4 slots lost, 4 at the ports, credit stalls 0
    credits: 79 slots lost, 79 at the ports, credit stalls 153
    tag FIFO: 60 slots lost, 60 at the ports, credit stalls 160

In the four-state run of the same phases (``make bench-4state-eco``) the bench also reads the
intake's conditions one cycle ahead of each lost slot, and each phase must lose slots to its own
cause, and each self-test must lose at least one slot in two of its cycles to BIST. All twelve runs
pass.
The counters run gave::

    credits: slots lost to table commands 0, credits 83, tag FIFO 0, BIST 0
    tag FIFO: slots lost to table commands 0, credits 7, tag FIFO 70, BIST 0

A first version took the credit and tag FIFO phases from the ``conflict`` case. This check showed
that its one-beat keys ran out of credit and never filled the tag FIFO, so the phases moved to the
``reset`` case.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1, frozen bench
     - Release 1.2, ECO bench
   * - bench runs
     - 12 pass
     - 12 pass
   * - RTL simulation of all runs, sign-off figure
     - 24.7 s (``make bench-signoff`` in this session)
     - 22.2 s, and 34.5 s in the first run, against 40 s
   * - the same runs again, one after another
     - 16.5 to 17.0 s, ``counters`` 1.1 s
     - 18.4 to 18.7 s, ``counters`` 3.0 s
   * - mutants, all
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20
   * - line and branch coverage
     - 100% and 100%
     - 100% (886 lines) and 100% (306 branches)

The sign-off's simulation figure moves with the load of the machine, so we timed the sign-off's
own bench binaries of both runs again, twice, one run after another on one thread each. The
phases add 1.9 s to the ``counters`` run, which loads the workload and reset tables once more, and
the snapshots after BIST add less than 0.1 s.

The frozen ``make bench-signoff`` still passes unchanged::

    PASS  bench        16 of 16 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 399 s
    PASS  coverage     3 of 3 items passed, 429 s
    SIGNOFF PARTIAL malinau_pcl (not signed off): 5 passed; not run: gatesim, ...

The ECO's draw is the same as the frozen top's, and so are its survivors: 19 (``answer_write``), 95 (the
crossbar's ``load_end`` reset) and 98 (the record BIST's drain counter), which are discussed in the
run record Surviving mutants after release-1. No mutant of the draw falls in the changed line. We
therefore mutated that line by hand in five ways (``slot`` stuck at 1, stuck at 0 and inverted,
``key_valid`` stuck at 1, ``key_ready`` stuck at 0), and the ``counters`` run caught each of them,
for example (the last line from the ``bist`` run)::

    slot stuck at 1:  ERROR 47624.6 ns: counter intake stalls reads 386, expected 174 to 201
    slot stuck at 0:  ERROR 47624.6 ns: credit stalls 338 exceed twice the lost slots 0 plus 1 withdrawn keys and one cut slot
    slot stuck at 0:  ERROR 2678.7 ns: intake stall counter reads 0 after BIST, the ports give 1307 over 2569 cycles

The new credit relation was also seen to fail on an RTL copy whose intake event ignores the
credit-held slots (``backpressure`` run)::

    ERROR 33418.2 ns: credit stalls 13420 exceed twice the lost slots 44 plus 0 withdrawn keys and one cut slot

Benches across the ECO
----------------------

``make bench-eco-crossings`` runs release 1.1's bench on the patched RTL and the patched bench on
release 1.1's RTL, in the simulator, and expects both to fail. Every one of the twelve runs fails on
each side, on ``ID`` in its first access. The ``workload``, ``random``, ``conflict``, ``backpressure``
and ``counters`` runs fail on the intake stall counter as well, and so do the BIST runs of the
patched bench. The other runs reach the error limit on ``ID`` or take no snapshot at an idle intake. Release 1.1's bench on the patched RTL::

    ERROR 45498.6 ns: counter intake stalls reads 0, expected 599 to 599          (workload)
    ERROR 47624.6 ns: counter intake stalls reads 179, expected 376 to 434        (counters)
    ERROR 47624.6 ns: credit stalls 338 exceed intake stalls 179                  (counters)

The patched bench on release 1.1's RTL::

    ERROR 45498.6 ns: counter intake stalls reads 599, expected 0 to 0            (workload)
    ERROR 47624.6 ns: counter intake stalls reads 386, expected 174 to 201        (counters)
    ERROR 2678.7 ns: counter intake stalls reads 2613, expected 1307 to 1307      (bist)
    ERROR 45710.4 ns: full rate: 600 slots lost, expected 0                       (intake_stalls alone)
    ERROR 46980.4 ns: table commands: 607 slots lost, expected 4                  (intake_stalls alone)

CI time
-------

CI gains ``bench-signoff-eco``, which took 4 min 40 s and 5 min 55 s wall in its two runs on 15
cores (the frozen ``bench-signoff`` took 7 min 11 s beside other work in the same session), and
``bench-4state-eco``, which took 10 to 18 s. That is at most about 6.2 minutes on top of the 12.4
minutes of release 1.1, 18.6 minutes in all, within the 20-minute aim.

Not run
-------

- The ECO's gate-level bench, equivalence and layout checks, which follow the ECO's synthesis and
  routing.
- The bench reads its cases from ``tests/cases`` of the project root, where sign-off starts it. No
  patch touches ``tests/``, so these are the same bytes as ``build/eco/tree/tests/cases``. A patch
  that changed the cases would need the bench to read them from the tree.
- No row was added to ``runs/runs.csv``, whose columns hold layout figures.
