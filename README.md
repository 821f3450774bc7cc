# Khella-DU

Khella-DU is the SMT thread-steering and dispatch unit of a four-thread server core. It takes
decoded micro-ops from decode into a micro-op queue split by thread, picks two threads for fetch
every cycle, dispatches up to four micro-ops of one thread per cycle under per-thread resource
shares, allocates ROB entries and destination tags, and retires four micro-ops per cycle from a
256-entry ROB with eight completion ports. It is one flat block, `khella_du`, on ASAP7 at 800 MHz
at the slow corner (SS, 0.63 V, 100 C) with a 10-year aging grade, with eight 64x64 two-port
register-file macros.

![Final layout of release 1.3 (run r25): cell density in blue, the eight banks in grey, the 50
spare groups in yellow, M9 straps in red and M8 straps in green, block pins marked by edge (north
violet, east orange, south blue, west teal)](runs/khella_du_layout.png)

**Release 1.3, commit 563ee3c. Not signed off.** Release 1.3 puts 50 groups
of spare cells into the base, so that small fixes need only new metal and via masks, and makes
revision 2 that way: `THREAD_CFG` bit 3, `no_l2_flush`, stops a thread's flush requests
(interface specification, sections Flush request and Register map). The RTL, testbench, outline,
pins, banks and grid are those of release 1.2. Revision 1 is applied to the new base by the same
stage, and revision 2 rewires 27 spares of revision 1's routed database with no cell added,
removed, moved or resized (specification, section Release 1.3; records r24 and r25). The clean
`make signoff` with `--record` of run r25 (base and revision 1 built at b7eb4d0, revision 2 again
at 563ee3c after its first run failed the transition limit) ends SIGNOFF OPEN in all three
configurations, open only on the mutant check's tool cause and on the goals of release 1.2, power
and cell area, which the spares push further off. The project's clock check also finds 0.1 um of a
clock trunk on M4 in the base. `signoff run --release` on the same build (run r26) fails in each
configuration only on the mutant check and the goals, since the release bars let no pending row
count, and passes the lock, the record, the rebuilt views and the frozen tables of both
revisions.

## Targets and results

Figures from run r25 (`runs/signoff.csv`) for the base, and for revisions 1 (r1) and 2 (r2)
where they differ. Release 1.2's figure (r22) follows in parentheses where it changed. The run
table and the records are in `runs/`, and the history of releases in the integration notes.

| Target (specification) | Limit | Measured | Result |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, aged late derate 1.1235 | 1.25 ns, 35 ps setup uncertainty | setup +43.7 ps (r22 +47.6); r1 +44.0; r2 +44.0 | met |
| Hold, fresh at FF and aged at SS | 8 ps uncertainty | +10.9 ps FF, +28.0 ps SS; r1 +10.9 ps; r2 +11.5 ps | met |
| Register-port clock, asynchronous | 10 ns | crossings 8 of 8, slack 42 of 42 | met |
| Scan shift | 10 ns | setup +228.5 ps (r22 +295.3), hold +10.9 ps | met |
| Port budgets by interface | decode 500 ps ... completion 680 ps | port register skew 14.1 ps of 62.5 ps; sdc and constrained pass | met |
| Maximum transition, and fanout | 150 ps data, 80 ps clock; 32 loads | electrical 19 of 19 in each configuration, clock slew 30.2 ps | met |
| Insertion delay (own clock report) | at most 350 ps | 269 ps, mean 249 ps (r22 275, 251); r1 and r2 270 ps | met |
| Clock wire above the leaf buffers (own clock report) | M5 to M7 only, pin access aside | base: 0.1 um of M4 on one trunk net, `clknet_2_2__f_clk`; r1 and r2: none | **missed** on the base |
| SLVT share (own cell report) | at most 32% of cells | 0.2% after layout (RVT 69.1%, LVT 30.7%) | met |
| Full scan, 16 chains (own scan check) | 15 on clk balanced, 1 on cfg_clk | 8,568 flops with 53 spares, 564 to 565 per clk chain, 99 on cfg_clk, 0 faults; capture with resets low: 6,709 flops at their reset values; r1 and r2 8,576 flops, 0 faults | met |
| Control outputs known after reset (own check) | no unknown | 0 unknown samples on the RTL and on every netlist | met |
| Outline and utilization | about 1.3:1 at 53% | die 163.35 x 126.90 um, 51.3% at the floorplan, 57.3% final | met |
| Static IR drop | 2% per rail | 1.01% in each configuration | met |
| Cells | about 50,000 | 56,888 at synthesis (PREGS = 192), 66,672 after layout (r22 65,762) | over, see Status |
| Throughput and latency | 4 and 4 per cycle; 7 edges | 4.000 and 4.000; 5 edges | met |
| DRC, LVS | no marker beyond a stock block's | DRC 0 judged markers, LVS 7 of 7, in each configuration | met |
| Coverage | 90% of lines and branches | 99.68% and 99.15% | met |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30 in each configuration; control 19 of 20 (r2 18 of 20, record r25) | **missed** (tool) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC by mode and corner | committed LEF and Liberty equal the rebuilt ones for all three databases | met |

