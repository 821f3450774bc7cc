# Khella-DU

Khella-DU is the SMT thread-steering and dispatch unit of a four-thread server core. It takes
decoded micro-ops from decode into a micro-op queue split by thread, picks two threads for fetch
every cycle, dispatches up to four micro-ops of one thread per cycle under per-thread resource
shares, allocates ROB entries and destination tags, and retires four micro-ops per cycle from a
256-entry ROB with eight completion ports. It is one flat block, `khella_du`, on ASAP7 at 800 MHz
at the slow corner (SS, 0.63 V, 100 C) with a 10-year aging grade, with eight 64x64 two-port
register-file macros.

![Final layout of release 1.2 (run r22): cell density in blue, the eight banks in grey, M9 straps
in red and M8 straps in green, block pins marked by edge (north violet, east orange, south blue,
west teal)](runs/khella_du_layout.png)

**Release 1.2, commit 84b3fef. Not signed off.** Release 1.2 has the RTL, testbench, outline,
pins, banks and grid of release 1.0.1, and revision 1 by the same ECO, on a layout that spends less
(specification, section Release 1.2; records r20 to r22). Hold repair uses the kit's hold buffers
in RVT and pads only the ends below its margin, layout reads the RVT cells and gives setup slack
to area and power, and placement leaves buffering to the repairs on placed wires. The clean `make
signoff` of 84b3fef (run r22) ends SIGNOFF OPEN in both configurations, 27 checks passing in the
base and 28 in the ECO, with two items open in each: the mutant check, for the tool
cause of release 1.0.1, and the goal on cell area. On the base, power on the workload is 25.24 mW
against the goal of 25.3 mW (26.60 in release 1.0.1), hold cells 731 against at most 1,742 (3,484),
and the cell area 9,095.7 um2, 2.0% below release 1.0.1 against the goal of 7%, which is listed as
missed with its cause (record r21). Setup at SS is +47.6 ps and hold +11.1 ps at FF. `signoff run
--release` on the same build (run r23, from commit 07ae7e7, which adds only records and documents)
passes 28 checks in the base and 29 in the ECO, lock and record among them, and fails in both on
the mutant check and the area goal, since the release bars let nothing stay open.

Releases 1.0.1 and 1.1 are rebuilt from their commits: `git checkout 4011cf8 && make` builds
release 1.0.1 to its views under `build/flow/`, and `git checkout 9b13e9e && make` also builds
release 1.1 under `build/eco/`. Their records are r16 to r19.

**Release 1.1, commit 9b13e9e. Not signed off.** Release 1.1 is release 1.0.1 with revision 1
added by an ECO on its routed database: per-thread `no_demote` and `no_l2_hold` bits in
`THREAD_CFG` and the revision in `ID` bits 15:12 (interface specification, section Register map).
The clean `make signoff` of e444e78 (run r18) gave the base exactly as release 1.0.1 and the ECO
configuration SIGNOFF OPEN: 29 checks pass, frozen, equivalence and the rebuilt views among them,
and the mutant check stays open for the base's cause. That make did not build the synthesis of the
patched RTL, which the ECO configuration compares with, so it was built in the same clone and the
configuration run again. Commit 9b13e9e adds that step to `make signoff` and changes nothing else
that a build reads. `signoff run --release` on the build of r18 (run r19, from commit 5077c43,
which adds only records) passes 30 checks in the ECO configuration and 29 in the base, lock and
record among them, and fails in both on the mutant check alone.

