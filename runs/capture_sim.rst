Capture simulation of the clock gates
=====================================

``make capture-sim`` checks the routed netlist (``6_final.v``) in capture, where every clock gate must follow its own enable. With ``test_mode`` and ``scan_en`` high the testbench shifts a state into all eight chains, drops ``scan_en`` for one rising ``clk`` edge while ``test_mode`` stays high, and shifts the result out through ``dac_data[7:0]`` while the next state goes in. The clock is the tester's 40 ns. ``scan_en`` falls three quarters into the cycle before the capture edge and rises a quarter cycle after it, while the clock is still high.

``scripts/capture_sim.py`` reads the chain report and the netlist, and traces the clock of every chain flop back through buffers and inverters to its ``sg13g2_slgcp_1`` gate, if any, and to its root. It then writes a probe that samples each gate's ``GATE`` pin and each flop's ``D`` and ``Q`` 1 ns before the capture edge. A flop behind a gate whose ``GATE`` is low must keep its shifted-in bit. A flop behind a gate whose ``GATE`` is high, and an ungated flop, must take its ``D``. Every bit shifted out is compared with that prediction, and the run fails on any mismatch, on a flop that did not hold its shifted-in bit before the pulse, or when no gate was seen shut or none open. A missing file or a line of the netlist or chain report that cannot be read also fails. A flop whose ``D`` is unknown (mostly those fed by memory outputs that were never written) and whose gate is not shut is not predicted, and is counted.

Two states are used, both random: seed 1 with ``u_core.u_regs.phase_q``, the phase register of the canceller and channels, at 1, and seed 2 with it at 0. Gates enabled by ``phase`` then open in one state and gates enabled by ``!phase`` in the other. The run is repeated with the delays of the slow corner (maximum values) and the fast corner (minimum values). Each SDF is written for capture mode from the routed database and that corner's SPEF of the final timing, as ``make scan-sim`` writes its own. The simulator's timing checks stay on, and any violation fails the run.

You can run the test on another layout by pointing the flow's folders at it, and give each layout its own output folder:

.. code-block:: sh

   make capture-sim FLOW_WORK=/var/cache/plb/release14_build/flow \
     CAPTURE_SIM_DIR=$PWD/build/handoff/capture_sim/release_1.4 'PNR_CMD=$(PNR_CMD_SMALL)'
   make capture-sim FLOW_WORK=/var/cache/plb/release13_build/flow FLOW_VARIANT=eco \
     CAPTURE_SIM_DIR=$PWD/build/handoff/capture_sim/release_1.3 'PNR_CMD=$(PNR_CMD_SMALL)'

The corner SPEFs of both releases were up to date, so make wrote nothing into their folders.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates
     - Flops behind a gate / ungated
     - Gates seen shut / open
     - Flops checked behind shut gates / open gates / ungated
     - Mismatches
     - Verdict
   * - Release 1.4 (cdfbc99)
     - 119
     - 3,974 / 1,086
     - 101 / 56
     - 5,903 / 1,913 / 2,172
     - 1,943
     - FAIL in all three runs
   * - Release 1.3 (ECO layout)
     - 53
     - 1,481 / 3,502
     - 42 / 40
     - 1,690 / 1,144 / 6,958
     - 0
     - PASS in all three runs
   * - Release 1.5 RTL, layout of run f24
     - 197
     - 4,052 / 1,086
     - 182 / 71
     - 5,838 / 2,109 / 2,124
     - 0
     - PASS in all three runs
   * - Release 1.5 RTL, layout of run f27
     - 186
     - 4,041 / 1,086
     - 166 / 64
     - 5,937 / 2,054 / 2,172
     - 0
     - PASS in all three runs
   * - Release 1.5 (3ecb0a1, the build of run s17 in its release clone)
     - 186
     - 4,041 / 1,086
     - 166 / 62
     - 5,996 / 1,993 / 2,172
     - 0
     - PASS in all three runs

