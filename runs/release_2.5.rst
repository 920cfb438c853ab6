Release 2.5: runs f75 to f79, s41 and s42
===========================================

Release 2.5 mends one fault of release 2.4's layout (design review, row V1): the core ring's TopMetal2 lines broke the kit's rule TM2.bR. The layout is release 2.4's with a new core ring, built by the flow from the RTL. Every cell, every signal net and every figure of timing and power is release 2.4's. The static IR drop rose from 0.216% and 0.270% to 0.223% and 0.279%, since the ring's TopMetal2 lines lost a sixth of their width.

Rule TM2.bR
-----------

The kit wants 5 um beside a TopMetal2 line wider than 5.0 um where two lines run side by side for more than 50 um. Release 2.4's ring ran on TopMetal2 along the north and south sides of the core as two 6 um lines, VDD outside and VSS inside, 2 um apart over 1,869 um. Sign-off's DRC gave no marker for it (runs s39 and s40).

The kit's KLayout deck has the rule among its recommended ones. Its table ``topmetal2`` was run on release 2.4's GDS (f72) in deep and in flat mode, and on a drawn case of two 6 um lines 2 um apart over 200 um, and reported no TM2.bR marker in any of them. The deck writes the rule as a separation between all of TopMetal2 and its own wide part, which finds nothing here. So the project checks the rule with a script of its own (``scripts/tm2_wide_space.py``, ``make drc-topmetal2``), which ``make signoff`` runs on the chip's GDS:

- the drawn TopMetal2 outside inductor regions, merged;
- its wide part, what is left after shrinking by 2.5 um and growing back by as much;
- every space under 5 um, by projection, over a run of more than 50 um;
- of those, each in which one edge runs on one part of the wide part's outline for more than 50 um beside the other edge.

Each run first draws ten cases, three broken and seven met, and fails unless exactly the broken ones get a marker. The met cases include the ring's own shapes: 5.0 um lines 4 um apart with a 10 um strap joined to one, and three 20 um straps 3 um apart joined to a 5.0 um line. On release 2.4's GDS the script fails with two markers, one in each of the two gaps::

  TM2.bR: space 2.00 um over a run of 1869.46 um, box (324.00, 1951.42) to (2193.46, 1953.42), centre (1258.73, 1952.42)
  TM2.bR: space 2.00 um over a run of 1869.46 um, box (324.00, 329.70) to (2193.46, 331.70), centre (1258.73, 330.70)
  tm2_wide_space: 208 TopMetal2 polygons, 154 wide parts, 2 spaces under 5.0 um over more than 50.0 um, 2 markers
  tm2_wide_space: FAIL

The margin between the core and the pad cells is 17.5 um, and the ring starts 2.5 um from the core, so two 6 um lines 5 um apart (17 um) would reach 19.5 um from the core, 2 um into the pad cells, and the die outline is frozen. The TopMetal2 lines are therefore 5.0 um wide, not wider than the rule's 5.0 um, with 4 um between them, so that they end 16.5 um from the core as the TopMetal1 sides do (commit 1348594). The east and west sides, on TopMetal1, for which the kit has no such rule, stay two 6 um lines 2 um apart. The router's keep-out of 5 um beside every TopMetal2 supply shape wider than 2.5 um is unchanged and now also covers the 5.0 um lines. The VSS pads of the north and south sides climb into the narrower VSS line with 60 and 72 cuts (90 and 108 before).

The runs
--------

- f75 (1348594): the layout with the new ring, by the flow of release 2.4. Global placement, which reads the routing blockages, runs on a changed power grid, and still gave the same placement: the final DEF's components and signal nets are those of f72 byte for byte, and only its special nets differ. The flow's final timing equals f72's: ``func`` +1.012 ns at 8 ns and +2.164 ns at 10 ns, ``bist`` +1.151 ns, hold +0.130 ns in every mode. Every own check passed with f72's figures (fill bound +2.089 / +0.889 ns setup and +0.119 ns hold, routed utilization 56.9%, ``dac_iq`` lead 0.140 / 0.417 ns, ``spi_sclk`` window 1.37 to 0.35 ns before ``clk``), and ``make drc-topmetal2`` passed::

    tm2_wide_space: self test PASS, 10 of 10 cases
    tm2_wide_space: 208 TopMetal2 polygons, 155 wide parts, 2 spaces under 5.0 um over more than 50.0 um, 0 markers
    tm2_wide_space: PASS

  The two spaces left are the ring's, now between 5.0 um lines. The layout picture drawn from f75's DEF is pixel for pixel release 2.4's.
