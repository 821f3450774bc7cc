=================================
r08: the mutant survivors of r04
=================================

Run r04 left the mutants check at 25 of 30 over all modules, one short of
the specification's 26, and at 19 of 20 in control logic (14 needed). We
looked for a test for each survivor and repeated the check's proofs on them
with more time. No test exists for any of them, since none changes a port
under the interface's rules, and the check's proof can settle only one of
them. The bench is unchanged.

What was run
============

At commit 1636e7f, whose RTL and bench are those of ebcbaf8, with a copy of
``signoff/khella_du.toml`` that differs only in its paths and in
``patience = 10``::

    signoff run TRIAL.toml -j 3 --only design,bench,mutants --out build/signoff/mutants_p10

Design passed 14 of 14 items in 54 s, bench 16 of 16 in 169 s, and the
mutants check took 888 s with the same draw and the same verdict as r04::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors were again 4, 8, 16, 24 and 29, and 95 in control logic. Each
survivor's proof ran under ``prlimit --cpu=20``, exactly as at patience 3,
and left an empty log. Patience 10 therefore gave the proofs no more time.

Two further checks ran outside the sign-off command, in scratch folders:

* The mutant bench that r04 built ran all twelve runs with the port trace
  on (``+trace_from=0``), once without a mutant and once with each of the
  six survivors. The 72 traces matched their unmutated runs line for line.
  The trace covers ``dec_credit_count``, ``fetch_``, ``ren_valid``,
  ``ren_tid``, ``ren_rob``, ``ren_tag``, ``ret_valid``, ``ret_tid``,
  ``ret_exc``, ``ret_tag``, ``ret_old_tag`` and ``evt_flush_req`` in every
  cycle, valid or not. The bench checks the remaining ports, and it passed
  on every survivor.
* The check's own proof command (its ``proofs/proofN.log.cmd``) ran again
  on the check's proof netlists with the CPU limit raised. A survivor's
  netlist is the check's ``proof.blif`` with that mutant's select net set,
  which reproduced the check's own files for 24, 29 and 95 exactly.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Mutant
     - Change
     - Why no port can show it
     - Check's proof with more CPU
   * - 4
     - ``u_thread_select.u_counter_gate`` always enabled (thread 1's
       ``fetched != '0`` stuck at 1)
     - In a cycle where no thread has a fetch report, a dispatch, a retire
       or a flush, every counter's next value is its own value, so the
       extra loads change nothing.
     - not equal, in frame 2, at the gate's enable pin (77 s)
   * - 8
     - bank 0 of ``u_int_free_list`` written every cycle
     - The extra write puts 0 at the first bank-0 position at or after the
       tail. That position is empty, or, when the list is full or nearly
       so, one of the four head positions whose tags sit in the output
       registers and are never read from the bank again.
     - not equal, in frame 2, at an entry gate's enable pin (84 s)
   * - 16
     - thread 1's ``head_row_r`` resets to 32
     - The thread has no row after reset, so retire never picks it and
       reads no slot through the pointer. Its first allocation always
       spills and loads the spare row into the pointer.
     - undecided after 900 s
   * - 24
     - ``g_row[55].g_slot[2].named`` ignores ``flush_all``
     - A flush of all that names tag 222 also squashes that slot, and only
       a stop slot's hold mark is ever read. A squashed slot is never a
       stop, and a flush in the cycle of a pick blocks that pick.
     - undecided after 1,500 s
   * - 29
     - ``u_dispatch.int_free`` gives 5 instead of 4 above four free tags
     - A group has at most four integer destinations, so every prefix
       passes against 5 exactly when it passes against 4.
     - proved equal (248 s)
   * - 95 (control)
     - ``squash_all`` ignores the held branch's tag
     - Only a flush in the read cycle of the branch's pick sees a
       difference. The slots that are not younger than the branch are then
       the group being retired, and their clear wins over the squash. A
       later flush names a cleared slot and squashes every slot anyway.
     - undecided after 900 s

CPU seconds are for the whole proof command on a shared machine, where the
check allows 20.

Why the proof cannot settle 4 and 8
===================================

This section holds for the check's equivalence proof only. The check's
second analysis, which follows a mutant's difference to the outputs, takes
the clock gate as an enable, and record r14 found that it stops at its own
fixed CPU limit of 29 s for 4 and 8 without a verdict.

The proof cuts out the kit's clock-gate cell ``ICGx2_ASAP7_75t_L`` like the
banks (``mutants/boxes.v`` declares both as empty boxes). Each gate's enable
pin is then a compared point and each gated clock a free input. Mutant 4's
changed net reaches one compared point and nothing else, and both mutants
differ there in the first cycle after reset, when the original's enable
drops. A mutant that only widens a clock-gate enable can thus never
be replaced by this proof on this design, although it changes no port.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Run
     - Patience
     - All modules
     - Control logic
   * - r04 (ebcbaf8)
     - 3
     - 25 of 30
     - 19 of 20
   * - r08 (1636e7f)
     - 10
     - 25 of 30
     - 19 of 20
   * - r08 (6d0fe3f)
     - 3
     - 25 of 30
     - 19 of 20
   * - r08 (ee61ade, branch run with the test below)
     - 3
     - 25 of 30
     - 19 of 20

The count stays one short. The row in ``signoff/pending`` now gives the
cause above and is marked as a limit of the check. The second r08 run used
the configuration's own patience with that row in place (``--out
build/signoff/mutants_try``, design 72 s, bench 278 s, mutants 890 s) and
read ``OPEN mutants`` with the same six survivors. A larger patience will
not help, since it does not reach the proof's CPU limit. Mutant 29 would be
replaced with about 250 s of CPU, and the redrawn mutant would then decide
the count.

