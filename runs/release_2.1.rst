Release 2.1: runs f39 to f49 and s27 to s32
===========================================

Release 2.1 is commit 20b5c1e. It mends four faults of release 2.0 and brings two exception reasons to the RTL (design review, rows T1 to T5), and it is one new layout, signed off in both speed grades: 100 MHz with ``signoff/plb.toml`` and 125 MHz with ``signoff/plb125.toml``.

Choice of a new implementation
------------------------------

The mends reach the root of the core reset tree, which every flop of the ``clk`` domain hangs on (T4), the code fetch of all four channels (T3), the delta multiplier (T2) and the canceller's coefficient write strobe (T1). An ECO with placement on release 2.0's layout would have to rebuild the reset tree and replace logic in four channels, while the flow builds the whole layout from the RTL in about five minutes and repeats it exactly at a fixed thread count. The layout is therefore a new implementation from the RTL at the 125 MHz grade's periods, on release 2.0's die, pad ring, macro placement and power grid, with the spare groups at release 1.5's corners, by the same flow as release 2.0.

What the first layouts showed
-----------------------------

Run f39 placed and routed the first form of the mends: a 24-bit register of the correction in each carrier NCO (96 flops), a read of the code fetch that followed a forecast of the chip's next step from a three-operand carry in each code NCO, and a core reset held for one edge. Timing closed (``func`` +0.537 ns at 8 ns, ``bist`` +0.984 ns), but two own checks failed::

  check_floorplan: FAIL  utilization 57.6 % of the routed layout, 52.0 +- 5.0 % wanted
  FAIL sync-window: outside the stated 1.8 ns before to -0.4 ns after
  window: spi_sclk edge from 1.3 ns before to -0.3 ns after a clk edge

and CI's check of the placed layout projected 58.4 %. Release 2.0 rebuilt from its commit (run f43) gives 54.1 % placed, 56.9 % projected and 56.2 % routed, so the check had 0.1 % of room, and the mends took more. Synthesis of the first form gave 580.3 thousand um2 against release 2.0's 569.0 thousand, about 4,100 um2 more in each channel. The window is a property of the layout: the fast corner's pad and wire to the ``spi_sclk`` synchronizer's first flop, against the clock's arrival there.

The fixes went into the RTL, each judged on the next layout:

- The shared multiplier shows the carrier deltas two cycles after the code deltas, which aligns a change as the 96 flops did, with two flops (run f40; ``delta_align`` sees every change at the same first samples).
- A kit delay cell ahead of the ``spi_sclk`` synchronizer, kept as written by layout (run f41): the window became 1.60 ns before at the slow corner to 0.49 ns before at the fast corner.
- The forecast was taken from the NCO's own first-cycle sum (run f41), which still left 57.2 % routed, and then replaced by a refill without any forecast: the fetch reads the word after the chip's word first and the chip's own word next, unless the chip has crossed, so both words are in hand from the sample after the second read (run f42). The channels came back to release 2.0's size.
- The core reset's hold became two flops, so that a metastable sample of the asynchronous fall never reaches the reset tree. The RTL assertions take an unknown reset as reset, since the hold flops are unknown for two edges at power-up in four-state simulation.

Runs f44 and f45 recorded sign-off's figures of layout f42, and a clean clone built the same layout (its final DEF and netlist of synthesis have f42's checksums) and passed every own check. The release runs on it, s27 (``plb``) and s28 (``plb125``) at commit 265e83a, passed 31 checks each and failed one::

  FAIL  gatesim      22 of 24 items passed, 1207 s
        fail synth/test=pps: fails from seed2, ones: BENCH FAIL, after: MISMATCH pps: pps_out rose at cycle 1, in acquisition (at 273545.0 ns)
        fail final/test=pps: fails from seed2, seed3, ones: ...

Sign-off simulates the netlists from random and all-ones flop states. With the core reset held for two edges after ``rst_n`` falls, those states ran for two edges at power-up, and ``pps_out`` could rise. The registers at ``pps_out``, ``irq``, ``spi_miso`` and the cleaned bus drive no memory, so they now take the synchronizer's last stage directly and clear as soon as ``rst_n`` falls (run f46). On f46 sign-off's gate-level check passed 24 of 24 in a recording run.

