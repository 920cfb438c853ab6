Run f10: release 1.3's RTL as a new implementation
====================================================

Release 1.4 is implemented anew from its RTL, with the die, pad ring, pinout,
floorplan, macro placement and power grid of the releases before it. Run f10
took release 1.3's RTL (commit e5bca80, with ``gates_open`` in the core) through
``make finish`` at commit f1aceb0, with the flow's settings as release 1.0 left
them, to give the figures that the changes of 1.4 start from. It took 136 s on
8 threads. Timing comes from ``make final-timing`` and power from sign-off's
power check (``signoff run signoff/plb.toml -D variant=base -D synth=1_2_yosys.v
--only power``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - f10
   * - Setup, slow corner, func and bist
     - +0.613 ns
   * - Hold, fast corner, every mode
     - +0.109 ns
   * - Core power at the workload (power_mw less pad_power_mw)
     - 38.716 mW (130.054 less 91.338)
   * - Clock tree buffers (``clkbuf_*``), their power
     - 973, 6.717 mW
   * - Hold buffers (``hold*``), their power
     - 1,103, 0.291 mW
   * - Repair buffers of placement (``rebuffer*``), their power
     - 5,749, 1.476 mW
   * - Registers, sequential power
     - 5,034, 18.133 mW
   * - Placed cells, wire
     - 44,394, 2.620 m

The clock tree of ``clk`` has 952 buffers on 13 levels and 113 mm of wire, and
its leaves aim at a slew of 84 ps at the slow corner, the tree builder's own
choice. Its latency runs from 1.88 ns to 2.51 ns.

Worst paths
-----------

The worst setup path at the slow corner is the scan input ``rx_data[7]`` into
the SCD pin of a discipline register, timed in ``func`` against its 10 ns
bound. Four delay cells of the shift mode's hold repair stand on it::

  Startpoint: rx_data[7] (input port clocked by rx_clk)
  Endpoint: u_core.u_discipline.u_multiplier.pending_q[6][18]$_DFFE_PN0P_
     0.7786    6.9930 v hold9708/X (sg13g2_dlygate4sd3_1)
     0.6295    7.6225 v hold9709/X (sg13g2_dlygate4sd3_1)
             0.6595   slack (MET)

The worst path of ``clk`` itself is a code memory read into its collar
(``u_channel_3.u_code.u_macro`` to ``mismatch_q[2]``, +0.797 ns), whose 7.68 ns
from the clock to ``A_DOUT`` leaves 1.3 ns for the compare. Both lie above the
0.3 ns margin, so no path needed a change of placement or buffering.

Hold buffers by the pins that they delay
----------------------------------------

Of the 1,103 hold buffers, 545 came at the clock tree stage, 270 at global
routing and 288 after routing. About 500 delay the inputs of the SRAMs
(325 at ``A_DIN``, 92 at ``A_BIST_ADDR``, 52 at ``A_ADDR``), whose hold time at
the fast corner is 0.337 ns against 0.14 ns for a flop. On
``u_channel_0.u_msg.u_macro/A_DIN[3]`` the macro's clock arrives at 0.767 ns,
the launching flop's at 0.739 ns, and the data needs 0.23 ns of delay cells to
meet the 0.1 ns margin. 158 delay scan inputs and 93 the output ports. Their
power is small (0.291 mW in all, 0.148 mW of it on the output ports), so they
count for cells rather than for power.

What was not run
----------------

Only sign-off's power check ran on this layout. The floorplan's utilization
was not measured.
