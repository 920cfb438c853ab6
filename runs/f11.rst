Run f11: clock tree slew, register placement and the 0.3 ns repair margin
==========================================================================

Run f10 spent 6.72 mW of its 38.72 mW core power in the clock tree. Each idea
for the tree was first tried at the clock tree stage on release 1.3's RTL:
placement, or the tree alone on a saved placement, with its repair, and a
quick power figure. The quick figure reads the stage's DEF in OpenROAD with
estimated wires and the typical corner, and takes the activity of f10's
sign-off power run pin by pin. On f10's routed layout it gave 39.55 mW with
estimated wires and 38.71 mW with sign-off's SPEF, against sign-off's
38.716 mW, so trials are compared with each other only. Run f11 is then the
whole flow with what was kept.

Trials at the clock tree stage
------------------------------

Setup is the slow corner's after the repair that follows the tree, in the
layout constraints. Slew is the worst clock pin at the typical corner, where
sign-off's limit is 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from f10
     - Tree wire of clk
     - Tree power
     - Core power
     - Setup
     - Hold buffers
   * - x0
     - none
     - 113.5 mm
     - 7.19 mW
     - 39.50 mW
     - +0.919 ns
     - 545
   * - x1
     - leaves aim at 0.15 ns of slew
     - 109.9 mm
     - 6.08 mW
     - 38.40 mW
     - +0.827 ns
     - 719
   * - x3
     - 0.18 ns
     - 109.2 mm
     - 5.83 mW
     - 38.10 mW
     - +0.932 ns
     - 671
   * - x2
     - 0.22 ns (0.159 ns of slew at a macro's clock pin, over the limit)
     - 107.0 mm
     - 5.59 mW
     - 37.92 mW
     - +0.762 ns
     - 664
   * - p3
     - 0.18 ns, clock pins priced in placement (tools/place_power.tcl)
     - 97.8 mm
     - 5.53 mW
     - 37.62 mW
     - +0.767 ns
     - 682
   * - p4
     - as p3, priced three times higher
     - 96.4 mm
     - 5.40 mW
     - 37.64 mW
     - +0.762 ns
     - 666
   * - x8
     - p3's placement, 0.2 ns (0.131 ns of slew)
     - 96.0 mm
     - 5.29 mW
     - 37.34 mW
     - +0.785 ns
     - 583
   * - p1
     - 0.18 ns, no buffering in global placement
     - 108.2 mm
     - 5.71 mW
     - 38.02 mW
     - +0.704 ns
     - 697
   * - p2
     - 0.18 ns, placement not timing-driven
     - 105.9 mm
     - 5.54 mW
     - 37.91 mW
     - +0.598 ns
     - 679
   * - x9, x11
     - p3, sink clusters at most 80 um or 200 um across
     - 95.7, 96.7 mm
     - 5.70, 5.68 mW
     - 37.89, 37.59 mW
     - +0.739, +0.753 ns
     - 627, 618
   * - x10
     - p3, no inverters in the tree
     - 97.9 mm
     - 5.42 mW
     - 37.70 mW
     - +0.763 ns
     - 594
   * - p5, p6
     - p3 with 0.2 ns, placement density 0.70 and 0.80
     - 94.1, 87.8 mm
     - 5.40, 5.15 mW
     - 37.70, 37.35 mW
     - +0.803, +0.804 ns
     - 727, 593
   * - x4
     - 0.18 ns, the SRAMs' clock pins built 0.4 ns early
     - 119.9 mm
     - 6.48 mW
     - 38.60 mW
     - +1.178 ns
     - 521
   * - x5
     - 0.18 ns, the SRAMs' clock pins 0.4 ns late
     - 120.3 mm
     - 6.44 mW
     - 38.89 mW
     - +0.365 ns
     - 1,264

The leaves' slew aim is what moves the tree. At 84 ps the leaves drive short
wires, and the tree needs more levels and buffers. At 0.18 ns it costs
1.36 mW less at the estimate (x3), and 0.2 ns on p3's placement another
0.24 mW (x8), while the registers' own power does not rise (18.06 mW against
18.26 mW). Pricing the clock pins in placement lines the
registers of each clock and gate up and takes 11 mm off the tree's wire. The
limits on skew change nothing, because the tree's skew comes from the clock
gates, which the tree builder counts apart. Sink cluster sizes, inverters and
a denser placement give no more than the noise of 0.2 mW between trials.
Skewing the SRAMs' clock saves hold buffers and gains setup on the memory
reads, but the tree builder pays for it with 11 mm more wire and 0.65 mW, and
was dropped.

Kept: leaves at 0.2 ns (``CTS_ARGS -max_slew 0.2``), the clock pins priced in
placement (``tools/place_power.tcl``), and every repair at 0.3 ns of setup
margin: ``SETUP_SLACK_MARGIN`` at the tree and at global routing, and setup,
then hold, repaired after routing at the same margin (``flow/eco_hold.tcl``).

Run f11
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - f10
     - f11
   * - Setup, slow corner, func and bist
     - +0.613 ns
     - +0.890 ns
   * - Hold, fast corner
     - +0.109 ns
     - +0.126 ns
   * - Core power
     - 38.716 mW
     - 36.709 mW
   * - Clock tree buffers, power
     - 973, 6.717 mW
     - 909, 4.886 mW
   * - Hold buffers, power
     - 1,103, 0.291 mW
     - 984, 0.267 mW
   * - Repair buffers of placement, power
     - 5,749, 1.476 mW
     - 5,736, 1.484 mW
   * - Sequential power
     - 18.133 mW
     - 17.943 mW
   * - Placed cells, wire
     - 44,394, 2.620 m
     - 44,222, 2.612 m

The whole change saves 2.01 mW, 1.83 mW of it in the tree. The worst clock
pin's slew reads 0.121 ns at the typical corner with sign-off's SPEF. The worst
setup path is now a code memory read into its collar (+0.890 ns), and the
scan input paths of f10 have +0.930 ns. The repair after routing found hold at
+0.035 ns and setup at +0.891 ns, mended hold to +0.128 ns on 695 nets and had
no setup to repair. The check that every cell drives a load passed (224,355
cells), and the hold repair after routing removed none.

What was not run
----------------

Only sign-off's power check ran on f11. The trials were not routed.
