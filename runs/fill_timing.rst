Fill timing and density margin
==============================

The chip GDS carries two metal fills. The flow's own fill covers Metal1 to TopMetal2 with 5 x 2 um bars (the ``FILLS`` section of the routed DEF, cell ``plb_chip_DEF_FILL``), and the fill step adds its own shapes where those bars leave room (``scripts/fill.py``, cell ``plb_chip_CHIP_FILL``). Release 1.0 had two faults in this. No timing figure held any of the fill, and three layers came within 2 points of a density limit: Metal3's lowest 800 um window was 25.3% and Metal4's 26.6% against 25%, Metal2 had 36.2% of the die against 35%, and GatPoly 16.7% against 15%. Both were measured on the frozen layout of release 1.0 (commit 048056d), with the fill step of this change run on its sealed GDS under ``build/fill_dev``.

Fill in the final timing
------------------------

OpenRCX skips the ``FILLS`` section of a DEF. The routed DEF of release 1.0 extracted without that section gives the final timing's SPEF again, byte for byte apart from the date. So the flow's fill was never in the timing either, although "Release 1.0: runs s03 and s04", section What these runs do not cover, says that it was.

``make fill-timing`` therefore moves the fill into the extraction itself. ``scripts/fill_def.py`` reads every metal fill shape of the chip GDS outside cells, macros and pads (568,777 shapes here) and writes them into a copy of the routed DEF as the special net ``FILL_GROUND``, with ``USE GROUND``. OpenRCX takes that net as a neighbour of each wire, beside it and above or below it. A second copy holds the same net with no shapes, so that both extractions number their nets alike, and it gives every net the capacitance of the final timing's own extraction. ``flow/fill_extract.tcl`` checks that the net holds every shape before it extracts.

Grounded fill gives a wire at least the capacitance that floating fill can, and the timing tool grounds coupling capacitance in any case, because it runs no crosstalk analysis. Fill on every net is not the worst case, though, since it also delays the clocks. ``scripts/fill_spef.py`` joins the two extractions twice: fill on the data nets alone, which bounds setup, and fill on the 1,531 clock nets alone (``USE CLOCK`` in the DEF), which bounds hold. Each of the four extractions is scaled to the slow and the fast corner with ``scripts/corner_spef.py``, and each mode is timed in a session of its own with ``flow/final_timing.tcl``. ``scripts/fill_timing.py`` takes the lowest slack of the four as the bound and fails if a bound falls below zero. The target reads the flow's results by default. ``FILL_TIMING_GDS``, ``FILL_TIMING_DEF``, ``FILL_TIMING_ODB`` and ``FILL_TIMING_DIR`` point it at another layout. The run below took 50 s.

::

  fill_def: read 7_chip.gds: Metal1 107349, Metal2 146578, Metal3 112358, Metal4 114882, Metal5 61784, TopMetal1 10631, TopMetal2 15195
  fill_extract: FILL_GROUND holds 568777 shapes
  fill_spef: 1531 clock nets of 1531 in the DEF
  PASS fill_timing: largest change -0.111 ns setup (slow), +0.000 ns hold (fast)

The fill adds 6.9% to the capacitance of all nets at nominal (401 pF to 429 pF). The average net gains 6.4%, and a few nets gain up to 81%. Worst slack in ns, setup at the slow corner and hold at the fast corner, with the fill of this change:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, no fill
     - Setup, fill
     - Setup, fill on data
     - Setup change
     - Hold, no fill
     - Hold, fill
     - Hold, fill on clocks
     - Hold change
   * - func
     - +0.634
     - +0.523
     - +0.523
     - -0.111
     - +0.109
     - +0.109
     - +0.109
     - +0.000
   * - shift
     - +3.556
     - +3.499
     - +3.551
     - -0.057
     - +0.109
     - +0.109
     - +0.109
     - +0.000
   * - capture
     - +3.556
     - +3.499
     - +3.551
     - -0.057
     - +0.109
     - +0.109
     - +0.109
     - +0.000
   * - bist
     - +0.634
     - +0.523
     - +0.523
     - -0.111
     - +0.109
     - +0.109
     - +0.109
     - +0.000

The fill of release 1.0 gave -0.100 ns setup (func and bist) and -0.049 ns (shift and capture), and no change of hold. The fill added below for the density margin thus costs 11 ps more. The worst setup path stays the ``rx_data[7]`` scan-in path into ``u_core.u_channel_3.u_msg.u_collar.count_q[0]``, a long wire from the pad, which goes from 0.634 to 0.523 ns. The worst register path, an SRAM read into a collar register of channel 1, goes from 0.733 to 0.718 ns. The worst hold path, the ``jtag_tck`` reset synchronizer, keeps 0.109 ns. On that path fill delays the launch clock by 20 ps and the capture clock by 22 ps at the fast corner. No bound falls below zero, so the fill keeps its spacing (1.0 um from wires, 0.6 um on Metal2).

Density margin
--------------

