Surviving mutants after release-1
=================================

The sign-off draws 30 mutants over all modules and 20 more in control logic, and the testbench must
catch 26 and 14 of them. Run release-1 left four survivors: the write flag of the table answer
register, the SNAP answer synchroniser inverted, the crossbar's redundant ``load_end`` reset and the
record BIST's drain counter. Before this run the branch had caught the synchroniser with a bench
check on the SNAP answer time (4be87d7) and proved the ``load_end`` mutant equivalent behind the core
reset synchroniser (873316c, 443c9f8).

We ran the function checks on the branch at 795b65f::

    signoff run signoff/malinau_pcl.toml --only design,bench,mutants -j 4 --out build/signoff/mut0

The lock check was left out, because this checkout has no copy of the locked files beside it to
compare with. The sign-off's own proofs left all three survivors undecided on the whole design.

::

    PASS  mutants      2 of 2 items passed, 370 s
            all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: survivor 19 (all): rtl/top/pcl_table_entry.sv:72: u_table_entry.answer_write stuck at 0
            note: survivor 95 (control): rtl/slice/pcl_slice_crossbar.sv:65: ... in the logic of u_slice0.u_crossbar.load_end
            note: survivor 98 (control): rtl/pcl_mbist.sv:47: u_control.u_bist.u_record_bist.drain[0] stuck at 1

Mutant 25, the SNAP synchroniser, is now caught by run ``test=both_resets,seed=8``.

Table answer write flag (19)
----------------------------

With ``answer_write`` stuck at 0 the answer register keeps the table word that a write addressed
instead of zeros. The crossing copies the answer register into its data words only on the ack of a
read, and every read captures its own answer a cycle before its ack, so the stale word is
overwritten before anything reads it. A bench case at the ports cannot tell the two apart.

We set up an equivalence check of the mutated RTL against the original
(``make equiv-mutant-answer-write``). A first wrapper held the reset synchronisers, the crossing,
the intake, the table entry and the dispatch, with each slice acking only a table entry that it was
sent, and the crossing's APB side and ``pclk`` free. With the slices acking at any time the check
found the difference, as it must. The proof found a difference too, at the crossing's data words,
with a witness that the checker marks incomplete.

Reading the RTL, we see one path for it. The stage pulses of a root or tree command run on through
the table pipeline after its ack. A record read that reached the core exactly seven core cycles
after a root write's ack would be captured by the write's stage 8 pulse, while the delayed write
flag still stands. With the specification's 10 ns ``pclk`` and the APB slave's busy flag, the next
command comes at least three ``pclk`` periods after the ack, by when the pipeline is empty. We have
not confirmed the path in simulation.

The committed wrapper therefore adds the APB slave and lets ``pclk`` tick at most once in twelve
core cycles, in any phase. With it even the free check found nothing within 13.7 minutes, so the
target stops before the proof.

Record BIST drain counter (98)
------------------------------

With ``drain[0]`` stuck at 1 the record controller drains for two cycles instead of four, so its
``done`` rises two cycles early. ``mbist_done`` is the AND of every controller's ``done``, and the
four slice controllers run the same March C- on 256 words from the same ``bist_run`` and reset, so
they finish in the same cycle as the record controller would have. The record macros' select also
falls two cycles early, but the BIST issues no access in the drain and no key or table command is
taken while ``mbist_en`` is high, so only idle macro pins change. The specification requires
``mbist_en`` to stay high until ``mbist_done``, so no legal bench case reaches the difference.

``make equiv-mutant-drain`` checks the top's BIST block with the four slice controllers behind it,
and leaves the record macros' select out of the comparison. With the slices' done bits taken from
free inputs it finds the early done at ``mbist_done``, 5,140 frames into the run. With the
controllers in, the proof is inconclusive after about a minute, because the checker finds no relation
between the record controller and the slices' copies, which is the invariant that the proof needs.
A property check of the same two designs with the open tools (PDR, pclk tied to clk) was still
undecided after 800 s at frame 902, and is not kept.

Internal checks (mut2)
----------------------

Since neither mutant shows at the ports, we wrote two checks of internal signals into the
testbench, each stated from the design's intent:

- In the ack cycle of a table write, the answer register (``u_table_entry.tbl_rdata``) holds zeros,
  because a write answer carries no data.
