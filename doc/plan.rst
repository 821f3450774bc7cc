========================
Khella-DU specification
========================

Khella-DU steers fetch between the four hardware threads of our server core
and dispatches their micro-ops to rename/map. Decode hands it up to four
decoded micro-ops per cycle, which it keeps in a micro-op queue split by
thread. Each cycle it picks two threads for fetch, dispatches up to four
micro-ops of one thread under per-thread resource shares, and keeps the
reorder buffer (ROB), which takes eight completions and retires four
micro-ops per cycle.

The block is built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100
C) with a 10-year aging grade. The processor runs around the clock for ten
years, and that qualification drives the design more than performance does.
The block is one flat level, ``khella_du``, of about 56,000 cells and eight
two-port register-file macros. It has no inner partition and needs no timing
step across levels.

This document covers the structure, the sizes and their margins, the
floorplan and the clocking. What is seen at the ports and registers, cycle
by cycle, is in the Khella-DU interface specification. Figures that come
from a synthesis or layout run are kept in the run table, each with the run
and commit that made it. The figures below are derived by hand and are
marked as estimates where they are.


Units
=====

Each unit is one module in one file, and module names start with ``kdu_``.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module
     - Holds
   * - Micro-op queue
     - ``kdu_uop_queue``
     - four banks, each thread's head and tail, a flop sideband with each
       entry's destination class, a summary of each thread's next four
       entries, decode credits
   * - Thread selector
     - ``kdu_thread_select``
     - front and in-flight counters per thread, the hold and demote
       decision, the two fetch picks
   * - Dispatch
     - ``kdu_dispatch``
     - thread choice, the share check, tag and ROB slot assignment, the
       output stage to rename/map and the staging of ROB writes
   * - Resource accounting
     - ``kdu_share``
     - each thread's use of issue-queue entries, integer tags, FP tags and
       ROB rows, the shared pools, the flush request
   * - Free list
     - ``kdu_free_list``
     - one per register class, a circular list of free tags in flops with
       four pops and four pushes per cycle
   * - ROB
     - ``kdu_rob``
     - four banks, the row free mask, per-thread row chains, row age,
       per-slot status, completion decode, squash and hold marks
   * - Retire
     - ``kdu_retire``
     - the head scan, the bank read, the retire port, tag release
   * - Register port
     - ``kdu_cfg_port``
     - the four-phase handshake on ``cfg_clk`` and its crossing into
       ``clk``
   * - Configuration
     - ``kdu_cfg_regs``
     - caps, reservations, enables and thresholds, on ``clk``
   * - Wrappers
     - ``kdu_ram_64x64``, ``kdu_clock_gate``, ``kdu_sync``,
       ``kdu_reset_sync``
     - the SRAM macro, the clock gate cell, two-flop synchronizers and
       reset synchronizers

The queue, selector, dispatch, share accounting and configuration form the
front end. The ROB, retire and the free lists form the back end. The two
halves meet at a small set of registered signals. The back end tells
dispatch how many slots are left in each thread's tail row, which row the
next spill takes and the next four free tags of each class. Dispatch tells
the back end, at the allocation edge, how many slots and tags the chosen
thread takes. Retire reports what it freed one cycle later as a registered
event, which the share accounting and the selector fold in.


Pipeline
========

A micro-op moves through the stages below when nothing stalls it. Edges are
counted from the rising edge of ``clk`` that captures the decode bundle, and
cycle *k* is the cycle that follows edge *k*.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Edge
     - Stage
     - Work
   * - E1
     - Q0
     - bundle, thread and lane valids are captured in input flops
   * - E2
     - Q1
     - the bundle is written into the four queue banks, one micro-op per
       bank, and the thread's tail and class sideband are updated
   * - E3
     - D0
     - dispatch has chosen a thread and a prefix of up to four micro-ops
       from registered state during cycle 2. At E3 the tags are popped, the
       ROB slots allocated, the use counters charged and the bank read
       addresses latched by the macros
   * - E4
     - D1
     - bank data are captured, rotated to lane order, with their tags and
       ROB tags
   * - E5
     - D2
     - the group is loaded into the ``ren_`` registers and is on the port
       in cycle 5
   * - E7
     - W0
     - the old tags, returned by rename/map in cycle 6, are captured with
       the group's ROB words
   * - E8
     - W1
     - the ROB banks are written and the slots' written bits set

So a micro-op reaches rename/map five edges after it arrives, against the
limit of seven. Dispatch reads nothing from the banks before it decides. The
destination class of each queue entry sits in a flop sideband, and each
thread's next four entries are summarised in a register (their classes and
how many are there). The share check for each prefix length is therefore
worked out in cycle 2. Dispatch takes the longest prefix that passes. A
group is read once and not replayed, and a tight cap slows a thread without
stopping it.

Completion and retire run on flops. A completion on ``cmp_`` in cycle *x* is
captured at the edge that ends cycle *x* and decoded into the slot status at
the next edge. Retire picks a thread from status flops in cycle *x* + 2, the
macros latch the read addresses at the end of that cycle, and the ``ret_``
registers are loaded at the end of cycle *x* + 3. The freed tags are pushed
onto the free lists at that same edge. No completion, retire or squash waits
on a bank write, and retire reads a slot only once its written bit is set,
which happens at E8.

A group that a flush kills after D0 is still written at E8, marked squashed
and with zero old tags. Its slots then drain through retire like any other
squashed slot (finding R1 of the design review).


Memories
========

The block has eight instances of the kit's two-port register file
``fakeregfile_64x64``. It holds 64 words of 64 bits, has one write port on
``wclk`` and one read port on ``rclk``, and measures 8.36 by 28 um. Its
signal pins lie on M4 along the west long edge, and its supply pins are M4
stripes across its width. The kit gives a typical timing view only. Each
instance sits behind ``kdu_ram_64x64``, which drives both clocks from
``clk`` and ties the 64-bit write mask high. The wrapper carries our own
behavioural model, because the kit's model has other ports.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Instances
     - Word address
     - Word
   * - ``u_uop_queue/u_bank_0`` to ``_3``
     - thread (2 bits) and row (4 bits)
     - the 64-bit micro-op as decode sent it
   * - ``u_rob/u_bank_0`` to ``_3``
     - ROB row (6 bits)
     - slot *s* of row *r* is word *r* of bank *s* (layout below)

Micro-op *i* of a thread (counted in arrival order) goes to bank *i* mod 4,
row (*i* / 4) mod 16. A bundle is therefore rotated by the thread's tail
before the write, and a group is rotated back after the read. Any four
consecutive entries of a thread lie in four different banks, so a bundle
writes each bank at most once and a group reads each bank at most once.

The ROB word holds what retire needs that is not kept in flops. Tags are
stored in 9-bit fields so that one layout serves any ``PREGS`` up to 320.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Content
   * - 8:0
     - old tag
     - previous mapping of the destination, from ``ren_old_tag`` (0 with no
       destination or for a killed or discarded group)
   * - 17:9
     - new tag
     - tag popped at D0 (0 with no destination)
   * - 22:18
     - architectural register
     - micro-op bits 61:57
   * - 24:23
     - class
     - micro-op bits 63:62, as received
   * - 40:25
     - PC offset
     - micro-op bits 15:0
   * - 63:41
     - unused
     - written as 0

Consecutive slots of a thread lie in four different banks too (slot *s* of a
row is in bank *s*, and a thread's slots run 0 to 3 and then into slot 0 of
its next row). So the four slots of a group are written to four different
banks at E8, and the four oldest slots that retire reads lie in four
different banks. Writes and reads use separate macro ports, and retire reads
a slot only after its written bit is set. No word is therefore read in the
cycle it is written. The same holds in the queue, where an entry's credit
returns only after its read address has been latched.

The macro's clock-to-output delay is 218 ps in its typical view, which
becomes 257 ps under the 1.177 late derate that we apply to typical-only
instances. Its setup and hold on each input are 50 ps. The read data
therefore have about 830 ps of library delay left to reach the D1 flops and
the retire registers. The inputs need hold buffering at the fast corner,
which is counted in the cell estimate below.


Resources and shares
====================

Dispatch checks four resources for the chosen thread.

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - Resource
     - Total
     - Charged
     - Credited
   * - Issue-queue entries
     - 64
     - one per micro-op at the D0 edge
     - by ``iq_credit_count``, or at once for a killed group
   * - Integer tags
     - ``PREGS`` - 128
     - one per micro-op with an integer destination at the D0 edge
     - when the micro-op retires, faults or drains
   * - FP tags
     - ``PREGS`` - 128
     - one per micro-op with an FP destination at the D0 edge
     - when the micro-op retires, faults or drains
   * - ROB rows
     - 64
     - when a row leaves the free mask
     - when it returns to the free mask

ROB use is counted in rows, not entries. An entry count could allow a
dispatch while no row is free, because the free slots may all sit in other
threads' tail rows (case C3 of the design review).

Each thread *t* has, for each resource, a reservation ``res`` and a cap
``cap`` from the register port. A prefix of *n* micro-ops needs *n*
issue-queue entries, one integer tag for each integer destination in it,
one FP tag for each FP destination, and one ROB row when it does not fit in
the free slots of the thread's tail row (or the thread holds no row). The
prefix passes when each resource with a need *k* > 0 passes all three
checks::

    use[t] + k <= cap[t]

    max(0, use[t] + k - res[t]) - max(0, use[t] - res[t]) <= pool_free

    k <= physically free

    pool_free = max(0, max(0, total - sum(res)) - sum over u of max(0, use[u] - res[u]))

The physically free count is the free-list count for tags, 64 less the
summed use for issue-queue entries, and the rows in the free mask for ROB
rows. It stops any register setting from over-allocating a resource. All
figures in the check are registered counts, and the check is settled early
in cycle 2 for all sixteen combinations of thread and prefix length.

This is the reserved-plus-shared partitioning that the survey "Easing the
Competition for Key Resource among Threads in SMT" describes in section 4.
Each thread owns a reserved part, and the rest is a pool for which all
threads compete. While the reservations sum to no more than the total, the
pool check keeps the other threads out of each thread's reserved part. A
thread below its reservation and its cap therefore always passes for one
micro-op, which means that a thread whose caps and reservations are all one
or more always progresses (finding R5). A cap of 0 on issue-queue entries
stops a thread, since each micro-op needs one. A cap of 0 on a tag class
stops it at its first micro-op with that class.

Two settings need a word. When reservations sum above the total, the pool is
empty and each thread gets up to its reservation only while the physical
check allows, and nothing is guaranteed. When a cap is written below current
use, nothing is taken back and the thread allocates nothing of that resource
until its use has fallen far enough. ``pool_free`` is clamped at zero, so
if reservations are raised while other threads hold pool entries, no thread
takes from the pool until the excess has drained, but every thread still
reaches its own reservation.


ROB order, completion and retire
================================

A thread's ROB entries form a sequence of slots. A group first fills the
free slots of its thread's tail row and then spills into a new row, the
spare that the ROB keeps ready (the lowest-numbered free row when the
previous spare was taken). Short groups therefore
waste no entries (finding R10). Rows are chained per thread by a next-row
pointer, and each thread keeps a head (row and slot) and a tail. Each row
keeps its thread and a 7-bit sequence number from a per-thread counter, so
the age of two slots of one thread is told by sequence number and then by
slot. Each slot keeps valid, written, done, squashed, a hold mark and a
4-bit exception code in flops. A ROB tag is the row (6 bits) followed by the
slot (2 bits).

A row returns to the free mask once all four of its slots have been
allocated and have left the ROB. A tail row that still has free slots stays
with its thread even when it holds no live slot. Two cases at the head need
care (finding R8). When retire empties a thread's last row in the same cycle
in which D0 spills into a new row, the head moves straight to the new row,
because the old row's next pointer is written at the same edge. When it
empties the last row with no spill, the thread holds no row, and its next
allocation loads the head.

Each of the eight completion ports is captured in flops and decoded into the
256 slots at the next edge. A slot that two ports name in one cycle becomes
done with the OR of the two codes. Completions for slots that are free,
squashed or already done are dropped.

Retire looks at the four oldest slots of each thread. They lie in at most
two rows and in four different banks. It picks one thread among those whose
oldest slot is done, written and free to leave, round-robin from the thread
after the last one picked, and reads the four slots. The group is the
longest prefix of slots that are done and written, and it ends after a slot
with a nonzero code. The head advances at the pick edge, which lets the same
thread be picked again in the next cycle unless its group ended on a nonzero
code.

A committed slot (code 0, or code 1 for a mispredicted branch) frees its old
tag. A faulting slot (codes 2 to 15) leaves on the retire port with its
code, frees its new tag and keeps its old tag live (finding R2). The thread
then enters fault hold, and nothing more of it retires until a flush with
``evt_flush_all``. A younger branch's flush by tag does not end a fault hold
(case C5), and the core answers each fault with a flush of all.

A branch that completes with code 1 gets a hold mark. It commits, and the
thread then enters mispredict hold, in which nothing more retires until the
flush for that branch has squashed the younger slots (finding R3). During
the hold the branch's row is kept out of the free mask and its ROB tag is
latched. A late flush therefore cannot name a reused row (case C1). A flush
whose tag matches the latched one, or a flush of all, squashes every slot of
the thread and ends the hold. A flush that names the branch before it
retires clears its mark, and the hold does not start.