A test for mutant 24
====================

Mutant 24 looked as if a flush of all for one thread could clear the hold
mark of another thread's branch at tag 222, because ``named`` has no thread
term of its own. The interface lets the core put any value on
``evt_flush_rob`` with ``evt_flush_all``, so we added a test of that rule to
the branch run (commit ee61ade). After a core reset, thread y dispatches
micro-ops with no destination on its own, so its micro-op n takes ROB tag n.
Its oldest micro-op completes about 400 cycles after dispatch, and
micro-op p completes early as a mispredicted branch. A flush of all for
thread x then puts p on ``evt_flush_rob``. Thread y must commit micro-ops 0
to p, hold, and retire nothing more until its own flush by tag, which comes
600 cycles after the branch completed. The bench checks the commit count and
the hold directly, and the reference model checks ``ret_`` in every cycle.

.. list-table::
   :header-rows: 1

   * - Round
     - y
     - x
     - p
     - Flush of y
   * - 1
     - 1
     - 0
     - 222
     - by tag, during the hold
   * - 2
     - 2
     - 3
     - 223
     - by tag, during the hold
   * - 3
     - 0
     - 1
     - 224
     - by tag, during the hold
   * - 4
     - 3
     - 2
     - 222
     - flush of all naming 222, before the oldest completes

The reference model already applies a flush to its own thread's slots and
hold only, so it is unchanged.

The test does not catch mutant 24. ``named`` also needs ``flush_live``,
which is true only when the row belongs to the flushing thread, and a flush
enables a row's clock only in that case. A flush of all for x therefore
never reaches the hold mark of a slot of y, in the original or in the
mutant. The mutant differs only under a flush of all for the slot's own
thread, which squashes the slot as well, as the survivors table says. A
probe in a scratch copy of the RTL with the mutation shows both cases, round
1 first and round 4 second::

    probe 5627000: flush tid 0 all 1 live 0 named 0 valid 1 hold 1 thread 1
    probe 8361000: flush tid 3 all 1 live 1 named 1 valid 1 hold 1 thread 3

In round 4 the mutant clears the mark of a slot that is being squashed, and
the run still passes.

The test does catch a hold mark that any thread's flush of all can clear.
In a second scratch copy, slot 222 drops both the ``flush_all`` and the
thread terms from ``named``, and every flush enables every row's clock. The
branch run fails there in round 1, while the bench before ee61ade passes::

    ERROR at 6087.500 ns, cycle 4870: ret_valid 0001 for thread 1 while it is held after a misprediction
    BENCH FAIL (5 errors)

.. list-table::
   :header-rows: 1

   * - Branch run (seed 1)
     - Result
   * - RTL, Verilator and the simulator
     - pass
   * - RTL with mutant 24 (scratch copy), Verilator
     - pass
   * - the check's own mutant bench, ``+signoff_mutant=24``
     - pass
   * - the check's own mutant bench, ``+signoff_mutant=0``
     - fail (``ren_tid`` at cycle 227)
   * - second scratch copy, Verilator
     - fail at cycle 4870

All twelve runs also passed in the simulator, in 2.2 s to 6.0 s each. The
sign-off check ran at ee61ade with the same trial configuration as the
second r08 run::

    signoff run TRIAL.toml -j 3 --only design,bench,coverage,mutants --out build/signoff/bench24

Design passed 14 of 14 items (63 s), bench 16 of 16 (280 s) and coverage 3
of 3 (290 s). The twelve runs took 18.0 s of Verilator wall time together,
the branch run 0.98 s against 0.90 s before. The mutants check drew the
same mutants, gave every one the same verdict as ``mutants_try`` and read
``OPEN`` in 841 s::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are still 4, 8, 16, 24 and 29, and 95 in control logic.

Not checked
===========

The first two r08 runs added no test. The proofs of 16, 24 and 95 did not
finish, so for 16 and 95 the reasoning above and the matching traces are
all the evidence, and for 24 also the test above. That test runs with one
seed at four tag positions, and nothing was run on netlists.