- The record BIST controller's ``done`` equals each slice controller's ``done`` in every cycle once
  the first reset has acted, because all five run March C- on 256 words from one start and one
  reset.

Both report through the bench's ``fail`` path. We ran the twelve runs on the RTL and on the
stuck-at copies that the equivalence targets make with their sed scripts. In the two-state build
that the sign-off's bench also uses, mutant 19 failed six runs (``conflict``, ``backpressure``,
``tables`` and the three reset runs) and mutant 98 failed ``bist`` and ``bist_inject``. In the
four-state simulation mutant 19 failed all twelve, since the register then holds the unknown words
of unloaded macros, and mutant 98 the same two. The RTL passed every run in both.

The checks name signals inside ``dut``, which the sign-off does not accept. A trial with the
bench's define set in design.json, not committed, gave::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/inside: 8 places where the bench reaches inside the design: tb/pcl_tb.sv:2791 dut.u_table_entry, ...
    ERROR mutants      0 of 1 items passed, 32 s
            error run: the bench does not build: %Error: tb/pcl_tb.sv:2791:24: Can't find definition of 'u_table_entry' in dotted scope/variable: 'dut.u_table_entry'

The mutant runs build the bench against a flattened copy of the design, in which only the clock
gates and macros keep their instances, so the checks cannot count there in any form. They are
therefore compiled only when ``PCL_RTL_HIERARCHY`` is set, which ``make bench-4state`` does and the
sign-off's bench does not. We then ran the function checks at 9afc95f::

    signoff run signoff/malinau_pcl.toml --only design,bench,mutants -j 4 --out build/signoff/mut2

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  mutants      2 of 2 items passed, 375 s
            all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: survivor 19 (all): rtl/top/pcl_table_entry.sv:72: u_table_entry.answer_write stuck at 0
            note: survivor 95 (control): rtl/slice/pcl_slice_crossbar.sv:65: ... in the logic of u_slice0.u_crossbar.load_end
            note: survivor 98 (control): rtl/pcl_mbist.sv:47: u_control.u_bist.u_record_bist.drain[0] stuck at 1

The score and survivors are those of mut1. The twelve bench runs took 15.8 s of simulation together,
against the limit of 40 s. ``make bench-4state`` passed all twelve runs with the checks on, in 9 s.

Slice inject decode after release 2.0 (20)
------------------------------------------

