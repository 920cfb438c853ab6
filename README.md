# Pseudolite beacon generator

A standalone ground-transmitter chip in IHP SG13G2 at 100 MHz. Four channels each build a ranging signal from a carrier NCO, a code NCO, a Gold or stored memory code, time-hopped pulses and a rate-1/2 K=7 coded message. A combiner sums them onto a 12-bit I/Q DAC bus. An adaptive canceller removes the transmitter's leakage from a co-located receiver's samples, and a discipline loop steers every NCO to an external 1PPS. The chip has 35,329 logic cells (37,500 cells at synthesis, run s07), ten SRAM macros and a 76-pad ring, and is configured over SPI and tested through an IEEE 1149.1 TAP with March C- BIST and eight scan chains.

<img src="doc/layout.png" alt="Final layout: L-shaped core with the notch at the north-east, ten SRAMs and the pad ring" width="420">

**Status: release 1.2 (commit d5a8463).** `make signoff` on a clean checkout gave SIGNOFF PASS at the chip level in `func`, `shift`, `capture` and `bist` (run s07), and `signoff run --release` passed the release bars (run s08). `signoff/pending` is empty. The record is [runs/release_1.2.rst](runs/release_1.2.rst).

## Releases

| Release | Commit | What changed |
|---|---|---|
| 1.0 | 048056d | First signed-off release (runs s03, s04, [record](runs/release_1.0.rst)) |
| 1.1 | edaf7df | Four RTL faults fixed (design review rows F1 to F4: code fetch during a run, length registers written below their count, `PPS_MISSING` on an accepted pulse, `spi_miso` after `spi_cs_n` rises), made by ECO on 1.0's routed layout ([run e02](runs/e02.rst)); hand-off SPEF, Liberty and SDF from the signed-off extraction, each corner with its own; fill timing bounded and every density kept 2 points inside its limits ([fill_timing](runs/fill_timing.rst)); runs s05, s06 ([record](runs/release_1.1.rst)) |
| 1.2 | d5a8463 | Four RTL faults fixed (design review rows G1 to G4: the LMS step at large `MU_SHIFT`, the discipline loop winding up while the channels are stopped, the usable `DELAY` range, adaptation on samples held at `RX_RESET`), made by ECO on 1.1's routed layout ([run e03](runs/e03.rst)); every cell without a load removed and checked; the bench holds writes during a run to the interface's timing ([bench_write_timing](runs/bench_write_timing.rst)); records of s07 and s08 ([record](runs/release_1.2.rst)) |

Each release's layout is the one before it with the change made by ECO. `make signoff` on release 1.2 therefore rebuilds release 1.0 from commit 048056d into `build/base_1.0` (`make base-layout`, held to the sums of 1.0's release build), then release 1.1 from commit edaf7df into `build/base_1.1` on that build (`make base-layout-1.1`, held to the sums of 1.1's release build), and then makes the change of 1.2 (`make eco`). To rebuild any release, check out its commit in a clone (`git checkout 048056d` for 1.0, `git checkout edaf7df` for 1.1, `git checkout d5a8463` for 1.2) and run `make signoff` there. Records and documents committed after d5a8463 (the memory test and scan shift records of 1.2's layout, the release record, the integration notes on `DELAY` and the memory test) change no file that the build reads.

## Targets and results

