Run m01: where the core's power goes in release 1.3
===================================================

Release 1.3's core draws 39.820 mW at the workload (run s10, sign-off's ``power_mw`` less ``pad_power_mw`` at the typical corner). Release 1.4 must bring it to 31.8 mW or less with the same behaviour at the pins, so 8.0 mW must go. This run splits the 39.820 mW into clock tree branches, register groups, memories, hold buffers and wire, and estimates what each planned change saves. Every figure comes from run s10: its power of every instance, its pin activities from the workload on the final netlist, its typical SPEF and the release's final netlist and DEF.

The tables were made in this checkout, with ``CLONE`` the release clone that ran s10:

::

  make power-breakdown POWER_RUN=$CLONE/build/signoff/release FLOW_RESULTS=$CLONE/build/flow/results/ihp-sg13g2/plb_chip/eco

``scripts/power_breakdown.py`` takes each instance's unit from ``scripts/power_units.py`` (whose unit assignment is now a function of its own, with the same output: 131.181 mW in 19 units on s10). To split clock pin from data power, it runs sign-off's own power script of s10 again on s10's inputs in ``build/power_breakdown/release/quiet`` (OpenROAD, 4 threads, 20 s). Only lines after the annotation are added. They set the toggle rate of every flop's D, SCD and Q to 0, and of every memory input except the clocks, with MEN held low. The script checks that every other cell comes out exactly as in s10 and that the groups add up to sign-off's core power:

::

  power_breakdown: core power 39.820 mW, held to sign-off's figures
  power_breakdown: the quiet run gives sign-off's power for every cell but the flops and memories
  power_breakdown: clock tree of clk: 1440 buffers, 53 gates; receive clock tree: 50 buffers
  power_breakdown: registers: 5033 flops in 55 groups, 18.081 mW, 14.636 mW at the clock pins
  power_breakdown: hold buffers: 1558 cells, 0.317 mW
  power_breakdown: signal wire 2.763 m, 3.284 mW, 1.189 nW/um
  power_breakdown: PASS, core 39.820 mW in 105 groups; tables in .../build/power_breakdown/release/power_breakdown.md

The result is plain. Of the flops' 18.081 mW, 14.636 mW is drawn at their clock pins, and most of it in flops whose outputs never change at the workload. The channel registers, the global configuration registers, the read pipeline, the multiplier's delta and pending words, the BIST collars and the loop's error, integrator and correction registers hold their values for the whole workload. Their clock tree costs as much again in leaf buffers. Clock gates at those registers' roots are the main lever, about 11.6 mW by the estimate below. The memories give about 1.45 mW more, mostly by holding WEN and REN low while a macro is idle. Wire and hold buffers give about 0.4 mW.

Clock tree of clk
-----------------

Each buffer's power is shared among the branches of the sinks below it, by their count, and each buffer is counted in the branch that holds most of its sinks. Leaf buffers drive sinks directly. Most leaf buffers drive flops of one unit only. The 17 kinds of existing gates (53 gates) are summed into one row. Their trees draw 0.340 mW for 1,481 flops, because they are enabled rarely. From the clock branch table of ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - Branch
     - Buffers
     - Sinks
     - Leaf level (mW)
     - Upper levels (mW)
     - Total (mW)
   * - registers and SPI
     - 404
     - 1,247 flops
     - 1.659
     - 0.695
     - 2.354
   * - discipline loop
     - 237
     - 737 flops
     - 0.914
     - 0.416
     - 1.330
   * - channels 0 to 3
     - 146
     - 480 flops, 40 gates
     - 0.676
     - 0.299
     - 0.978
   * - canceller
     - 139
     - 387 flops, 8 gates
     - 0.523
     - 0.271
     - 0.795
   * - TAP and BIST (the collars in the channels)
     - 77
     - 225 flops
     - 0.348
     - 0.128
     - 0.477
   * - combiner
     - 52
     - 160 flops, 5 gates
     - 0.257
     - 0.102
     - 0.359
   * - below the 53 existing gates
     - 362
     - 1,481 flops
     - 0.194
     - 0.146
     - 0.340
   * - receive interface (its clk side)
     - 12
     - 48 flops
     - 0.061
     - 0.032
     - 0.092
   * - memory clock pins
     - 10
     - 22 clock pins
     - 0.057
     - 0.016
     - 0.074
   * - rest
     - 1
     - 2 flops, 3 other
     - 0.006
     - 0.002
     - 0.009
   * - gate cells
     - 53
     - 
     - 
     - 
     - 0.162
   * - total
     - 1,493
     - 4,787 flops, 53 gates, 22 clock pins, 3 other
     - 4.697
     - 2.109
     - 6.967

