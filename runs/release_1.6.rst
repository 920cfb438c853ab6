Release 1.6: runs s21 and s22
=============================

Release 1.6 is commit 2f93e77. It is release 1.5's routed layout with design review row K1 fixed by a change in the metal layers alone. The combiner now takes ``DAC_SCALE`` into a register of its own once a sample period, so both words of every sample are scaled by one value. Rows K2 to K4 are stated in the interface, each with a bench case, and leave the RTL as it was. The pins show what release 1.5's show in every cycle, except the DAC bus after a ``DAC_SCALE`` write during a run, and scan capture differs only at the two spare flops taken. The locked testbench passes unchanged.

What changed
------------

- Row K1 (commit 3f663e8): a two-bit register with its own clock gate in the combiner, loaded at every ``clk`` edge that ends a sample period. The interface's section DAC_SCALE writes during a run gives the sample from which a write is in force. The model accepts such a write and refuses every other global write during a run. The second bench's run ``dac_scale`` fails on release 1.5's RTL with 24 samples off the model and 12 split between two scales, and passes on 1.6's RTL (runs/k1_dac_scale.rst).
- Rows K2 to K4: the TCK edge from which BIST_CTRL takes an update after ``rst_n`` rises (the third), the ``clk`` edge at which each register holds a write (the sixth for the coefficients, ``LOOP_INTEG`` and the clearing of ``REJECT_COUNT``), and the shown absence of a functional access in the cycle after ``rst_n`` cuts a memory test. A new bench, ``plb_timing_tb``, holds each to the interface with checks bound to every macro port and register gate (runs/k234.rst). Rows K1 to K4 are in the design review.
- The stage of a change in metal alone (``make metal``; plan, section Metal-only changes): release 1.5 rebuilt from its commit and held to s17's sums, 1.6's RTL synthesized and compared with 1.5's netlist register by register, the change table ``flow/metal_1.6.map`` applied by query to 1.5's routed database, and the changed nets routed again (run f31).
- The spare gates are held open for timing only while a tie cell drives their ``GATE``, found from the net's driver. The own checks tell free spares from spares in use by their connections, and hold 1.6's chains to 1.5's report and its free spares to 1.5's counts less those taken (runs/metal_checks.rst).
- A sign-off configuration of its own, ``signoff/plb_metal.toml``, sharing ``signoff/plb_design.toml`` with the base configuration. Its ``files.synth`` is 1.6's synthesized RTL, and its ``[frozen]`` table holds base layers, ports, pins, pin order and outline to release 1.5's rebuilt final DEF.

Runs
----

A first pair of runs on commit 4239ec4 failed. Its release run (s20) failed on ``record`` alone: run f32 had written plb-metal's rows without the constrained and exceptions checks, so four figures had no row. Every other check of s20 passed, and s19 was stopped in DRC. Run f33 wrote the four rows, and commit 2f93e77 holds them. In that first clone, ``views-check`` had looked for the base configuration's sign-off run, and commit 855ff7e makes the metal variant read its own. An earlier start of s19 at 2cd4951 was stopped when CI's floorplan check failed on the 1.6 RTL's new placement (68 spare groups against 67), which commit 4239ec4 mends without touching release 1.6's layout.

A clean clone of 2f93e77 ran ``make signoff`` (run s21). It rebuilt release 1.0 from 048056d and release 1.5 from 3ecb0a1, each identical to its release build, made the change in metal alone, ran the project's own checks, then the whole sign-off of ``plb_metal.toml`` in all four modes and the flow's final timing against it. Once the own checks had passed, the same clone ran ``signoff run signoff/plb_metal.toml --release -j 8 --out build/signoff/release`` (run s22) beside s21's sign-off. The layout is the one of run f31: the final DEF, the final netlist and the netlist of synthesis have the same checksums in the working tree and in the clone.

Run s21: make signoff
---------------------

``make signoff`` rebuilt release 1.0 and release 1.5, each identical to its release build, made the change (the same 13 pins and nets as run f31, and the same final DEF, final netlist and netlist of synthesis), and ran the own checks. None wrote a pending row::

  base-layout: release 1.0 routed in .../build/base_1.0/tree/build/flow/results/ihp-sg13g2/plb_chip/base, identical to the signed-off build
  base-layout-1.5: release 1.5 routed in .../build/base_1.5/tree/build/flow/results/ihp-sg13g2/plb_chip/base, identical to the signed-off build
  metal_diff: PASS the change table covers every changed register
  metal_change: 0 cells added, 0 removed, 0 resized, 0 moved, 13 pins moved, 13 nets routed again
  eco-unloaded: PASS, 934 spares free and 4 in use, told by their connections, and every other of the 220502 cells drives a load or is a fill, decap, tie, tap, antenna or pad ring cell
  own check floorplan: PASS
  own check scan_chains: PASS
  own check scan_sim: PASS
  own check reset_x: PASS
  own check fill_timing: PASS
  own check clock_gates: PASS
  own check unloaded: PASS
  own checks failed: none

