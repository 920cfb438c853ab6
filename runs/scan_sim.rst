Scan shift simulation of the routed netlist
===========================================

``make scan-sim`` shifts a random pattern through all eight chains of the routed netlist (``6_final.v``), from ``rx_data[7:0]`` to ``dac_data[7:0]``, with ``test_mode`` and ``scan_en`` held high and ``clk`` at the tester's 40 ns. The run recorded here is the own check scan_sim of ``make signoff`` on a clean checkout of release 1.3 (commit 5a810bd, run s09), on that release's layout. Each chain is shifted for twice the longest chain plus 64 cycles, and two checks must pass:

* the testbench compares every bit that leaves ``dac_data[i]`` with the bit driven into ``rx_data[i]`` a chain length earlier;
* a probe, written by ``scripts/scan_sim.py`` from the stitcher's chain report, reads the output of every scan flop and lockup latch in each cycle, once while the clock is high and once while it is low. A flop must hold the bit that entered its chain as many cycles ago as there are flops ahead of it. A lockup latch must follow the flop before it while the clock is low, and hold that flop's previous bit while it is high. Every element must also have held both 0 and 1.

Before simulating, the script holds the chain report to the netlist: each listed element must exist with a scan flop or latch cell, and every scan flop and latch in the netlist must be on a chain.

The same run is repeated with the delays of the slow (1.08 V, 125 C, maximum values) and fast (1.32 V, -40 C, minimum values) corners. Each corner's SDF is written in a layout session of its own from the routed database, that corner's SPEF of the flow's final timing and that corner's Liberty, under the constraints of shift mode. The simulator's timing checks stay on, and any violation fails the run. The excerpt below is written by the script to ``build/handoff/scan_sim/excerpt.txt``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
   * - 0
     - 623
     - 0
   * - 1
     - 623
     - 1 (``scan_lockup_1_0``)
   * - 2
     - 623
     - 1 (``scan_lockup_2_0``)
   * - 3
     - 623
     - 0
   * - 4
     - 622
     - 0
   * - 5
     - 623
     - 1 (``scan_lockup_5_0``)
   * - 6
     - 623
     - 0
   * - 7
     - 623
     - 0

Flops are counted from 0 at the scan input. Each lockup latch is where the chain passes from the receive clock tree to the core tree. All 4,983 scan flops are on the chains, the 125 that release 1.3 added among them. The 50 flops that are not are the TAP's and those of its reset synchronizer, as the plan requires.

.. list-table::
   :header-rows: 1

   * - Run
     - End-to-end compare
     - Probe
     - Timing check violations
     - Time
   * - zero delay
     - pass
     - pass, 4,986 elements
     -
     - 5 s
   * - slow corner SDF
     - pass
     - pass, 4,986 elements
     - 0
     - 19 s
   * - fast corner SDF
     - pass
     - pass, 4,986 elements
     - 0
     - 17 s

::

  4983 scan flops on 8 chains, the report matches the netlist; 50 flops off the chains, 50 of them in the TAP and its reset synchronizer
  probe: 4986 elements, each compared 1376 times or more, 0 mismatches, 0 never toggled
  PROBE PASS: every flop and lockup latch passed its bit
  [sdf] .../slow_1p08V_125C.sdf (Max, scope plb_scan_tb.dut): cells 46451/46451 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 179197 (179197 applied); INTERCONNECT/PORT 116778 (116681 applied, 65 unresolved); TIMINGCHECK 92145 (92145 applied)
    ... 38456 check offsets (0 looser than their own limit from sharing), 10 infeasible
  [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)
  scan_shift_fast_1p32V_m40C: simulator exit 0, end-to-end pass, probe pass, 17 s

The earlier records of this run, on the layouts of releases 1.0 and 1.2, gave the same verdicts with chains of 606 and 607 and of 607 and 608 flops.

Faults
------

Three faults are planted in copies of the netlist, and each run must fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - End-to-end compare
     - Probe
   * - chain 0 cut in its middle (a flop's scan input tied to its own output)
     - fail, 687 mismatches
     - fail
   * - two neighbouring flops of chain 6 swapped
     - pass
     - fail, 1,954 mismatches
   * - chains 2 and 3 crossed in their middles
     - fail, 716 mismatches
     - fail

::

  fault swap: chain 6 with u_core.u_discipline.u_multiplier.accumulator_q[0]$_DFF_PN0_ and u_core.u_regs.cfg_q[1][37]$_DFFE_PN0P_ swapped
  fault_swap: simulator exit 1, end-to-end pass, probe fail, 5 s
  ERROR: .../scan_probe.sv:10054: PROBE FAIL: 1954 mismatches, 0 elements that never toggled
  fault swap detected

A swapped pair leaves the chain a shift register of the same length, so only the probe finds it. The timing check's verdict was also seen to fail once: with the hold limit of one flop's scan input raised to 25 ns in a copy of the slow SDF, the run reported 478 violations on that flop and failed.

Not covered
-----------

* Capture cycles are not simulated. The chains are shifted only, with ``rst_n`` held high, so no stuck-at pattern and no reset during shift are checked.
* Both corners use the SPEFs of the flow's final timing with each corner's Liberty, not sign-off's own extraction files.
* The simulator reports 10 of 38,456 negative timing check pairs in the slow corner's SDF as infeasible to place with their delayed signals; those checks are not judged as drawn, and this was not looked into.
* 97 of 116,778 wire delays in the SDF are not applied (65 of them unresolved), most of them on the nets to the bond pads, which are not in the netlist.
* The faults are simulated without delays only.