The 6.967 mW are the 6.806 mW of the clock tree of clk in runs/release_1.3.rst plus the gate cells. The receive clock tree (0.479 mW) feeds the receive FIFO and is counted in the leaf shares below, not in this table.

Registers
---------

The clock pin power is each flop's power with D, SCD and Q quiet. Data is the rest (Q's internal and switching power, D and the scan input). Leaf is the flops' share of the buffers that drive them. Clocked is the clock edges a cycle at the flop. Toggles is the Q toggles a cycle of one flop, which is the fraction of cycles in which that flop changes, and top is that of the busiest flop in the group. The per-bit rates bound the cycles in which a register changes, between its busiest bit and the sum over its bits. The simulation gives no finer figure. From the register table of ``make power-breakdown``, with the 55 groups summed into these rows:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Total (mW)
     - Clock pin (mW)
     - Data (mW)
     - Leaf (mW)
     - Clocked
     - Toggles
     - Top
   * - channel registers (12 registers, 4 channels)
     - 752
     - 3.301
     - 3.246
     - 0.055
     - 0.892
     - 1.00
     - 0.0000
     - 0.000
   * - discipline loop multiplier
     - 464
     - 2.055
     - 1.962
     - 0.093
     - 0.531
     - 1.00
     - 0.0222
     - 1.000
   * - canceller taps
     - 300
     - 1.733
     - 0.841
     - 0.892
     - 0.283
     - 0.82
     - 0.3273
     - 1.000
   * - canceller, other
     - 321
     - 1.643
     - 0.797
     - 0.846
     - 0.282
     - 0.76
     - 0.2832
     - 1.000
   * - BIST collars (ten macros)
     - 258
     - 1.121
     - 1.109
     - 0.012
     - 0.323
     - 1.00
     - 0.0000
     - 0.000
   * - discipline loop registers
     - 253
     - 1.092
     - 1.043
     - 0.048
     - 0.286
     - 1.00
     - 0.0230
     - 1.000
   * - combiner
     - 337
     - 1.056
     - 0.561
     - 0.495
     - 0.202
     - 0.48
     - 0.1544
     - 1.000
   * - channel carrier NCOs
     - 208
     - 0.922
     - 0.558
     - 0.365
     - 0.179
     - 0.81
     - 0.2208
     - 0.500
   * - channel code NCOs
     - 192
     - 0.752
     - 0.480
     - 0.272
     - 0.161
     - 0.75
     - 0.1964
     - 0.500
   * - global configuration registers
     - 171
     - 0.737
     - 0.736
     - 0.002
     - 0.195
     - 1.00
     - 0.0000
     - 0.000
   * - receive FIFO entries (rx_clk)
     - 192
     - 0.679
     - 0.624
     - 0.055
     - 0.158
     - 1.00
     - 0.0314
     - 0.034
   * - read pipeline
     - 114
     - 0.489
     - 0.481
     - 0.008
     - 0.137
     - 1.00
     - 0.0001
     - 0.001
   * - SPI
     - 99
     - 0.374
     - 0.364
     - 0.010
     - 0.113
     - 1.00
     - 0.0118
     - 0.150
   * - receive interface, other
     - 70
     - 0.372
     - 0.239
     - 0.133
     - 0.079
     - 1.00
     - 0.2429
     - 1.000
   * - channel encoders
     - 352
     - 0.370
     - 0.289
     - 0.082
     - 0.093
     - 0.22
     - 0.0256
     - 1.000
   * - channel code fetch
     - 448
     - 0.283
     - 0.278
     - 0.005
     - 0.079
     - 0.15
     - 0.0009
     - 0.013
   * - register bus and strobes
     - 70
     - 0.272
     - 0.271
     - 0.000
     - 0.078
     - 1.00
     - 0.0007
     - 0.006
   * - channel interleavers
     - 92
     - 0.238
     - 0.235
     - 0.002
     - 0.074
     - 0.65
     - 0.0002
     - 0.002
   * - register counters and status
     - 41
     - 0.182
     - 0.175
     - 0.006
     - 0.052
     - 1.00
     - 0.0244
     - 1.000
   * - channel Gold code, pulse and top
     - 208
     - 0.229
     - 0.166
     - 0.063
     - 0.045
     - 0.21
     - 0.0359
     - 0.185
   * - PPS qualifier
     - 20
     - 0.086
     - 0.086
     - 0.000
     - 0.024
     - 1.00
     - 0.0000
     - 0.000
   * - BIST engine
     - 17
     - 0.073
     - 0.073
     - 0.000
     - 0.019
     - 1.00
     - 0.0000
     - 0.000
   * - TAP and reset synchronizers
     - 54
     - 0.018
     - 0.017
     - 0.001
     - 0.004
     - 0.07
     - 0.0000
     - 0.000
   * - total
     - 5,033
     - 18.081
     - 14.636
     - 3.445
     - 4.292
     - 
     - 
     - 

