Release 1.5: runs s17 and s18
=============================

Release 1.5 is commit 3ecb0a1: release 1.4 with groups of spare cells for changes made in the metal layers alone, and design review row J1 fixed, so that every clock gate follows its own enable in scan capture. What the pins show in functional mode and in the memory test is unchanged in every cycle: the testbench and the workload's cases are held equal to release 1.4's by sign-off's lock check, and every run passes. Scan capture differs from release 1.4 at every gate whose enable is low, which now stays shut, as release 1.3's 53 gates did.

What changed
------------

- Design review row J1: every clock gate's test enable is ``scan_en`` alone (commit da8f84e). A trace of the fan-in of every gate's enable in release 1.4's final netlist found none that comes from the TAP or a port, so no gate keeps ``test_mode``. The plan's gate table gives each gate's test enable, and the integration notes' scan section says that no gate is forced open in capture. The checks of the gates and the scan chains (``make check-gates``, ``scripts/check_scan.py``) hold every gate's ``SCE`` to ``scan_en`` and fail on release 1.4's netlist (all 119 gates).
- The capture test, ``make capture-sim`` (``scripts/capture_sim.py``, ``tb/scan/plb_capture_tb.sv``): it shifts a state into the eight chains, gives one capture pulse with ``scan_en`` low and ``test_mode`` high, shifts out, and checks that flops behind shut gates kept their bits and flops behind open gates and ungated ones took their ``D`` (runs/capture_sim.rst).
- Spare cells: 67 groups of 14 spare cells (two inverters and two NOR2, one each of buffer, NAND2, AND2, OR2, XOR2, XNOR2, AOI21, OAI21, scan flop and clock gate) with their 5 tie cells, placed by ``flow/spares.tcl`` after global placement and fixed before detailed placement. The mix and count come from the logic that the review fixes F1 to H3 placed (``scripts/spare_counts.py``, ``runs/spare_counts.txt``). Every logic cell lies within 179.4 um of a spare of each function against a reach of 200 um, and CI's floorplan check holds the count by function and the reach. The plan, sections Spare cells and Metal-only changes, gives the sizing, the placement, the connection, the names and the way of a later change in metal alone.
- Mutant 25: the model now recomputes the delta when an increment is written while the loop corrects, and the second bench ``plb_increment_tb`` runs the new case ``increment_writes``, which catches the mutant (runs/mutant25.rst).
- The flow and constraints, from trial runs f24 to f29 (runs/f24.rst): the spare gates' ``GATE`` is held at 1 for timing in every mode, since the timer leaves ``SCE`` out and took the spare flops as unclocked in shift; no chain ends on a spare flop, which sign-off's equivalence left undecided; groups keep a row away from every placement blockage, since a group under the notch's edge had its supplies cut off before routing.
- A new implementation from the RTL, as release 1.4 was, with release 1.0's die, pad ring, pinout, floorplan, macro placement and power grid. Sign-off's frozen check holds ports, pins, pin order and outline to release 1.0's final DEF.

The layout of 1.5 is that of flow runs f29 and f30: each rebuild from the RTL gave the same final DEF and netlist (the same checksums in the working checkout and in the release clone).

Runs
----

A clean clone of 3ecb0a1 ran ``make signoff`` (run s17): synthesis to the routed layout from the RTL, release 1.0 rebuilt from commit 048056d and held to its sums for the frozen check, the seal ring and fill, the project's own checks, the whole sign-off in all four modes and the flow's final timing against it. Once the own checks had passed, the same clone ran ``signoff run signoff/plb.toml --release -j 8 --out build/signoff/release`` (run s18) beside s17's sign-off. ``runs/signoff.csv`` had been renewed from the same layout in the release commit (run f30).

Run s17: make signoff
---------------------