CI on that commit then failed in sign-off's coverage of the main bench's extra runs, whose locked check holds the code fetch's prefetch strobe low from the first ``clk`` edge in reset::

  error run: run test=channels of plb_tb does not pass: %Error: plb_macro_checks.sv:64: Assertion failed in ...u_prefetch_check.a_reset

The run ``channels`` cuts a run by ``rst_n`` during a code fetch. The prefetch register's clock gate now shuts as soon as ``rst_n`` falls (run f47), and the project's power check, which follows each code read to the register that takes it, follows the current word's gate too, since a refill's second read is taken by the current word alone.

The projection of CI's floorplan check multiplied the placed utilization by release 1.0's growth to routing, 5.1 %, from the flow of its day at 10 ns. Synthesis of f46, which differs from f42 by a few cells of RTL, came out 4.4 thousand um2 larger with the same operators, and its placement projected 57.2 %. The layouts built with the present flow at 8 ns grew by 2.9 % to 4.4 % (release 2.0 by 3.9 %), so the check now takes 4.4 %: f46 projects 56.8 % against 56.7 % routed, and f39's placement still fails at 57.9 %.

The window of the ``spi_sclk`` synchronizer moves with each layout, because the clock's arrival at the first flop and the wire from the pad to it move. On f47 it ends 0.34 ns before a ``clk`` edge at the fast corner with the delay cell in place, where f41, f42 and f46 ended it 0.4 ns or more before::

  sync_window: fast data 0.950 to 1.050 ns, clock 0.646 to 0.714 ns, setup 0.128 ns, hold -0.099 ns
  window: spi_sclk edge from 1.3 ns before to -0.3 ns after a clk edge