**Release 1.0.1, commit 4011cf8. Not signed off.** The clean `make signoff` of that commit (run
r16) ends SIGNOFF OPEN: 28 checks pass, lock among them, and the mutant check stays open at 25 of
30 caught against the 26 it needs. `signoff run --release` on the same build (run r17, from
commit 3c95696, which adds only r16's record) passes 29 checks, lock and record among them, and
fails on that same miss, since the release bars let nothing stay open. The miss, its best figure
and its cause stand in `signoff/pending`.

Release 1.0.1 changes these from release 1.0:

- Data nets are held to 32 loads in both mode SDCs, and the sign-off judges fanout. The widest data
  net had 64 loads before.
- The SDC views are written for each mode at SS and at FF, each with the derates of its corner.
- The timing model is compared with the block over three clock and three data transitions.
- The project's scan check also captures with both resets asserted.
- The mutant row names both of the check's analyses (record r14).

Release 1.1 adds revision 1, and its bench corrects two faults of the reference model (see Open
below).

## Targets and results

Figures of release 1.2 from run r22 (sign-off of a clean build of commit 84b3fef, recorded in
`runs/signoff.csv`): the base, and the ECO of revision 1 where the run column says so. Release
1.0.1's figure (r16) follows in parentheses where it changed. The run table and records are in
`runs/`.

| Target (specification) | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, aged late derate 1.1235 | 1.25 ns, 35 ps setup uncertainty | setup slack +47.6 ps (func SS; r16 +61.9); ECO +47.6 ps | r22 | met |
| Hold, fresh at FF and aged at SS | 8 ps uncertainty | +11.1 ps (FF), +25.9 ps (SS); ECO +10.4 ps (FF) | r22 | met |
| Register-port clock, asynchronous | 10 ns | crossings 8 of 8, slack 42 of 42 | r22 | met |
| Scan shift | 10 ns | setup +295.3 ps (r16 +348.7), hold +11.1 ps | r22 | met |
| Port budgets by interface | decode 500 ps ... completion 680 ps | port register skew 22.5 ps of 62.5 ps; sdc and constrained pass | r22 | met |
| Maximum transition, and fanout | 150 ps data, 80 ps clock; 32 loads on data nets, set in the SDC | electrical 19 of 19, clock slew 38.5 ps | r22 | met |
| Insertion delay | at most 350 ps | 275 ps (mean 251 ps; r16 283 ps) at SS, aged; ECO 275 ps | own clock report, r22 | met |
| Clock wire above the leaf buffers | M5 to M7 only, pin access aside | 0 um outside M5 to M7, base and ECO | own clock report, r22 | met |
| SLVT share | at most 32% of cells | 0.2% after layout (RVT 73.7%, LVT 26.0%), 4.7% at synthesis | own cell report, r22 | met |
| Full scan, 16 chains | 15 on clk balanced, 1 on cfg_clk | 8,515 flops, 561 to 562 per clk chain, 96 on cfg_clk, 0 faults; capture with resets low: 6,656 flops at their reset values; ECO: 8,523 flops, 0 faults | own scan_shift_sim, r22 | met |
| Control outputs known after reset | no unknown | 0 unknown samples on the RTL, the synthesized netlist and the ECO netlist | own xcheck, r22 | met |
| Outline and utilization | about 1.3:1 at 53% | die 163.35 x 126.90 um (1.29:1, 20,729 um2), 51.3% at the floorplan, 56.8% final | r22, check_floorplan | met |
| Signals M1 to M7, grid M8 and M9 | | routing 6 of 6, M8 and M9 carry no signal | r22 | met |
| Static IR drop | 2% per rail | 1.01% (7.07 mV) on the worst rail; ECO 1.01% | r22 | met |
| Cells | about 50,000 | 56,888 at synthesis (PREGS = 192), 65,762 after layout (r16 69,427) | r22 | over, see below |
| Throughput | 4 dispatched, 4 retired per cycle | 4.000 and 4.000 at L = 6 | r22 | met |
| Latency decode to rename/map | at most 7 edges | 5 edges, checked cycle by cycle by the bench | r22 | met |
| DRC, LVS | no marker beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | r22 | met |
| Coverage | 90% of lines and branches | 99.68%, 99.15% | r22 | met |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30 and 19 of 20, base and ECO | r22 | **missed** |
| ECO of revision 1 | no base cell moved; at most 70 cells added | 0 moved, 42 added, 1 tie cell removed, 82 nets rerouted (r18: the same, 81 nets) | r22 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC by mode and corner | built by `make views` and `make eco-views`; committed LEF and Liberty equal the rebuilt ones for both databases | r22 | met |

Goals of release 1.2 (the project's own, in both sign-off configurations):

| Goal | Release 1.0.1 (r16) | Release 1.2 (r22) | Result |
|---|---|---|---|
| Power on the workload at most 25.3 mW | 26.60 mW | 25.24 mW base, 25.24 mW ECO | met |
| Cell area after layout at most 8,631.3 um2 (7% below) | 9,281.0 um2 | 9,095.7 um2 base (2.0% below), 9,101.4 um2 ECO | **missed** (record r21) |
| Hold cells at most 1,742 (own cell report) | 3,484 | 731 base, 731 ECO | met |

## Status

Closed:

- The full RTL at size passes its twelve bench runs, coverage, gate-level runs on the synthesized
  and final netlists, and is proved equal to both. Every compare point of the RTL check is proved.
- Timing in both modes at SS, TT and FF with the aged grade, the clock tree, routing, DRC, LVS,
  the grid and static IR drop pass. The drop came down from 4.29% (r04) to 1.01% once the bank
  pairs were centred on the bump columns and M8 became a real strap layer (records r05 to r07).
- In scan mode each reset synchronizer passes its reset port straight to the registers (record
  r09), and the project's scan check shows that one capture with the resets low loads every reset
  flop with its RTL reset value (r16). The six synchronizer flops keep their asynchronous clear and
  stay off the chains, because the kit has no scan flop with one.
- The chains are ordered by clock leaf after the tree, which took the scan-path hold buffers from
  2,764 to 144 (record r10).
- Revision 1 is built as an ECO on the routed base (`eco/`): the RTL and bench change is one patch
  applied to a copy, and the layout change is one scripted stage that finds its objects by name,
  adds 42 cells and moves none. The same stage ran unchanged on the base of release 1.2 (r22). Its review (E1 to E10 in
  `doc/design_review.rst`) came before the patch. Its own sign-off configuration,
  `signoff/khella_du_r1.toml`, holds a frozen table against the base.
- The hand-off views of both releases build from a clean checkout, and the integration notes
  describe them (`doc/integration.rst`).
- Release 1.2 cut power on the workload from 26.60 to 25.24 mW and the hold cells from 3,484 to
  731 on the same function (records r20 to r22). Its recovery plan was reviewed before the layout
  runs (G1 to G10 in `doc/design_review.rst`).
- CI (`make ci` through `.ci/run`) passed on a clean clone of 84b3fef with an empty HOME, in 24
  minutes at four threads beside a sign-off run.

Open:

- Mutants: 25 of 30 caught over all modules, one short of 26, on the base and on revision 1 (the
  same draw and survivors). The five survivors change no output at the ports by the reasoning of
  record r08. The check has two analyses for a survivor, an equivalence proof and a spread
  analysis that takes the clock gate as an enable, and both stop at a fixed CPU limit whatever the
  configuration's patience (20 s and 29 s, record r14), with no verdict on any survivor. Given
  about 250 s the proof settles 29 (r08). Both rows in `signoff/pending` start with `tool:`. No
  project check stands in for them, since one would repeat the sign-off's own mutant proof.
- Cell area of release 1.2: 9,095.7 um2 after layout, 2.0% below release 1.0.1 against the goal
  of 7% (8,631.3 um2), after five trial layouts (record r21). Scan flops, the logic of synthesis,
  the port buffers and the buffers that hold nets to the fanout and transition limits make up the
  rest. The rows `khella_du:goals:cell_area_um2` and `khella_du_r1:goals:cell_area_um2` in
  `signoff/pending` hold it.
- Size: 56,888 cells at synthesis at the lowest accepted `PREGS` (192), against about 50,000
  planned. Synthesis keeps an inverter behind many of the QN-only scan flops, and most of those
  registers are read in both polarities (record r09). The fanout limit added 550 cells (r16).
- The bench of release 1.0.1 has two faults in its reference model, found by a sweep of 218 runs
  with seeds outside the twelve: its retire-progress window counts only the squashed slots still
  listed, so 28 of those runs failed on a drain the RTL did right, and it clears a branch's hold
  mark on a flush that comes before the branch's completion (one run). The RTL followed the
  interface in every traced case. Both are corrected in the bench of release 1.1 (the ECO patch),
  and the bench of 1.0.1 stays as released.
- The GDS holds the banks as empty cells, since the kit has no layout for them. The integrator
  merges the memory's own layout.
- The shift-mode reset crossing is taken on its written reason (`other/rst_n`, not verified by
  the crossings check).

The RTL changed once after its freeze at 7642bfa, for the test-mode reset bypass, and the outline
of that freeze is fixed in the floorplan settings. Since release 1.0 the RTL is locked, and
function changes by ECO.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `khella_du.sv` is the top |
| `tb/` | reference model, self-checking testbench, simulation models of the SRAM and clock gate |
| `constraints/` | SDC for the `func` and `shift` modes, the aging grade (`grade.tcl`) and the layout SDC |
| `flow/` | layout stages in OpenROAD commands, from floorplan to GDS and views |
| `scripts/` | the project's own checks (floorplan, scan shift, unknowns after reset, clock tree, cells) |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with versions |
| `signoff/` | the sign-off configurations of the base and of revision 1, their shared settings, and the specification's locked limits |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, review table |
| `runs/` | run table, run records, report excerpts and the layout picture |
| `views/` | the abstract and the aged slow-corner timing model of the routed block (release 1.2), generated by `make views`, and those of its ECO of revision 1 under `views/r1/` |
| `eco/` | revision 1 as an ECO: the RTL and bench patch, the layout stage on the routed base, its make rules |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Building and testing

Tools needed: the four tools named in `tools/README.rst` (synthesis, layout, simulation,
equivalence), OpenROAD, Verilator, KLayout, Python 3 and the installed sign-off command `signoff`,
which judges every result. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the design and bench
checks of revision 1 on the patched copy, synthesis and the layout
through detailed placement, the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed DEF and the floorplan check. Other targets:

| Target | Result |
|---|---|
| `make` | every result from the committed files: layout to GDS, views, the own checks |
| `make views` | GDS, LEF, Liberty at the aged slow corner, netlist, SPEF and SDC by mode at SS and FF under `build/flow/`, each SDC checked against the grade at its corner, and the model's arcs checked against the block's own timing |
| `make views-update` | copies a fresh abstract and model to `views/` for commit |
| `make checks` | scan shift and capture with the resets asserted, unknowns after reset, clock report and cell report |
| `make checks-bad-inputs` | each own check on its bad input, where it must fail |
| `make eco` | the patched copy under `build/eco/src/`, its synthesis, and the ECO of revision 1 on the base's routed database, to GDS |
| `make eco-views`, `make eco-views-update` | the hand-off views of the ECO database under `build/eco/`, and their copy to `views/r1/` |
| `make eco-checks` | the own checks on the ECO database (scan shift and capture, unknowns, clock tree, cells, floorplan and chains) |
| `make signoff` | the base and the ECO to GDS, the own checks on both and the full sign-off run of each configuration; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make readme-picture` | the picture above, from the final layout |

`build/` is a working folder and is never committed.