Counts are those of the slow corner's run and are summed over both states (on release 1.5 the run without delays checks 1,941 flops behind open gates against 1,993 with delays, and leaves 145 unpredicted against 93). Release 1.5's runs are in its record (runs/release_1.5.rst); its layout is that of flow runs f29 and f30, on which the test also passed in the working checkout. The run without delays differs by a few flops whose ``D`` is unknown (136 against 132 not predicted on release 1.4).

On release 1.4 every gate takes ``scan_en or test_mode`` as its test enable, so all 119 were open in capture whatever their enable said. Each of the 1,943 mismatches is a flop behind a shut gate whose ``D`` differed from its bit (1,009 in the first state and 934 in the second), and no flop behind an open gate or without a gate failed:

::

  probe: state 0 at the capture edge: 83 gates shut, 36 open, 0 unknown, 119 with the test enable high
  probe: state 0 flops: 2992 behind shut gates (1009 of them with D unlike Q), 982 behind open gates, 1086 ungated, 63 not predicted
  probe: state 0, chain 2 flop u_core.u_rx_if.sample_q_q[1]$_DFF_PN0_ (shut gate u_core.u_rx_if.u_sample_gate.u_gate): shifted out 0, expected 1 (D 0, Q 1)
  probe: state 0, chain 3 flop u_core.u_discipline.u_multiplier.pending_q[5][20]$_DFFE_PN0P_ (shut gate u_core.u_discipline.u_multiplier.u_pending_gate.u_gate): shifted out 0, expected 1 (D 0, Q 1)
  probe: state 0, chain 3 flop u_core.u_discipline.u_multiplier.delta_q[5][20]$_DFF_PN0_ (shut gate u_core.u_discipline.u_multiplier.u_delta_gate.u_gate): shifted out 1, expected 0 (D 1, Q 0)
  probe: 1943 mismatches, 1943 behind shut gates, 0 behind open gates, 0 ungated
  CAPTURE FAIL: 1943 mismatches, 0 wrong after the shift, 101 gates seen shut, 56 seen open
  capture: simulator exit 1, fail, 8 s
  capture_slow_1p08V_125C: simulator exit 1, fail, 88 s
  capture_fast_1p32V_m40C: simulator exit 1, fail, 92 s
  FAIL: capture simulation: capture, capture_slow_1p08V_125C, capture_fast_1p32V_m40C

Release 1.3's 53 gates take ``scan_en`` alone, and each followed its enable:

::

  probe: state 0 at the capture edge: 35 gates shut, 18 open, 0 unknown, 0 with the test enable high
  probe: state 1 at the capture edge: 20 gates shut, 33 open, 0 unknown, 0 with the test enable high
  probe: 0 mismatches, 0 behind shut gates, 0 behind open gates, 0 ungated
  CAPTURE PASS: every flop took its D or kept its bit as its gate's enable said
  [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)
  capture: simulator exit 0, pass, 12 s
  capture_slow_1p08V_125C: simulator exit 0, pass, 102 s
  capture_fast_1p32V_m40C: simulator exit 0, pass, 90 s
  PASS: capture through every clock gate

The layout of run f24, of release 1.5's RTL (``scan_en`` alone on every gate), holds 78 spare groups, each with its gate and flop on the chains, so it has 78 more gates and flops than release 1.4. The spare gates have ``GATE`` tied low and were seen shut in both states. Every SDF was annotated on all cells (43,077 on that layout) with no timing check violated. Run f27's layout, with 67 spare groups, had no corner SPEF in its folder, so it was extracted into this build's own folder:

.. code-block:: sh

   make capture-sim FLOW_WORK=/var/cache/plb/build/flow FLOW_VARIANT=f27 \
     FINAL_TIMING_DIR=$PWD/build/capture_timing/f27 CAPTURE_SIM_DIR=$PWD/build/handoff/capture_sim/f27 \
     'PNR_CMD=$(PNR_CMD_SMALL)'

