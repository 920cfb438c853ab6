Run e04: the change of release 1.3, made by ECO on release 1.2's layout
=======================================================================

Release 1.3 fixes three faults of release 1.2's RTL (Pseudolite beacon generator: design review, rows H1 to H3): each message word is now read once into a word register, every channel register changes at one fixed point of the sample, and a change of ``REF_CH`` clears the reference epoch. The change is made on the routed layout of release 1.2 (commit d5a8463), so the die, pad ring, pinout, floorplan, macro placement, power grid and clock tree of 1.2 stand. The stage figures below come from ``make eco`` at commit 9292ce2 in the working checkout, the sign-off figures from ``signoff run signoff/plb.toml --only bench,size,timing,placement,routing,power --record`` on that layout (folder ``record13``) and from the whole sign-off of the release (runs s09 and s10), whose final DEF is identical to this one.

How the change is made
----------------------

``make eco`` now runs these steps in turn:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``base-layout``, ``base-layout-1.1``
     - Release 1.0 from commit 048056d and release 1.1 from commit edaf7df, each held to the sums of its release build, as in run e03
   * - ``base-layout-1.2``
     - Reads commit d5a8463 into ``build/base_1.2``, links that tree's ``build/base_1.0`` and ``build/base_1.1`` to the two builds above, runs its own ``make eco`` with none of the caller's variables, and holds ``1_2_yosys.v``, ``5_route.odb`` and ``6_final.def`` to sums
   * - ``eco-reference``
     - Synthesizes 1.2's RTL, which must give 1.2's netlist byte for byte, and keeps how synthesis built each operator
   * - ``eco-synth``
     - Synthesizes the checkout's RTL with the operators built as in the reference, then takes the logic of the combiner and the canceller, whose RTL the change leaves alone, from 1.2's netlist (``scripts/eco_splice.py``, ``1_2_kept.v``)
   * - ``eco-layout``, ``eco-finish``, ``eco-unloaded``
     - The change on a copy of 1.2's ``5_route.odb``, the flow's final stages, and the check that every cell drives a load, as in run e03

The sums of 1.2's release build were not written down when it was released. The sums that 1.2 is held to are those of a rebuild of d5a8463 in this session, which gave every recorded figure of 1.2: the ECO log of run e03 (49 cells added, 55 removed, 2 unloaded, 2 moved, 175 nets routed again), 37,500 cells at synthesis, 45,519 placed cells, 2,753,994 um of wire, setup +0.503 ns and hold +0.109 ns in the flow's final timing, and 130.822 mW:

::

  50b4734b6d95d6bd84bd5a33b3f01f659516e73c2998c808d5e039231b087e9f  1_2_yosys.v
  a40a14f78be40b0f4f744b3594d0fa7431e86d61ff9a4d2905a83908179c4d16  5_route.odb
  7d19da3fc3bec02e3924e6862ccf3f4098a71a2d3d7ee4f3105dc0af63512a55  6_final.def

With release 1.2's own RTL as ``RTL_FILES``, the stage gives 1.2's netlist and final DEF byte for byte:

::

  eco_update: 0 nets with other pins
  eco_layout: 0 cells added, 0 removed, 0 unloaded cells removed, 0 resized, 0 moved, 0 nets routed again

Four changes to the stage came from the first trials on the new RTL:

