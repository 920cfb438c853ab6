# Pseudolite beacon generator

A standalone ground-transmitter chip in IHP SG13G2 at 100 MHz. Four channels each build a ranging signal from a carrier NCO, a code NCO, a Gold or stored memory code, time-hopped pulses and a rate-1/2 K=7 coded message. A combiner sums them onto a 12-bit I/Q DAC bus. An adaptive canceller removes the transmitter's leakage from a co-located receiver's samples, and a discipline loop steers every NCO to an external 1PPS. The chip has 34,277 logic cells (35,917 cells at synthesis, run s17), ten SRAM macros and a 76-pad ring, and is configured over SPI and tested through an IEEE 1149.1 TAP with March C- BIST and eight scan chains. From release 1.4 on, 119 clock gates hold 3,974 of its 5,110 registers, and the core takes 22.4 mW at the workload. From release 1.5 on, 67 groups of spare cells (938 cells and their ties) let a later fix be made in the metal layers alone, and release 1.6 is the first such fix: two spare flops and their gates took a new register of the combiner on 1.5's routed layout, with no cell added, moved or resized.

<img src="doc/layout.png" alt="Final layout of release 1.6: L-shaped core with the notch at the north-east, ten SRAMs, the pad ring, and the two spare groups taken into use marked near the combiner at the south-east" width="420">

**Status: release 1.6 (commit 2f93e77).** Release 1.6 is release 1.5's routed layout with review row K1 fixed in metal alone. `make signoff` on a clean checkout gave SIGNOFF PASS at the chip level in `func`, `shift`, `capture` and `bist` with every own check passing (run s21), and `signoff run --release` passed the release bars (run s22). K1's test, the memory test, scan shift and capture test with slow and fast SDF and the hand-off views passed in the same clone. `signoff/pending` is empty. The record is [runs/release_1.6.rst](runs/release_1.6.rst).

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | 048056d | First signed-off release (runs s03, s04, [record](runs/release_1.0.rst)) |
| 1.1 | edaf7df | Four RTL faults fixed (design review rows F1 to F4: code fetch during a run, length registers written below their count, `PPS_MISSING` on an accepted pulse, `spi_miso` after `spi_cs_n` rises), made by ECO on 1.0's routed layout ([run e02](runs/e02.rst)); hand-off SPEF, Liberty and SDF from the signed-off extraction, each corner with its own; fill timing bounded and every density kept 2 points inside its limits ([fill_timing](runs/fill_timing.rst)); runs s05, s06 ([record](runs/release_1.1.rst)) |
| 1.2 | d5a8463 | Four RTL faults fixed (design review rows G1 to G4: the LMS step at large `MU_SHIFT`, the discipline loop winding up while the channels are stopped, the usable `DELAY` range, adaptation on samples held at `RX_RESET`), made by ECO on 1.1's routed layout ([run e03](runs/e03.rst)); every cell without a load removed and checked; the bench holds writes during a run to the interface's timing ([bench_write_timing](runs/bench_write_timing.rst)); records of s07 and s08 ([record](runs/release_1.2.rst)) |
| 1.3 | 5a810bd | Three RTL faults fixed (design review rows H1 to H3: a message word mixed from two reads, channel fields coming into force in different samples, the reference epoch kept across a change of `REF_CH`), the canceller's held samples at `RX_RESET` and the `spi_sclk` synchronizer's window given in the interface, made by ECO on 1.2's routed layout rebuilt from its commit ([run e04](runs/e04.rst)); the bench tests of the faults ([bench_1.2_faults](runs/bench_1.2_faults.rst)); records of s09 and s10 ([record](runs/release_1.3.rst)) |
| 1.4 | cdfbc99 | The low-power version: 66 clock gates more at the roots of register groups (configuration registers, SPI and read pipeline, receive FIFO entries, discipline loop and its multiplier, memory test and collars, the remaining channel counters), memory enables high only in cycles that read or write, and the ramp table read again only when a channel's index changes; a new implementation from the RTL with release 1.0's die, pad ring, floorplan, macro placement and power grid, chosen over an ECO on 1.3's layout by trials before routing ([runs t01 and t02](runs/t01.rst)); core power at the workload 39.82 to 22.17 mW; design review row I1 in the interface; functional and memory-test pins as in 1.3, while scan capture opens every gate, where 1.3's 53 gates followed their enables; runs s15, s16 ([record](runs/release_1.4.rst)) |
| 1.6 | 2f93e77 | Design review row K1 fixed: the combiner takes `DAC_SCALE` into a register of its own once a sample period, so both words of every sample use one value, with a second-bench test that fails on 1.5 and passes on 1.6's RTL and routed netlist ([k1_dac_scale](runs/k1_dac_scale.rst)); made in metal alone on release 1.5's routed layout, rebuilt from its commit: two spare flops and their groups' gates taken, 13 pins moved and 13 nets routed again, no cell added, removed, moved or resized ([run f31](runs/f31.rst)); rows K2 to K4 stated in the interface with bench cases; functional and memory-test pins as in 1.5 but for `DAC_SCALE` written during a run; runs s21, s22 ([record](runs/release_1.6.rst)) |
| 1.5 | 3ecb0a1 | Design review row J1 fixed: every clock gate's test enable is `scan_en` alone, so each gate follows its own enable in capture, with a capture test of the routed netlist that fails on 1.4 and passes on 1.5 ([capture_sim](runs/capture_sim.rst)); 67 groups of spare cells (938 spares, 2.74% of the logic cells, each logic cell within 179.4 um of a spare of each function) for changes in metal alone ([plan](doc/plan.rst), sections Spare cells and Metal-only changes); a second-bench test that catches mutant 25 ([mutant25](runs/mutant25.rst)); functional and memory-test pins as in 1.4; a new implementation from the RTL, as 1.4; core power at the workload 22.36 mW, of which the spares take 0.14 mW; runs s17, s18 ([record](runs/release_1.5.rst)) |

