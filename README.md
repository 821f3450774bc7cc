# Khella-DU

Khella-DU is the SMT thread-steering and dispatch unit of a four-thread server core. It takes
decoded micro-ops from decode into a micro-op queue split by thread, picks two threads for fetch
every cycle, dispatches up to four micro-ops of one thread per cycle under per-thread resource
shares, allocates ROB entries and destination tags, and retires four micro-ops per cycle from a
256-entry ROB with eight completion ports. It is one flat block, `khella_du`, on ASAP7 at 800 MHz
at the slow corner (SS, 0.63 V, 100 C) with a 10-year aging grade, with eight 64x64 two-port
register-file macros. A second grade with the core clock at 900 MHz, in the same outline and pins, and a
derivative at 800 MHz in an upright outline are built beside it.

![Final layout of the base of release 1.6.1 (run r39): cell density in blue, the eight banks in grey, the 48
spare groups in yellow, M9 straps in red and M8 straps in green, block pins marked by edge (north
violet, east orange, south blue, west teal)](runs/khella_du_layout.png)

**Release 1.6.1, commit 4745a06, all five configurations. Not signed off.** The clock tree step
gives each bank clock pin (25 fF) a leaf buffer strong enough for the 80 ps clock-path transition
at SS, which release 1.6 broke at 16 pins in every configuration (83.7 ps by the project's clock
report), and the project's clock report now judges that transition on every clock pin (record
r39). The function, pins, outline, banks, grid and spare plan are those of release 1.6 (commit
3fee368), whose register port takes a core reset only through its link registers (record r36;
interface specification, section Reset). The base, revisions 1 and 2, the 900 MHz grade and the
portrait derivative are laid out anew, each with the pins of its committed abstract, and every
ECO stage runs in the build on the new base. The clean `make signoff` with `--record` of run r39
ends SIGNOFF OPEN in all five: the base and revision 2 on the mutant check's tool cause and the
cell area goal, revision 1 on the cell area goal alone, the grade and the derivative on the mutant
check alone. Earlier releases and their commits are in the integration notes (section Releases).

## Targets and results

Figures from run r39 (commit 4745a06), from `runs/signoff.csv`, the sign-off reports
(`runs/r39/`) and the project's own checks. Revisions 1 and 2 (r1, r2) are named where they differ
from the base. Release 1.6's figure (run r37, commit 3fee368) follows in parentheses where it
changed by more than rounding.

