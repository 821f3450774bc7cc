=================================
Khella-DU interface specification
=================================

Khella-DU talks to decode and fetch at its north edge, to rename/map and the
issue queues at its east edge, to the execution and recovery logic at its
south edge, and to a slow register port at its west edge. All of it runs on
the core clock ``clk`` except the register port, which runs on the
asynchronous ``cfg_clk``. This document gives what is seen at those ports
and registers, cycle by cycle, with the outcome wherever two requests meet
on one resource. The structure behind it is in the Khella-DU specification.


Conventions
===========

A signal is *in cycle n* while it is on the port between rising edges *n*
and *n* + 1 of its clock. The block samples each input at the edge that ends
its cycle and drives each output from a register loaded at the edge that
starts its cycle. No input reaches logic before it has passed through a
flop.

A dispatch decision is made from registered state during one cycle and takes
effect at the edge that ends it. We say *the decision of cycle d*. Its
group, if any, is on ``ren_`` in cycle *d* + 3.

``PREGS`` is the number of physical registers per class (192 unless the run
table says otherwise, 192 to 320 accepted). Tags are ``TAG_W`` =
clog2(``PREGS``) bits wide, which is 8 up to 256 and 9 above. Lane *k* of a
bus with *W* bits per lane is bits *Wk* + *W* - 1 down to *Wk*, and the
field of thread *t* in a per-thread bus is laid out the same way. Lane 0 is
the oldest micro-op of a group.

The block reads only these fields of a micro-op. All other bits pass through
to ``ren_uop`` unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 63:62
     - destination class: 0 none, 1 integer, 2 FP, 3 treated as none
   * - 61:57
     - destination architectural register
   * - 15:0
     - PC offset

The configuration registers named below (``THREAD_CFG``, the ``_SHARE``
registers and so on) are listed under Register map.


Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 12 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - west
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - 1
     - in
     - west
     - async
     - core reset, low active
   * - ``cfg_clk``
     - 1
     - in
     - west
     -
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - 1
     - in
     - west
     - async
     - register-port reset, low active
   * - ``scan_en``
     - 1
     - in
     - west
     - both
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - 1
     - in
     - west
     - both
     - held at 1 throughout test and at 0 in functional operation (at 1 the
       resets bypass their synchronizers)
   * - ``scan_in``
     - 16
     - in
     - west
     - see Scan
     - chain inputs, bit *c* for chain *c*
   * - ``scan_out``
     - 16
     - out
     - west
     - see Scan
     - chain outputs

Decode
------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 12 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``dec_valid``
     - 1
     - in
     - north
     - ``clk``
     - a bundle is offered
   * - ``dec_tid``
     - 2
     - in
     - north
     - ``clk``
     - thread of the bundle
   * - ``dec_lane_valid``
     - 4
     - in
     - north
     - ``clk``
     - lanes that carry a micro-op, a prefix from lane 0
   * - ``dec_uop``
     - 256
     - in
     - north
     - ``clk``
     - micro-op of lane *k* in bits 64\ *k* + 63 down to 64\ *k*
   * - ``dec_credit_count``
     - 28
     - out
     - north
     - ``clk``
     - credits returned to thread *t* in this cycle, 7 bits per thread
       (0 to 64)

Fetch steering
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 12 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``fetch_tid``
     - 4
     - out
     - north
     - ``clk``
     - best thread in bits 1:0, second in bits 3:2
   * - ``fetch_valid``
     - 2
     - out
     - north
     - ``clk``
     - bit 0 for the best pick, bit 1 for the second
   * - ``fetch_done_valid``
     - 2
     - in
     - north
     - ``clk``
     - report *k* is valid
   * - ``fetch_done_tid``
     - 4
     - in
     - north
     - ``clk``
     - thread of report *k*, 2 bits per report
   * - ``fetch_done_count``
     - 6
     - in
     - north
     - ``clk``
     - micro-ops fetched for report *k*, 3 bits per report (0 to 7)

Rename/map
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 12 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``ren_valid``
     - 4
     - out
     - east
     - ``clk``
     - lanes of the group, a prefix from lane 0
   * - ``ren_tid``
     - 2
     - out
     - east
     - ``clk``
     - thread of the group
   * - ``ren_uop``
     - 256
     - out
     - east
     - ``clk``
     - micro-op of each lane as decode sent it
   * - ``ren_tag``
     - 4 ``TAG_W``
     - out
     - east
     - ``clk``
     - new tag of each lane, 0 for a lane without destination
   * - ``ren_rob``
     - 32
     - out
     - east
     - ``clk``
     - ROB tag of each lane, 8 bits: row in bits 7:2, slot in bits 1:0
   * - ``ren_old_tag``
     - 4 ``TAG_W``
     - in
     - east
     - ``clk``
     - previous mapping of each lane's destination, one cycle after
       ``ren_valid``

Issue-queue credits
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 12 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``iq_credit_count``
     - 16
     - in
     - east
     - ``clk``
     - issue-queue entries of thread *t* freed in this cycle, 4 bits per
       thread (0 to 15)

Completion
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 12 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``cmp_valid``
     - 8
     - in
     - south
     - ``clk``
     - completion port *p* carries a completion
   * - ``cmp_rob``
     - 64
     - in
     - south
     - ``clk``
     - ROB tag for port *p*, 8 bits per port
   * - ``cmp_exc``
     - 32
     - in
     - south
     - ``clk``
     - code for port *p*, 4 bits per port: 0 none, 1 branch
       misprediction, 2 to 15 faults