Goals of releases 1.2 and 1.3 (the project's own):

| Goal | Release 1.2 (r22) | Release 1.3 (r25) | Result |
|---|---|---|---|
| Power on the workload at most 25.3 mW | 25.24 mW | 25.45 mW base, 25.45 mW r1, 25.45 mW r2 | **missed** (record r24) |
| Cell area after layout at most 8,631.3 um2 | 9,095.7 um2 | 9,189.4 um2 base (62.3 um2 of spares), 9,195.1 um2 r1, 9,195.1 um2 r2 | **missed** (records r21, r24) |
| Hold cells at most 1,742 (own cell report) | 731 | 691 | met |
| Spares: at most 1.5% of the cell area, reach at most 40 um (own floorplan check) | none | 553 cells, 62.3 um2 (0.68%); reach 28.2 to 30.4 um, 20.1 um for the cfg_clk flop | met |
| Revision 1: no base cell moved, at most 70 added | 0 and 42 | 0 moved, 42 added (largest displacement 21.5 um), 111 nets rerouted | met |
| Revision 2: no cell added, removed, resized or moved, at most 100 nets rerouted; base layers kept | | 0 added, removed, resized or moved, 53 nets rerouted; frozen 7 of 7 against revision 1, base layers, placement and clock tree kept | met |
| Revision 2: at most 32 spares used (own floorplan check) | | 27 | met |

## Status

Closed in release 1.3:

- Spare cells: one group of 11 cells (a scan flop, two NOR2, NAND2, AND2, OR2, AO21, AO22, INV,
  BUF and a tie cell) in each 20 um bin of placed logic, fixed where the spare stage puts them,
  their inputs on the group's tie cell, their flops on clock leaves and in the chains; a second
  flop on `cfg_clk` where the register port sits. The plan was reviewed before the runs (S1 to S12
  in `doc/design_review.rst`), and the integration notes describe how to use the spares.
- Revision 2 as a metal-only ECO: the stage picks the nearest free spare of each kind by query,
  rewires 27 of them and routes 52 touched nets; the sign-off's `frozen` check keeps base layers,
  placement and clock tree against revision 1, and `equiv` and `rtl` prove the result equal to
  the RTL of both patches. Its bench patch tests the new bit against every case of the interface.
- Revision 1 on the new base with each new cell's displacement and slack (`runs/r25/`).
- CI (`make ci` through `.ci/run`) passed on clean clones of b7eb4d0 and 246cfa7 with an empty
  HOME, in 26 and 30 minutes at four threads beside the sign-off runs.

Open:

- Power: 25.45 mW on the workload against the goal of 25.3 mW. The spare flops take 0.05 mW, and
  the clock tree grew on every placement with the spares in; BUFx4 leaves took back 0.17 mW
  (record r24). Listed in `signoff/pending` for the three configurations.
- Cell area: 9,189.4 um2 against 8,631.3 um2, the miss of release 1.2 plus 62.3 um2 of spares.
- Clock wire: on the base, 0.1 um of M4 on one clock trunk net, outside the M5 to M7 rule of the
  specification, found by the project's clock check in r25. Revisions 1 and 2, whose routing
  touched that net again, are clean.
- Mutants: 25 of 30 caught, one short, in all three configurations, for the sign-off check's fixed
  CPU limits (record r14); the rows in `signoff/pending` start with `tool:`. Control mutant 92
  survives revision 2's bench and shows at no port (record r25). The project's pick clock check
  catches it (commit 60a22b9): with the mutant, the gated clock of retire's pick registers rises in
  all 15,782 idle cycles of the check's three bench runs, on the base and on revision 2, and in
  none on the unchanged RTL.
- Size: 56,888 cells at synthesis at the lowest accepted `PREGS` (192) against about 50,000 (record
  r09).
- The GDS holds the banks as empty cells, since the kit has no layout for them.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `khella_du.sv` is the top |
| `tb/` | reference model, self-checking testbench, simulation models of the SRAM and clock gate |
| `constraints/` | SDC for the `func` and `shift` modes, the aging grade (`grade.tcl`) and the layout SDC |
| `flow/` | layout stages in OpenROAD commands, from floorplan to GDS and views, the spare stage among them |
| `eco/` | revisions 1 and 2: their RTL and bench patches, the layout stages and their make rules |
| `scripts/` | the project's own checks (floorplan and spares, scan shift, unknowns after reset, retire's pick clock, clock tree, cells) |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with versions |
| `signoff/` | the sign-off configurations of the base and of revisions 1 and 2, their shared settings, the specification's locked limits and the pending rows |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes with the release history, review table |
| `runs/` | run table, run records, report excerpts and the layout picture |
| `views/` | abstract and aged slow-corner timing model of the base, and of revisions 1 and 2 under `views/r1/` and `views/r2/` |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Building and testing