Squashed slots are marked done and drain through retire. They free their new
tags but do not show on the retire port. They are not reclaimed until
``evt_flush_drained`` for the thread has been seen high after the flush. A
late completion of a squashed micro-op therefore cannot land on a slot, tag
or row that has already been handed to a new owner (case C2).

Frees do not exceed four per class per cycle, since one group of at most
four slots retires per cycle and each slot frees at most one tag.


Thread selection
================

The selector keeps two counters per thread. The front count holds micro-ops
fetched and not yet dispatched (0 to 255, saturating). The in-flight count
holds micro-ops dispatched and not yet retired or drained (0 to 256). Each
cycle it folds the last cycle's registered figures into both counters: the
two fetch reports, the dispatch count and the retire event. It then ranks
the threads on the updated counts and registers the two best. The fold and
the choice together must fit in one cycle at the aged slow corner, which is
why all their inputs are already in registers.

A thread is eligible while it is enabled in its ``THREAD_CFG`` register, its
``evt_l2_miss`` bit is clear, and its low-confidence branch count is no more
than its threshold. Eligible threads are ranked in this order:

1. threads without ``evt_l1d_miss`` ahead of threads with it,
2. lower front count,
3. lower in-flight count,
4. a rotating priority that moves by one thread each cycle.

The best thread leaves on ``fetch_tid[1:0]`` with ``fetch_valid[0]`` and the
second on ``fetch_tid[3:2]`` with ``fetch_valid[1]``.

These rules come from the survey "Easing the Competition for Key Resource
among Threads in SMT". Ranking by the front count is the ICOUNT policy of
section 2.1. Holding a thread whose low-confidence branches exceed a
threshold is the SAFE-T policy of section 2.1.1. Demoting threads with an L1
data miss behind the others and holding threads with an L2 miss follow the
DWarn and DWarn+ policies of section 2.1.2. The flush request below is the
stall-then-flush response that section 2.1.2 describes, in which a stalled
thread is flushed once it has used up a resource. The enable bit was added
because idle threads have zero counts and would otherwise take both picks
each cycle (finding R7).

The flush request is judged from the counters every cycle, whether or not
the thread has a group waiting (finding R9). A thread's share counts as
exhausted when, for some resource, its use has reached its cap, or its use
is above its reservation and the pool has nothing left. The core's
misprediction recovery answers the request with an ordinary flush.


Flush and reset
===============

A flush names a thread and either a ROB tag or all of its micro-ops. It is
captured at the edge that ends its cycle and acts at the next edge in all
units at once. The queue empties the thread's part and drops the bundle that
arrived with the flush. Dispatch kills the thread's groups that have left D0
but not yet reached the ``ren_`` registers, and skips the thread for one
cycle. The ROB marks the younger slots squashed and done by row age. Retire
skips the thread for one cycle. The selector clears the front count (finding
R15). The group already loaded into the ``ren_`` registers cannot be
recalled. Rename/map discards it instead, and the block returns its
issue-queue entries itself (case C4). The port-level rules, with their
cycles, are in the interface specification.

``rst_n`` resets the core domain and ``cfg_rst_n`` the register-port domain.
Each is asserted asynchronously and released through a ``kdu_reset_sync`` on
its clock, and all other logic resets synchronously, since no ASAP7 scan
flop has an asynchronous reset. The register-port domain also sees ``rst_n``
through a second reset synchronizer on ``cfg_clk``, which asserts at once.
Its output resets only the link registers, which carry the request to the
core and take its answer. The four-phase state, ``cfg_ack`` and the read
data are held in the register-port domain and reset only with ``cfg_rst_n``.
They see a core reset only through the link registers, one ``cfg_clk`` edge
after the link is cleared, so a reset that falls close to an edge cannot
split them. No answer that is still crossing from the core can raise
``cfg_ack`` after the link has been cleared, and the register-port domain
takes the core's answer only once it is stable (finding R4). The core's
read-data holding register is not reset and stays stable while the answer
crosses. On the core side the request is served only after the core has
seen it low since its reset, which covers a core reset shorter than a
``cfg_clk`` cycle.


Size and outline
================

The cell count is estimated unit by unit at ``PREGS`` = 256 (8-bit tags).
Flops are counted from the state each unit holds. The other cells are
estimated from the largest structures, such as the 128-to-1 pop multiplexers
of the free lists and the gather of head status for retire. This is an
estimate, and the synthesized count replaces it in the run table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Unit
     - Flops
     - Other cells
     - Largest parts
   * - Micro-op queue
     - 920
     - 2,500
     - bundle input flops, 256 two-bit class entries, lane rotation
   * - Thread selector
     - 130
     - 1,200
     - counters, ranking of four threads on a 20-bit key
   * - Dispatch
     - 810
     - 3,600
     - sixteen prefix checks, ``ren_`` outputs, ROB-write staging
   * - Resource accounting
     - 180
     - 1,000
     - sixteen use counters, pool sums
   * - Free lists (two)
     - 2,090
     - 9,000
     - 128 entries of 8 bits each, four pops and four pushes
   * - ROB
     - 3,590
     - 13,800
     - 256 status words, completion decode, head gather, row chains
   * - Retire
     - 240
     - 600
     - ``ret_`` outputs, prefix and tag selection
   * - Register port and configuration
     - 400
     - 900
     - fields, read multiplexer, crossing
   * - Clock gates
     -
     - 350
     -
   * - Hold and repair buffers
     -
     - 4,500
     - macro inputs, long buses
   * - Total
     - 8,360
     - 37,450
     - about 46,000 cells

The free lists are the only large structure that ``PREGS`` moves. They scale
with (``PREGS`` - 128) times the tag width, which gives about 40,300 cells
at 192 and about 54,000 at 320. By this estimate 50,000 cells is reached
near ``PREGS`` = 288. After the first synthesis, ``PREGS`` is set within 192
to 320 to come nearest 50,000 cells, subject to the throughput bound derived
under Throughput.

The first synthesis of the full RTL (run r01 at commit 6bf76a1 in the run
table) gave 60,614 cells at ``PREGS`` = 192, 61,788 at 256 and 64,677 at
320. ``PREGS`` = 192 comes nearest 50,000 and is the value used, which sets
the largest completion latency for four per cycle at *L* = 6.

Run r09 synthesizes the RTL with the test-mode reset bypass at the higher
effort setting of synthesis and measures 56,346 cells at ``PREGS`` = 192,
the eight macros included. That is still above 50,000, so ``PREGS`` stays
at 192. The split below comes from a second synthesis of the same RTL and
settings that keeps the unit boundaries but optimizes across them. It gives
the same total, and cells at a boundary are counted in the unit where
synthesis grouped them.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Unit
     - Cells
     - Flops
     - Inverters
     - Estimate above (``PREGS`` = 256)
   * - ROB (with four banks)
     - 26,175
     - 3,592
     - 3,953
     - 17,390
   * - Resource accounting
     - 8,357
     - 754
     - 1,506
     - 1,180
   * - Micro-op queue (with four banks)
     - 4,995
     - 641
     - 870
     - 3,420
   * - Dispatch
     - 2,728
     - 1,112
     - 275
     - 4,410
   * - Free lists (two)
     - 3,619
     - 1,160
     - 207
     - 11,090
   * - Retire
     - 1,078
     - 270
     - 24
     - 840
   * - Thread selector
     - 1,031
     - 77
     - 170
     - 1,330
   * - Register port and configuration
     - 964
     - 441
     - 66
     - 1,300
   * - Reset synchronizers
     - 11
     - 6
     - 3
     -
   * - Top level (input registers and shared logic)
     - 7,388
     - 468
     - 2,182
     -
   * - Total
     - 56,346
     - 8,521
     - 9,256
     - 40,960 and 4,850 of clock gates and buffers

The estimate was low mostly in the ROB's completion decode and code
capture, in the share accounting and in inverters, and high in the free
lists. About 4,500 of the flops drive an inverter on their output. Every
flop that has a scan twin in the kit has only QN, and synthesis chooses the
flop cell after it has built the logic, so each register that some reader
wants in true polarity gets an inverter. Most of those registers are read
in both polarities (an address decoder, say), and the inverter would be
needed with any flop. Layout adds the clock tree, hold buffers on the scan
paths and repair, and run r09 ends with 72,175 placed cells.

Area follows from the cell sizes. A scan flop (``SDFHx1``) is 0.365 um2, the
logic cells average about 0.085 um2 and a clock gate is 0.277 um2. That
gives 3,050 um2 of flops, 3,150 um2 of logic, 100 um2 of clock gates and 100
um2 of tap cells, about 6,400 um2. We allow about 10% for upsizing during
placement and timing repair and plan for 7,000 um2. The eight macros add 8 x
8.36 x 28 = 1,873 um2.

At 53% starting utilization the core needs (7,000 + 1,873) / 0.53 = 16,740
um2. A 1.3 to 1 rectangle of that area is 147.5 um wide and 113.5 um high,
so we plan for a core of about 148 by 114 um. The macros, their channels and
halos block about 3,900 um2 of it, and the cells fill the remaining 12,800
um2 of rows to about 55%. The synthesized cell count and the final outline
are set from the first synthesis and recorded in the run table. The
floorplan stage sized the outline from the netlist at RTL freeze: a core of
159.03 by 122.58 um and a die of 163.35 by 126.90 um (20,729 um2). That
outline is now fixed, because the banks and the grid are placed against the
bump map. Later netlists keep it and move only the utilization, which the
run table gives for each run.


Floorplan
=========

The floorplan follows the data flow. Decode enters at the north and feeds
the queue banks there, rename/map leaves at the east, and completions come
in and retirements go out at the south, where the ROB sits. The register
port, clocks, resets and scan pins are at the west.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Content
   * - North band
     - the four queue banks in a row along the north edge, with the
       decode input flops in the channels between them and below them,
       next to the queue control and D1 flops, since the band reaches the
       core's top edge
   * - North-east
     - thread selector, near the fetch pins
   * - Centre and east
     - dispatch, share accounting and both free lists, with the ``ren_``
       output registers along the east edge
   * - South band
     - the four ROB banks in a row along the south edge, with the
       completion flops and slot status above them and retire toward the
       ``ret_`` pins
   * - West
     - register port, configuration registers, clock and reset entry,
       scan pins

The macros stand upright (28 um tall) in mirrored pairs. In each pair the
left macro is flipped about its vertical axis (``MY``) and the right one is
unflipped (``R0``). Both pin edges then face a shared channel, and its pins
escape upward on M5 and M7, which cross the macros.

The x positions of the pairs follow the bumps of the core above the block.
Each rail has a bump every 50 um in both directions, VDD pads centred at
x = 25, 75 and 125 um and VSS pads at x = 0, 50, 100 and 150 um (die
coordinates), so a 16 um VDD pad column and the next VSS pad column leave a
gap of 9 um between them. A bank is 8.36 um wide and fits in such a gap with
0.32 um to spare on each side. There an M9 strap of each rail can lie over
one end of the bank's supply pins and partly under the pad column of its
rail beside it, so both rails reach every bank straight from a bump. In the
old placement, at fixed fractions of the core width, the straps over the
banks missed the pads, and the worst bank drew its VDD sideways through the
thin M8 over the logic (run r04).

Each pair is therefore centred on a VSS bump column, and its channel is half
a bump pitch less one bank, 25 - 8.36 = 16.64 um, which leaves more than the
10 um that the pins need. The two pairs of a band stand on neighbouring VSS
columns, and the floorplan script takes the two columns whose middle is
nearest the middle of the core. At the outline in use these are the columns
at x = 50 and 100 um, and the eight banks fill the four gaps from x = 33 to
117 um in both bands.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Band
     - y (um)
     - First pair
     - Second pair
     - Channels
   * - Queue (north)
     - 95.04 to 123.04
     - 33.32 to 66.68
     - 83.32 to 116.68
     - 41.68 to 58.32, 91.68 to 108.32
   * - ROB (south)
     - 2.16 to 30.16
     - 33.32 to 66.68
     - 83.32 to 116.68
     - 41.68 to 58.32, 91.68 to 108.32

Both bands are centred at x = 75 um, 6.7 um west of the middle of the core,
which is as near as the bump columns allow. The space between the two pairs
of a band is also 16.64 um. With the 1 um halos, the rows in it and in the
channels are 14.64 um long, enough for their tap cells. The west band edge
lies 31.2 um and the east edge 44.5 um from the core edges.

The floorplan script finds the macros by instance name and computes these
positions from the outline and the bump pitch, and they move with them. The
bands sit against the north and south core edges on a 2.16 um grid that
holds both the rows and the M4 tracks of the bank pins, and x lies on the
manufacturing grid. Each macro carries a 1 um halo in which no cells are
placed.

Pins are placed by interface on their edges. Horizontal layers serve the
east and west edges and vertical layers the north and south edges, and the
pins of one interface alternate between the two layers of their edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 16 20

   * - Edge
     - Interfaces
     - Pins
     - Layers
     - Tracks
     - Tracks used
   * - North
     - ``dec_``, ``fetch_``
     - 309
     - M5, M7
     - 5,955
     - 5.2%
   * - East
     - ``ren_``, ``iq_``
     - 374
     - M4, M6
     - 4,625
     - 8.1%
   * - South
     - ``cmp_``, ``ret_``, ``evt_``
     - 326
     - M5, M7
     - 5,955
     - 5.5%
   * - West
     - ``cfg_``, clocks, resets, scan
     - 113
     - M4, M6
     - 4,625
     - 2.4%