Retire
------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 12 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``ret_valid``
     - 4
     - out
     - south
     - ``clk``
     - lane *k* leaves the ROB committed or faulting
   * - ``ret_tid``
     - 2
     - out
     - south
     - ``clk``
     - thread of the group
   * - ``ret_pc_offset``
     - 64
     - out
     - south
     - ``clk``
     - PC offset of each lane, 16 bits per lane
   * - ``ret_arch``
     - 28
     - out
     - south
     - ``clk``
     - destination of each lane, 7 bits: class in bits 6:5, register in
       bits 4:0
   * - ``ret_tag``
     - 4 ``TAG_W``
     - out
     - south
     - ``clk``
     - new tag of each lane
   * - ``ret_old_tag``
     - 4 ``TAG_W``
     - out
     - south
     - ``clk``
     - old tag of each lane
   * - ``ret_exc``
     - 16
     - out
     - south
     - ``clk``
     - code of each lane, 4 bits per lane

Miss and branch events, flush
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 12 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``evt_l1d_miss``
     - 4
     - in
     - south
     - ``clk``
     - thread *t* has an L1 data miss outstanding (level)
   * - ``evt_l2_miss``
     - 4
     - in
     - south
     - ``clk``
     - thread *t* has an L2 miss outstanding (level)
   * - ``evt_lcb_count``
     - 16
     - in
     - south
     - ``clk``
     - low-confidence branches of thread *t* in flight, 4 bits per thread
       (level)
   * - ``evt_flush_valid``
     - 1
     - in
     - south
     - ``clk``
     - a flush is requested
   * - ``evt_flush_tid``
     - 2
     - in
     - south
     - ``clk``
     - thread of the flush
   * - ``evt_flush_rob``
     - 8
     - in
     - south
     - ``clk``
     - ROB tag: every slot of the thread younger than it is squashed
   * - ``evt_flush_all``
     - 1
     - in
     - south
     - ``clk``
     - squash every slot of the thread, ignoring ``evt_flush_rob``
   * - ``evt_flush_drained``
     - 4
     - in
     - south
     - ``clk``
     - nothing squashed in thread *t* can still complete or write a
       register (level)
   * - ``evt_flush_req``
     - 4
     - out
     - south
     - ``clk``
     - thread *t* asks the core to flush it, one cycle per miss episode

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 8 12 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``cfg_req``
     - 1
     - in
     - west
     - ``cfg_clk``
     - request, held until ``cfg_ack`` rises
   * - ``cfg_write``
     - 1
     - in
     - west
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 8
     - in
     - west
     - ``cfg_clk``
     - word address
   * - ``cfg_wdata``
     - 32
     - in
     - west
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - west
     - ``cfg_clk``
     - the access has been performed
   * - ``cfg_rdata``
     - 32
     - out
     - west
     - ``cfg_clk``
     - read data while ``cfg_ack`` is high, 0 for a write


Decode
======

Decode keeps a credit count for each thread, which it clears with ``rst_n``.
It may offer a bundle of *n* micro-ops for thread *t* only while it holds at
least *n* credits of *t*, and it spends *n* with the bundle. A bundle is
``dec_valid`` with ``dec_tid``, a prefix of one to four lanes in
``dec_lane_valid`` and the micro-ops in ``dec_uop``. There is no other flow
control, and the block accepts each bundle that decode offers within its
credits. The block does not check a bundle that breaks these rules, and its
behaviour after one is undefined.

A bundle in cycle *n* is written into the queue at the edge that ends cycle
*n* + 1. The decision of cycle *n* + 2 can dispatch it, and its first
micro-op reaches ``ren_`` in cycle *n* + 5 at the earliest.

``dec_credit_count`` returns credits in three ways, and the credits of one
thread in one cycle are summed into its field:

* micro-ops that the decision of cycle *d* dispatched come back in cycle
  *d* + 1, at most four per cycle (this includes groups that a flush later
  kills),
* everything that a flush in cycle *T* removes from the thread's queue part
  comes back in cycle *T* + 2 (see Flush),
* after reset, 64 credits per thread come back in the first cycle out of
  reset (see Reset).

Credits received in cycle *n* may be spent from cycle *n* + 1. A thread that
is disabled in ``THREAD_CFG`` still takes bundles up to its credits. They
wait in the queue until the thread is enabled again.


Fetch steering
==============

Each cycle the block names up to two threads for fetch. ``fetch_tid[1:0]``
with ``fetch_valid[0]`` is the best eligible thread and ``fetch_tid[3:2]``
with ``fetch_valid[1]`` the second best. With one eligible thread only
``fetch_valid[0]`` is high, and with none both are low. A ``fetch_tid``
field whose valid bit is low has no meaning.

Fetch answers with two reports per cycle, one for each micro-op group that
it fetched. ``fetch_done_valid[k]`` marks report *k*, with its thread in
``fetch_done_tid`` and the number of micro-ops fetched (0 to 7) in
``fetch_done_count``. Both reports of a cycle are counted, and two reports
may name the same thread.

The picks follow the rules in the Khella-DU specification, section Thread
selection. Their timing is exact. The picks in cycle *y* + 1 are computed in
cycle *y* from these counts:

* the front count of each thread, which adds the fetch reports of cycles up
  to *y* - 1 and subtracts the micro-ops dispatched by decisions up to
  *y* - 1. Each cycle's fold adds that cycle's reports and subtracts its
  dispatched micro-ops, then clamps the result once to 0 to 255,
* the in-flight count of each thread, which adds the micro-ops dispatched
  by decisions up to *y* - 1 and subtracts the slots that left the ROB in
  retire groups loaded onto ``ret_`` up to cycle *y* (including drained
  slots, whose lanes are not valid),
* ``evt_l1d_miss``, ``evt_l2_miss`` and ``evt_lcb_count`` as sampled in
  cycle *y* - 1,
* ``THREAD_CFG`` as it stands in cycle *y*,
* the rotating priority of cycle *y*.

