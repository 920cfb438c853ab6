Release 1.4: runs s15 and s16
=============================

Release 1.4 is commit cdfbc9914, the low-power version of release 1.3. What the pins show in functional mode and in the memory test is unchanged in every cycle: the testbench and the workload's cases are held equal to release 1.3's by sign-off's lock check, and every run of them passes. Scan capture is not unchanged. Release 1.3's 53 clock gates followed their enables in capture, and release 1.4 opens every gate in capture, so a register behind one of those 53 gates loads in a capture cycle with its enable low, where in 1.3 it held (design review, row J1). The core's power at the workload falls from 39.820 mW to 22.171 mW by sign-off's power check at the typical corner, 44% less, against a goal of at most 31.8 mW (20% less).

What changed
------------

Run m01 split release 1.3's core power by group from sign-off's power of every instance (run s10). 14.6 mW of the flops' 18.1 mW was drawn at their clock pins, mostly in registers that never change at the workload, and the clock buffers that fed them took about as much again. The changes follow from that:

- Clock gates at the roots of register groups that load rarely or once a sample: the channel and global configuration registers, the register read pipeline and SPI's registers, the receive FIFO's entries in the ``rx_clk`` domain, the discipline loop and its delta multiplier (whose rounds now run only for a slot whose correction or increment may have changed), the memory test's status and every memory's collar, and the channels' remaining counters. 66 gates were added to the 53 of release 1.3. Every gate is the kit's ``sg13g2_slgcp_1`` behind ``plb_clock_gate``, open in shift and capture (``gates_open`` = ``scan_en`` or ``test_mode``). The plan, section Clock gating, gives each gate, its registers, its enable and its share of cycles open in the workload.
- Memory accesses: each macro's enable and its write and read enables are high only in cycles that write or read it, and its test port's only during its test. Each channel keeps the ramp table entry of its last read, so the table is read 1,039 times in the workload's window of 9,998 cycles instead of 5,021.
- A new implementation from the RTL, chosen over an ECO on 1.3's layout by runs t01 and t02. The trials before routing gave +0.112 ns and 22.7 mW for the new implementation against -0.540 ns and 24.9 mW for the ECO, which would have routed 6,206 nets again and kept the hold buffers and wire of the earlier ECOs. The die, pad ring, pinout, floorplan, macro placement and power grid are release 1.0's, and sign-off's frozen check holds ports, pins, pin order and outline to release 1.0's final DEF.
- The flow: placement weighs the registers' clock pins, the tree's leaves aim at 0.2 ns of slew, every repair keeps 0.3 ns of setup in hand, and the hold repair after routing mends only the ends that miss (runs f10 to f13 and f20). Trials that were not kept are in run f15.
- The chip's fill puts back each shape of the flow's Metal2 fill that the new fill does not reach (below, runs s11 to s14).
- Design review row I1: the interface has ``HOP_SEED`` written before ``RUN`` and each of block 0's word reads using the ``MSG_CFG`` in force at that read, and the model refuses the cases that the interface leaves open. The testbench is held for this release, so the row has no bench test.

Runs
----

A clean clone of cdfbc99 ran ``make signoff``: synthesis to the routed layout from the RTL, release 1.0 rebuilt from commit 048056d and held to its sums for the frozen check, the seal ring and fill, the project's own checks, the whole sign-off in all four modes (run s15) and the flow's final timing against it. The same clone ran ``signoff run signoff/plb.toml --release -j 8 --out build/signoff/release`` (run s16) once the own checks had passed, beside s15's sign-off.

Four runs came before them and failed. On commit 4614468, runs s11 (``make signoff``) and s12 (the release run) passed every check but LVS and DRC, which failed one item each::

  FAIL  lvs          26 of 27 items passed, 1551 s
        fail gds/wires: 1 shapes of the database are missing from the GDS: Metal2 fill, which belongs on layer 10/22

