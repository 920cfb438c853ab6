Run f31: release 1.6 made in metal alone on release 1.5's layout
================================================================

Release 1.6 fixes design review row K1 (the combiner split a sample between two ``DAC_SCALE`` values). The fix adds a two-bit register behind its own clock gate to the combiner (commit 3f663e8). It is the first change made with the stage of Pseudolite beacon generator: plan, section Metal-only changes, and f31 is the whole sign-off of its first result, run in the working tree at commit 75e8026 on the layout that ``make metal`` built there.

Stage
-----

``make base-layout-1.5`` rebuilt release 1.5 from commit 3ecb0a1 in 2 min 40 s, and the netlist of synthesis, the routed database, the final DEF and the final netlist matched the sums of the build of run s17. Synthesis of 1.6's RTL gave 35,874 cells against 1.5's 35,917. Its logic is rebuilt throughout, so a comparison by cell name means nothing. ``make metal-diff`` compares the registers instead::

  metal_diff: 5229 registers and gates in the base, 5232 in the new netlist
  metal_diff: added: u_core.u_combiner.dac_scale_q[0], u_core.u_combiner.dac_scale_q[1], u_core.u_combiner.u_scale_gate.u_gate
  metal_diff: dropped: none
  metal_diff: 11 inputs of base registers, macros and pads of other function
  metal_diff: 11 changed inputs checked with the sources swapped for the new registers
  metal_diff: PASS the change table covers every changed register

The 11 changed inputs are the ``D`` pins of ``u_core.u_combiner.dac_next_q`` (the twelfth, the sign bit, does not depend on the shift). ``flow/metal_change.tcl`` then applied ``flow/metal_1.6.map`` to a copy of 1.5's ``5_route.odb`` (log ``5_0_metal.log``)::

  metal_change: u_core.u_combiner.dac_scale_q[0]: spare_g13_flop0, data from net2491 (driver rebuffer2491, 713.8 um), reset from net6361 (driver rebuffer6361, 83.2 um), 3 loads on Q and 0 on Q_N, farthest 152.2 um
  metal_change: u_core.u_combiner.dac_scale_q[1]: spare_g16_flop0, data from net2495 (driver rebuffer2495, 460.6 um), reset from net8279 (driver fanout8279, 97.2 um), 4 loads on Q and 0 on Q_N, farthest 164.3 um
  metal_change: u_core.u_combiner.u_scale_gate.u_gate: spare_g13_gate0, enable from _01076_ (driver _31703_, 219.1 um), clocks spare_g13_flop0
  metal_change: u_core.u_combiner.u_scale_gate.u_gate: spare_g16_gate0, enable from net7068 (driver rebuffer7068, 33.9 um), clocks spare_g16_flop0
  metal_change: 0 nets with antenna violations after routing
  metal_change: 0 cells added, 0 removed, 0 resized, 0 moved, 13 pins moved, 13 nets routed again

The router took the 13 nets in one pass with 0 violations. The table of the data source's tree showed where the loads sit. Bit 0 reaches the combiner through one repeater (``rebuffer2491``) whose three loads serve only the shift, so the spare flop takes that repeater's net as ``D`` and its three loads on ``Q``. Bit 1 runs through an inverter pair, and its net ``net2492`` also feeds the register read-back. Only the three loads of the shift leave that net, and the spare's ``D`` takes ``net2495``, whose one load (an inverter tree that serves only the shift) moves to ``Q``. Neither bit needed ``Q_N``. Each spare lies within 165 um of every cell that it drives. Its data input joins the net that already carried the bit from the register block, so the data drivers lie 461 um and 714 um away, and the enable of group 13's gate lies 219 um away. Each of those paths has a whole cycle.