The CI run of release 2.0, on the design with both ECOs folded into the sources and a 0.769 ns
clock, passed the mutant check at the bars of 26 and 14 with 28 of 30 and 18 of 20 caught. It read
the same 39 sources as b16b1d1, by the sha256 sums in its report. Besides 19, 95 and 98 it listed a
new survivor::

    PASS  mutants      2 of 2 items passed, 428 s
            note: survivor 20 (all): rtl/top/pcl_top_bist.sv:85: 'macro_sync == 6'(FIRST_BANK + bank)' stuck at 0 in 'inject_sync && (macro_sync == 6'(FIRST_BANK + bank))', in the logic of u_control.u_bist.slice_bist_inject

The loop at that line decodes the macro number of CTRL into the 32 inject bits of the slices' banks.
The mutant is a single iteration of it. In the mutated netlist the mutant's select bit gates only
the compare with 28 (``macro_sync == 5'h1c``), which drives ``slice_bist_inject[19]``. With it, a
fault injected into macro 28 (bank 3 of slice 2) never reaches the bank, so that bank's March C-
passes, ``mbist_fail`` stays low and STATUS lacks bit 13. Every other macro behaves as before.

The ``bist`` run of the testbench injects into no macro, since it either leaves ``inject_en`` low
or names a number above 40. The ``bist_inject`` run injects into one tree macro, one record macro
and one random bank of each slice, so it reaches macro 28 with a chance of one in eight. The mutant
and its text are the same in the release 1.4 draw, where the run happened to pick macro 28:

=================================== ======== ================== ===================
Run of ``bist_inject``              Clock    Bank of slice 2    Mutant 20
=================================== ======== ================== ===================
release 1.4 sign-off, mutant runs   0.833 ns macro 28 (11c)     caught
release 2.0 CI, mutant runs         0.769 ns macro 27 (11b)     survived
release 2.0 CI, bench check         0.769 ns macro 25 (119)     not applied
=================================== ======== ================== ===================

The picks follow the bench's random stream, which moves with the clock period and with the initial
values of the build (the mutant runs start with every variable at ones, the bench check at zeros),
not with the seed alone.

The sign-off bench is locked, so ``bist_inject`` cannot be widened to every bank, and the test that
catches the mutant stands outside sign-off. It is the memory BIST bench of the final netlists
(``tests/bist/bist_final_tb.sv``), which after a clean run from reset injects into each of the 41
macros in turn and checks ``mbist_fail`` and STATUS after each. We run it on the RTL with the
behavioural macros:

- ``make bist-rtl`` runs the bench on the RTL, which must end with ``BIST PASS``.
- ``make bist-mutant-20`` runs ``bist-rtl`` first, then the bench on a copy of the RTL with
  ``tests/bist/bank_19_inject_stuck.patch`` applied, which holds ``slice_bist_inject[19]`` at 0. It
  passes only when the copy ends with ``BIST FAIL`` and the run for macro 28 is the only one that
  fails.

With the patch pointed at bank 40, which does not exist, the copy passed and the mutant target
failed, as it must. The run at 14284d4, in the simulator's four states with a 0.769 ns clock::

    make bist-mutant-20

    41 macros seen, 41 passed: 4 of 64x256, 5 of 256x128, 32 of 256x64; slices 8 8 8 8
    44 runs, 0 failed, macro coverage PASS
    memory BIST: BIST PASS in 2 s (build/bist_rtl/run.log)
    41 macros seen, 41 passed: 4 of 64x256, 5 of 256x128, 32 of 256x64; slices 8 8 8 8
    run 30  after CTRL  CTRL 11c  done after 2568 cycles  mbist_fail 0  STATUS 00000001  FAIL mbist_fail 0 STATUS 00000001, expected 00002003
    44 runs, 1 failed, macro coverage PASS
    memory BIST: BIST FAIL in 1 s (build/bist_mutant_20/run.log)

The sign-off's mutant runs use the locked bench alone, so it still counts 20 as a survivor, which
the bars allow. Its option of a further bench of the same top does not count at a release. We did
not rerun the sign-off's mutant check, nor the bench on the release 2.0 final netlists.

Results
-------

======================= ======== ============ ============= =========================
Run                     Commit   All          Control       Survivors
======================= ======== ============ ============= =========================
release-1               1530b7f  28 of 30     18 of 20      four, as above
mut0                    795b65f  29 of 30     18 of 20      19, 95, 98
mut1                    795b65f  29 of 30     18 of 20      19, 95, 98
mut2                    9afc95f  29 of 30     18 of 20      19, 95, 98
release-2.0 CI          b16b1d1  28 of 30     18 of 20      19, 20, 95, 98
======================= ======== ============ ============= =========================

The bars are 26 and 14. The sign-off counts 95 as a survivor although the project proves it, since
it replaces only mutants that its own proof closes.

Run mut1 repeated mut0 with the equivalence set-ups in place, which change neither RTL nor bench,
and gave the same score and survivors. The twelve bench runs took 16.7 s of simulation together in
mut0 and 31.1 s in mut1, which shared the machine with a layout job, against the limit of 40 s.
Run mut1 added nothing to the bench.

Open
----

- The proof of mutant 19 is set up with the APB slave and a bounded ``pclk``, but does not close.
- The proof of mutant 98 needs the lockstep of the record and slice controllers as an invariant
  that the checker can use.
- Neither ``equiv-mutant-answer-write`` nor ``equiv-mutant-drain`` (2cabea7, 7c0b39e) is part of
  ``make equiv-mutants``, and both fail today. ``make equiv-mutants`` still proves the ``load_end``
  mutant after the change to its job writer.
- Until then 19 and 98 stay survivors for the sign-off, which the bars allow. Only the four-state
  simulation catches them, with the internal checks.
- Mutant 20 stays a survivor for the sign-off, since the locked bench draws one bank of each slice.
  ``make bist-mutant-20`` catches it outside sign-off.
- The sign-off runs of both levels, gate-level simulation included, build the bench without
  ``PCL_RTL_HIERARCHY`` and so without the checks. Run release-1.1 passed both with this bench
  (``release_1_1.rst``).
