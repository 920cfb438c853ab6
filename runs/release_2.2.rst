Release 2.2: runs f50 to f54 and s33 to s34
===========================================

Release 2.2 is commit c480079. It carries release 2.1's function and review rows T1 to T5 on a new layout that keeps every timing margin of release 2.0 and passes the workload simulation of the routed netlist with slow and fast SDF in both speed grades, which release 2.1's layout (run f47) did not:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 (f47)
     - Release 2.2 (f52)
   * - ``func`` setup, slow corner, 8 ns / 10 ns
     - +0.391 / +1.555 ns
     - +0.700 / +1.741 ns
     - +0.724 / +1.830 ns
   * - ``bist`` setup at 10 ns
     - +0.835 ns
     - +0.714 ns
     - +0.926 ns (sign-off +0.933 ns)
   * - hold, fast corner, every mode
     - +0.089 ns
     - +0.076 ns
     - +0.102 ns
   * - ``make workload-sim`` with SDF, 10 ns / 8 ns
     - pass
     - fail / fail
     - pass / pass

The figures of f52 are the flow's final timing. Sign-off's release runs below read the same layout within 7 ps of them.

Choice of a new implementation
------------------------------

The changes are a kit delay cell in the forwarded clock driver, which sits on a leaf of the clock tree, and three changes of the layout's repair: the memory test's period, the routed hold margin and a routed step that sets the delay on the forwarded buses' ports. The flow builds the whole layout from the RTL in about five minutes and repeats it exactly at its fixed thread count, and the repair steps act on every port of three buses, so the layout is a new implementation from the RTL on release 2.0's die, pad ring, macro placement, power grid and spare corners, by the same flow as releases 2.0 and 2.1.

What release 2.1's layout showed
--------------------------------

The locked main testbench reacts to the DAC bus at the pins as its bits change. Two races of layout f47 made ``make workload-sim`` fail with SDF while it passed without delays:

- ``dac_data[2]`` rose 59 ps (fast corner) and 90 ps (slow corner) ahead of ``dac_iq`` as the first nonzero I word left, so the testbench took the word for a Q word and put a sample on the receive bus that the model does not have.
- At 10 ns and the fast corner, ``dac_clk`` rose 22 ps ahead of the point 2.5 ns behind ``clk`` at which the testbench changes its receive words, while the bus words came after it.

The new own check ``dac_order`` times the rise of each DAC data bit and of ``dac_iq`` from their functional registers, one corner a session, as sign-off extracts them. On f47 it fails as the simulation found, to the picosecond::

  dac_order: FAIL at the fast corner, 2 data bits rise less than 0.030 ns after dac_iq (least -0.059 ns)
  dac_order: FAIL at the slow corner, 1 data bits rise less than 0.030 ns after dac_iq (least -0.090 ns)

The margins of ``bist`` and hold followed the layout. Repair stops at its setup margin of 0.3 ns, and the memory reads that ``bist`` times in one cycle kept from 0.71 to 0.98 ns at 10 ns in runs f39 to f47. The routed hold repair of f47 reported 0.101 ns, and routing its buffers and the final extraction took the memory inputs to 0.076 ns.

The runs
--------

