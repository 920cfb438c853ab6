# Pseudolite beacon generator

A standalone ground-transmitter chip in IHP SG13G2 at 100 MHz. Four channels each build a ranging signal from a carrier NCO, a code NCO, a Gold or stored memory code, time-hopped pulses and a rate-1/2 K=7 coded message. A combiner sums them onto a 12-bit I/Q DAC bus. An adaptive canceller removes the transmitter's leakage from a co-located receiver's samples, and a discipline loop steers every NCO to an external 1PPS. The chip has 34,421 logic cells (36,084 cells at synthesis, run s15), ten SRAM macros and a 76-pad ring, and is configured over SPI and tested through an IEEE 1149.1 TAP with March C- BIST and eight scan chains. From release 1.4 on, 119 clock gates hold 3,974 of its 5,110 registers, and the core takes 22.2 mW at the workload.

<img src="doc/layout.png" alt="Final layout: L-shaped core with the notch at the north-east, ten SRAMs and the pad ring" width="420">

**Status: release 1.4 (commit cdfbc99).** `make signoff` on a clean checkout gave SIGNOFF PASS at the chip level in `func`, `shift`, `capture` and `bist` (run s15), and `signoff run --release` passed the release bars (run s16). `signoff/pending` is empty. The record is [runs/release_1.4.rst](runs/release_1.4.rst).

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | 048056d | First signed-off release (runs s03, s04, [record](runs/release_1.0.rst)) |
| 1.1 | edaf7df | Four RTL faults fixed (design review rows F1 to F4: code fetch during a run, length registers written below their count, `PPS_MISSING` on an accepted pulse, `spi_miso` after `spi_cs_n` rises), made by ECO on 1.0's routed layout ([run e02](runs/e02.rst)); hand-off SPEF, Liberty and SDF from the signed-off extraction, each corner with its own; fill timing bounded and every density kept 2 points inside its limits ([fill_timing](runs/fill_timing.rst)); runs s05, s06 ([record](runs/release_1.1.rst)) |
| 1.2 | d5a8463 | Four RTL faults fixed (design review rows G1 to G4: the LMS step at large `MU_SHIFT`, the discipline loop winding up while the channels are stopped, the usable `DELAY` range, adaptation on samples held at `RX_RESET`), made by ECO on 1.1's routed layout ([run e03](runs/e03.rst)); every cell without a load removed and checked; the bench holds writes during a run to the interface's timing ([bench_write_timing](runs/bench_write_timing.rst)); records of s07 and s08 ([record](runs/release_1.2.rst)) |
| 1.3 | 5a810bd | Three RTL faults fixed (design review rows H1 to H3: a message word mixed from two reads, channel fields coming into force in different samples, the reference epoch kept across a change of `REF_CH`), the canceller's held samples at `RX_RESET` and the `spi_sclk` synchronizer's window given in the interface, made by ECO on 1.2's routed layout rebuilt from its commit ([run e04](runs/e04.rst)); the bench tests of the faults ([bench_1.2_faults](runs/bench_1.2_faults.rst)); records of s09 and s10 ([record](runs/release_1.3.rst)) |
| 1.4 | cdfbc99 | The low-power version: 66 clock gates more at the roots of register groups (configuration registers, SPI and read pipeline, receive FIFO entries, discipline loop and its multiplier, memory test and collars, the remaining channel counters), memory enables high only in cycles that read or write, and the ramp table read again only when a channel's index changes; a new implementation from the RTL with release 1.0's die, pad ring, floorplan, macro placement and power grid, chosen over an ECO on 1.3's layout by trials before routing ([runs t01 and t02](runs/t01.rst)); core power at the workload 39.82 to 22.17 mW; design review row I1 in the interface; functional and memory-test pins as in 1.3, while scan capture opens every gate, where 1.3's 53 gates followed their enables; runs s15, s16 ([record](runs/release_1.4.rst)) |
| 1.5 | not released | Design review row J1 fixed: every clock gate's test enable is `scan_en` alone, so each gate follows its own enable in capture; groups of spare cells for changes in metal alone ([plan](doc/plan.rst), sections Spare cells and Metal-only changes); a test that catches mutant 25 (channel increments written during a run while the loop corrects); functional and memory-test pins as in 1.4; a new implementation from the RTL, as 1.4; in progress: the candidate layout (flow run f29) has not yet been through a whole sign-off, see Open items |

