4K mutant 10 and its equivalence job
====================================

Sign-off's 4K mutant 10 sits on line 42 of ``pcl_hit_buffer``, in slice 7's head buffer of the merge (``u_merge.g_head[7].u_buffer.head_valid``). In sign-off's mutated netlist the mutant select is ORed onto the value of the whole reset branch, that is the next value of ``head_valid`` (the core reset AND ``count_next != 0``). With the mutant on, ``head_valid`` of slice 7 is 1 after every ``clk`` edge, in reset and out of it. ``make equiv-mutant-head-valid`` had modelled a weaker change, a reset value of 1 with the update from the count kept, and proved that change equal on the eight-slice merge. Both verdicts were right for what each compared. The job's setup (one reset tick, registers and inputs free, every port of the merge) was not at fault.

Cause
-----

With ``head_valid`` held, an empty buffer still shows the entry that it gave last, and the merge can close a lookup on it before slice 7's own entry arrives. We traced a copy of the RTL with the next value held at 1 in the 4K bench's random run (seed 1, every register starting at 1). At 40255.2 ns slices 0 to 6 show their no-hit entries for tag ``018b``, slice 7's buffer is empty (``count`` 0) and shows the previous lookup's entry (rule 0, no hit, last), so ``clear`` is ``11111111``. The merge emits a no-match beat and pops slice 7 in the same cycle as slice 7 pushes its real entry (rule 324, hit, last). The bench reports::

    ERROR 40256.0 ns: key 84 tag 018b beat 0: rule 0 hit 0 last 1, expected rule 3908 hit 1 last 1

Sign-off's binary with ``+signoff_mutant=10`` stops at the same line. From all zeros the run passes, because the stale head of slice 7 differs from the first lookup on (zeros read as no hit and not last, ones as rule 511 with hit and last). That changes the merge's decisions and all later timing. In the zero start, slice 7 stays an entry ahead of the merge and its empty buffer is never popped, while the all-ones start pops it empty twice (40253.5 ns with two equal no-hit entries, and 40255.2 ns).

Fix
---

The sed files now hold the next value at 1 in both branches, and the target must find the difference (exit 1). It is no longer part of ``make equiv-mutants``.

.. list-table::
   :header-rows: 1

   * - Job
     - Change modelled
     - Verdict
   * - before (48caa8a)
     - reset value 1
     - ``EQUIVALENT (exit 0)``
   * - after
     - next value held at 1, as sign-off draws it
     - ``NOT-EQUIVALENT (exit 1)``, first at ``hit_ready[1]``, suspect ``tag_pop``

The new recipe fails on the old change (``EQUIVALENT (exit 0)``, ``test $? -eq 1`` fails), which was run once by hand.

Bench runs of the random test (seed 1):

.. list-table::
   :header-rows: 1

   * - Design
     - Registers start at 0
     - Registers start at 1
   * - RTL
     - pass
     - pass
   * - copy with reset value 1
     - pass
     - pass
   * - copy with next value held at 1
     - pass
     - fail at 40256.0 ns
   * - sign-off's build with mutant 10
     - pass
     - fail at 40256.0 ns

``signoff run signoff/malinau_pcl_4k.toml --only lock,design,bench,mutants`` at 2251a24 (the RTL of 48caa8a) catches mutant 10 in ``test=random,seed=1``, with 29 of 30 and 17 of 20 caught and survivors 20, 98, 106 and 107.

Open
----

- The catch rests on the random run's timing. From a random start the random run failed with three of four simulator seeds, and the ``core_reset``, ``both_resets``, ``conflict`` and ``backpressure`` runs from all ones passed. No directed test makes slice 7's entry the last to arrive for a lookup with a hit in slice 7.
- The copy with a reset value of 1 passed the random, ``core_reset``, ``both_resets`` and ``backpressure`` runs from all ones and from a random start, as its proof says.