So a change on an event input or a fetch report shows in the picks two
cycles later. A write to ``THREAD_CFG`` takes effect at its access edge
(section Register port), so it stands from the cycle that follows that edge,
and the picks of the next cycle are the first to follow it. For example, if
the access edge of a write that sets ``no_demote`` for thread 2 ends cycle
*w*, the picks on ``fetch_`` in cycle *w* + 1 still rank a missing thread 2
behind the others, and those in cycle *w* + 2 ignore its miss. An
``evt_l1d_miss`` report in cycle *w* meets the new bit in the picks of cycle
*w* + 2, like any other report of that cycle. Seen from the ports, every
pick made in a ``clk`` cycle after ``cfg_ack`` rises follows the new value,
because the access edge comes several ``clk`` cycles before the acknowledge
starts back, and every pick before ``cfg_req`` rises follows the old one. A flush of thread *t* in cycle *T* clears its front count in
the fold of cycle *T* + 1. The reports of cycle *T* for that thread are lost
with it, and counting starts again with the reports of cycle *T* + 1.

The rotating priority is a thread number that is 0 in the first cycle out of
reset and steps by one (modulo 4) each cycle. Among threads that tie on
demotion, front count and in-flight count, the thread equal to the rotating
priority ranks first, then the next thread number up, and so on.


Rename/map
==========

A group is one to four micro-ops of one thread. In the cycle it is on the
port, ``ren_valid`` holds a prefix of lanes, ``ren_tid`` its thread,
``ren_uop`` the micro-ops, ``ren_tag`` each lane's new tag (0 for a lane
without destination, which includes class 3) and ``ren_rob`` each lane's ROB
tag. Lanes outside the prefix have no meaning. Rename/map cannot push back.

Exactly one cycle after a group, rename/map returns on ``ren_old_tag`` the
previous mapping of each lane's destination in that lane's class. The block
ignores lanes without destination and lanes outside the group. At reset,
architectural register *r* of thread *t* maps to tag 32\ *t* + *r* in both
classes, and rename/map must start from the same mapping.

New tags come from one free list per class. Each list is a first-in,
first-out list that holds tags 128 to ``PREGS`` - 1 in increasing order at
reset. A group takes its tags from the head in lane order, and a retire
group pushes the tags that it frees at the tail in lane order. So the first
integer destinations after reset get tags 128, 129, 130 and so on.

ROB tags follow the thread's order. A group first takes the free slots of
its thread's tail row, in slot order, and then continues at slot 0 of a new
row. Which free row is taken is not part of this interface. A thread holds no row after
reset, and its first group starts at slot 0.

The discard rule. If a flush of thread *t* is on the port in cycle *T*, a
group of *t* on ``ren_`` in cycle *T* + 1 belongs to the squashed path, and
rename/map must discard it. The block treats that group as killed. It
returns the group's issue-queue entries itself, ignores the old tags that
rename/map returns for it in cycle *T* + 2, and drains its ROB slots as
squashed. No other group of *t* that was dispatched before the flush reaches
``ren_``. The first group of *t* after the flush comes from a bundle of
cycle *T* + 1 or later and is on ``ren_`` in cycle *T* + 6 at the earliest.


Issue-queue credits
===================

The block counts each thread's issue-queue entries, 64 in all. A group
charges one entry per micro-op at its decision. The scheduler returns
entries on ``iq_credit_count``, thread *t* in bits 4\ *t* + 3 down to 4\ *t*,
for entries that issued and for entries that it flushed. A credit in cycle
*x* is seen by the decisions from cycle *x* + 4 on. The core must not return
more entries than a thread holds. Entries of killed groups, and of the group
discarded under the rule above, are returned by the block at the flush and
not by the scheduler.


Completion
==========

Each of the eight ports carries one completion per cycle, with
``cmp_valid[p]``, the slot's ROB tag in ``cmp_rob`` and its code in
``cmp_exc``. Code 0 means done, code 1 a branch misprediction and codes 2 to
15 faults. A completion in cycle *x* makes the slot done at the edge that
ends cycle *x* + 1. Retire can then pick it in cycle *x* + 2, and it can be
on ``ret_`` in cycle *x* + 4 at the earliest.

A completion is ignored when its slot is not allocated, is squashed or is
already done. Two ports that name one slot in one cycle make it done with
the OR of their codes. A completion with code 1 sets the slot's hold mark
(see Retire).


Retire
======

Retire picks one thread per cycle and shows its group two cycles later. A
thread can be picked in cycle *p* when its oldest slot is done and written,
the thread is not held, its oldest slot is not a squashed slot that is still
waiting for ``evt_flush_drained``, the thread was not flushed in cycle
*p* - 1, and its pick in cycle *p* - 1, if any, did not end on a slot with a
nonzero code. Among those, the pick goes round-robin, starting after the thread
picked last (thread 0 comes first after reset). A slot counts as written
from cycle *r* + 3, where *r* is the cycle in which its group was on
``ren_``.

The group is the longest run of the thread's four oldest slots that are done
and written, in age order, and it ends after the first slot with a nonzero
code. Squashed slots do not end the run. In cycle *p* + 2 the group is on
the port, oldest slot in lane 0.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Slot
     - ``ret_valid``
     - What it frees and what follows
   * - committed, code 0
     - 1
     - its old tag
   * - committed branch, code 1
     - 1
     - its old tag. The thread then enters mispredict hold if the slot
       still has its hold mark
   * - faulting, code 2 to 15
     - 1
     - its new tag, and it keeps its old tag live. The thread enters fault
       hold
   * - squashed, drained
     - 0
     - its new tag

For a valid lane, ``ret_pc_offset``, ``ret_arch`` (class and register,
where class 3 reads as 0 because the block treats it as none), ``ret_tag``, ``ret_old_tag`` and ``ret_exc`` describe the slot.
Both tags are 0 for a slot without destination. For a lane without
destination (class 0 or 3), ``ret_arch`` holds class 0 and the micro-op's
bits 61:57. Because drained lanes are
not valid, ``ret_valid`` need not be a prefix (for example ``1100`` after
two drained slots). A group made only of drained slots shows ``ret_valid`` =
0000. Lanes that are not valid have no meaning.

