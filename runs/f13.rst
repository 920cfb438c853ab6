Run f13: hold repair after routing on the ends that miss
=========================================================

In run f12 the repair after routing found the worst hold end at +0.042 ns and
18 ends under the 0.1 ns margin, the worst at an address pin of channel 0's
message memory. It resized 43 cells, added 482 hold buffers and routed 979
nets again to bring the worst end to +0.110 ns. The layout tool's hold repair
also pads ends that meet the margin narrowly, against coupling and variation,
as the ECO of release 1.1 had shown (21 buffers on a layout that had no miss).

Run f13 repeats f12 from its floorplan with the ECO's setting for that
repair, which mends only the ends that miss the margin (``ECO_HOLD_ARGS`` in
``tools/tools.mk``). The repairs before routing are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - f12
     - f13
   * - Hold buffers after routing, in all
     - 482, 1,163
     - 13, 694
   * - Nets routed again after routing
     - 979
     - 38
   * - Hold, fast corner
     - +0.109 ns
     - +0.093 ns
   * - Setup, slow corner
     - +0.622 ns
     - +0.622 ns
   * - Core power
     - 29.640 mW
     - 29.612 mW
   * - Placed cells
     - 44,067
     - 43,598

Of the 694 hold buffers left, 569 come at the clock tree stage, 95 at global
routing and 13 after routing. About 320 delay SRAM inputs, whose hold time at
the fast corner is 0.34 ns, 168 delay logic, 83 flop data inputs, 69 the output
ports and 33 scan inputs. Their power is 0.270 mW in all.

Sign-off's timing and layout checks ran on f13 (``--only slack, clocks,
electrical, sdc, constrained, exceptions, parasitics, corners, placement,
routing, antenna, structure``), and all passed::

  PASS  slack        84 of 84 items passed, 146 s
  PASS  clocks       38 of 38 items passed, 230 s
  PASS  electrical   37 of 37 items passed, 144 s
  figures: ... setup_slack_ns=0.62209 hold_slack_ns=0.093405 ... clock_slew_ps=124.716

Utilization is 52.6% by sign-off's placement check. ``make fill-timing`` on
f13's GDS gives a bound of +0.428 ns for setup and +0.076 ns for hold::

  fill_timing: func setup +0.622 ns without fill, +0.428 ns bound; hold +0.094 ns without fill, +0.076 ns bound
  PASS fill_timing: largest change -0.194 ns setup (slow), -0.017 ns hold (fast)

What was not run
----------------

DRC, LVS, the static drop, the gate-level runs and the own checks other than
fill_timing did not run on f13. They ran in the whole sign-off that
followed.