``make signoff`` took 75 minutes, with run s18 beside it for most of that time. Synthesis to the routed layout, the rebuild of release 1.0, the chip GDS and the own checks took the first 13 minutes, and the sign-off run most of the rest, DRC alone 58 minutes. The own checks all passed, and none wrote a pending row::

  eco-unloaded: PASS, 804 spares without a load, by name prefix spare_, and every other of the 220502 cells drives a load or is a fill, decap, tie, tap, antenna or pad ring cell
  base-layout: release 1.0 routed in .../build/base_1.0/tree/build/flow/results/ihp-sg13g2/plb_chip/base, identical to the signed-off build
  own check floorplan: PASS
  own check scan_chains: PASS
  own check scan_sim: PASS
  own check reset_x: PASS
  fill_timing: func setup +0.645 ns without fill, +0.407 ns bound; hold +0.093 ns without fill, +0.081 ns bound
  own check fill_timing: PASS
  own check clock_gates: PASS
  own checks failed: none

Sign-off's verdict::

  PASS  coverage     3 of 3 items passed, 208 s
        note: lines: 99.9% by the design's own bench alone, which is what binds at a release
        note: branches: 99.4% by the design's own bench alone, which is what binds at a release
  PASS  frozen       4 of 4 items passed, 309 s
  PASS  mutants      2 of 2 items passed, 888 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release
        note: survivor 105 (control): rtl/plb_spi.sv:214: u_core.u_spi.address_q is never reset
  PASS  rtl          7 of 7 items passed, 980 s
        note: not a full proof: 96 of 17008 compare points rest on 20000 random cycles (u_core.u_canceller.sum_q[0], ...)
  PASS  lvs          27 of 27 items passed, 1605 s
  PASS  drc          3 of 3 items passed, 3506 s
        note: not counted: 929 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS plb: 31 passed; not applicable: rebuilt, levels, faults
  PASS timing_table: largest difference 0.002 ns against 0.025 ns

The DRC ran with the kit's extra rules. Every other check passed as well (31 in all); the full report is ``build/signoff/plb/report.json`` of the release clone.

The flow's final timing against s17, generated by ``make signoff``:

.. include:: s17_correlation.rst

Run s18: the release bars
-------------------------

``signoff run signoff/plb.toml --release -j 8 --out build/signoff/release`` took 38 minutes in the same clone, on the same build, beside s17's sign-off. Its verdict is the release's::

  PASS  frozen       4 of 4 items passed, 291 s
  PASS  slack        84 of 84 items passed, 632 s
  PASS  power        4 of 4 items passed, 824 s
  PASS  ir           2 of 2 items passed, 916 s
  PASS  rtl          7 of 7 items passed, 1269 s
        note: not a full proof: 96 of 17008 compare points rest on 20000 random cycles (u_core.u_canceller.sum_q[0], ...)
  PASS  mutants      2 of 2 items passed, 1304 s
        note: survivor 25 (all): rtl/plb_core.sv:430: u_core.u_regs.bus_addr[15] stuck at 1 in 'bus_addr[15:5] == 11'd2', ...
        note: survivor 26 (all): rtl/plb_sram_code.sv:30: u_core.u_channel_3.u_code.req stuck at 1 in 'req && !functional_off', ...
        note: survivor 91 (control): rtl/plb_bist_collar.sv:68: u_core.u_channel_0.u_msg.u_collar.write_step stuck at 1 in '!write_step', ...
        note: survivor 105 (control): rtl/plb_spi.sv:214: u_core.u_spi.address_q is never reset
        note: survivor 107 (control): rtl/plb_code_fetch.sv:72: u_core.u_channel_2.u_fetch.fetch_q is never reset
  PASS  lvs          27 of 27 items passed, 1608 s
  PASS  drc          3 of 3 items passed, 2308 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: not counted: 929 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS plb: 31 passed; not applicable: rebuilt, levels, faults

The goals check holds the core's power to its goal (``core_power_mw``, at most 31.8 mW). The frozen check holds ports, pins, pin order and outline to release 1.0's final DEF with no change. The record check compared the run's figures with ``runs/signoff.csv``.

