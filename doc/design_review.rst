=======================
Khella-DU design review
=======================

Each row is a fault found in the plan by working a concrete case through it
or by recomputing a budget, with the failing case, the fix and what covers
it. R1 to R15 were found before design work began, C1 to C5 in a second
pass over the interface decisions, T1 to T5 in the closure after the first
full sign-off, and P1 to P5 in a review of the bump-aligned floorplan by a
reviewer who saw only the requirements and the specification. E1 to E10
come from a review of revision 1 (section Revision 1 of the specification)
by a reviewer who saw only the requirements, the specification and the
change, before any patch was written. G1 to G10 come from a review of the
recovery plan of release 1.2 (section Release 1.2 of the specification) by a
reviewer who saw only the requirements, the specification and that section,
before the layout runs. S1 to S12 come from a review of the spare cell plan
and revision 2 (section Release 1.3 of the specification, and the revision 2
parts of the interface specification) by a reviewer who saw only the
requirements, the specification and those sections, before the patch of
revision 2 and the layout runs of release 1.3. H1 to H8 come from a review
of the 900 MHz grade (section 900 MHz grade of the specification) by a
reviewer who saw only the requirements, the specification with that section,
the limits and the constraints, before the trial layouts of the grade. V1
to V8 come from a review of the portrait derivative (section Portrait
derivative of the specification) by a reviewer who saw only the
requirements, the specification with that section and the limits, before
the trial layouts of the derivative. B1 was found on the layouts of
release 1.6 after their sign-off. No requirement was eased.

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
       register-port domain, which takes only a stable answer and sees the
       core reset only through the link registers. An access whose answer
       had crossed back is acknowledged at the first ``cfg_clk`` edge of the
       reset with its data, and any other interrupted access takes effect
       once, after the core leaves reset. No handshake register takes the
       reset's asynchronous assertion.
     - ``+test=reset``, ``+test=reset_ack``, ``make reset-reach``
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
       without the kit's power tables. Each bump feeds the M9 straps wholly
       or partly under its pad, and the banks stand in the gaps between the
       pad columns of the two rails (row T2).
     - sign-off IR drop check: 4.29% on VDD in run r04, 1.02% in runs r06
       and r11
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
     - sign-off crossings in the ``func`` mode (runs r09 and r11), the
       ``shift`` entry taken on its reason. The scan check captures with
       both resets low after loads of ones and of zeros, and each of the
       6,656 flops that the RTL resets returned its reset value (build of
       67f3e3d, check of 5b6b87c).
   * - T2
     - The north banks hang on M9 straps that no bump pad covers and draw
       their 2.2 mA sideways through 64 nm M8 straps and one-cut stacks.
       Static drop reaches 4.29% on VDD and 3.13% on VSS against 2%.
     - high
     - M8 strap in every gap between rails (128 nm), bank pairs centred on
       the VSS bump columns so that every bank stands in the gap between a
       VDD and a VSS pad column, M9 at a 5.6 um pitch on the bump map, and a
       strap partly under a pad fed by that bump.
     - sign-off ir, runs r05, r06 and r11
   * - T3
     - The bench catches 25 of the 30 drawn mutants, one short. The
       survivors widen a clock-gate enable, change a reset value that the
       first allocation overwrites, or clear a hold mark of a slot that the
       same flush squashes.
     - low
     - None in the design. A test of a flush of all naming another thread's
       held branch was added, and the check's proof was given more time.
       Both of the check's analyses stop at fixed CPU limits with no
       verdict on any survivor (r14). The row stays open with each
       survivor's reasoning.
     - ``+test=branch``, sign-off mutants, runs r08, r11 and r14 (still open)
   * - T4
     - Chains stitched by location before the clock tree hop between leaf
       clusters, so each hop sees the tree's skew and derated unshared clock
       path, and hold repair pads 2,764 scan hops.
     - low
     - The chains are ordered again after the tree by leaf cluster, in a
       depth-first walk of each tree, before hold repair.
     - run r10, sign-off slack in both modes in run r11
   * - T5
     - Synthesis puts an inverter behind many of the QN-only flops (4,285
       flops, 3,248 of which also drive logic from QN directly), which
       raises the cell count above the planned size.
     - low
     - Not absorbable with the synthesis tool at hand, which picks the flop
       cell after the logic is built. The higher effort setting cuts the
       count by 5.6% to 56,346, and the specification now states that size.
     - runs r09 and r11
   * - P1
     - Rail stacks as wide as the 1.6 um M9 straps would cut every vertical
       track under them on M3, M5 and M7 and leave 7.2 um of the 16.64 um
       channel for the bank pins.
     - high
     - Already avoided. The stacks are one cut a level at the strap's
       centre line, which costs about 3% of the vertical tracks. The
       specification now says so.
     - sign-off routing, runs r06 and r11
   * - P2
     - The specification gave two outlines, the estimate of 148 by 114 um
       in the pin and bump figures and the outline of RTL freeze in the
       band table.
     - medium
     - The outline of RTL freeze (core 159.03 by 122.58 um) is fixed in the
       floorplan settings and held by the floorplan check, and the bump
       count is taken over it.
     - ``check_floorplan``
   * - P3
     - The banks sit in the pad gaps with 0.2 to 0.8 um of pad overlap, so
       a block origin off the bump grid by 0.3 um breaks the claim that
       every bank is fed straight from a bump.
     - low
     - The integration notes state the bump positions in block
       coordinates, and the reviewer's own mesh model showed the worst bank
       rising only from 1.0 to 1.5 mV for shifts up to half a pitch.
     - integration notes, run r06
   * - P4
     - The drop budget was asserted rather than derived, and the share of
       the 2% between the block and the levels above was not stated.
     - low
     - The specification derives the budget segment by segment from the
       sign-off currents of r04, and the integration notes leave the whole
       2% to the block.
     - run r06
   * - P5
     - The queue band reaches the core's top edge, so the strip above it
       that the region table gave for the decode input flops does not
       exist.
     - low
     - The decode input flops stand in the channels between the banks and
       below them. The decode port budget keeps about 600 ps of library
       delay, so the extra wire costs tens of picoseconds.
     - sign-off slack, runs r06 and r11
   * - E1
     - In the routed base each ``l2_miss_q`` output feeds one repair buffer
       that drives both the eligibility logic and the flush request, so no
       load reaches only the picks and a rule that moves only such loads
       places no mask.
     - high
     - The stage opens a repeater that feeds both and sorts its own loads
       the same way, and stops if a logic cell feeds both. The specification
       says so.
     - ECO stage, sign-off ``equiv`` and ``rtl`` of the ECO configuration
   * - E2
     - The ``l1d_miss_q`` outputs also drive the next flop's scan input. A
       mask in front of every load would tie the chain to ``no_demote``.
     - medium
     - Only functional loads move. The scan input and the hold buffers of
       its hop stay on the flop.
     - scan shift simulation on the ECO netlist
   * - E3
     - ``core_read_data`` bit 12 held a constant 0, so it may have no input
       logic to OR into.
     - medium
     - The register is kept with a tie cell at its input, which the stage
       replaces with the ``ID`` decode. The frozen table excepts that one
       removed cell.
     - ``+test=regs``, sign-off ``frozen`` of the ECO configuration
   * - E4
     - The specification's unit table gave the flush request to the
       selector, so a mask at the selector's inputs would also mask it.
     - medium
     - The table now gives it to ``kdu_share``, and the mask applies to the
       eligibility term only.
     - ``+test=regs`` (flush request with ``no_l2_hold`` set)
   * - E5
     - One new flop added to a chain flips that chain's inversion, and a
       flop placed between neighbours of another clock leaf needs hold
       padding and breaks the leaf order.
     - medium
     - A thread's two flops follow its ``enable_q`` on the chain and on its
       clock leaf, so each touched chain grows by two and keeps its parity.
     - scan shift simulation and chain-order check on the ECO netlist
   * - E6
     - The change named no tests, so a wrong mask or a masked flush request
       would pass the bench.
     - medium
     - The configuration run tests each bit alone and both, set and
       cleared in mid-traffic, a write in the cycle of an L1 miss report,
       the flush request under ``no_l2_hold``, each reset alone with a bit
       set and an access just after it, and the read-back.
     - ``+test=regs`` of the patched bench
   * - E7
     - Revision 0 firmware that wrote ones to unused bits of ``THREAD_CFG``
       turns both heuristics off on revision 1.
     - low
     - The interface now says that unused bits must be written as 0.
     - none (a rule for firmware)
   * - E8
     - "Behaves exactly as release 1.0 at every port" is wrong for reads of
       ``ID``, and the base release was not named.
     - low
     - Both texts now say "apart from ``ID.revision``" and name 1.0.1, which
       reads revision 0.
     - ``+test=regs``
   * - E9
     - The rule for when a write reaches the picks is given from an
       internal edge that the ports do not show.
     - low
     - The interface adds the port view: every pick after ``cfg_ack``
       rises follows the new value, and every pick before ``cfg_req``
       rises the old one.
     - ``+test=regs``
   * - E10
     - What the first picks after a core reset see of the events was not
       stated.
     - low
     - The interface now says that the picks of cycle *F* + 1 see no events
       and that events of cycle *F* act from cycle *F* + 2.
     - ``+test=reset``
   * - G1
     - The expected gains do not reach the area goal: 490 to 790 um2
       against 650 um2, and H1 counts 0.115 um2 a removed cell where a
       hold cell averages 0.085 um2. The power gains add up to exactly
       the 1.3 mW needed.
     - high
     - H1 is counted again from the chains of release 1.0.1 (1,810 chains,
       736 of one cell). Every measure is measured at global route in the
       trial runs, and a goal still missed after three attempts is listed
       in ``signoff/pending`` with its best figure and cause.
     - runs r21 and r22
   * - G2
     - Power recovery takes a path down to the margin before hold repair,
       which then has no setup slack for the hold cell that the path
       needs at the fast corner.
     - high
     - Recovery keeps 20 ps of setup slack above the flow's margin, and
       hold repair runs after it in each stage. The stage reports give the
       hold ends left below the margin after each repair (none in r21).
     - run r21 (stage reports), sign-off ``slack``
   * - G3
     - A weak hold buffer that drives a long wire breaks the 150 ps
       transition limit at the slow corner.
     - high
     - Design rule repair runs before each hold repair, and the routed
       repair runs it again. The electrical check covers every net at
       every corner.
     - sign-off ``electrical``
   * - G4
     - Recovery spends the aged setup margin, also on the bank paths,
       whose figures rest on a typical-only view.
     - medium
     - The grade is the specification's and applies to every cell,
       whatever its threshold voltage. The bank paths keep the same
       margin as before, and their figures stay marked as estimates.
       Sign-off setup at SS is reported against r16's +61.9 ps.
     - sign-off ``slack``
   * - G5
     - Hold repair without padding lowers sign-off hold from +11.0 ps
       toward +5 ps, and the plan did not say whether the 8 ps hold
       uncertainty lies inside the margin.
     - medium
     - The flow times hold with the 8 ps uncertainty in its constraints, so
       the margins of 10 ps and 5 ps come on top of it. Sign-off hold is
       reported at both corners.
     - sign-off ``slack``
   * - G6
     - Placement without repair and power recovery claim the same buffers
       and sizes.
     - medium
     - The gains are measured one measure at a time in the trial runs, in
       the order of the flow, and counted once.
     - run r21
   * - G7
     - The smaller root cell of the tree is judged before routing, though
       trunks on M5 to M7 push insertion delay toward 350 ps.
     - medium
     - The measure was tried and dropped: it raised the tree from 819 to
       983 cells (96 ``BUFx16f`` in place of 36 ``BUFx24``) for no clock
       power gain.
     - run r21 (trial t1)
   * - G8
     - Power recovery removes the port buffers and the chain hop buffers,
       which do nothing for setup in the functional mode.
     - medium
     - Both are kept out of power recovery (don't touch during the step).
     - sign-off ``electrical``, scan shift check
   * - G9
     - A check that reads cell views without RVT would fail on the new
       cells or treat them as empty boxes.
     - medium
     - Layout, the project's checks, the equivalence job and the views
       read the RVT libraries and LEF. Synthesis alone reads LVT and SLVT.
     - ``make checks``, sign-off ``equiv``, ``gatesim``
   * - G10
     - The figures mix r16 and r20, the banks are given as 12.2 mW by a
       rule of 8 x 1.5 = 12.0 mW, and the change to the base layout was
       not said to make a new base.
     - low
     - Every figure is now r16's (r20 reads r16's build). The banks take
       12.0 mW by the rule and 0.18 mW in their pins' wires. Release 1.2
       is a new base, releases 1.0.1 and 1.1 are rebuilt from their
       commits, and the ECO of revision 1 is applied again to the new base.
     - README, run r22
   * - S1
     - Every flop gives QN only, so the ECO's taps depend on the polarity
       in which synthesis stored each register. Were the request flop to
       hold the inverted request with QN on the port, the mask
       ``AND2(old D, QN)`` would make the port read the request OR the
       bit, and a set bit would flush the thread every cycle.
     - high
     - Synthesis keeps every register in the RTL's polarity, so D is the
       RTL's next value. The stage checks the one place where a wrong
       guess inverts a port: the request flop must reach
       ``evt_flush_req[t]`` through one inverter, or the stage stops. The
       equivalence checks compare every register and output.
     - ECO stage, sign-off ``equiv`` and ``rtl`` (revision 2)
   * - S2
     - If ``armed`` were cleared from the raised request, masking the
       request's D would leave the episode armed, and clearing the bit
       after the flush point would raise a late request, against the
       interface's case table.
     - medium
     - ``armed`` has its own equation, which reads the registered miss and
       the exhausted share only, and the RTL patch leaves it as it is. The
       stage moves only the request flop's D pin onto the mask, so every
       other load of the old net keeps it. The equation is now in the
       specification.
     - ``+test=regs`` directed cases of revision 2 (rows 1 and 6 of the
       case table), sign-off ``equiv``
   * - S3
     - The new flop's QN may have to cross the block from the register
       port to the request flops at the south pins. Beyond about 12 fF
       (60 um) an ``SDFHx1`` breaks the 150 ps transition limit at SS.
     - high
     - The stage picks the flop at the mean place of all the cells it
       joins, so each leg is shorter than the whole span, and reports the
       distance of every used spare. The electrical check of revision 2
       judges every net, and a spare buffer is the remedy where it fails.
     - sign-off ``electrical`` (revision 2), spare record of the ECO
   * - S4
     - A reach of 25 um does not follow from the bin rule: a bin under 40
       um2 of cells gets no group, so a cell at a core edge can lie 30 um
       from the nearest group, and 40 um in a corner bin.
     - medium
     - The bound is now 40 um, a bin's width plus its height, measured
       from every cell's centre to the nearest spare of the kind on the
       final base layout. The ``cfg_clk`` flop is measured over the
       register port's cells alone.
     - own floorplan check (spare reach)
   * - S5
     - A spare wire of 25 um costs about 26 ps at SS aged, not 5 ps, and a
       spare gate put into a path 80 to 100 ps, so fixes on the selector
       and share paths may have no metal-only route.
     - medium
     - The figures are corrected in the specification, which now says that
       such a fix needs that slack on the path. Revision 2's mask sits on
       the share check's request path, and its slack is reported.
     - spare record of the ECO (slack through every used spare)
   * - S6
     - No spare flop runs on ``cfg_clk``, and a ``clk`` flop moved to it
       would leave a cross-clock hop in a ``clk`` chain.
     - medium
     - Groups in bins that hold register-port flops (on ``cfg_clk`` or
       behind its clock gates) get a second flop on ``cfg_clk``, which joins
       chain 15.
     - own floorplan check (spare groups, chains), scan shift check
   * - S7
     - The section created the spare flops after the first global placement
       but did not say when they join the chains, so they could end up with
       no scan input.
     - medium
     - The spares stage runs before the chains are stitched, and the
       stitch takes every flop on each clock, spares included. The chains
       are ordered again on the built tree as before.
     - own floorplan check (chains, chain coverage), scan shift check
   * - S8
     - The used spare flops keep their spare names and run on the free
       clock with an enable mux, while the RTL has a gated register.
       Unused spare flops are constant registers in the scan fan-in.
     - medium
     - The sign-off equivalence matches renamed registers and proves clock
       gates as enables, in functional mode with scan held off. Were it to
       refuse them, the item becomes a pending row starting with 'tool:'
       and the project's own equivalence job stands in. No test of the
       sign-off's check is written.
     - sign-off ``equiv`` and ``rtl`` (base and revision 2)
   * - S9
     - The tie cell that holds ``core_read_data`` bit 13 at 0 might not
       exist, so the revision could not be changed by two wires.
     - medium
     - It exists in the netlist of revision 1 (a tie cell of its own on
       bit 13's D), and the stage checks that before it swaps the two
       wires, and stops otherwise.
     - ECO stage, ``+test=regs`` (``ID`` read), sign-off ``equiv``
   * - S10
     - Row 3 of the case table contradicted the rule for a bit set and
       cleared before the flush point, and "changes nothing at the ports"
       was false once the bit is cleared later in the episode.
     - low
     - The rows now say in which cycle the bit must still be set, two rows
       are added, and the sentence holds only while both bits stay set.
     - ``+test=regs`` directed cases of revision 2
   * - S11
     - The flush point across a core reset was unspecified.
     - low
     - A core reset ends every episode: the registered miss is cleared and
       the thread is armed again, so a miss high from cycle *F* starts a
       new episode.
     - ``+test=regs`` (core reset in mid-episode)
   * - S12
     - The spare flops' clock power was understated (the leaf wire was
       left out), which leaves less than the 0.06 mW of the power goal.
     - medium
     - The estimate is now 0.036 to 0.051 mW before the tree's growth, and
       sign-off measures the base's power with the spares against r22.
     - sign-off ``power`` (base of release 1.3)
   * - H1
     - Port budgets computed as integer thousandths of 1,111 ps come out
       0.4 to 0.7 ps easier than the limits' shares (444 against 444.4 ps,
       497 against 497.728 ps), which the sign-off's sdc check refuses;
       scaling "the scan pins" would also give chain 15, on ``cfg_clk``,
       a core budget.
     - medium
     - Each budget is the share in thousandths times the period, rounded up
       to 0.1 ps (444.4, 497.8, 555.5, 604.4 ps; exactly 500, 560, 625 and
       680 ps at 1,250 ps). Chain 15's pins keep 4,000 ps of ``cfg_clk``.
       The timer writes the 800 MHz SDCs of both modes line for line as
       before.
     - sign-off ``sdc`` and ``constrained`` (grade)
   * - H2
     - Nothing holds the grade's pins where the 800 MHz block has them: the
       pin placer works on the grade's own netlist, and the abstract check
       sees only edges.
     - medium
     - The grade's pin stage places every signal pin at the layer and
       rectangle of the committed 800 MHz abstract and stops if any is left
       over. The grade's sign-off configuration freezes ports, pins, pin
       order and outline against the base's final database.
     - sign-off ``frozen`` (grade)
   * - H3
     - The shift mode was left untimed because its clocks do not change,
       but its reset and crossing bounds follow the period (1,250 to 1,111
       ps), and r25's worst shift path (+228.5 ps) lies under one of them.
     - low
     - The shift mode is timed in every trial and at sign-off.
     - trial records, sign-off ``slack`` (grade)
   * - H4
     - Useful skew was checked for hold at FF only, while a 30 ps move is
       the full 30 ps at SS aged against r25's +28.0 ps of SS hold, and
       how the skew is built (and what it does to insertion delay) was not
       stated.
     - low
     - Useful skew is held back. If a trial uses it, hold is judged at FF
       fresh and SS aged and insertion delay against 350 ps in its record.
     - trial records, sign-off ``slack`` and the own clock report (grade)
   * - H5
     - The worst path's launch, capture and common-path figures cannot all
       hold (a 39 ps credit needs more shared delay than the capture
       arrival allows), so the column of clock time lost is in doubt.
     - low
     - The trials take launch, capture and the common-path credit from the
       timer's path reports; the choice of SLVT before skew does not rest
       on that column.
     - trial records
   * - H6
     - The port table assumes 30 ps of port-register skew, while a skew
       solution could move the fetch-report port flops by 30 ps more.
     - low
     - Port registers are not moved by skew; the sign-off's port register
       skew (5% of the period, 55.6 ps) is judged on each trial.
     - sign-off ``slack`` (grade)
   * - H7
     - The budget of about 43 stages at 22 ps does not predict the failing
       paths (29 stages miss by 109.8 ps, about 34 ps a stage).
     - low
     - The grade's section no longer counts stages; paths are judged from
       the timer.
     - none needed
   * - H8
     - The spare goal as a fixed count cannot hold on a new placement (the
       rule gave 48 groups on r22 and 50 on r25), and a metal fix drawn for
       one grade does not fit the other.
     - low
     - The goal is the rule (one group per bin of placed logic) with the
       40 um reach, the fourth-nearest distance reported; the integration
       notes say metal fixes are drawn for each grade.
     - own floorplan check with ``--spares`` (grade)
   * - V1
     - The queue banks draw VDD along M9 from a pad that covers only their
       lowest 1.24 um, over 26.76 um against 21.96 um in the base. With the
       load spread along the bank the drop goes with the square of that
       run, 3.4 x 1.485 = 5.0 mV, over the segment's 4 mV, and the bank
       path 8.6 mV against 8 mV (about 1.24% of the supply).
     - medium
     - No limit is missed (14 mV). The section states 5.0 and 8.6 mV and
       gives the bank path 9 mV; the band stays against the north edge,
       where the decode and queue flops need it, and the drop is read at
       the north ends of the queue banks in the first layout.
     - ``ir`` (derivative)
   * - V2
     - Above the top VDD pad row (y = 133 um) the straps are fed from one
       end over 28.19 um, so the M9 drop to those cells is 0.6 x
       (28.19 / 17)^2 = 1.65 mV, over the segment's 1 mV.
     - medium
     - The section states 1.65 mV; the cell path comes to about 2.95 mV,
       within its 3.2 mV, with the M8 and rail segments under budget.
     - ``ir`` (derivative)
   * - V3
     - The 20 um spare bins leave a 2.58 um column along the east edge,
       which never reaches the 10% fill for a group, so a cell in the
       north-east or south-east corner can lie 2.58 + 20 + 10 + 10 =
       42.58 um from a group, over the 40 um reach. The scratch run's
       38.2 um was luck.
     - medium
     - The derivative cuts its core into 7 x 8 equal bins of 17.51 x
       19.88 um (``spare_bins`` in ``flow/outline_tall.tcl``), which
       bounds the corner case at 38.6 um; the base and grade keep 20 um
       bins.
     - own floorplan check with ``--spares`` (derivative)
   * - V4
     - The timing table contradicts its text: the ``evt_`` inputs lose
       62.6 ps, more than the ROB read address, "into the ROB banks" keeps
       +34.3 ps rather than hundreds, and would come to about +27 ps after
       the tree, and the selector is not the base's worst path.
     - medium
     - The text names the ``evt_`` loss and the ROB read address as a path
       to watch after the tree beside the selector and the share check,
       and labels the worst path per column.
     - ``slack`` (derivative)
   * - V5
     - The base's figures cite run r31, which elsewhere gives the grade's
       figures, so it is unclear which placement the Base columns come
       from.
     - low
     - The section states that r31 built the base of release 1.3.1 with
       r25's figures, and that the Base columns are that base's own
       detailed placement.
     - none needed
   * - V6
     - The bank places and grid assume the new slot's bumps at the old
       offset (VSS at x = 0, 50, 100 um from the block's corner). A 25 um
       shift would put each bank under the wrong rail.
     - low
     - The integration notes state the bump phase as a requirement on the
       chip for the derivative as for the base.
     - integration notes
   * - V7
     - The decode pins lie from x = 44 to 83 um in the scratch run, so the
       outer banks have no decode lanes above them, against the base's
       stated rule.
     - low
     - The pin placer places the decode pins by wire length in the base
       too (44 to 89 um in run r31); the section says the order is the
       placer's and the decode input timing holds (+588.6 ps).
     - ``slack`` (derivative)
   * - V8
     - The derivative's goals (25.96 mW, 9,373 um2) are looser than release
       1.2's (25.3 mW, 8,631.3 um2) without saying so.
     - low
     - The section states that they replace release 1.2's goals for this
       outline, as the grade's do for the grade.
     - ``goals`` (derivative)
   * - B1
     - Each bank clock pin (25 fF) gets a leaf of its own with the cluster
       buffer, a ``BUFx4``, which drives it at 83.7 ps at SS, over the 80
       ps clock-path limit, at 16 pins in every configuration (run r39, on
       release 1.6's layouts).
     - high
     - The tree step moves each clock buffer above 70 ps on its placement
       estimate to the next stronger buffer of the tree's list, so the 16
       bank leaves become ``BUFx6f`` (section Clocking of the
       specification). Every clock pin is judged at SS against 80 ps.
     - project's clock report (``clock_slew_ps``), run r39