Pin counts are at ``PREGS`` = 256. At 320 the tags grow to 9 bits, which
adds 8 pins on the east edge and 8 on the south edge (1,138 in all). The
track counts are the edge length divided by the pitch of each of the two
layers (0.048 um for M4 and M5, 0.064 um for M6 and M7). The decode pins
(263 inputs and 28 credit outputs) are spread above the queue band, about
0.25 um apart, each lane above its bank. The fetch pins sit at the
north-east, the ``iq_`` pins at the north end of the east edge, and the
``cmp_`` pins at the west half of the south edge, next to the ``ret_`` and
``evt_`` pins.

Signals are routed on M1 to M7. The power grid has follow-pin rails on M1
and M2, horizontal straps on M8 and vertical straps on M9, and stacked vias
from M9 down to the rails and to the macros' M4 supply pins. The M9 straps
are 1.6 um wide and follow the bump map: each rail has one every 5.6 um,
VSS and VDD alternate, and a VSS strap lies on the middle of the bank rows
(x = 75 um). That puts a strap of each rail over the two ends of every
bank's pins, partly under its pad. The M8 straps are 128 nm wide, one in
every gap between two rails, so each rail has one every 0.54 um. The sizes
are derived under Power and IR drop.


Power and IR drop
=================

Static IR drop must stay within 2% of the supply on each rail. Sign-off
solves it at the typical corner, so the limit is 14 mV at 0.7 V. Each SRAM is counted at 1.5 mW, the whole of its power. The
kit's view charges 1.345 pJ on each clock edge, about 4.3 mW per macro at
800 MHz, which would be added on top of the 1.5 mW (finding R11). The build
therefore derives a run-time copy of the SRAM's timing view with the power
tables removed, and that copy is not committed.

The logic is estimated at about 15 mW. The flops take about 1 fJ each per
clock edge, which is about 7 mW for 8,360 flops at 800 MHz before gating.
The clock tree adds about 3 mW, data switching about 4 mW, and leakage
little. With 12 mW for the SRAMs the block draws about 27 mW, which is 43 mA
per rail and about 1.6 W/mm2. The workload run gives the activity that
replaces this estimate.

The block is fed from the core's bumps at a 50 um pitch for each rail, with
VDD and VSS staggered. Each bump feeds the M9 strap segments under its 16 um
pad. Over the 19,494 um2 core that is about eight bumps per rail, about 5
mA each. The drop adds to whatever the chip loses above the bumps, which the
integration notes state.

Drop budget
-----------

Sign-off solves the drop at the typical corner, where 2% of 0.7 V is 14 mV,
with the workload's power and the kit's resistances: 0.401 ohm per square on
M8 and M9, 0.487 on M4, and per cut 6.3 ohm on V8, 8.2 on V6 and V7, 11.8 on
V4 and V5 and 17.2 on V2 and V3. The currents come from the sign-off run of
r04 (commit ebcbaf8). Of its 26.5 mW, the cells take 14.2 mW, which is 20.3
mA per rail or 1.15 uA per um2 over the 17,600 um2 of core outside the
banks, and each bank takes 1.54 mW, which is 2.2 mA. A bank therefore draws
as much as 1,900 um2 of logic from an area of 234 um2, and its path sets the
grid.

We split the 14 mV by segment along the two paths, the one to a bank and the
one to a cell midway between the pad columns of its rail.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 10 10

   * - Segment
     - Current
     - Sizing
     - Estimate (mV)
     - Budget (mV)
   * - Pad to M9
     - about 4 mA a bump
     - two to four straps of the rail under each pad, fed at its middle
       and both ends
     - 0
     - 0
   * - M9 from the pad to a bank
     - 2.2 mA, over at most 21 um
     - 1.6 um straps (0.25 ohm per um), one of each rail over the pin ends
       of every bank and partly under its pad
     - 3.4
     - 4
   * - Stacks into a bank
     - 2.2 mA in 36 stacks
     - 18 stripes under two straps of the rail, one cut a level (46 ohm)
     - 3.5
     - 4
   * - M9 to the cells
     - about 0.6 mA a strap
     - 1.6 um every 5.6 um for each rail
     - 0.6
     - 1
   * - M9 to M8
     - tens of uA a crossing
     - 14 cuts at every crossing of straps of one rail
     - 0.1
     - 0.2
   * - M8 to the straps no bump covers
     - 1.15 uA per um2 over 17 um
     - 128 nm in every gap between rails, 1.7 ohm per square for each rail
     - 1
     - 1.5
   * - Stacks to the rails, rails
     - 1.7 uA a stack
     - one cut (81 ohm) every 5.6 um of rail, M1 and M2 rails
     - 0.2
     - 0.5

The pad itself and all above it lie outside the block's 2%. A bank's path
adds up to about 7 mV against a budget of 8 mV, and a cell's to about 2 mV
against 3.2 mV, so the worst point should be a bank, at about half of the
limit.

The sizes follow from these figures. The M9 drop to a bank is the current
times 0.25 ohm per um times half the path, so a bank must lie within about
20 um of a fed strap of each rail along M9, which the placement in the pad
gaps gives. In the north band the VSS pads cover the lower 13 um of the
banks and the VDD pads the top 6 um, and in the south band the VDD pads
cover the top 13 um and the VSS pads the bottom 6 um. M9 can be at most 1.8
um wide, since the deck wants 1 um between long M9 edges and VSS and VDD
straps alternate every 2.8 um, and we keep 1.6 um. For a bank, the solver draws
the current at the middle of each M4 stripe, and 3.9 um of a 96 nm stripe
adds 20 ohm to a stack at the bank's end, so the two straps over a bank
give about 29 ohm a stripe, 1.6 ohm for the bank. The stacks keep one cut a
level because wider arrays of the kit's vias break the deck's cut spacing on
V6 and take the vertical signal tracks. A rail stack stands on the centre
line of its M9 strap, so the stacks of both rails take two vertical tracks
in every 5.6 um on M3, M5 and M7, about 2 to 3% of them with their
enclosures. On M8 the uniform load gives J R L^2
/ 2 over the 17 um from a pad column to the middle between two columns of
its rail, about 0.3 mV, and we allow three times that for the crowding near
the pads. With the 64 nm straps every 5.94 um of r04 (37 ohm per square)
the same path took about 12 mV. The 128 nm width is the widest that keeps
the deck's spacing (46 nm for edges under 80 nm) to the M8 pads of the rail
stacks on either side of the strap.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 14 28 20 22

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - ``clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - everything but the register port
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - register-port handshake and read data

Uncertainty is 35 ps for setup and 8 ps for hold. There are two sign-off
modes, ``func`` and ``shift``, each with a separate SDC. Shift holds
``scan_en`` and ``scan_mode`` at 1 by case analysis, and the functional mode
holds both at 0. The SDC that the layout flow uses leaves ``scan_en`` free,
so that shift paths get hold repair and the clock gates pass edges in the
timer (finding R15).

The register port is the only crossing. ``cfg_req`` crosses into ``clk``
through ``kdu_sync``, and the address, write flag and write data are taken
only once it has been seen, which is at least two ``clk`` edges after they
became stable. The answer crosses back the same way. Each crossing path is
bounded with ``set_max_delay -ignore_clock_latency`` to one period of its
destination clock, with its hold check removed, and the reason stands next
to it in the SDC. The resets are asynchronous inputs into their
synchronizers and are bounded the same way.

Every flop is a scan flop (``SDFH``). It has only a QN output, and a bit is
inverted at each flop along a chain. There are sixteen chains. Chains 0 to
14 run on ``clk`` and are balanced, and chain 15 runs on ``cfg_clk``. With
about 8,300 flops on ``clk`` that is about 555 flops per chain, or 5.6 us
per load at 100 MHz. Flops are swapped to scan flops after the floorplan and
stitched by location after a first global placement, so that placement sees
the chain wires. The floorplan check in CI reads the chains of that
placement.

Once the clock tree is built, the chains are ordered again by leaf cluster.
A leaf cluster is the set of flops whose clock pins share one driver, which
is a leaf buffer or a clock gate. Hold at a hop from one QN to the next SI
depends on the part of the clock path that the two flops do not share,
because the timer derates that part early on one side and late on the other.
Within a cluster that part is only the leaf net, so the hop meets hold at FF
without a buffer. Between two clusters it reaches up to the buffer where
their branches meet, and hold repair pads the hop. The ordering therefore
works as follows:

- Each clock tree is walked depth first from its root. At every buffer or
  clock gate the walk takes next the flop or branch nearest to where it
  stands, so a chain finishes a cluster before it leaves, and moves on to a
  sibling leaf before a cousin.
- The walk over the ``clk`` flops is cut into 15 chains of equal length,
  and the walk over the ``cfg_clk`` flops is chain 15.
- Where a chain would end on the first stage of a synchronizer, its last two
  flops are swapped.
- A hop longer than 15 um is driven through a ``BUFx2`` beside its first
  flop, and each ``scan_out`` port buffer is moved beside its chain's last
  flop. Without them the chain wire would load a functional output that
  placement has already timed.

The ``scan_in`` and ``scan_out`` port buffers are kept. Repeaters that
placement had put on the old hops drive nothing after the ordering and are
removed, so the hold repair after the tree sees only the new hops. A chain
now covers a region of the tree rather than a band, and its ends can lie far
from the scan pins on the west edge. Those wires carry only shift paths,
which have a 10 ns period. Chain lengths come from the ordering run,
and run r10 gives its figures.

The six reset-synchronizer flops keep their asynchronous clear and are left
off the chains, because the kit has no scan flop with an asynchronous clear.
Every other register resets synchronously from a synchronizer output, so
without a bypass capture could not exercise the reset logic of some 8,500
flops. Each ``kdu_reset_sync`` therefore passes its reset port straight to
its output while ``scan_mode`` is 1. In test the tester then drives
``rst_n`` and ``cfg_rst_n`` directly, holds them high through shift and may
pull them low for a capture. In functional mode ``scan_mode`` is 0 and the
synchronizers release the resets as described under Flush and reset. The
reset port gated by ``scan_mode`` is a kept net, so that synthesis cannot
fold the raw reset into the reset logic of the registers. The sign-off
crossing check then sees ``rst_n`` reach only the synchronizers in the
``func`` mode, and takes the ``shift`` mode entry on its reason.

Clock gating is written in the RTL through ``kdu_clock_gate`` (the kit's ICG
cell, with its test enable on ``scan_en``) on every register group that has
an enable. That covers the ROB status rows, the free-list entries, the queue
sideband, the counters and the configuration, about 350 gates. Retire's pick
registers are clocked only in reset, in a cycle in which retire picks a
thread and in the cycle after it, which clears their valid bit. A breach
shows at no port, so the testbench cannot see it. The project's pick clock
check (``make gate-check``) binds a monitor into ``kdu_retire`` during three
runs of the testbench on the RTL, and fails on any rising edge of the gated
clock (``read_clk``) in another cycle while ``scan_en`` is low.

Insertion delay must stay at or below 350 ps, to balance with the fetch,
rename and scheduler partitions. We measure it at the slow corner with its
late derate. The tree therefore has 311 ps of library delay to spend. The
clock enters at the west centre and runs on M5 to M7 down to the leaf
buffers. The 80 ps limit on clock transitions keeps each leaf buffer to
about 18 sinks, which gives about 470 leaf buffers under three levels of
branching. Each bank clock pin (``rclk``, ``wclk``) is 25 fF on its own and
gets a leaf of its own. The cluster buffer, a ``BUFx4``, drives it at 83.7
ps at SS on the extracted layout of 3fee368 (run r39), so the tree step
moves each clock buffer above 70 ps on its placement estimate to the next
stronger buffer of the tree's list; the 16 bank leaves become ``BUFx6f``
at 57 to 59 ps on that estimate (run r39, commit 4745a06). The 10 ps below
the limit cover the step from the estimate to extraction and the spread
between extractors.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment (estimate)
     - Delay at SS
   * - clock pin and root buffer
     - 30 ps
   * - trunk to the block centre, about 75 um with two repeaters
     - 70 ps
   * - branches to the regional buffers, about 55 um
     - 60 ps
   * - clock gate
     - 50 ps
   * - leaf buffer and leaf wiring
     - 60 ps
   * - total
     - 270 ps

That leaves about 40 ps of library delay, or 47 ps after derate, for the
detours that the upper-layer rule and the tighter transition limit add. The
measured figure comes from the project's insertion-delay script and is
recorded in the run table.

The grade is applied by a script that reads the installed kit at build time,
and it only tightens. Sign-off times each mode and corner in one session, so
the derates are set per corner.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 16 28

   * - Corner
     - Cells, late
     - Cells, early
     - Nets, late and early
     - SRAMs, late and early (typical view only)
   * - SS
     - 1.1235 (1.05 OCV times 1.07 aging)
     - 0.95
     - 1.05 and 0.95
     - 1.177 and 0.90
   * - TT
     - as SS
     - 0.95
     - 1.05 and 0.95
     - 1.177 and 0.90
   * - FF
     - 1.1235 on data, 1.05 on clock
     - 0.95
     - 1.05 and 0.95
     - 1.177 and 0.90

