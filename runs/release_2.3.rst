Release 2.3: runs f55 to f70 and s35 to s38
===========================================

Release 2.3 is commit 69f0c36. It mends two faults of release 2.2 (design review, rows U1 and U2), documents three rules that release 2.2 left false or open (plan, sections Canceller and Discipline loop; interface, section Canceller coefficients), and is a new implementation that keeps every timing margin of release 2.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (f52, sign-off s33/s34)
     - Release 2.3 (f68)
   * - ``func`` setup, slow corner, 8 ns / 10 ns
     - +0.724 / +1.830 ns
     - +0.801 / +2.082 ns
   * - ``bist`` setup at 10 ns
     - +0.926 ns (sign-off +0.933 ns)
     - +1.126 ns
   * - hold, fast corner, every mode
     - +0.102 ns
     - +0.130 ns
   * - core reset entry at the memory pins (own check ``reset_entry``)
     - fails at the slow corner: 9 of 11 ports at 10 ns, 11 of 11 at 8 ns, worst -5.055 ns
     - passes in both grades; every port's enables held low from the asserting edge
   * - cells at synthesis, routed utilization
     - 37,862, 56.6%
     - 39,028, 56.8%

The figures of f68 are the flow's final timing. Sign-off's release runs below read the same layout.

The mends
---------

Row U1. With ``PPS_WINDOW`` 0 a locked loop rejected every other pulse on the expected second and never went into holdover: an accepted pulse closed the late side of the window until the early side opened at ``SEC_CYCLES`` − ``PPS_WINDOW``, which the local second never reaches for a window of 0, nor for a window wider than the second, whose early edge wrapped modulo 2^32, and the missing point, taken on the local second, was never reached once ``PPS_WINDOW`` + ``PPS_MIN_WIDTH`` came to ``SEC_CYCLES``. The loop now counts the cycles from the expected second (commits 3f1f175 and 8713eea). The second testbench's new runs ``pps_window`` and ``pps_window_wide``, written from the plan and the interface, fail on release 2.2's RTL with 23 and 26 mismatches, and pass on the mended RTL at 10 ns and 8 ns. Sign-off plants release 2.2's loop as a fault that ``pps_window`` must fail (``tests/faults/window_closed.patch``); on a copy of the tree with it applied the run gave 24 mismatch lines and ``bench-runs: FAIL``.

Row U2. The own check ``reset_entry`` times every path from the ``clk`` edge at which the core reset asserts (``held_q[1]`` of its synchronizer) through the reset tree, the registers' clears and the logic to the functional pins of the eleven memory ports, with the clear arcs timed, one corner a session. On release 2.2's layout (f52) it fails at the slow corner in both grades (the first line and the 8 ns verdict from the check as it stands at 8ba7832, the 10 ns verdict from its first form at 09ce8d6)::

  reset_entry: slow corner, u_core.u_channel_3.u_code.u_macro A: setup at edge X + 1, clears -5.055 ns (arrival 15.327 ns at u_core.u_channel_3.u_code.u_macro/A_ADDR[9]), held_q[1] to the enables none ns, FAIL
  reset_entry: FAIL at the slow corner, period 8.0 ns, 11 of 11 memory ports
  reset_entry: FAIL at the slow corner, period 10.0 ns, 9 of 11 memory ports

and passes at the fast corner with at least 1.381 ns of hold. A mend was needed: the clears reach the pins up to 13 ns after the edge, so no layout could time them within a cycle. Every memory wrapper now passes its enables only while the core reset synchronizer's output is high, repeated for the memories by a kit OR gate of its own (``u_access``) of the synchronizer's second stage and last flop. ``held_q[1]`` takes it low at the asserting edge through a path timed as any other, and ``stage2_q`` takes it high at the release. The first form of the mend, a register of its own (``access_q``, commit 9028df1), took its data from the synchronizer's first stage, which sign-off's crossing check refuses (run s35); the gate adds no flop (commits 953a480 and c96f690). On f68 every port is held in both grades, ``held_q[1]``'s paths to the enables keep +3.326 ns of setup at 8 ns and +0.329 ns of hold, the clears settle 13.1 ns after the edge at the latest, well inside the 11 periods that the shortest reset holds the enables low at 8 ns, and the clears' hold at the asserting edge is +0.329 ns.

Choice of a new implementation
------------------------------

The mends change the discipline loop's window logic (about 1,050 more cells at synthesis) and add a gate of the reset synchronizer and an enable gate at each of the ten memories across four units, and the flow builds the whole layout from the RTL in about ten minutes and repeats it exactly at its fixed thread count. So the layout is a new implementation from the RTL on release 2.0's die, pad ring, macro placement, power grid and spare corners, by the same flow, and no ECO was made. The scripts of the ECOs of releases 1.1 to 1.3 and of release 1.6's change in metal stay in the tree and run at their own commits (README, section Releases).

The runs
--------