Figures of releases 1.4 and 1.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s15, s16 (1.4)
     - s17, s18 (1.5)
   * - setup slack, func and bist, slow corner
     - +0.378 ns
     - +0.647 ns
   * - setup slack, shift and capture (40 ns), slow corner
     - +3.223 ns
     - +3.594 ns
   * - hold slack, fast corner, every mode
     - +0.092 ns
     - +0.094 ns
   * - setup and hold bound with the GDS fill in the extraction (make fill-timing)
     - +0.088 ns, +0.086 ns
     - +0.407 ns, +0.081 ns
   * - static drop at the workload's power, limit 1.6%
     - 0.175% (VSS), 0.167% (VDD)
     - 0.169% (VDD), 0.162% (VSS)
   * - power of the workload, typical corner
     - 113.543 mW, 22.171 mW in the core (goal 31.8 mW)
     - 113.704 mW, 22.359 mW in the core (goal 31.8 mW), of which the spares take 0.140 mW
   * - utilization of the free area (sign-off)
     - 52.7%
     - 53.3% with the spares, 52.0% with their cell area taken out
   * - placed cells (sign-off), cells at synthesis, logic cells
     - 42,980; 36,084; 34,421
     - 44,101; 35,917; 34,277
   * - registers and spare flops, clock gates
     - 5,110; 119
     - 5,110 and 67; 119 and 67
   * - spare cells
     - none
     - 67 groups, 938 spare cells (2.74% of the logic cells) and 335 tie cells; every logic cell within 179.4 um of a spare of each function
   * - hold buffers (cells named hold and delay cells), their power
     - 845; 0.309 mW
     - 932; 0.291 mW
   * - wire length
     - 2.681 m
     - 2.645 m
   * - die
     - 2523 x 2281 um
     - unchanged (frozen against release 1.0: ports, pins, pin order, outline)
   * - scan chains
     - 8 of 632 to 633 flops, 5 lockup latches
     - 8 of 640 to 641 flops, 1 lockup latch
   * - coverage, lines and branches, by the main bench
     - 99.86%, 99.45%
     - 99.86%, 99.45%
   * - mutants caught by the main bench alone (bars 26 of 30, 14 of 20)
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - mutants caught with every bench (s15, s17)
     - in release 1.4's record
     - 30 of 30, 19 of 20 (all but survivor 105)
   * - memory test cycles with TAP traffic
     - 10,630
     - 10,630
   * - DRC markers counted
     - 0, with the kit's extra rules (s15) and without (s16)
     - 0, with the kit's extra rules (s17) and without (s18); 929 recommended-rule markers inside the kit's pad cells are noted

Release 1.4's figures come from its record (runs/release_1.4.rst). The canceller's adaptation loop is release 1.3's RTL and keeps its six core cycles (plan, section Canceller). Every cell but the 804 listed spares drives a load (``eco-unloaded``, run at the end of ``make finish``). The chains cross from the receive tree to the core tree in one place, chain 1, with a lockup latch, and pass between the core tree and the trees below the clock gates without one, since every gate is open in shift and sign-off's hold in shift mode is met.

Tests on release 1.5's layout
-----------------------------

In the release clone, on s17's build, after ``make signoff``:

.. code-block:: sh

   make capture-sim 'PNR_CMD=$(PNR_CMD_SMALL)'
   make views-sdf
   python3 scripts/bist_record.py --gatesim build/signoff/plb/gatesim \
     --netlist build/flow/results/ihp-sg13g2/plb_chip/base/6_final.v \
     --sdf slow_1p08V_125C=max:build/views/sdf/plb_chip_bist_slow_1p08V_125C.sdf \
     --sdf fast_1p32V_m40C=min:build/views/sdf/plb_chip_bist_fast_1p32V_m40C.sdf
   make views
   make views-check

The scan shift ran as s17's own check scan_sim. Every SDF was written in a layout session of its own from the routed database and that corner's SPEF of the final timing, and annotated all 43,101 cells.

