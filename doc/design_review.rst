=======================
Khella-DU design review
=======================

Each row is a fault found in the plan by working a concrete case through it
or by recomputing a budget, with the failing case, the fix and what covers
it. R1 to R15 were found before design work began, C1 to C5 in a second
pass over the interface decisions, and T1 in a review of the test structure
after RTL freeze. No requirement was eased.

The last column names the testbench run (by its ``+test=`` selector) or the
sign-off check that covers the row. The run table records which of them have
been run and what they gave.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A thread dispatches every cycle and a flush kills its groups after
       D0. Their ROB slots are not written, retire waits on them for
       ever, and their tags and issue-queue entries are lost.
     - high
     - A killed group is still written at its normal edge, squashed and
       with zero old tags, and drains through retire. The block returns its
       issue-queue entries at the kill.
     - ``+test=flush``
   * - R2
     - A load to x5 (old tag 5, new tag 130) faults. Retire frees tag 5,
       still the committed mapping, and tag 130 leaks. About 128 faults
       empty the free list.
     - high
     - A faulting slot does not commit. It frees its new tag, keeps its
       old tag, and the thread holds until the core's flush.
     - ``+test=branch``
   * - R3
     - A branch mispredicts and the wrong-path slots after it are done.
       The flush comes one or two cycles after the completion, and retire
       has already committed them.
     - high
     - Code 1 marks a misprediction. The branch commits and its thread
       retires nothing more until the flush for it.
     - ``+test=branch``
   * - R4
     - A core reset hits while a read's acknowledge is crossing back.
       ``cfg_ack`` pulses with bad data while ``cfg_req`` is high, and the
       access is served again after reset.
     - medium
     - The handshake state, ``cfg_ack`` and the read data live in the
       register-port domain, which takes only a stable answer. An
       interrupted access takes effect once, after the core leaves reset.
     - ``+test=reset``
   * - R5
     - Issue-queue reservations of 30, 30, 2 and 2 leave an empty pool. A
       thread with a reservation of 2 and a group of four fails the check
       every cycle.
     - medium
     - Dispatch takes the longest passing prefix. A cap of 0 stops a thread
       on purpose, and a thread whose caps and reservations are one or more
       always progresses while the reservations fit in the totals.
     - ``+test=shares``
   * - R6
     - Fetch fetches for both picked threads, but only one report comes
       back. The other thread's front count is not raised and wraps when
       its micro-ops dispatch.
     - high
     - Two fetch reports per cycle, both folded in the same cycle.
     - ``+test=workload``, ``+test=random``
   * - R7
     - Two halted threads have zero counts and take both fetch picks every
       cycle, and dispatch falls far below four per cycle.
     - high
     - An enable bit per thread. A disabled thread is not picked.
     - ``+test=shares`` (two threads disabled, 3.98 per cycle)
   * - R8
     - A thread's only row retires in the cycle in which a new row is
       appended. The head follows a stale next pointer and a row is lost
       or taken from another thread.
     - high
     - The head moves to the new row in that cycle. A thread left with no
       row loads its head at its next allocation.
     - ``+test=rob``
   * - R9
     - A thread under an L2 miss dispatches its last micro-ops up to its
       cap with the pool full. No check fails, and no flush request rises
       while the other threads starve.
     - medium
     - The request is judged from the counters every cycle, whether or not
       a group waits.
     - ``+test=shares``
   * - R10
     - With a taken branch every second instruction, groups hold two
       micro-ops. One row per group fills the ROB at 128 entries and halves
       the retire rate.
     - medium
     - The ROB is allocated by slot and a group spills across rows.
       Retire takes the four oldest slots across at most two rows.
     - ``+test=rob``
   * - R11
     - The kit's SRAM view charges about 4.3 mW per macro on top of the
       1.5 mW assumed, and one feed point per bump misses 2% at this
       density.
     - high
     - Each macro is taken at 1.5 mW in all, through a run-time view
       without the kit's power tables. Each bump feeds the M9 straps under
       its pad, and the straps are denser over the macros.
     - sign-off IR drop check, run r04: 4.29% on VDD and 3.13% on VSS,
       still above 2% and listed as open
   * - R12
     - The typical-only macros need 10% derates but got 5%, and the aged
       hold at SS made the early derate 1.017.
     - medium
     - Derates are set per corner (SS cells 1.1235 and 0.95, macros 1.177
       and 0.90, FF clock cells 1.05).
     - ``signoff run --early`` and the full run's SDC check, both modes,
       both corners
   * - R13
     - The locked cell ceiling of 100,000 lets the size check pass up to
       150,000 cells, and insertion delay is not locked.
     - medium
     - No change. The ceiling guards against a runaway synthesis. The
       target of about 50,000 is reached by ``PREGS``, and insertion delay
       is measured by the project against 350 ps, because sign-off's
       latency figure is not measured the same way.
     - the project's cell-count and insertion-delay scripts
   * - R14
     - At ``PREGS`` = 192 only 64 tags are free, and four per cycle holds
       only for short completion latencies. Choosing ``PREGS`` by cell
       count alone can break the rate.
     - medium
     - ``PREGS`` must also meet the throughput bound, with the largest
       completion latency stated in the specification and used by the
       workload.
     - ``+test=workload``
   * - R15
     - A flush does not clear the front count. Shift paths get no hold
       repair when the flow holds ``scan_en`` constant.
     - low
     - A flush clears the thread's front count. The flow's SDC leaves
       ``scan_en`` free, and sign-off's modes hold it by case analysis.
     - ``+test=flush``, ``+test=random``, shift-mode hold slack in the full sign-off run
   * - C1
     - A mispredicted branch commits and its row empties and is reused
       before the late flush arrives. The flush names the old tag and
       squashes by the age of the new owner.
     - high
     - The held branch's row stays out of the free mask and its tag is
       latched. A flush matching it, or a flush of all, squashes every slot
       of the thread and ends the hold.
     - ``+test=branch``, ``+test=rob``
   * - C2
     - A squashed micro-op is still executing when its slot drains and is
       reused. Its late completion marks the new owner done.
     - high
     - Squashed slots, their tags and rows are reclaimed only after
       ``evt_flush_drained`` for the thread is seen high after the flush.
     - ``+test=rob``
   * - C3
     - Each thread holds a tail row with a few free slots and the free
       mask is empty. The entry count still shows room, and a group that
       needs a new row is dispatched.
     - high
     - ROB use, reservations, caps and the pool are counted in rows, and a
       group that needs a new row passes a row check.
     - ``+test=shares``
   * - C4
     - A group of the flushed thread is already entering the ``ren_``
       registers and reaches the scheduler. Its issue-queue entries come
       back from the scheduler and from the block.
     - high
     - Rename/map discards the group of the flushed thread shown in the
       cycle after the flush, and only the block returns its entries.
     - ``+test=flush``
   * - C5
     - A load faults and its thread holds. A younger branch's flush by tag
       arrives first and ends the hold, and micro-ops after the fault can
       retire.
     - high
     - Only a flush of all ends a fault hold, and the core answers each
       fault with one.
     - ``+test=branch``
   * - T1
     - In capture every register takes its synchronous reset from a reset
       synchronizer that is off the chains and sits released, since
       ``scan_mode`` has no load. The reset logic of about 8,500 flops
       cannot be tested.
     - medium
     - Each ``kdu_reset_sync`` passes its reset port to its output while
       ``scan_mode`` is 1. The synchronizer flops stay off the chains,
       because no scan flop of the kit has an asynchronous clear.
     - sign-off crossings in the ``func`` mode (run r09). The ``shift``
       entry is taken on its reason, and no capture with a reset low has
       been simulated.