Sign-off's verdict, with the kit's extra DRC rules::

  PASS  coverage     3 of 3 items passed, 326 s
  PASS  frozen       5 of 5 items passed, 442 s
  PASS  gatesim      24 of 24 items passed, 558 s
  PASS  mutants      2 of 2 items passed, 983 s
  PASS  rtl          7 of 7 items passed, 1071 s
  PASS  lvs          27 of 27 items passed, 1539 s
  PASS  drc          3 of 3 items passed, 3573 s
        note: not counted: 929 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS plb-metal: 31 passed; not applicable: rebuilt, levels, faults
  PASS timing_table: largest difference 0.002 ns against 0.025 ns

``make signoff`` took 74 minutes, with run s22 beside it from the end of the own checks. Every other check passed as well (31 in all). With all benches, every mutant but 105 was caught. The full report is ``build/signoff/plb_metal/report.json`` of the release clone.

Run s22: signoff run --release
------------------------------

The release run passed every bar, with the main bench alone counting for coverage and mutants and DRC without the kit's extra rules::

  PASS  coverage     3 of 3 items passed, 230 s
  PASS  frozen       5 of 5 items passed, 424 s
  PASS  ir           2 of 2 items passed, 1103 s
  PASS  rtl          7 of 7 items passed, 1388 s
        note: not a full proof: 99 of 17014 compare points rest on 20000 random cycles (u_core.u_canceller.sum_q[0], ...)
  PASS  mutants      2 of 2 items passed, 1413 s
  PASS  drc          3 of 3 items passed, 2452 s
        note: not counted: 929 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  figures: ... synth_cells=35874 ... power_mw=113.72 period_ns=10 setup_slack_ns=0.6466 hold_slack_ns=0.09347 ... core_power_mw=22.374
  SIGNOFF PASS plb-metal: 31 passed; not applicable: rebuilt, levels, faults

The frozen check counted 0 cells added, removed, resized and moved, and 14 nets rerouted. The main bench alone caught 28 of 30 mutants and 17 of 20 in control logic, as in 1.5, with survivors 25, 26 and 91 among them, which the second bench catches (runs/release_1.5.rst gives what catches each). The rtl check's random points are the canceller's sums, 99 of 17,014 against 96 of 17,008 in 1.5. The three more were not looked into.

Margins of 1.5 and 1.6
----------------------