.. list-table::
   :header-rows: 1

   * - Test
     - Result
   * - memory test, final netlist, no delay (sign-off's gatesim, three random starts and all ones)
     - 10,630 cycles, status ``0x001`` in all four
   * - memory test, slow and fast corner SDF
     - 10,630 cycles, status ``0x001``; no timing check violated from the bench's start line on (72 and 2 before it, in the first 7 ns, while the start state settles)
   * - scan shift, no delay, slow and fast corner SDF
     - pass: 8 chains of 640 to 641 flops, 5,127 scan flops and 1 lockup latch; every element passed its bit; no timing check violated
   * - capture test, no delay, slow and fast corner SDF
     - pass: 186 gates, 166 seen shut and 62 open over the two states; 5,996 flop checks behind shut gates, 1,941 to 1,993 behind open gates and 2,172 ungated; 0 mismatches; no timing check violated
   * - hand-off views and ``views-check``
     - pass: LEF, netlist, GDS, SDC of four modes, and SPEF, Liberty and SDF of each corner read back; the Liberty views' port arcs within 0.025 ns of sign-off's port slacks at 240 port checks, largest difference -0.010 ns

::

  5127 scan flops on 8 chains; 186 gates, 186 of them clock chain flops; 4041 flops behind a gate (0 behind two or more), 1086 ungated
  probe: state 0 at the capture edge: 146 gates shut, 40 open, 0 unknown, 0 with the test enable high
  probe: state 1 at the capture edge: 144 gates shut, 42 open, 0 unknown, 0 with the test enable high
  probe: 0 mismatches, 0 behind shut gates, 0 behind open gates, 0 ungated
  capture: simulator exit 0, pass, 9 s
  capture_slow_1p08V_125C: simulator exit 0, pass, 100 s
  capture_fast_1p32V_m40C: simulator exit 0, pass, 108 s
  PASS: capture through every clock gate
  bist_slow_1p08V_125C: 10630 cycles from the first TCK cycle of the test to the status read showing DONE, pass
  bist_slow_1p08V_125C: 0 timing check violations from the start line at 410.0 ns on, 72 before it, in the first 6.7 ns
  bist_fast_1p32V_m40C: 10630 cycles from the first TCK cycle of the test to the status read showing DONE, pass
  bist_fast_1p32V_m40C: 0 timing check violations from the start line at 410.0 ns on, 2 before it, in the first 5.6 ns
  PASS: memory test on the final netlist
  PASS views-ports: 240 port checks within 0.025 ns of sign-off, largest -0.010 ns (clean_data[9] hold at slow_1p08V_125C)
  PASS views-check

Each gate's test enable is ``scan_en``, so no gate had its test enable high at the capture edge, and the 67 spare gates, whose ``GATE`` is tied low, were shut in both states. The same capture test fails on release 1.4's routed netlist with 1,943 mismatches (runs/capture_sim.rst). ``views-check`` lists 955 drivers without parasitics in each SPEF: 903 drive no load, the open outputs of the spares among them, and the rest are on the nets between bond pads and I/O cells, which are left unannotated.

Mutants
-------

Run s17 ran every bench and left one survivor, 105. Run s18, in which the main bench alone counts, caught 28 of 30 mutants and 17 of 20 in control logic, as release 1.4. Its survivors, from s18's notes, and what catches them:

- 25, ``bus_addr[15]`` stuck at 1 in the channel address decode of the delta multiplier: the second bench's run ``increments`` catches it, since it writes each channel's increments while the loop corrects. The main bench is locked and holds the twelve runs that sign-off allows, so the mutant survives the main bench alone.
- 26, channel 3's code memory enable stuck high: the second bench's ``a_taken`` catches it.
- 91, a collar that never reads during its March test: the second bench's ``a_march`` catches it.
- 105, ``u_spi.address_q`` never reset: every frame loads it before use, so its reset value reaches no pin and no macro, and no check catches it (runs/mutant25.rst).
- 107, ``fetch_q`` of channel 2 never reset: the locked second-bench check ``a_reset`` catches it.

Equivalence
-----------

Sign-off's equiv check proves the final netlist equal to the synthesized netlist with ``scan_en`` at 0. Its rtl check proves the final netlist against the RTL of 3ecb0a1, with 96 of 17,008 compare points, the canceller's sums ``u_canceller.sum_q``, left to random runs of 20,000 cycles, as in 1.3 and 1.4. Both run with ``scan_en`` at 0, so neither sees the gates' test enables. The capture test is what shows them.

Power of releases 1.4 and 1.5
-----------------------------

Both columns come from sign-off's power check of the workload at the typical corner: 1.4 from run s16 and 1.5 from run s18. ``make power-compare`` with ``COMPARE_BEFORE`` and ``COMPARE_AFTER`` naming those runs' folders and netlists made the tables below (``scripts/power_compare.py``). Units are those of ``make power-units``, which gives the spare cells, their ties and the repair cells whose loads are spares a unit of their own.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.4 (mW)
     - 1.5 (mW)
     - Change (mW)
   * - total
     - 113.543
     - 113.704
     - +0.161
   * - internal
     - 27.128
     - 27.240
     - +0.112
   * - switching
     - 86.403
     - 86.453
     - +0.050
   * - leakage
     - 0.011
     - 0.011
     - +0.000
   * - clock
     - 3.164
     - 3.617
     - +0.453
   * - sequential
     - 8.556
     - 8.483
     - -0.073
   * - combinational
     - 8.860
     - 8.667
     - -0.193
   * - macro
     - 1.592
     - 1.592
     - +0.001
   * - pad
     - 91.371
     - 91.345
     - -0.027
   * - core (total less pad)
     - 22.171
     - 22.359
     - +0.188

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.4 (mW)
     - 1.5 (mW)
     - Change (mW)
   * - channel 0
     - 0.940
     - 0.944
     - +0.004
   * - channel 1
     - 0.931
     - 0.916
     - -0.015
   * - channel 2
     - 0.971
     - 0.944
     - -0.026
   * - channel 3
     - 0.886
     - 0.896
     - +0.010
   * - combiner
     - 3.758
     - 3.631
     - -0.127
   * - canceller
     - 8.011
     - 7.966
     - -0.045
   * - receive interface
     - 1.105
     - 1.010
     - -0.096
   * - discipline loop
     - 0.648
     - 0.650
     - +0.002
   * - registers and SPI
     - 0.301
     - 0.325
     - +0.024
   * - TAP and BIST
     - 0.045
     - 0.036
     - -0.009
   * - code memories (1P 1024x32)
     - 0.004
     - 0.004
     - -0.000
   * - message memories (1P 256x32)
     - 0.002
     - 0.002
     - -0.000
   * - ramp memory (1P 256x16)
     - 0.022
     - 0.023
     - +0.000
   * - delay memory (2P 256x32)
     - 1.563
     - 1.563
     - +0.000
   * - clock tree of clk
     - 2.668
     - 3.065
     - +0.397
   * - clock tree of jtag_tck
     - 0.000
     - 0.000
     - -0.000
   * - clock tree of rx_clk
     - 0.202
     - 0.156
     - -0.046
   * - spares
     - 0.000
     - 0.140
     - +0.140
   * - rest
     - 0.115
     - 0.090
     - -0.025
   * - pads
     - 91.371
     - 91.345
     - -0.027
   * - total
     - 113.543
     - 113.704
     - +0.161

The core takes 0.188 mW more than in release 1.4. The spares' unit takes 0.140 mW, 0.128 mW of it internal power at the clock pins of the 67 shut gates. The core clock tree takes 0.397 mW more: it now drives the 67 spare gates as well, and it is a new tree on a new placement, and the part of the spare gates in it was not split out. The logic units moved by -0.127 to +0.024 mW and the receive clock tree by -0.046 mW, as a new placement and repair give. The 67 spare gates' enable rate is 0 in the workload, so the spare flops take no clock power.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (mW)
     - 1.5 (mW)
     - Change (mW)
   * - core, sign-off
     - 22.171
     - 22.359
     - +0.188
   * - macros, sign-off
     - 1.592
     - 1.592
     - +0.001
   * - macros, counted
     - 3.299
     - 3.300
     - +0.001
   * - core, corrected
     - 23.879
     - 24.067
     - +0.188

Corrected core power counts every memory's access edges in the workload simulated on the RTL (release 1.4's record explains why sign-off counts about half of the delay memory's). The memories' accesses are the same in both releases.

Documents corrected after the release commit
--------------------------------------------

The interface of commit 3ecb0a1 still gave release 1.4's window of the ``spi_sclk`` synchronizer, 1.8 ns to 0.5 ns before a ``clk`` edge. ``make sync-window`` on the same layout (run f30) gives 1.5 ns to 0.4 ns, which ends later, so the interface and the integration notes were corrected after the release (commit a47c395) to 1.8 ns to 0.4 ns, which holds for releases 1.2 to 1.5. No file that ``make signoff`` reads changed.

Not run
-------

- No metal-only change has been made on this layout, so the stage that makes one and its ``[frozen]`` check of the base layers have not been run (plan, section Metal-only changes).
- The capture test uses two random states and the slow and fast corners. No automatic test pattern generation was run, so the fault coverage of scan capture is not known.
