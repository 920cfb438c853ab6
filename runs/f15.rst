Runs f15 to f18: power trials that were not kept
=================================================

After run f13 (29.612 mW in the core, setup +0.622 ns) four more settings
were run through the whole flow from f13's floorplan on the RTL of
b9b6d0b, each with sign-off's power check. None was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from f13
     - Setup
     - Core power
     - Tree power
     - Hold buffers
   * - f13
     - none
     - +0.622 ns
     - 29.612 mW
     - 3.635 mW
     - 694
   * - f15
     - no buffering in timing-driven global placement (``GPL_KEEP_OVERFLOW=0``)
     - +0.477 ns
     - 30.100 mW
     - 3.857 mW
     - 845
   * - f16
     - clock pins priced twice as high in placement
     - +0.725 ns
     - 29.746 mW
     - 3.778 mW
     - 615
   * - f17
     - power recovery at global routing (``RECOVER_POWER=100``)
     - stopped
     - none
     - none
     - none
   * - f18
     - setup repair and placement give slack beyond the target for power
     - +0.414 ns
     - 29.461 mW
     - 3.485 mW
     - 823

f15 took the 1,300 repair buffers of placement out (4,438 against 5,783 in all),
but the repair after the tree put back their work with larger cells and the
logic's power rose by 0.24 mW, so the whole lost 0.49 mW and 145 ps. f16 moved
the tree by less than the trials' noise of about 0.2 mW. f17 stopped at global
routing, where the flow scripts' power recovery first reports power without
naming a scene, which the layout tool refuses with the six scenes of the
layout and tester's modes loaded. f18 saved 0.15 mW but spent the margin to do it. Its routed layout met setup
by +0.151 ns only, and the setup repair after routing had to bring it back to
the margin (+0.343 ns in the layout tool's extraction, +0.414 ns in the final
timing).

What was not run
----------------

Only sign-off's power check ran on these layouts. f17's power recovery was not
tried in a hook of its own.
