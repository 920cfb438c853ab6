Pseudolite beacon generator: commands
=====================================

The repository builds the chip from its RTL to a signed-off GDS with ``make``. You need, on the machine, the ``signoff`` command (the project's sign-off, not part of this repository), the OpenROAD flow scripts with the IHP SG13G2 kit, OpenROAD, Yosys, Verilator and KLayout, the synthesis, layout, simulation and equivalence tools named in ``tools/README.rst``, Python 3 with pytest (``python3 -m pip install pytest``; ``.ci/run`` installs it), git and make. ``tools/`` holds everything that names those tools.

Most commands take the layout variant from ``FLOW_VARIANT`` (``base``, the new implementation, by default) and the speed grade from ``GRADE_CONFIG`` (``signoff/plb125.toml`` by default, ``signoff/plb.toml`` for the 100 MHz grade) where the period matters.

Build and sign-off
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - What CI runs (about 10 minutes): model checks, sign-off's lock, design, bench, coverage and mutant checks, the testbench in the 125 MHz grade's configuration, the flow through placement, the checks after placement, the floorplan, scan and clock gate checks, equivalence of the placed netlist with the RTL, ``signoff run --early`` in every mode of both grades, and the four-state reset check. ``.ci/run`` calls it.
   * - ``make bench``, ``make bench125``
     - The testbench on the RTL through sign-off's bench check, with ``signoff/plb.toml`` or ``signoff/plb125.toml``
   * - ``make place``, ``make finish``
     - Synthesis to placement, and on to the routed layout with its hold repair after routing and the check that every cell drives a load, from the RTL alone (variant ``base``). The layout is built at the 125 MHz grade's periods, with the spare groups at release 1.5's corners.
   * - ``make chip-gds``
     - The chip's GDS: the kit's seal ring and the project's fill added to the routed GDS
   * - ``make drc-topmetal2``
     - The kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um) on the chip's GDS, by the project's script, since sign-off's DRC does not report it and the kit's deck finds no marker where it is broken. The script first checks itself on cases drawn broken and met, and fails on any marker.
   * - ``make signoff``
     - The release from a clean checkout: the layout built once, release 1.0 rebuilt from its commit for the frozen check, the chip's GDS and its check of rule TM2.bR, the own checks, and the whole sign-off of ``signoff/plb.toml`` and ``signoff/plb125.toml`` side by side (logs in ``build/signoff/plb.log`` and ``plb125.log``), each followed by the flow's final timing against sign-off's
   * - ``make own-checks``
     - The project's own checks on the final layout: floorplan, scan chains, scan simulation, four-state reset, timing with the fill in each grade, the ``spi_sclk`` window, the DAC bus order, the core reset's entry at the memory pins in each grade, clock gates and cells without a load. A failing check writes its row into ``signoff/pending``.
   * - ``make base-layout``, ``make base-layout-1.1`` to ``make base-layout-1.5``
     - Releases 1.0 to 1.3 and 1.5 rebuilt from their commits, each held to its sums
   * - ``make trial-ends``
     - Every setup end below a slack (``TRIAL_ENDS_SLACK``) of a placed or clock-tree layout at the slow corner in one mode, grouped by cause, with the worst path of each group (run t03)
   * - ``make trial-new``, ``make trial-eco``
     - Trials before routing of the current RTL: the flow to the clock tree, and an ECO on release 1.3's rebuilt layout stopped after placement, each with setup and the workload's power
   * - ``make eco``, ``make metal``
     - The ECO of releases 1.1 to 1.3 and the change in metal alone of release 1.6. Each works on the commit of its release (``5a810bd``, ``2f93e77``), not on the present RTL.

