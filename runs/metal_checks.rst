Own checks of a change in metal alone
=====================================

Release 1.6 will be made on release 1.5's routed layout by moving pins from net to net, with no cell added, removed, moved, resized or renamed (Pseudolite beacon generator: plan, section Metal-only changes). A spare keeps its name when it is taken, so the own checks tell a free spare from one in use by its connections alone (``flow/eco_spares.tcl``). A spare is free while every input that its group ties stays on a tie cell of its own group at the level it was built with, and its outputs drive nothing but their scan chain (a flop's ``Q`` into the next flop's ``SCD``, through buffers and delay cells) and the group's flop (a gate's ``GCLK``). Any other spare is in use.

.. list-table::
   :header-rows: 1

   * - Check
     - Free spares
     - Spares in use
   * - ``make own-unloaded`` (``eco-unloaded`` on the variant's final database)
     - listed by name in the report and log, counted by function
     - listed by name with the pins that took them; each must drive a load of the logic, and a gate does so through a flop of its group that is in use
   * - ``make own-floorplan``
     - counted by function against ``SPARE_FREE_COUNTS``; reach held to ``SPARE_REACH_UM`` for every function with none in use
     - listed by name; the reach of the free spares of their function is reported and not held
   * - ``make own-clock_gates``
     - ``GATE`` tied low by the group, and ``GCLK`` clocks exactly the group's spare flops, none of them in use
     - ``GATE`` driven by logic (neither a tie, a constant, a port nor ``scan_en``), listed by name
   * - ``make own-scan_chains``
     - \-
     - with ``SCAN_REFERENCE``, every chain must keep the reference's flops in the same order, its length, and its lockups after the same flops

Every gate's ``SCE`` must still come from ``scan_en`` through buffers and inverter pairs, or buffers alone with ``--buffers-only``, and every non-spare cell must still drive a load. The settings below let you run the checks on another variant's results. Each is empty by default, so the base variant is checked as before.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FLOW_VARIANT``
     - ``base``
     - the layout whose results and reports are checked
   * - ``SPARE_FREE_COUNTS``
     - empty, and ``SPARE_COUNTS`` stands in
     - free spares of each function, in the form of ``SPARE_COUNTS``
   * - ``SCAN_REPORT``
     - the variant's ``scan_chains.txt``
     - chain report of the scan check and of the scan and capture simulations
   * - ``SCAN_REFERENCE``
     - empty
     - chain report of the layout that the change started from

Test layouts
------------

Release 1.5's ``6_final.odb``, ``6_final.def`` and ``6_final.v`` were copied into ``build/flow/results/ihp-sg13g2/plb_chip/r15`` and its ``scan_chains.txt`` into the matching reports folder. Each test layout is that database with a list of pin moves made by ``scripts/move_pins.tcl``, with its DEF and netlist written from it, in layout sessions of 4 threads (``PNR_CMD_SMALL`` of ``tools/tools.mk``)::

  ODB_FILE=build/flow/results/ihp-sg13g2/plb_chip/r15/6_final.odb MOVES_FILE=m16_good.moves \
    ODB_OUT=build/flow/results/ihp-sg13g2/plb_chip/m16_good/6_final.odb $PNR_CMD_SMALL scripts/move_pins.tcl
  ODB_FILE=.../m16_good/6_final.odb DEF_FILE=.../m16_good/6_final.def $PNR_CMD_SMALL flow/write_def.tcl
  ODB_FILE=.../m16_good/6_final.odb NETLIST_FILE=.../m16_good/6_final.v $PNR_CMD_SMALL scripts/write_netlist.tcl

The change ``m16_good`` takes two spare flops and their groups' gates as the first change will, for ``u_core.u_regs.dac_scale_q[1:0]``. The wires are left as they were, since the checks read connections alone.

.. list-table::
   :header-rows: 1

   * - Pin
     - From
     - To
   * - ``spare_g22_flop0/D``
     - ``spare_g22_lo0``
     - ``u_core.u_regs.dac_scale_q[0]``
   * - ``spare_g22_flop0/RESET_B``
     - ``spare_g22_hi0``
     - ``net8276`` (reset of ``dac_scale_q[0]``)
   * - ``rebuffer2491/A`` (the combiner's loads of ``dac_scale_q[0]``)
     - ``u_core.u_regs.dac_scale_q[0]``
     - ``spare_g22_flop0_q``
   * - ``spare_g22_gate0/GATE``
     - ``spare_g22_lo0``
     - ``u_core.u_regs.phase_q``
   * - ``spare_g32_flop0/D``
     - ``spare_g32_lo0``
     - ``u_core.u_regs.dac_scale_q[1]``
   * - ``spare_g32_flop0/RESET_B``
     - ``spare_g32_hi0``
     - ``net10538`` (reset of ``dac_scale_q[1]``)
   * - ``_57189_/A1`` (a combiner load of ``dac_scale_q[1]``)
     - ``net2496``
     - ``spare_g32_flop0_q``
   * - ``spare_g32_gate0/GATE``
     - ``spare_g32_lo0``
     - ``u_core.u_regs.phase_q``

Each faulty layout is the change with one mistake:

* ``m16_gate_sce``: ``spare_g22_gate0/SCE`` on ``spare_g22_lo0``;
* ``m16_free_flop``: ``spare_g28_flop0/D`` on ``u_core.u_regs.phase_q``, its gate left free, and the free counts of the change;
* ``m16_chain``: flops 10 and 11 of chain 3 (``u_core.u_channel_2.u_encoder.symbols_q[8]`` and ``[9]``) swapped by their ``SCD`` pins;
* ``m16_unloaded``: ``_42960_/A`` in place of ``_57189_/A1`` on ``spare_g32_flop0_q``, which leaves ``rebuffer2495`` without a load.

Release 1.5 was checked with no variables set. Every test layout was checked with 1.5's report as both report and reference and with ``flop=65 gate=65`` and every other function at its count::

  make FLOW_VARIANT=m16_good own-unloaded own-floorplan own-scan_chains own-clock_gates \
    SPARE_FREE_COUNTS="inv=134 buf=67 nand2=67 nor2=134 and2=67 or2=67 xor2=67 xnor2=67 mux2=0 aoi21=67 oai21=67 flop=65 gate=65" \
    SCAN_REPORT=build/flow/reports/ihp-sg13g2/plb_chip/r15/scan_chains.txt \
    SCAN_REFERENCE=build/flow/reports/ihp-sg13g2/plb_chip/r15/scan_chains.txt

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Unloaded cells
     - Floorplan
     - Scan chains
     - Clock gates
   * - Release 1.5 (``r15``)
     - PASS, 938 free, 0 in use
     - PASS
     - PASS
     - PASS, 67 free
   * - ``m16_good``
     - PASS, 934 free, 4 in use
     - PASS
     - PASS
     - PASS, 65 free, 2 in use
   * - ``m16_gate_sce``
     - PASS
     - PASS
     - FAIL
     - FAIL
   * - ``m16_free_flop``
     - FAIL
     - FAIL
     - PASS
     - FAIL
   * - ``m16_chain``
     - PASS
     - PASS
     - FAIL
     - PASS
   * - ``m16_unloaded``
     - FAIL
     - PASS
     - PASS
     - PASS

The change passes every check with the spares it took named::

  eco-unloaded: 934 spares free (inv 134, buf 67, nand2 67, nor2 134, and2 67, or2 67, xor2 67, xnor2 67,
    aoi21 67, oai21 67, flop 65, gate 65), 4 in use (spare_g22_flop0, spare_g22_gate0, spare_g32_flop0, spare_g32_gate0)
  check_floorplan: note  spare flop with 2 in use, the free ones at most 305.5 um from a logic cell (at rebuffer1447),
    901 cells beyond 200 um, not held to the reach
  chain 3: 641 flops and 0 lockups as in the reference
  check_gates: 119 gates and 67 spare gates (65 free, 2 in use), 0 failures

The faults fail as follows::

  spare gate spare_g22_gate0: SCE from a constant 0; ... in use, GATE from sg13g2_sdfrbpq_2
    u_core.u_regs.phase_q$_DFF_PN0_/Q; group flops 1: FAIL SCE is not u_pad_scan_en/p2c through buffers and inverter pairs alone
  check_floorplan: FAIL  64 free spare flop, 65 wanted
  eco-unloaded: FAIL, 1 spares in use drive no load of the logic: spare_g28_flop0
  spare gate spare_g28_gate0: ... FAIL GATE tied low, but GCLK clocks 1 spare flops in use (spare_g28_flop0)
  FAIL: chain 3: flop 10 is u_core.u_channel_2.u_encoder.symbols_q[9]$_DFF_PN0_, u_core.u_channel_2.u_encoder.symbols_q[8]$_DFF_PN0_ in the reference
  eco-unloaded: FAIL, 1 of 220502 cells drive no load: rebuffer2495

The change also fails the floorplan check when ``SPARE_FREE_COUNTS`` is not given (65 free flops and gates, 67 wanted). Before these changes (commit 3f663e8) the checks named the spares but could not tell their use:

.. list-table::
   :header-rows: 1

   * - Layout
     - Check
     - Commit 3f663e8
     - Now
   * - ``m16_good``
     - Unloaded cells
     - PASS, 804 spares without a load, by name
     - PASS, 934 free and 4 in use
   * - ``m16_good``
     - Floorplan
     - FAIL, 6 spare inputs not tied by their own group
     - PASS
   * - ``m16_good``
     - Clock gates
     - FAIL, ``GATE`` not tied low on both gates
     - PASS
   * - ``m16_free_flop``
     - Unloaded cells
     - PASS
     - FAIL, ``spare_g28_flop0`` drives no load of the logic
   * - ``m16_free_flop``
     - Clock gates
     - FAIL, the two gates of the change only
     - FAIL, ``spare_g28_gate0`` clocks a flop in use

Release 1.5's placed layout also passes the floorplan check, the scan check and the clock gate check as CI runs them.

Not checked
-----------

The test layouts are copies with moved pins and their old wires, so no routing, timing, equivalence, DRC or simulation was run on them, and ``make ci`` was not run. The scan and capture simulations were not run on a changed layout.

Each group holds one flop and one gate, so taking one leaves a hole: with groups 22 and 32 taken, 901 logic cells lie more than 200 um from a free flop, the farthest 305.5 um. A later change that needs a flop there will reach beyond 200 um.

``constraints/plb_clocks.tcl`` holds ``GATE`` of every spare gate at 1 for timing, found by name. On a gate in use this would leave its enable path untimed, so the stage that makes the change must limit it to the free gates. ``scripts/power_units.py`` also counts spares by name, so a spare in use is counted with the spares' power.