Setup is therefore aged at all three corners. Hold at SS is aged on the
capture clock and gets no aging credit on the data path. Hold at FF is
fresh. The SRAM factors are the 10% that sign-off asks of typical-only
instances, times 1.07 for aging on the late side (finding R12). Maximum
transition is 150 ps on data nets and 80 ps on clock nets. Clock nets above
the leaf buffers are routed on M5 to M7, apart from pin access, which a
per-layer clock routing report shows. The router keeps a net's layer range
only as far as it can, so every detailed route ends by routing such a net
again with the rest in place, and the stage stops if one still leaves the
range (record r27).


Timing margins
==============

A register-to-register path has 1,250 - 35 = 1,215 ps, which is 1,081 ps of
library delay at the 1.1235 late derate. An LVT inverter driving four of its
kind takes about 22 ps at SS. A cycle therefore holds about 49 such stages,
less the flop's clock-to-output and setup time. The paths named as risks
stay well inside that by construction.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Path
     - Stages
     - Estimate
   * - selector fold and choice
     - add three small counts, rank four threads on a 20-bit key, pick two
     - 26 stages
   * - D0 decision to the bank addresses
     - sixteen share checks, thread choice, prefix choice, tag and address
       selection, plus 59 ps of aged macro setup
     - 28 stages
   * - free-list pops
     - head pointer add, 128-to-1 multiplexing
     - 14 stages
   * - completion fan-in
     - decode of eight ROB tags, OR across ports, status update, with
       buffering across about 100 um
     - 14 stages

Port budgets count from the mean clock arrival at the registers. Each input
is captured in a flop near its pins and each output leaves from a flop. A
port path is therefore only a buffer, a short wire and a flop. We keep the
port registers within 30 ps of the mean clock arrival and budget that as
skew. What is left for the block's side is 1,250 ps less the uncertainty,
the outside delay and the skew, divided by the late derate.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Interface
     - Outside delay
     - Left at the port
     - Library delay left
   * - decode, retire
     - 500 ps
     - 685 ps
     - 610 ps
   * - fetch steering, issue-queue credits
     - 560 ps
     - 625 ps
     - 556 ps
   * - rename/map, events
     - 625 ps
     - 560 ps
     - 498 ps
   * - completion
     - 680 ps
     - 505 ps
     - 449 ps
   * - register port
     - 4.0 ns (40% of 10 ns)
     - 5,935 ps
     - 5,283 ps
   * - scan, in shift
     - 4.0 ns (40% of 10 ns)
     - 5,935 ps
     - 5,283 ps

The event inputs are captured at the south edge and feed the selector at the
north-east in the next cycle, about 120 um away. That wire costs about 50 ps
inside the selector's cycle and is counted in the estimate above.


Throughput
==========

Dispatch and retire must each sustain four micro-ops per cycle. One group
per cycle, a slot-wise ROB and no replay give that rate whenever the
resources come back fast enough. What limits it is the time each resource
stays charged.

A tag popped by the decision of cycle 2 is pushed back when the micro-op
that frees it is loaded onto ``ret_``. Let *L* be the completion latency, the
number of cycles from ``ren_valid`` (cycle 5) to the micro-op's
``cmp_valid`` (cycle 5 + *L*, with *L* = 1 for a completion in the very next
cycle). The completion is captured at E(6 + *L*) and decoded at E(7 + *L*),
retire picks in cycle 7 + *L*, and the group is on ``ret_`` in cycle 9 + *L*.
The tag is back in the free list for the decision of cycle 10 + *L*, and in
the thread's use and the pool for the decision of cycle 12 + *L*, because the
share check is computed two cycles ahead of its decision. The share check
therefore counts a tag as used for *L* + 10 decisions. With every micro-op
writing one class, four per cycle needs

::

    PREGS - 128 >= 4 (L + 10)

    L <= PREGS / 4 - 42

The 128 are the committed mappings, 32 per thread. At ``PREGS`` = 192 the
block keeps four per cycle up to *L* = 6, at 256 up to 22 and at 320 up to
38. The workload runs at the largest *L* for the chosen ``PREGS``, with four
threads enabled, decode offering bundles of the four threads in turn and
every micro-op writing an integer register, which is the worst case for one
class (finding R14). With half of the destinations in each class the same
tags last for twice the latency. A single thread at the default reservations
gets its 8 reserved tags and the 32 of the pool at ``PREGS`` = 192, which
does not hold four per cycle for any *L*.

Issue-queue entries come back through ``iq_credit_count``. Let *I* be the
number of cycles from ``ren_valid`` to the credit. The decision of cycle
*I* + 7 is the first to see the credit, so an entry counts as used for
*I* + 7 decisions. With 64 entries that gives 4 (*I* + 7) <= 64, or
*I* <= 9. A single thread at the default reservations has its 4 reserved
entries and the pool of 48, which allows *I* <= 6.

ROB rows are charged at E3 and seen free again by the share check in the
decision of cycle 12 + *L*. With groups of four a thread takes one row per
group, so four per cycle needs *L* + 10 rows out of 64, or *L* <= 54. ROB
capacity does not bind anywhere in the accepted range of ``PREGS``. At
*L* = 6 about 52 micro-ops are in flight.

A queue entry's credit returns in cycle 3 after its bundle's cycle 0, so
decode can reuse it four cycles after it was spent. That needs 16 entries
per thread at four per cycle against the 64 that each thread owns.

The workload prints ``FIGURE dispatch_per_cycle`` and ``FIGURE
retire_per_cycle`` over a steady window, and the locked goals require 4.0 or
more for each. Its results are in the run table.


Revision 1: fetch-policy overrides
==================================

Revision 1 (release 1.1) lets the core's firmware turn off, thread by
thread, the two miss heuristics of the selector. Demotion on an L1 data miss
and the hold on a pending L2 miss are the DWarn and DWarn+ policies of the
survey "Easing the Competition for Key Resource among Threads in SMT",
section 2.1.2, and what they gain depends on the workload. The
low-confidence branch hold can already be turned off with a threshold of 15.

Function
--------

Each thread's ``THREAD_CFG`` gets two bits, both reset to 0, read and write.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Field
     - While set
   * - 1
     - ``no_demote``
     - the thread's ``evt_l1d_miss`` is ignored in the ranking
   * - 2
     - ``no_l2_hold``
     - the thread's ``evt_l2_miss`` does not make it ineligible for fetch

``ID`` bits 15:12 read the revision, 1 from this release and 0 in releases
1.0 and 1.0.1. The flush request, which ``kdu_share`` raises, is unchanged
and still follows ``evt_l2_miss`` alone. With both bits at 0 the block
behaves as release 1.0.1 at every port, apart from ``ID.revision``, and no
port, pin, clock or memory changes. Firmware written for revision 0 that
sets bits 1 or 2 of ``THREAD_CFG`` now turns the heuristics off, so unused
bits must be written as 0.

In the RTL the bits are two more flops in each thread's ``THREAD_CFG`` group
of ``kdu_cfg_regs``, on the same gated clock as the enable bit, so a write
takes effect at its access edge and acts on the picks exactly as the enable
bit does (Khella-DU interface specification, section Fetch steering). The
selector masks its two event inputs::

    demoted[t]  = l1d_miss[t] & ~no_demote[t]
    eligible[t] = enable[t] & ~(l2_miss[t] & ~no_l2_hold[t]) & lcb[t] <= threshold[t]

``kdu_share`` keeps the unmasked ``l2_miss`` for the flush request, so the
mask applies inside the eligibility term only. The read mux returns the two
bits at 0x00 + *t* and the revision at 0x7F.

Both bits sit in front of the ranking, whose inputs are already registered,
so they lengthen no path that closes the selector's cycle by more than one
gate. The register-port side sees only the read mux.

Implementation as an ECO
------------------------

Release 1.0.1 is the base. Its RTL and layout scripts stay as they are, so
that ``make`` still rebuilds its routed database. The RTL and testbench
changes are one patch under ``eco/`` that ``make`` applies to a copy of the
project in the build folder, and the layout change is a scripted stage on
the base routed database, with its own sign-off configuration.

The stage finds every object by name in the routed database:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Change
     - Cells
     - Estimate
   * - new registers
     - eight scan flops, ``no_demote_q`` and ``no_l2_hold_q`` in each
       thread's ``gen_thread`` block, clocked from the leaf net of that
       thread's ``enable_q``
     - 8
   * - register inputs
     - the core reset and write data bits 1 and 2, as the enable bit takes
       bit 0
     - 2 to 4
   * - demotion mask
     - one gate between each ``l1d_miss_q`` flop and all its functional
       loads, which are all in the selector
     - 4 to 8
   * - hold mask
     - one gate between each ``l2_miss_q`` flop and those of its functional
       loads whose fan-out reaches only the fetch picks; the loads that reach
       the flush request stay on the flop
     - 4 to 8
   * - read-back
     - a decode of ``THREAD_CFG`` and ``ID`` from the core's access address,
       a four-way select of each new field, and an OR into the inputs of
       ``core_read_data`` bits 1 and 2; bit 12, which held a constant 0, takes
       the ``ID`` decode in place of its tie cell
     - 12 to 20
   * - repair
     - hold and load buffers on the new nets, if timing asks for them
     - 0 to 20

That is 30 to 68 cells, and the stage's goal is at most 70 added cells with
no base cell moved. The only base cell removed is the tie cell of
``core_read_data`` bit 12. Functional loads are the loads of a flop's output
other than the scan input of the next flop on its chain and the hold
buffers of that hop, which stay where they are. In the base netlist each
``l2_miss_q`` output feeds separate cells for the picks and for the flush
request. The stage checks that split, and it stops rather than guess if
one cell feeds both.

New cells are placed in free sites nearest the cells that each joins. Fill
is taken out only where they go and put back after. A thread's two new
flops join the scan chain right after that thread's ``enable_q``, on the
same clock leaf, and take its scan enable. Each touched chain then grows by
two flops, so its inversion parity stays as handed over, and the hops need
no hold buffer of their own. The ECO writes the new chain lengths with its
netlist. The touched nets are routed again by incremental global and
detailed routing, and every other wire stays.

The ECO's sign-off configuration holds the same limits, a frozen table
against the base database (ports, pins, pin order, outline and placement)
and the goals above. Its equivalence and RTL checks compare the ECO netlist
with the patched RTL and its synthesis. The scan-order, floorplan, scan
shift and four-state checks run on the ECO netlist as they do on the base.


Release 1.2: power and area recovery
====================================

Release 1.2 keeps the RTL, the testbench, the outline, the pin sides, the
banks, the grid and the workload of release 1.0.1, and spends less on the
same function. The breakdown of release 1.0.1 (run record r20, on the
build of r16) shows where the cost is. Layout added 22% to the cells of
synthesis, 3,484 hold cells among them, nearly every cell is LVT, and the
workload takes 26.6 mW. Of that, 12.2 mW is the banks (12.0 mW by the rule
of 1.5 mW a bank, and 0.18 mW in the wires of their pins) and 14.4 mW the
cells.

Targets
-------

The targets are goals of both sign-off configurations, the base and the
ECO of revision 1. Every limit of the specification holds as before.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Figure
     - Release 1.0.1 (r16)
     - Goal
   * - power on the workload
     - 26.6 mW
     - at most 25.3 mW
   * - cell area after layout, banks aside
     - 9,281.0 um2
     - at most 8,631 um2 (7% below, 9,281.0 x 0.93 = 8,631.3)
   * - hold cells (own cell report)
     - 3,484
     - at most 1,742

The power goal asks 1.3 mW of the 14.4 mW that the cells take, about 9%.

Measures
--------

Each measure names its cause in the breakdown and what it costs in slack.
Its gain was measured at global route, one measure after the other in the
order of the flow (run record r21), so that no gain is counted twice.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - ID
     - Measure and cause
     - Cost
   * - H1
     - Hold repair uses only the kit's hold buffers (``HB1xp67`` to
       ``HB4xp67``) in RVT. Release 1.0.1 used ``BUFx2`` and ``BUFx4``,
       because the ``*xp*`` pattern that bars weak cells barred these too.
       At the fast corner and a light load ``HB4xp67`` RVT gives 37.8 ps in
       the width of a ``BUFx4``, which gives 19.0 ps. Of the 1,810 chains
       of hold cells in release 1.0.1, 736 held one cell and 481 three or
       more.
     - Setup on the paths that take a hold cell, which the repair checks
       at the slow corner. Hold margins stay as they were.
   * - H2
     - At global route and on the routed design the hold repair adds cells
       only at ends below its margin. Release 1.0.1 also padded ends that
       met it narrowly (616 on the routed design, where no end missed),
       which added about 1,100 cells after the tree.
     - The margins stay at 10 ps after the tree and at global route and
       5 ps on the routed design, on top of the 8 ps hold uncertainty of
       the constraints. Sign-off hold at FF ends nearer the routed margin
       than in r16 (+11.0 ps).
   * - P1
     - Timing-driven placement, before and after the chains are stitched,
       weights nets by slack but leaves the netlist alone. Its repair
       passes added 658 um2 of buffers and sizes before any wire existed,
       and detailed placement repairs limits and setup again on placed
       wires.
     - Setup at placement, which the repair before the tree takes back.
   * - P2
     - Setup repair gives the slack beyond its margin to area and power,
       and power recovery after it (after the tree and after global route)
       sizes cells down, removes buffers that do not pay and swaps LVT to
       RVT where slack allows. It keeps 20 ps of setup slack above the
       flow's margin for the hold repair that follows. Port buffers and
       chain hop buffers are kept out of it.
     - Setup slack at SS above the margins. Sign-off setup at SS falls
       from r16's +61.9 ps.
   * - P3
     - Layout reads the kit's RVT libraries and LEF beside LVT and SLVT,
       for H1 and P2. Synthesis stays with LVT and SLVT. The RVT XOR2 and
       XNOR2 stay barred, because their fast view has an arc that the slow
       view lacks.
     - none of its own
   * - C1
     - A smaller root cell for the clock tree (``BUFx16f`` for ``BUFx24``)
       was tried. The root cell also starts every branch behind a clock
       gate, so the tree grew from 819 to 983 cells for no clock power
       gain, and the measure was dropped.
     - none (dropped)

