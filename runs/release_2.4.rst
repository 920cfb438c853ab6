Release 2.4: runs f71 to f74 and s39 to s40
===========================================

Release 2.4 is commit 81ee051. It mends one fault of release 2.3 (design review, row U3), takes the locked main testbench whose sample-rate check now counts whole picoseconds, and is a new implementation that keeps every timing margin of release 2.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (f68, sign-off s37/s38)
     - Release 2.4 (f72, sign-off s39/s40)
   * - ``func`` setup, slow corner, 8 ns / 10 ns
     - +0.801 / +2.082 ns
     - +1.012 / +2.164 ns
   * - ``bist`` setup at 10 ns (flow; sign-off)
     - +1.126; +1.132 ns
     - +1.151; +1.159 ns
   * - hold, fast corner, every mode
     - +0.130 ns
     - +0.130 ns
   * - core power at the workload, 100 / 125 MHz
     - 24.43 / 30.52 mW
     - 24.02 / 30.00 mW
   * - static IR drop, 100 / 125 MHz
     - 0.174% / 0.218%
     - 0.216% / 0.270%
   * - workload simulation with slow and fast SDF, both grades
     - fails the rate check at the slow corner
     - passes, 2.000 cycles a sample on both buses
   * - cells at synthesis (flow; sign-off), routed utilization
     - 39,028; 39,000, 56.8%
     - 39,095; 39,067, 56.9%

The figures of f72 are the flow's final timing and own checks, and those of f73 and f74 sign-off's recording runs on the same layout. Sign-off's release runs below read the same layout again. The static IR drop is the one sign-off figure that came out below release 2.3's. Its worst node moved from a canceller cluster in the middle of the core (2.61 mV on ``VSS`` at 8 ns) to one near the core's east edge (3.24 mV), with 0.5 mW less core power in all, and it stays well within the 1.6% of the requirements.

The mend
--------

Row U3. Release 2.3's loop declared a missing pulse only when its count of cycles from the expected second equalled the missing point, ``PPS_WINDOW`` plus ``PPS_MIN_WIDTH`` (at least 2). A smaller ``PPS_WINDOW`` or ``PPS_MIN_WIDTH`` that landed in a second with no pulse, after the new point and before the old one, left the count past the point, and the loop stayed locked with its 1PPS gone until the 35-bit count came round, about 340 s at 100 MHz. The loop now declares the pulse missing once the count is at or past the point (commit 6973921), so such a write puts it into holdover at the next edge, and the count comes back below the point a second at a time. Wherever the count reaches the point in the usual way the two compares agree. The other counts of the RTL that end at a bound a register sets (code length, slot length, message words, symbol epochs, the local second and the qualifier's width) already ended at or past the bound. The plan's holdover rule now says which window rules the second of the write.

The second testbench's new run ``pps_window_change``, written from the plan and the interface, lands ``PPS_WINDOW`` 100 at 500 edges into a second with no pulse (points at 110 and 2,010), and later ``PPS_MIN_WIDTH`` 10 at 600 edges in (points at 110 and 1,600), and checks ``irq``, ``STATUS``, ``REJECT_COUNT`` and ``LOOP_CORR`` in that second and the next two. On release 2.3's RTL it fails with 26 checks at 10 ns and at 8 ns: no ``irq`` after either write, ``LOCKED`` kept, and ``LOOP_CORR`` at the last update's proportional term (462,336 against ``LOOP_INTEG`` 3,584). The mended RTL passes at both periods, with ``irq`` 3 edges after each landing. Sign-off plants release 2.3's loop as a fault that the run must fail (``tests/faults/missing_at_point.patch``), and the patch of row U1's fault is made again against the mended file. The fault check passed 7 of 7 on the working tree at dfdcd0a.

The workload run with SDF
-------------------------

The locked main testbench now takes the span from its first to its last compared sample in whole picoseconds, its time precision, and fails a span longer than two periods a sample, so the fraction that the simulator's floating point added at the slow corner of release 2.3's layout no longer fails it. The rate probe that release 2.3 bound beside the bench printed spans and failed nothing, so it is removed (commit 4c1592c).

Choice of a new implementation
------------------------------

