========================================================================
r36: release 1.6, the register port's reset mend laid out in all five configurations
========================================================================

Commits c0d178c to 8fd8cbd, in a clone on the build machine (15 cores, 47
GB, with swap files), with an empty build folder at the start. This record
gives the fault, the mend, the checks that show it, the layout of all five
configurations and their first sign-off. Record r37 is the clean rebuild
and sign-off of the release that followed.

The fault
=========

In the register port, ``deliver`` and ``link_start`` took ``core_up``, the
output of the ``cfg_clk`` reset synchronizer ``u_core_up_sync``, which
``rst_n`` clears at once. A falling ``rst_n`` close to a ``cfg_clk`` edge
then reached ``port_state``, ``cfg_ack``, the enable latch of the read-data
gate ``u_read_gate`` and ``cfg_rdata`` as an asynchronous data change, and
only the register-port reset clears those. They could split: ``port_state``
in the unused code or in ``PORT_DONE`` with ``cfg_ack`` low (the port then
waits for ``cfg_req`` to fall, which the requester holds high until
``cfg_ack``, so it hangs until ``cfg_rst_n``), or ``cfg_ack`` high with a
read-data latch that missed ``deliver`` (a read returns 0 or part of its
data). On the core side ``armed`` was cleared only in the one ``clk``
cycle in which ``rst_n`` and its one-flop copy ``core_in_reset`` differed,
so a short reset that fell between their arrival times could leave it set
for the whole reset, and the core could serve a request that the port had
already dropped.

The mend (c0d178c): ``deliver`` and ``link_start`` take no ``core_up``; a
core reset reaches the handshake registers only through the link
registers, which it clears at a ``cfg_clk`` edge. ``armed`` is cleared for
as long as the core is in reset, and ``core_in_reset`` is gone. An access
whose answer had crossed back before ``rst_n`` fell can now be acknowledged
at the first ``cfg_clk`` edge of the reset (the second if ``rst_n`` falls
within a setup time of the first) with its data, having been performed
once before the reset. The interface specification, section Reset, states
this (b8fc793), and the specification's section Flush and reset says which
registers the ``cfg_clk`` copy of the core reset clears. The comments of
the ``rst_n`` and ``cfg_rst_n`` exceptions in both modes' constraints and
the reasons of their crossing entries now say what ``rst_n`` reaches in the
timing graph: the synchronizers' clear pins, and through their
clear-to-output arcs the registers that those synchronizers reset.

No cell of the ``cfg_rst_n`` domain fed a core-side register that the core
reset leaves alone: the reset reach check below found no such path before
or after the mend.

What shows the mend
===================

A zero-delay simulation cannot split one sample between flops, so no
testbench run can show the race itself. The project's reset reach check
(``scripts/reset_reach``, 1f4825c, in ``make checks`` and in CI after
synthesis) shows it on the synthesized netlist instead. It takes every flop
with a live asynchronous clear as a source, traces forward through logic in
functional mode (``scan_mode`` and ``scan_en`` at 0), and judges each
register, clock gate and macro pin reached: held only if, with the reset
asserted, its D is constant and its clock enabled.

.. list-table:: Reset reach check on the base's synthesized netlist
   :header-rows: 1

   * - Netlist
     - Endpoints reached
     - Not held
   * - fea3d02 (before the mend)
     - 7,049
     - 37: ``cfg_ack``, ``port_state[1:0]``, ``u_read_gate`` and the 32
       ``cfg_rdata`` flops behind it, all from ``u_core_up_sync``, and
       ``armed`` from ``u_core_reset_sync``
   * - c0d178c (after the mend)
     - 7,012
     - none; the raw reset ports reach only the synchronizers' clear pins

Its bad input, ``tests/cases/reset_reach/core_up_into_ack.v``, fails it.

The testbench (74788d8, 8fd8cbd) counts ``cfg_clk`` edges from each edge of
``rst_n``, ``cfg_rst_n`` and ``cfg_req``, and its reference model undoes a
write whose access was acknowledged at the first edge of a core reset
(``reg_write_undone``). Its directed cases (a write and a read of
``INT_SHARE``, ``rst_n`` falling just after ``cfg_ack``, in the cycle
before it would rise and one and two cycles earlier, resets of 4 and 48
cycles) run at the end of ``+test=reset`` at the nominal clock ratio. They
fail on the register port of fea3d02 (``cfg_ack`` for the read rose at
edge 10, expected at the first edge after ``rst_n`` fell; the read returned
the value after the reset) and pass after the mend, which is a change of
behaviour, not the race. The longest answers seen at the specification's
clocks were 5 ``cfg_clk`` edges normally, 6 after a core reset and 5 after
a register-port reset, against the specification's bound of 8.

The layouts
===========

The clone started at c0d178c. The base, the grade and the derivative were
laid out, and revision 1's stage ran on the new base. Three stops followed,
each mended before the build went on:

* Revision 2's stage stopped on a net over the 150 ps transition limit
  (``_009446_``, behind address bit 0 of revision 1). Revision 1's stage
  had left 14 data pins over the limit in the flow's own extracted timing,
  up to 154.2 ps, while sign-off's timing of revision 1 gave 147.4 ps.
  Revision 1's stage now drives the override values with ``INVx3``, uses
  ``SDFHx2`` for its flops and buffers each address bit with a ``BUFx2``
  (538c90a): 51 cells instead of 42, no pin over the limit.
* Revision 2's stage then stopped on setup, -1.8 ps at ``flush_mask_3``:
  synthesis of the new RTL builds each request's D as an AND of the late
  share terms and ``armed`` through an inverter, so the stage fell back to
  its mask at D, on the late path. The mask now goes into the ``armed``
  input of that AND (f426500). Worst slack through a used spare +348.3 ps
  setup, +29.9 ps hold; 27 spares, 50 nets rerouted.