An ungated flop draws 4.3 uW at its clock pin whether or not it changes. The channel registers alone (752 flops) draw 3.246 mW there and never change in the workload. The multiplier's 464 flops draw 1.962 mW, and only its step and slot counters and its shifting multiplier word change. Its delta, pending and multiplicand words and its accumulator hold their values for the whole workload. The discipline loop's other registers are updated at most once a second, apart from ``since_epoch_q``, ``second_q`` and ``other_q``, which change in every cycle. The BIST collars and the engine are idle in functional mode.

Memories
--------

Idle is the macro's power with every input except the clocks quiet and MEN low, and the accesses are the rest. Accesses a cycle is the sum of the ports' MEN duty, which counts every cycle with MEN high as one access. This is an estimate from duty, because exact counts would need the cycles with MEN high counted in the simulation. From the memory table of ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - Macro
     - Total (mW)
     - Idle (mW)
     - Accesses (mW)
     - MEN duty (toggles a cycle)
     - pJ an access
   * - canceller delay (2P 256x32)
     - 3.168
     - 0.186
     - 2.982
     - A 0.500 (1.00), writes; B 0.500 (1.00), reads
     - 29.8
   * - code, channels 0 to 3 (1P 1024x32)
     - 0.119, 0.114, 0.126, 0.117
     - 0.099 each
     - 0.020, 0.016, 0.027, 0.019
     - 0.0047, 0.0036, 0.0064, 0.0043
     - 43.0
   * - message, channels 0 to 3 (1P 256x32)
     - 0.096, 0.095, 0.096, 0.094
     - 0.091 each
     - 0.006, 0.004, 0.005, 0.004
     - 0.0022, 0.0015, 0.0020, 0.0015
     - 25 to 26
   * - ramp table (1P 256x16)
     - 0.785
     - 0.082
     - 0.703
     - 0.503 (0.99), reads
     - 14.0

