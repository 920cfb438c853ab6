# Pseudolite beacon generator

A standalone ground-transmitter chip in IHP SG13G2 at 100 MHz. Four channels each build a ranging signal from a carrier NCO, a code NCO, a Gold or stored memory code, time-hopped pulses and a rate-1/2 K=7 coded message. A combiner sums them onto a 12-bit I/Q DAC bus. An adaptive canceller removes the transmitter's leakage from a co-located receiver's samples, and a discipline loop steers every NCO to an external 1PPS. The chip has 34,720 logic cells, ten SRAM macros and a 76-pad ring, and is configured over SPI and tested through an IEEE 1149.1 TAP with March C- BIST and eight scan chains.

<img src="doc/layout.png" alt="Final layout: L-shaped core with the notch at the north-east, ten SRAMs and the pad ring" width="420">

**Status: not signed off.** The whole sign-off (run s01, commit 86db6a6) passed 28 checks in all four modes and failed only the kit's density rules in DRC: the GDS has no Activ or GatPoly fill, Metal1 and Metal2 stay under their minimum density, and there is no seal ring yet. These misses are listed in `signoff/pending` with their figures. See [Open items](#open-items).

## Targets and results

Figures come from the sign-off runs named in the last column; `runs/` holds the table of runs and a record of each.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock 100 MHz at the slow corner (1.08 V, 125 C), 5% OCV, 0.3 ns uncertainty | setup slack >= 0 | +0.849 ns (func, bist); +3.49 ns (shift, capture at 40 ns) | s01 |
| Hold at the fast corner, every mode | hold slack >= 0 | +0.022 ns | s01 |
| One complex sample every two cycles on the DAC and cleaned buses | 2.0 cycles | 2.0 and 2.0 | s01 |
| Static IR drop at the workload's power, fed at the core pads alone | 1.6% | 0.279% | s01 |
| Utilization of what the notch, macros and halos leave | 52% | 52.7% | s01 |
| March C- BIST through the TAP, RTL and final netlist | < 20,000 cycles | 10,630 | s01 |
| Scan chains of the routed netlist | 8, within one flop | 8 of 606 to 607 flops, 3 lockup latches, shift simulated | s01 |
| Planned size | about 32,000 cells | 34,720 logic cells (CANCEL_TAPS = 3) | s01, r01 |
| Port budgets, skew of port registers, slew, capacitance, fanout | as locked | pass | s01 |
| Coverage | 90% of lines and branches | 99.85% and 99.26% | s01 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | s01 |
| Equivalence (netlist and RTL), crossings, structure | pass | pass | s01 |
| DRC without waivers | clean | 26 markers, density rules only | s01 |
| LVS | clean | pass | s01 |
| Die (core plus 337.5 um a side) | | 2523 x 2281 um, 5.755 mm2 | s01 |

The workload's power is 131.1 mW at the typical corner, of which the pads take 91.6 mW (s01).

## Using the repository

The project needs, on the machine: the `signoff` command (the project's sign-off, not part of this repository), the OpenROAD flow scripts with the IHP SG13G2 kit, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `tools/` holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (about 5 minutes): model checks, sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the checks after placement, the floorplan and scan checks, equivalence of the placed netlist with the RTL, `signoff run --early` in every mode, and the four-state reset check. `.ci/run` calls it. |
| `make bench` | The testbench on the RTL through sign-off's bench check |
| `make place`, `make finish` | Synthesis to placement, and on to the routed, filled GDS |
| `make signoff` | Every stage from a clean checkout to GDS, the scan simulation of the routed netlist, and the whole sign-off |
| `make views` | Hand-off views: GDS, LEF, Liberty of each corner, netlist, SPEF and SDC |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `plb_chip` is the top with its pads |
| `tb/` | The chip testbench (`tb/README.rst` lists its runs), the scan and four-state testbenches |
| `model/` | The reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the four modes: `func`, `shift`, `capture`, `bist` |
| `flow/` | Flow settings and Tcl hooks: floorplan, pad ring, macros, power grid, scan, clock tree, repair, fill, views |
| `scripts/` | The project's own checks: floorplan, scan chains, scan simulation, four-state reset, pinout |
| `signoff/` | Sign-off configuration, the locked limits, and `pending` |
| `doc/` | [Plan](doc/plan.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [pinout](doc/pinout.rst) |
| `runs/` | `runs.csv` and a record of each run that decided something |

## RTL freeze

RTL is frozen at commit 86db6a6, the RTL of the whole sign-off run s01. Later RTL changes need a reason from a report, a review or a failing test. The die outline that 52% utilization gives is 2523 x 2281 um (5,754,963 um2), with a core box of 1847.04 x 1602.72 um.

## Open items

Each open item is a row of `signoff/pending` with its figure and cause.

- DRC density: Activ about 27% (35%), GatPoly about 8% (15%), Metal1 about 32% and Metal2 about 25% (35%), and seven Activ and fifteen Metal2 windows of 800 um under 25%. A front-end and lower-metal fill step in the GDS is still to be written.
- Seal ring: not in the GDS yet.
- Fast-corner hold is met by 22 ps only.
- Three mutants survive (a collar's functional hold during BIST in two memories, and the reset of a code-fetch strobe); `tb/README.rst` says why the pins cannot show them.
