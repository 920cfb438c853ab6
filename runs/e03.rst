Run e03: the change of release 1.2, made by ECO on release 1.1's layout
=======================================================================

Release 1.2 fixes the LMS step of the canceller, the wind-up of the discipline loop while the reference channel is stopped, and the adaptation on samples held at ``RX_RESET`` (RTL commits 715ab3d, 5d922fd and f484ebb). The range of ``DELAY`` is a change of the documents alone. The change is made on the routed layout of release 1.1 (commit edaf7df), so the die, pad ring, pinout, floorplan, macro placement, power grid and clock tree of 1.1 stand, and 1.1 is in turn release 1.0's layout with its own change (run e02). The figures below come from ``make eco`` at commit cefe78f, the sign-off groups lock, design, equiv, timing, frozen, size, placement and routing run with ``--only``, and ``make fill-timing``.

How the change is made
----------------------

You run the whole stage with ``make eco``. It runs these steps in turn, and the first that fails ends it:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``base-layout``
     - Reads commit 048056d into ``build/base_1.0`` with ``git archive``, runs that tree's ``make finish`` with none of the caller's variables, and holds the netlist, routed database and final DEF to the sums of 1.0's release build
   * - ``base-layout-1.1``
     - Reads commit edaf7df into ``build/base_1.1``, links that tree's ``build/base_1.0`` to the 1.0 build above, runs its own ``make eco`` the same way, and holds ``1_2_yosys.v``, ``5_route.odb`` and ``6_final.def`` of its variant eco to the sums of 1.1's release build
   * - ``eco-synth``
     - Synthesizes the RTL of the checkout with the flow's settings
   * - ``eco-layout``
     - Writes the plan of pad ring and scan cells from 1.1's routed database, gives the new netlist those cells and chains, and makes the change on a copy of 1.1's ``5_route.odb``
   * - ``eco-finish``
     - Runs the flow's metal fill, final report, DEF, netlist and GDS on the changed database
   * - ``eco-unloaded``
     - Fails on any cell of the final layout that drives no load

The tree of 1.1 cannot rebuild 1.0 itself, because ``git archive`` needs a repository, so the link lets its own sum check accept the 1.0 build as it stands. A base whose sums differ is built once more from an empty tree. The sums that 1.1 is held to are those of the release clone's build:

::

  6de39d4520823e402f7964ae9cc7ddd305547fee8391440143768307d7ced94a  1_2_yosys.v
  1836848fda0da9662fe4d10582b9147a16cd2dd1268d72c7e1928603d58fb19e  5_route.odb
  caca347a6acb06fd07827612e39cf8188b33da6333858982dfbd91928fd1fe20  6_final.def

The steps of the change are those of run e02, with four additions:

- After scan stitching, every cell that drives no load is removed (fill, decap, tie, tap and antenna cells and the pad ring aside), and again until none is left, since a removal can unload the cell that drove it. Nets left without pins go, and every net that loses a pin loses its wire and is routed again, clock nets included.
- Nets that the change left as they were are frozen while ``repair_design`` runs. Without that, the repair buffered two unchanged nets ahead of reset pins against crosstalk, which no limit asks for.
- The hold repair on the extracted layout mends only the ends that miss the hold margin. The layout tool otherwise pads ends that meet it narrowly, which added 21 hold buffers to a layout with no hold miss. The option that does this is given in ``tools/``.
- A chain that removed flops leave past its share gives flops to the others. Each leaves from between two flops of its clock domain where the move costs the least wire, and is stitched again as a new flop. No link ends on a chain's hookup buffer, which the floorplan keeps from every change.

Sign-off's frozen check now starts from 1.1's final DEF.

First test: release 1.1's own RTL
---------------------------------

The RTL of commit edaf7df, given as ``RTL_FILES``, synthesizes to the netlist of 1.1's sums. The ECO on it gave 1.1's layout less the two clock tree leaf buffers that the change of 1.1 had left without loads:

::

  eco_update: 0 nets with other pins
  eco_layout: 2 cells without loads removed (clkbuf_leaf_56__00475_, clkbuf_leaf_182__00475_), 2 nets lose their wires
  eco_layout: 0 cells added, 0 removed, 2 unloaded cells removed, 0 resized, 0 moved, 0 nets routed again

Against 1.1's final DEF, the only components that went are the two buffers and fill cells, the only nets that went are their two output nets, and the only nets with other wires are the two clock nets that drove them (``clknet_9_5__f__00475_`` and ``clknet_9_26__f__00475_``). The repair of the first trials added 23 cells to this layout, which led to the second and third additions above.

What changed
------------