Figures come from the sign-off runs of release 1.2 named in the last column (s07: `make signoff` on a clean checkout of d5a8463, s08: `signoff run --release` on its build); `runs/` holds the table of runs and a record of each.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock 100 MHz at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty | setup slack >= 0 | +0.504 ns (func, bist: `CODE_LEN` into a code memory's address, from 1.1 on, repaired to 0.3 ns of margin); +3.556 ns (shift, capture at 40 ns) | s07 |
| Hold at the fast corner, every mode | hold slack >= 0 | +0.109 ns | s07 |
| Flow's final timing against sign-off's, every mode and corner | about 25 ps | within 1 ps | s07 |
| Timing with the GDS fill in the extraction (grounded, a bound) | slack >= 0 | +0.274 ns setup (func, bist), hold unchanged at +0.109 ns | s07 (own check fill_timing; method in [fill_timing](runs/fill_timing.rst)) |
| One complex sample every two cycles on the DAC and cleaned buses | 2.0 cycles | 2.0 and 2.0 | s07 |
| Static IR drop at the workload's power, fed at the core pads alone | 1.6% | 0.265% | s07 |
| Utilization of what the notch, macros and halos leave | 52% | 53.2% (sign-off) | s07 |
| Die outline, seal ring included | 5,755,000 um2 | 2523 x 2281 um, 5,754,963 um2, unchanged from 1.0 (sign-off's frozen check against 1.1: ports, pins, pin order and outline unchanged) | s07 |
| March C- BIST through the TAP, RTL and final netlist | < 20,000 cycles | 10,630, also in sign-off's gate-level runs of the final netlist and with slow and fast SDF ([bist_sim](runs/bist_sim.rst)) | s07 |
| Scan chains of the routed netlist | 8, within one flop | 8 of 607 to 608 flops, 3 lockup latches; shift simulated at 40 ns, zero delay and slow and fast SDF ([scan_sim](runs/scan_sim.rst)) | s07 |
| Planned size | about 32,000 cells | 37,500 cells after synthesis (37,434 in 1.1, 36,669 in 1.0) | s07 |
| Port budgets, skew of port registers, slew, capacitance, fanout | as locked | pass | s07 |
| Coverage | 90% of lines and branches | 99.85% and 99.42% | s07 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 with both benches (s07); 28 of 30, 19 of 20 by the main bench alone, which binds at a release (s08) | s07, s08 |
| Equivalence of the final netlist with the synthesized netlist | proof | pass, with scan_en at 0 | s07 |
| Final netlist against the RTL | proof | pass, but not a full proof: 100 of 16,402 compare points (the canceller's sums `u_canceller.sum_q`) rest on 64 random runs of 20,000 cycles | s07 |
| Crossings, structure | pass | pass | s07 |
| Density of every layer, global and in 800 um windows, 2 points inside the kit's limits | the kit's | pass; lowest windows Metal2 30.9%, Metal3 28.9%, Metal4 31.5% against 25% (the fill report of s07) | s07 |
| DRC without waivers | clean | 0 markers counted, with the kit's extra rules (s07) and without (s08); 929 recommended-rule markers inside the kit's pad cells are noted | s07, s08 |
| LVS | clean | pass | s07 |

The workload's power is 130.8 mW at the typical corner (131.1 mW in 1.1), of which the pads take 91.4 mW (s07).

## Using the repository

The project needs, on the machine: the `signoff` command (the project's sign-off, not part of this repository), the OpenROAD flow scripts with the IHP SG13G2 kit, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), and Python 3 with pytest (`python3 -m pip install pytest`; `.ci/run` installs it, and `make model-check` stops with that advice without it), git (the base layout is read from release 1.0's commit) and make. `tools/` holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (about 5 minutes): model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the checks after placement, the floorplan and scan checks, equivalence of the placed netlist with the RTL, `signoff run --early` in every mode, and the four-state reset check. `.ci/run` calls it. |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make place`, `make finish` | Synthesis to placement, and on to the routed layout with its hold repair after routing, from the RTL alone (variant `base`) |
| `make base-layout`, `make base-layout-1.1`, `make eco` | Releases 1.0 and 1.1 rebuilt from their commits, and the change of release 1.2 made on 1.1's routed layout (variant `eco`, the released layout), ending with the check that every cell drives a load; layout targets take `FLOW_VARIANT=eco` to work on it |
| `make chip-gds` | The chip's GDS: the kit's seal ring and the project's fill cell added to the routed GDS |
| `make signoff` | Every stage from a clean checkout to the chip's GDS, the project's own checks on the final layout (floorplan, scan chains, scan simulation, four-state reset), the whole sign-off, and the flow's final timing against sign-off's |
| `make final-timing` | Every mode at every corner, extracted as sign-off extracts, one session each; with `SIGNOFF_REPORT=` it sets the figures against a sign-off report |
| `make views`, `make views-check` | Hand-off views under `build/views`: GDS, LEF, netlist, SDC, and for each corner the SPEF, Liberty and SDF of the extraction that sign-off times; `views-check` reads each back in a fresh session and runs `views-ports`, which holds each Liberty's port arcs to sign-off's port slacks within 25 ps |
| `make fill-timing` | Timing with the GDS's metal fill brought into the extraction, as a bound |
| `make scan-sim`, `make pinout` | Scan shift simulation of the routed netlist; the pinout from the final DEF |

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

`signoff/pending` is empty: every target of the requirements is met at release 1.2. These were noticed and left:

- The change of 1.1 added 3.5% of wire length (3,452 nets routed again around wires that stay, [run e02](runs/e02.rst)), which was not looked into; the change of 1.2 adds 0.04%.
- The code-fetch address path of 1.1 is still the worst setup path (+0.504 ns, repaired to 0.3 ns of margin). With the GDS fill in the extraction its bound is +0.274 ns ([fill_timing](runs/fill_timing.rst)); the fill is in no sign-off figure, because sign-off's extraction does not read it.
- The hold repair after routing adds delay buffers, 513 in 1.0 and more in the changes. The tester's modes are repaired only through the flow's stages before routing and checked by sign-off; the changes' repair works in the layout constraints.
- The flow's stock final report still shows about -2.4 ns on chip-reset paths through the test-mode bypass, read with the layout tool's pad-net capacitance. No figure uses it: `make final-timing` gives the flow's final timing.
- Sign-off notes 929 recommended-rule markers (Pad.fR) inside the kit's pad cells where bond pads meet I/O cells; they are not counted, and the bond pads keep the kit's placement.
- Paths bounded by a maximum delay that ignores clock latency (synchronized inputs, receive-bus scan inputs, `spi_miso`, `irq`) become plain clock arcs in the Liberty views; the integration notes say how to time the board against them.
- Three mutants (a collar's functional hold during BIST in two memories, and the reset of a code-fetch strobe) are caught only by the second bench, whose checks are bound to the memory macros and clock gates; `tb/README.rst` gives why the pins cannot show them.
- The equivalence job gives no counterexample on a faulty netlist: it ends with no answer (exit 2) after a budget of about 400 s, so a real fault costs CI that time before it fails.
- The `DELAY` range (review row G3) is a limit of the documents alone, so its test at `DELAY` 254 passes on 1.1 as on 1.2; `DELAY` 255 with a fast receive clock was run once by hand and leaves the echo uncancelled, as the plan states.
- The interface does not state how many receive samples the canceller holds at `RX_RESET`, so the `resets` run takes the last updating sample from the cleaned bus and bounds it by the write's timing, instead of deriving it from the write alone.
- The interface's rule for writes during a run allows two samples when the last `spi_sclk` edge falls close to a `clk` edge, without a number for "close"; the bench never places an edge there ([bench_write_timing](runs/bench_write_timing.rst)).
- A `REF_CH` written during a run keeps the reference epoch valid, so a 1PPS pulse before the new channel's first epoch is measured against the old channel's last epoch.
- At `MU_SHIFT` 12 to 15 the canceller steps only on samples whose sum or difference of I and Q is negative, so these settings act alike and learn at most 1 LSB a sample (plan, section Canceller).
- 10 of 37,565 negative timing check pairs of the slow corner's SDF cannot be placed by the simulator in the memory test and scan shift runs; those checks are not judged as drawn.