The chip's fill step takes the flow's 38,202 Metal2 fill bars out of the GDS and fills Metal2 anew, and one bar at (565.26, 1675.08) um had no new fill over it, although the layout database still holds it. The fill step now puts such bars back (commit 3ea3784; run f21 gives the fault and a second fix that was not kept). On that commit, runs s13 and s14 passed LVS (27 of 27 items) and, in s14, DRC, but the record check failed, because the record of runs/signoff.csv had been made without the goals check and lacked the new goal's figure::

  FAIL  record       20 of 21 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): core_power_mw

runs/signoff.csv was renewed with the goals check (commit cdfbc99). s13 was stopped during its DRC, since its record check could not pass.

Run s15: make signoff
---------------------

``make signoff`` took 64 minutes, with run s16 beside it for most of that time. Synthesis to the routed layout took about 5 minutes and the rebuild of release 1.0 3 minutes. The own checks all passed, and none wrote a pending row::

  eco-unloaded: PASS, every one of 223858 cells drives a load or is a fill, decap, tie, tap, antenna or pad ring cell
  base-layout: release 1.0 routed in .../build/base_1.0/tree/build/flow/results/ihp-sg13g2/plb_chip/base, identical to the signed-off build
  own check floorplan: PASS
  own check scan_chains: PASS
  own check scan_sim: PASS
  own check reset_x: PASS
  fill_timing: func setup +0.378 ns without fill, +0.088 ns bound; hold +0.092 ns without fill, +0.086 ns bound
  own check fill_timing: PASS
  own check clock_gates: PASS
  own checks failed: none

Sign-off's verdict::

  PASS  rtl          7 of 7 items passed, 872 s
        note: not a full proof: 96 of 17008 compare points rest on 20000 random cycles (u_core.u_canceller.sum_q[0], ...)
  PASS  lvs          27 of 27 items passed, 1352 s
  PASS  drc          3 of 3 items passed, 3240 s
  SIGNOFF PASS plb: 31 passed; not applicable: rebuilt, levels, faults
  PASS timing_table: largest difference 0.000 ns against 0.025 ns

The DRC ran with the kit's extra rules. The flow's final timing against s15, generated by ``make signoff``:

.. include:: s15_correlation.rst

Run s16: the release bars
-------------------------

``signoff run signoff/plb.toml --release -j 8 --out build/signoff/release`` took 37 minutes in the same clone, on the same build, beside s15's sign-off. Its verdict is the release's::

  PASS  frozen       4 of 4 items passed, 276 s
  PASS  slack        84 of 84 items passed, 608 s
  PASS  power        4 of 4 items passed, 805 s
  PASS  rtl          7 of 7 items passed, 894 s
        note: not a full proof: 96 of 17008 compare points rest on 20000 random cycles (u_core.u_canceller.sum_q[0], ...)
  PASS  mutants      2 of 2 items passed, 1262 s
        note: survivor 25 (all): rtl/plb_core.sv:435: u_core.u_regs.bus_addr[15] stuck at 1 in 'bus_addr[15:5] == 11'd2', ...
        note: survivor 26 (all): rtl/plb_sram_code.sv:30: u_core.u_channel_3.u_code.req stuck at 1 in 'req && !functional_off', ...
        note: survivor 91 (control): rtl/plb_bist_collar.sv:68: u_core.u_channel_0.u_msg.u_collar.write_step stuck at 1 in '!write_step', ...
        note: survivor 105 (control): rtl/plb_spi.sv:214: u_core.u_spi.address_q is never reset
        note: survivor 107 (control): rtl/plb_code_fetch.sv:72: u_core.u_channel_2.u_fetch.fetch_q is never reset
  PASS  lvs          27 of 27 items passed, 1379 s
  PASS  drc          3 of 3 items passed, 2241 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS plb: 31 passed; not applicable: rebuilt, levels, faults

The goals check holds the core's power to its new goal (``core_power_mw`` 22.171 mW, at most 31.8). The frozen check holds ports, pins, pin order and outline to release 1.0's final DEF with no change. The record check compared the run's figures with runs/signoff.csv, renewed from the same layout in the release commit.