The worst setup path of release 1.0.1 (+61.9 ps) lost 56 ps to clock
arrival: it launched behind a ROB row gate and a leaf buffer and was
captured behind the ROB's free-mask gate. That skew was left as it is. P2
spends slack only down to its margin, so the path's arrival sets how far
P2 goes on its own cone, and moving the gated branches would move every
row register of the ROB.

The shift mode is timed as before, and H1 and H2 apply to its paths too,
since hold repair runs with the test pins free.

Where the area stands
---------------------

The measures took the cell area 2% down, not 7%. What is left is held by
the function and the limits: the scan flops (649 um2 more than the flops of
synthesis), the logic of synthesis, one buffer at each port, and the
buffers that keep 241 nets within 32 loads and about 2,000 nets within the
150 ps transition limit. A synthesis for area and a denser placement gave
no gain (run record r21). The area goal stays open with its best figure.


Release 1.3: spare cells and revision 2
=======================================

Release 1.2 has no spare cells, so any later change, even of one gate,
needs new base layers, as revision 1 did. Release 1.3 puts spare cells
into the base, so that the chip team can mend small faults and add small
features by a change of metal and vias alone, and makes revision 2 that
way. The RTL, testbench, outline, pins, banks, grid and the flow of release
1.2 stay, and every limit and goal of release 1.2 holds.

Spare groups
------------

Spares come in groups. Each group holds what a typical small fix in this
block takes: a gate or two on a control path (most of the block's fixes
would be to the policy logic of the selector, the share check and the
register port), a register bit with its enable and reset, an extra input on
a read or select mux, and a buffer for a new long wire or for hold delay.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Cell (LVT)
     - Count
     - Use
   * - ``SDFHx1``
     - 1
     - register bit; the block's own scan flop, QN only
   * - ``NOR2x1``
     - 2
     - a data bit gated by reset (``~qn & ~reset``), the hold term of an
       enable mux, an AND of two inverted signals
   * - ``NAND2x1``
     - 1
     - gating, decode
   * - ``AND2x2``
     - 1
     - mask on a control path
   * - ``OR2x2``
     - 1
     - override on a control path
   * - ``AO21x1``
     - 1
     - enable mux of a register, OR of a new term into a read mux
   * - ``AO22x1``
     - 1
     - two-way select, one level of a read mux
   * - ``INVx2``
     - 1
     - polarity, since every flop gives QN only
   * - ``BUFx4``
     - 1
     - a wire of up to about 60 um, or hold delay on a new path
   * - ``TIELOx1``
     - 1
     - ties every input of the group

A group whose bin holds flops of the register port gets a second
``SDFHx1`` on ``cfg_clk``, which joins chain 15, so that the handshake
logic has a spare register bit of its own clock. A ``clk`` flop cannot
serve there by metal alone, since its clock and its chain would both
change.

A group is 11 cells and 1.22 um2 (``SDFHx1`` 0.36 um2 of it). Its gates are
LVT like the logic of synthesis, and its flop is LVT like every flop of the
block. The weakest sizes of the kit (``xp33``, ``xp5``) are left out, since
a spare must drive a new wire of unknown length.

The groups follow the logic. The core is cut into bins of 20 x 20 um from
its lower left corner, and each bin whose placed cells cover at least 10%
of it (40 um2) gets one group, at the centre of its cells' area. The block's
logic lies evenly over the core outside the banks: at global placement of
release 1.2 (build of r22) the full bins held 140 to 250 um2 of cells each,
and the bins beside the banks less. The groups therefore follow the data
flow as the units are placed (the selector and the share check in the
middle band, the queue's and the ROB's control next to their banks, the
register port on the west edge), and no bin is left out for being far from
revision 2. That placement gave 48 such bins, so the plan counts 48 groups,
528 cells and 58.8 um2. The count follows the rule on each build, and the
floorplan check reports it.

The reach of a kind is the largest distance, along x plus along y, from
the centre of any standard cell to the nearest spare of that kind, free or
used, on the final base layout. By the rule alone it can reach 30 um at a
core edge and 40 um in a corner bin without a group, since a bin with less
than 40 um2 of cells has none and the groups sit at their cells' centre,
not at the bin's. The bound is therefore 40 um, the distance across a bin
from corner to corner, and the floorplan check measures the reach of every
kind on the final layout against it. The ``cfg_clk`` flops serve only the
register port at the west edge, so their reach is taken over the cells of
that port's clock alone. A new wire of 25 um costs about 26 ps at the slow
corner with the aged derate (4.3 fF on a ``NOR2x1``), and a spare gate
put into an existing path about 80 to 100 ps with its two wires. A fix on
one of the block's tightest paths, the selector's fold and choose or the
share check, therefore needs that much slack there, which the base has only
on some of them.

Ties, clock and chains
----------------------

Each group's ``TIELOx1`` drives one net that reaches every input of the
group's gates and the flop's D. An input is freed by taking its wire off
that net and joining it to its new net, so only metal and via layers
change, and the tie cell stays for the inputs that remain. Tied low, the
gates hold still and the flop loads 0 on every edge, so they switch only
with the clock.

The spare flop is joined to ``clk`` before the tree is built, so the tree
builder puts it on a leaf near its group, and it takes ``scan_en`` and its
place in a chain like every other flop. A fix that uses it then changes
neither the tree nor the chains: its clock, scan enable and scan hop are
already wired, and only D and the loads of QN change. The spare flop runs
on the free clock, so a register of a gated group (a ``THREAD_CFG`` bit,
say) is built as an enable mux in front of D, which the equivalence check
proves against the gated register of the RTL as an enable.

Keeping repair and fill off
---------------------------

The spares are created after the first global placement by the stage
``3_2_spares``, which places each group by query at its bin's centre of
cells, in two rows of free sites clear of the taps, and marks them firm,
so that no later placement moves them and fill goes only around them. The
chains are stitched after it (stage ``3_3_stitch``), so the spare flops
take their places in them like every other flop. From there on every
stage marks the spare gates, the tie cells and the tie nets as not to be
touched, so repair neither sizes, buffers nor removes them. The spare
flops get the same mark only once the chains are ordered on the built
tree, because the tree builder and the chain order must be free to wire
them. The floorplan check compares every spare of the final layout with
the stage's list: kind, place, and for an unused spare every input on its
group's tie net.

Cost
----

The budget is 1.5% of the base's cell area, 136 um2 of release 1.2's
9,095.7 um2 (r22). The 48 groups take 58.8 um2, 0.65%. The power goal of
release 1.2 (at most 25.3 mW on the workload) stays, with 0.056 mW to spare
in r22. The spare flops cost clock power: a free-running ``SDFHx1`` takes
about 0.2 uW inside the cell on a constant D (the flops of r22's power
report with the least activity on free clocks), and its clock pin (0.49
fF) with 5 to 10 um of leaf wire 1.4 to 2.2 fF, 0.5 to 0.9 uW at 0.7 V and
800 MHz. The 48 flops then take 0.036 to 0.051 mW, before the leaf buffers
that they add to the tree, which leaves at most 0.02 mW of the goal. The
gates' leakage is a few nanowatts each. Sign-off measures the power of the
base with spares, and its record gives it against r22. The cell area goal
of release 1.2 stays missed, now with the spares on top, which the cell
report gives beside the total.

Revision 1 on the new base
--------------------------

The stage of revision 1 runs on the base with spares, with its goals (no
base cell moved, at most 70 added) and its frozen table. Its new cells are
legalized only against free sites, so they can land farther from their
targets than on a base without spares. The stage writes each new cell's
target, place and displacement and the worst slack at both corners of the
paths through it. It drives each override value with an ``INVx3``, uses
``SDFHx2`` for the new flops and takes each address bit to the read-back
decodes through a ``BUFx2`` of its own, so that none of the data pins it
drives passes the 150 ps transition limit in the flow's extracted timing.
On the base of release 1.6 it adds 51 cells (record r36).

Revision 2: no L2 flush
-----------------------

Revision 2 adds ``no_l2_flush``, bit 3 of each thread's ``THREAD_CFG``,
reset to 0, read and write. While it is set, the share check raises no
flush request for the thread. The hold from fetch on an L2 miss is
unchanged, and ``no_l2_hold`` still turns it off. ``ID.revision`` reads 2.
The cycle behaviour, with cases for a bit set or cleared in the middle of
a miss episode, is in the Khella-DU interface specification, sections Flush
request and Register map. In the RTL the bit is one more flop of the
thread's ``THREAD_CFG`` group, and the request flop takes::

    flush_req[t] <= l2_miss[t] & armed[t] & exhausted[t] & ~no_l2_flush[t]

while ``armed`` keeps its own equation, which does not read the request::

    armed[t] <= ~l2_miss[t] | (armed[t] & ~exhausted[t])

so a dropped request still uses up the episode's flush point. A core reset
sets ``armed`` and clears the registered miss, so the first flush point
after it starts a new episode.

Synthesis keeps every register in the polarity of the RTL, so each flop's D
is the RTL's next value and QN its inverse. The stage relies on that for
the taps below and checks it where a wrong guess would invert a port: the
request flop must reach ``evt_flush_req[t]`` through one inverter.

The metal-only ECO runs on the final database of revision 1 and uses these
spares:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Change
     - Cells, for each thread where marked
     - Spares
   * - register bit
     - a spare flop (per thread). The next value, ``NOR2(write data 3
       inverted, in reset)``, is the same for all four threads, and an
       enable mux ``AO21(enable, next, NOR2(enable, QN))`` takes the enable
       of the thread's ``THREAD_CFG`` clock gate, which is high on a write
       to the group and in reset
     - 4 ``SDFHx1``, 5 ``NOR2x1``, 4 ``AO21x1``
   * - flush mask
     - the bit in true polarity from QN (per thread), ORed into the
       ``armed`` term of the request's input. The request's D is the
       inverted OR of the late share terms and ``armed`` inverted, so the
       mask stays off the share check's late path. Where D is instead an
       AND of the late terms and ``armed`` through an inverter, as on the
       base of release 1.6, an ``AND2`` of that inverter's
       output and QN goes into the ``armed`` input. Where the input has
       another form, an ``AND2`` of the old D and QN takes the mask at D
     - 4 ``INVx2``, 4 ``OR2x2`` (or 4 ``AND2x2``)
   * - read-back
     - a four-way select of the bits by address bits 1:0 (three ``AO22``)
       and an OR into ``core_read_data`` bit 3 with the ``THREAD_CFG`` read
       decode of revision 1 (``AO21``). Address bit 0 comes in both
       polarities from two spare inverters on one tap of its true net,
       since its inverted net, a flop's QN, has too little transition to
       spare for a new wire
     - 3 ``AO22x1``, 1 ``AO21x1``, 2 ``INVx2``
   * - ``ID.revision`` 2
     - bit 13 of the read data takes the ``ID`` decode of revision 1, and
       bit 12 takes the tie cell that held bit 13 at 0
     - none (two wires swap)
   * - buffers
     - a spare buffer in front of a new flop's D, if hold asks for it, and
       one by the driver of a base net that the new wires take over the
       transition limit, which then drives the spare inputs on that net
     - 0 to 5 ``BUFx4``

That is 27 spares, 32 with the buffers, and about 70 nets rerouted: the 27
new outputs, the inputs that they join, the tie nets that lose pins and the
two read-data bits. The stage finds every base object by query (the
request flops, the clock gate enables, the write data and address flops,
and the decodes and nets that revision 1 added, by their names) and picks
each spare as the nearest free one of its kind to the pins it joins: the
flop first, then the gates in the order of the logic, each near its placed
neighbours. A spare is free when its output has no load and all its inputs
are on its tie net. Nothing is named by instance in advance.