The idle power is drawn at the clock pins in two states, MEN low with WEN high (0.53 pJ a cycle in the 1024x32 macro) and MEN low with REN high (0.36 pJ). The wrappers drive ``A_REN`` as ``!we`` and the collars drive the BIST WEN high in functional mode, so every macro sits in one of those states whenever it is idle. With WEN, REN and the BIST WEN held low while MEN is low, the macro model draws nothing at the clock. The delay buffer is written and read once a sample, one complex sample to a word, which is the least that this architecture allows. The ramp table is read for every channel once an envelope frame of 8 cycles, while each channel's envelope index changes in 18% to 40% of the frames (from the Q rates of ``u_combiner.index_q``). Reads only on a change of index would cut at least 60% of them. These figures rest on the macros' typical Liberty models and are estimates.

Hold buffers
------------

The hold repair left 1,546 cells named ``hold*`` and 12 delay cells under other names (836 buf_1, 501 dlygate4sd3, 134 dlygate4sd2, 56 dlygate4sd1, 20 buf_2, 11 buf_4). Each is counted at the first cell after its chain. From the hold table of ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - Into
     - Cells
     - Total (mW)
   * - output pads ``clean_data``, ``dac_data``, ``dac_iq``
     - 97
     - 0.150
   * - receive interface capture flops (``rx_data``)
     - 73
     - 0.059
   * - delay memory inputs (DIN, ADDR, MEN)
     - 91
     - 0.030
   * - ramp memory ADDR and MEN
     - 13
     - 0.011
   * - scan inputs (SCD) of flops
     - 230
     - 0.031
   * - other logic and flop D inputs
     - 94
     - 0.032
   * - 960 cells under 1 uW each (memory and channel inputs, mostly quiet)
     - 960
     - 0.003
   * - total
     - 1,558
     - 0.317

Two thirds of the hold power (0.209 mW) lies on the port paths, where the output and input delays set the hold margin. The rest (0.108 mW) lies on internal paths and scan paths, where a better skewed tree can remove cells.

Logic and wire
--------------

