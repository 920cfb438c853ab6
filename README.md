# Pseudolite beacon generator

A standalone ground-transmitter chip in IHP SG13G2 at 100 MHz. Four channels each build a ranging signal from a carrier NCO, a code NCO, a Gold or stored memory code, time-hopped pulses and a rate-1/2 K=7 coded message. A combiner sums them onto a 12-bit I/Q DAC bus. An adaptive canceller removes the transmitter's leakage from a co-located receiver's samples, and a discipline loop steers every NCO to an external 1PPS. The chip has 35,701 logic cells (37,827 cells at synthesis, run s09), ten SRAM macros and a 76-pad ring, and is configured over SPI and tested through an IEEE 1149.1 TAP with March C- BIST and eight scan chains.

<img src="doc/layout.png" alt="Final layout: L-shaped core with the notch at the north-east, ten SRAMs and the pad ring" width="420">

**Status: release 1.3 (commit 5a810bd).** `make signoff` on a clean checkout gave SIGNOFF PASS at the chip level in `func`, `shift`, `capture` and `bist` (run s09), and `signoff run --release` passed the release bars (run s10). `signoff/pending` is empty. The record is [runs/release_1.3.rst](runs/release_1.3.rst).

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | 048056d | First signed-off release (runs s03, s04, [record](runs/release_1.0.rst)) |
| 1.1 | edaf7df | Four RTL faults fixed (design review rows F1 to F4: code fetch during a run, length registers written below their count, `PPS_MISSING` on an accepted pulse, `spi_miso` after `spi_cs_n` rises), made by ECO on 1.0's routed layout ([run e02](runs/e02.rst)); hand-off SPEF, Liberty and SDF from the signed-off extraction, each corner with its own; fill timing bounded and every density kept 2 points inside its limits ([fill_timing](runs/fill_timing.rst)); runs s05, s06 ([record](runs/release_1.1.rst)) |
| 1.2 | d5a8463 | Four RTL faults fixed (design review rows G1 to G4: the LMS step at large `MU_SHIFT`, the discipline loop winding up while the channels are stopped, the usable `DELAY` range, adaptation on samples held at `RX_RESET`), made by ECO on 1.1's routed layout ([run e03](runs/e03.rst)); every cell without a load removed and checked; the bench holds writes during a run to the interface's timing ([bench_write_timing](runs/bench_write_timing.rst)); records of s07 and s08 ([record](runs/release_1.2.rst)) |
| 1.3 | 5a810bd | Three RTL faults fixed (design review rows H1 to H3: a message word mixed from two reads, channel fields coming into force in different samples, the reference epoch kept across a change of `REF_CH`), the canceller's held samples at `RX_RESET` and the `spi_sclk` synchronizer's window given in the interface, made by ECO on 1.2's routed layout rebuilt from its commit ([run e04](runs/e04.rst)); the bench tests of the faults ([bench_1.2_faults](runs/bench_1.2_faults.rst)); records of s09 and s10 ([record](runs/release_1.3.rst)) |

Each release's layout is the one before it with the change made by ECO. `make signoff` on release 1.3 therefore rebuilds release 1.0 from commit 048056d into `build/base_1.0` (`make base-layout`, held to the sums of 1.0's release build), release 1.1 from commit edaf7df into `build/base_1.1` (`make base-layout-1.1`, held to the sums of 1.1's release build) and release 1.2 from commit d5a8463 into `build/base_1.2` (`make base-layout-1.2`, held to the sums of a checked rebuild, since those of 1.2's release build were not kept), and then makes the change of 1.3 (`make eco`). To rebuild any release, check out its commit in a clone (`git checkout 048056d` for 1.0, `edaf7df` for 1.1, `d5a8463` for 1.2, `5a810bd` for 1.3) and run `make signoff` there. Records and documents committed after 5a810bd change no file that the build reads, apart from `scripts/power_units.py`, which only reads a finished sign-off run.

## Targets and results

