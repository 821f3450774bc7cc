=================================================================
r27: the base's clock trunk on M4, its cause and the routing fix
=================================================================

Run r25's own clock report failed on the base of release 1.3: 0.096 um of
M4 on the trunk net ``clknet_2_2__f_clk``, from (122.028, 82.476) to
(122.124, 82.476) um, away from any pin. Revisions 1 and 2 were clean,
because their reroute had touched that net. This record traces the segment
in r25's databases and tries three fixes on the same base, each built from
the stage before detailed routing (``5_1_global_route``) at 8 threads. The
last of them went into commit 87e5bb4, and the build of that commit (the
base, revision 1 on it and revision 2 on revision 1) is run r27.

Cause
=====

The segment was already there after detailed routing (``5_2``) and passed
unchanged through the last repair, fill and finish. Its wires, read from
the database::

    M6   y 82.448   x 119.440 .. 122.028
    M5   x 122.028  y 82.448 .. 82.476    (V5 up, V4 down)
    M4   y 82.476   x 122.028 .. 122.124
    M5   x 122.124  y 82.476 .. 82.512    (V4 up, V5 up)
    M6   y 82.512   x 122.124 .. 123.152

The trunk steps from one M6 track to the next, 64 nm higher. With the
net's non-default rule (M5 24 nm wide at 48 nm spacing, M6 32 nm at 55 nm)
two V5 cuts on one M5 stub 64 nm apart do not fit, so the router joined
two M5 stubs 96 nm apart through M4. The net's only guide there was M6 in
the gcell row from 82.650 to 83.220 um. The wire runs one row below its
guide, which the router allows where the guide's row is taken.

The per-net layer range reaches detailed routing: ``global_route.tcl``
sets M5 to M7 on the 378 nets above the leaf buffers, the setting is kept
in the database, and the router's own report lists the net with that range
in the next stage. The router holds the range only as far as it can, and
it said so in r25's log of ``5_2``::

    [WARNING DRT-9860] 1 net(s) miss the layers or lengths of set_net_routing
    (first: clknet_2_2__f_clk); report_net_routing lists them.

The stage did not act on the warning, and the iterations that clear DRC
markers do not look at layer ranges. So the rule held on r25 only where the
router happened not to need such a step.

Trials
======

.. list-table:: Detailed routing of r25's base from its global route
   :header-rows: 1

   * - Trial
     - Change in the detailed routing stage
     - Clock wire outside M5 to M7
   * - r25
     - none
     - 0.096 um on 1 net
   * - t1
     - the layer range set again on the 378 nets before routing
     - 0.096 um on 1 net, the same wires (546,561 um in all)
   * - t2
     - the 378 nets routed first (``-first_nets``)
     - 0.096 um on 1 net, the same wires
   * - t3
     - after routing, the nets that miss their range are ripped up and
       routed again with the rest in place
     - 0.0 um, one net routed again in round 1

Trials t1 and t2 show that the range and the order were not missing. In
t3 the trunk was routed again within M5 to M7 with every other net in
place (8 s). The routing stage and the last repair now end each detailed
route that way (proc ``route_detail`` in ``flow/load.tcl``): up to three
rounds, and the stage stops with an error if a net still misses, so a
build can't reach the sign-off with such a wire. The list of nets comes
from the router's own report, read through a hook that fails on any line
it does not parse. On r25's ``5_2`` database it lists
``clknet_2_2__f_clk`` and nothing else. Both ECO stages route the same way
since commit edff605.

Result
======

Run r27 (commit 87e5bb4, ECO stages of main at that commit): the base's
routing stage routed ``clknet_2_2__f_clk`` again in round 1, and the last
repair and both ECO stages found no net off its range. The own clock
report on the final layouts::

    base  CHECK clock_wire_outside_um 0.0 on 0 nets limit 0 PASS
    r1    CHECK clock_wire_outside_um 0.0 on 0 nets limit 0 PASS
    r2    CHECK clock_wire_outside_um 0.0 on 0 nets limit 0 PASS

.. list-table:: Clock wire above the leaf buffers by layer, base, um
   :header-rows: 1

   * - Layer
     - r25 (b7eb4d0)
     - r27 (87e5bb4)
   * - M2, M3 (pin access)
     - 17.9, 11.8
     - 17.9, 11.8
   * - M4
     - 20.5, of which 20.4 pin access
     - 20.4, all pin access
   * - M5
     - 1,634.4
     - 1,634.9
   * - M6
     - 4,607.8
     - 4,607.9
   * - M7
     - 2,639.7
     - 2,639.9

Insertion delay stays at 269 ps (mean 249), and placement up to the tree
is the same as r25's (the DEFs of ``2_4`` and ``3_4`` are equal). The
sign-off of this fix is that of release 1.3.1 (record r28).
