Run f20: the merged RTL of release 1.4
=======================================

The second part of 1.4's RTL (merged at 5ce21c2) holds each memory's enables
low in every cycle that does not use it, clocks the memory test only from a
test's start to its end, keeps each channel's last ramp table entry, and adds
clock gates to the discipline loop. Run f20 took it through ``make finish``
with the settings of run f13, and timed and powered the result as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - f13 (853607f)
     - f20 (5ce21c2)
   * - Setup, slow corner, func and bist
     - +0.622 ns
     - +0.378 ns
   * - Hold, fast corner
     - +0.093 ns
     - +0.092 ns
   * - Core power
     - 29.612 mW
     - 22.171 mW
   * - Clock tree buffers, power
     - 1,015, 3.635 mW
     - 1,183, 2.870 mW
   * - Tree wire of clk, latency at the slow corner
     - 126.7 mm, 2.05 to 2.63 ns
     - 145.9 mm, 2.21 to 2.79 ns
   * - Clock gates on clk, sinks behind them
     - 80, 2,829
     - 103, 3,782
   * - Hold buffers, power
     - 694, 0.270 mW
     - 834, 0.300 mW
   * - Sequential and memory power
     - 12.125 mW, 4.810 mW
     - 8.556 mW, 1.592 mW
   * - Placed cells, wire
     - 43,598, 2.579 m
     - 42,980, 2.681 m

The tree ahead of any gate now drives 1,087 sinks with 317 buffers and takes
2.37 mW, and the 776 buffers behind the gates take 0.30 mW.

Worst path
----------

The worst setup path is again a scan input, ``rx_data[7]`` into the SCD pin of
the first flop of chain 7, against its 10 ns bound in ``func``::

  Startpoint: rx_data[7] (input port clocked by rx_clk)
  Endpoint: u_core.u_channel_2.u_fetch.last_word_q[3]$_DFF_PN0_
     0.9318    6.1781 v u_pad_rx_data_7/p2c (sg13g2_IOPadIn)
     0.9182    7.0963 v scan_buffer_7_0/X (sg13g2_dlygate4sd2_1)
     0.9584    8.0548 v hold9519/X (sg13g2_dlygate4sd3_1)
     0.6282    8.6830 v hold9520/X (sg13g2_dlygate4sd3_1)
     0.6326    9.3156 v hold9521/X (sg13g2_dlygate4sd3_1)
             0.3782   slack (MET)

The delay cells serve the hold of the same path in ``shift``, where the tester
drives the pin on ``clk``. Routed, that hold has +0.408 ns at the fast corner
and +1.101 ns at the slow corner, 0.3 ns more than the 0.1 ns margin. The
estimate after the tree reads +0.410 ns as well, so the delay is not an error
of the estimate. The hold repair before routing pads ends that meet the margin
narrowly, and this branch got the padding. With the GDS fill in the extraction
the four delay cells lose 0.29 ns more, and the fill bound is +0.088 ns (own
check fill_timing of run f21, which rebuilt the same layout, 42,980 cells and
2.681 m of wire)::

  fill_timing: func setup +0.378 ns without fill, +0.088 ns bound; hold +0.092 ns without fill, +0.086 ns bound

Trials
------

Each ran from f20's placement, the tree trials to the tree and its repair with
the quick power figure (estimated wires, f20's activity), and f22 through the
whole flow with sign-off's power check.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from f20
     - Tree power
     - Core power
     - Setup
     - Hold buffers
   * - y0
     - none
     - 3.154 mW
     - 22.695 mW
     - +0.804 ns (after the tree)
     - 657
   * - y1
     - tree balanced without the gates' and sinks' own delay
     - 2.754 mW
     - 22.997 mW
     - +1.114 ns (skew 1.68 ns)
     - 966
   * - y2
     - tree buffers at most 400 um apart
     - 3.114 mW
     - 22.718 mW
     - +0.839 ns
     - 648
   * - y3
     - tree buffers of drive 16 alone
     - 3.549 mW
     - 23.107 mW
     - +0.826 ns
     - 680
   * - f22
     - the hold repairs before routing mend only missed ends as well
     - 2.869 mW
     - 22.178 mW
     - +0.464 ns (routed)
     - 781

No tree trial gains beyond the noise. In f22 the scan input of chain 7 keeps
+0.968 ns, the worst setup path is another scan input (``rx_data[5]``,
+0.464 ns) and the fill bound for setup rises to +0.387 ns. Hold falls to
+0.053 ns at sign-off's extraction, on ``rx_data[2]`` into the receive FIFO,
although the repair after routing read +0.102 ns in the layout tool's own
extraction, and the fill bound for hold falls to +0.019 ns. Hold cannot be
mended by a slower clock, so f20's padding was kept, and f22 was not.

What was not run
----------------

The trials were not signed off. The whole sign-off of f20's settings is run
f21.
