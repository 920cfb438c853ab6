Runs t01 and t02: a new implementation against an ECO, before routing
=====================================================================

Release 1.4's RTL (commit eb5dd36, with every clock gate and memory change) was taken two ways and stopped before routing. Run t01 is a new implementation through the flow from the RTL (``make trial-new``: synthesis, floorplan, placement, clock tree and its repair, variant ``base``, with the flow settings of commit 008da4a). Run t02 is an ECO on release 1.3's routed layout (``make trial-eco``: the layout that ``make eco`` rebuilds, the netlist synthesized with the ECOs' operator choices and placed as the ECO of 1.3 placed its change, stopped before any net is routed again). Each was reported by ``flow/trial_report.tcl`` in the same way: worst setup and hold in ``func`` at the slow corner, and the power at the typical corner, both with wires estimated from placement. The power takes the workload's activity that sign-off's power check simulated on each trial's own netlist (its check then stops at the extraction of an unrouted layout, as expected).

.. list-table::
   :header-rows: 1

   * - Run
     - Way
     - Setup, slow
     - Hold, slow
     - Core power
     - Clock tree
     - Registers and gates
     - Cells
   * - t01
     - new implementation, after the clock tree
     - +0.112 ns
     - -0.128 ns
     - 22.695 mW
     - 3.154 mW
     - 8.935 mW
     - 42,891
   * - t02
     - ECO on 1.3's layout, after placement
     - -0.540 ns
     - -1.121 ns
     - 24.932 mW
     - 4.987 mW
     - 8.837 mW
     - 48,125

The same report on release 1.3's RTL gave +0.263 ns and 39.892 mW for a new implementation and +0.095 ns and 40.415 mW for an ECO that changes almost nothing, so the method sets the two ways within about 0.5 mW of each other where their netlists agree.

The ECO keeps 1.3's cells and wires where the netlist leaves them, but the change is large. 891 registers change from enable flops to plain flops under new gates, and with the other gated registers they leave the main tree. The ECO gives 62 of the 66 new gates a tree of its own and removes 429 clock buffers left without loads, 6,206 nets must be routed again, and the scan chains grow to 632 and 633 flops. Its worst setup path runs from a channel configuration register (``u_regs.cfg_q[3][84]``) to the code NCO of channel 3 at -0.540 ns, because the register's new gated tree arrives late against the old one. Its hold misses by 1.121 ns for the same reason, and the hold buffers of releases 1.0 to 1.3 stay. The ECO would also keep the wire that releases 1.1 (+3.5%) and 1.3 (+5.7%) added.

The new implementation builds each gate's tree from its own root, ends the clock tree stage 0.65 ns better in setup, and spends 2.2 mW less in the core, 1.8 mW of it in the clock tree. Release 1.4 is therefore a new implementation from its RTL, with release 1.0's die, pad ring, pinout, floorplan, macro placement and power grid, which the flow keeps, and sign-off's frozen check holds its ports, pins, pin order and outline to release 1.0's layout.

For the ECO's trial the netlist's registers that only changed their kind of flop take the base layout's names (``ECO_RENAME_REGISTERS``), so that they keep their cells and places, and the lockup latches may take a new clock. Without the renaming the ECO stopped at a lockup latch whose launching flop had a new name.

Not judged: neither trial was routed, and the hold figures are before the hold repair that follows routing.