Timing, power and views
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make final-timing``
     - Every mode at every corner of the grade, extracted as sign-off extracts, one session each; with ``SIGNOFF_REPORT=`` it sets the figures against a sign-off report. It also writes each scan input's slack into its chain's input latch.
   * - ``make fill-timing``
     - Timing of the grade with the GDS's metal fill brought into the extraction, as a bound
   * - ``make sync-window``
     - The window of the ``spi_sclk`` synchronizer at every corner, held to the interface's 1.8 ns to 0.3 ns
   * - ``make dac-order``
     - The lead of ``dac_iq``'s rise on each DAC data bit's rise at the pins, at the slow and fast corners of the final layout, one corner a session, held to 0.03 ns
   * - ``make reset-entry``
     - Every path from the ``clk`` edge at which the core reset asserts, through the registers' clears, to the functional pins of the memories, at the slow and fast corners of the final layout in the grade of ``GRADE_CONFIG``, one corner a session: setup at the next edge or enables held low by the reset synchronizer's output, and hold at the asserting edge
   * - ``make views``, ``make views-sdf``, ``make views-check``
     - Hand-off views of the grade under ``build/views/GRADE``: GDS, LEF, netlist, SDC with the grade's periods set, and for each corner the SPEF, Liberty and SDF of the extraction that sign-off times; ``views-check`` reads each back and compares the Liberty views' port timing with the grade's sign-off run
   * - ``make power-units``, ``make power-breakdown``, ``make power-compare``
     - A sign-off run's power of every instance summed by unit (``POWER_RUN=`` names the run), split by register group, clock branch, memory and wire, and two releases' runs side by side
   * - ``make layout-picture``, ``make spares-picture``, ``make pinout``
     - The README's picture, the picture of the spare groups, and the pinout table

Simulations of the routed netlist
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make workload-sim``
     - The main testbench's workload at the grade's period with no delay and with the slow and fast SDF of functional mode
   * - ``make bist-sim``
     - The memory test at 10 ns in both grades, with no delay and with slow and fast SDF
   * - ``make scale-sim``
     - The second testbench's run ``dac_scale`` (``DAC_SCALE`` written during a run) at the grade's period, with no delay and slow and fast SDF
   * - ``make scan-sim``, ``make capture-sim``
     - Scan shift at 40 ns through the input latches with planted faults, and one capture pulse between two shifts, with no delay and slow and fast SDF
   * - ``make code-runs``
     - The second testbench's three code read runs on the RTL with the code macros' read data hidden from the first edge after every read; sign-off's planted fault of review row S2 must fail them
   * - ``make bench-runs BENCH_TOP=... BENCH_RUNS="..."``
     - Any runs of the second or timing testbench on the RTL with the simulator, each judged by its verdict line; sign-off's planted faults of review rows T1 to T4 must fail their runs
   * - ``make check-scan``, ``make check-gates``, ``make check-floorplan``
     - The chains, clock gates and floorplan targets of the placed or final layout
   * - ``make equivalence``, ``make reset-x``
     - Equivalence of the placed netlist with the RTL, and the four-state reset check

Repository
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file; ``plb_chip`` is the top with its pads
   * - ``tb/``
     - The chip testbench, the second and timing benches (``tb/README.rst`` lists their runs), the scan and four-state testbenches
   * - ``model/``
     - The reference model and the generator of ``tests/cases/``
   * - ``constraints/``
     - SDC of the four modes, ``func``, ``shift``, ``capture`` and ``bist``, with the periods taken from ``PERIOD`` and ``FUNC_PERIOD``
   * - ``flow/``
     - Flow settings and Tcl hooks: floorplan, pad ring, macros, power grid, scan, spares, clock tree, repair, fill, views
   * - ``scripts/``
     - The project's own checks and steps
   * - ``signoff/``
     - Sign-off configurations of both grades, the locked limits, and ``pending``
   * - ``tests/``
     - Vectors of the testbench runs and the faults that sign-off plants
   * - ``runs/``
     - ``runs.csv``, ``signoff.csv`` and a record of each run that decided something

RTL is frozen at commit 86db6a6, the RTL of the whole sign-off run s01. A later RTL change needs a reason from a report, a review or a failing test. Release 2.0's changes take theirs from the trial at 8 ns (run t03) and from review rows S1 to S5. The die outline that 52% utilization gives is 2523 x 2281 um (5,754,963 um2), with a core box of 1847.04 x 1602.72 um.