::

  5127 scan flops on 8 chains; 186 gates, 186 of them clock chain flops; 4041 flops behind a gate (0 behind two or more), 1086 ungated
  probe: 0 mismatches, 0 behind shut gates, 0 behind open gates, 0 ungated
  capture: simulator exit 0, pass, 6 s
  capture_slow_1p08V_125C: simulator exit 0, pass, 76 s
  capture_fast_1p32V_m40C: simulator exit 0, pass, 76 s
  PASS: capture through every clock gate

A first version of the testbench raised ``scan_en`` 24 ns after the capture edge and read the outputs 6 ns later. With the slow corner's delays the last flop of a chain had not yet reached ``dac_data`` through the scan output multiplexer and pad by then, and seven ungated flops failed, among them the last flops of chains 2 and 3. ``scan_en`` now rises 10 ns after the capture edge, and the outputs are read 20 ns later.

Test enable check on the RTL
----------------------------

The bench's ``a_test_enable`` (in the second bench, bound to every ``sg13g2_slgcp_1``) now requires each gate's ``SCE`` to equal ``scan_en`` instead of ``scan_en or test_mode``. Sign-off's bench check runs the main bench alone, so the check runs only in its coverage and mutants checks.

.. list-table::
   :header-rows: 1

   * - RTL
     - Command
     - Result
   * - main (da8f84e)
     - ``signoff run signoff/plb.toml --only lock,design,bench --out build/signoff/bench_main``
     - PASS, 17 of 17 bench items (the check is not in this bench)
   * - main (da8f84e)
     - ``signoff run signoff/plb.toml --only lock,design,bench,coverage --out build/signoff/coverage_main``
     - PASS, the check ran in ``bist``, ``channels`` and ``workload``
   * - release 1.4 (cdfbc99) with the new check file
     - ``signoff run signoff/plb.toml --only design,bench,coverage``
     - PASS
   * - release 1.4 with the new check file, ``test_mode`` raised for four cycles at the end of each run
     - ``signoff run signoff/plb.toml --only design,coverage``
     - FAIL
   * - main with the same bench change
     - ``signoff run signoff/plb.toml --only design,coverage``
     - PASS

The bench holds ``test_mode`` and ``scan_en`` low throughout, so both forms of the check see 0 on every gate, and on release 1.4's RTL the new check passes as the old one did. It fails there only when ``test_mode`` is raised with ``scan_en`` low. In a throw-away copy of the bench that did so for four ``clk`` cycles before each run's verdict, release 1.4 failed at the first edge:

::

  [566135000] %Error: plb_power_checks.sv:407: Assertion failed in plb_tb.dut.u_core.u_channel_0.u_fetch.u_setting_gate.u_gate.u_gate_check.a_test_enable: MISMATCH plb_tb.dut.u_core.u_channel_0.u_fetch.u_setting_gate.u_gate.u_gate_check.a_test_enable: test enable at 1 while scan_en is 0

In the same copy, the main bench's runs on release 1.4 also failed the canceller's own assertion (``coefficients changed outside the update stage``), because the open gates let the coefficients load. Main's RTL passed both benches with that change. The copies were run from checkouts outside the repository, without the lock check, and the bench change was not kept.

Not covered
-----------

* Each state is captured once, so a gate is checked only in the enable that the two states give it. On release 1.4, 38 of 119 gates were seen both shut and open, 63 were seen shut alone and 18 open alone.
* Flops whose ``D`` is unknown are not predicted (132 to 206 bit reads in a run), most of them behind the memories' outputs, which start unknown in the kit's models.
* Release 1.5's release layout (variant base, from the release commit) has not been run. The base variant still held run f24's layout when this record was written.
* Only rising-edge flops are predicted. The script fails on a chain flop whose clock is inverted, and none of these layouts has one.
* The bench of the RTL does not exercise ``test_mode``, so ``a_test_enable`` cannot tell release 1.4's RTL from release 1.5's. The capture simulation of the netlist is what shows the difference.