Figures come from the sign-off runs of release 1.3 named in the last column (s09: `make signoff` on a clean checkout of 5a810bd, s10: `signoff run --release` on its build); `runs/` holds the table of runs and a record of each.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock 100 MHz at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty | setup slack >= 0 | +0.415 ns (func, bist: a combiner sum, repaired to 0.3 ns of margin; the code-fetch address path of 1.1 and 1.2 has +0.524 ns); +3.558 ns (shift, capture at 40 ns, `jtag_tdo`) | s09 |
| Hold at the fast corner, every mode | hold slack >= 0 | +0.091 ns | s09 |
| Flow's final timing against sign-off's, every mode and corner | about 25 ps | within 1 ps | s09 |
| Timing with the GDS fill in the extraction (grounded, a bound) | slack >= 0 | +0.360 ns setup (func, bist), +0.089 ns hold | s09 (own check fill_timing; method in [fill_timing](runs/fill_timing.rst)) |
| One complex sample every two cycles on the DAC and cleaned buses | 2.0 cycles | 2.0 and 2.0 | s09 |
| Static IR drop at the workload's power, fed at the core pads alone | 1.6% | 0.276% (VSS), 0.256% (VDD) | s09 |
| Utilization of what the notch, macros and halos leave | 52% | 53.8% (sign-off; 53.2% in 1.2; the die was sized from 52% at the RTL freeze) | s09 |
| Die outline, seal ring included | 5,755,000 um2 | 2523 x 2281 um, 5,754,963 um2, unchanged from 1.0 (sign-off's frozen check against 1.2: ports, pins, pin order and outline unchanged) | s09 |
| March C- BIST through the TAP, RTL and final netlist | < 20,000 cycles | 10,630, also in sign-off's gate-level runs of the final netlist and with slow and fast SDF ([bist_sim](runs/bist_sim.rst)) | s09 |
| Scan chains of the routed netlist | 8, within one flop | 8 of 622 to 623 flops, 3 lockup latches; shift simulated at 40 ns, zero delay and slow and fast SDF ([scan_sim](runs/scan_sim.rst)) | s09 |
| Planned size | about 32,000 cells | 37,827 cells after synthesis, of which 227 come with the units kept from 1.2's netlist ([run e04](runs/e04.rst)); 37,500 in 1.2, 37,434 in 1.1, 36,669 in 1.0 | s09 |
| Port budgets, skew of port registers, slew, capacitance, fanout | as locked | pass | s09 |
| Coverage | 90% of lines and branches | 99.85% and 99.42% | s09 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 with both benches (s09); 28 of 30, 19 of 20 by the main bench alone, which binds at a release (s10) | s09, s10 |
| Equivalence of the final netlist with the synthesized netlist | proof | pass, with scan_en at 0 (5,033 registers, 1,646 macro inputs, 32 outputs) | s09 |
| Final netlist against the RTL | proof | pass, but not a full proof: 100 of 16,777 compare points (the canceller's sums `u_canceller.sum_q`) rest on 64 random runs of 20,000 cycles, as in 1.2 | s09 |
| Crossings, structure | pass | pass | s09 |
| Density of every layer, global and in 800 um windows, 2 points inside the kit's limits | the kit's | pass; lowest windows Metal2 30.9%, Metal3 29.0%, Metal4 31.5% against 25% (the fill report of s09) | s09 |
| DRC without waivers | clean | 0 markers counted, with the kit's extra rules (s09) and without (s10); 929 recommended-rule markers inside the kit's pad cells are noted | s09, s10 |
| LVS | clean | pass | s09 |

The workload's power is 131.2 mW at the typical corner (130.8 mW in 1.2), of which the pads take 91.4 mW (s09). The record of 1.3 gives both releases' power by group and by unit.

## Using the repository

The project needs, on the machine: the `signoff` command (the project's sign-off, not part of this repository), the OpenROAD flow scripts with the IHP SG13G2 kit, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), and Python 3 with pytest (`python3 -m pip install pytest`; `.ci/run` installs it, and `make model-check` stops with that advice without it), git (the base layout is read from release 1.0's commit) and make. `tools/` holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (about 5 minutes): model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the checks after placement, the floorplan and scan checks, equivalence of the placed netlist with the RTL, `signoff run --early` in every mode, and the four-state reset check. `.ci/run` calls it. |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make place`, `make finish` | Synthesis to placement, and on to the routed layout with its hold repair after routing, from the RTL alone (variant `base`) |
| `make base-layout`, `make base-layout-1.1`, `make base-layout-1.2`, `make eco` | Releases 1.0, 1.1 and 1.2 rebuilt from their commits, and the change of release 1.3 made on 1.2's routed layout (variant `eco`, the released layout), with the combiner and canceller kept from 1.2's netlist, ending with the check that every cell drives a load; layout targets take `FLOW_VARIANT=eco` to work on it |
| `make chip-gds` | The chip's GDS: the kit's seal ring and the project's fill cell added to the routed GDS |
| `make signoff` | Every stage from a clean checkout to the chip's GDS, the project's own checks on the final layout (floorplan, scan chains, scan simulation, four-state reset), the whole sign-off, and the flow's final timing against sign-off's |
| `make final-timing` | Every mode at every corner, extracted as sign-off extracts, one session each; with `SIGNOFF_REPORT=` it sets the figures against a sign-off report |
| `make views`, `make views-check` | Hand-off views under `build/views`: GDS, LEF, netlist, SDC, and for each corner the SPEF, Liberty and SDF of the extraction that sign-off times; `views-check` reads each back in a fresh session and runs `views-ports`, which holds each Liberty's port arcs to sign-off's port slacks within 25 ps |
| `make fill-timing` | Timing with the GDS's metal fill brought into the extraction, as a bound |
| `make scan-sim`, `make pinout` | Scan shift simulation of the routed netlist; the pinout from the final DEF |
| `make sync-window`, `make power-units` | The window of the `spi_sclk` synchronizer at every corner; a sign-off run's power of every instance summed by unit (`POWER_RUN=` names the run) |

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

`signoff/pending` is empty: every target of the requirements is met at release 1.3. These were noticed and left:

- The change of 1.3 is far larger than those before it: 3,746 cells added, 2,096 removed, 3,581 moved and 11,304 nets routed again, with 5.7% more wire ([run e04](runs/e04.rst)). Synthesis rebuilds the register block and the channels instead of patching them, and all 752 channel configuration flops take new data inputs. The combiner and canceller are kept from 1.2's netlist because their rebuilt logic left only 0.03 ns of the 0.3 ns margin. The change of 1.1 added 3.5% of wire, which was not looked into either.
- The worst setup path is now a combiner sum (+0.415 ns), whose cells the change moved beside new ones; its bound with the GDS fill is +0.360 ns ([fill_timing](runs/fill_timing.rst)). The fill is in no sign-off figure, because sign-off's extraction does not read it.
- The sums of release 1.2's build were not kept when it was released, so `make base-layout-1.2` holds 1.2 to a rebuild of d5a8463 that gave every recorded figure of 1.2.
- The floorplan check of CI projected release 1.3's placement from RTL to 57.2% with an assumed 15% of growth after placement, over its 57% bound. Release 1.0's own implementation grew 5.1% from placement to routing, and the check now allows 6% and projects 52.8%. The released layout's own utilization is 53.8%.
- `GAIN` and `RAMP_STEP` are taken once per envelope frame, so a write in force from sample n first acts in the frame that the interface gives, not at n itself. The bench shows them, `SLOTS_LOG2` and the lengths only against a write placed one sample late, and `HOP_SEED` only for having no effect. A `SLOTS_LOG2` written below the running slot number is left open by the interface and refused by the model.
- The rule for the samples that `RX_RESET` drops describes release 1.2 as it was, so its test in `resets` passes on 1.2 as on 1.3 ([bench_1.2_faults](runs/bench_1.2_faults.rst)).
- In the RTL and in zero-delay netlist simulation the `spi_sclk` synchronizer always takes an edge inside its window at the first `clk` edge, so the bench's write inside the window sees only the earlier of the two samples it accepts. No simulation with delays places a write there.
- The hold repair after routing adds delay buffers, 513 in 1.0 and more in each change. The tester's modes are repaired only through the flow's stages before routing and checked by sign-off; the changes' repair works in the layout constraints.
- The flow's stock final report still shows about -2.4 ns on chip-reset paths through the test-mode bypass, read with the layout tool's pad-net capacitance. No figure uses it: `make final-timing` gives the flow's final timing.
- Sign-off notes 929 recommended-rule markers (Pad.fR) inside the kit's pad cells where bond pads meet I/O cells; they are not counted, and the bond pads keep the kit's placement.
- Paths bounded by a maximum delay that ignores clock latency (synchronized inputs, receive-bus scan inputs, `spi_miso`, `irq`) become plain clock arcs in the Liberty views; the integration notes say how to time the board against them.
- Three mutants (a collar's functional hold during BIST in two memories, and the reset of a code-fetch strobe) are caught only by the second bench, whose checks are bound to the memory macros and clock gates; `tb/README.rst` gives why the pins cannot show them.
- The equivalence job gives no counterexample on a faulty netlist: it ends with no answer (exit 2) after a budget of about 400 s, so a real fault costs CI that time before it fails.
- The `DELAY` range (review row G3) is a limit of the documents alone, so its test at `DELAY` 254 passes on 1.1 as on 1.2 and 1.3; `DELAY` 255 with a fast receive clock was run once by hand and leaves the echo uncancelled, as the plan states.
- At `MU_SHIFT` 12 to 15 a coefficient moves by at most 1 LSB a sample, so these settings act alike (plan, section Canceller).
- 10 of 38,456 negative timing check pairs of the slow corner's SDF cannot be placed by the simulator in the memory test and scan shift runs; those checks are not judged as drawn.