The update of the netlist gave 12 of 26,419 register, macro and output port inputs another signal. Six flops went (``dropped_sum_q[2:0]`` and ``dropped_difference_q[2:0]`` of the canceller) and one came (``epoch_valid_q`` of the discipline loop). Repair after the update inserted 14 buffers on 7 nets for three fanout misses, and the repair of setup and hold on the extracted layout found nothing to mend.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage (``eco_changes.txt``)
     - Sign-off frozen check
   * - Cells added
     - 49
     - 49
   * - Cells removed, without the unloaded cells
     - 55
     - 57 in all
   * - Unloaded cells removed
     - 2
     -
   * - Cells resized
     - 0
     - 0
   * - Cells moved
     - 2
     - 2
   * - Nets routed again
     - 175, and the 2 clock nets of the unloaded cells
     - 244
   * - Ports, pins, pin order, die and core outline
     -
     - 0 changes

Sign-off counts the flow's metal fill stage and clock nets too. The chains hold 607 to 608 flops (4,858 in all, 3 lockups). Three flops moved between chains to keep them within one flop, and the scan wire grew from 102,176 um to 102,565 um.

Unloaded cells
--------------

``make eco-unloaded`` reads a routed database and fails on any cell that drives no load. It runs at the end of ``make eco``, and you can point it at another layout with ``UNLOADED_ODB`` and ``UNLOADED_REPORT``. On 1.1's final database it fails:

::

  eco-unloaded: FAIL, 2 of 222848 cells drive no load: clkbuf_leaf_56__00475_, clkbuf_leaf_182__00475_; list in .../build/eco12/unloaded_1.1.txt

On the layout of 1.2 it passes:

::

  eco-unloaded: PASS, every one of 222947 cells drives a load or is a fill, decap, tie, tap, antenna or pad ring cell

A database that cannot be read also fails, with "the check gave no verdict".

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (s05)
     - 1.2 layout (e03)
   * - Setup slack, slow corner, func and bist
     - +0.504 ns
     - +0.504 ns
   * - Setup slack, shift and capture
     - +3.556 ns
     - +3.556 ns
   * - Hold slack, fast corner, every mode
     - +0.109 ns
     - +0.109 ns
   * - Fill bound on setup (``make fill-timing``)
     - +0.274 ns
     - +0.274 ns
   * - Worst LMS coefficient update, func, slow corner
     - +2.118 ns
     - +2.192 ns
   * - Utilization of the free area (sign-off)
     - 53.17%
     - 53.16%
   * - Wire length
     - 2,752,771 um
     - 2,753,994 um
   * - Placed cells (sign-off)
     - 45,527
     - 45,519
   * - Cells at synthesis, logic cells, registers
     - 37,434, 35,292, 4,913
     - 37,500, 35,329, 4,908
   * - Cell area
     - 690,925 um2
     - 690,533 um2
   * - Timed endpoints
     - 62,600
     - 62,540
   * - Die
     - 2523 x 2281 um
     - unchanged

The worst functional path is still 1.1's, from the core reset through the code-fetch address into ``u_core.u_channel_2.u_code.u_macro/A_ADDR[9]``. The new canceller step sits on the LMS update path, from ``u_core.u_canceller.opposite_signs_q[1]`` to ``g_tap[1].u_tap.weight_im_q[4]``. That path has 74 ps more slack than on 1.1. It was timed in a session of the final database with sign-off's slow-corner SPEF under the functional constraints, on both layouts. The fill bound changes setup by -0.229 ns at most and hold not at all, as on 1.1. The canceller's loop stays at six core cycles from an error sample to a replica built with the coefficients it updated, which the assertions ``replica_latency`` and ``update_slot`` of the canceller hold.

Clean clone
-----------

A clone of commit cefe78f, with its build in a fresh folder, ran ``make eco`` in 310 s, and its ``1_2_yosys.v``, ``5_route.odb`` and ``6_final.def`` are identical to those of the working checkout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Release 1.0 from commit 048056d, to its sums
     - 149 s
   * - Release 1.1 from commit edaf7df, to its sums
     - 85 s
   * - Synthesis of the change
     - 38 s
   * - Plan, netlist and ECO on the layout
     - 17 s
   * - Final views and GDS
     - 20 s
   * - Unloaded cell check
     - 1 s

What was not checked
--------------------

- The rtl, gatesim, bench, coverage and mutant checks, DRC, LVS, antenna, power and static drop of this layout, which run in the whole sign-off. The equiv check compares the final netlist with the synthesized one only.
- The project's own floorplan, scan simulation and reset X checks, and the hand-off views. Of the own checks, the fill bound and the scan chain check ran (8 chains traced, 607 to 608 flops, PASS).
- ``make views-check`` still counts unloaded drivers apart, and was not run on this layout.