- f76 and f77 (18efc6d): sign-off's lock, design, bench, size, placement, routing, power, slack, constrained, exceptions and goals checks with ``--record`` on f75, ``plb125`` then ``plb``: 11 PASS each, with every figure of ``runs/signoff.csv`` as in release 2.4 (core 30.00 and 24.02 mW, power 144.19 and 115.37 mW, setup and hold as above).
- On f75 in the working tree, the simulations of the routed netlist with slow and fast SDF passed in both grades: the workload (5,000 DAC and 5,000 cleaned samples, none differing, 2.000 cycles a sample on both buses), the memory test (10,630 cycles), ``DAC_SCALE`` writes at 8 and 10 ns, scan capture through every clock gate, and scan shift through every chain (own check ``scan_sim``).
- f78 and f79 (18efc6d): sign-off's grid and ir checks on f75, ``plb125`` and ``plb`` side by side, each with its own output folder: PASS. The static IR drop is 0.279% at 8 ns and 0.223% at 10 ns (release 2.4: 0.270% and 0.216%). The worst node is on VSS in the canceller cluster near the core's east edge, as in release 2.4, at (2113.94, 1111.61), 3.34 mV at 8 ns (3.24 mV in release 2.4); the worst on VDD is 2.7 mV at (1918.08, 789.53). Both are well inside the 1.6% of the requirements.

Runs s41 and s42: the release on a clean clone
----------------------------------------------

A clean clone of fd55d3e ran ``make signoff SIGNOFF_FLAGS=--release``. It built the layout, release 1.0's rebuilt layout and the chip's GDS, and the check of TM2.bR and every own check passed::

  tm2_wide_space: self test PASS, 10 of 10 cases
  tm2_wide_space: 208 TopMetal2 polygons, 155 wide parts, 2 spaces under 5.0 um over more than 50.0 um, 0 markers
  tm2_wide_space: PASS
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

Its final DEF has f75's checksum. Both grades then ran side by side, beside a CI run for the first 15 minutes, in 47 minutes (s41 ``plb``, s42 ``plb125``)::

  PASS  coverage     3 of 3 items passed, 348 s
  PASS  gatesim      24 of 24 items passed, 1329 s
  PASS  lvs          27 of 27 items passed, 1707 s
  PASS  mutants      2 of 2 items passed, 1741 s
  PASS  drc          3 of 3 items passed, 2789 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: not counted: 929 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  faults       7 of 7 items passed, 31 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS plb: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS plb125: 32 passed; not applicable: rebuilt, levels
  PASS timing_table: largest difference 0.008 ns against 0.025 ns

These are the verdicts of s42, alike in s41 but for the timing and power figures. Sign-off's DRC ran the kit's deck with its recommended rules, as its Pad.fR note shows, and so also the deck's TM2.bR, which finds nothing on either layout. Sign-off reads ``func`` +1.013 ns at 8 ns and +2.164 ns at 10 ns, ``bist`` +1.159 ns and hold +0.130 ns in every mode, core power 24.02 mW and 30.00 mW, a static IR drop of 0.223% and 0.279%, and a utilization of 55.4%, each as in release 2.4 but the drop. The mutant check leaves the four survivors of release 2.3 (26, 91, 105 and 110), 29 of 30 and 17 of 20, and the fault check holds seven planted faults.

The hand-off views of both grades were made again on the clone (``make views views-check``): every view read back, and the Liberty views' port timing came within 0.009 ns of sign-off's in 240 port checks a grade::

  PASS views-ports: 240 port checks within 0.025 ns of sign-off, largest -0.009 ns (dac_data[10] hold at slow_1p08V_125C)
  PASS views-check

CI (``.ci/run`` with an empty HOME) passed on a clean clone of fd55d3e in 884 s, beside the release run.
