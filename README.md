# Khella-DU

Khella-DU is the SMT thread-steering and dispatch unit of a four-thread server core. It takes
decoded micro-ops from decode into a micro-op queue split by thread, picks two threads for fetch
every cycle, dispatches up to four micro-ops of one thread per cycle under per-thread resource
shares, allocates ROB entries and destination tags, and retires four micro-ops per cycle from a
256-entry ROB with eight completion ports. It is one flat block, `khella_du`, on ASAP7 at 800 MHz
at the slow corner (SS, 0.63 V, 100 C) with a 10-year aging grade, with eight 64x64 two-port
register-file macros. A second grade with the core clock at 900 MHz, in the same outline and pins, and a
derivative at 800 MHz in an upright outline are built beside it.

![Final layout of the base of release 1.3.1 (run r31, the same picture as from r28 and r34): cell density in blue, the eight banks in grey, the 50
spare groups in yellow, M9 straps in red and M8 straps in green, block pins marked by edge (north
violet, east orange, south blue, west teal)](runs/khella_du_layout.png)

**Release 1.3.1, commit c9bef6b. Not signed off.** Release 1.3.1 corrects release 1.3: the routing
stages now route a clock net again wherever the router left its M5 to M7 range, so the base meets
the specification's clock layer rule (record r27), and the base, revision 1 and revision 2 are built
from one commit. The clean `make signoff` with `--record` of run r31 ends SIGNOFF OPEN for all
three, open only on the mutant check's tool cause and the goals of release 1.2 (power and cell
area). The release runs on the same build (record r32) fail on
those two checks alone, so release 1.3.1 is not signed off.

**Release 1.5, the portrait derivative, commit 3f332fd. Not signed off.** The derivative (section
Portrait derivative of the specification, review rows V1 to V8, trial record r33) is the 800 MHz
block with revision 2's function in a die of 126.90 by 163.35 um, with its own pins and abstract and
the same ports, constraints and limits. It closed at its first layout. Run r34, a clean `make signoff`
of all five configurations from commit 3f332fd, ends SIGNOFF OPEN for it, open only on the mutant
check's tool cause, with its goals met; the other four configurations rebuilt byte for byte as in
releases 1.3.1 and 1.4. The release runs of all five on the same build (record r35) fail on the
pending rows alone (the mutant check, and for the 800 MHz three in the old outline the goals of
release 1.2). Its layout picture is `runs/khella_du_tall_layout.png`.

**Release 1.4, the 900 MHz grade, commit c9bef6b. Not signed off.** The grade (section 900 MHz grade
of the specification, review rows H1 to H8, trial record r30) is built from the same commit, with the
function of revision 2 and the 800 MHz block's abstract and pins. Run r31 ends SIGNOFF OPEN for it,
open only on the mutant check's tool cause; it meets 1.111 ns (setup +37.5 ps at SS, hold +10.5 ps at
FF) and its own goals. Its release run (record r32) fails on the mutant check alone. One weakness
stands beside its pass: the sign-off's rtl check of the grade (netlist against RTL) passed with one
of 27,347 compare points (`u_share.pool_2[2][3]`) resting on 20,000 random cycles rather than a
proof (records r31 and r34). The derivative's rtl check gave no such note (record r34).

## Targets and results

Figures from run r31 (commit c9bef6b) for the base and the 900 MHz grade (g900), and from run r34
(commit 3f332fd) for the portrait derivative, from `runs/signoff.csv`, the sign-off reports and the
project's own checks. Run r34 rebuilt the base, both revisions and the grade byte for byte and gave
their figures again (record r34). Revisions 1 and 2 (r1, r2) are in records r31 and r34; they are
named below where they differ from the base. Release 1.3's figure (r25) follows in parentheses where
it changed.

