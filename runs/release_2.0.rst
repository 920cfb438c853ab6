Release 2.0: runs s23 to s26
============================

Release 2.0 is commit adb68e0. It is one RTL and one layout, signed off in two speed grades: 100 MHz with ``signoff/plb.toml`` and 125 MHz with ``signoff/plb125.toml``. The layout is a new implementation from the RTL at the 125 MHz grade's periods, on release 1.5's die, pad ring, macro placement and power grid, with the spare groups at release 1.5's corners. Sign-off's frozen check holds its ports, pins, pin order and outline to release 1.0's final DEF, as in 1.5.

What changed
------------

- Limits and constraints: the 125 MHz grade's locked limits, the configuration ``plb125`` beside ``plb``, and one set of SDC files whose periods come from ``PERIOD`` and ``FUNC_PERIOD``, which each configuration sets for every mode. Port budgets are shares of the period and every crossing is bounded by one functional period.
- Trial at 8 ns of release 1.6's RTL (run t03), whose path groups gave each RTL change its reason: the two-cycle code read (review row S2), registered message and ramp reads, copies of the sample phase for the far loads, carry-save sums in the combiner and the canceller, and no change for ``CODE_LEN`` to ``A_ADDR`` (+0.461 ns).
- Review rows S1 to S5 (design review): scan input latches, the two-cycle code read with its multicycle path and wrapper assertion, the collars' false path in ``func`` with a second-bench check, the memory test at 10 ns in both grades, and the host settings of the 125 MHz grade. The earlier rows S1 to S4 of the plan's second reading are now Q1 to Q4.
- Second bench: runs ``code_start``, ``code_mem_sel`` and ``code_short_word`` with the code macros' data hidden from the first edge after every read, a check bound to every collar, and ``host_125`` at 8 ns. ``dac_scale``'s writes lie 500 samples apart so that it runs at 8 ns. Sign-off plants release 1.6's code fetch as a fault that ``make code-runs`` must fail.
- The project's vectors of ``resets`` and ``field_timing`` keep writes far enough apart for 8 ns.
- Flow: the memory test mode timed beside the layout constraints after the tree, spare groups at release 1.5's corners, own checks of timing with the fill in each grade and of the ``spi_sclk`` window, ``make signoff`` with both grades side by side, views per grade, and simulations of the routed netlist at each grade's period (``workload-sim``, ``bist-sim``, ``scale-sim``).

Runs
----

