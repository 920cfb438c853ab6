Scan shift simulation of the routed netlist
===========================================

``make scan-sim`` shifts a random pattern through all eight chains of the routed netlist (``6_final.v``), from ``rx_data[7:0]`` to ``dac_data[7:0]``, with ``test_mode`` and ``scan_en`` held high and ``clk`` at the tester's 40 ns. The run recorded here is the own check scan_sim of ``make signoff`` on a clean checkout of release 1.4 (commit cdfbc99, run s15), on that release's layout. Each chain is shifted for twice the longest chain plus 64 cycles, and two checks must pass:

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
     - 633
     - 1 (``scan_lockup_0_0``)
   * - 1
     - 632
     - 1 (``scan_lockup_1_0``)
   * - 2
     - 632
     - 1 (``scan_lockup_2_0``)
   * - 3
     - 633
     - 1 (``scan_lockup_3_0``)
   * - 4
     - 632
     - 1 (``scan_lockup_4_0``)
   * - 5
     - 633
     - 0
   * - 6
     - 633
     - 0
   * - 7
     - 632
     - 0

Flops are counted from 0 at the scan input. Each lockup latch is where the chain passes from the receive clock tree to the core tree. All 5,060 scan flops are on the chains, 77 more than in release 1.3. The 50 flops that are not are the TAP's and those of its reset synchronizer, as the plan requires.

.. list-table::
   :header-rows: 1

   * - Run
     - End-to-end compare
     - Probe
     - Timing check violations
     - Time
   * - zero delay
     - pass
     - pass, 5,065 elements
     -
     - 4 s
   * - slow corner SDF
     - pass
     - pass, 5,065 elements
     - 0
     - 18 s
   * - fast corner SDF
     - pass
     - pass, 5,065 elements
     - 0
     - 16 s

::

  5060 scan flops on 8 chains, the report matches the netlist; 50 flops off the chains, 50 of them in the TAP and its reset synchronizer
  probe: 5065 elements, each compared 1396 times or more, 0 mismatches, 0 never toggled
  PROBE PASS: every flop and lockup latch passed its bit
  [sdf] .../slow_1p08V_125C.sdf (Max, scope plb_scan_tb.dut): cells 42308/42308 matched (0 not found, 0 CELLTYPE mismatch); IOPATH 166761 (166761 applied); INTERCONNECT/PORT 110567 (110472 applied, 63 unresolved); TIMINGCHECK 94130 (94130 applied)
    ... 39265 check offsets (0 looser than their own limit from sharing), 10 infeasible
  [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)
  scan_shift_fast_1p32V_m40C: simulator exit 0, end-to-end pass, probe pass, 16 s

The earlier records of this run, on the layouts of releases 1.0, 1.2 and 1.3, gave the same verdicts with chains of 606 and 607, 607 and 608, and 622 and 623 flops. Release 1.4's chains cross from the receive tree to the core tree in five places, each with its lockup latch, and pass between the trees below the clock gates without one, since every gate is open in shift and hold in shift mode is closed by sign-off's timing.

Faults
------

Three faults are planted in copies of the netlist, and each run must fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - End-to-end compare
     - Probe
   * - chain 0 cut in its middle (a flop's scan input tied to its own output)
     - fail, 697 mismatches
     - fail
   * - two neighbouring flops of chain 6 swapped
     - pass
     - fail, 1,982 mismatches
   * - chains 2 and 3 crossed in their middles
     - fail, 731 mismatches
     - fail

::

  fault swap: chain 6 with u_core.u_channel_0.u_carrier.theta_q[13]$_DFF_PN0_ and u_core.u_channel_2.u_carrier.theta_q[14]$_DFF_PN0_ swapped
  fault_swap: simulator exit 1, end-to-end pass, probe fail, 4 s
  ERROR: .../scan_probe.sv:10212: PROBE FAIL: 1982 mismatches, 0 elements that never toggled
  fault swap detected

A swapped pair leaves the chain a shift register of the same length, so only the probe finds it. The timing check's verdict was also seen to fail once: with the hold limit of one flop's scan input raised to 25 ns in a copy of the slow SDF, the run reported 478 violations on that flop and failed.

Not covered
-----------

* Capture cycles are not simulated. The chains are shifted only, with ``rst_n`` held high, so no stuck-at pattern and no reset during shift are checked.
* Both corners use the SPEFs of the flow's final timing with each corner's Liberty, not sign-off's own extraction files.
* The simulator reports 10 of 39,265 negative timing check pairs in the slow corner's SDF as infeasible to place with their delayed signals; those checks are not judged as drawn, and this was not looked into.
* 95 of 110,567 wire delays in the SDF are not applied (63 of them unresolved), most of them on the nets to the bond pads, which are not in the netlist.
* The faults are simulated without delays only.

Release 1.5
-----------

The own check scan_sim of ``make signoff`` in the clean checkout of commit 3ecb0a1 (run s17) passed on release 1.5's layout without delays and with the slow and fast SDF, with no timing check violated, and failed on its three planted faults. The chains hold 5,127 scan flops, the 67 spare flops among them, with 641 flops in seven chains and 640 in chain 6, and one lockup latch, ``scan_lockup_1_0``, where chain 1 passes from the receive clock tree to the core tree::

  5127 scan flops on 8 chains, the report matches the netlist; 50 flops off the chains, 50 of them in the TAP and its reset synchronizer
  probe: 5128 elements, each compared 1412 times or more, 0 mismatches, 0 never toggled
  PROBE PASS: every flop and lockup latch passed its bit
  [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)
  scan_shift_fast_1p32V_m40C: simulator exit 0, end-to-end pass, probe pass, 26 s