Releases 1.1 to 1.3 were each the layout of the release before with its change made by ECO. Releases 1.4 and 1.5 are new implementations through the flow from their RTL (`make finish`, variant `base`). Release 1.6 is release 1.5's routed layout with its change made in metal alone (`make metal`, variant `metal`, signed off with `signoff/plb_metal.toml`). `make signoff` rebuilds release 1.0 from commit 048056d into `build/base_1.0` (`make base-layout`), whose final DEF the base configuration's frozen check holds the ports, pins, pin order and outline to, and release 1.5 from commit 3ecb0a1 into `build/base_1.5` (`make base-layout-1.5`), the layout that 1.6 changes and whose final DEF 1.6's frozen check holds the cells, fill, ports, pins and outline to. Each is held to the sums of its release build. `make base-layout-1.1`, `make base-layout-1.2` and `make base-layout-1.3` rebuild the earlier ECO releases from their commits, each held to its sums, and the trial of run t02 starts from 1.3's. To rebuild any release, check out its commit in a clone (`git checkout 048056d` for 1.0, `edaf7df` for 1.1, `d5a8463` for 1.2, `5a810bd` for 1.3, `cdfbc99` for 1.4, `3ecb0a1` for 1.5, `2f93e77` for 1.6) and run `make signoff` there. `make finish` on 1.6's commit implements 1.6's RTL anew (variant `base`), as CI places it; that layout is not a release.

## Targets and results