Wire is the routed length from the DEF of the signal nets that a unit drives, and wire power is the part of their switching power that charges the extracted wire capacitance from the SPEF (0.5 C V^2 at the driver's toggle rate). The script holds the DEF's nets to sign-off's 2.912 m and the SPEF's to its 455.8 pF, within 1%. From the logic table of ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Logic total (mW)
     - Logic switching (mW)
     - Wire (mm)
     - Wire power (mW)
   * - canceller
     - 9,587
     - 4.146
     - 2.798
     - 422.2
     - 1.323
   * - combiner
     - 6,581
     - 2.880
     - 2.016
     - 303.3
     - 1.016
   * - channels 0 to 3
     - 10,008
     - 1.708
     - 1.180
     - 803.9
     - 0.711
   * - receive interface
     - 904
     - 0.239
     - 0.187
     - 58.9
     - 0.139
   * - discipline loop
     - 4,381
     - 0.093
     - 0.063
     - 247.0
     - 0.044
   * - registers and SPI
     - 6,281
     - 0.032
     - 0.026
     - 823.0
     - 0.020
   * - TAP and BIST
     - 1,150
     - 0.001
     - 0.001
     - 61.0
     - 0.001

The signal wire (2.763 m) holds 3.284 mW, 1.189 nW/um on average. The clock nets (0.132 m) hold 1.789 mW in their wire. Long nets carry little. The 926 signal nets over 500 um hold 699 mm of wire but 0.459 mW. The busiest of them is a 1,379 um net of channel 0 that toggles every cycle, at 0.017 mW. The registers' 823 mm of wire is almost all quiet configuration fanout.

Ten largest groups
------------------

The groups partition the core: flops by register group, clock buffers by branch, memories by kind, and every other cell by unit. From the group table of ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - Group
     - Total (mW)
     - Share of the core
   * - canceller logic
     - 4.146
     - 10.4%
   * - delay memory (2P 256x32)
     - 3.168
     - 8.0%
   * - combiner logic
     - 2.880
     - 7.2%
   * - clock tree of clk, registers and SPI branch
     - 2.354
     - 5.9%
   * - multiplier flops of the discipline loop
     - 2.055
     - 5.2%
   * - canceller tap flops
     - 1.733
     - 4.4%
   * - other canceller flops
     - 1.643
     - 4.1%
   * - clock tree of clk, discipline loop branch
     - 1.330
     - 3.3%
   * - BIST collar flops
     - 1.121
     - 2.8%
   * - combiner flops
     - 1.056
     - 2.7%

Expected savings
----------------

Each register that saves more than a gate costs is gated alone, a channel register by channel, a collar or the BIST engine as a whole. A new gate is taken at 3.05 uW, the mean of the chip's 53 gates. Its enable is taken as the sum of the register's Q toggle rates, at most 1, which is the most often the register can change, so the estimate is low where a register loads many bits at once. The receive FIFO entries are an example, with a bound of 0.38 against the one write in 16 cycles that the FIFO makes. The BIST logic is taken as never enabled. The clock tree saving is the leaf buffers' share of the gated flops. The upper levels can give up to 1.36 mW more once the tree is rebuilt, which is not counted. Memory idle power is taken as removable in full, and the ramp reads are cut at the upper bound of index changes. The wire of releases 1.1 (+3.5%) and 1.3 (+5.7%), including that of the ECO's scattered cells (3,480 cells, 100 mm of wire), is 8.6% of the signal wire, 238 mm at 1.189 nW/um. A new implementation from the RTL would remove it. The figures come from the savings tables of ``make power-breakdown``.

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
     - New gates
     - Saving (mW)
   * - configuration registers, SPI and read pipeline (clock pins less gate cells)
     - 1,136
     - 80
     - 4.514
   * - discipline loop and its multiplier
     - 604
     - 39
     - 2.473
   * - receive FIFO entries
     - 192
     - 16
     - 0.340
   * - BIST engine and collars
     - 275
     - 11
     - 1.149
   * - remaining channel flops (the 179 of 480 ungated that save more than a gate)
     - 179
     - 87
     - 0.468
   * - clock tree below the new gates (leaf buffers: 1.316, 0.686, 0.099, 0.342, 0.219)
     - 
     - 
     - 2.662
   * - delay memory, idle
     - 
     - 
     - 0.186
   * - code memories, idle
     - 
     - 
     - 0.396
   * - message memories, idle
     - 
     - 
     - 0.364
   * - ramp memory, idle and reads on index changes
     - 
     - 
     - 0.503
   * - hold buffers on internal and scan paths (of 0.317 mW)
     - 
     - 
     - 0.108
   * - wire of releases 1.1 and 1.3 and the ECO cells
     - 
     - 
     - 0.284
   * - total
     - 2,386
     - 233
     - 13.447

The estimate brings the core from 39.820 mW to about 26.4 mW, 5.4 mW below the 31.8 mW target. The gates at the registers and the tree below them give 11.6 mW of it, so the target is met even if they give only 70% of their estimate and nothing else is saved.

What was not measured
---------------------

- The cycles in which a register changes were not counted. The activity gives toggle rates and duties of single pins, and the enables above are bounds from them.
- Exact memory access counts were not taken. The access rates are MEN duties.
- The clock tree after gating was not built. The tree saving is the leaf buffers' share of the gated flops, and the upper levels are left out.
- The enable multiplexers that synthesis drops once a register's clock is gated were not counted as savings.
- The wire of a new implementation was not laid out. Its saving rests on the wire growth of releases 1.1 and 1.3 and the average power per um.
- The memory figures rest on the macros' typical Liberty models. Sign-off's power evaluates the clock pins' states with independent duties. For the code and message memories, where WEN and REN are complements, this gives the state with both high some weight. The receive and TAP clock trees are not split by branch.
- No sign-off check ran. The quiet run is sign-off's power script of s10 with annotation added, and it gives s10's power for every cell whose pins it leaves alone.