- f55 (commit 09ce8d6): the mended RTL on release 2.2's flow. ``func`` +0.868 ns at 8 ns; ``reset_entry`` passes. ``bist`` came to +0.838 ns: a code memory's read into its collar, where the memory's clock came 0.27 ns after the compare registers'. Hold came to +0.097 ns at a memory BIST pin, where the routed repair had reported 0.130 ns from the layout session's own extraction. Not taken.
- f56: the routed repair on sign-off's extraction (hold +0.123 ns) and the memory test built at 9.2 ns in place of 9.35 ns. ``bist`` stayed at +0.843 ns, because the memory's 7.7 ns access leaves repair little to change, and ``func`` at 8 ns fell to +0.366 ns on the new count's next value, a subtract and an increment in series. Not taken.
- f57 (8713eea, and the memory clock step): the count moves in one add, from a copy of ``SEC_CYCLES`` − 1 in the register map; the memories' clock pins move onto the net ahead of the last buffer that the tree builder gives each memory alone (10 buffers). ``bist`` +1.000 ns. ``func`` at 8 ns came to +0.347 ns: hold repair had put 2.3 ns of delay cells into the core reset tree for the scan modes' removal of ``rst_n``, where the functional release passes too. Not taken.
- f58: the core reset tree's nets kept from repair after the clock tree. ``func`` +0.805 / +1.805 ns, both on the receive inputs, which hold repair had left 0.30 to 0.42 ns of hold at the fast corner in the scan modes; 1.805 ns is below release 2.2's 1.830 ns. Not taken.
- f59 and f60: the receive inputs' delay cells step down while each keeps 0.2 ns of hold in every scene of the fast corner, first along single-load chains from the pad (3 cells), then along each input's path of least hold (6 cells). f60 came to +0.835 / +1.993 ns, but removal of the tester's ``rst_n`` in shift and capture to -0.079 ns: repair before routing had estimated it met, the routed repair timed the layout constraints alone, and the layout constraints bound ``rst_n`` through the reset muxes' test inputs as an asynchronous input, which left no room for delay ahead of the muxes. Not taken.
- f61 (5e6c702): the layout constraints leave out ``rst_n`` through the reset muxes' test inputs, which the scan modes time against ``clk``, and the routed repair times the scan modes and the memory test beside the layout constraints, each scene with the routed parasitics::

    eco_hold: routed: setup -0.090 ns in slow, hold 0.052 ns in fast, ... setup 0.255 ns in bist_slow, hold 0.052 ns in bist_fast
    eco_hold: repaired: setup 0.790 ns in slow, hold 0.130 ns in fast, ... hold 0.130 ns in capture_fast, setup 0.249 ns in bist_slow, hold 0.130 ns in bist_fast

  Every margin held and every own check passed on a clean clone (f62 and f63 recorded sign-off's figures there), but the release run s35 stopped at sign-off's crossing check: the access register took its data from ``stage1_q``, the first stage of ``rst_n``'s release synchronizer, which must feed the second stage alone.
- f64 (8ba7832): the enables gated by the synchronizer's output net. ``bist`` +0.876 ns: channel 1's code memory read into its fetch registers, the memory's clock still 0.16 ns after theirs with one buffer level taken out. Not taken.
- f65: the memory clock pins move ahead of one more buffer, which keeps its other loads. ``bist`` +1.020 ns, but the routed utilization came to 57.3%, above the own check's 57%. f66, with the memory test built 0.65 ns short again, came to 57.4% (``bist`` +0.996 ns). The output net of the synchronizer, which now led both the reset tree and the enables across the core, had grown the repairs: f61, with a register of its own, had 56.9%. Not taken.
- f67 (720affc): a kit OR gate of its own drives the enables. Utilization 56.7%, and every margin above release 2.2's, but sign-off's electrical check (run in the working tree) found the buffer ahead of channel 1's memories at 10 loads, above its fanout of 8, since their clock pins had moved onto its net. Not taken.
- f68 (7dbed90): the memory clock pins move onto a net only while it keeps 8 loads. 13 receive delay cells became shorter ahead of routing, and 10 memory clock buffers were taken out::

    eco_hold: repaired: setup 0.801 ns in slow, hold 0.130 ns in fast, setup -0.000 ns in shift_slow, hold 0.130 ns in shift_fast, setup -0.000 ns in capture_slow, hold 0.130 ns in capture_fast, setup 0.476 ns in bist_slow, hold 0.130 ns in bist_fast

  Sign-off's structure, equivalence, crossing and electrical checks passed on it in the working tree. This is the release's layout.

.. list-table::
   :header-rows: 1

   * - Run
     - ``func`` at 8 ns / 10 ns, ``bist``, hold
     - Limiting path
   * - f55
     - +0.868 / +2.050, +0.838, +0.097 ns
     - memory read to its collar; a memory BIST pin's hold
   * - f56
     - +0.366 / +2.022, +0.843, +0.123 ns
     - the loop's new count
   * - f57
     - +0.347 / +1.453, +1.000, +0.128 ns
     - reset release through delay cells in the tree
   * - f58
     - +0.805 / +1.805, +1.034, +0.130 ns
     - receive inputs
   * - f60
     - +0.835 / +1.993, +1.032, -0.079 ns
     - removal of the tester's ``rst_n``
   * - f61
     - +0.790 / +2.050, +1.065, +0.130 ns
     - the loop's window compare at 8 ns; ``clean_data[2]`` at 10 ns (crossing check fails, s35)
   * - f64
     - +0.857 / +1.857, +0.876, +0.125 ns
     - memory read to its fetch registers
   * - f65
     - +0.966 / +2.162, +1.020, +0.127 ns
     - routed utilization 57.3%
   * - f67
     - +0.764 / +1.988, +1.139, +0.121 ns
     - fanout of 10 at a clock buffer (electrical check)
   * - f68
     - +0.801 / +2.082, +1.126, +0.130 ns
     - the loop's PI step into LOOP_CORR at 8 ns; ``pps_out`` at 10 ns

The routed netlist with SDF
---------------------------

On f68 (``make workload-sim``, ``bist-sim``, ``scale-sim``, ``capture-sim`` and ``scan-sim`` in the working tree, whose layout has the clean clone's checksums), the memory test (10 ns, DONE 1, FAIL 0 and 10,630 cycles at both corners), ``DAC_SCALE`` writes at 8 ns and at 10 ns, scan capture through every clock gate and scan shift through every chain passed with slow and fast SDF.

``make workload-sim`` compared 5,000 DAC and 5,000 cleaned samples with none differing in both grades at both corners, with no timing check miss after the start line (at 8 ns and the slow corner 17 misses at flops held in reset are set apart, and none at a clock gate). It passed at the fast corner and failed at the slow corner in both grades, on the locked bench's sample-rate check alone::

  MISMATCH workload: sample rate: 2.000 and 2.000 cycles per sample, the buses carry one every 2 (at 557522.5 ns)

The bench takes the rate from the real times of its first and last compared samples and fails it above 2.0. At the slow corner the forwarded clocks' falls carry a fraction of a picosecond in the simulator's time, so at 8 ns 542038.761 − 462054.761 ns gives 79984.00000000006 ns in double precision and a rate of 2.0000000000000018. Release 2.2's layout passed the same check with other fractions. The rate probe that the script now binds beside the bench (commits 0051ca8 and ec20ca0) shows the buses exact in whole picoseconds::

  workload_slow_1p08V_125C: RATE dac: 5000 samples from 462054.761 to 542038.761 ns, 79984000 ps, 0 falls of dac_clk off the period after the start
  workload_slow_1p08V_125C: RATE picoseconds for two periods a sample: 79984000

At 10 ns the spans are 99,980,000 ps at both corners. The run stays a listed miss (open items), since the bench is locked.

Runs f69 to f70 and s36 to s38: the release on a clean clone
-------------------------------------------------------------

A clean clone of 7dbed90 built the layout, release 1.0's rebuilt layout and the chip's GDS, and passed every own check::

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

Its final DEF has f68's checksum. With the fill, ``func`` keeps +1.969 ns at 10 ns and +0.756 ns at 8 ns and hold +0.124 ns. The ``spi_sclk`` window is 1.65 ns to 0.51 ns before a ``clk`` edge, within the interface's 1.8 ns to 0.3 ns. Runs f69 (``plb125``) and f70 (``plb``) recorded sign-off's figures there (11 checks pass in each grade), and commit 091f9c5 adds them to ``runs/signoff.csv``.

The first release run on that commit (s36) failed sign-off's fault check alone, 31 checks passing in ``plb``: the patch of the planted fault of row U1 had been made against the first form of the mend and no longer applied. Commit 69f0c36 makes it again against the present loop; on a patched copy ``pps_window`` fails with 24 mismatch lines. On the same build, brought forward to 69f0c36, ``make signoff-grades SIGNOFF_FLAGS=--release`` ran both grades side by side (s37 ``plb``, s38 ``plb125``)::

  PASS  coverage     3 of 3 items passed, 168 s
  PASS  gatesim      24 of 24 items passed, 896 s
  PASS  lvs          27 of 27 items passed, 1024 s
  PASS  mutants      2 of 2 items passed, 1170 s
  PASS  drc          3 of 3 items passed, 1983 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       6 of 6 items passed, 25 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS plb125: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS plb: 32 passed; not applicable: rebuilt, levels
  PASS timing_table: largest difference 0.006 ns against 0.025 ns

These are the verdicts of s38, alike in s37 but for the timing and power figures. Sign-off reads ``func`` +0.801 ns at 8 ns and +2.082 ns at 10 ns, ``bist`` +1.132 ns and hold +0.130 ns in every mode, core power 24.43 mW and 30.52 mW, and a static IR drop of 0.174% and 0.218%. The mutant check leaves the four survivors of release 2.2 (26, 91, 105 and 110), 29 of 30 and 17 of 20, and the fault check now holds six planted faults, ``window_closed`` among them.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 7dbed90 in 592 s. The hand-off views (``make views views-check``) were not made again for release 2.3.