The interface now states the window as 1.8 ns to 0.3 ns before a ``clk`` edge, and the own check holds the layout to it. Releases 1.2 to 2.0 lay within 1.8 ns to 0.4 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis (um2)
     - Placed, projected, routed utilization
     - ``spi_sclk`` window (ns before)
     - ``func`` setup at 8 ns, ``bist``, hold
   * - f43 (release 2.0 rebuilt)
     - 569,043
     - 54.1 %, 56.9 %, 56.2 %
     - 1.5 to 0.4 (release 2.0's record)
     - +0.391, +0.835, +0.089 ns (release 2.0's record)
   * - f39
     - 580,297
     - 55.5 %, 58.4 %, 57.6 %
     - 1.3 to 0.3
     - +0.537, +0.984, +0.087 ns
   * - f40
     - 579,989
     - 55.3 %, 58.1 %, 56.9 %
     - to 0.3
     - +0.342, +0.784, +0.089 ns
   * - f41
     - 576,250
     - 54.8 %, 57.7 %, 57.2 %
     - 1.60 to 0.49
     - not taken
   * - f42
     - 564,075
     - 53.8 %, 56.6 %, 56.1 %
     - within 1.8 to 0.4
     - +0.584, +0.874, +0.097 ns
   * - f46
     - 568,474
     - 54.4 %, 57.2 % (56.8 % at 4.4 %), 56.7 %
     - within 1.8 to 0.4
     - +0.461, +0.459, +0.087 ns
   * - f47
     - 562,301
     - 53.9 %, 56.3 %, 55.8 %
     - 1.28 to 0.34
     - +0.700, +0.714, +0.076 ns

The projections of f39 to f46 are those of the check at 5.1 %, and f47's is at 4.4 %.

The faults and their tests
--------------------------

Each fault has a run of an own testbench that fails on release 2.0's RTL and passes on release 2.1's, and sign-off plants release 2.0's file as a fault that the run must fail, through ``make bench-runs`` (``tests/faults``). Release 1.6's fetch of review row S2 is planted again from the new fetch.

.. list-table::
   :header-rows: 1

   * - Row
     - Run
     - On release 2.0's RTL
   * - T1
     - ``coef_write`` (second bench), ``register_landing`` at both placements (timing bench)
     - 9 cleaned samples torn at each period, I word from the old value and Q word from the new; coefficients land at edge 6 where edge 7 is due
   * - T2
     - ``delta_align`` (second bench)
     - chip flips on the wrong side of the carrier's wrap at samples 1,286, 2,375 and 4,854
   * - T3
     - ``code_refetch``, ``code_refetch_rates``, ``code_refetch_rates2`` (second bench)
     - sample *n* + 3 from the wrong word, 4 times in ``code_refetch`` and 3 times in each of the others
   * - T4
     - ``reset_access`` and the port check bound in every run (timing bench)
     - 16 port changes between ``clk`` edges at the three cut resets

While the documents were brought to the chip, a simulation of the main testbench's ``slips`` run with the counters watched showed a slip counted at the edge after the take that slips and ``irq`` one edge later, so a clearing write that lands at the edge at which ``irq`` first shows the slip loses its count. The interface states that edge.

Runs s29 to s32: the release on a clean clone
---------------------------------------------

A clean clone of 09c8b03 built the layout, release 1.0's rebuilt layout and the chip's GDS, and passed every own check::

  own check floorplan: PASS        (55.8 % of the routed layout)
  own check sync_window: PASS      (1.3 ns to 0.34 ns before a clk edge)
  own checks failed: none

Its final DEF and netlist of synthesis have f47's checksums. Runs f48 and f49 recorded sign-off's figures there (11 checks pass in each grade), and the clone was brought forward to 123a0c2, whose only change to a file that the build reads is ``runs/signoff.csv``.

The release runs s29 (``plb``) and s30 (``plb125``) passed 31 checks each and could not run two planted faults, because the code fetch had gained a port after their patches were made::

  ERROR faults       3 of 5 items passed, 13 s
        error refetch_late: patch exited with 1: 1 out of 6 hunks FAILED

Commit 20b5c1e makes every planted fault again from the final RTL, and each was seen to build and fail its run on ``MISMATCH`` lines. On the same build, brought forward to 20b5c1e, ``make signoff-grades SIGNOFF_FLAGS=--release`` ran both grades side by side (s31 and s32). Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells. The verdicts of s32, alike in s31 but for the timing and power figures::

  PASS  coverage     3 of 3 items passed, 252 s
  PASS  gatesim      24 of 24 items passed, 1032 s
  PASS  mutants      2 of 2 items passed, 1403 s
  PASS  lvs          27 of 27 items passed, 1502 s
  PASS  drc          3 of 3 items passed, 1986 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       5 of 5 items passed, 28 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS plb125: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS plb: 32 passed; not applicable: rebuilt, levels
  PASS timing_table: largest difference 0.005 ns against 0.025 ns

s30 was still running when the clone was brought forward to 20b5c1e, and it ended in SIGNOFF PASS with its faults check reading the new patches. Because the tree changed under it, it is not taken as a release run, and s32 ran the 125 MHz grade again.

.. list-table:: Figures of s31 and s32
   :header-rows: 1

   * - Figure
     - 100 MHz (s31)
     - 125 MHz (s32)
   * - setup, slow corner, ``func``
     - +1.741 ns
     - +0.700 ns (the DAC bus port)
   * - setup, slow corner, ``bist`` at 10 ns
     - +0.714 ns
     - +0.714 ns
   * - setup, ``shift`` and ``capture``
     - 0.000 ns (time borrowed at the scan input latches)
     - 0.000 ns
   * - hold, fast corner, every mode
     - +0.076 ns
     - +0.076 ns
   * - core power at the workload, typical corner
     - 24.01 mW
     - 30.00 mW (workload at 8 ns)
   * - power with the pads
     - 115.37 mW
     - 144.18 mW
   * - static IR drop at the workload
     - 0.189%
     - 0.237%
   * - utilization (sign-off's)
     - 54.9%
     - 54.9%
   * - cells at synthesis
     - 38,108
     - 38,108
   * - coverage by the main bench, lines and branches
     - 99.9%, 99.5%
     - 99.9%, 99.5%
   * - mutants by the main bench, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

Against release 2.0 the ``func`` setup margins are larger in both grades (2.0: +1.555 and +0.391 ns), while ``bist`` at 10 ns (2.0: +0.835 ns) and hold (2.0: +0.089 ns) are smaller, and core power is 0.3 to 0.4 mW higher (2.0: 23.66 and 29.56 mW). The worst ``bist`` path is a code read into the fetch's current word, which ``bist`` times in one cycle.

Simulations of the routed netlist in the release clone
------------------------------------------------------

Each run used the final netlist and the SDF of its mode and corner, written from the final timing's extraction, with no pulse limit at the two forwarded clock pads (open items).

.. list-table::
   :header-rows: 1

   * - Run
     - Period
     - Result
   * - ``make workload-sim`` (main bench's workload), no delay, slow and fast SDF
     - 8 ns and 10 ns
     - no delay: pass, 5,000 DAC and 5,000 cleaned samples, 0 differ, 20.0 cycles behind. Slow and fast SDF: FAIL, 0 DAC samples differ and 4,945 to 4,990 cleaned samples differ, "cleaned 18.0 cycles behind", from a sample that the locked testbench itself puts on the receive bus (below)
   * - ``make scale-sim`` (review row K1's test), no delay, slow and fast SDF
     - 8 ns and 10 ns
     - pass: 12,500 samples, 0 differ, 0 scaled by two values
   * - ``make bist-sim`` (memory test), no delay, slow and fast SDF
     - 10 ns in both grades
     - pass: 10,630 cycles, every fail bit 0, 0 violations after the start line
   * - ``make scan-sim`` (own check), ``make capture-sim``
     - 40 ns
     - pass: 5,544 flops on 8 chains through the input latches, the four planted faults caught; capture with 0 mismatches
   * - ``make views``, ``make views-sdf``, ``make views-check``
     - both grades
     - pass: 240 port checks within 0.025 ns of sign-off, largest -0.008 ns (``clean_data[2]`` hold at the slow corner)

The workload's failure was traced with monitors at the pins (slow, fast and no delay at 8 ns, slow and fast at 10 ns, and release 2.0 rebuilt at 8 ns). The first nonzero DAC word of the run has bit 2 set, and in this layout ``dac_data[2]`` reaches its pin before ``dac_iq``::

  2.1 slow   dac_data first bit 462052.335 ns, dac_iq 462052.422 ns
  2.1 fast   dac_data first bit 462047.426 ns, dac_iq 462047.482 ns
  2.0 slow   dac_data first bit 462053.031 ns, dac_iq 462052.560 ns
  2.0 fast   dac_data first bit 462047.660 ns, dac_iq 462047.587 ns

The locked testbench sets the receive bus from the DAC bus as soon as a nonzero word shows with ``dac_iq`` low, so for those tens of picoseconds it puts a word on ``rx_data`` in the middle of a receive word, 6.3 ns after the receive edge at the slow corner, where the interface allows 0 to 4.0 ns (the slow run's one setup violation, at ``u_rx_if.capture_data_q[5]``). The chip takes a receive sample (0, −1) that the model does not have, cleans it, and the testbench places every later cleaned sample by that first nonzero one. Compared slot by slot from DAC sample 0, the cleaned samples of the fast SDF run and of the run without delays differ in that one slot alone. At 10 ns at the fast corner ``dac_clk`` also rises 22 ps before the testbench's receive edge, and the testbench pairs an I word with the Q word of the sample before. The interface gives no order of the bits within a word, so the chip breaks no rule, and release 2.0 passed with ``dac_iq`` 73 ps ahead at the fast corner. Layout f42 gave 0 differing samples in the same runs at 8 ns and 10 ns in the clone of s27 and s28; its slow run at 8 ns failed there only on two recovery checks at the receive reset synchronizer, 14 ps short, which the runs now count as the release of an asynchronous pin.

Port slack
----------

Worst setup at the slow corner and worst hold at the fast corner of each port group in ``func``, from the flow's final timing of layout f47.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, 100 MHz
     - Setup, 125 MHz
     - Hold, fast corner
   * - DAC bus
     - +1.900 ns
     - +0.700 ns
     - +0.343 ns
   * - ``pps_out``
     - +1.741 ns
     - +0.741 ns
     - +0.383 ns
   * - cleaned bus
     - +1.862 ns
     - +0.762 ns
     - +0.336 ns
   * - receive bus (input)
     - +1.902 ns
     - +0.902 ns
     - +0.318 ns
   * - JTAG inputs
     - +57.550 ns
     - +57.550 ns
     - +0.132 ns

Not judged here: the main testbench at 8 ns, whose runs ``bist``, ``pps`` and ``scaling`` fail from times fixed inside the locked testbench and are in no sign-off verdict (open items).