Releases 1.1 to 1.3 were each the layout of the release before with its change made by ECO. Releases 1.4 and 1.5 are new implementations through the flow from their RTL (`make finish`, variant `base`), so `make signoff` builds each from the RTL and rebuilds only release 1.0 from commit 048056d into `build/base_1.0` (`make base-layout`, held to the sums of 1.0's release build), whose final DEF sign-off's frozen check holds the ports, pins, pin order and outline to. `make base-layout-1.1`, `make base-layout-1.2` and `make base-layout-1.3` rebuild the earlier ECO releases from their commits, each held to its sums, and the trial of run t02 starts from 1.3's. To rebuild any release, check out its commit in a clone (`git checkout 048056d` for 1.0, `edaf7df` for 1.1, `d5a8463` for 1.2, `5a810bd` for 1.3, `cdfbc99` for 1.4) and run `make signoff` there. Records and documents committed after cdfbc99 change no file that `make signoff` reads. `flow/trial.mk` was changed after it, so that `make trial-eco` takes release 1.3's layout from `make base-layout-1.3`.

## Targets and results

Figures come from the sign-off runs of release 1.4 named in the last column (s15: `make signoff` on a clean checkout of cdfbc99, s16: `signoff run --release` on its build); `runs/` holds the table of runs and a record of each.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock 100 MHz at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty | setup slack >= 0, and 0.3 ns kept by every repair | +0.378 ns (func, bist: the scan input `rx_data[7]` against its 10 ns bound); +3.223 ns (shift, capture at 40 ns) | s15 |
| Hold at the fast corner, every mode | hold slack >= 0 | +0.092 ns | s15 |
| Flow's final timing against sign-off's, every mode and corner | about 25 ps | within 1 ps | s15 |
| Timing with the GDS fill in the extraction (grounded, a bound) | slack >= 0 | +0.088 ns setup (func, bist), +0.086 ns hold | s15 (own check fill_timing; method in [fill_timing](runs/fill_timing.rst)) |
| One complex sample every two cycles on the DAC and cleaned buses | 2.0 cycles | 2.0 and 2.0 | s15 |
| Core power at the workload, typical corner (sign-off's goal `core_power_mw`) | 31.8 mW (20% below release 1.3's 39.820 mW) | 22.171 mW; 23.879 mW with the memories' access edges counted ([record](runs/release_1.4.rst)) | s16 |
| Power of the workload, pads included | none | 113.5 mW, of which 91.4 mW in the pads (131.2 mW in 1.3) | s16 |
| Static IR drop at the workload's power, fed at the core pads alone | 1.6% | 0.175% (VSS), 0.167% (VDD) | s15 |
| Utilization of what the notch, macros and halos leave | 52% | 52.7% (sign-off; the die was sized from 52% at the RTL freeze) | s15 |
| Die outline, seal ring included | 5,755,000 um2 | 2523 x 2281 um, 5,754,963 um2, unchanged from 1.0 (sign-off's frozen check against 1.0: ports, pins, pin order and outline unchanged) | s15 |
| March C- BIST through the TAP, RTL and final netlist | < 20,000 cycles | 10,630, also in sign-off's gate-level runs of the final netlist and with slow and fast SDF ([bist_sim](runs/bist_sim.rst)) | s15 |
| Scan chains of the routed netlist | 8, within one flop | 8 of 632 to 633 flops, 5 lockup latches; every clock gate open in shift and capture; shift simulated at 40 ns, zero delay and slow and fast SDF ([scan_sim](runs/scan_sim.rst)) | s15 |
| Planned size | about 32,000 cells | 36,084 cells after synthesis (37,827 in 1.3) | s15 |
| Port budgets, skew of port registers, slew, capacitance, fanout | as locked | pass | s15 |
| Coverage | 90% of lines and branches | 99.86% and 99.45% | s15 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 by the main bench alone, which binds at a release | s16 |
| Equivalence of the final netlist with the synthesized netlist | proof | pass, with scan_en at 0 (5,110 registers with their clocks, 1,646 macro inputs, 32 outputs) | s15 |
| Final netlist against the RTL | proof | pass, but not a full proof: 96 of 17,008 compare points (the canceller's sums `u_canceller.sum_q`) rest on random runs, as in 1.3 | s15 |
| Crossings, structure | pass | pass | s15 |
| Density of every layer, global and in 800 um windows, 2 points inside the kit's limits | the kit's | pass; lowest windows Metal2 31.2%, Metal3 28.8%, Metal4 31.5% against 25% (the fill report of s15) | s15 |
| DRC without waivers | clean | 0 markers counted, with the kit's extra rules (s15) and without (s16); 929 recommended-rule markers inside the kit's pad cells are noted | s15, s16 |
| LVS | clean | pass | s15 |

Release 1.4's pins show in functional mode and in the memory test exactly what release 1.3's show: the testbench and the workload's cases are held equal to release 1.3's by sign-off's lock check, and every run passes. Its scan capture differs at the 53 clock gates that 1.3 had, because 1.3's gates followed their enables in capture and 1.4 opens them (design review row J1, fixed in 1.5).

## Using the repository

The project needs, on the machine: the `signoff` command (the project's sign-off, not part of this repository), the OpenROAD flow scripts with the IHP SG13G2 kit, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), and Python 3 with pytest (`python3 -m pip install pytest`; `.ci/run` installs it, and `make model-check` stops with that advice without it), git (the base layout is read from release 1.0's commit) and make. `tools/` holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (about 10 minutes): model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the checks after placement, the floorplan, scan and clock gate checks, equivalence of the placed netlist with the RTL, `signoff run --early` in every mode, and the four-state reset check. `.ci/run` calls it. |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make place`, `make finish` | Synthesis to placement, and on to the routed layout with its hold repair after routing and the check that every cell drives a load, from the RTL alone (variant `base`, the released layout of 1.4) |
| `make base-layout`, `make base-layout-1.1`, `make base-layout-1.2`, `make base-layout-1.3` | Releases 1.0 to 1.3 rebuilt from their commits, each held to its sums |
| `make trial-new`, `make trial-eco` | Trials before routing of the current RTL: the flow to the clock tree, and an ECO on release 1.3's rebuilt layout stopped after placement, each with setup at the slow corner and the workload's power at the typical corner |
| `make eco` | The ECO of releases 1.1 to 1.3: the current RTL's change made on 1.2's rebuilt layout (variant `eco`). At 5a810bd it makes release 1.3; on 1.4's RTL it stops in its netlist step, because a flop that launched into a lockup latch of 1.2's layout is gone |
| `make chip-gds` | The chip's GDS: the kit's seal ring and the project's fill cell added to the routed GDS |
| `make signoff` | Every stage from a clean checkout to the chip's GDS, release 1.0's layout for the frozen check, the project's own checks on the final layout (floorplan, scan chains, scan simulation, four-state reset, fill timing, clock gates), the whole sign-off, and the flow's final timing against sign-off's |
| `make final-timing` | Every mode at every corner, extracted as sign-off extracts, one session each; with `SIGNOFF_REPORT=` it sets the figures against a sign-off report |
| `make views`, `make views-check` | Hand-off views under `build/views`: GDS, LEF, netlist, SDC, and for each corner the SPEF, Liberty and SDF of the extraction that sign-off times; `views-check` reads each back in a fresh session and runs `views-ports`, which holds each Liberty's port arcs to sign-off's port slacks within 25 ps |
| `make fill-timing` | Timing with the GDS's metal fill brought into the extraction, as a bound |
| `make scan-sim`, `make pinout` | Scan shift simulation of the routed netlist; the pinout from the final DEF |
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

Release 1.5 is under way and not released. Its RTL (review row J1), the spare cell groups, the capture test (`make capture-sim`), the test of mutant 25 (second bench `plb_increment_tb`) and the checks of the gates, scan chains, unloaded cells and spares are in place. The candidate layout, flow run f29, passes the check of the placed layout, the floorplan check with its spares and sign-off's equiv, and run f27, made by the same flow before the fixes of the chain end and of the group under the notch, passed every sign-off check but equiv and record ([runs f24 to f29](runs/f24.rst)). Still to do for the release: renew `runs/signoff.csv` from the candidate, run `make signoff` and the release run on a clean checkout, run the memory test, scan shift and capture test with SDF on its routed netlist, build the views, commit `doc/spares.png` (`make spares-picture`) and give the spares' own power. Mutant 25 is caught only by the second bench, which does not count at a release, because the main bench is locked and holds the twelve runs that sign-off allows.

`signoff/pending` is empty: every target of the requirements and the core power goal are met at release 1.4. These were noticed and left:

- Sign-off's power check weighs a memory's power states by the product of its enables' duties. Release 1.4 drives each memory's enable and its read or write enable from one access signal, so sign-off counts about half the delay memory's access energy: 1.563 mW against 2.973 mW from its access edges counted in the workload. With every memory counted so, the core takes 23.879 mW against sign-off's 22.171 mW, still under the 31.8 mW goal ([record](runs/release_1.4.rst)). The counted figure rests on the RTL's simulation and the typical Liberty.
- The worst setup path in `func` is the scan input `rx_data[7]` into chain 7's first flop, against its 10 ns bound (+0.378 ns), on which the hold repair before routing put three delay cells. Its bound with the GDS fill is +0.088 ns, 0.29 ns less. Register paths have more slack. The fill is in no sign-off figure, because sign-off's extraction does not read it.
- Two mutants that the main bench misses are caught by no check: the channel address decode of the delta multiplier (`bus_addr[15]` stuck at 1 acts only on a write of `CARRIER_INC` or `CODE_INC` of channel 2 or 3 while `LOOP_CORR` is not zero, which no run of the held bench makes) and `u_spi.address_q` without reset (every frame loads it before use). Three more are caught only by the second bench's checks bound to the macros and clock gates: the code memory enable stuck high, a collar that never reads in its test, and a code-fetch strobe without reset.
- The testbench is held for release 1.4, so row I1 of the design review (`HOP_SEED` before `RUN`, block 0's word reads) is a change of the interface and the model alone, with no bench test. The bench's figures for the `spi_sclk` synchronizer's window are those of releases 1.2 and 1.3 (1.7 ns to 0.4 ns before a `clk` edge); release 1.4's layout gives 1.8 ns to 0.5 ns, which the interface now states. The bench's placements give the same samples under both.
- The main bench's runs take about 42 s of simulator time against 17 s in 1.3, probably because each gated clock is a clock of its own to the simulator. This was not looked into.
- The new checks of the second bench (`a_reread`, `a_taken`) find the clock gates by instance name and fail a run in which they find none, so they cannot run on a netlist whose cells are written as logic. Gate-level runs of the second bench were not made.
- Three registers of the discipline loop step every cycle (`second_q`, `other_q`, `since_epoch_q`) and stay on the tree; gating their upper bits was estimated at about 0.3 mW and not made. Gold-code channels still read a code memory word at each 32-chip crossing (about 40 uW in the workload).
- The hold buffers of 1.4 (845, 0.309 mW) spent almost as much as 1.3's 1,558 (0.317 mW): two thirds of their power sits on the port paths, where the I/O delays set the hold margin.
- `GAIN` and `RAMP_STEP` are taken once per envelope frame, so a write in force from sample n first acts in the frame that the interface gives, not at n itself. The bench shows them, `SLOTS_LOG2` and the lengths only against a write placed one sample late, and `HOP_SEED` only for having no effect. A `SLOTS_LOG2` written below the running slot number is left open by the interface and refused by the model.
- The rule for the samples that `RX_RESET` drops describes release 1.2 as it was, so its test in `resets` passes on 1.2 as on 1.3 and 1.4 ([bench_1.2_faults](runs/bench_1.2_faults.rst)).
- In the RTL and in zero-delay netlist simulation the `spi_sclk` synchronizer always takes an edge inside its window at the first `clk` edge, so the bench's write inside the window sees only the earlier of the two samples it accepts. No simulation with delays places a write there.
- The flow's stock final report shows about -2.2 ns on chip-reset and scan input paths, read with the layout tool's pad-net capacitance. No figure uses it: `make final-timing` gives the flow's final timing.
- Sign-off notes 929 recommended-rule markers (Pad.fR) inside the kit's pad cells where bond pads meet I/O cells; they are not counted, and the bond pads keep the kit's placement.
- Paths bounded by a maximum delay that ignores clock latency (synchronized inputs, receive-bus scan inputs, `spi_miso`, `irq`) become plain clock arcs in the Liberty views; the integration notes say how to time the board against them.
- The equivalence job of CI gives no counterexample on a faulty netlist: it ends with no answer (exit 2) after a budget of about 400 s, so a real fault costs CI that time before it fails.
- The `DELAY` range (review row G3) is a limit of the documents alone, so its test at `DELAY` 254 passes on every release from 1.1; `DELAY` 255 with a fast receive clock was run once by hand and leaves the echo uncancelled, as the plan states.
- At `MU_SHIFT` 12 to 15 a coefficient moves by at most 1 LSB a sample, so these settings act alike (plan, section Canceller).
- 10 of 39,265 negative timing check pairs of the slow corner's SDF cannot be placed by the simulator in the memory test and scan shift runs; those checks are not judged as drawn.
- The sums of release 1.2's build were not kept when it was released, so `make base-layout-1.2` holds 1.2 to a rebuild of d5a8463 that gave every recorded figure of 1.2.