Timing is closed with metal alone. No cell is added, removed, moved or
resized, fill included: the stage checks the list of cells, masters and
places before and after. The touched nets are routed by incremental global
and detailed routing. The stage reports the slack of every path through a
used spare at both corners. A hold miss at a new flop's D is mended with the
nearest free spare buffer, routed in the same way, and so is a base net
that the new wires take over the 150 ps transition limit at SS. A first
release run of revision 2 (run r25) found four such nets, among them the
core reset of revision 1 with eight loads and address bit 0, whose
inverted net had 17 ps of transition to spare. The shared next value and
the local address inverters came from it. A setup miss has no
metal-only fix but a nearer spare, so the stage stops on one rather than
guess. A first trial of the stage put the mask at D on all four threads,
as an ``AND2``, and missed setup by up to 28.5 ps on the request paths of
threads 1 to 3 (run record r24), which led to the mask on ``armed``.

The sign-off configuration of revision 2 holds the same limits and goals as
the others, a frozen table against revision 1's final database with base
layers, ports, pins, pin order, outline, placement and clock tree kept, and
goals of no cell added, removed, resized or moved and at most 100 nets
rerouted. Its equivalence and RTL checks compare it with the RTL of both
patches and that RTL's synthesis. The spares used are counted by the
floorplan check, against at most 32.

As built
--------

The build of release 1.3 (run r25, commit fd1324e) has 50 groups, three of
them with a ``cfg_clk`` flop: 553 spare cells and 62.3 um2, 0.68% of the
cell area. Every kind keeps within the bound of 40 um (table below). The
stage of revision 1 added its 42 cells with none moved farther than 21.5 um
from its target. Revision 2 (rebuilt at commit 563ee3c) used 27 spares in
eight groups near the register port and the share check, needed no buffer,
and rerouted 52 nets. The spare flops of threads 2 and 3 lie 47 and 42 um on
average from the cells they join, beyond the reach, because the nearer
groups' flops went to threads 0 and 1 (one flop a group). Through every used
spare the stage's own timing keeps at least 343.0 ps of setup at SS and 25.8
ps of hold at FF.

A fix that needs one spare in each of the four threads, as revision 2 did
with its flops, is bound by the fourth-nearest spare of the kind. The
floorplan check on the final layout (``make check-spares``) therefore also
gives, beside the reach, the largest distance from a cell to its
fourth-nearest spare of each kind, over the same cells and without a limit.
The base built from commit 87e5bb4 (run r27) and that of release 1.3 (run
r25, built at b7eb4d0) give the same figures, since both layouts are the
same up to detailed placement. Four spares of a kind that a group holds once
lie up to 56.1 um from a cell, past the 40 um bound, and the worst cell of
every kind is the input buffer of a scan port in a corner of the core. The
two ``NOR2x1`` of each group keep their fourth-nearest within 39.0 um, and
the three ``cfg_clk`` flops cannot give four. By these figures a register of four flops, one per thread, can need QN
wires of up to 54 um, near the 60 um at which case S3 of the design review
puts an ``SDFHx1`` over the transition limit, so such a fix takes a spare
buffer for each far QN (integration notes, section Spare cells). The spare
plan of release 1.3 is kept. A second flop in each group would bring the
fourth-nearest flop near the 39.0 um of the ``NOR2x1`` pair, but it adds
clock power to a goal that is already missed, and the worst cells are scan
port buffers in the corners, where a fix is unlikely.

.. list-table:: Reach by kind on the final base layout, run r27 (commit 87e5bb4)
   :header-rows: 1
   :widths: 46 12 20 22

   * - Kind
     - Spares
     - Nearest (um)
     - Fourth-nearest (um)
   * - ``SDFHx1`` on ``clk``
     - 50
     - 28.6
     - 54.3
   * - ``NOR2x1``, two a group
     - 100
     - 29.4
     - 39.0
   * - ``NAND2x1``
     - 50
     - 30.1
     - 55.8
   * - ``AND2x2``
     - 50
     - 30.4
     - 56.1
   * - ``OR2x2``
     - 50
     - 28.2
     - 53.9
   * - ``AO21x1``
     - 50
     - 28.5
     - 54.2
   * - ``AO22x1``
     - 50
     - 28.9
     - 54.6
   * - ``INVx2``
     - 50
     - 29.3
     - 55.0
   * - ``BUFx4``
     - 50
     - 29.6
     - 55.3
   * - ``SDFHx1`` on ``cfg_clk``, over the 102 cells of the register port
     - 3
     - 20.1
     - none

With the spares the power on the workload is above the goal of release
1.2 (record r24): the spare flops take 0.051 mW, and the tree, which the
tree builder grows on every placement with the spares in, takes the rest.


900 MHz grade
=============

The chip will also be offered with the core clock at 900 MHz (1.111 ns).
The block for that grade is a new full-mask hardening of the latest
function, which is the RTL and testbench with the patches of revisions 1
and 2, and it must drop into the core in place of the 800 MHz block. The
outline, the pins and their order, the banks and their places, the grid and
the spare plan therefore stay as they are. No line of the RTL, the
testbench or the two patches changes, and the 800 MHz base and its
revisions stay as built. The limits are those of the 800 MHz block with
``clk`` at 1.111 ns and each functional port budget at the same share of
the period (``signoff/khella_du_g900.limits.toml``). The grade has these
goals of its own:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Goal
     - Limit
     - Derivation
   * - power on the workload
     - at most 27.6 mW
     - the banks' fixed 12.2 mW, the cells' 13.25 mW of run r25 times
       900/800, and 2% for the leakage of faster cells
   * - cell area after layout
     - at most 9,650 um2
     - 5% over the 9,189.4 um2 of the base of release 1.3 (r25)
   * - hold cells (own cell report)
     - at most 1,742
     - as in releases 1.2 and 1.3
   * - spares (own floorplan check)
     - one group per 20 um bin of placed logic, reach at most 40 um
     - the spare plan of the 800 MHz block on the grade's own placement,
       with the fourth-nearest distance reported (review H8); a metal fix
       is drawn for each grade

This section was written before any synthesis or layout at the new period.
Its timing figures come from a timing session of our own, outside the
repository, called the scratch session below. It read the routed base of
commit 87e5bb4, which is the base of release 1.3.1 as ``make`` builds it,
with the database and parasitics of its final stage. The functional SDC was
copied with the period set to 1,111 ps and every port budget scaled to its
share, and the base was timed at SS with the grade's derates. That base has
the function without the revisions. Revision 1 adds a mask gate between each
miss event and the fetch picks, and revision 2 a NOR on the flush request
(sections Revision 1 and Revision 2 above). The session reads the flow's own
parasitics, which put the worst path of the base at +29.2 ps at 1.25 ns
where sign-off's extraction gave +43.7 ps in run r25, so its slacks are
about 15 ps pessimistic against sign-off.

Timing at 1.111 ns
------------------

A register path now has 1,111 - 35 = 1,076 ps, or 958 ps of library delay
at the 1.1235 late derate. A count of stages does not predict these paths
(the worst has 29 stages and about 34 ps a stage), so the grade judges its
paths from the timer alone (review H7). On the scratch session the
base misses by 109.8 ps, with 1,021 failing endpoints and -25.6 ns of total
negative slack. Every register path lost 139 ps against 1.25 ns, and a port
path 139 ps less the cut in its budget.

The table gives the worst path of each group, found by timing every
endpoint from each unit's registers and each bank. *Stages* counts the
cells after the launching flop or bank. *Clock lost* is the launch clock's
arrival less the capture clock's, after the credit for their common path,
so a positive figure is time that the clock takes from the path. *Buffers*
are repair buffers on the data path. *Needs* is what the group must gain to
meet the flow's setup margin of 10 ps.

.. list-table:: Worst path of each group, scratch session on the base of
   commit 87e5bb4 at 1.111 ns, SS with the grade's derates (ps)
   :header-rows: 1
   :widths: 17 31 8 6 7 9 7 15

   * - Group
     - Worst path
     - Slack
     - Stages
     - Clock lost
     - Buffers
     - Needs
     - Cause
   * - fetch reports to the selector
     - ``fetch_done_tid_q[1]`` to ``u_thread_select.fetch_valid[1]``
     - -109.8
     - 29
     - 12.1
     - none
     - 120
     - depth of the fold and choice, 256 ps of it in RVT cells
   * - dispatch counts to the selector
     - ``u_dispatch.a_tid[1]`` to ``u_thread_select.fetch_valid[1]``
     - -94.8
     - 25
     - 26.9
     - none
     - 105
     - the same cone
   * - share check
     - ``u_share.under_2[0][0][3]`` to ``u_share.room_q[0][0][0]``
     - -103.1
     - 23
     - 38.2
     - none
     - 113
     - depth, 299 ps in RVT cells
   * - queue to the share check
     - ``u_uop_queue.class_q[1][7]`` to ``u_share.room_q[2][0][0]``
     - -98.5
     - 29
     - 33.8
     - none
     - 109
     - depth
   * - free lists to the share check
     - ``u_fp_free_list.count_q[4]`` to ``u_share.room_q[2][1][0]``
     - -93.2
     - 28
     - 47.4
     - 39
     - 103
     - depth and distance
   * - flush events to ROB control
     - ``flush_drained_q[0]`` to ``u_rob.rows_free_q[3]``
     - -100.3
     - 30
     - 59.7
     - none
     - 110
     - depth and clock arrival
   * - ROB control
     - ``u_rob.g_row[39].thread_q[0]`` to ``u_rob.rows_free_q[3]``
     - -97.4
     - 28
     - 62.4
     - none
     - 107
     - depth and clock arrival
   * - retire to ROB control
     - ``u_retire.read_head_slot_q[0]`` to ``u_rob.free_mask_q[59]``
     - -88.6
     - 24
     - 54.4
     - 77
     - 99
     - clock arrival and distance
   * - flush events to the retire pick
     - ``flush_drained_q[0]`` to ``u_retire.read_bank_take_q[1]``
     - -67.1
     - 28
     - 43.4
     - 76
     - 77
     - depth and distance
   * - flush request
     - ``u_share.use_count[2][0][2]`` to ``u_share.flush_req[3]``
     - -67.8
     - 20
     - 50.5
     - none
     - 78
     - depth, and revision 2 adds a gate here
   * - queue and free lists
     - ``u_uop_queue.class_q[3][4]`` to ``u_fp_free_list.count_q[6]``
     - -52.9
     - 26
     - 28.5
     - 49
     - 63
     - depth and distance
   * - free lists to the queue
     - ``u_fp_free_list.count_q[4]`` to ``u_uop_queue.class_q[2][3]``
     - -25.4
     - 21
     - 46.6
     - 86
     - 35
     - distance
   * - queue control
     - ``u_uop_queue.head[2][0]`` to ``u_uop_queue.class_q[2][7]``
     - -17.6
     - 20
     - 38.0
     - none
     - 28
     - depth
   * - retire
     - ``u_retire.read_row_q[7]`` to ``u_retire.ret_old_tag[23]``
     - +2.5
     - 18
     - 43.6
     - 104
     - 8
     - distance to the ``ret_`` registers
   * - dispatch to the ROB's row clock gates
     - ``u_dispatch.rob_wr_valid`` to the enable of
       ``u_rob.g_row[9].u_row_gate``
     - +3.4
     - 17
     - 93.2
     - 42
     - 7
     - a gate's enable is checked at the gate, ahead of its flops
   * - to the ROB banks' read address
     - ``flush_drained_q[0]`` to ``u_rob.u_bank_2`` ``raddr_in[4]``
     - -75.0
     - 27
     - 58.1
     - none
     - 85
     - depth, clock arrival and 50 ps of bank setup
   * - to the queue banks' read address
     - ``u_uop_queue.class_q[1][0]`` to ``u_uop_queue.u_bank_2``
       ``raddr_in[3]``
     - +3.2
     - 22
     - 21.2
     - 44
     - 7
     - 50 ps of bank setup
   * - to the queue banks' write data
     - ``dec_tid_q[0]`` to ``u_uop_queue.u_bank_3`` ``wdata_in[2]``
     - +61.1
     - 15
     - 34.2
     - none
     - none
     -
   * - ROB banks' read data to retire
     - ``u_rob.u_bank_3`` ``rdata_out[23]`` to
       ``u_retire.ret_event_fp_free[1]``
     - +199.2
     - 11
     - 33.2
     - none
     - none
     - 256.6 ps of bank clock to output
   * - queue banks' read data to dispatch
     - ``u_uop_queue.u_bank_0`` ``rdata_out[35]`` to ``u_dispatch.b_data[35]``
     - +715.2
     - 0
     - 25.0
     - none
     - none
     - 256.6 ps of bank clock to output

Dispatch itself keeps +155.1 ps, the register port's core side +206.6 ps
and the crossings more than 900 ps. The selector and the share check lose
time to logic depth, not to wire: their worst paths carry no repair buffer
and 3.6 to 6.1 ps of net delay. The ROB paths lose the most to clock
arrival. They launch late (261 to 274 ps), from row registers behind the
row clock gates or from flops on deep branches of the tree, and are
captured behind the ROB's free-mask gate (200.7 ps plus 10.5 ps of common
path).

The worst path of the base at 1.25 ns is the same as at 1.111 ns,
``fetch_done_tid_q[1]`` to ``u_thread_select.fetch_valid[1]`` (+29.2 ps in
the scratch session, +43.7 ps at sign-off in run r25). It launches at 259.1
ps and is captured at 208.0 ps plus 39.0 ps of common path, so it loses
12.1 ps to clock arrival, not about 56 ps. That figure belongs to the worst
path of release 1.0.1 (run record r20), ``u_rob.g_row[42].exc_q[13]`` to
``u_rob.rows_free_q[3]``. On this base that path loses 50.4 ps and has
-68.8 ps at 1.111 ns.