The fill step now fills Metal3 and Metal4 around the flow's fill, with the spacing of Metal1 (1.0 um from wires, 0.6 um between fill shapes). On Metal2 it takes the flow's 38,297 bars out and fills that area anew with its own shapes, because the bars stand 1.2 um apart, too close for any fill between them. The Activ and GatPoly pattern stands on a grid of 4.4 x 5 um in place of 5 x 5 um, with the Activ squares 0.6 um apart along a row (AFil.b 0.42 um). Keeping fill off cell outlines, macros, pads and the seal ring is unchanged.

``7_chip_density.rpt`` now lists the lowest and the highest window of each layer with its place and limits, and the margin: the points between the layer's global, lowest and highest window density and the nearest of the kit's limits. GatPoly, TopMetal1 and TopMetal2 have only global limits in the kit. The step fails if a margin is under ``GDS_DENSITY_MARGIN`` (2 points). On the GDS of release 1.0 it failed as it should:

::

  4 densities within 2.0 points of a limit:
    GatPoly    global                         16.67 % against 15 %
    Metal2     global                         36.19 % against 35 %
    Metal3     lowest window (1200, 800)      25.29 % against 25 %
    Metal4     lowest window (1200, 800)      26.61 % against 25 %

Densities in %, release 1.0 and after the change:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limits, global and window
     - Global
     - Lowest window
     - Highest window
     - Margin
   * - Activ
     - 35 to 55, 25 to 65
     - 39.13, 40.90
     - 33.73, 34.66
     - 48.95, 52.07
     - 4.13, 5.90
   * - GatPoly
     - 15
     - 16.67, 18.01
     - 13.49, 14.80
     - 24.69, 26.31
     - 1.67, 3.01
   * - Metal1
     - 35 to 60, 25 to 75
     - 42.49, 42.49
     - 36.02, 36.02
     - 49.86, 49.86
     - 7.49, 7.49
   * - Metal2
     - 35 to 60, 25 to 75
     - 36.19, 39.21
     - 28.67, 30.91
     - 43.13, 51.22
     - 1.19, 4.21
   * - Metal3
     - 35 to 60, 25 to 75
     - 43.61, 52.35
     - 25.29, 28.93
     - 50.66, 61.60
     - 0.29, 3.93
   * - Metal4
     - 35 to 60, 25 to 75
     - 44.33, 53.88
     - 26.61, 31.70
     - 51.27, 61.39
     - 1.61, 6.12
   * - Metal5
     - 35 to 60, 25 to 75
     - 46.93, 46.93
     - 33.03, 33.03
     - 52.75, 52.75
     - 8.03, 8.03
   * - TopMetal1
     - 25 to 70
     - 48.41, 48.41
     - 35.57, 35.57
     - 55.17, 55.17
     - 21.59, 21.59
   * - TopMetal2
     - 25 to 70
     - 44.68, 44.68
     - 41.53, 41.53
     - 47.88, 47.88
     - 19.68, 19.68

The smallest margin is now GatPoly's 3.0 points. Metal3 and Metal4 are the nearest to a maximum, 7.7 and 6.1 points under the global 60%. The kit's own density deck (``run_drc.py --density_only``) agreed on the new GDS: it passed, and its global figures equal the table's within 0.01 point. It also passed with every density limit moved 2 points inward (the deck's ``--drc_json`` option with an altered copy of the kit's values under ``build/fill_dev``), while the same run on the GDS of release 1.0 failed GFil.g, M2.j, M3Fil.h and M4Fil.h.

Kit DRC
-------

The kit's whole deck ran on the new GDS with ``run_drc.py --mp=8``, the extra rules included, in 107 minutes (``build/fill_dev/drc``). No rule of Activ, GatPoly or any metal, fill or drawn, has a marker. The deck's own verdict is a failure, on four rules that read no layer the fill step changes:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - Pad.fR (Metal2 to TopMetal2), recommended exit length at a pad opening
     - 929
     - where a bond pad meets its I/O cell, the markers that sign-off does not count (run s03)
   * - Pad.d1R, recommended pad to Activ space
     - 152
     - drawn Activ of the I/O cells beside the pad openings
   * - Pad.kR, TopVia2 under a pad
     - 576
     - inside the kit's bond pad cell
   * - metal1_pin_Offgrid
     - 1,280
     - Metal1 pins inside the SRAM macros

Drawn Activ, Passiv, dfpad, TopVia2, EdgeSeal, drawn Metal1 and Metal2 and the Metal1 pins are identical in the new GDS and in that of release 1.0 (an XOR of each layer is empty), so these markers are those of the signed-off GDS.

What was not measured
---------------------

- Floating fill between two signal nets couples them to each other. The bound grounds that coupling, and no crosstalk analysis was run.
- Fill on the launch branch of a clock without fill on its capture branch. Both branches take fill alike, and the whole clock arrival moves by about 20 ps at the fast corner.
- Sign-off's own timing with the fill. The flow's figures without fill agreed with sign-off's within 1 ps (run s03).
- The typical corner, setup at the fast corner and hold at the slow one.
- Activ and GatPoly fill, which OpenRCX does not extract. OpenRCX's pattern rules were not checked against a field solver for dense fill.
- Sign-off's LVS and the fill step on the layout of release 1.1.