* The pin placer had run again on the changed netlist and moved the pins
  of the base and the derivative (their abstracts differed from the
  committed ones in pin shapes alone). Every configuration now places its
  pins from its committed abstract (d566c78), and all five were built again
  from the pin stage. Their abstracts equal the committed ones byte for
  byte; the timing models are new (af076a8).

The first ``make signoff`` at af076a8 was stopped after about 11 minutes:
its design check failed in every configuration on 13 bench runs, against
the specification's 12, because the new cases ran as a test of their own.
They went into ``+test=reset`` (8fd8cbd), which changes no layout.

Sign-off at 8fd8cbd
===================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5 SIGNOFF_THREADS=3`` in
the same clone (``signoff`` 1.6d), after the syntheses of the two revisions
and the grade ran again for the changed bench copy; the layouts were
unchanged. The verdicts:

* base, revision 1 and revision 2: SIGNOFF FAIL. The ``goals`` check
  failed on the pending rows of the power goal, which the run met, so the
  rows no longer stood; the cell area goal stayed open. ``mutants`` was
  open on the base and revision 2. On revision 1 it passed at 26 of 30,
  with survivor 4 not counted against it. This run's report does not
  survive to say how; in the rerun of record r37 the check's spread
  analysis proved 4 equivalent on revision 1 and not on revision 2.
* the grade and the derivative: SIGNOFF OPEN with 29 checks passed and
  only ``mutants`` open (25 of 30, 26 needed).

Every other check passed or was not applicable in all five, among them
lock, rebuilt, design, bench (16 of 16), coverage, structure, placement, grid, equiv, crossings, lvs, macros,
electrical, parasitics, slack, corners, rtl, power, routing, ir, drc,
clocks, constrained, sdc, and frozen in the four configurations that have
it. The mutant check drew the same 30 mutants as before and left the same
five survivors (4, 8, 16, 24 and 29) everywhere but on revision 1; the
control draw passed at 19 of 20 (92 set aside by the check's rule, 95
surviving).

The run's reports stayed on the build machine, which was stopped before
its report folders were copied here; its figures are the rows of
``signoff.csv`` that it wrote, below, and the verdicts above as the run
printed them. The pending rows were corrected (3fee368) and record r37
rebuilt and signed off all five from that commit.

.. list-table:: Sign-off figures, run r36 against r34 (release 1.5)
   :header-rows: 1

   * - Figure
     - Base
     - Revision 1
     - Revision 2
     - Grade
     - Derivative
   * - setup at SS, ps
     - +47.3 (r34 +43.7)
     - +47.3 (+44.0)
     - +47.0 (+44.0)
     - +36.4 (+37.5)
     - +49.4 (+47.8)
   * - hold, ps
     - +10.4 (+10.8)
     - +6.7 (+11.5)
     - +6.7 (+11.5)
     - +10.6 (+10.5)
     - +10.8 (+10.6)
   * - power on the workload, mW
     - 25.001 (25.449)
     - 25.002 (25.450)
     - 25.003 (25.451)
     - 27.147 (27.085)
     - 25.178 (24.841)
   * - cell area, um2
     - 9,149.8 (9,189.4)
     - 9,156.5 (9,195.1)
     - 9,156.5 (9,195.1)
     - 9,160.9 (9,144.2)
     - 9,148.9 (9,064.5)
   * - cells at synthesis
     - 57,228 (56,888)
     - 56,957
     - 56,959 (56,966)
     - 56,778 (56,534)
     - 56,959 (56,966)
   * - routed wire, um
     - 532,983 (546,562)
     - 533,628 (547,305)
     - 534,505 (548,151)
     - 570,633 (560,254)
     - 545,148 (516,699)

The base now meets the power goal of release 1.2 (at most 25.3 mW) with
0.30 mW to spare, on a placement with 2.5% less routed wire than release
1.5's; this record does not break the change down further.
The cell area goal (at most 8,631.3 um2) stays missed. The derivative grew
by 84 um2 and 0.34 mW on its new placement and still meets its own goals
(at most 9,373 um2 and 25.96 mW); the grade meets its own (at most 9,650
um2 and 27.6 mW).

The project's own checks, run beside the sign-off runs, all passed and
their 17 bad inputs failed as they must. Among their figures: insertion
delay of ``clk`` at SS, most and mean, 269 and 249 ps (base), 282 and 258
ps (grade), 277 and 258 ps (derivative); no clock wire outside its layers;
48 spare groups of 530 cells on the base (0.65% of the cell area, reach
30.5 to 33 um); hold cells 742 on the base and the revisions, 940 on the
grade, 741 on the derivative; leakage at SS 100 C 0.301 mW (base and
revisions), 0.819 mW (grade), 0.302 mW (derivative). Record r37 gives them
from its rebuild.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of 8fd8cbd
in 1,237 s.

Weak and not run
================

* The race itself is not simulated: the evidence of the mend is the reset
  reach check on the netlist and the structure of the RTL.
* Revision 1's mutant pass rests on one proof of survivor 4 that the
  check reached on revision 1 and not on revision 2, whose RTL differs in
  that module only by its own patch (record r37).
* Hold margin of revisions 1 and 2 fell to 6.7 ps from 11.5 ps.
* On revision 1 before 538c90a the flow's extracted timing gave a worst
  data slew of 154.2 ps where sign-off gave 147.4 ps; the ECO stages judge
  by the flow's figure, the pessimistic one here.
* The base has 48 spare groups where release 1.5 had 50, since the groups
  follow the new placement's bins.
* CI builds neither revision nor the grade and derivative.
