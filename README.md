# Khella-DU

Khella-DU is the SMT thread-steering and dispatch unit of a four-thread server core. It takes
decoded micro-ops from decode into a micro-op queue split by thread, picks two threads for fetch
every cycle, dispatches up to four micro-ops of one thread per cycle under per-thread resource
shares, allocates ROB entries and destination tags, and retires four micro-ops per cycle from a
256-entry ROB with eight completion ports. It is one flat block, `khella_du`, on ASAP7 at 800 MHz
at the slow corner (SS, 0.63 V, 100 C) with a 10-year aging grade, with eight 64x64 two-port
register-file macros.

![Final layout of run r11: cell density in blue, the eight banks in grey, M9 straps in red and M8
straps in green, block pins marked by edge (north violet, east orange, south blue, west
teal)](runs/khella_du_layout.png)

**Release 1.0, commit f1ae577. Not signed off.** The clean `make signoff` of that commit (run r11)
ends SIGNOFF OPEN: 27 checks pass, and the mutant check stays open at 25 of 30 caught against the
26 it needs. `signoff run --release` on the same build (run r13, from commit 16049d2, which adds
only documents and r11's record) passes 29 checks, lock and record among them, and fails on that
same miss, since the release bars let nothing stay open. The miss, its best figure and its cause
stand in `signoff/pending`. Commits after f1ae577 change documents, records and the picture script
only.

## Targets and results

Figures from run r11 (sign-off of a clean build of commit f1ae577, recorded in
`runs/signoff.csv`) unless the run column says otherwise. The run table and records are in
`runs/`.

| Target (specification) | Limit | Measured | Run | Result |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, aged late derate 1.1235 | 1.25 ns, 35 ps setup uncertainty | setup slack +65.1 ps (func SS) | r11 | met |
| Hold, fresh at FF and aged at SS | 8 ps uncertainty | +10.9 ps (FF), +29.5 ps (SS) | r11 | met |
| Register-port clock, asynchronous | 10 ns | crossings 8 of 8, slack 42 of 42 | r11 | met |
| Scan shift | 10 ns | setup +424.9 ps, hold +10.9 ps | r11 | met |
| Port budgets by interface | decode 500 ps ... completion 680 ps | sdc 23 of 23, constrained 19 of 19, port register skew 28.8 ps | r11 | met |
| Maximum transition | 150 ps data, 80 ps clock | electrical 13 of 13, clock slew 37.3 ps | r11 | met |
| Insertion delay | at most 350 ps | 262 ps (mean 244 ps) at SS, aged | own clock report, r11 | met |
| Clock wire above the leaf buffers | M5 to M7 only, pin access aside | 0 um outside M5 to M7 | own clock report, r11 | met |
| SLVT share | at most 32% of cells | 0.1% after layout, 5.1% at synthesis | own cell report, r11 | met |
| Full scan, 16 chains | 15 on clk balanced, 1 on cfg_clk | 8,515 flops, 561 to 562 per clk chain, 96 on cfg_clk; shift simulation 0 faults | own scan_shift_sim, r11 | met |
| Control outputs known after reset | no unknown | 0 unknown samples on the RTL and the synthesized netlist | own xcheck, r11 | met |
| Outline and utilization | about 1.3:1 at 53% | die 163.35 x 126.90 um (1.29:1, 20,729 um2, goal at most 20,730), 51.2% at the floorplan, 57.6% final | r11, check_floorplan | met |
| Signals M1 to M7, grid M8 and M9 | | routing 6 of 6, M8 and M9 carry no signal | r11 | met |
| Static IR drop | 2% per rail | 1.02% VDD, 0.91% VSS (7.17 and 6.39 mV) | r11 | met |
| Cells | about 50,000 | 56,338 at synthesis (PREGS = 192), 68,863 after layout | r11 | over, see below |
| Throughput | 4 dispatched, 4 retired per cycle | 4.000 and 4.000 at L = 6 | r11 | met |
| Latency decode to rename/map | at most 7 edges | 5 edges, checked cycle by cycle by the bench | r11 | met |
| DRC, LVS | no marker beyond a stock block's | DRC 0 judged markers, LVS 7 of 7 | r11 | met |
| Coverage | 90% of lines and branches | 99.68%, 99.15% | r11 | met |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30 and 19 of 20 | r11 | **missed** |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built by `make views`; committed LEF and Liberty equal the rebuilt ones (rebuilt 2 of 2) | r11 | met |
| Power on the workload | (recorded) | 26.4 mW, 12.2 mW of it the banks | r11 | |

## Status

Closed in this release:

- The full RTL at size passes its twelve bench runs, coverage, gate-level runs on the synthesized
  and final netlists, and is proved equal to both. Every compare point of the RTL check is proved.
- Timing in both modes at SS, TT and FF with the aged grade, the clock tree, routing, DRC, LVS,
  the grid and static IR drop pass. The drop came down from 4.29% (r04) to 1.02% once the bank
  pairs were centred on the bump columns and M8 became a real strap layer (records r05 to r07).
- In scan mode each reset synchronizer passes its reset port straight to the registers, so capture
  reaches the reset logic of every scanned flop (record r09). The six synchronizer flops keep their
  asynchronous clear and stay off the chains, because the kit has no scan flop with one.
- The chains are ordered by clock leaf after the tree, which took the scan-path hold buffers from
  2,764 to 144 (record r10).
- The hand-off views build from a clean checkout, and the integration notes describe them
  (`doc/integration.rst`).
- CI (`make ci` through `.ci/run`) passed in 17 minutes 29 seconds on a clean clone of f1ae577
  with an empty HOME.

Open:

- Mutants: 25 of 30 caught over all modules, one short of 26. The five survivors change no output
  at the ports by the reasoning of record r08. The check has two analyses for a survivor, an
  equivalence proof and a spread analysis that takes the clock gate as an enable, and both stop at
  a fixed CPU limit whatever the configuration's patience (20 s and 29 s, record r14), with no
  verdict on any survivor. Given about 250 s the proof settles 29 (r08). The row in
  `signoff/pending` starts with `tool:`. No project check stands in for it, since one would repeat
  the sign-off's own mutant proof. A test that a flush of all for one thread leaves another
  thread's held branch alone was added for survivor 24.
- Size: 56,338 cells at synthesis at the lowest accepted `PREGS` (192), against about 50,000
  planned. Synthesis keeps an inverter behind many of the QN-only scan flops, and most of those
  registers are read in both polarities (record r09). The specification gives the count by unit.
- The GDS holds the banks as empty cells, since the kit has no layout for them. The integrator
  merges the memory's own layout.

The RTL changed once after its freeze at 7642bfa, for the test-mode reset bypass, and the outline
of that freeze is now fixed in the floorplan settings.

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

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis and the layout
through detailed placement, the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed DEF and the floorplan check. Other targets:

| Target | Result |
|---|---|
| `make` | every result from the committed files: layout to GDS, views, the own checks |
| `make views` | GDS, LEF, Liberty at the aged slow corner, netlist, SPEF and SDC by mode at SS and FF under `build/flow/`, each SDC checked against the grade at its corner, and the model's arcs checked against the block's own timing |
| `make views-update` | copies a fresh abstract and model to `views/` for commit |
| `make checks` | scan shift and capture with the resets asserted, unknowns after reset, clock report and cell report |
| `make checks-bad-inputs` | each own check on its bad input, where it must fail |
| `make signoff` | the whole flow, the own checks and the full sign-off run; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make readme-picture` | the picture above, from the final layout |

`build/` is a working folder and is never committed.