Tools needed: the four tools named in `tools/README.rst` (synthesis, layout, simulation,
equivalence), OpenROAD, Verilator, KLayout, Python 3 and the installed sign-off command `signoff`,
which judges every result. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, the
design and bench checks of revisions 1 and 2 on their patched copies, synthesis and the layout
through detailed placement with the spares, the equivalence check of the placed netlist against the
RTL, the early sign-off run on the placed DEF and the floorplan check with the spare plan. It leaves
to `make signoff` routing, the ECOs, the views, the project's checks on the routed databases and
every sign-off check that needs a routed layout (timing, power, IR drop, DRC, LVS, gate-level
runs, frozen, equivalence of the final netlists). Other targets:

| Target | Result |
|---|---|
| `make` | every result from the committed files: the base, revisions 1 and 2 to GDS, their views and the own checks |
| `make views`, `make eco-views`, `make eco2-views` | GDS, LEF, Liberty at the aged slow corner, netlist, SPEF and SDC by mode at SS and FF of each database, under `build/flow/`, `build/eco/` and `build/eco2/` |
| `make views-update`, `make eco-views-update`, `make eco2-views-update` | copy a fresh abstract and model to `views/`, `views/r1/` and `views/r2/` |
| `make checks`, `make eco-checks`, `make eco2-checks` | scan shift and capture with the resets asserted, unknowns after reset, retire's pick clock (`make gate-check`), clock report and cell report, and for the ECOs the floorplan and spare checks |
| `make check-spares` | the spare plan on the base's final layout |
| `make checks-bad-inputs` | each own check on its bad input, where it must fail |
| `make signoff` | everything above and the sign-off run of each configuration, side by side; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make readme-picture` | the picture above, from the final layout |

`build/` is a working folder and is never committed.
