Run t03: release 1.6's RTL placed at 8 ns
=========================================

Release 1.6's RTL (as in commit 2f93e77) was synthesized and placed with the constraints of commit a29c993, whose functional mode takes the 125 MHz grade's periods: `clk` and `rx_clk` at 8 ns, 0.3 ns of setup uncertainty and 5% OCV, scan flops and clock gates in place. The layout is the flow's new implementation (variant ``base``) on release 1.5's die, pad ring and macro placement. ``make trial-ends`` (commit 8f85d6e) listed every setup end below the flow's repair margin of 0.3 ns in ``func`` at the slow corner and grouped the ends by start and end. The placed layout was read with ideal clocks, as the flow's placement reads it. The same report after the clock tree and its repair (``make place`` and the flow's ``cts`` stage) used propagated clocks.

Synthesis at 8 ns gave 35,543 cells without buffers, 540,187 um2 and 5,122 registers (release 1.6's synthesis at 10 ns: 35,874 cells).

.. list-table:: Ends below +0.3 ns in ``func``, slow corner
   :header-rows: 1

   * - Group
     - Placed: ends
     - Placed: worst
     - After the tree: ends
     - After the tree: worst
     - Worst path (placed)
   * - Code reads
     - 256
     - -0.998 ns
     - 256
     - -1.005 ns
     - ``u_channel_0.u_code.u_macro/A_DOUT[26]`` to ``u_channel_0.u_fetch.host_rdata_q[26]``
   * - Collar compares
     - 18
     - -1.145 ns
     - 16
     - -1.139 ns
     - ``u_channel_1.u_code.u_macro/A_DOUT[30]`` to ``u_channel_1.u_code.u_collar.mismatch_q[3]``
   * - Scan inputs
     - 0
     -
     - 6
     - +0.068 ns
     - ``rx_data[3]`` to chain 3's first flop (after the tree)
   * - Output ports
     - 27
     - -1.383 ns
     - 6
     - +0.050 ns
     - ``u_canceller.g_tap[2].u_tap.product_carry[15]`` (a chain's last flop) to ``dac_data[0]``
   * - Combiner sum
     - 14
     - -0.077 ns
     - 6
     - +0.225 ns
     - ``u_combiner.scale_active_q[1][22]`` to ``u_combiner.total_q[11]``
   * - ``CODE_LEN`` to ``A_ADDR``
     - 0
     - +0.461 ns
     - 0
     -
     - ``u_regs.cfg_q[0][77]`` to ``u_channel_0.u_code.u_macro/A_ADDR[9]``
   * - Canceller
     - 3
     - -0.035 ns
     - 0
     -
     - ``g_tap[0].u_tap.product_sum[1]`` to ``u_canceller.sum_q[15]``
   * - Message and ramp reads
     - 32
     - -0.310 ns
     - 16
     - +0.105 ns
     - ``u_channel_0.u_msg.u_macro/A_DOUT[0]`` to ``u_regs.rdata_q[0]``
   * - Register fan-out
     - 19
     - -0.151 ns
     - 19
     - -0.161 ns
     - ``u_regs.phase_q`` to ``u_channel_3.u_carrier.theta_q[31]``
   * - Other
     - 2
     - +0.141 ns
     - 0
     -
     - ``u_discipline.epoch_to_rise_q[0]`` to ``u_discipline.error_q[31]``

All names above lie under ``u_core``. After the tree and its repair 276 ends still failed: the 256 code reads, 16 collar compares and 4 ends of the register fan-out.

The code reads and the collar compares are set by the 1024x32 macro, whose read data comes 7.25 to 7.55 ns after its clock at the slow corner. Buffering cannot mend them, and they need the RTL and constraint changes of review rows S2 and S3. The message and ramp reads come from the 256-word macros (5.0 to 5.6 ns), which meet 8 ns only with their data registered before any logic. ``phase_q`` is the sample phase that every channel reads, and its far loads fail on wire alone. The combiner's sum and the canceller's tap sum miss the repair margin at placement by 0.08 to 0.34 ns.

The output ports fail at placement only because ideal clocks leave out the forwarded clock's path through the clock pad, the tree and its output pad, which the data path shares. After the tree the worst DAC port keeps +0.050 ns, with two hold delay cells (1.38 ns) on the data and a weak driver at the pad. They are a matter of placement and repair, not of the RTL. The scan inputs show no miss before hold repair. Release 1.6 reached them with about 3.1 ns of delay cells against the tester's hold (review row S1).

``CODE_LEN`` to ``A_ADDR`` keeps +0.461 ns at placement, so it needs no change. The memory test at its 10 ns period (``TRIAL_ENDS_MODE=bist``, after the tree) has no end below the margin but the six scan inputs (+0.068 ns).

The RTL changes for the 125 MHz grade follow these groups: the two-cycle code read (S2), the collar compares' exception (S3), the scan input latches (S1), registered message and ramp reads, copies of ``phase_q`` for the far loads, and a shorter combiner sum and canceller tap sum within their cycles.

Reports: ``build/flow/reports/ihp-sg13g2/plb_chip/trials/ends_placed_margin`` and ``ends_tree_margin`` (``groups.txt``, ``ends.tsv``, ``worst_paths.rpt``). Not judged: hold, which is repaired after routing, and any port path with the real clock tree before routing.
