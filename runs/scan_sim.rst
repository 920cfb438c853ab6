Scan shift simulation of the routed netlist
===========================================

``make scan-sim`` shifts a random pattern through all eight chains of the routed netlist (``6_final.v``), from ``rx_data[7:0]`` to ``dac_data[7:0]``, with ``test_mode`` and ``scan_en`` held high and ``clk`` at the tester's 40 ns. The run recorded here used the layout of release 1.0 (run c04's layout, signed off in runs s03 and s04). Each chain is shifted for twice its length plus 64 cycles (1,278 cycles), and two checks must pass:

* the testbench compares every bit that leaves ``dac_data[i]`` with the bit driven into ``rx_data[i]`` a chain length earlier;
* a probe, written by ``scripts/scan_sim.py`` from the stitcher's chain report, reads the output of every scan flop and lockup latch in each cycle, once while the clock is high and once while it is low. A flop must hold the bit that entered its chain as many cycles ago as there are flops ahead of it. A lockup latch must follow the flop before it while the clock is low, and hold that flop's previous bit while it is high. Every element must also have held both 0 and 1.

Before simulating, the script holds the chain report to the netlist: each listed element must exist with a scan flop or latch cell, and every scan flop and latch in the netlist must be on a chain.

The same run is repeated with the delays of the slow (1.08 V, 125 C, maximum values) and fast (1.32 V, -40 C, minimum values) corners. Each corner's SDF is written in a layout session of its own from the routed database, its parasitics (``6_final.spef``) and that corner's Liberty, under the constraints of shift mode. The simulator's timing checks stay on, and any violation fails the run. The excerpt below is written by the script to ``build/handoff/scan_sim/excerpt.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0
     - 607
     - 0
   * - 1
     - 607
     - 1 (``scan_lockup_1_0``, between flops 143 and 144)
   * - 2
     - 606
     - 1 (``scan_lockup_2_0``, between flops 69 and 70)
   * - 3
     - 607
     - 0
   * - 4
     - 606
     - 0
   * - 5
     - 606
     - 1 (``scan_lockup_5_0``, between flops 1 and 2)
   * - 6
     - 606
     - 0
   * - 7
     - 606
     - 0

Flops are counted from 0 at the scan input. Each lockup latch is where the chain passes from the receive clock tree to the core tree. All 4,851 scan flops are on the chains. The 50 flops that are not are the TAP's and those of its reset synchronizer, as the plan requires.

.. list-table::
   :header-rows: 1

   * - Run
     - End-to-end compare
     - Probe
     - Timing check violations
     - Time
   * - zero delay
     - pass
     - pass, 4,854 elements
     -
     - 4 s
   * - slow corner SDF
     - pass
     - pass, 4,854 elements
     - 0
     - 19 s
   * - fast corner SDF
     - pass
     - pass, 4,854 elements
     - 0
     - 18 s

::

  4851 scan flops on 8 chains, the report matches the netlist; 50 flops off the chains, 50 of them in the TAP and its reset synchronizer
  probe: 4854 elements, each compared 1344 times or more, 0 mismatches, 0 never toggled
  PROBE PASS: every flop and lockup latch passed its bit
  [sdf] .../slow_1p08V_125C.sdf (Max, scope plb_scan_tb.dut): cells 43730/43730 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 173500 (173500 applied); INTERCONNECT/PORT 112286 (112190 applied, 64 unresolved); TIMINGCHECK 89861 (89861 applied)
  [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)

The whole target, with both SDF files and three fault runs, took 59 s.

Faults
------

Three faults are planted in copies of the netlist, and each run must fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - End-to-end compare
     - Probe
   * - chain 0 cut in its middle (a flop's scan input tied to its own output)
     - fail, 671 mismatches
     - fail
   * - two neighbouring flops of chain 6 swapped
     - pass
     - fail, 1,910 mismatches
   * - chains 2 and 3 crossed in their middles
     - fail, 695 mismatches
     - fail

::

  fault swap: chain 6 with u_core.u_channel_3.pulse_q$_DFF_PN0_ and u_core.u_regs.cfg_q[0][28]$_DFFE_PN0P_ swapped
  fault_swap: simulator exit 1, end-to-end pass, probe fail, 4 s
  ERROR: .../scan_probe.sv:9790: PROBE FAIL: 1910 mismatches, 0 elements that never toggled
  fault swap detected

A swapped pair leaves the chain a shift register of the same length, so only the probe finds it. The timing check's verdict was also seen to fail once: with the hold limit of one flop's scan input raised to 25 ns in a copy of the slow SDF, the run reported 478 violations on that flop and failed.

Not covered
-----------

* Capture cycles are not simulated. The chains are shifted only, with ``rst_n`` held high, so no stuck-at pattern and no reset during shift are checked.
* Both corners use the flow's one extraction (``6_final.spef``) with each corner's Liberty, not the per-corner RC of sign-off's extraction.
* 96 of 112,286 wire delays in the SDF are not applied (64 of them unresolved), most of them on the nets to the bond pads, which are not in the netlist.
* The faults are simulated without delays only.