Figures of releases 1.3 and 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s09, s10 (1.3)
     - s15, s16 (1.4)
   * - setup slack, func and bist, slow corner
     - +0.415 ns
     - +0.378 ns (a scan input, ``rx_data[7]`` into chain 7's first flop, against its 10 ns bound; the worst register-to-register path has more)
   * - setup slack, shift and capture (40 ns), slow corner
     - +3.558 ns
     - +3.223 ns
   * - hold slack, fast corner, every mode
     - +0.091 ns
     - +0.092 ns
   * - setup and hold bound with the GDS fill in the extraction (make fill-timing)
     - +0.360 ns, +0.089 ns
     - +0.088 ns, +0.086 ns
   * - static drop, worst rail, at the workload's power
     - 0.276% (VSS)
     - 0.175% (VSS), 0.167% (VDD), limit 1.6%
   * - power of the workload, typical corner
     - 131.181 mW, 39.820 mW in the core
     - 113.543 mW, 22.171 mW in the core (goal 31.8 mW)
   * - utilization of the free area (sign-off)
     - 53.8%
     - 52.7%
   * - placed cells (sign-off), cells at synthesis, logic cells
     - 47,169; 37,827; 35,701
     - 42,980; 36,084; 34,421
   * - registers, clock gates
     - 5,033; 53
     - 5,110; 119
   * - hold buffers (cells named hold and delay cells), their power
     - 1,558; 0.317 mW
     - 845; 0.309 mW
   * - wire length
     - 2.912 m
     - 2.681 m
   * - die
     - 2523 x 2281 um
     - unchanged (frozen against release 1.0: ports, pins, pin order, outline)
   * - scan chains
     - 8 of 622 to 623 flops, 3 lockup latches
     - 8 of 632 to 633 flops, 5 lockup latches
   * - coverage, lines and branches
     - 99.85%, 99.42%
     - 99.86%, 99.45%
   * - mutants caught by the main bench alone (bars 26 of 30, 14 of 20)
     - 28 of 30, 19 of 20
     - 28 of 30, 17 of 20
   * - memory test cycles with TAP traffic
     - 10,630
     - 10,630
   * - DRC markers counted
     - 0, with the kit's extra rules
     - 0, with the kit's extra rules (s15) and without (s16)

The canceller's adaptation loop is release 1.3's RTL and keeps its six core cycles (plan, section Canceller). Every cell drives a load (``eco-unloaded``, run at the end of ``make finish``: 223,858 cells). The chains cross from the receive tree to the core tree in five places, each with a lockup latch, and pass between the core tree and the trees below the clock gates without one, since every gate is open in shift and sign-off's hold in shift mode is met.

Mutants
-------

The main bench alone catches 28 of 30 mutants and 17 of 20 in control logic (one more of each was proved equivalent). Its survivors, from s16's notes, and what catches them:

- 25, ``bus_addr[15]`` stuck at 1 in the channel address decode of the delta multiplier: it acts only when ``CARRIER_INC`` or ``CODE_INC`` of channel 2 or 3 is written while ``LOOP_CORR`` is not zero, which no run of the held bench does. No bound check catches it.
- 26, channel 3's code memory enable stuck high: the memory then reads in every cycle, which no pin shows. The second bench's ``a_taken`` (every code memory read must be taken by the fetch) catches it.
- 91, a collar that never reads during its March test: every memory still passes. The second bench's ``a_march`` (each test must read and write every word five times) catches it.
- 105, ``u_spi.address_q`` never reset: every frame loads it before use, so its reset value reaches no pin and no macro. No bound check catches it.
- 107, ``fetch_q`` of channel 2 never reset: the locked second-bench check ``a_reset`` catches it.

Equivalence
-----------

Sign-off's equiv check proves the final netlist equal to the synthesized netlist with ``scan_en`` at 0: 32 of 32 outputs, the next states, clocks and resets of 5,110 of 5,110 registers and 1,646 of 1,646 macro inputs, so every clock gate and its enable is proved. Its rtl check proves the final netlist against the RTL of cdfbc99, with 96 of 17,008 compare points, the canceller's sums ``u_canceller.sum_q``, left to random runs of 20,000 cycles, as in 1.3 (100 of 16,777).

Power of releases 1.3 and 1.4
-----------------------------

Both columns come from sign-off's power check of the workload at the typical corner: 1.3 from run s10 and 1.4 from run s16. ``make power-compare`` with ``COMPARE_AFTER`` naming s16's folder and its netlist made every table below (``scripts/power_compare.py``). Units are those of ``make power-units``, whose logic figures depend on the rule that gives a cell without hierarchy the unit of the cells it drives.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.3 (mW)
     - 1.4 (mW)
     - Change (mW)
   * - total
     - 131.181
     - 113.543
     - -17.639
   * - internal
     - 42.132
     - 27.128
     - -15.004
   * - switching
     - 89.038
     - 86.403
     - -2.634
   * - leakage
     - 0.011
     - 0.011
     - -0.001
   * - clock
     - 7.470
     - 3.164
     - -4.307
   * - sequential
     - 18.091
     - 8.556
     - -9.535
   * - combinational
     - 9.449
     - 8.860
     - -0.589
   * - macro
     - 4.810
     - 1.592
     - -3.218
   * - pad
     - 91.361
     - 91.371
     - +0.011
   * - core (total less pad)
     - 39.820
     - 22.171
     - -17.649

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.3 (mW)
     - 1.4 (mW)
     - Change (mW)
   * - channel 0
     - 1.198
     - 0.940
     - -0.258
   * - channel 1
     - 1.131
     - 0.931
     - -0.200
   * - channel 2
     - 1.176
     - 0.971
     - -0.206
   * - channel 3
     - 1.109
     - 0.886
     - -0.223
   * - combiner
     - 4.146
     - 3.758
     - -0.388
   * - canceller
     - 7.816
     - 8.011
     - +0.195
   * - receive interface
     - 1.358
     - 1.105
     - -0.253
   * - discipline loop
     - 3.330
     - 0.648
     - -2.682
   * - registers and SPI
     - 5.391
     - 0.301
     - -5.090
   * - TAP and BIST
     - 0.975
     - 0.045
     - -0.930
   * - code memories (1P 1024x32)
     - 0.476
     - 0.004
     - -0.472
   * - message memories (1P 256x32)
     - 0.381
     - 0.002
     - -0.378
   * - ramp memory (1P 256x16)
     - 0.785
     - 0.022
     - -0.763
   * - delay memory (2P 256x32)
     - 3.168
     - 1.563
     - -1.605
   * - clock tree of clk
     - 6.806
     - 2.668
     - -4.138
   * - clock tree of jtag_tck
     - 0.000
     - 0.000
     - -0.000
   * - clock tree of rx_clk
     - 0.479
     - 0.202
     - -0.277
   * - rest
     - 0.096
     - 0.115
     - +0.019
   * - pads
     - 91.361
     - 91.371
     - +0.011
   * - total
     - 131.181
     - 113.543
     - -17.639

Sign-off's power check weighs a macro's power states by the product of its pins' duties, as if the memory enable and the write and read enables were independent. Release 1.4 drives them from one access signal, so sign-off counts about a quarter instead of a half of the delay memory's access edges. The script counts the state of every macro's enables at every clock edge of the power window in the workload simulated on the RTL, and gives the Liberty's energy of those states. With that count the core takes 23.879 mW, still 8 mW under the goal. Sign-off's own figure is 22.171 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (mW)
     - 1.4 (mW)
     - Change (mW)
   * - core, sign-off
     - 39.820
     - 22.171
     - -17.649
   * - macros, sign-off
     - 4.810
     - 1.592
     - -3.218
   * - macros, counted
     - 4.781
     - 3.299
     - -1.482
   * - core, corrected
     - 39.791
     - 23.879
     - -15.912

Savings of each change
~~~~~~~~~~~~~~~~~~~~~~

The core of both runs is split into the same groups, and each saving is 1.3 less 1.4, set against run m01's estimate. The clock trees saved more than m01 expected, because it counted only the leaf buffers of the gated flops, and the hold buffers saved almost nothing, because two thirds of their power sits on the port paths, where the I/O delays set the hold margin.

.. list-table::
   :header-rows: 1

   * - Change
     - 1.3 (mW)
     - 1.4 (mW)
     - Saving, sign-off (mW)
     - Saving, counted (mW)
     - Expected in m01 (mW)
   * - configuration registers, SPI and read pipeline
     - 4.901
     - 0.139
     - 4.762
     - 4.762
     - 4.514
   * - discipline loop and its multiplier
     - 3.225
     - 0.588
     - 2.637
     - 2.637
     - 2.473
   * - receive FIFO entries
     - 0.677
     - 0.469
     - 0.208
     - 0.208
     - 0.340
   * - BIST engine and collars
     - 1.195
     - 0.044
     - 1.151
     - 1.151
     - 1.149
   * - remaining channel flops
     - 2.799
     - 2.342
     - 0.457
     - 0.457
     - 0.468
   * - clock trees (buffers)
     - 7.288
     - 2.872
     - 4.416
     - 4.416
     - 2.662
   * - delay memory
     - 3.168
     - 1.563
     - 1.605
     - 0.139
     - 0.186
   * - code memories
     - 0.476
     - 0.004
     - 0.472
     - 0.370
     - 0.396
   * - message memories
     - 0.381
     - 0.002
     - 0.378
     - 0.339
     - 0.364
   * - ramp memory
     - 0.785
     - 0.022
     - 0.763
     - 0.633
     - 0.503
   * - hold buffers
     - 0.288
     - 0.284
     - 0.004
     - 0.004
     - 0.108
   * - signal wire
     - 3.279
     - 3.093
     - 0.186
     - 0.186
     - 0.284
   * - other flops (canceller, combiner, receive interface, register bus and counters, TAP)
     - 4.959
     - 4.596
     - 0.363
     - 0.363
     - -
   * - other logic
     - 6.400
     - 6.154
     - 0.246
     - 0.246
     - -
   * - total
     - 39.820
     - 22.171
     - 17.649
     - 15.912
     - 13.447

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - hold buffers
     - 1558
     - 845
   * - hold buffer power (mW)
     - 0.317
     - 0.309
   * - wire length, DEF (mm)
     - 2912.2
     - 2680.5
   * - signal wire driven by the core's cells (mm)
     - 2734.5
     - 2483.6
   * - signal wire power (mW)
     - 3.279
     - 3.093
   * - cells at synthesis
     - 37,827
     - 36,084
   * - placed cells
     - 47,169
     - 42,980
   * - clock gates
     - 53
     - 119
   * - flops
     - 5033
     - 5110

Clock gates
~~~~~~~~~~~

Each gate's enable rate is its clock pin's toggle rate over its clock's, from s16's activity. The plan, section Clock gating, gives the same gates by group.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - In 1.3
     - Clock
     - Flops
     - Enable rate
     - Mean
   * - u_regs.g_channel[*].u_channel_gate
     - 4
     - new
     - clk
     - 752 (188 to 188)
     - 0.0000 to 0.0000
     - 0.0000
   * - u_discipline.u_multiplier.u_delta_gate
     - 1
     - new
     - clk
     - 192
     - 0.0000
     - 0.0000
   * - u_rx_if.g_entry[*].u_i_gate, u_q_gate
     - 16
     - new
     - rx_clk
     - 192 (12 to 12)
     - 0.0624 to 0.0625
     - 0.0625
   * - u_regs.u_global_gate
     - 1
     - new
     - clk
     - 172
     - 0.0000
     - 0.0000
   * - u_discipline.u_multiplier.u_pending_gate
     - 1
     - new
     - clk
     - 168
     - 0.0000
     - 0.0000
   * - u_channel_*.u_encoder.u_shift_gate
     - 4
     - 4 of 4
     - clk
     - 152 (38 to 38)
     - 0.0127 to 0.0127
     - 0.0127
   * - u_channel_*.u_fetch.u_current_gate
     - 4
     - 4 of 4
     - clk
     - 128 (32 to 32)
     - 0.0036 to 0.0064
     - 0.0048
   * - u_channel_*.u_fetch.u_host_gate
     - 4
     - 4 of 4
     - clk
     - 128 (32 to 32)
     - 0.0000 to 0.0000
     - 0.0000
   * - u_channel_*.u_fetch.u_next_gate
     - 4
     - 4 of 4
     - clk
     - 128 (32 to 32)
     - 0.0036 to 0.0064
     - 0.0048
   * - u_channel_*.u_encoder.u_word_gate
     - 4
     - 4 of 4
     - clk
     - 124 (31 to 31)
     - 0.0003 to 0.0003
     - 0.0003
   * - u_channel_*.u_pulse.u_count_gate
     - 4
     - 4 of 4
     - clk
     - 112 (28 to 28)
     - 0.1150 to 0.1850
     - 0.1463
   * - u_canceller.g_tap[*].u_tap.u_gate_re, u_gate_im
     - 6
     - 6 of 6
     - clk
     - 108 (18 to 18)
     - 0.5000 to 0.5000
     - 0.5000
   * - u_channel_*.u_code.u_collar.u_collar_gate
     - 4
     - new
     - clk
     - 108 (27 to 27)
     - 0.0000 to 0.0000
     - 0.0000
   * - u_channel_*.u_msg.u_collar.u_collar_gate
     - 4
     - new
     - clk
     - 100 (25 to 25)
     - 0.0000 to 0.0000
     - 0.0000
   * - u_combiner.u_active_gate
     - 1
     - 1 of 1
     - clk
     - 96
     - 0.1250
     - 0.1250
   * - u_discipline.u_multiplier.u_round_gate
     - 1
     - new
     - clk
     - 96
     - 0.0000
     - 0.0000
   * - u_regs.u_read_gate
     - 1
     - new
     - clk
     - 82
     - 0.0029
     - 0.0029
   * - u_channel_*.u_carrier.u_output_gate
     - 4
     - 4 of 4
     - clk
     - 80 (20 to 20)
     - 0.5000 to 0.5000
     - 0.5000
   * - u_channel_*.u_gold.u_register_gate
     - 4
     - 4 of 4
     - clk
     - 80 (20 to 20)
     - 0.1150 to 0.1850
     - 0.1463
   * - u_canceller.u_line_gate
     - 1
     - 1 of 1
     - clk
     - 78
     - 0.5000
     - 0.5000
   * - u_canceller.u_receive_gate
     - 1
     - 1 of 1
     - clk
     - 75
     - 0.5000
     - 0.5000
   * - u_combiner.g_pending[*].u_pending_gate
     - 3
     - 3 of 3
     - clk
     - 72 (24 to 24)
     - 0.1249 to 0.1250
     - 0.1250
   * - u_combiner.g_entry[*].u_entry_gate
     - 4
     - new
     - clk
     - 64 (16 to 16)
     - 0.0229 to 0.0268
     - 0.0254
   * - u_discipline.u_term_gate
     - 1
     - new
     - clk
     - 64
     - 0.0000
     - 0.0000
   * - u_channel_*.u_code_nco.u_chip_gate
     - 4
     - 4 of 4
     - clk
     - 56 (14 to 14)
     - 0.1150 to 0.1850
     - 0.1463
   * - u_regs.u_request_gate
     - 1
     - new
     - clk
     - 53
     - 0.0029
     - 0.0029
   * - u_channel_*.u_fetch.u_setting_gate
     - 4
     - new
     - clk
     - 44 (11 to 11)
     - 0.0000 to 0.0000
     - 0.0000
   * - u_channel_*.u_interleaver.u_index_gate
     - 4
     - new
     - clk
     - 40 (10 to 10)
     - 0.0004 to 0.0011
     - 0.0007
   * - u_discipline.u_rise_gate
     - 1
     - new
     - clk
     - 35
     - 0.0000
     - 0.0000
   * - u_channel_*.u_interleaver.u_epoch_gate
     - 4
     - 4 of 4
     - clk
     - 32 (8 to 8)
     - 0.0004 to 0.0011
     - 0.0007
   * - u_combiner.u_index_gate
     - 1
     - 1 of 1
     - clk
     - 32
     - 0.1250
     - 0.1250
   * - u_discipline.u_error_gate
     - 1
     - new
     - clk
     - 32
     - 0.0000
     - 0.0000
   * - u_regs.u_reply_gate
     - 1
     - new
     - clk
     - 32
     - 0.0029
     - 0.0029
   * - u_spi.u_data_gate
     - 1
     - new
     - clk
     - 32
     - 0.0029
     - 0.0029
   * - u_spi.u_shift_gate
     - 1
     - new
     - clk
     - 32
     - 0.0759
     - 0.0759
   * - u_channel_*.u_encoder.u_count_gate
     - 4
     - new
     - clk
     - 28 (7 to 7)
     - 0.0003 to 0.0003
     - 0.0003
   * - u_canceller.u_delay.u_collar.u_collar_gate
     - 1
     - new
     - clk
     - 27
     - 0.0000
     - 0.0000
   * - u_rx_if.u_sample_gate
     - 1
     - new
     - clk
     - 24
     - 0.5000
     - 0.5000
   * - u_combiner.u_ramp.u_collar.u_collar_gate
     - 1
     - new
     - clk
     - 23
     - 0.0000
     - 0.0000
   * - u_discipline.u_qualifier.u_count_gate
     - 1
     - new
     - clk
     - 16
     - 0.0000
     - 0.0000
   * - u_discipline.u_reject_gate
     - 1
     - new
     - clk
     - 16
     - 0.0000
     - 0.0000
   * - u_regs.u_drop_gate
     - 1
     - new
     - clk
     - 16
     - 0.0000
     - 0.0000
   * - u_regs.u_repeat_gate
     - 1
     - new
     - clk
     - 16
     - 0.0000
     - 0.0000
   * - u_spi.u_address_gate
     - 1
     - new
     - clk
     - 16
     - 0.0038
     - 0.0038
   * - u_bist.u_status_gate
     - 1
     - new
     - clk
     - 12
     - 0.0000
     - 0.0000
   * - u_regs.u_window_gate
     - 1
     - new
     - clk
     - 9
     - 0.0056
     - 0.0056
   * - total
     - 119
     - 53 of 119
     - -
     - 3974 of 5110 flops
     - -
     - -

Hand-off views, memory test and scan shift
------------------------------------------

In the release's clone, ``make views`` and ``make views-check`` wrote and read back the GDS, LEF, netlist, SDC and each corner's SPEF, Liberty and SDF, each corner's timing view in a session of its own. views-ports held each Liberty's port arcs to sign-off's port slacks::

  PASS views-ports: 240 port checks within 0.025 ns of sign-off, largest -0.009 ns (dac_data[3] hold at slow_1p08V_125C)
  PASS views-check

The memory test with the slow and fast SDF (runs/bist_sim.rst) took 10,630 cycles with status ``0x001`` and no timing check violation after the start line, and the scan shift (runs/scan_sim.rst) passed with zero delay and both SDFs, and failed on its three planted faults.

Not covered
-----------

- The core power goal is met by sign-off's figure, which undercounts the memories as described above. The counted figure, 23.879 mW, rests on the RTL's simulation and the typical Liberty, and is not a sign-off figure.
- The held bench cannot show survivors 25 and 105, and the window of the ``spi_sclk`` synchronizer on this layout (1.8 ns to 0.5 ns before a ``clk`` edge) differs from the bench's figures of 1.2 and 1.3 (1.7 ns to 0.4 ns), although its placements give the same samples under both.
- The worst setup path in ``func`` is a scan input whose delay the hold repair padded, and its bound with the GDS fill is +0.088 ns, 0.29 ns below the slack without fill.
- The gate-level runs of the second bench were not made: on a netlist whose cells are written as logic the new checks find no gates and fail by design.