While a thread is in fault hold, nothing more of it is picked until a flush
with ``evt_flush_all`` for it. While it is in mispredict hold, nothing more
is picked until a flush for it whose ROB tag equals the held branch's tag,
or a flush with ``evt_flush_all``. Either flush squashes every slot of the
thread and ends the hold. The held branch's ROB row is not reused before
then.

A flush of thread *t* whose ROB tag names the live slot of a branch with a
hold mark clears the mark, provided the branch's completion came no later
than the flush's cycle. That branch then commits without starting a hold. A
completion with code 1 that arrives after such a flush sets the mark again.
The core must therefore send a misprediction flush in the cycle of the
branch's completion or later.


Miss and branch events
======================

``evt_l1d_miss``, ``evt_l2_miss`` and ``evt_lcb_count`` are levels that the
block samples each cycle. They act on the fetch picks two cycles later, as
given under Fetch steering, and ``evt_l2_miss`` also drives the flush
request. A thread is held from fetch while its ``evt_l2_miss`` bit is set or
its ``evt_lcb_count`` field is above the threshold in its ``THREAD_CFG``. A
thread with ``evt_l1d_miss`` set ranks behind all threads without it.

Firmware can turn off both heuristics for each thread (revision 1). While
``no_demote`` is set in a thread's ``THREAD_CFG``, its ``evt_l1d_miss`` bit
is ignored in the ranking, so the thread ranks as a thread without a miss.
While ``no_l2_hold`` is set, its ``evt_l2_miss`` bit does not hold it from
fetch. The flush request still follows ``evt_l2_miss`` whatever
``no_l2_hold`` says, so a thread that exhausts its share under an L2 miss
is still flushed. The low-confidence branch hold is turned off with a
threshold of 15.

Revision 2 adds ``no_l2_flush`` to ``THREAD_CFG``. While it is set, the
thread's share, when exhausted under an L2 miss, raises no flush request
(see Flush request). The hold from fetch still follows ``evt_l2_miss``
unless ``no_l2_hold`` is set. While both bits stay set, ``evt_l2_miss`` of
the thread neither holds it nor raises a request. It still uses up the
episode's flush point, so clearing ``no_l2_flush`` later in the same
episode raises nothing.


Flush
=====

The core may send one flush per cycle, as ``evt_flush_valid`` with the
thread and either ``evt_flush_all`` or a ROB tag in ``evt_flush_rob``. A
flush by tag squashes every slot of the thread younger than the named slot.
The named slot itself is not squashed.

For a flush of thread *t* in cycle *T*, these are the effects at the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Effect
   * - ``dec_``
     - a bundle of *t* in cycle *T* is dropped. All micro-ops of *t* still
       in the queue, from bundles of cycle *T* - 1 and earlier, are
       removed.
       The credits of both come back in cycle *T* + 2, added to any
       dispatch credits of that cycle. Bundles from cycle *T* + 1 on are
       kept
   * - ``ren_``
     - the group of *t* on the port in cycle *T* + 1, if any, must be
       discarded by rename/map. Groups of *t* decided in cycles *T* - 1 and
       *T* are killed and do not appear. The decision of cycle *T* + 1 does
       not choose *t*
   * - ``iq_``
     - the block returns the issue-queue entries of the discarded and
       killed groups itself. Decisions from cycle *T* + 2 see them free
   * - ``cmp_``
     - a completion in cycle *T* for a slot that the flush squashes is
       ignored, because the squash wins. Completions for it from cycle
       *T* + 1 on are ignored too. Completions in earlier cycles took
       effect before the squash
   * - ``ret_``
     - groups of *t* on the port in cycles *T* + 1 and *T* + 2 were picked
       before the flush and stay as they are. Retire does not pick *t* in
       cycle *T* + 1, and nothing of *t* is on the port in cycle *T* + 3.
       From cycle *T* + 4 on, older slots that the flush did not squash
       retire as usual
   * - ``fetch_``
     - the front count of *t* is cleared (see Fetch steering)

Which slots a flush squashes:

* ``evt_flush_all`` squashes every slot of the thread and ends either kind
  of hold.
* In mispredict hold, a flush by tag that equals the held branch's tag
  squashes every slot of the thread and ends the hold. Any other flush by
  tag squashes by age and the hold stays.
* In fault hold, a flush by tag squashes by age and the hold stays.
* Outside a hold, a flush by tag that names a live slot of the thread
  squashes the younger slots. A squashed slot that has not drained counts
  as live. One that names no live slot of the thread (for example a slot
  that has already retired) squashes every slot of the thread.
* In either hold, a flush by tag that names no live slot, other than the
  held branch's tag in mispredict hold, squashes every slot of the thread,
  and the hold stays.

Slots that retired earlier are not undone. A ROB tag is reused once its row
is free again, and a flush by tag must therefore name a slot that has not
yet appeared on ``ret_``, or else the held branch. A reused tag is judged
against its new owner.

Squashed slots are drained through retire, but not before the core says that
nothing squashed can still complete or write a register. After a flush of
*t* in cycle *T*, the block drains none of *t*'s squashed slots until it has
sampled ``evt_flush_drained[t]`` high in some cycle *D* > *T*. The first
retire pick that may drain them is in cycle *D* + 1, and their rows can
appear again on ``ren_`` from cycle *D* + 6 on and their tags from cycle
*D* + 7 on. The core must hold
``evt_flush_drained[t]`` low from cycle *T* while any micro-op squashed by
the flush can still complete or write a register. A core with nothing in
flight may leave it high. A later flush of the same thread starts the wait
again, from its cycle. Older slots that the flush did not squash keep
retiring during the wait.


Flush request
=============