- f50 (commit 704c702): the forwarded clocks pass a ``dlygate4sd2`` ahead of their buffer; the layout's repair times the memory test at 9.35 ns (0.65 ns short of its period); the routed hold repair keeps 0.13 ns; and the routed repair put delay cells ahead of the DAC data pads whose rise led ``dac_iq``'s by less than 0.08 ns. In this layout ``dac_iq`` had 0.73 ns of hold at the fast corner against its margin of 0.1 ns, and the data bits rose up to 0.56 ns ahead of it. 28 delay cells left the least lead at +0.009 ns and took the flow's setup to -0.334 ns. Not taken.
- f51 (9755df3): the order repair first steps ``dac_iq``'s own delay cells down while its hold keeps 0.15 ns. Two cells gave a lead of 0.096 ns with no cell on the data, and ``bist`` came to +0.926 ns and hold to +0.102 ns, but ``func`` at 8 ns fell to +0.304 ns at ``pps_out``: every forwarded-bus port held 0.36 to 0.65 ns of hold at the fast corner against 0.1 ns, and the routed hold margin of 0.13 ns had put one more delay cell on ``pps_out`` and ``clean_data[10]``. At the slow corner each 0.1 ns of that delay costs about 0.25 ns of setup.
- f52 (f38369c): before the order repair, the delay cells of every forwarded-bus port step down while the port keeps 0.15 ns of hold at the fast corner, and the DAC data bits 0.25 ns, so that ``dac_iq`` can rise ahead of them. 40 cells became shorter, and the order repair needed no change::

    eco_hold: routed: hold 0.059 ns at the fast corner, setup 0.212 ns at the slow corner
    eco_hold: 40 delay cells shorter on the forwarded buses
    dac_order: least lead 0.088 ns, 0 data bits short, dac_iq hold 0.165 ns at the fast corner
    eco_hold: repaired: hold 0.129 ns at the fast corner, setup 0.559 ns at the slow corner

  The setup figures of the routed repair are those of the layout's own periods, with the memory test at 9.35 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - ``func`` at 8 ns, ``bist``, hold
     - DAC order, least lead (fast, slow)
     - Placed, projected, routed utilization
   * - f47 (release 2.1)
     - +0.700, +0.714, +0.076 ns
     - -0.059, -0.090 ns
     - 53.9 %, 56.3 %, 55.8 %
   * - f50
     - not taken (flow's setup -0.334 ns)
     - +0.009 ns at the fast corner
     - not taken
   * - f51
     - +0.304, +0.926, +0.102 ns
     - 0.096 ns in the repair
     - not taken
   * - f52
     - +0.724, +0.926, +0.102 ns
     - +0.085, +0.377 ns
     - 53.8 %, 56.2 %, 56.6 %

Synthesis of f52 gave 37,862 cells (sign-off counts 37,834). The ``spi_sclk`` window of f52 is 1.25 ns to 0.37 ns before a ``clk`` edge, within the interface's 1.8 ns to 0.3 ns.

The routed netlist with SDF
---------------------------

On f52, ``make workload-sim`` compared 5,000 DAC and 5,000 cleaned samples with none differing in both grades, at both corners. At 10 ns it passed. At 8 ns the slow corner's run had one timing check miss after its start line, at a clock gate in the cycle in which the core reset asserts::

  timed: violation at 429.683 ns: $setup plb_tb.dut.u_core.u_channel_1.u_interleaver.u_epoch_gate.u_gate, short by 6 ps, reference at 429.811 ns

The core reset asserts at a ``clk`` edge and reaches the flops through its tree within the cycle, so a flop cleared early can change the enable of a gate that the tree reaches later. The reset probe shows the gate's 8 flops (``epoch_q``) with ``RESET_B`` low from 427.3 to 427.7 ns on, past the next edges, so no flop can take a pulse that the gate's latch passes or drops. The simulation script now sets apart a miss at a clock gate whose flops are all held in reset from 1 ns before the miss to 10 ns after its edge, as it already did at a flop held in reset (commit d278cb7). The same line moved to 5029.7 ns, where the flops are out of reset, still fails the run::

  bad: 1 timing check violations after the start

Static timing does not follow a path through a flop's reset to its output, so the open items list such misses. The memory test (``make bist-sim``, 10 ns, DONE 1, FAIL 0 at both corners), ``DAC_SCALE`` writes (``make scale-sim`` at 8 ns and at 10 ns), scan capture through every clock gate (``make capture-sim``) and scan shift (own check ``scan_sim``) passed with slow and fast SDF on f52.

Runs f53 to f54 and s33 to s34: the release on a clean clone
-------------------------------------------------------------

A clean clone of d278cb7 built the layout, release 1.0's rebuilt layout and the chip's GDS, and passed every own check::

  own check floorplan: PASS
  own check scan_chains: PASS
  own check scan_sim: PASS
  own check reset_x: PASS
  own check fill_timing_plb: PASS
  own check fill_timing_plb125: PASS
  own check sync_window: PASS
  own check dac_order: PASS
  own check clock_gates: PASS
  own check unloaded: PASS
  own checks failed: none

Its final DEF and netlist of synthesis have f52's checksums. Runs f53 (``plb125``) and f54 (``plb``) recorded sign-off's figures there (11 checks pass in each grade).

Commit c480079 adds the recorded figures and the documents to d278cb7, and changes no file that the build reads but ``runs/signoff.csv``. On the same build, brought forward to c480079, ``make signoff-grades SIGNOFF_FLAGS=--release`` ran both grades side by side (s33 ``plb``, s34 ``plb125``). Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells. The verdicts of s34, alike in s33 but for the timing and power figures::

  PASS  coverage     3 of 3 items passed, 565 s
  PASS  gatesim      24 of 24 items passed, 969 s
  PASS  mutants      2 of 2 items passed, 1304 s
  PASS  lvs          27 of 27 items passed, 1420 s
  PASS  drc          3 of 3 items passed, 1775 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       5 of 5 items passed, 21 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS plb125: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS plb: 32 passed; not applicable: rebuilt, levels
  PASS timing_table: largest difference 0.007 ns against 0.025 ns

The mutant check leaves the four survivors of release 2.1 (26, 91, 105 and 110). In the clone ``make views views-check`` wrote the hand-off views of each grade and read them back::

  PASS views-ports: 240 port checks within 0.025 ns of sign-off, largest -0.010 ns (dac_data[10] hold at slow_1p08V_125C)
  PASS views-check

.. list-table:: Figures of s33 and s34
   :header-rows: 1

   * - Figure
     - 100 MHz (s33)
     - 125 MHz (s34)
   * - setup, slow corner, ``func``
     - +1.830 ns
     - +0.724 ns (the discipline loop's ``pps_out`` register)
   * - setup, slow corner, ``bist`` at 10 ns
     - +0.933 ns
     - +0.933 ns
   * - setup, ``shift`` and ``capture``
     - 0.000 ns (time borrowed at the scan input latches)
     - 0.000 ns
   * - hold, fast corner, every mode
     - +0.102 ns
     - +0.102 ns
   * - core power at the workload, typical corner
     - 24.24 mW
     - 30.29 mW (workload at 8 ns)
   * - power with the pads
     - 115.59 mW
     - 144.45 mW
   * - static IR drop at the workload
     - 0.192%
     - 0.240%
   * - utilization (sign-off's)
     - 55.2%
     - 55.2%
   * - cells at synthesis
     - 37,834
     - 37,834
   * - coverage by the main bench, lines and branches
     - 99.9%, 99.5%
     - 99.9%, 99.5%
   * - mutants by the main bench, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

Against release 2.0 every timing margin is larger: ``func`` (2.0: +1.555 and +0.391 ns), ``bist`` (+0.835 ns) and hold (+0.089 ns), with ``shift`` and ``capture`` at 0.000 ns in both. Core power is 0.58 mW (100 MHz) and 0.73 mW (125 MHz) above release 2.0's 23.66 and 29.56 mW, and 0.23 and 0.29 mW above release 2.1's. The static IR drop is 0.009 and 0.011 points above release 2.0's 0.183% and 0.229%, and the own check's routed utilization 56.6 % against release 2.0's 56.2 % (rebuilt as run f43), within its 57 %.
