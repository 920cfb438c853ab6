Run f23: make signoff of release 1.4
=====================================

Run f23 is ``make signoff`` at commit 565f3c1, from an empty ``build/flow``,
with the own check of the clock gates and the first of the two fixes of run
f21, which keeps Metal2 out of the flow's fill (fc09969). It took 71 minutes on
8 threads. The layout equals f21's in cells, wire and timing, and its DEF has
no Metal2 fill. That fix was later taken back (4006f65) for the release's, in
which the chip's fill step puts the uncovered bars back (3ea3784, runs s13 and
s14), so f23 shows that either fix passes LVS and DRC on this layout.

Results
-------

Every own check passed, and sign-off passed every check but the record::

  own check clock_gates: PASS
  own checks failed: none
  PASS  lvs          27 of 27 items passed, 1480 s
  PASS  drc          3 of 3 items passed, 3667 s
        note: not counted: 929 markers inside black boxes, where a bond pad meets its I/O cell (...)
  FAIL  record       20 of 21 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): core_power_mw
  SIGNOFF FAIL plb (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
  PASS timing_table: largest difference 0.000 ns against 0.025 ns

The record of 4614468 had been written before the goal ``core_power_mw`` stood
in the sign-off configuration, and the other 20 figures lie within 2% of it.
``signoff run signoff/plb.toml --only power,goals --record`` on f23's layout
then added that figure alone (22.1712 mW) to ``runs/signoff.csv``. The whole
sign-off was not run again after that.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - f23
   * - Setup, slow corner, func and bist
     - +0.3 ns
     - +0.378 ns
   * - Hold, fast corner, every mode
     - 0
     - +0.092 ns
   * - Fill bound, setup and hold
     - 0
     - +0.088 ns, +0.086 ns
   * - Core power at the workload (goal)
     - 31.8 mW
     - 22.171 mW (113.543 less 91.371)
   * - Static drop
     - 1.6%
     - 0.175%
   * - Clock pin slew at the typical corner
     - 150 ps
     - 118 ps
   * - Utilization (sign-off's placement check)
     - 52%, as planned
     - 52.7%
   * - Scan chains
     - 8, within one flop
     - 8 of 622 to 623 flops, 1 lockup latch
   * - Cells without a load
     - none
     - none (223,858 cells checked)
   * - Placed cells, cells at synthesis, wire
     - not bounded
     - 42,980, 36,084, 2.681 m
   * - Hold buffers, clock tree buffers
     - not bounded
     - 834, 1,183

What was not run
----------------

The whole sign-off did not run again after the record was completed, so the
record check's pass rests on the partial run above.