``evt_flush_req[t]`` asks the core to flush thread *t*, which holds
resources while it waits on an L2 miss. The core's recovery answers it with
an ordinary flush of its choosing. Call cycle *y* a flush point of thread
*t* when both of these hold:

* ``evt_l2_miss[t]`` was sampled high in cycle *y* - 1,
* the counts registered in cycle *y* (which hold the decisions up to cycle
  *y* - 1) show the thread's share exhausted,
  meaning that for some resource its use has reached its cap, or its use is
  above its reservation and the pool of that resource is empty
  (``pool_free`` of zero).

The bit is high for one cycle, in cycle *y* + 1, when cycle *y* is the
first flush point of the thread since ``evt_l2_miss[t]`` was last sampled
low, and (revision 2) the thread's ``no_l2_flush`` reads 0 in cycle *y*.

So the request rises at most once per miss episode, at the episode's first
flush point. The counts, caps, reservations and pool are those of the share
check (Khella-DU specification, section Resources and shares), with two
differences. The counts see every release two cycles before the share check
does (table in section Resource counts seen by dispatch), and a register
write counts from the cycle after its access edge. A cap of 0 counts as
reached.

``no_l2_flush`` (revision 2) reads 0 in cycle *y* when no write that set it
took effect at the edge that starts cycle *y* or earlier, or a later write
cleared it at such an edge (a write takes effect at its access edge, see
Register port). It suppresses the request of the episode's first flush
point and does not move the request to a later cycle: a flush point that
is not the first of its episode raises nothing, whatever the bit reads
then. Cases for one thread, with the share exhausted from cycle *e* of a
miss episode on (cycle *e* is the episode's first flush point):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``no_l2_flush`` during the episode
     - ``evt_flush_req[t]``
   * - 0 throughout
     - high in cycle *e* + 1 only
   * - 1 throughout
     - stays low
   * - set at the edge that starts cycle *e* or earlier, still set in
       cycle *e*, and cleared at the edge that starts *e* + 1 or later
     - stays low until the episode ends, even while the share stays
       exhausted after the bit is cleared
   * - set and cleared again, both at the edge that starts cycle *e* or
       earlier
     - high in cycle *e* + 1 only, as with the bit at 0
   * - set at the edge that starts cycle *e* + 1 or later
     - high in cycle *e* + 1 only, as with the bit at 0
   * - set before the episode, cleared at the edge that starts cycle *e*
       or earlier
     - high in cycle *e* + 1 only
   * - set before the episode or during it, at the edge that starts cycle
       *e* or earlier, and never cleared
     - stays low

The next episode, after ``evt_l2_miss[t]`` has been sampled low at least
once, is judged afresh. A thread with both ``no_l2_hold`` and
``no_l2_flush`` set is neither held from fetch nor flushed for its L2
misses. A core reset clears the bit with the rest of ``THREAD_CFG`` and
ends every episode: ``evt_l2_miss`` is taken again from cycle *F* (see
Core reset), and a miss that is high then starts a new episode, whose first
flush point raises a request as usual. A register-port reset leaves the bit
and the episodes as they are.


Resource counts seen by dispatch
================================

The share check uses registered counts and sees the traffic at the ports a
little late. The table gives the first decision that sees each change.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Change at the ports
     - First decision that sees it
   * - group on ``ren_`` in cycle *r* charges its entries, tags and row
     - *r* - 2 (the next decision after the one at *r* - 3)
   * - ``iq_credit_count`` in cycle *x*
     - *x* + 4
   * - tags freed by the group on ``ret_`` in cycle *x*, in the free lists
     - *x* + 1
   * - the same tags, in the thread's use and the pool
     - *x* + 3
   * - ROB row emptied by the group on ``ret_`` in cycle *x*, in the free
       mask
     - *x*, or *x* + 1 when the row's last slot left with a nonzero code
       (a drained slot counts as code 0)
   * - the same row, in the thread's row use and the pool
     - *x* + 3, or *x* + 4 when the row's last slot left with a nonzero
       code (a drained slot counts as code 0)
   * - ROB row of a held branch, after the flush in cycle *T* that ends the
       hold
     - in the free mask, *T* + 3. In the thread's row use and the pool,
       *T* + 6
   * - entries of groups killed or discarded by a flush in cycle *T*
     - *T* + 4
   * - ``*_SHARE`` register write (see Register port)
     - the decision of the fourth cycle after the access edge, before
       ``cfg_ack`` rises

A decision picks one thread round-robin, starting after the thread it picked
last (thread 0 comes first after reset), among threads that are enabled,
have a micro-op in the queue, were not flushed in the cycle before and pass
the check for one micro-op. It dispatches the longest prefix, up to four,
that passes the check.


Register port
=============

The register port is a four-phase handshake on ``cfg_clk``.

1. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and,
   for a write, ``cfg_wdata``, and holds all of them stable until
   ``cfg_ack`` rises.
2. The block performs the access once and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` holds the value while ``cfg_ack`` is high. For a write it
   is 0.
3. The requester drops ``cfg_req``.
4. The block drops ``cfg_ack``. The requester may then start the next
   access.

With ``clk`` at 800 MHz and ``cfg_clk`` at 100 MHz, ``cfg_ack`` normally
rises in the fifth ``cfg_clk`` cycle after the first cycle in which
``cfg_req`` is high, and falls two cycles after ``cfg_req`` is first seen
low. The block answers each phase within 8 ``cfg_clk`` cycles
while the core is out of reset. ``cfg_rdata`` has no meaning while
``cfg_ack`` is low.

The request crosses into ``clk`` through a synchronizer, and the access is
performed at one ``clk`` edge. A read returns the register as it stood at
that edge. A write takes effect at that edge in the registers, in reads and
in the flush request. The share check of dispatch uses it from the decision
of the fourth cycle after that edge, which is before ``cfg_ack`` starts
back. A ``THREAD_CFG`` write reaches the decisions from the cycle that its
access edge starts. All decisions made after ``cfg_ack`` rises see it, and
so do all groups on ``ren_`` from three cycles after that. Groups already past
their decision are not checked again, and nothing already allocated is taken
back.

An unmapped address reads as 0 and ignores writes, and the access is
acknowledged as usual. Read-only registers ignore writes. Unused bits read
as 0. Written values wider than a field are truncated to the field.


Register map
============

Addresses are word addresses on ``cfg_addr``. Registers 0x00 to 0x6F come in
groups of four, one per thread, at base + *t*. Addresses that the table does
not list are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 26 16 22

   * - Address
     - Register
     - Bits
     - Field
     - Reset
     - Access
   * - 0x00 + *t*
     - ``THREAD_CFG``
     - 0
     - enable
     - 1
     - read, write
   * -
     -
     - 1
     - ``no_demote`` (revision 1)
     - 0
     - read, write
   * -
     -
     - 2
     - ``no_l2_hold`` (revision 1)
     - 0
     - read, write
   * -
     -
     - 3
     - ``no_l2_flush`` (revision 2)
     - 0
     - read, write
   * -
     -
     - 7:4
     - low-confidence branch threshold
     - 4
     - read, write
   * - 0x10 + *t*
     - ``IQ_SHARE``
     - 6:0
     - reservation (entries)
     - 4
     - read, write
   * -
     -
     - 22:16
     - cap (entries)
     - 64
     - read, write
   * - 0x20 + *t*
     - ``INT_SHARE``
     - 8:0
     - reservation (tags)
     - 8
     - read, write
   * -
     -
     - 24:16
     - cap (tags)
     - ``PREGS`` - 128
     - read, write
   * - 0x30 + *t*
     - ``FP_SHARE``
     - 8:0
     - reservation (tags)
     - 8
     - read, write
   * -
     -
     - 24:16
     - cap (tags)
     - ``PREGS`` - 128
     - read, write
   * - 0x40 + *t*
     - ``ROB_SHARE``
     - 6:0
     - reservation (rows)
     - 2
     - read, write
   * -
     -
     - 22:16
     - cap (rows)
     - 64
     - read, write
   * - 0x50 + *t*
     - ``USE_A``
     - 6:0
     - issue-queue entries in use
     - 0
     - read only
   * -
     -
     - 22:16
     - ROB rows held
     - 0
     - read only
   * - 0x60 + *t*
     - ``USE_B``
     - 8:0
     - integer tags in use
     - 0
     - read only
   * -
     -
     - 24:16
     - FP tags in use
     - 0
     - read only
   * - 0x70
     - ``FREE``
     - 8:0
     - integer free-list count
     - ``PREGS`` - 128
     - read only
   * -
     -
     - 24:16
     - FP free-list count
     - ``PREGS`` - 128
     - read only
   * - 0x7F
     - ``ID``
     - 8:0
     - ``PREGS``
     - ``PREGS``
     - read only
   * -
     -
     - 15:12
     - ``revision`` (revision 1)
     - 2 (1 in revision 1)
     - read only
   * -
     -
     - 31:16
     - block identifier
     - 0x4B44
     - read only

Fields marked revision 1 were added in release 1.1. In revision 0 (releases
1.0 and 1.0.1) those bits read as 0 and ignore writes, and ``ID.revision``
reads 0. With ``no_demote`` and ``no_l2_hold`` at 0 a revision 1 block behaves
exactly as revision 0 at every port, apart from ``ID.revision``. Unused bits
must be written as 0, because a later revision may give them a meaning.
Firmware that wrote ones there for revision 0 turns both heuristics off on
revision 1.

The field marked revision 2 was added in release 1.3, where ``ID.revision``
reads 2. In revisions 0 and 1 bit 3 of ``THREAD_CFG`` reads as 0 and ignores
writes. With ``no_l2_flush`` at 0 a revision 2 block behaves exactly as
revision 1 at every port, apart from ``ID.revision``. Like the revision 1
bits, ``no_l2_flush`` is written at the access edge and acts on the flush
request from the cycle that edge starts (see Flush request).

A thread's tag use counts the tags popped for its micro-ops that have not
yet retired, faulted or drained. Its ROB rows are the rows it holds,
including a tail row with free slots and a held branch's row.


Reset
=====

Each clock domain has a reset of its own, asserted asynchronously at its
port and released through a two-flop synchronizer on its clock. The clocks
must run while their resets are low, and each reset must stay low for at
least four cycles of its clock.

Core reset
----------

From the first rising edge of ``clk`` at which ``rst_n`` is low, all outputs
of the core domain are 0 and all core-domain inputs are ignored. The scan
outputs are the exception: once the chains are stitched, each shows the
inverted state of its chain's last flop. Let *R* be
the first rising edge at which ``rst_n`` is sampled high again. The
synchronizer releases the internal reset at edge *R* + 1, the registers load
their first values at edge *R* + 2, and the cycle that starts there is the
first cycle out of reset, cycle *F*. In cycle *F*, ``dec_credit_count``
shows 64 for each thread, and inputs are taken from cycle *F* on. The core's
inputs must be idle (all valid bits low) before *F*, which the core's reset
gives.

A core reset alone restores all registers to their reset values, empties the
queue, the pipeline and the ROB, refills both free lists with 128 to
``PREGS`` - 1 in increasing order, clears all counters, holds and drain
waits, and restarts the rotating priorities. The rest of the core must be
reset with ``rst_n``, because groups and completions in flight at the reset
are forgotten.

The register-port domain keeps running. An access that is under way when
``rst_n`` falls is handled as follows.

* If ``cfg_ack`` is already high, it stays high, with its read data, until
  ``cfg_req`` falls, and then falls as usual.
* If ``cfg_req`` is high and ``cfg_ack`` is still low, the register port
  sees the reset at the first rising edge of ``cfg_clk`` after ``rst_n``
  falls, or at the second when ``rst_n`` falls within a setup time before
  the first. If ``cfg_ack`` would have risen at that edge without the
  reset, it rises there, with the read data of the access. The access was
  performed once, before the reset, so a write is then undone by the reset
  and a read returns the value from before it.
* Otherwise ``cfg_ack`` does not rise while the core is in reset, and the
  access is performed once after the core leaves reset. A write lands on the
  reset values, and a read returns the value after reset. If the core also
  performed it before the reset, the reset undoes that.
* A request that rises while the core is in reset waits and is served once
  after it.

First accesses after a core reset. A bundle can be offered from cycle *F* +
1, once decode has seen its credits, and it reaches ``ren_`` in cycle *F* +
6 at the earliest. Fetch reports, events and a flush in cycle *F* are taken.
A flush then finds nothing to squash and only clears the front count. The
first fetch picks are on the port in cycle *F* + 1. They see no events and
the reset ``THREAD_CFG``, and events of cycle *F* act first on the picks of
cycle *F* + 2. A register access whose
``cfg_req`` rises in the first ``cfg_clk`` cycle after ``rst_n`` has risen
is served exactly once, after the core leaves reset, and ``cfg_ack`` rises
within 8 ``cfg_clk`` cycles of the later of ``cfg_req`` rising and
``rst_n`` rising. The same bound holds for an access that was waiting when
``rst_n`` rose.

Register-port reset
-------------------

From the first rising edge of ``cfg_clk`` at which ``cfg_rst_n`` is low,
``cfg_ack`` and ``cfg_rdata`` are 0 and ``cfg_req`` is ignored, and the
handshake returns to idle. The core keeps running with the configuration it
has, and traffic at the other ports goes on unchanged. A write that the
reset interrupts has landed exactly once or not at all. An interrupted read
is lost. The requester is expected to be reset with ``cfg_rst_n``.

The register-port logic leaves reset two ``cfg_clk`` edges after
``cfg_rst_n`` is first sampled high. A ``cfg_req`` that rises in the first
cycle after that is served exactly once. If the core side is still returning
to idle from an interrupted access, the new access waits for it and is still
acknowledged within 8 ``cfg_clk`` cycles.


Scan
====

In test, ``scan_mode`` is 1. With ``scan_en`` at 1 the chains shift, both
clocks are driven from the tester at 10 ns, and all clock gates are open.
Chains 0 to 14 run on ``clk`` and chain 15 on ``cfg_clk``, from
``scan_in[c]`` to ``scan_out[c]``. Each flop inverts the bit it passes on,
so a chain inverts its data when it holds an odd number of flops. The chain
lengths and their order are listed by the stitch run and handed over with
the netlist. Outside test, ``scan_out`` follows the last flop of each chain
and must be ignored. The scan ports are timed at 40% of the shift period on
either side.

The six reset-synchronizer flops are not on any chain, because the kit has
no scan flop with an asynchronous clear. While ``scan_mode`` is 1 each
synchronizer is bypassed, so ``rst_n`` resets the core domain and
``cfg_rst_n`` the register-port domain at the next clock edge, with no
release delay. The registers load their first values at edge *R*, the first
edge that samples ``rst_n`` high, so cycle *F* starts at *R*. Both must be held high while shifting. A capture cycle with
either low loads the reset values of its domain, which is how the reset
logic is tested.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in the same cycle
     - Outcome
   * - flush of *t* and a decode bundle of *t*
     - the bundle is dropped and its credits return in cycle *T* + 2
   * - flush of *t* and a decision that dispatches *t*
     - the group is killed. Its credits return as dispatch credits in the
       next cycle, and the block returns its issue-queue entries
   * - flush of *t* and a completion for a slot that it squashes
     - the squash wins and the completion is ignored
   * - flush of *t* and a completion for an older slot of *t*
     - the completion takes effect
   * - flush of *t* and a retire pick of *t*
     - the pick stands and its group is on ``ret_`` two cycles later
   * - flush by tag naming a branch and that branch's completion with
       code 1
     - the flush wins. The mark is cleared and no hold follows
   * - retire empties the last row of *t* while a decision spills *t* into
       a new row
     - the new row becomes the head, and no slot is lost (example below)
   * - retire empties the last row of *t* and no decision appends
     - *t* holds no row, and its next group starts at slot 0 of a new row
   * - decision appends to the tail row of *t* while retire takes that
       row's last live slot
     - a tail row with free slots is kept, and the group fills them
   * - two completions for one slot
     - the slot is done with the OR of the two codes
   * - completion for a slot that is free, squashed or already done
     - ignored
   * - completion for a slot before its ROB write
     - takes effect, and retire waits for the write
   * - ``*_SHARE`` register write while threads dispatch
     - decisions up to the third cycle after the write's access edge use
       the old value, later ones the new value, and every decision after
       ``cfg_ack`` rises uses the new value. Groups already decided are not
       checked again
   * - cap written below current use
     - nothing is taken back. The thread allocates none of that resource
       until its use plus the need fits under the cap
   * - reservations written that sum above the total
     - the pool is empty. Each thread can reach its reservation only while
       the physical count allows, which is not guaranteed
   * - reservations raised while other threads hold pool entries
     - ``pool_free`` is held at 0 until the excess has drained. A thread
       still takes that resource up to its own reservation
   * - register read of a use or free count during traffic
     - the block's own count at the access edge. The use counts in
       ``USE_A`` and ``USE_B`` see a release two cycles before the share
       check does, and ``FREE`` sees a freed tag when the share check does
   * - thread disabled with micro-ops in flight
     - those retire as usual. Its queued micro-ops wait, and fetch and
       dispatch skip it
   * - fetch report for *t* in the cycle of a flush of *t*
     - the report is lost with the cleared front count
   * - flush of *t* while an earlier flush of *t* is waiting for
       ``evt_flush_drained``
     - both sets of squashed slots wait for a high sample after the later
       flush
   * - ``evt_l2_miss[t]`` falls and rises again
     - a new miss episode, and the request can rise once more
   * - flushes of two threads
     - not allowed in one cycle. The core sends one flush per cycle


Examples
========

Cycle numbers are relative. Each table lists only the ports that change.

One micro-op
------------

Thread 0 sends one micro-op with an integer destination right after reset.
Its completion comes two cycles after ``ren_valid``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Ports
   * - 0
     - ``dec_valid``, ``dec_tid`` = 0, ``dec_lane_valid`` = 0001
   * - 2
     - the decision dispatches it
   * - 3
     - ``dec_credit_count`` thread 0 = 1
   * - 5
     - ``ren_valid`` = 0001, ``ren_tag`` lane 0 = 128, ``ren_rob`` lane 0 =
       row 0, slot 0
   * - 6
     - ``ren_old_tag`` lane 0 = the previous mapping, for x5 tag 5
   * - 7
     - ``cmp_valid[0]``, ``cmp_rob`` port 0 = 0x00, ``cmp_exc`` = 0
   * - 9
     - retire picks thread 0
   * - 11
     - ``ret_valid`` = 0001, ``ret_tag`` = 128, ``ret_old_tag`` = 5. Tag 5
       is back at the tail of the integer free list

Flush of a thread that dispatches every cycle
---------------------------------------------

Thread 1 dispatches one group per cycle. Groups A to D are decided in cycles
7 to 10, and the flush for thread 1 is on the port in cycle 10.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Ports and decisions
   * - 9
     - bundle X1 of thread 1 on ``dec_``
   * - 10
     - ``evt_flush_valid``, ``evt_flush_tid`` = 1. Bundle X2 of thread 1
       on ``dec_`` (dropped). Group A on ``ren_``. Dispatch credits of
       group C
   * - 11
     - group B on ``ren_``, which rename/map discards. Bundle X3 of thread
       1 on ``dec_`` (kept). Dispatch credits of group D. The decision
       skips thread 1, and retire does not pick it
   * - 12
     - ``dec_credit_count`` thread 1 returns X1, X2 and everything else
       still queued. Groups C and D are not shown. The block has
       returned the issue-queue entries of B, C and D
   * - 13
     - the decision can dispatch X3
   * - 14
     - ``evt_flush_drained[1]`` sampled high for the first time after the
       flush
   * - 15
     - the first retire pick that may drain thread 1's squashed slots
   * - 16
     - X3's group on ``ren_``
   * - 21
     - earliest cycle in which a tag freed by those drains is on ``ren_``

Misprediction with a late flush
-------------------------------

Thread 2 has slots 5.0 to 5.3 in flight. Branch 5.1 mispredicts, and the
wrong-path slots 5.2 and 5.3 are already done.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Ports
   * - 20
     - ``cmp_`` completes slot 0x15 (row 5, slot 1) with code 1
   * - 22
     - retire picks thread 2. The group is 5.0 and 5.1 and ends after the
       branch
   * - 24
     - ``ret_valid`` = 0011, ``ret_exc`` lane 1 = 1. Thread 2 is in
       mispredict hold, and 5.2 and 5.3 stay in the ROB
   * - 27
     - ``evt_flush_valid``, ``evt_flush_tid`` = 2, ``evt_flush_rob`` =
       0x15. The tag matches the held branch. Every slot of thread 2 is
       squashed and the hold ends. ``evt_flush_drained[2]`` is low
   * - 31
     - ``evt_flush_drained[2]`` high. Slots 5.2 and 5.3 drain by picks
       from cycle 32 on and do not show a valid lane

Had the flush come in cycle 21, it would have cleared the branch's mark and
squashed 5.2 and 5.3. Retire would have skipped thread 2 in cycle 22 and
picked it in cycle 23, and the branch would have left in cycle 25 without a
hold.

Retire of the last row while a group spills
-------------------------------------------

Thread 0 holds one full row, row 5, and nothing else. All four slots are
done.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Ports
   * - 30
     - retire picks thread 0 (5.0 to 5.3). The decision of the same cycle
       dispatches two micro-ops of thread 0, which need a new row because
       row 5 has no free slot
   * - 32
     - ``ret_valid`` = 1111 for 5.0 to 5.3
   * - 33
     - ``ren_valid`` = 0011 with ``ren_rob`` 9.0 and 9.1 (row 9 being the
       row the block took). Row 9 is now thread 0's head, and both slots
       retire as usual

Had row 5 held only slots 0 and 1, it would have stayed thread 0's tail row
after they retired, and the new group would have taken 5.2 and 5.3.

Register write
--------------

The requester writes 0x0003_0002 to ``IQ_SHARE`` of thread 2 (address 0x12,
cap 3, reservation 2). Cycles are ``cfg_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Ports
   * - 0
     - ``cfg_req`` = 1, ``cfg_write`` = 1, ``cfg_addr`` = 0x12,
       ``cfg_wdata`` = 0x0003_0002
   * - 5
     - ``cfg_ack`` = 1, ``cfg_rdata`` = 0. Decisions from here on use cap 3
       and reservation 2
   * - 6
     - ``cfg_req`` = 0
   * - 8
     - ``cfg_ack`` = 0. The next access may start

Leaving core reset
------------------

Cycles are ``clk`` cycles, and edge *R* is the first rising edge at which
``rst_n`` is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Ports
   * - before *R* + 2
     - all core-domain outputs 0
   * - *F* (from *R* + 2)
     - ``dec_credit_count`` = 64 for each thread. Inputs are taken
   * - *F* + 1
     - first fetch picks. Decode may offer its first bundle
   * - *F* + 6
     - earliest first group on ``ren_``