| Target (specification) | Limit | 800 MHz base | 900 MHz grade (g900) | Portrait derivative | Result |
|---|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C, aged late derate 1.1235 | 1.25 ns (g900 1.111 ns), 35 ps setup uncertainty | setup +48.3 ps (+47.3); r2 +48.2 | setup +37.3 ps (+36.4) | setup +42.8 ps (+49.4) | met |
| Hold, fresh at FF and aged at SS | 8 ps uncertainty | +9.9 ps FF (+10.4), +29.2 ps SS (+24.6); r1 and r2 +9.9 ps FF (+6.7) | +11.2 ps FF (+10.6), +22.7 ps SS | +10.8 ps FF, +22.2 ps SS (+17.0) | met |
| Register-port clock, asynchronous | 10 ns | crossings 8 of 8, slack 42 of 42 | crossings 8 of 8, slack 42 of 42 | crossings 8 of 8, slack 42 of 42 | met |
| Scan shift | 10 ns | setup +252.8 ps (+244.5) | setup +208.8 ps (+268.6) | setup +225.1 ps (+237.6) | met |
| Port budgets by interface | decode 40% of the period ... completion 54.4% | port register skew 18.6 ps (20.4); sdc 23 of 23, constrained 19 of 19 | skew 20.4 ps (17.6); sdc 23 of 23, constrained 19 of 19 | skew 13.6 ps (10.1); sdc 23 of 23, constrained 19 of 19 | met |
| Maximum transition, and fanout | 150 ps data, 80 ps clock; 32 loads | electrical 19 of 19; clock pins at SS at most 64.5 ps (own clock report; 83.7 ps, 16 pins over, on release 1.6's layout) | electrical 19 of 19; clock pins at most 68.7 ps | electrical 19 of 19; clock pins at most 69.0 ps | met |
| Insertion delay (own clock report) | at most 350 ps | 269 ps, mean 249 ps | 282 ps, mean 258 ps | 275 ps, mean 257 ps (277, 258) | met |
| Clock wire above the leaf buffers (own clock report) | M5 to M7 only, pin access aside | none in any configuration | none | none | met |
| SLVT share (own cell report) | at most 32% of cells | 0.3% after layout | 6.7% after layout (13.0%) | 0.3% after layout (0.2%) | met |
| Full scan, 16 chains (own scan check) | 15 on clk balanced, 1 on cfg_clk | 8,564 flops, 0 faults; capture 6,706 flops at their reset values; r1, r2 8,572 | 8,578 flops, 0 faults | 8,578 flops, 0 faults; capture 6,720 flops | met |
| Reset reach (own netlist check): no register takes a reset's asynchronous assertion unless that reset clears it | none | 7,012 of 7,012 endpoints held | 7,024 of 7,024 | 7,024 of 7,024 | met |
| Control outputs known after reset (own check) | no unknown | 0 unknown samples on the RTL and every netlist | 0 | 0 | met |
| Outline and utilization | about 1.3:1 at 53% | die 163.35 x 126.90 um, 57.1% final | same outline and pins (frozen 4 of 4 against the base) | die 126.90 x 163.35 um, 57.1% final; ports frozen 1 of 1 against the base | met |
| Static IR drop | 2% per rail | 1.02% VDD, 0.91% VSS | 1.03% VDD, 0.92% VSS | 1.13% VDD, 1.59% VSS | met |
| Cells | about 50,000 | 57,228 at synthesis (PREGS = 192), 65,879 after layout | 56,778 at synthesis, 66,547 after layout (66,287) | 56,959 at synthesis, 65,767 after layout (66,056) | over, see record r09 |
| Throughput and latency | 4 and 4 per cycle; 7 edges | 4.000 and 4.000 per cycle; 5 edges by the specification's pipeline (section Pipeline) | 4.000 and 4.000 per cycle | 4.000 and 4.000 per cycle | met |
| DRC, LVS | no marker beyond a stock block's | DRC 0 judged markers (45 windows), LVS 7 of 7 | DRC 0 judged markers (45 windows), LVS 7 of 7 | DRC 0 judged markers (45 windows), LVS 7 of 7 | met |
| Coverage | 90% of lines and branches | 99.68% and 99.15% | 99.68% and 99.15% | 99.68% and 99.15% | met |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30, r2 25 of 30, r1 26 of 30; control 19 of 20 | 25 of 30; control 19 of 20 | 25 of 30; control 19 of 20 | **missed** (tool), r1 met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC by mode and corner | committed LEF and Liberty equal the rebuilt ones | equal, and the LEF equals the base's past line 1 | committed LEF and Liberty (views/tall/) equal the rebuilt ones | met |

Goals (the project's own):

| Goal | Release 1.6 (r37) | Release 1.6.1 (r39) | Result |
|---|---|---|---|
| Power on the workload at most 25.3 mW (800 MHz) | 25.00 mW | 25.03 mW base, r1 and r2 | met |
| Cell area after layout at most 8,631.3 um2 (800 MHz) | 9,149.8 um2 | 9,143.8 um2 base, 9,150.5 um2 r1 and r2 | **missed** (records r21, r24) |
| Hold cells at most 1,742 (own cell report) | 742 | 684; g900 792; derivative 646 | met |
| Grade: power at most 27.6 mW | 27.15 mW | 27.00 mW | met |
| Grade: cell area at most 9,650 um2 | 9,160.9 um2 | 9,179.3 um2 | met |
| Derivative: power at most 25.96 mW | 25.18 mW | 25.24 mW | met |
| Derivative: cell area at most 9,373 um2 | 9,148.9 um2 | 9,144.2 um2 | met |
| Spares: at most 1.5% of the cell area, reach at most 40 um (own floorplan check) | 530 cells, reach 30.5 to 33.8 um | 530 cells in 48 groups, share 0.65%, reach 30.6 to 33.8 um; g900 532 cells, derivative 552 cells, each within 40 um | met |
| Revision 1: at most 70 cells added, no base cell moved | 51 cells | 51 cells | met |
| Revision 2: no cell added, removed, resized or moved, at most 100 nets rerouted | 52 nets | 0 cells changed, 52 nets, frozen 7 of 7 | met |

The mutant misses are `tool:` rows of `signoff/pending`: the sign-off's mutant check stops each
survivor's proof at a fixed CPU limit with no verdict (records r14 and r31; run r38 on commit
b44b107 ran the check alone again and gave the same 25 of 30, and run r39 the same again), and no
own check stands in, since one would repeat the sign-off's own proof. Revision 1 passes only
because the check's analysis proved one survivor equivalent there and not on revision 2 (records
r37 and r39). The cell area
miss is a row there too, with its figure and cause.

The clock-path transition is judged by the project's clock report (`make checks`), at SS on the
extracted layout, on every pin of the clock nets: the sign-off's electrical check passed release
1.6's layouts (run r37) with 16 clock pins over 80 ps at SS, and its clocks check gives clock-pin
slew at TT only. The report reads the functional SDC; the shift mode's clock transition was
measured once by hand on the base in run r39, pin for pin the same (record r39).

Weak points: the reset race itself cannot be shown by a zero-delay simulation, so the reset reach
check on the synthesized netlist stands for it (record r36); the base and the derivative have two
`cfg_clk` spare flops, so a register of more than two bits on `cfg_clk` has no metal-only fix
there (integration notes, section Spare cells).

## Building and testing

Tools needed: the four tools named in `tools/README.rst` (synthesis, layout, simulation,
equivalence), OpenROAD, Verilator, KLayout, Python 3 and the installed sign-off command `signoff`,
which judges every result. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. The
specification, interface specification, integration notes and review table are in `doc/`, the
run table and records in `runs/`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, the
design and bench checks of revisions 1 and 2 on their patched copies, synthesis, the reset reach
check of the synthesized netlist, the layout through detailed placement with the spares, the
equivalence check of the placed netlist against the RTL, the early sign-off run on the placed DEF
and the floorplan check with the spare plan. It took 720 s at the Makefile's eight threads on a
clean clone of ed76777 with an empty HOME. It leaves to `make signoff` routing, the ECOs, the 900 MHz grade and the portrait
derivative (CI builds neither), the views, the project's checks on the routed databases, the
leakage figures and every sign-off check that needs a routed layout (timing, power, IR drop, DRC,
LVS, gate-level runs, frozen, equivalence of the final netlists).

`make` builds every result from the committed files: the base, revisions 1 and 2, the 900 MHz
grade and the portrait derivative to GDS, with their views and the project's checks. `make signoff` adds the sign-off run of
each configuration (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the
release bars). `build/` is a working folder and is never committed.