A clean clone of 485c76e ran ``make signoff`` (runs s23 for ``plb`` and s24 for ``plb125``, side by side). It built the layout from the RTL, rebuilt release 1.0 from 048056d, wrote the chip's GDS and ran the own checks, then both sign-offs and the flow's final timing against each. Its final DEF and netlist of synthesis have the same checksums as run f35's in the working tree. Each sign-off passed 31 checks, with the kit's extra DRC rules, and failed one, ``faults``: with release 1.6's code fetch planted, sign-off's coverage check stopped on the failing run (``run test=bist of plb_tb does not pass``, the power checks' ``a_taken``) instead of failing an item, and a stop is no catch. Commit adb68e0 judges that fault with an own command, ``make code-runs``, which runs the second bench's three code read runs on the RTL and prints ``code-runs: FAIL`` on 1.6's fetch; ``--only faults`` then passed. The clone was brought forward to adb68e0, whose changes from 485c76e are that command, the fault's entry and documents, so its build stood as made, and the release runs of both grades (s25, s26) ran there side by side. A first start of the ``plb`` release run beside s23 and s24 was stopped when the machine's free memory fell below 1 GB.

Sign-off's verdicts of s23 and s24 (the same in both, but for the timing and power figures)::

  PASS  lvs          27 of 27 items passed, 1621 s
  PASS  gatesim      24 of 24 items passed, 1973 s
  PASS  rtl          7 of 7 items passed, 2186 s
  PASS  mutants      2 of 2 items passed, 2498 s
  PASS  drc          3 of 3 items passed, 3415 s
        note: not counted: 929 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  FAIL  faults       0 of 1 items passed, 165 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF FAIL plb125 (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels
  PASS timing_table: largest difference 0.011 ns against 0.025 ns

.. list-table:: Figures of s23 and s24
   :header-rows: 1

   * - Figure
     - 100 MHz (s23)
     - 125 MHz (s24)
   * - setup, slow corner, ``func``
     - +1.555 ns
     - +0.391 ns (the DAC bus port)
   * - setup, slow corner, ``bist`` at 10 ns
     - +0.835 ns
     - +0.835 ns
   * - setup, ``shift`` and ``capture``
     - 0.000 ns (time borrowed at the scan input latches)
     - 0.000 ns
   * - hold, fast corner, every mode
     - +0.089 ns
     - +0.089 ns
   * - core power at the workload, typical corner
     - 23.66 mW
     - 29.56 mW (workload at 8 ns)
   * - power with the pads
     - 115.02 mW
     - 143.75 mW
   * - static IR drop at the workload
     - 0.183%
     - 0.229%
   * - utilization (sign-off's)
     - 55.0%
     - 55.0%
   * - cells at synthesis
     - 39,090
     - 39,090
   * - coverage by the main bench, lines and branches
     - 99.9%, 99.5%
     - 99.9%, 99.5%
   * - mutants by the main bench, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

Own checks (``make signoff``), none of which wrote a pending row::

  own check floorplan: PASS
  own check scan_chains: PASS
  own check scan_sim: PASS
  own check reset_x: PASS
  own check fill_timing_plb: PASS
  own check fill_timing_plb125: PASS
  own check sync_window: PASS
  own check clock_gates: PASS
  own check unloaded: PASS
  own checks failed: none
  fill_timing: func setup +1.556 ns without fill, +1.392 ns bound (100 MHz)
  fill_timing: func setup +0.391 ns without fill, +0.192 ns bound (125 MHz)
  window: spi_sclk edge from 1.5 ns before to -0.4 ns after a clk edge

The sync window check was seen to fail on a window that ends 0.3 ns before the edge, against the interface's 0.4 ns.

Simulations of the routed netlist in the release clone
------------------------------------------------------

Each run used the final netlist and the SDF of its mode and corner, written from the final timing's extraction, with no pulse limit at the two forwarded clock pads (open items). Every SDF annotated all 46,578 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Period
     - Result
   * - ``make workload-sim`` (main bench's workload), no delay, slow and fast SDF
     - 8 ns
     - pass: 5,000 DAC and 5,000 cleaned samples, 0 differ, 2.000 cycles a sample on both buses, 0 timing check violations from the start line at the slow corner, 4 at the fast corner at data inputs of flops held in reset (not failed), 37 and 224 at the SPI synchronizer's first stage (not failed)
   * - ``make workload-sim GRADE_CONFIG=signoff/plb.toml``
     - 10 ns
     - pass: as above, 0 violations after the start line
   * - ``make scale-sim`` (K1's test), no delay, slow and fast SDF
     - 8 ns and 10 ns
     - pass: 12,500 samples, 0 differ
   * - ``make bist-sim`` (memory test), no delay, slow and fast SDF
     - 10 ns in both grades
     - pass: 10,630 cycles, status 001, every memory's fail bit 0, 0 violations after the start line
   * - ``make scan-sim`` (own check), ``make capture-sim``
     - 40 ns
     - pass: 5,531 flops on 8 chains through the input latches, the four planted faults caught; capture with 0 mismatches

Runs s25 and s26: signoff run --release
---------------------------------------

On the same build, with the clone at adb68e0, ``signoff run signoff/plb.toml --release -j 6 --out build/signoff/release_plb`` (s25) and the same with ``signoff/plb125.toml`` (s26) ran side by side. Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells; s23 and s24 ran them::

  PASS  coverage     3 of 3 items passed, 609 s
  PASS  gatesim      24 of 24 items passed, 1208 s
  PASS  lvs          27 of 27 items passed, 1238 s
  PASS  mutants      2 of 2 items passed, 1481 s
  PASS  drc          3 of 3 items passed, 2049 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  faults       1 of 1 items passed, 17 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS plb125: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS plb: 32 passed; not applicable: rebuilt, levels

Port slack
----------

Worst setup at the slow corner and worst hold at the fast corner of each port group in ``func``, from the flow's final timing of the release clone (``build/flow/reports/.../final_timing/GRADE/func_*_ports.tsv``), which lies within 0.011 ns of sign-off's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, 100 MHz
     - Setup, 125 MHz
     - Hold, fast corner
   * - DAC bus
     - +1.591 ns
     - +0.391 ns
     - +0.318 ns
   * - ``pps_out``
     - +1.556 ns
     - +0.556 ns
     - +0.428 ns
   * - cleaned bus
     - +1.719 ns
     - +0.619 ns
     - +0.366 ns
   * - receive bus (input)
     - +1.970 ns
     - +0.970 ns
     - +0.362 ns
   * - JTAG inputs
     - +57.466 ns
     - +57.466 ns
     - +0.154 ns

Hand-off views and views-check
------------------------------

In the release clone, ``make views`` and ``make views-sdf`` wrote each grade's views under ``build/views/plb`` and ``build/views/plb125``, each mode's SDC with the grade's periods at its head. ``make views-check`` passed in both grades::

  PASS views-ports: 240 port checks within 0.025 ns of sign-off, largest -0.009 ns (pps_out hold at slow_1p08V_125C)
  PASS views-check

Not judged here: the main testbench at 8 ns, whose runs ``bist``, ``pps`` and ``scaling`` fail from times fixed inside the locked testbench and are in no sign-off verdict, since sign-off runs the bench at the design description's 10 ns in both configurations (open items).