- A new clock gate gets a tree of its own (fanout 8, as the flow's tree), hung on a leaf of its clock with room. The encoders' word registers have one gate each, and the stage stopped without it, finding no leaf with room for their 31 flops.
- New cells are drawn to the middle of their pins and placed by incremental timing-driven global placement, with the cells of the base layout held. Cells of the base layout that share a net with a new cell are then placed again beside it, hold buffers and flops aside. Setup after the repair went from -1.43 ns to +0.18 ns in the stage's own timing.
- Synthesis builds each operator as the reference did. Without that, a trial change of the encoders alone gave 988 more cells instead of 303.
- Synthesis still rebuilt the combiner's sums of products, whose RTL does not change, and sign-off's setup was then +0.032 ns. With the combiner and canceller taken from 1.2's netlist it is +0.415 ns. Sign-off's rtl check, which proves the final netlist against the RTL, must pass on the result, because a kept cone can read logic of a changed unit. The receive interface failed it when kept (``capture_iq_q``), so it is not kept.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage (``eco_changes.txt``)
     - Sign-off frozen check (run s10)
   * - Nets whose pins changed in the update
     - 5,802
     -
   * - Cells added
     - 3,746
     - 3,745
   * - Cells removed
     - 2,096
     - 2,096
   * - Unloaded cells removed
     - 0
     -
   * - Cells resized
     - 191
     - 191
   * - Cells moved
     - 3,581
     - 3,771
   * - Nets routed again
     - 11,304
     - 14,347
   * - Ports, pins, pin order, die and core outline
     -
     - 0 changes

Sign-off counts the flow's metal fill stage and clock nets too, against 1.2's final DEF.

The change is far larger than those of 1.1 and 1.2, for three reasons. Every channel register is now written from the register bus in the cycle of the request, so the data inputs of all 752 configuration flops change. The code NCO adds ``CODE_INC`` in the other cycle, which rebuilds its four adders. And synthesis rebuilds the units that the change touches, the register block and the channels, rather than patching them, so their cells are new even where their function is not. The netlist gained 125 flops (31 in each encoder's word register and the ``REF_CH`` change strobe) and 4 clock gates. The 125 flops went into the chains by place, and the chains now hold 622 to 623 flops, with 3,881 um more scan wire. The repair after routing mended a hold miss of -0.109 ns with buffers on 83 nets.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (s07)
     - 1.3 layout (e04)
   * - Setup slack, slow corner, func and bist
     - +0.504 ns
     - +0.415 ns
   * - Setup slack, shift and capture (``jtag_tdo``)
     - +3.557 ns
     - +3.558 ns
   * - Hold slack, fast corner, every mode
     - +0.109 ns
     - +0.091 ns
   * - Utilization of the free area (sign-off)
     - 53.2%
     - 53.8%
   * - Wire length
     - 2,753,994 um
     - 2,912,230 um (+5.7%)
   * - Placed cells (sign-off)
     - 45,519
     - 47,169
   * - Cells at synthesis, logic cells, registers (sign-off)
     - 37,500, 35,329, 4,908
     - 37,827, 35,701, 5,033
   * - Cell area
     - 690,533 um2
     - 710,227 um2
   * - Timed endpoints
     - 62,540
     - 64,056
   * - Power at the workload, typical corner
     - 130.8 mW
     - 131.2 mW

The worst functional path is now in the combiner, from ``u_core.u_combiner.operand_q[3][1]`` to ``total_q[14]``, whose cells the change moved beside new ones. 1.1's code-fetch address path, the worst in 1.1 and 1.2, comes third at +0.524 ns, from ``CODE_LEN`` of channel 1 into its code memory's address. The second is another bit of the same combiner sum (+0.449 ns). The count of cells at synthesis is that of ``1_2_kept.v``, whose kept units bring 227 cells that synthesis of the same RTL does not need; 1.2's own RTL through the same steps gives 37,755 instead of 37,500.

The canceller's logic is 1.2's, gate for gate, with the same 648 registers, and its RTL is unchanged, so its adaptation loop stays at six core cycles from an error sample to a replica built with the coefficients it updated. The canceller's assertions ``replica_latency`` and ``update_slot`` hold that in every bench run, and sign-off's rtl check proves the final netlist equal to the RTL.

What was not checked here
-------------------------

DRC, LVS, antenna, static drop, the gate-level and mutant checks, equivalence, the own checks and the hand-off views ran in the whole sign-off of the release (runs s09 and s10, and runs/release_1.3.rst), not in this run. The fill bound (+0.360 ns setup, hold +0.089 ns) comes from s09's own check fill_timing.