Port budgets
------------

Each functional port budget keeps its share of the period, so the time
left inside the block shrinks with the period less the budget. The table
repeats the derivation of section Timing margins (period less 35 ps of
uncertainty, the outside delay and 30 ps of port-register skew, then
divided by the late derate) and gives the worst port path of the base.

.. list-table:: Port budgets at 1.111 ns, with the worst port paths of the
   scratch session on the base of commit 87e5bb4 (ps)
   :header-rows: 1
   :widths: 20 9 17 12 12 14 16

   * - Interface
     - Edge
     - Outside delay
     - Left at the port
     - Library delay left
     - Worst input path
     - Worst output path
   * - decode
     - north
     - 444.4 (40%)
     - 601.6
     - 535.5
     - +353.8
     - +354.6
   * - fetch steering
     - north
     - 497.7 (44.8%)
     - 548.3
     - 488.0
     - +362.3
     - +291.7
   * - rename/map
     - east
     - 555.5 (50%)
     - 490.5
     - 436.6
     - +281.8
     - +78.9
   * - issue-queue credits
     - east
     - 497.7 (44.8%)
     - 548.3
     - 488.0
     - +272.7
     - no output
   * - completion
     - south
     - 604.4 (54.4%)
     - 441.6
     - 393.1
     - +209.4
     - no output
   * - retire
     - south
     - 444.4 (40%)
     - 601.6
     - 535.5
     - no input
     - +341.3
   * - miss and branch events
     - south
     - 555.5 (50%)
     - 490.5
     - 436.6
     - +268.3
     - +235.5
   * - register port
     - west
     - 4,000 (40% of 10 ns)
     - 5,935
     - 5,283
     - +5,799.7
     - +5,747.0

Every edge keeps at least 78.9 ps, so the port budgets need no means of
their own. The tightest path is the rename/map output ``ren_uop[186]``,
which leaves its register in dispatch near the block's centre and reaches
the east pins through three buffers (223 ps). The completion inputs keep
209.4 ps with a hold buffer of about 121 ps at SS on each, which the
minimum input delay of 0 asks for at FF. The port registers may sit up to
5% of the period (55.6 ps) from the mean clock arrival, and r25 used 14.1
ps of the 62.5 ps allowed at 1.25 ns.

Means
-----

Each means was judged on the same base and session. The swaps below were
made on the loaded base in place, with no cell moved and nothing written
back, so they show what the netlist of release 1.3.1 can reach and not
what a new synthesis will give.

.. list-table:: Means and their expected gain, scratch session on the base of
   commit 87e5bb4 at 1.111 ns
   :header-rows: 1
   :widths: 22 44 34

   * - Means
     - Figures
     - Expected gain and cost
   * - synthesis at 1,111 ps
     - At 1.25 ns synthesis met its own layout estimate with 5 ps to spare
       and left 2,657 SLVT cells (4.7%), of which layout kept 143 (0.2%,
       own cell report on the base DEF). Power recovery turned 69.1% of
       the cells to RVT.
     - It carries the SLVT below. No gain from restructuring is counted.
   * - SLVT on the failing cones
     - Every logic cell whose output had less than 30 ps of setup slack was
       swapped to its SLVT twin, which has the same footprint, until none
       was left (flops, clock cells and hold cells kept). 8,112 swaps left
       8,255 SLVT cells, 12.4% of 66,672. With only the cells below 0 ps,
       5,341 swaps gave 8.2%.
     - Worst slack rises from -109.8 to +15.4 ps with no failing endpoint.
       It costs no area and leaves hold at FF as it was (+11.2 ps, 388 and
       then 389 ends under 20 ps). Leakage rises 0.10 mW at TT and 0.59 mW
       at SS 100 C.
   * - useful skew
     - A bound over the worst register-to-register slacks below 160 ps
       (5,694 registers), each clock moved by at most 30 ps, then 60 ps.
     - Worst slack rises from -109.8 to -79.7 ps at either bound. One
       register falls under the 5 ps hold margin at FF.
   * - power recovery kept off the failing cones
     - All 45,338 RVT cells but the hold cells swapped back to LVT.
     - Worst slack rises to -100.0 ps and total negative slack from -25.6
       to -16.4 ns. Hold at FF falls to +0.2 ps, with 4,349 ends under 20
       ps.
   * - placing the selector and the share check
     - Placement put the selector at about (51, 60) um beside the
       fetch-report flops, and the share check at (20, 78) um. Their worst
       paths carry no repair buffer. The free lists, at (18, 31) and (37,
       19) um, feed the share check, the queue and the ROB through one or
       two buffers of 33 to 87 ps.
     - None on the selector or the share check. Up to about 40 ps on the
       free-list groups, which SLVT already closes.

SLVT is the means that carries the grade. At SS the kit's SLVT cells are
14 to 22% faster than LVT (``INVx1`` 16.3 against 13.7 ps, ``AO21x1``
25.1 against 20.1 ps, at 20 ps of input slew and 1.44 fF), and RVT is 22
to 33% slower than LVT. The price is leakage. In the kit's Liberty at SS
and 100 C an SLVT cell leaks 6.4 times its LVT twin (``NAND2x1`` 7.2 nW
LVT, 46.3 nW SLVT and 1.0 nW RVT, ``SDFHx1`` 25.3 nW and 161.6 nW), and
at TT and 25 C, the corner of the power goal, 10 times. Summed from the
Liberty over the base's cells, the swaps add 0.59 mW to the 0.43 mW of SS
and 0.10 mW to the 0.04 mW of TT. The SLVT cells also have 3 to 4% more
input capacitance.

