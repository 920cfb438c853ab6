# Pseudolite beacon generator

A standalone ground-transmitter chip in IHP SG13G2, sold in two speed grades, 100 MHz and 125 MHz, from one RTL and one layout. Four channels each build a ranging signal from a carrier NCO, a code NCO, a Gold or stored memory code, time-hopped pulses and a rate-1/2 K=7 coded message. A combiner sums them onto a 12-bit I/Q DAC bus. An adaptive canceller removes the transmitter's leakage from a co-located receiver's samples, and a discipline loop steers every NCO to an external 1PPS. The chip has ten SRAM macros and a 76-pad ring, 39,067 cells at synthesis, 125 clock gates, and 67 groups of spare cells for later changes in metal alone. It is configured over SPI and tested through an IEEE 1149.1 TAP with March C- BIST and eight scan chains.

<img src="doc/layout.png" alt="Final layout of release 2.5: L-shaped core with the notch at the north-east, ten SRAMs and the pad ring" width="420">

**Status: release 2.5 (commit fd55d3e), signed off in both grades.** In release 2.5 the core ring meets the kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um; design review, row V1): its TopMetal2 lines on the north and south sides are 5.0 um wide and 4 um apart. Sign-off's DRC does not report the rule, and the kit's deck finds no marker for it, so the project's own check of it (`make drc-topmetal2`) runs on the chip's GDS in `make signoff`. The layout is release 2.4's in every cell and signal net, built again from the RTL with the new ring, and every figure of timing, power, simulation and the own checks is release 2.4's, while the static IR drop rose from 0.216% and 0.270% to 0.223% and 0.279%. On a clean clone the layout, release 1.0's rebuilt layout, the chip's GDS, the check of TM2.bR and every own check passed, and `signoff run --release` gave SIGNOFF PASS in both grades (runs s41 and s42). The workload, memory test, `DAC_SCALE`, scan shift and capture simulations of the routed netlist with slow and fast SDF passed in both grades. The [record](runs/release_2.5.rst) holds the verdict lines and the runs, and [open items](doc/open_items.rst) lists what is not met or not checked.

## Targets and results

Figures of both grades come from one layout, signed off in runs s41 (100 MHz) and s42 (125 MHz) on a clean clone, from the flow's final timing and own checks in that clone, from the recording runs f76 and f77 on the same layout, and from the simulations of run f75, whose layout has the same checksums (`runs/runs.csv`, [record](runs/release_2.5.rst)).

