Run f21: make signoff on release 1.4's merged RTL
==================================================

Run f21 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 5ce21c2, from an
empty ``build/flow``: model checks, ``make finish`` (variant base), release
1.0's layout held to its sums for the frozen check, the chip's GDS, the own
checks, the whole sign-off and the final timing. It took 66 minutes on 8
threads. A run before it on the first part of the RTL (f19, at 22eef6f) was
stopped after sign-off's rtl check to take the merged RTL. Everything that it
had run then passed but the own check scan_chains, which the change of
22eef6f mended.

Results
-------

All own checks passed, and sign-off passed 28 checks and failed two::

  own checks failed: none
  PASS fill_timing: largest change -0.290 ns setup (slow), -0.006 ns hold (fast)
  FAIL  lvs          26 of 27 items passed, 1323 s
        fail gds/wires: 1 shapes of the database are missing from the GDS: Metal2 fill, which belongs on layer 10/22
  FAIL  drc          2 of 3 items passed, 3466 s
        fail gds/wires: 1 shapes of the database are missing from the GDS: Metal2 fill, which belongs on layer 10/22
  figures: ... power_mw=113.54 period_ns=10 setup_slack_ns=0.37795 hold_slack_ns=0.092049 ... core_power_mw=22.171
  SIGNOFF FAIL plb (not signed off): 28 passed; failed: drc, lvs; not applicable: rebuilt, levels, faults, record
  PASS timing_table: largest difference 0.000 ns against 0.025 ns

The kit's DRC deck itself found nothing to count (929 markers inside the pad
cells, as in 1.3), and the frozen check held ports, pins, pin order and
outline to release 1.0's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - f21
   * - Setup, slow corner, func and bist
     - +0.378 ns
   * - Hold, fast corner, every mode
     - +0.092 ns
   * - Fill bound, setup and hold
     - +0.088 ns, +0.086 ns
   * - Core power (power_mw less pad_power_mw, goal 31.8 mW)
     - 22.171 mW (113.543 less 91.371)
   * - Clock power, worst clock pin slew at the typical corner
     - 3.164 mW, 118 ps
   * - Static drop
     - 0.175% (2.1 mV)
   * - Utilization, placed cells, cells at synthesis
     - 52.7%, 42,980, 36,084
   * - Wire
     - 2.681 m
   * - Flow's final timing against sign-off's
     - within 1 ps

The fault
---------

The missing shape is a Metal2 bar of the flow's own metal fill, at
(565.26, 1675.08) to (567.26, 1680.08) um in the routed DEF. The chip's fill
step (``scripts/fill.py``) takes all 38,202 of the flow's Metal2 bars out of the
GDS and fills Metal2 anew in passes of its own. Both checks hold every shape
of the database, the DEF's fill included, to the GDS. In release 1.3 the new
fill happened to overlap every old bar, and here one bar has no new fill over
it.

Two fixes were made. One keeps Metal2 out of the flow's fill (a fill
configuration of the flow's own), so that the DEF holds only fill that the GDS
keeps. The routed layout was filled again with it in a variant of its own: the
DEF had no Metal2 fill, the chip GDS equalled f21's on Metal1 to TopMetal2,
drawn and fill, and on the front-end fill, and LVS passed (27 of 27 items).
That fix was not kept. The release keeps the flow's fill and changes the
chip's fill step instead: it puts back each bar of the flow's Metal2 fill that
the new fill does not reach, and drops new fill nearer than 0.6 um to it
(commit 3ea3784). On this layout 2 bars are put back and 6 new shapes dropped,
and Metal2 stays at 39.23% (runs s15 and s16 in the record of release 1.4).

What was not run
----------------

The hand-off views were not written on f21.
