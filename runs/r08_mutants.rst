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

The proof cuts out the kit's clock-gate cell ``ICGx2_ASAP7_75t_L`` like the
banks (``mutants/boxes.v`` declares both as empty boxes). Each gate's enable
pin is then a compared point and each gated clock a free input. Mutant 4's
changed net reaches one compared point and nothing else, and both mutants
differ there in the first cycle after reset, when the original's enable
drops. A mutant that only widens a clock-gate enable can thus never
be replaced on this design, although it changes no port.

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

The count stays one short. The row in ``signoff/pending`` now gives the
cause above and is marked as a limit of the check. The second r08 run used
the configuration's own patience with that row in place (``--out
build/signoff/mutants_try``, design 72 s, bench 278 s, mutants 890 s) and
read ``OPEN mutants`` with the same six survivors. A larger patience will
not help, since it does not reach the proof's CPU limit. Mutant 29 would be
replaced with about 250 s of CPU, and the redrawn mutant would then decide
the count.

Not checked
===========

No new test was written, so nothing was run in the simulator or on
netlists. The proofs of 16, 24 and 95 did not finish, so for those three
the reasoning above and the matching traces are all the evidence. The
traces show the bench's own stimulus only, and we did not check whether it
ever puts a marked branch at tag 222 under a flush of all.