Useful skew helps less than the clock arrival of the ROB paths suggests.
The bound stops at -79.7 ps for a 30 ps and a 60 ps limit alike, because
``u_rob.g_thread[2].second_row_r[2]`` feeds itself in one cycle at -79.2
ps and no clock move can help a path from a register to itself. Its
solution clocks 77 registers up to 30 ps earlier, the fetch-report flops
among them, which stay within the port rule. A register clocked 30 ps
earlier at SS moves about 17 ps at FF (mean clock arrival 135.5 ps at FF
against 232.5 ps at SS in the base's final clock report). The moved
registers keep 13 to 67 ps of hold on their outgoing paths at FF, so one
of them falls under the 5 ps margin of the routed repair. The base has
+10.9 ps of hold at FF at sign-off (r25, +11.2 ps in the scratch session)
and 691 hold cells against the goal of 1,742, so the hold cost is a few
cells.

Power recovery must stay, because dropping it gains little setup and
spends the hold margin. It must not undo the SLVT on the cones, so the
grade keeps recovery away from cells whose paths have less than 30 ps.

The plan for the first build is therefore synthesis at 1,111 ps with LVT
and SLVT as now, repair allowed to use SLVT on logic, and recovery kept
off the failing cones. Useful skew is held back for paths that still miss
after routing. Placement needs no region for the selector or the share
check.

How the flow takes the period
-----------------------------

The grade uses the same SDC files as the 800 MHz block. The functional SDC
will take the core period from the variable ``CLK_PERIOD_PS`` and write
each functional port budget as a share of it in thousandths, rounded up
to 0.1 ps so that none is easier than its share (review H1): 400 for
decode, retire and the scan pins of chains 0 to 14, 448 for fetch steering and issue-queue
credits, 500 for rename/map and events, and 544 for completion. The bounds
of the register-port crossing and of the resets become one core period, in
the shift SDC too. The register port keeps 40% of the 10 ns ``cfg_clk``,
and the shift clocks stay at 10 ns. Without the variable the period is
1,250 ps, and the shares give exactly 500, 560, 625 and 680 ps, so
the constraints of the 800 MHz block read as before and its views and
recorded figures do not move.

One make variable feeds every reader. The grade's make target exports
``CLK_PERIOD_PS=1111``, and the 800 MHz targets leave it unset.
The SDC itself reads it from the environment, so synthesis, placement,
the clock tree, repair and the views time one clock, and make adds it to
the input stamps of synthesis and of every stage, so that a change of the
period rebuilds them. The grade's sign-off configuration,
``signoff/khella_du_g900.toml``, sets it on each of its two modes with
``vars = { CLK_PERIOD_PS = "1111" }``, which the sign-off command passes
as a Tcl and an environment variable. The modes and the goals therefore
move out of the shared sign-off settings into each configuration, and the
shared file keeps the banks, scan, power feed and crossings.

The grade builds in its own folder, ``build/g900/``. Its target copies the
project with the patches of revisions 1 and 2 applied, as the build of
revision 2 does in ``build/eco2/src``, runs synthesis and every layout
stage on that copy, and writes its views to ``views/g900/``. Two settings
of the layout differ for the grade: repair may use SLVT on logic, which
every stage bars today, and power recovery leaves the failing cones alone.
The make target passes ``FLOW_GRADE=g900``, and ``flow/config.tcl`` sets
these two for that grade alone, so the 800 MHz stages keep their settings.

Power and area
--------------

Power is expected to rise with the clock and little else. The cells' power
scales with the frequency, since the workload switches the same nets per
cycle, and the banks count at their fixed figure.

.. list-table:: Expected power on the workload, from run r25 and the scratch
   session's swaps (mW)
   :header-rows: 1
   :widths: 52 16 32

   * - Part
     - Power
     - Source
   * - banks at 1.5 mW each
     - 12.00
     - the rule of the specification
   * - wires of the bank pins
     - 0.22
     - r25's 0.197 mW times 900/800
   * - cells
     - 14.91
     - r25's 13.25 mW times 900/800
   * - leakage of the SLVT swaps at TT
     - 0.10
     - Liberty, 8,112 swaps
   * - input capacitance of the SLVT cells
     - 0.02
     - estimate, 3 to 4% on the 0.49 mW that these cells took in r25
   * - larger cells from synthesis and repair at 1.111 ns
     - 0.10 to 0.20
     - estimate
   * - total
     - 27.35 to 27.45
     - goal at most 27.6

The last estimate rests on the size of the failing cones. The cells below 0
ps take 590.7 um2 and those below 30 ps 901.1 um2 on the base. If a third
of the latter grow by one drive step (about 40% each), that is about 120
um2 and 0.1 mW with their loads.

.. list-table:: Expected cell area after layout (um2)
   :header-rows: 1
   :widths: 60 16 24

   * - Part
     - Area
     - Source
   * - base of release 1.3
     - 9,189.4
     - r25, own cell report
   * - revision 1, 42 cells
     - 5.7
     - r25
   * - revision 2, four flops and about ten gates
     - 2.2
     - estimate
   * - SLVT swaps
     - 0
     - same footprints
   * - larger cells at 1.111 ns
     - about 120
     - estimate as above, at most 360 if every cell below 30 ps grows
   * - total
     - about 9,320
     - goal at most 9,650

Synthesis at the tighter clock may size more than this estimate, and the
first synthesis will tell. Hold cells should stay near the 691 of the base,
since the SLVT swaps leave hold at FF as it is and the skew above costs a
few. The spare plan keeps its rule, so the groups follow the placed logic
as on the 800 MHz block and the floorplan check counts them and measures
their reach against 40 um. A spare gate put into a path still costs 80 to
100 ps at SS, which fewer paths have at 1.111 ns. Insertion delay (269 ps
in r25) does not depend on the period.

Paths at the limit of the RTL
-----------------------------

No path was found that the locked RTL cannot close at 900 MHz. With the
SLVT swaps every group meets, and the nearest to the RTL's own limit are
these, all in the scratch session with the swaps:

- ``u_rob.g_row[39].thread_q[0]`` to ``u_rob.rows_free_q[3]`` keeps +15.4
  ps. It is limited by its flops, which the flow keeps out of SLVT, and by
  the 62 ps that it loses to clock arrival.
- ``u_rob.g_thread[2].second_row_r[2]`` feeds itself at -79.2 ps on the
  base, so no clock skew can help it. With the swaps its worst input path
  has +58.3 ps.
- ``u_share.flush_req`` keeps +31.4 ps. Revision 2's NOR costs about 20
  ps there, unless synthesis puts the mask on the ``armed`` term as the
  ECO of revision 2 did.
- The mask gates of revision 1 sit on paths from the miss-event flops,
  which keep at least +357 ps at 1.111 ns on the base.

These figures rest on the base's netlist and placement, without the
revisions, and on the flow's extraction. Not run: synthesis, layout,
sign-off or power at 1.111 ns, the shift mode (its clocks stay at 10 ns,
but its reset and crossing bounds follow the period, so every trial times
it, review H3), setup at FF (r25's +405.9 ps at 1.25 ns leaves about +267 ps),
and crosstalk.


As built
--------

The first layout (record r30) took the plan as written: synthesis at
1,111 ps, SLVT allowed to repair, recovery keeping 30 ps, no useful skew.
It closed without a second means. In run r31 (commit c9bef6b) the grade has
+37.5 ps of setup at SS and +10.5 ps of hold at FF in its sign-off, 6.2%
SLVT after layout, 9,144.2 um2 of cells, 901 hold cells, an insertion delay
of 274 ps, 48 spare groups within 37.7 um, and an abstract equal to the
base's past its first line. Its sign-off ended open only on the mutant
check's tool row (25 of 30 caught), with 27.08 mW on the workload at 1.111
ns against the goal of 27.6 mW and a static drop of 1.05% (record r31).
Run r28 of commit 94e4795 had built the same layout, and its sign-off was
cut short by the machine's memory (record r28).

Portrait derivative
===================

A later core has an upright slot for this block, about 1.3:1 in height over
width. The derivative for that slot is the 800 MHz block with the die of
the base turned by a quarter, 126.90 um wide and 163.35 um high (20,729
um2, against the goal of at most 20,730 um2). Every interface keeps its
side: decode and fetch on the north edge, rename/map and the issue-queue
credits on the east, completion, retire and the miss and branch events on
the south, and the register port, clocks, resets and scan pins on the west.
It has the function of the latest revision, which is the RTL and testbench
with the patches of revisions 1 and 2 applied to a copy, as the 900 MHz
grade has. Its ports, clocks, modes, constraints and limits are those of the
800 MHz block (``signoff/khella_du_tall.limits.toml``). No line of the RTL,
the testbench or the two patches changes, and the base, its revisions and
the grade stay as built.

The same scripts build it. ``make tall`` runs the flow with ``FLOW_OUTLINE``
set to ``tall``, which reads ``flow/outline_tall.tcl`` after the common
settings, under ``build/tall``. Outline, pins, banks, grid and spares are
placed anew from the same rules. The sign-off configuration freezes the
ports against the base's final database. Pins and outline are not frozen,
because the derivative goes into another slot and the chip takes its own
abstract.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Goal
     - Limit
     - Derivation
   * - power on the workload
     - at most 25.96 mW
     - the base's 25.449 mW (run r31) and 2% for the longer wires between
       the edges
   * - cell area after layout
     - at most 9,373 um2
     - the base's 9,189.4 um2 (run r31) and 2%
   * - hold cells (own cell report)
     - at most 1,742
     - as for the base
   * - spares (own floorplan check)
     - one group per 20 um bin of placed logic, at most 1.5% of cell
       area, reach at most 40 um
     - the base's spare plan on the derivative's own placement
   * - floorplan (own floorplan check)
     - width, height and ratio of the outline, starting utilization, pin
       sides and pitch, bank orientation and keep-outs, scan chains
     - as for the base, with the outline of ``flow/outline_tall.tcl``

These goals replace release 1.2's (25.3 mW and 8,631.3 um2) for this
outline, as the grade's goals do for the grade. Run r31 is the sign-off of
release 1.3.1, whose base gave the figures of release 1.3 (run r25) again.

The figures below were worked out before any trial layout. Those marked
scratch come from the derivative's flow run of commit 7fa128f up to
detailed placement (``make tall-place``), timed at SS with the aged derate
on estimated wires and ideal clocks, against the 800 MHz base's own
detailed placement in the build of run r31 (commit c9bef6b), timed the same
way. They are estimates: the
clock tree, the repairs after it and sign-off's extraction all move them.

Outline
-------

The core is 122.58 by 159.03 um inside the 2.16 um margin, which is 2,270
sites of 0.054 um by 589 rows of 0.27 um, and it has the base's area
(19,494 um2). The synthesized netlist of revision 2 with its flops counted
as scan flops takes 8,151.4 um2 of cells and 1,872.6 um2 of banks, so the
starting utilization is 51.4%, within the 2.5 points of 53% that the
floorplan check allows, as for the base. The ratio of height over width is
1.297 for the core and 1.287 for the die.

Pins
----

The north and south edges now take their interfaces on 126.90 um instead
of 163.35 um, and the east and west edges have 163.35 um.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 12 14 14 16

   * - Edge
     - Interfaces
     - Pins
     - Layers
     - Tracks
     - Tracks used
     - Mean pitch (um)
   * - North
     - ``dec_``, ``fetch_``
     - 309
     - M5, M7
     - 4,625
     - 6.7%
     - 0.33
   * - East
     - ``ren_``, ``iq_``
     - 374
     - M4, M6
     - 5,955
     - 6.3%
     - 0.37
   * - South
     - ``cmp_``, ``ret_``, ``evt_``
     - 326
     - M5, M7
     - 4,625
     - 7.0%
     - 0.32
   * - West
     - ``cfg_``, clocks, resets, scan
     - 113
     - M4, M6
     - 5,955
     - 1.9%
     - 1.23

Tracks are the edge length over the pitch of each of its two layers (0.048
um on M4 and M5, 0.064 um on M6 and M7). The mean pitch is the edge less
the 12 um kept clear at each corner, over the pins. Pins of one layer must
stand at least one track apart, so each edge could take more than ten
times the pins that it has. The pin placer groups each interface near its logic, as
for the base, by wire length rather than one decode lane above each bank
(the base's decode pins lie from x = 44 to 89 um). In the scratch run the
decode pins lie from x = 44 to 83 um at 0.13 um on average, with the fetch pins west of them (23 to 45 um). On
the south edge the ``ret_`` pins lie from 46 to 83 um and the ``cmp_`` pins
from 52 to 95 um, among them, and the ``evt_`` pins spread from 12 to 93
um. On the east edge the ``ren_`` pins run from 12 to 141 um, with the
``iq_`` pins near y = 109 um, and on the west edge ``clk`` is at the middle
(y = 81.7 um), with ``rst_n`` and the scan pins below it and the ``cfg_``
pins along the whole edge. The order along each edge is the placer's and
is given by the derivative's abstract.

Pins keep 12 um from each corner, where the base keeps 4 um. A port buffer
stands beside its pin, and in the corners of this outline the placer
leaves the spare bins empty. In the first scratch run a scan input buffer
at the south-west corner lay 45.4 um from the nearest spare group, over the
40 um reach. With 12 um the worst reach is 38.2 um.

Banks
-----

The four queue banks stay in a row along the north edge and the four ROB
banks along the south edge, upright, in mirrored pairs whose pins face a
16.64 um channel, each bank in the 9 um gap between a VDD and a VSS pad
column. The rule that places them is unchanged. The VSS bump columns inside
the 126.90 um die are at x = 0, 50 and 100 um. A pair needs 33.36 um, so
only the columns at 50 and 100 um can carry one, and the banks take the
same x positions as in the base.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Band
     - y (um)
     - First pair
     - Second pair
     - Channels
   * - Queue (north)
     - 131.76 to 159.76
     - 33.32 to 66.68
     - 83.32 to 116.68
     - 41.68 to 58.32, 91.68 to 108.32
   * - ROB (south)
     - 2.16 to 30.16
     - 33.32 to 66.68
     - 83.32 to 116.68
     - 41.68 to 58.32, 91.68 to 108.32

The west band edge lies 31.16 um and the east band edge 8.06 um from the
core edges. The east strip beside the last bank of each band is 7.06 um
wide outside the halo, and the spare group of its bin moves into the
nearest row wide enough (``flow/spares.tcl``).
The bands stand 101.60 um apart, against 64.88 um in the base, so every
path between them is 36.7 um longer. The queue band's top edge is 1.43 um
below the core edge, within the 2.2 um that the floorplan check allows.

Each bank keeps an M9 strap of each rail over the two ends of its supply
pins. The ROB band meets the bumps as in the base: the VDD pads at y = 25
um cover its top 13 um and the VSS pads at y = 0 its bottom 6 um. In the
queue band the VSS pads at y = 150 um cover 16 um of the banks (142 to
158), and the VDD pads at y = 125 um only their lowest 1.24 um, since the
next VDD row (y = 175 um) lies outside the die.

Timing
------

These are the worst setup paths of each class that crosses the die, at 1.25
ns with the aged derate, in the scratch placements. Distance is the
Manhattan distance between the start and end points of that path.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Class
     - Base slack (ps)
     - Base distance (um)
     - Derivative slack (ps)
     - Derivative distance (um)
   * - decode ports into the queue
     - 565.8
     - 42.9
     - 588.6
     - 26.4
   * - queue banks to dispatch
     - 873.9
     - 132.5
     - 897.2
     - 91.2
   * - dispatch to the ``ren_`` ports
     - 235.2
     - 149.2
     - 247.7
     - 97.9
   * - into the ROB banks
     - 71.6
     - 114.4
     - 34.3
     - 125.1
   * - ``cmp_`` ports into ROB status
     - 421.6
     - 11.5
     - 405.0
     - 27.1
   * - ROB banks to retire
     - 339.8
     - 110.6
     - 375.2
     - 169.3
   * - retire to the ``ret_`` ports
     - 472.3
     - 28.9
     - 499.6
     - 17.4
   * - ``evt_`` ports in
     - 422.6
     - 86.8
     - 360.0
     - 78.6
   * - free lists out
     - 25.6
     - 34.6
     - 19.7
     - 36.8
   * - thread selector (the derivative's worst)
     - 18.7
     - 14.5
     - 9.6
     - 10.0
   * - share accounting (the base's worst)
     - 16.7
     - 13.1
     - 12.3
     - 5.6

Most crossing paths keep hundreds of picoseconds, because a port budget or
a macro's clock-to-output leaves them a short logic depth, so the 36.7 um
between the bands does not bind them. The ``evt_`` inputs lose 63 ps and
keep 360 ps, as their flops now lie up to 79 um from their pins. The ROB
read address (``flush_drained_q`` through retire's pick into ``raddr_in``
of a ROB bank) keeps only 34.3 ps, 37 ps less over 11 um more, since the
pick logic now lies farther from the south band. After the tree its slack
also moves with the banks' clock arrival against that of the flops. In the
routed base it had about +64 ps at 1.25 ns (-75.0 ps at 1.111 ns in the
timing table of section 900 MHz grade), 7.6 ps less than here, so we
expect about +27 ps, and we watch it after the tree beside the selector and
the share check. The worst paths of the block stay
local: the thread selector's one-cycle loop and the share check, 10 um or
less long, lose 4 to 9 ps to a placement that packs them differently. The
base's placement had +16.7 ps here and it closed at +43.7 ps in sign-off
(run r31), so we expect the derivative to close with its first layout, at
about +35 ps. If it does not, the paths show where.

Clock
-----

The root stays at the middle of the west edge (y = 81.7 um), and the trunks
run on M5 to M7. The die is 36.45 um narrower and 36.45 um taller, so the
farthest sink lies about 125 um east and 79.5 um north or south of the
root, 204 um away, against 161 um and 61 um (222 um) in the base. The tree
therefore spends a little less wire, more of it on the vertical layers M5
and M7. The base's insertion delay was 269 ps at SS with the late derate
(run r31), so we expect 260 to 270 ps against the limit of 350 ps.

Power grid and IR drop
----------------------

The grid and the bump map are unchanged, and the power grid script writes
the feed points of the new outline (``build/tall/power_sources.toml``),
which the derivative's sign-off configuration carries. Each bank is still
counted at 1.5 mW (2.1 mA). The queue banks now draw VDD along their M9
strap from the pad at y = 125 um, which covers only their lowest 1.24 um,
over up to 26.8 um, against 22 um in the base. On the budget of section
Drop budget, and with the bank's load spread along the strap, the M9
segment to a bank grows with the square of that run, from 3.4 to about 5.0
mV, and a bank's path from about 7 to 8.6 mV. We give the bank path 9 mV
here, within the 14 mV of the limit, and read the drop at the north ends of
the queue banks in the first layout. The cells above the top row of VDD
pads (y = 133 to 161 um) are fed from one end over up to 28.2 um of M9,
about 1.65 mV against 0.6 mV midway between pad rows, so a cell's path
comes to about 2.95 mV, within its 3.2 mV. The base measured 1.01% (run
r31), so we expect about 1.25% against the limit of 2%.

Spares
------

The 20 um bins of the spare plan start at the core's corner, so on the
derivative's core they would leave a column 2.58 um wide along the east
edge. It never reaches the 10% fill that earns a group, and a cell in an
east corner could then lie 2.58 + 20 + 10 + 10 = 42.6 um from the nearest
group (finding V3). The derivative therefore cuts its core into 7 by 8
equal bins of 17.51 by 19.88 um, which bounds that case at 38.6 um. At most
56 groups of about 1.25 um2 take 70 um2, 0.8% of the cell area. In the
scratch run with 20 um bins, 43 bins held enough logic for a group (477
cells, 54.1 um2) and the worst reach was 38.2 um, at an output port buffer.
The fourth-nearest distance is reported as for the base.

As built
--------

The first layout (record r33) took this plan as written and closed
without a second means. The release build of run r34 (commit 3f332fd) is
byte for byte that layout. It has +47.8 ps of setup at SS and +10.6 ps of
hold at FF in its sign-off, 24.84 mW on the workload, 9,064.5 um2 of cells,
612 hold cells, an insertion delay of 254 ps, 49 spare groups within 37.4
um, and 516,699 um of routed wire against the base's 546,562 um. The
narrower die shortened the wire and the tree, so the derivative draws 0.6
mW less than the base. The static drop is 1.13% on VDD at the north end of
a queue bank, as finding V1 expected, and 1.47% on VSS at an output buffer
of the east edge, beyond the last VSS pad column, which the plan had not
foreseen (record r33).
