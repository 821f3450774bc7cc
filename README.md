# Khella-DU

Khella-DU is the SMT thread-steering and dispatch unit of a four-thread server core. It takes
decoded micro-ops from decode into a micro-op queue split by thread, picks two threads for fetch
every cycle, dispatches up to four micro-ops of one thread per cycle under per-thread resource
shares, allocates ROB entries and destination tags, and retires four micro-ops per cycle from a
256-entry ROB with eight completion ports. It is one flat block, `khella_du`, on ASAP7 at 800 MHz
at the slow corner (SS, 0.63 V, 100 C) with a 10-year aging grade, with eight 64x64 two-port
register-file macros.

![Final layout of run r04: cell density in blue, the eight banks in grey, M9 straps in red and M8
straps in green, block pins marked by edge (north violet, east orange, south blue, west teal)](runs/khella_du_layout.png)

**Status: not signed off.** The sign-off command does not yet give SIGNOFF PASS. Open items are
listed below and in `signoff/pending`.

## Targets and results

Figures from run r04 (full sign-off of commit ebcbaf8, a clean build) unless the run column says
otherwise; the run table and records are in `runs/`.

| Target (specification) | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, aged late derate 1.1235 | 1.25 ns, 35 ps setup uncertainty | setup slack +43.3 ps (func SS) | r04 | met |
| Hold, fresh at FF and aged at SS | 8 ps uncertainty | +10.8 ps (FF), +23.6 ps (SS) | r04 | met |
| Register-port clock, asynchronous | 10 ns | crossings 7 of 7, slack 42 of 42 | r04 | met |
| Scan shift | 10 ns | setup +1,117 ps, hold +10.8 ps | r04 | met |
| Port budgets by interface | decode 500 ps ... completion 680 ps | sdc 23 of 23, constrained 19 of 19 | r04 | met |
| Maximum transition | 150 ps data, 80 ps clock | electrical 13 of 13 | r04 | met |
| Insertion delay | at most 350 ps | 272 ps (mean 248 ps) at SS, aged | own clock report, ebcbaf8 | met |
| Clock wire above the leaf buffers | M5 to M7 only, pin access aside | 0 um outside M5 to M7 | own clock report, ebcbaf8 | met |
| SLVT share | at most 32% of cells | 0.1% after layout, 5.8% at synthesis | own cell report, ebcbaf8 | met |
| Full scan, 16 chains | 15 on clk balanced, 1 on cfg_clk | 8,515 flops, 561 to 562 per clk chain, 96 on cfg_clk; shift simulation 0 faults | own scan_shift_sim, ebcbaf8 | met |
| Control outputs known after reset | no unknown | 0 unknown samples on the RTL and the synthesized netlist | own xcheck, ebcbaf8 | met |
| Outline and utilization | about 1.3:1 at 53% | die 163.35 x 126.90 um (1.29:1), 53.0% at the floorplan, 60.5% final | r04, check_floorplan | met |
| Signals M1 to M7, grid M8 and M9 | | routing 6 of 6, M8 and M9 carry no signal | r04 | met |
| Static IR drop | 2% per rail | 1.02% VDD, 0.96% VSS | r06 | met |
| Cells | about 50,000 | 60,606 at synthesis (PREGS = 192), 72,981 placed | r10 | over, see below |
| Throughput | 4 dispatched, 4 retired per cycle | 4.000 and 4.000 at L = 6 | r04 | met |
| Latency decode to rename/map | at most 7 edges | 5 edges, checked cycle by cycle by the bench | r04 | met |
| DRC, LVS | no marker beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | r04 | met |
| Coverage | 90% of lines and branches | 99.68%, 99.15% | r04 | met |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30 and 19 of 20 | r04 | **missed** |
| Power on the workload | (recorded) | 26.5 mW, 12.3 mW of it the banks | r04 | |

## Status

The RTL is frozen at commit 7642bfa (the last RTL change), with the outline in use: die 163.35 um
by 126.90 um (20,729 um2), core 159.03 um by 122.58 um (19,494 um2), derived by the floorplan
stage from the synthesized netlist at 53% starting utilization and 1.3:1. Later RTL changes need a
reason from a report, a review or a failing test.

Closed:

- The full RTL at size (four threads, 256 ROB slots, eight completion ports, eight banks) passes
  its twelve bench runs, coverage and gate-level runs, and is proved equal to the placed and the
  final netlists.
- Timing in both modes at SS, TT and FF with the aged grade, clock tree, routing, DRC and LVS pass.
- Static IR drop: 1.02% on VDD and 0.96% on VSS in run r06 (power, IR, grid, routing, DRC and
  slack on a build of 1e8f4b9), after the bank pairs moved onto the bump columns and M9 onto the
  bump map. Records r05 to r07 give the attempts.
- CI (`make ci`) ran in 18 minutes 22 seconds from a clean clone of commit 728b0be, with every
  step passing and mutants open as listed.

Open, each with its row in `signoff/pending`:

- Mutants: 25 of 30 caught over all modules, one short. The five survivors change no output at the
  ports by the reasoning in `signoff/pending`, and the check's own proof did not finish on them.
- Size: 60,606 cells at synthesis at the lowest accepted `PREGS` (192), against about 50,000
  planned. The chains are now ordered by clock leaf after the tree, which took the hold buffers
  from 5,747 to 3,046 (2,764 to 144 on scan hops alone) and the layout from 75,517 to 72,981 cells
  (record r10). Most of the hold buffers left are on functional paths.
- Global route leaves about 700 tracks over the adjusted capacity beside the rail stacks (r06,
  1,100 before the banks moved), with free raw tracks on every edge, and detailed routing closes
  with no violation.
- The six reset-synchronizer flops use asynchronous clears and are not scanned.

The design is therefore not signed off. `make signoff` rebuilds everything from a clean checkout
and runs the command and the project's own checks; its failures are the next work.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `khella_du.sv` is the top |
| `tb/` | reference model, self-checking testbench, simulation models of the SRAM and clock gate |
| `constraints/` | SDC for the `func` and `shift` modes, the aging grade (`grade.tcl`) and the layout SDC |
| `flow/` | layout stages in OpenROAD commands, from floorplan to GDS and views |
| `scripts/` | the project's own checks (floorplan, scan shift, unknowns after reset, clock tree, cells) |
| `tools/` | everything that names a particular synthesis, layout, simulation or equivalence tool, with versions |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), integration notes, review table |
| `runs/` | run table, run records, report excerpts and the layout picture |
| `views/` | the abstract and the aged slow-corner timing model of the routed block, generated by `make views` |
| `tests/cases/` | bad inputs on which each own check is seen to fail |

## Building and testing

Tools needed: the four tools named in `tools/README.rst` (synthesis, layout, simulation,
equivalence), OpenROAD, Verilator, KLayout, Python 3 and the installed sign-off command `signoff`,
which judges every result. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, synthesis and the layout
through detailed placement, the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed DEF and the floorplan check. Other targets:

| Target | Result |
|---|---|
| `make` | every result from the committed files: layout to GDS, views, the own checks |
| `make views` | GDS, LEF, Liberty at the aged slow corner, netlist, SPEF and SDC by mode under `build/flow/`, and the model's arcs beside the block's own timing |
| `make views-update` | copies a fresh abstract and model to `views/` for commit |
| `make checks` | scan shift, unknowns after reset, clock report and cell report |
| `make checks-bad-inputs` | each own check on its bad input, where it must fail |
| `make signoff` | the whole flow, the own checks and the full sign-off run |

`build/` is a working folder and is never committed.