Figures come from the sign-off runs of release 1.6 named in the last column (s21: `make signoff` on a clean checkout of 2f93e77, s22: `signoff run --release` on its build) and from the tests run in the same clone; `runs/` holds the table of runs and a record of each.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock 100 MHz at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty | setup slack >= 0, and 0.3 ns kept by every repair | +0.647 ns (func, bist: the scan input `rx_data[6]` against its 10 ns bound); +3.594 ns (shift, capture at 40 ns) | s21 |
| Hold at the fast corner, every mode | hold slack >= 0 | +0.093 ns | s21 |
| Flow's final timing against sign-off's, every mode and corner | about 25 ps | within 2 ps | s21 |
| Timing with the GDS fill in the extraction (grounded, a bound) | slack >= 0 | +0.407 ns setup (func, bist), +0.081 ns hold | s21 (own check fill_timing; method in [fill_timing](runs/fill_timing.rst)) |
| One complex sample every two cycles on the DAC and cleaned buses | 2.0 cycles | 2.0 and 2.0 | s21 |
| Both words of every sample scaled by one `DAC_SCALE` (review row K1) | every sample | 10,000 samples over 24 writes during a run: 0 off the model, 0 split, on the RTL and on the final netlist with no delay and slow and fast SDF ([k1_dac_scale](runs/k1_dac_scale.rst), [record](runs/release_1.6.rst)) | s21, release clone |
| Change in metal alone on release 1.5's layout | no cell added, removed, moved or resized | 0, 0, 0 and 0, fill cells included (sign-off's frozen check of base layers, ports, pins, pin order and outline against 1.5's rebuilt final DEF); 13 pins moved, 13 nets routed again (14 by sign-off's count) ([run f31](runs/f31.rst)) | s21 |
| Core power at the workload, typical corner (sign-off's goal `core_power_mw`) | 31.8 mW (20% below release 1.3's 39.820 mW) | 22.374 mW (1.5: 22.359), of which the spare units take 0.164 mW, the four spares in use included | s22 |
| Power of the workload, pads included | none | 113.7 mW, of which 91.3 mW in the pads | s22 |
| Static IR drop at the workload's power, fed at the core pads alone | 1.6% | 0.169% | s22 |
| Utilization of what the notch, macros and halos leave | 52% | 53.3% with the spares, as 1.5 (the cells are 1.5's) | s21 |
| Die outline, seal ring included | 5,755,000 um2 | 2523 x 2281 um, 5,754,963 um2, unchanged from 1.0 and 1.5 | s21 |
| March C- BIST through the TAP, RTL and final netlist | < 20,000 cycles | 10,630, also in sign-off's gate-level runs of the final netlist and with slow and fast SDF | s21, release clone |
| Scan chains of the routed netlist | 8, within one flop | 8 of 640 to 641 flops, the chains of 1.5's report, 1 lockup latch; shift and capture simulated at 40 ns, zero delay and slow and fast SDF | s21, release clone |
| Spare cells for changes in metal alone | 1% to 3% of the logic cells, every cell within 200 um of a spare of each function | 934 of 938 spares free after 1.6; each function the change left whole within 179.4 um; the free flops and gates within 312.4 and 315.8 um ([plan](doc/plan.rst), section Spare cells) | s21 (own check floorplan) |
| Planned size | about 32,000 cells | 35,874 cells at the synthesis of 1.6's RTL; the layout keeps 1.5's 35,917 | s21 |
| Port budgets, skew of port registers, slew, capacitance, fanout | as locked | pass | s21 |
| Coverage | 90% of lines and branches | 99.86% and 99.45% | s22 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 by the main bench alone, which binds at a release; every mutant but 105 with all benches (s21) | s22 |
| Equivalence of the final netlist with the synthesized netlist of 1.6's RTL | proof | pass, with scan_en at 0 | s21 |
| Final netlist against the RTL | proof | pass, but not a full proof: 99 of 17,014 compare points (the canceller's sums `u_canceller.sum_q`) rest on random runs, as in 1.3 to 1.5 (96 of 17,008 there) | s22 |
| Crossings, structure | pass | pass | s21 |
| Density of every layer, 2 points inside the kit's limits | the kit's | pass, smallest margin 2.99 points (GatPoly) | s21 |
| DRC without waivers | clean | 0 markers counted, with the kit's extra rules (s21) and without (s22) | s21, s22 |
| LVS | clean | pass | s21 |
| Every cell drives a load | none without one but the free spares | 934 free spares without one, told by their connections; every other of 220,502 cells drives one or is a fill, tie, tap or pad ring cell | s21 |

Release 1.6's pins show in functional mode and in the memory test exactly what release 1.5's show, except the DAC bus after a write of `DAC_SCALE` during a run (interface, section DAC_SCALE writes during a run): the testbench and the workload's cases are held equal to 1.5's by sign-off's lock check, and every run passes. Its scan capture differs from 1.5's only at the two spare flops that it took, whose gates now follow their enable.

## Using the repository

The project needs, on the machine: the `signoff` command (the project's sign-off, not part of this repository), the OpenROAD flow scripts with the IHP SG13G2 kit, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), and Python 3 with pytest (`python3 -m pip install pytest`; `.ci/run` installs it, and `make model-check` stops with that advice without it), git (the base layout is read from release 1.0's commit) and make. `tools/` holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (about 10 minutes): model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the checks after placement, the floorplan, scan and clock gate checks, equivalence of the placed netlist with the RTL, `signoff run --early` in every mode, and the four-state reset check. `.ci/run` calls it. |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make place`, `make finish` | Synthesis to placement, and on to the routed layout with its hold repair after routing and the check that every cell drives a load, from the RTL alone (variant `base`, the released layout of 1.5 on its commit), with the spare groups placed after global placement |
| `make base-layout`, `make base-layout-1.1`, `make base-layout-1.2`, `make base-layout-1.3`, `make base-layout-1.5` | Releases 1.0 to 1.3 and 1.5 rebuilt from their commits, each held to its sums |
| `make metal` | Release 1.6: 1.5's layout rebuilt, 1.6's RTL synthesized and compared with 1.5's netlist register by register (`make metal-diff`), the change table `flow/metal_1.6.map` applied by query to 1.5's routed database, the changed nets routed again, the final views and the chip's GDS, and the check that every cell but the free spares drives a load ([plan](doc/plan.rst), section Metal-only changes) |
| `make metal-paths`, `make metal-wires` | Timing through every pin that the change moved, before and after, and the rerouted wire by layer |
| `make trial-new`, `make trial-eco` | Trials before routing of the current RTL: the flow to the clock tree, and an ECO on release 1.3's rebuilt layout stopped after placement, each with setup at the slow corner and the workload's power at the typical corner |
| `make eco` | The ECO of releases 1.1 to 1.3: the current RTL's change made on 1.2's rebuilt layout (variant `eco`). At 5a810bd it makes release 1.3; on 1.4's RTL it stops in its netlist step, because a flop that launched into a lockup latch of 1.2's layout is gone |
| `make chip-gds` | The chip's GDS: the kit's seal ring and the project's fill cell added to the routed GDS |
| `make signoff` | Release 1.6 from a clean checkout: releases 1.0 and 1.5 rebuilt, the change in metal alone to the chip's GDS, the project's own checks on its layout (floorplan, scan chains, scan simulation, four-state reset, fill timing, clock gates, cells without a load), the whole sign-off of `signoff/plb_metal.toml`, and the flow's final timing against sign-off's |
| `make final-timing` | Every mode at every corner, extracted as sign-off extracts, one session each; with `SIGNOFF_REPORT=` it sets the figures against a sign-off report |
| `make views`, `make views-check` | Hand-off views under `build/views`: GDS, LEF, netlist, SDC, and for each corner the SPEF, Liberty and SDF of the extraction that sign-off times; `views-check` reads each back in a fresh session and runs `views-ports`, which holds each Liberty's port arcs to sign-off's port slacks within 25 ps |
| `make fill-timing` | Timing with the GDS's metal fill brought into the extraction, as a bound |
| `make scan-sim`, `make capture-sim`, `make pinout` | Scan shift simulation of the routed netlist; one capture pulse between two shifts, checking that every flop behind a shut gate keeps its bit and every other takes its D, zero delay and slow and fast SDF; the pinout from the final DEF |
| `make scale-sim` | The second bench's run `dac_scale` (`DAC_SCALE` written during a run) on the routed netlist with zero delay and with the slow and fast SDF of functional mode; `SCALE_NETLIST=` names another netlist, and `SCALE_SDF_slow_1p08V_125C=` and `SCALE_SDF_fast_1p32V_m40C=` name SDF files in place of writing them from the layout ([k1_dac_scale](runs/k1_dac_scale.rst)) |
| `make check-floorplan`, `make spares-picture` | The placed or final layout held to the floorplan and scan targets and to the spares' count by function and reach; the picture of the spare groups in the plan |
| `make sync-window`, `make check-gates` | The window of the `spi_sclk` synchronizer at every corner; every clock gate of the final netlist with its test enable on `scan_en` alone and driving flops |
| `make power-units`, `make power-breakdown`, `make power-compare` | A sign-off run's power of every instance summed by unit (`POWER_RUN=` names the run), split by register group, clock branch, memory and wire, and two releases' runs side by side with each gate's enable rate and the memories' access edges counted (`COMPARE_AFTER=` names the run) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `plb_chip` is the top with its pads |
| `tb/` | The chip testbench (`tb/README.rst` lists its runs), the scan and four-state testbenches |
| `model/` | The reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the four modes: `func`, `shift`, `capture`, `bist` |
| `flow/` | Flow settings and Tcl hooks: floorplan, pad ring, macros, power grid, scan, clock tree, repair, fill, views |
| `scripts/` | The project's own checks and steps: floorplan, scan chains, scan simulation, memory test record, four-state reset, fill, per-corner parasitics, timing table, pinout |
| `signoff/` | Sign-off configuration, the locked limits, and `pending` |
| `doc/` | [Plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [pinout](doc/pinout.rst) |
| `runs/` | `runs.csv` and a record of each run that decided something |

## RTL freeze

RTL is frozen at commit 86db6a6, the RTL of the whole sign-off run s01. Later RTL changes need a reason from a report, a review or a failing test. The die outline that 52% utilization gives is 2523 x 2281 um (5,754,963 um2), with a core box of 1847.04 x 1602.72 um.

## Open items

`signoff/pending` is empty: every target of the requirements and the core power goal are met at release 1.6. These were noticed and left:

- The change of release 1.6 takes its spare flops beside the logic that they drive (within 165 um), but their data inputs join the nets that already carried `DAC_SCALE` from the register block, 461 um and 714 um from their drivers, and group 13's gate takes its enable from a net whose driver lies 219 um away. Those paths have a whole cycle and 5.5 ns of setup slack or more ([run f31](runs/f31.rst)). The stage holds only the driven cells to the 200 um reach.
- After release 1.6, the free spare flops and gates lie up to 312 um and 316 um from a logic cell, and about 780 cells around the combiner are more than 200 um from a free flop or gate. A later change there that needs a register would take a farther group or an ECO with placement.
- Sign-off's frozen check counts 14 nets rerouted, where the stage and a comparison of the two final DEFs find 13. The 14th was not identified.
- The memory test with SDF ends with the simulator's exit code 1 in both corners, as it did on release 1.5, while the bench reports the test done and passed and no timing check fires after its start line. `scripts/bist_record.py` judges from the bench's lines, and the exit code's cause was not looked into.
- The bench `plb_timing_tb` (rows K2 to K4) and the second bench run on the RTL and, in sign-off's coverage and mutant checks, only there: sign-off's gate-level runs take the main bench alone. K1's test ran on the routed netlist by `make scale-sim`. No write of `DAC_SCALE` was placed inside the `spi_sclk` synchronizer's window in a simulation.
- CI places the current RTL anew (variant `base`), which gives 68 spare groups on 1.6's RTL, so the base variant's floorplan check holds 68. Release 1.6's checks take 1.5's 67 from 1.5's own settings.
- The stage of a change in metal alone can repair hold only with spare buffers, and that repair is not written: release 1.6 needed none (worst new hold +0.261 ns). It stops on any antenna violation, since a diode is a cell, and on a load that serves the changed registers and others, since a flop cannot give that logic.
- The large fixes of the review (F1, F2, H1, H2: 100 to 1,000 cells in one unit) would not fit in spares at 1% to 3%; they need an ECO with placement.
- `make power-units` counts the spares by name, so the two flops and gates that release 1.6 took are counted in the spares' unit.
- Spare group names carry two digits, so a layout with 100 groups or more would break the naming rule that the checks read.
- The checks of the gates' test enables (`check_gates.py`, `check_scan.py`) accept a pair of inverters between `scan_en` and a gate's `SCE`, which repair inserts; `--buffers-only` gives the literal rule, which the repaired netlist fails.
- The capture test uses two random states at each corner. No test pattern generation was run, so the fault coverage of scan capture is not known. The main bench never raises `test_mode`, so it cannot show review row J1; only the netlist capture test does.
- Sign-off's power check weighs a memory's power states by the product of its enables' duties. Releases 1.4 and 1.5 drive each memory's enable and its read or write enable from one access signal, so sign-off counts about half the delay memory's access energy: 1.563 mW against 2.973 mW from its access edges counted in the workload. With every memory counted so, the core takes 24.067 mW against sign-off's 22.359 mW, still under the 31.8 mW goal ([record](runs/release_1.5.rst)). The counted figure rests on the RTL's simulation and the typical Liberty.
- The spares cost 0.140 mW at the workload, nearly all at the clock pins of their 67 shut gates. The core clock tree takes 0.397 mW more than in 1.4, and its share for those gates was not split out.
- The worst setup path in `func` is the scan input `rx_data[6]` into chain 6's first flop, `u_spi.u_sync.stage1_q[0]`, a first stage of the SPI pins' synchronizer, against its 10 ns bound (+0.647 ns). Its bound with the GDS fill is +0.407 ns, 0.24 ns less. Register paths have more slack. The fill is in no sign-off figure, because sign-off's extraction does not read it.
- Mutant 25 (`bus_addr[15]` stuck at 1 in the delta multiplier's channel decode) is caught by the second bench's run `increments`, which writes each channel's increments while the loop corrects, but not by the main bench, which is locked and holds the twelve runs that sign-off allows; at a release, where the main bench alone counts, it stays a survivor. `u_spi.address_q` without reset (mutant 105) is caught by no check, since every frame loads it before use and no pin can show its reset value ([mutant25](runs/mutant25.rst)). Three more are caught only by the second bench's checks bound to the macros and clock gates: the code memory enable stuck high, a collar that never reads in its test, and a code-fetch strobe without reset.
- The testbench is held for release 1.4, so row I1 of the design review (`HOP_SEED` before `RUN`, block 0's word reads) is a change of the interface and the model alone, with no bench test. The bench's figures for the `spi_sclk` synchronizer's window are those of releases 1.2 and 1.3 (1.7 ns to 0.4 ns before a `clk` edge); release 1.4's layout gives 1.8 ns to 0.5 ns and release 1.5's 1.5 ns to 0.4 ns, and the interface states 1.8 ns to 0.4 ns, which holds for all of them. The bench's placements give the same samples under each.
- The main bench's runs take about 42 s of simulator time against 17 s in 1.3, probably because each gated clock is a clock of its own to the simulator. This was not looked into.
- The new checks of the second bench (`a_reread`, `a_taken`) find the clock gates by instance name and fail a run in which they find none, so they cannot run on a netlist whose cells are written as logic. Gate-level runs of the second bench were not made.
- Three registers of the discipline loop step every cycle (`second_q`, `other_q`, `since_epoch_q`) and stay on the tree; gating their upper bits was estimated at about 0.3 mW and not made. Gold-code channels still read a code memory word at each 32-chip crossing (about 40 uW in the workload).
- The hold buffers of 1.5 (932, 0.291 mW) spend about as much as 1.4's 845 (0.309 mW) and 1.3's 1,558 (0.317 mW): in 1.4 two thirds of their power sat on the port paths, where the I/O delays set the hold margin.
- `GAIN` and `RAMP_STEP` are taken once per envelope frame, so a write in force from sample n first acts in the frame that the interface gives, not at n itself. The bench shows them, `SLOTS_LOG2` and the lengths only against a write placed one sample late, and `HOP_SEED` only for having no effect. A `SLOTS_LOG2` written below the running slot number is left open by the interface and refused by the model.
- The rule for the samples that `RX_RESET` drops describes release 1.2 as it was, so its test in `resets` passes on 1.2 as on 1.3 and 1.4 ([bench_1.2_faults](runs/bench_1.2_faults.rst)).
- In the RTL and in zero-delay netlist simulation the `spi_sclk` synchronizer always takes an edge inside its window at the first `clk` edge, so the bench's write inside the window sees only the earlier of the two samples it accepts. No simulation with delays places a write there.
- The flow's stock final report shows about -2.2 ns on chip-reset and scan input paths, read with the layout tool's pad-net capacitance. No figure uses it: `make final-timing` gives the flow's final timing.
- Sign-off notes 929 recommended-rule markers (Pad.fR) inside the kit's pad cells where bond pads meet I/O cells; they are not counted, and the bond pads keep the kit's placement.
- Paths bounded by a maximum delay that ignores clock latency (synchronized inputs, receive-bus scan inputs, `spi_miso`, `irq`) become plain clock arcs in the Liberty views; the integration notes say how to time the board against them.
- The equivalence job of CI gives no counterexample on a faulty netlist: it ends with no answer (exit 2) after a budget of about 400 s, so a real fault costs CI that time before it fails.
- The `DELAY` range (review row G3) is a limit of the documents alone, so its test at `DELAY` 254 passes on every release from 1.1; `DELAY` 255 with a fast receive clock was run once by hand and leaves the echo uncancelled, as the plan states.
- At `MU_SHIFT` 12 to 15 a coefficient moves by at most 1 LSB a sample, so these settings act alike (plan, section Canceller).
- 10 of 39,990 negative timing check pairs of the slow corner's SDF (39,265 in 1.4) cannot be placed by the simulator in the memory test and scan shift runs; those checks are not judged as drawn.
- The sums of release 1.2's build were not kept when it was released, so `make base-layout-1.2` holds 1.2 to a rebuild of d5a8463 that gave every recorded figure of 1.2.
