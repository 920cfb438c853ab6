# Pseudolite beacon generator

A standalone ground-transmitter chip in IHP SG13G2 at 100 MHz. Four channels each build a ranging signal from a carrier NCO, a code NCO, a Gold or stored memory code, time-hopped pulses and a rate-1/2 K=7 coded message. A combiner sums them onto a 12-bit I/Q DAC bus. An adaptive canceller removes the transmitter's leakage from a co-located receiver's samples, and a discipline loop steers every NCO to an external 1PPS. The chip has 34,720 logic cells, ten SRAM macros and a 76-pad ring, and is configured over SPI and tested through an IEEE 1149.1 TAP with March C- BIST and eight scan chains.

<img src="doc/layout.png" alt="Final layout: L-shaped core with the notch at the north-east, ten SRAMs and the pad ring" width="420">

**Status: signed off, release 1.0 (commit 048056d).** `make signoff` on a clean checkout gave SIGNOFF PASS at the chip level in `func`, `shift`, `capture` and `bist` (run s03), and `signoff run --release` passed the release bars (run s04). `signoff/pending` is empty. The record is [runs/release_1.0.rst](runs/release_1.0.rst).

## Targets and results

Figures come from the sign-off runs named in the last column; `runs/` holds the table of runs and a record of each.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock 100 MHz at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty | setup slack >= 0 | +0.634 ns (func, bist); +3.56 ns (shift, capture at 40 ns) | s03 |
| Hold at the fast corner, every mode | hold slack >= 0 | +0.109 ns | s03 |
| Flow's final timing against sign-off's, every mode and corner | about 25 ps | within 1 ps | c04 |
| One complex sample every two cycles on the DAC and cleaned buses | 2.0 cycles | 2.0 and 2.0 | s03 |
| Static IR drop at the workload's power, fed at the core pads alone | 1.6% | 0.264% | s03 |
| Utilization of what the notch, macros and halos leave | 52% | 52.9% (sign-off), 51.0% (floorplan check, fill cells out) | s03 |
| Die outline, seal ring included | 5,755,000 um2 | 2523 x 2281 um, 5,754,963 um2 | s03 |
| March C- BIST through the TAP, RTL and final netlist | < 20,000 cycles | 10,630; every fail bit 0, also with slow and fast SDF delays | s03, [bist_sim](runs/bist_sim.rst) |
| Scan chains of the routed netlist | 8, within one flop | 8 of 606 to 607 flops, 3 lockup latches; shift simulated at 40 ns, zero delay and slow and fast SDF | s03, [scan_sim](runs/scan_sim.rst) |
| Planned size | about 32,000 cells | 34,720 logic cells (CANCEL_TAPS = 3) | s03, r01 |
| Port budgets, skew of port registers, slew, capacitance, fanout | as locked | pass | s03 |
| Coverage | 90% of lines and branches | 99.85% and 99.26% | s03 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 with both benches (s03); 28 of 30, 19 of 20 by the main bench alone, which binds at a release (s04) | s03, s04 |
| Equivalence (netlist and RTL), crossings, structure | pass | pass | s03 |
| Density of every layer, global and in 800 um windows | the kit's | pass (Activ 39.1%, GatPoly 16.7%, Metal1 42.5%, Metal2 36.2%; lowest Metal2 window 28.7%) | s03 |
| DRC without waivers | clean | 0 markers counted, with the kit's extra rules (s03) and without (s04); 929 recommended-rule markers inside the kit's pad cells are noted | s03, s04 |
| LVS | clean | pass | s03 |

The workload's power is 130.8 mW at the typical corner, of which the pads take 91.6 mW (s03).

## Using the repository

The project needs, on the machine: the `signoff` command (the project's sign-off, not part of this repository), the OpenROAD flow scripts with the IHP SG13G2 kit, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `tools/` holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (about 5 minutes): model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the checks after placement, the floorplan and scan checks, equivalence of the placed netlist with the RTL, `signoff run --early` in every mode, and the four-state reset check. `.ci/run` calls it. |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make place`, `make finish` | Synthesis to placement, and on to the routed layout with its hold repair after routing |
| `make chip-gds` | The chip's GDS: the kit's seal ring and the project's fill cell added to the routed GDS |
| `make signoff` | Every stage from a clean checkout to the chip's GDS, the project's own checks on the final layout (floorplan, scan chains, scan simulation, four-state reset), the whole sign-off, and the flow's final timing against sign-off's |
| `make final-timing` | Every mode at every corner, extracted as sign-off extracts, one session each; with `SIGNOFF_REPORT=` it sets the figures against a sign-off report |
| `make views`, `make views-check` | Hand-off views under `build/views`: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC; `views-check` reads each back in a fresh session |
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

`signoff/pending` is empty: every target of the requirements is met at release 1.0. These were noticed and left:

- The GDS fill on Metal1 and Metal2 is added after extraction, so its coupling to the wires (1.0 um and 0.6 um away) is in no timing figure.
- Metal3's lowest 800 um window is at 25.3%, 0.3 points over its limit, with the flow's fill alone.
- The flow's stock final report still shows about -2.4 ns on chip-reset paths through the test-mode bypass, read with the layout tool's pad-net capacitance. No figure uses it: `make final-timing` gives the flow's final timing, within 1 ps of sign-off's (runs/c04.rst).
- The hold repair after routing adds 513 delay buffers. The worst functional-mode setup path is a receive-bus scan input into a scan flop (+0.634 ns), lengthened by the shift mode's hold buffers; the worst functional path has +0.733 ns.
- The hand-off SPEF is the flow's own extraction, not sign-off's, and the SDF of the gate-level runs with delays comes from it.
- Three mutants (a collar's functional hold during BIST in two memories, and the reset of a code-fetch strobe) are caught only by the second bench, whose checks are bound to the memory macros and clock gates; `tb/README.rst` gives why the pins cannot show them.
- The equivalence job gives no counterexample on a faulty netlist: it ends with no answer (exit 2) after a budget of about 400 s, so a real fault costs CI that time before it fails.