The mend replaces an equality compare with a magnitude compare of the same 35-bit count inside the discipline loop's synthesized logic, whose output also steers the count's adder and the loop's mode. An ECO would have to splice that logic by hand into release 2.3's routed netlist and prove it equivalent, while the flow builds the whole layout from the RTL in about four minutes and repeats it exactly at its fixed thread count. So the layout is a new implementation on release 2.0's die, pad ring, macro placement, power grid and spare corners, by release 2.3's flow with one change in the routed repair, and no ECO was made. The scripts of the ECOs of releases 1.1 to 1.3 and of release 1.6's change in metal stay in the tree and run at their own commits (README, section Releases).

The runs
--------

- f71 (6973921): the mended RTL on release 2.3's flow::

    eco_hold: repaired: setup 0.772 ns in slow, hold 0.130 ns in fast, setup -0.000 ns in shift_slow, hold 0.130 ns in shift_fast, setup -0.000 ns in capture_slow, hold 0.130 ns in capture_fast, setup 0.501 ns in bist_slow, hold 0.130 ns in bist_fast

  ``func`` came to +0.772 ns at 8 ns and +1.972 ns at 10 ns, both on ``dac_data[5]``, below release 2.3's +0.801 and +2.082 ns. Hold repair had put two ``sg13g2_dlygate4sd3_1`` cells (1.57 ns at the slow corner) between ``dac_data_q[5]`` and the test multiplexer ahead of its pad, and the routed repair's trim, which walks back from the pad through buffers alone, stops at the multiplexer, so the bit kept 0.398 ns of hold at the fast corner against the 0.25 ns it needs. ``pps_out`` came to +2.034 ns at 10 ns with 0.178 ns of hold, where the trim kept 0.15 ns and no single step of its delay cells fitted in the rest. Not taken.
- f72 (35ebe71): the trim also takes a DAC data bit's cells on the path from its functional register that lead to that pad alone, and every port keeps the routed repair's hold margin of 0.130 ns and the 7 ps that routing the repair's own cells has taken off a hold end, 0.137 ns in all. ``dac_data[5]`` went from 0.398 to 0.263 ns of hold and ``pps_out`` to 0.139 ns::

    dac_order: pps_out hold 0.334 to 0.139 ns at the fast corner, 1 delay cells shorter
    dac_order: dac_data[5] hold 0.398 to 0.263 ns at the fast corner, 1 delay cells shorter
    eco_hold: repaired: setup 1.012 ns in slow, hold 0.130 ns in fast, setup -0.000 ns in shift_slow, hold 0.130 ns in shift_fast, setup -0.000 ns in capture_slow, hold 0.130 ns in capture_fast, setup 0.501 ns in bist_slow, hold 0.130 ns in bist_fast

  Sign-off's structure, equivalence, crossing, RTL and electrical checks passed on it in the working tree, and every own check passed. This is the release's layout.

.. list-table::
   :header-rows: 1

   * - Run
     - ``func`` at 8 ns / 10 ns, ``bist``, hold
     - Limiting path
   * - f71
     - +0.772 / +1.972, +1.151, +0.130 ns
     - ``dac_data[5]`` through hold delay cells ahead of its test multiplexer
   * - f72
     - +1.012 / +2.164, +1.151, +0.130 ns
     - the loop's PI step into ``LOOP_INTEG`` at 8 ns; ``pps_out`` at 10 ns

Some figures of the own checks came out below release 2.3's on the new layout, each still inside its limit:

