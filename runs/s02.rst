Run s02: whole sign-off of the sealed and filled GDS
====================================================

The whole sign-off ran on the layout of run c04 (commit 864b867, RTL of 86db6a6) with the GDS of ``make chip-gds`` at commit c303c46: the kit's seal ring on the die edge and the project's fill cell (``scripts/fill.py``) for Activ, GatPoly, Metal1 and Metal2. It ran in all four modes with ``--record`` and ``-j 8``, after the project's own checks, which all passed. Its verdict was SIGNOFF FAIL on one DRC rule. Every other check passed, among them LVS with the fill and the seal ring in the GDS.

::

  FAIL  drc          3 of 4 items passed, 2723 s
        fail rule/M2Fil.b: 82 of 'Min. Metal2:filler space = 0.42' at (897.48, 788.54) in plb_chip, ...
        note: not counted: 929 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
  PASS  lvs          27 of 27 items passed, 1012 s
  PASS  slack        84 of 84 items passed, 189 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF FAIL plb (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

DRC markers by rule
-------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - s01 (no fill, no seal ring)
     - s02
   * - AFil.g, global Activ density at least 35%
     - 1 (about 27%)
     - 0 (39.1%)
   * - AFil.g2, Activ in every 800 um window at least 25%
     - 7
     - 0 (lowest 33.7%)
   * - GFil.g, global GatPoly density at least 15%
     - 1 (about 8%)
     - 0 (16.7%)
   * - M1.j, global Metal1 density at least 35%
     - 1 (about 32%)
     - 0 (42.5%)
   * - M2.j, global Metal2 density at least 35%
     - 1 (about 25%)
     - 0 (36.2%)
   * - M2Fil.h, Metal2 in every 800 um window at least 25%
     - 15
     - 0 (lowest 28.7%, over the SRAM columns)
   * - M2Fil.b, Metal2 fill spacing
     - 0
     - 82
   * - drc run time
     - 1635 s
     - 2723 s

The densities are those of ``7_chip_density.rpt``, which ``scripts/fill.py`` writes with the kit's window size. No Metal2 window needed a change of floorplan: the lowest, over the SRAM columns at (1600, 800), reaches 28.7% with fill in the halos and channels.

Cause and fix of M2Fil.b
------------------------

The fill area is filled in five passes of shrinking shapes, and KLayout's fill gives each polygon of the area a grid of its own. Two polygons that lie close together can then get shapes 0.24 um apart, for example two 1 x 1 um squares at (896.7, 787.425) and (897.26, 788.665). A single grid over the die would prevent that but left Metal2 at 34.1%, under its 35%. The fill step now drops every Metal1 and Metal2 fill shape that ends up nearer than 0.6 um to another (2 pairs on Metal1, 214 on Metal2, 303 shapes in all) and fails if a pair is left. Densities stayed as above. The fix was seen to work with KLayout's own space check of the fill layers (0 pairs under 0.42 um), and the step failed as it should with the removal left out. The DRC of the fixed GDS is that of the release run.

The 929 Pad.fR markers are the kit's recommended 7 um exit length of lower metals at a pad opening, where each bond pad abuts the 3 um metal stubs of its I/O cell. Sign-off counts them inside the kit's pad cells and does not fail them. The bond pads keep the kit's placement.

Timing and power
----------------

The figures equal those of run c04, since the fill and the seal ring do not change the routed layout: setup slack +0.634 ns (func and bist, slow corner), hold slack +0.109 ns (fast corner), power 130.8 mW at the typical corner, static drop within its limit. ``runs/c04.rst`` holds the table of the flow's final timing against sign-off's.
