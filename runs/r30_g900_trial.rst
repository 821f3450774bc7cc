===========================================================
r30: first layout of the 900 MHz grade (trial 1)
===========================================================

This trial ran before the sign-off of record r28, on branch commits that
main took in at d2beff7 (build rules, constraints and settings of the
grade) and 710fb50 (pins written from the 800 MHz abstract). It is the
plan of section 900 MHz grade of the specification as written after its
review (H1 to H8): revision 2's RTL synthesized at 1,111 ps with LVT and
SLVT as for the base, placement and repair allowed SLVT on logic, power
recovery keeping 30 ps, and every other setting, the outline, banks, grid
and spare rule those of the base. Useful skew was held back. The build ran
at 8 threads in ``build/g900``. It was judged at placement and after the
tree, then routed, and the sign-off's ``slack`` was run on the routed
database.

The pins were first placed by their centres from the abstract. The
abstract check of the views stage then refused 289 pins of the east edge,
whose odd width of 69 nm put them 1 nm past the die. The pin stage now
writes each shape as the abstract gives it, and the rerun (trial 1b, all
figures below) wrote an abstract equal to the 800 MHz one past its first
line.

Paths before and after
======================

The base of release 1.3.1 (commit 87e5bb4) timed at 1.111 ns in a scratch
session of our own with the flow's parasitics, against trial 1b at its
own stages (flow timing, slow corner, aged derate, 10 ps of setup margin
in repair):

.. list-table:: Worst slack at SS, ps
   :header-rows: 1

   * - Path
     - Base at 1.111 ns
     - Trial 1b, routed (flow)
   * - ``fetch_done_tid_q[1]`` to ``u_thread_select.fetch_valid[1]``
     - -109.8
     - +26.9 (the worst of the grade)
   * - share check (``u_share.under_2`` to ``room_q``)
     - -103.1
     - met
   * - flush events to ROB (``flush_drained_q`` to ``rows_free_q``)
     - -100.3
     - met
   * - failing endpoints, total negative slack
     - 1,021, -25.6 ns
     - 0, 0

.. list-table:: Trial 1b by stage (flow timing), ps
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Design area (um2, with the banks)
   * - detailed placement
     - +8.2
     - +3.8
     - 10,856
   * - after the tree
     - +10.9
     - +10.2
     - 11,059
   * - global route
     - +26.8
     - +10.1
     - 11,122
   * - last repair (routed)
     - +26.9
     - +7.5
     - 11,122

The sign-off's ``slack`` on the routed database (``signoff run
signoff/khella_du_g900.toml --only slack,electrical``) gave::

    func SS setup  +37.5 ps  u_share.pick_1[3] to u_share.pool_2[1][1]
    func SS hold   +21.5 ps
    func FF hold   +10.5 ps
    crossing bound +937.7 ps (max delay of one core period, cfg_clk to clk)

The project's own checks on trial 1b (``make g900-checks``) all passed:
scan shift 8,577 flops in 16 chains with 0 faults, capture 6,718 flops at
their reset values, no unknown after reset on the RTL and the netlist, the
pick clock check, insertion delay 274 ps (mean 256), no clock wire outside
M5 to M7, SLVT 6.2% of cells after layout (6.7% at synthesis), 901 hold
cells, 48 spare groups (530 cells) with the nearest reach 35.9 to 37.7 um
and the fourth-nearest 43.6 to 59.4 um, cell area 9,144.2 um2 and 66,053
cells.

Cause and decision
==================

Synthesis at the new period put SLVT on 6.7% of the cells (the base's
layout has 0.2%), and power recovery kept 30 ps of margin. The worst path
of the base is still the worst of the grade, now with +26.9 ps in the
flow's timing. We did not trace which cells changed on it. No second
means was needed: no useful skew, no region for the selector. The trial's settings went unchanged into the release
commit 94e4795, whose clean build and sign-off are record r28.

Not run in this trial: power, IR drop, DRC and LVS (all in r28), and the
shift mode beyond the run above. Nothing judged crosstalk.
