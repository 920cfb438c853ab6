Run e02: the change of release 1.1, made by ECO on release 1.0's layout
======================================================================

Release 1.1 fixes four faults of the RTL (Pseudolite beacon generator: design review, rows F1 to F4). The change is made on the routed layout of release 1.0 (commit 048056d), as `make eco` does it, so the die, pad ring, pinout, floorplan, macro placement, power grid and clock tree of 1.0 stand. The figures below come from the ECO stage at commit 088f879, the sign-off checks of that layout run with `--only` (build folder q8), and `make final-timing`. The whole sign-off of the release is in "Release 1.1".

How the change is made
----------------------

``make base-layout`` reads commit 048056d into ``build/base_1.0`` with ``git archive`` and runs that tree's own ``make finish``. The sub-make gets none of the caller's variables, and the result is held to the SHA-256 sums of 1.0's synthesized netlist, routed database and final DEF from the release build. An early version passed ``RTL_FILES`` down to the base tree, which changed the base layout, and the sums caught it. The rebuild takes under two minutes and is bit-exact with the release build.

The new RTL is synthesized with the flow's own rule and settings. ``flow/eco_base_plan.tcl`` writes, from the base layout, every cell that synthesis does not make (bond pads, pad ring fillers and corners, the three lockup latches and their ties) and the logical source of every test pin (scan data and enable of each flop and clock gate, the lockups' inputs, the chain ends at the hookup buffers), traced back through buffers and inverter pairs. ``flow/eco_netlist.tcl`` gives the new netlist those cells, the base layout's scan masters and the same chains. A chain skips a flop that is gone. New flops get their scan twin with the scan data looped back.

``flow/eco_layout.tcl`` then runs on a copy of 1.0's routed database (5_route.odb). The layout tool's netlist update (the hook in ``tools/``) pairs registers, macros, pads and ports by name and keeps every cell whose signal still serves, so buffers, the clock tree and the scan wiring stay. The fill cells are taken out, the new cells are legalized with every unchanged cell of 1.0 held in place, and new flops are stitched: cheapest link between two flops of their clock domain first, no chain past its share, so chains end within one flop and in placement order. Each new flop takes its scan enable and, where its leaf was full, its clock from the nearest leaf with room. Nets over the fanout, capacitance or slew limits are buffered, with the unchanged cells kept out of every repair. Only nets whose pins, cells or places changed lose their wires and are routed again (incremental global route, detailed route, antenna repair). Setup and then hold are repaired against the extracted layout with corner scaling (``flow/eco_hold.tcl``, as after routing in 1.0), the rows are filled, and the flow's own metal fill, final report, DEF, netlist and GDS follow from the changed database. The ECO stage takes about 30 s.

What changed
------------

The new RTL drops the four 9-bit code-fetch word indexes (36 flops) and adds 48 flops (per channel ``last_word_q[8:0]``, ``memory_select_q[1:0]`` and ``reload_q``). Figures from sign-off's frozen check against 1.0's final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (logic, buffers, hold and fanout repair)
     - 1,674
   * - Cells removed
     - 550
   * - Cells resized
     - 19
   * - Cells moved
     - 33
   * - Nets routed again
     - 3,452
   * - Ports, pins, pin order, die and core outline
     - 0 changes

The ECO stage's own count (``eco_changes.txt``, fill cells aside) gives 1,674 added, 550 removed, 19 resized, 14 moved and 2,565 nets routed again. Sign-off counts the flow's metal fill stage too. The netlist update took 1,780 nets to other pins, repair after it inserted 149 buffers, and the setup and hold repair on the extracted layout added the rest. The scan chains hold 607 to 608 flops (4,863 in all, 3 lockups), with 2,813 um more scan wire.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (s03)
     - 1.1 layout (q8)
   * - Setup slack, slow corner, func and bist
     - +0.634 ns
     - +0.504 ns
   * - Setup slack, shift and capture
     - +3.556 ns
     - +3.556 ns
   * - Hold slack, fast corner
     - +0.109 ns
     - +0.109 ns
   * - Synthesized cells
     - 36,669
     - 37,434
   * - Cell area
     - 681,592 um2
     - 690,925 um2
   * - Wire length
     - 2,657,520 um
     - 2,752,770 um
   * - Timed endpoints
     - 62,454
     - 62,600
   * - Power at the typical corner
     - 130.8 mW
     - 131.08 mW
   * - Die
     - 2523 x 2281 um
     - unchanged

Wire length grows by 3.5%, far more than the 2,813 um of new scan wire: the 3,452 nets routed again take longer paths around wires that stay, and the repairs add buffers. This was not looked into further.

The new code-fetch logic is deeper than the old word index: ``CODE_LEN`` (``u_regs.cfg_q``) through the new last-word compare and fetch address multiplexer into a code memory's address. Repaired to no margin, its worst path had +0.179 ns, and ``make fill-timing`` then gave -0.055 ns with the GDS fill in the extraction: the fill took 0.233 ns off that path. The change is therefore repaired to 0.3 ns of setup margin (``ECO_SETUP_MARGIN``). With it the worst functional path has +0.504 ns and the fill bound +0.274 ns (fill timing at commit 088f879: largest change -0.229 ns setup, 0.000 ns hold).

Trials and faults found on the way
----------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
     - Change
   * - Identity: 1.0's own synthesized netlist through the plan
     - 0 of 26,384 register, macro and port inputs change, once the bond pads sit on the port nets (the clock ports' nets are of type CLOCK)
     - none
   * - A test change of one compare, then fault 1
     - the equivalence tool proved the ECO netlist equal to the changed RTL in 7 s
     - none
   * - Legalization with the fill cells removed
     - 45 cells of 1.0 moved
     - unchanged cells held in place while new ones are legalized
   * - Stitching into the shortest chain
     - 8,049 um more scan wire, one link of 995 um
     - cheapest link first under each chain's share: 2,813 um
   * - Scan enable fanout
     - one enable leaf with 15 loads (check_scan)
     - new flops take the nearest enable leaf with room
   * - All four faults, no repair before routing
     - electrical: 73 pins over slew, one buffer leaf taken from 8 loads to 72, 12 fanout misses
     - repair_design on the changed layout
   * - Fill bound on the change repaired to no margin
     - func and bist setup -0.055 ns with grounded fill, +0.178 ns without
     - change repaired to 0.3 ns of setup margin: +0.504 ns, bound +0.274 ns
   * - Repair on the whole layout
     - removal misses of -0.374 ns at the chip reset synchronizer in shift and capture: setup repair, under the layout constraints where the reset's hold is false, had turned its hold delay cells into buffers; two clock leaves at 9 loads
     - unchanged cells kept out of every repair; new flops moved to clock leaves with room

What was not run here
---------------------

The DRC, LVS, gate-level simulation, bench, coverage and mutant checks of this layout run in the whole sign-off of the release, not in this record.