Release 1.5's figures come from its record (runs s17 and s18), 1.6's from runs s21 and s22 and the tests below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - setup, slow corner, func and bist
     - +0.647 ns
     - +0.647 ns (at least +0.3 ns)
   * - hold, fast corner, every mode
     - +0.094 ns
     - +0.093 ns (at least 0)
   * - fill bound, setup and hold
     - +0.407 / +0.081 ns
     - +0.407 / +0.081 ns
   * - IR drop at the workload's power
     - 0.169% (VDD)
     - 0.169% (limit 1.6%)
   * - core power at the workload (goal 31.8 mW)
     - 22.359 mW
     - 22.374 mW
   * - memory test with TAP traffic
     - 10,630 cycles
     - 10,630 cycles
   * - coverage, lines and branches
     - 99.86% / 99.45%
     - 99.86% / 99.45%
   * - mutants, main bench alone (all benches)
     - 28 of 30, 17 of 20 (30, 19)
     - 28 of 30, 17 of 20 (30, 19)
   * - scan chains
     - 8 of 640 to 641 flops, 1 lockup latch
     - the same chains, held to 1.5's report
   * - canceller's adaptation loop
     - six core cycles
     - six core cycles (its RTL is 1.3's)
   * - DRC markers counted, LVS
     - 0 with and without the extra rules, LVS pass
     - 0 with and without the extra rules, LVS pass
   * - cells without a load
     - 804 spares
     - 934 free spares


The change in metal alone
-------------------------

Sign-off's frozen check against 1.5's rebuilt final DEF counted 0 cells added, 0 removed, 0 resized and 0 moved, fill cells included, and 14 nets rerouted. The stage moved 13 pins and routed 13 nets again, and the two final DEFs differ in those 13 nets alone, so the 14th net of sign-off's count was not identified. Its timing and wire are in runs/f31.rst, made on the same layout. The paths through the moved pins gained 1.0 to 1.7 ns of setup, the worst new hold is +0.261 ns, so no spare buffer was needed, and the 13 nets use 16.5 um less wire (Metal2 +210 um, Metal3 +310 um, Metal4 -155 um, Metal5 -382 um). No antenna violation came up, so no layer change was needed for one.

Tests on release 1.6's layout
-----------------------------

In the release clone, on s21's build, after ``make signoff``:

.. code-block:: sh

   make FLOW_VARIANT=metal capture-sim 'PNR_CMD=$(PNR_CMD_SMALL)'
   make FLOW_VARIANT=metal scale-sim 'PNR_CMD=$(PNR_CMD_SMALL)'
   make FLOW_VARIANT=metal views-sdf
   python3 scripts/bist_record.py --gatesim build/signoff/plb_metal/gatesim \
     --netlist build/flow/results/ihp-sg13g2/plb_chip/metal/6_final.v \
     --sdf slow_1p08V_125C=max:build/views/sdf/plb_chip_bist_slow_1p08V_125C.sdf \
     --sdf fast_1p32V_m40C=min:build/views/sdf/plb_chip_bist_fast_1p32V_m40C.sdf
   make FLOW_VARIANT=metal views
   make FLOW_VARIANT=metal views-check

The scan shift ran as s21's own check scan_sim. Every SDF annotated all 43,101 cells.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - K1's test (``dac_scale``), final netlist, no delay, slow and fast corner SDF
     - pass: 10,000 DAC samples compared, 0 differ, 0 scaled by two values in each; no timing check violated from the bench's start line on (73 and 2 before it, while the start state settles)
   * - memory test, final netlist, no delay (sign-off's gatesim, three random starts and all ones)
     - 10,630 cycles, status ``0x001`` in all four
   * - memory test, slow and fast corner SDF
     - 10,630 cycles, status ``0x001``; no timing check violated from the bench's start line on (72 and 2 before it). The simulator exits with 1 in both runs, as in release 1.5's, and the script judges the test from the bench's lines. The cause of the exit code was not looked into.
   * - scan shift, no delay, slow and fast corner SDF
     - pass: 8 chains of 640 to 641 flops, the chains of 1.5's report, 5,127 scan flops and 1 lockup latch; every element passed its bit
   * - capture test, no delay, slow and fast corner SDF
     - pass: 186 gates, 166 seen shut and 64 open over the two states (1.5: 62 open, since groups 13 and 16's gates now follow their enable); 5,994 flop checks behind shut gates, 1,943 to 1,995 behind open gates and 2,172 ungated; 0 mismatches; 145 flops not predicted, all in memory-test collars whose ``D`` is unknown in the simulation, as in 1.5
   * - hand-off views and ``views-check``
     - pass: LEF, netlist, GDS, SDC of four modes, and SPEF, Liberty and SDF of each corner read back; the Liberty views' port arcs within 0.025 ns of sign-off's port slacks at 240 port checks, largest difference -0.010 ns

::

  [   275085.0 ns] dac_scale: 10000 DAC samples compared, 0 differ, 0 scaled by two values
  scale_slow_1p08V_125C: 0 timing check violations from the start line at 410.0 ns on, 73 before it
  PASS: DAC_SCALE writes on the netlist
  probe: 0 mismatches, 0 behind shut gates, 0 behind open gates, 0 ungated
  PASS: capture through every clock gate
  bist_slow_1p08V_125C: 10630 cycles from the first TCK cycle of the test to the status read showing DONE, pass
  bist_fast_1p32V_m40C: 10630 cycles from the first TCK cycle of the test to the status read showing DONE, pass
  PASS: memory test on the final netlist
  PASS views-ports: 240 port checks within 0.025 ns of sign-off, largest -0.010 ns (clean_data[9] hold at slow_1p08V_125C)
  PASS views-check

``views-check`` lists 957 drivers without parasitics in each SPEF, against 955 on 1.5. 905 of them drive no load: the open outputs of the free spares, and the two tie-high cells of groups 13 and 16, whose only load was the flop's ``RESET_B``. The rest are on the nets between bond pads and I/O cells.

What was not run
----------------

The bench ``plb_timing_tb`` (rows K2 to K4) and the second bench's runs were not run on a netlist with delays, since sign-off's gatesim runs the main bench alone. No write of ``DAC_SCALE`` was placed inside the synchronizer's window in simulation. ``make power-compare`` of 1.5 and 1.6 was not run. Power by unit came from run f31 on the same layout.