| Target (specification) | Limit | 800 MHz base (r31) | 900 MHz grade (r31) | Portrait derivative (r34) | Result |
|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, aged late derate 1.1235 | 1.25 ns (g900 1.111 ns), 35 ps setup uncertainty | setup +43.7 ps; r1, r2 +44.0 | setup +37.5 ps | setup +47.8 ps | met |
| Hold, fresh at FF and aged at SS | 8 ps uncertainty | +10.8 ps FF, +28.0 ps SS; r2 +11.5, +27.3 | +10.5 ps FF, +21.5 ps SS | +10.6 ps FF, +25.1 ps SS | met |
| Register-port clock, asynchronous | 10 ns | crossings 8 of 8, slack 42 of 42 | crossings 8 of 8, slack 42 of 42 | crossings 8 of 8, slack 42 of 42 | met |
| Scan shift | 10 ns | setup +228.5 ps, hold +10.8 ps | setup +235.0 ps, hold +10.5 ps | setup +245.1 ps, hold +10.6 ps | met |
| Port budgets by interface | decode 40% of the period ... completion 54.4% | port register skew 14.0 ps; sdc 23 of 23, constrained 19 of 19 | port register skew 14.9 ps; sdc 23 of 23, constrained 19 of 19 | port register skew 17.2 ps; sdc 23 of 23, constrained 19 of 19 | met |
| Maximum transition, and fanout | 150 ps data, 80 ps clock; 32 loads | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | met |
| Insertion delay (own clock report) | at most 350 ps | 269 ps, mean 249 ps | 274 ps, mean 256 ps | 254 ps, mean 236 ps | met |
| Clock wire above the leaf buffers (own clock report) | M5 to M7 only, pin access aside | none in any configuration (r25: 0.1 um of M4 on the base) | none | none | met |
| SLVT share (own cell report) | at most 32% of cells | 0.2% after layout | 6.2% after layout | 0.3% after layout | met |
| Full scan, 16 chains (own scan check) | 15 on clk balanced, 1 on cfg_clk | 8,568 flops, 0 faults; capture 6,709 flops at their reset values; r1, r2 8,576 | 8,577 flops, 0 faults | 8,580 flops, 0 faults; capture 6,721 flops | met |
| Control outputs known after reset (own check) | no unknown | 0 unknown samples on the RTL and every netlist | 0 | 0 | met |
| Outline and utilization | about 1.3:1 at 53% | die 163.35 x 126.90 um, 57.3% final | same outline and pins (frozen 4 of 4 against the base) | die 126.90 x 163.35 um, 51.4% at the floorplan, 56.7% final; ports frozen 1 of 1 against the base | met |
| Static IR drop | 2% per rail | 1.01% | 1.05% | 1.13% VDD, 1.47% VSS | met |
| Cells | about 50,000 | 56,888 at synthesis (PREGS = 192), 66,672 after layout | 56,534 at synthesis, 66,053 after layout | 56,966 at synthesis, 65,311 after layout | over, see record r09 |
| Throughput and latency | 4 and 4 per cycle; 7 edges | 4.000 and 4.000 per cycle; 5 edges by the specification's pipeline (section Pipeline) | 4.000 and 4.000 per cycle | 4.000 and 4.000 per cycle | met |
| DRC, LVS | no marker beyond a stock block's | DRC 0 judged markers (5 draws, 133 of 221 windows, record r32), LVS 7 of 7 | DRC 0 judged markers (45 windows), LVS 7 of 7 | DRC 0 judged markers (45 windows), LVS 7 of 7 | met |
| Coverage | 90% of lines and branches | 99.68% and 99.15% | 99.68% and 99.15% | 99.68% and 99.15% | met |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30; control 19 of 20 (r34: r1 and r2 18 of 20) | 25 of 30; control 19 of 20 (r34 18 of 20) | 25 of 30; control 18 of 20 | **missed** (tool) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC by mode and corner | committed LEF and Liberty equal the rebuilt ones | equal, and the LEF equals the base's past line 1 | committed LEF and Liberty (views/tall/) equal the rebuilt ones | met |

Goals (the project's own):

| Goal | Release 1.3 (r25) | Release 1.3.1 and the grade (r31) | Result |
|---|---|---|---|
| Power on the workload at most 25.3 mW (800 MHz) | 25.45 mW | 25.45 mW base, r1 and r2 | **missed** (record r24) |
| Cell area after layout at most 8,631.3 um2 (800 MHz) | 9,189.4 um2 | 9,189.4 um2 base, 9,195.1 um2 r1 and r2 | **missed** (records r21, r24) |
| Hold cells at most 1,742 (own cell report) | 691 | 691; g900 901; derivative 612 (r34) | met |
| Grade: power at most 27.6 mW | | 27.08 mW | met |
| Grade: cell area at most 9,650 um2 | | 9,144.2 um2 | met |
| Derivative: power at most 25.96 mW | | 24.84 mW (r34) | met |
| Derivative: cell area at most 9,373 um2 | | 9,064.5 um2 (r34) | met |
| Spares: at most 1.5% of the cell area, reach at most 40 um (own floorplan check) | 553 cells, reach 28.2 to 30.4 um | same on the base; g900 530 cells in 48 groups, reach 35.9 to 37.7 um; derivative 543 cells in 49 groups, reach 35.1 to 37.4 um (r34); share 0.68%, 0.65% (g900), 0.68% (derivative), judged after r34 (record r34) | met |
| Revision 2: no cell added, removed, resized or moved, at most 100 nets rerouted | 53 nets | 0 cells changed, 53 nets, frozen 7 of 7 | met |

The mutant misses are `tool:` rows of `signoff/pending`: the sign-off's mutant check stops each
survivor's proof at a fixed CPU limit with no verdict (records r14 and r31), and no own check stands
in, since one would repeat the sign-off's own proof. The goal misses are rows there too, with their
figures and causes.

## Building and testing

Tools needed: the four tools named in `tools/README.rst` (synthesis, layout, simulation,
equivalence), OpenROAD, Verilator, KLayout, Python 3 and the installed sign-off command `signoff`,
which judges every result. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. The
specification, interface specification, integration notes and review table are in `doc/`, the
run table and records in `runs/`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, the
design and bench checks of revisions 1 and 2 on their patched copies, synthesis and the layout
through detailed placement with the spares, the equivalence check of the placed netlist against the
RTL, the early sign-off run on the placed DEF and the floorplan check with the spare plan. It took
32 minutes at the Makefile's eight threads on a clean clone of c24f9fc with an empty HOME, beside the
five release runs of record r35 (23 minutes at e196fdc beside one run, record r32). It leaves to `make
signoff` routing, the ECOs, the 900 MHz grade, the portrait derivative (CI neither builds nor
checks it), the views, the project's checks on the routed databases, the leakage figures and every
sign-off check that needs a routed layout (timing, power, IR drop, DRC, LVS, gate-level runs,
frozen, equivalence of the final netlists).

`make` builds every result from the committed files: the base, revisions 1 and 2, the 900 MHz
grade and the portrait derivative to GDS, with their views and the project's checks (at the
release commit 3f332fd, `make tall-views tall-checks` adds the derivative). `make signoff` adds the sign-off run of
each configuration (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the
release bars). `build/` is a working folder and is never committed.