.. list-table::
   :header-rows: 1

   * - Own check figure
     - Release 2.3 (f68)
     - Release 2.4 (f72)
     - Limit
   * - hold with the GDS fill (a bound), fast corner
     - +0.124 ns
     - +0.119 ns, at a memory data pin (``wdata_q[0]`` into channel 0's code memory)
     - 0
   * - routed utilization
     - 56.8%
     - 56.9%
     - 57%
   * - ``reset_entry``: ``held_q[1]`` to the enables, setup at 8 ns / hold
     - +3.326 / +0.329 ns
     - +2.991 / +0.238 ns
     - 0
   * - ``spi_sclk`` synchronizer window before a ``clk`` edge
     - 1.65 to 0.51 ns
     - 1.37 to 0.35 ns
     - 1.8 to 0.3 ns

The others moved up: the clears of ``reset_entry`` settle by 12.4 ns (13.1 ns), ``dac_iq`` leads every DAC data bit by 0.140 ns at the fast corner and 0.417 ns at the slow corner (0.100 and 0.380 ns), and with the fill ``func`` keeps +2.089 ns at 10 ns and +0.889 ns at 8 ns (+1.969 and +0.756 ns).

The routed netlist with SDF
---------------------------

On f72 in the working tree, whose layout has the clean clone's checksums, ``make workload-sim`` compared 5,000 DAC and 5,000 cleaned samples with none differing in both grades at both corners, and every run passed the locked bench, the sample rate among its checks::

  [   557522.5 ns] workload: workload: 5000 DAC and 5000 cleaned samples compared, 0 and 0 differ, cleaned 20.0 cycles behind
  FIGURE dac_cycles_per_sample 2.000
  FIGURE clean_cycles_per_sample 2.000
  BENCH PASS
  workload_slow_1p08V_125C: 0 timing check violations from the start line at 404 ns on, 39 before it
  PASS: workload on the netlist at 8 ns

At 8 ns and the slow corner 18 timing check misses at data inputs of flops held in reset are set apart, and none at a clock gate; the fast corner and both corners at 10 ns have none. The memory test (``make bist-sim``, 10 ns, DONE 1, FAIL 0 and 10,630 cycles at both corners in both grades), ``DAC_SCALE`` writes (``make scale-sim``) at 8 ns and at 10 ns, scan capture through every clock gate (``make capture-sim``) and scan shift through every chain (own check ``scan_sim``) passed with slow and fast SDF.

Runs s39 and s40: the release on a clean clone
----------------------------------------------

A clean clone of dcf2f6e built the layout, release 1.0's rebuilt layout and the chip's GDS, and passed every own check::

  own check floorplan: PASS
  own check scan_chains: PASS
  own check scan_sim: PASS
  own check reset_x: PASS
  own check fill_timing_plb: PASS
  own check fill_timing_plb125: PASS
  own check sync_window: PASS
  own check dac_order: PASS
  own check reset_entry_plb: PASS
  own check reset_entry_plb125: PASS
  own check clock_gates: PASS
  own check unloaded: PASS
  own checks failed: none

Its final DEF has f72's checksum. Commit 81ee051 adds f73's and f74's figures to ``runs/signoff.csv`` and changes no file that the build reads. On the same build, brought forward to 81ee051, ``make signoff-grades SIGNOFF_FLAGS=--release`` ran both grades side by side in 29 minutes (s39 ``plb``, s40 ``plb125``)::

  PASS  coverage     3 of 3 items passed, 957 s
  PASS  gatesim      24 of 24 items passed, 998 s
  PASS  lvs          27 of 27 items passed, 1006 s
  PASS  mutants      2 of 2 items passed, 1252 s
  PASS  drc          3 of 3 items passed, 1720 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       7 of 7 items passed, 21 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS plb: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS plb125: 32 passed; not applicable: rebuilt, levels
  PASS timing_table: largest difference 0.008 ns against 0.025 ns

These are the verdicts of s40, alike in s39 but for the timing and power figures. Sign-off reads ``func`` +1.013 ns at 8 ns and +2.164 ns at 10 ns, ``bist`` +1.159 ns and hold +0.130 ns in every mode, core power 24.02 mW and 30.00 mW, a static IR drop of 0.216% and 0.270%, and a utilization of 55.4%. The mutant check leaves the four survivors of release 2.3 (26, 91, 105 and 110), 29 of 30 and 17 of 20, and the fault check holds seven planted faults, ``missing_at_point`` among them.

The hand-off views of both grades were made again on the clone (``make views views-check``): every view read back, and the Liberty views' port timing came within 0.009 ns of sign-off's in 240 port checks a grade::

  PASS views-ports: 240 port checks within 0.025 ns of sign-off, largest -0.009 ns (dac_data[10] hold at slow_1p08V_125C)
  PASS views-check

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 81ee051 in 561 s.
