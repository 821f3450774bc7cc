=======================================================================
r18: release 1.1 sign-off, the ECO of revision 1 on a clean base build
=======================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
e444e78 beside the locked limits, with an empty build folder. The make built
the base exactly as release 1.0.1, the patched copy under ``build/eco/src/``,
the ECO stage on the base's final database, the views of both databases and
the own checks of both, and ran the sign-off command on the base
configuration. The base's figures equal those of r16 in every entry but the
bench's run time. The ECO configuration then failed its first run, because
``make signoff`` at e444e78 did not build the synthesis of the patched RTL
that the configuration compares the ECO netlist with (``files.synth``). The
run was stopped, ``make eco-synth`` built it in the same clone, and the
configuration was run again on the same build (``signoff run
signoff/khella_du_r1.toml -j 8 --record``). Commit 9b13e9e makes
``make signoff`` and ``make`` build that synthesis.

The verdicts::

    SIGNOFF OPEN khella_du (not signed off): 28 passed; open: mutants;
    not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN khella_du_r1 (not signed off): 29 passed; open: mutants;
    not applicable: antenna, levels, faults, record

In the ECO configuration every check passed but ``mutants``, whose draw and
survivors are the base's (row ``khella_du_r1:mutants``). ``equiv`` and
``rtl`` proved the ECO netlist equal to the patched RTL's synthesis and to
the patched RTL, ``frozen`` passed 7 of 7 against the base's final DEF, and
``rebuilt`` found the views under ``views/r1/`` equal to the rebuilt ones.
The report's lines are in ``r18/signoff_summary_base.txt`` and
``r18/signoff_summary_r1.txt``, and both configurations' figures went to
``signoff.csv``.

The ECO stage
=============

``eco/r1_fetch_policy.tcl`` read ``build/flow/6_final.odb`` and made these
changes, found by name (its log, ``build/eco/logs/5_4_fill.log``)::

    ECO: 42 cells added, 1 removed (u_cfg_port.core_read_data\[12\]$_DFF_P__13921)
    ECO: 1364 fill cells cleared
    ECO: 74 nets to route

The 42 cells are the eight scan flops, three gates for their inputs, eight
inverters that give the new bits in true polarity, eight masks in front of
the event flops' functional loads, and fifteen gates of read-back: an
inverter for address bit 1 (bit 0 already had one), six AO22 for the two
four-way selects, two AO21 into ``core_read_data`` bits 1 and 2, and six
gates of the ``THREAD_CFG`` and ``ID`` decodes. Each ``l2_miss_q`` flop fed
one repair buffer that drove both the eligibility logic and the flush
request, as finding E1 foresaw, so the stage opened that buffer and masked
only its loads toward the picks. The legalizer placed five of the new cells
up to 9.4 um from their target, where no site was free nearer. All four
threads' enable bits sat on one ``clk`` chain, which grew from 561 to 569
flops. The router reported no violation on the 74 nets, and the frozen
check counted 81 nets whose wiring changed.

Changed paths, from the stage's own timing on extracted parasitics before
and after (``r18/eco_paths.txt``, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - event flops to the fetch picks
     - SS
     - +628.5
     - +599.4
     - +119.8
     - +146.9
   * - event flops to the fetch picks
     - FF
     - +901.8
     - +887.6
     - +59.3
     - +73.7
   * - ``THREAD_CFG`` to the fetch picks
     - SS
     - +646.5
     - +556.0
     - +185.2
     - +194.5
   * - ``THREAD_CFG`` to the fetch picks
     - FF
     - +911.2
     - +866.2
     - +91.3
     - +96.3
   * - read-back into ``core_read_data``
     - SS
     - +658.3
     - +585.5
     - +37.5
     - +37.5
   * - read-back into ``core_read_data``
     - FF
     - +918.4
     - +878.5
     - +14.3
     - +14.3

Before the ECO the ``THREAD_CFG`` row is the enable bits, after it the
enable bits and the eight new flops. The worst hold of the block fell from
+11.0 to +10.1 ps at FF (sign-off). Its path is a scan hop of the base, from
thread 2's ``threshold_q[1]`` into thread 1's ``threshold_q[0]``, whose clock
leaf, thread 1's ``THREAD_CFG`` gate, gained the two new flops and was routed
again.

Base and ECO at sign-off
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (1.0.1)
     - ECO (1.1)
   * - Setup, func SS
     - +61.9 ps
     - +61.9 ps
   * - Hold, func FF and SS
     - +11.0 and +30.0 ps
     - +10.1 and +28.5 ps
   * - Shift setup, SS
     - +348.7 ps
     - +348.8 ps
   * - Registers
     - 8,521
     - 8,529
   * - Cells after layout
     - 69,427
     - 69,468
   * - Wire length
     - 556,756 um
     - 557,464 um
   * - Drop, VDD and VSS
     - 1.01% and 0.90%
     - 1.01% and 0.90%
   * - Power on the workload
     - 26.6 mW
     - 26.6 mW
   * - Insertion delay (own report)
     - 283 ps
     - 283 ps
   * - Clock wire outside M5 to M7
     - 0 um
     - 0 um

The own checks on the ECO database (``make eco-checks``) passed: 8,523
flops in 16 chains with no fault, 6,664 flops at their reset values after a
capture with the resets low, no unknown after reset on the ECO netlist, SLVT
0.1%, and the floorplan and chain targets with the chains allowed eight
added flops. Its views gave the SDC files equal to the grade at both corners
and the model within 0.3 ps of the block in all 78 entries.

Not run here: the release bars (run r19 on this build).