| Target (requirements) | Limit | 100 MHz grade | 125 MHz grade |
|---|---|---|---|
| Setup at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty | >= 0 | func +2.164 ns, bist +1.159 ns | func +1.012 ns at 8 ns (the discipline loop's PI step into `LOOP_INTEG`), bist +1.159 ns at 10 ns |
| Hold at the fast corner, every mode | >= 0 | +0.130 ns | +0.130 ns |
| Core reset entry at the memory pins (own check `reset_entry`) | every port held or met | 11 of 11 ports held from the asserting edge | the same at 8 ns |
| Timing with the GDS fill (a bound, own check) | >= 0 | +2.089 ns setup, +0.119 ns hold | +0.889 ns setup, +0.119 ns hold |
| Flow's final timing against sign-off's | about 25 ps | within 8 ps | within 8 ps |
| One complex sample every two cycles, both buses | 2.0 | 2.000, also with slow and fast SDF | the same at 8 ns |
| Core power at the workload, typical corner | 31.8 mW | 24.02 mW | 30.00 mW (workload at 8 ns) |
| Power with the pads | none | 115.4 mW | 144.2 mW |
| Static IR drop at the grade's workload | 1.6% | 0.223% | 0.279% |
| March C- BIST through the TAP | < 20,000 cycles | 10,630 at 10 ns, also with SDF | the same; the test needs `clk` at 100 MHz or below |
| Scan chains | 8, within one flop | 8 of 697 to 698 flops, each through an input latch; shift and capture with SDF at 40 ns | the same |
| Coverage, lines and branches, main bench | 90% | 99.9%, 99.5% | the same |
| Mutants, main bench | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | the same |
| Utilization (sign-off's; own check of the routed layout) and die outline | 52%, 5,755,000 um2 | 55.4%; 56.9%; 2523 x 2281 um | the same die |
| DRC without waivers, LVS | clean | 0 markers, pass; rule TM2.bR (own check) 0 markers | the same |
| Spare cells | 1% to 3%, within 200 um | 67 groups at release 1.5's corners, 938 spares, all free | the same |

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | 048056d | First signed-off release ([record](runs/release_1.0.rst)) |
| 1.1 | edaf7df | Review rows F1 to F4 fixed by ECO on 1.0's layout ([record](runs/release_1.1.rst)) |
| 1.2 | d5a8463 | Review rows G1 to G4 fixed by ECO on 1.1's layout ([record](runs/release_1.2.rst)) |
| 1.3 | 5a810bd | Review rows H1 to H3 fixed by ECO on 1.2's layout ([record](runs/release_1.3.rst)) |
| 1.4 | cdfbc99 | Low power: 66 more clock gates, a new implementation on 1.0's floorplan; core 22.2 mW ([record](runs/release_1.4.rst)) |
| 1.5 | 3ecb0a1 | Review row J1 fixed and 67 spare cell groups placed, a new implementation ([record](runs/release_1.5.rst)) |
| 1.6 | 2f93e77 | Review row K1 fixed in metal alone on 1.5's layout ([record](runs/release_1.6.rst)) |
| 2.0 | adb68e0 | The 125 MHz speed grade: review rows S1 to S5 and the paths of trial run t03, one new implementation signed off in both grades ([record](runs/release_2.0.rst)) |
| 2.1 | 20b5c1e | Review rows T1 to T5: coefficient writes, carrier and code deltas, the code refill and the reset's entry mended, a new implementation signed off in both grades ([record](runs/release_2.1.rst)) |
| 2.2 | c480079 | Release 2.1's function on a new layout that keeps release 2.0's timing margins and passes the workload simulation with SDF: forwarded clocks through a delay cell, the DAC bus pins in order, the forwarded buses' hold delay trimmed ([record](runs/release_2.2.rst)) |
| 2.3 | 69f0c36 | Review rows U1 and U2: the 1PPS window at `PPS_WINDOW` 0 and beyond the second, and memory accesses stopped at the reset's asserting edge, timed by the own check `reset_entry`; plan and interface corrections; a new implementation signed off in both grades ([record](runs/release_2.3.rst)) |
| 2.4 | 81ee051 | Review row U3: holdover after a smaller window or width that lands past the new point; the locked testbench's picosecond rate check, with the workload simulation passing with SDF; a new implementation signed off in both grades ([record](runs/release_2.4.rst)) |
| 2.5 | fd55d3e | Review row V1: the core ring's TopMetal2 lines 5.0 um wide and 4 um apart for the kit's rule TM2.bR, with the project's check of that rule; release 2.4's cells and signal nets, signed off in both grades ([record](runs/release_2.5.rst)) |

To rebuild a release, clone the repository, check out its commit and run `make signoff` there. Releases 1.1 to 1.3 are ECOs and 1.6 a change in metal alone, each on the layout of the release before, which `make signoff` rebuilds from that release's commit. The scripts of those changes stay in the tree outside the build and CI, and each runs at its own release's commit: `make eco` (flow/eco.mk and flow/eco_*.tcl) at 5a810bd for release 1.3, with 1.1 and 1.2 rebuilt by it from edaf7df and d5a8463, and `make metal` (flow/metal.mk, flow/metal_change.tcl and flow/metal_1.6.map) at 2f93e77 for release 1.6.

## Using the repository

The project needs the `signoff` command (the project's sign-off, not part of this repository), the OpenROAD flow scripts with the IHP SG13G2 kit, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which holds everything that names those tools. The [commands guide](doc/commands.rst) lists every command.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): model, lock, bench at 10 and 8 ns, coverage, mutants, the flow to placement and its checks |
| `make finish` | The routed layout from the RTL, built at the 125 MHz grade's periods |
| `make signoff` | The release from a clean checkout: the layout, the check of rule TM2.bR on the chip's GDS, the own checks and the whole sign-off of both grades (`SIGNOFF_FLAGS=--release` for a release run) |
| `make workload-sim`, `make bist-sim`, `make scale-sim`, `make scan-sim` | The routed netlist with slow and fast SDF; `GRADE_CONFIG=signoff/plb.toml` selects the 100 MHz grade |

Documents: [plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [pinout](doc/pinout.rst), [open items](doc/open_items.rst).