Timing through the moved pins (``make metal-paths``, ``func``, setup at the slow corner and hold at the fast one, in ns):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``spare_g13_flop0/D``
     - \-
     - 7.712
     - \-
     - 0.436
   * - ``spare_g16_flop0/D``
     - \-
     - 7.505
     - \-
     - 0.518
   * - ``spare_g13_gate0/GATE``
     - \-
     - 5.568
     - \-
     - 1.080
   * - ``spare_g16_gate0/GATE``
     - \-
     - 5.645
     - \-
     - 1.047
   * - ``spare_g13_flop0/RESET_B``, ``spare_g16_flop0/RESET_B`` (recovery, removal)
     - \-
     - 4.694, 4.565
     - \-
     - 1.654, 1.708
   * - ``_57181_/B1``, ``_57187_/B1``, ``_57194_/B1`` (bit 0's loads)
     - 6.196 to 6.809
     - 7.244 to 7.982
     - 0.590 to 0.652
     - 0.331 to 0.411
   * - ``_42960_/A``, ``_57180_/B``, ``_57225_/B2``, ``_57228_/B2`` (bit 1's loads)
     - 4.873 to 6.801
     - 6.589 to 8.299
     - 0.675 to 0.840
     - 0.261 to 0.380

The shift's paths now start at flops beside it and gain 1.0 to 1.7 ns of setup. Hold through them falls by about 0.3 ns and stays at +0.261 ns or more, so no hold repair was needed. The wire of the 13 nets by layer (``make metal-wires``, from the final DEFs, in um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
     - Added
   * - Metal2
     - 171.9
     - 382.0
     - +210.2
   * - Metal3
     - 437.1
     - 746.6
     - +309.5
   * - Metal4
     - 851.0
     - 696.4
     - -154.6
   * - Metal5
     - 1,847.9
     - 1,466.3
     - -381.5
   * - Total
     - 3,307.9
     - 3,291.4
     - -16.5

No wire was added on TopMetal1 or TopMetal2. The flow's metal fill and the chip's fill were made again, and every density kept 2 points inside the kit's limits (smallest margin GatPoly, 2.99 points, as in 1.5).

The stage's checks were each seen to fail on a wrong table. A table that gave bit 0's data source as ``u_core.u_regs.dac_scale_q[1]`` failed ``metal_diff.py`` with ``u_core.u_combiner.dac_scale_q[0]/D is not the output of u_core.u_regs.dac_scale_q[1]`` and 11 inputs that did not read the new registers in place of their sources. A table whose loads named ``u_core.u_combiner.total_q`` failed with 11 inputs ``changed but its register is not among the table's loads``. A table that named ``spare_g00_flop0`` for bit 0 stopped ``metal_change.tcl`` with ``spare_g01_flop0 lies nearer than spare_g00_flop0 to the cells that u_core.u_combiner.dac_scale_q[0] drives``.

Sign-off
--------

``signoff run signoff/plb_metal.toml`` on that layout passed 30 checks, with DRC including the kit's extra rules (3,390 s), LVS 27 of 27, equivalence of the changed netlist with 1.6's synthesized RTL, and the rtl check against 1.6's RTL. The only failure was ``record``, because ``runs/signoff.csv`` had no row for the new configuration::

  PASS  frozen       5 of 5 items passed, 268 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  drc          3 of 3 items passed, 3390 s
  ERROR record       0 of 1 items passed, 0 s
  figures: ... synth_cells=35874 ... setup_slack_ns=0.6466 hold_slack_ns=0.09347 ... core_power_mw=22.374
  SIGNOFF FAIL plb-metal (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check counted 0 cells added, removed, resized and moved, and 14 nets rerouted, where the stage and a comparison of the two DEFs found 13 (the 14th was not identified). Setup is +0.647 ns and hold +0.093 ns,, against +0.647 ns and +0.094 ns in 1.5. The core takes 22.374 mW at the workload (1.5: 22.359). The IR drop is 0.169% and utilization 53.3%. The main bench alone catches 28 of 30 mutants and 17 of 20 in control, all benches 30 and 19, and the survivor is 105 as before. Run f32 then wrote the configuration's rows into ``runs/signoff.csv`` (``--record`` with bench, size, slack, placement, routing, power and goals).

Own checks on the same layout (``make FLOW_VARIANT=metal own-checks``): floorplan, scan chains (held to 1.5's chain report), scan simulation, four-state reset, fill timing, clock gates and the no-load check all pass. The floorplan check counts 934 spares free and 4 in use. The free flops and gates now lie up to 312.4 um and 315.8 um from a logic cell, with 773 and 790 cells beyond 200 um, around the combiner. ``make FLOW_VARIANT=metal scale-sim`` ran K1's test on the final netlist: 10,000 DAC samples compared, 0 differ, 0 scaled by two values, with zero delay and with the slow and fast SDF. No timing check fired after the bench's start line, and 73 and 2 fired during reset.
