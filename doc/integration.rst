Pseudolite beacon generator: integration notes
==============================================

The pseudolite beacon generator is a single IHP SG13G2 die of 2523 x 2281 um with a ring of 76 pads, 58 for signals and 18 for supplies. It runs from one 100 MHz core clock, sends its transmit samples to an external DAC, cleans the samples of a co-located receiver, and is configured over SPI and tested through an IEEE 1149.1 TAP and eight scan chains. These notes are for you as the board or test engineer. The pins and registers are specified in Pseudolite beacon generator: interface, and the position of every pad is listed in Pseudolite beacon generator: pinout.

Supplies and pad ring
---------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Pads
     - Feeds
   * - VDD
     - 1.2 V
     - 5 (two south, one on each other side)
     - core logic, SRAMs, core side of every pad
   * - VSS
     - 0 V
     - 5 (two west, one on each other side)
     - core ground
   * - IOVDD
     - 3.3 V
     - 4 (one on each side)
     - drivers and receivers of the signal pads
   * - IOVSS
     - 0 V
     - 4 (two east, one south, one west)
     - I/O ground

Bond every supply pad. The core grid is fed only through the core supply pads, each joined to the core ring by its own strap. The static drop is budgeted at 1.6% of each rail at the workload's power, so that it stays within 2% at 1.25 times that power, and was 0.175% in sign-off run s15 of release 1.4. The workload (four channels pulsing at full gain, the canceller adapting) takes 113.5 mW at the typical corner, 91.4 mW of it in the pads and 22.2 mW in the core (run s16; 131.2 mW in release 1.3).

The DAC bus and its clock are on the south side, the receive bus on the west, the cleaned bus on the east, and the host, test and reference pins on the north. Every output is a 16 mA pad. The bond pads are 70 x 70 um on TopMetal2, and their centres lie 105 um inside the die edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Rate
     - Relation
   * - core clock
     - ``clk``
     - 100 MHz (25 MHz in scan)
     - master of every core register, the SRAMs and the BIST
   * - receive clock
     - ``rx_clk``
     - 100 MHz
     - asynchronous to ``clk``; up to 1,000 ppm apart is absorbed by the receive FIFO, and the chip is specified for 100 ppm
   * - test clock
     - ``jtag_tck``
     - up to 10 MHz
     - asynchronous to both
   * - DAC clock
     - ``dac_clk`` (output)
     - 100 MHz
     - copy of ``clk``, forwarded with the DAC bus and ``pps_out``
   * - cleaned-bus clock
     - ``clean_clk`` (output)
     - 100 MHz
     - copy of ``clk``, forwarded with the cleaned bus

The forwarded clocks run whenever ``clk`` runs, also during reset. Each bus word changes on a rising edge of its own clock, and the far device captures it on the next rising edge. In test mode the receive domain runs on ``clk``, and ``rx_clk`` is not used.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n`` low
     - 100 ns, with ``clk`` running
     - every register of the ``clk`` and receive domains, the SPI port and the TAP's BIST_CTRL bit; memory contents and the rest of the TAP are kept
   * - ``RX_RESET`` written 1
     - 100 ns
     - the receive domain alone; the FIFO refills to half before samples leave it
   * - ``jtag_trst_n`` low
     - 50 ns
     - the TAP alone: Test-Logic-Reset, IDCODE selected, BIST_CTRL cleared

``rst_n`` asserts at once and is released through a synchronizer in each domain. After it rises, the ``clk`` domain leaves reset within 3 cycles and the receive domain within 3 ``rx_clk`` cycles, and the first SPI frame may start 100 ns later. The exact rules are in Pseudolite beacon generator: interface, section Resets.

Tie ``test_mode`` and ``scan_en`` low in operation. On a board without JTAG, hold ``jtag_trst_n`` low so that the TAP stays in Test-Logic-Reset. If no 1PPS reference is fitted, tie ``pps_in`` low: the discipline loop then stays in acquisition and ``pps_out`` stays low.

Port timing
-----------

Every output is timed into 8 pF and every input from a board driver. Times are at the pins and count from the rising edge of the named clock at its own pin. The slack columns are the worst of each group on the layout of release 1.4 (run s15), from the flow's final timing, which lies within 1 ps of sign-off's: setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), in functional mode. The receive bus's worst setup path is its scan input into a scan flop, which the functional mode times too.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Board requirement
     - Setup slack
     - Hold slack
   * - ``dac_data[11:0]``, ``dac_iq``
     - ``dac_clk``
     - far device's setup up to 4.0 ns, hold 0
     - 1.65 ns
     - 0.35 ns
   * - ``pps_out``
     - ``dac_clk``
     - setup up to 5.0 ns, hold 0
     - 1.37 ns
     - 0.39 ns
   * - ``clean_data[11:0]``, ``clean_iq``
     - ``clean_clk``
     - setup up to 4.5 ns, hold 0
     - 1.27 ns
     - 0.40 ns
   * - ``rx_data[11:0]``, ``rx_iq``
     - ``rx_clk``
     - data changes 0 to 5.0 ns after the edge
     - 0.38 ns
     - 0.15 ns
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck``
     - sampled on the rising edge, valid by 40 ns after the previous one
     - 56.6 ns
     - 0.14 ns
   * - ``jtag_tdo``
     - ``jtag_tck``
     - changes after the falling edge, read on the next rising edge
     - 3.22 ns
     - 52.1 ns

The SPI pins and ``pps_in`` pass two-stage synchronizers, so they have no setup or hold window. ``spi_sclk`` must stay high and low for at least 50 ns each (8 MHz), ``spi_cs_n`` high for at least 100 ns between frames, and a 1PPS pulse high for at least ``PPS_MIN_WIDTH`` core cycles. ``spi_miso`` and ``irq`` leave within 10 ns of the internal change and are read as levels. From release 1.1 on, ``spi_miso`` also follows ``spi_cs_n`` through logic alone, with no clock: it goes low within 10 ns of the rise of ``spi_cs_n`` and stays low while ``spi_cs_n`` is high. Route each bus with its forwarded clock, matched in length.

A synchronizer has no setup or hold window, but it decides at which ``clk`` edge a rising ``spi_sclk`` edge is taken, and so the sample from which a write during a run is in force (Pseudolite beacon generator: interface, sections SPI frame and Channel writes during a run). The first flop of the ``spi_sclk`` synchronizer can take an edge at either of two ``clk`` edges when it comes from A ns before to B ns after the later one, both at the pins. A is the data path from the pin to the flop, at its latest, less the clock path at its earliest, plus the flop's setup time, and B the clock path at its latest plus the hold time, less the data path at its earliest. The paths were timed with sign-off's extraction and on-chip variation, without clock uncertainty, because jitter moves the ``clk`` edge at the pin and at the flop alike (``make sync-window``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Data path
     - Clock path
     - A
     - B
   * - slow (1.08 V, 125 C)
     - 2.346 to 2.594 ns
     - 1.466 to 1.621 ns
     - 1.45 ns
     - -0.97 ns
   * - typical (1.20 V, 25 C)
     - 1.473 to 1.629 ns
     - 0.914 to 1.011 ns
     - 0.91 ns
     - -0.61 ns
   * - fast (1.32 V, -40 C)
     - 1.000 to 1.105 ns
     - 0.593 to 0.656 ns
     - 0.64 ns
     - -0.45 ns

The data path is the longer, since it runs through the input pad and its hold buffers, so the whole window lies before the ``clk`` edge. Over all corners, rounded outwards to 0.1 ns, it runs from 1.5 ns to 0.4 ns before the ``clk`` edge. These figures come from the layout of release 1.5 (``make sync-window`` on flow run f30, whose layout the release build of run s17 repeats). Release 1.4 gave 1.8 ns to 0.5 ns, and releases 1.2 and 1.3 1.7 ns to 0.4 ns. Release 1.6's layout gives 1.5 ns to 0.4 ns as 1.5's does (``make sync-window`` on the layout of run f31). The interface gives the window from 1.8 ns to 0.4 ns, which holds for every release from 1.2 to 1.6.

Start-up
--------

1. Hold ``rst_n`` low for at least 100 ns with ``clk`` running, then release it and wait 100 ns before the first SPI frame.
2. Load the ramp table, the code memories and the message memories through their windows, and set the channel registers.
3. Write ``CANCEL_CFG`` (``DELAY`` from 5 to 254, the echo delay in samples plus 5), then set ``CANCEL_EN`` and ``ADAPT``. ``RX_READY`` reads 1 once the receive FIFO has filled.
4. Set ``RUN``. Sample 0 of the run leaves a fixed time after the write (Pseudolite beacon generator: plan, section Runs).
5. For the discipline loop, write ``EPOCH_CYCLES`` with the reference channel's code period in core cycles and the gains in ``DSC_CTRL``, then set ``LOOP_EN``.

Memory test
-----------

March C- runs on all ten SRAMs at once under control of the TAP. Stop the channels (``RUN`` = 0) first. While the test runs, functional and SPI accesses to the memories are dropped, and afterwards every memory holds zeros, so load them again. ``LOOP_EN`` can stay set: from release 1.2 on, the discipline loop keeps its lock and holds ``LOOP_INTEG`` and ``LOOP_CORR`` while the channels are stopped, and resumes its updates after the reference channel's first code epoch of the next run.

The instruction register is 4 bits and captures ``0b0001``. There is no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0b0001``
     - IDCODE, selected in Test-Logic-Reset
     - 32 bits, ``0x15C0B001``
   * - ``0b1000``
     - BIST_CTRL
     - 1 bit, ``START``
   * - ``0b1001``
     - BIST_STATUS
     - 12 bits, captured in Capture-DR
   * - any other
     - BYPASS
     - 1 bit, captures 0

To run the test, shift ``0b1000`` into the instruction register and 1 into BIST_CTRL, then select BIST_STATUS and read it until ``DONE`` is 1. The engine starts on a rising edge of ``START`` after its own reset has ended, so to run again, write 0 and then 1. The engine itself takes 10,300 core cycles or fewer. With the TAP traffic at 10 MHz, 10,630 core cycles passed from the first TCK cycle of the test to the end of the status read that showed ``DONE``, on the final netlist with and without delays, against the limit of 20,000.

.. list-table::
   :header-rows: 1

   * - BIST_STATUS bit
     - Meaning
   * - 0
     - ``DONE``, the test has ended
   * - 1
     - ``FAIL``, some memory failed
   * - 2 to 5
     - code memories of channels 0 to 3
   * - 6 to 9
     - message memories of channels 0 to 3
   * - 10
     - ramp table
   * - 11
     - canceller delay buffer

A passing chip reads ``0x001``. ``DONE`` and the fail bits hold until the next start or ``rst_n``.

Scan
----

All core flops outside the TAP are scan flops on eight chains, the spare flops included. Chain *i* runs from ``rx_data[i]`` to ``dac_data[i]`` for *i* from 0 to 7. Hold ``test_mode`` high throughout. It runs the receive domain on ``clk`` and routes every asynchronous reset straight from ``rst_n``, which you hold high. The TAP is not on the chains, and the scan testbench keeps it in Test-Logic-Reset with ``jtag_trst_n`` low and ``jtag_tck`` still.

``scan_en`` opens every clock gate, so all 186 gates, the logic's 119 and the spare groups' 67, are open in shift. No gate is forced open in capture: each follows its own enable, so a capture pulse loads a gated register only where its load condition holds, and your patterns must set those conditions as they set any other logic. Each free spare flop is clocked through its group's gate, whose enable is tied low, so it shifts with its chain and holds its bit in capture. From release 1.6 on, the flops and gates of spare groups 13 and 16 hold the combiner's ``DAC_SCALE`` register: their gates follow ``u_core.u_regs.phase_q`` in capture, as the RTL's gate of that register does, and your patterns must treat them as design flops. Release 1.4 opened every gate in capture as well (``scan_en`` or ``test_mode``), so patterns made for it expect every gated register to load in capture and must be made again for release 1.5.

.. list-table::
   :header-rows: 1

   * - Step
     - ``scan_en``
     - ``clk``
   * - shift
     - 1
     - 25 MHz (40 ns), one cycle for each bit
   * - capture
     - 0
     - one or more pulses at 40 ns

The tester drives ``rx_data[7:0]`` and the other inputs within 10 ns after a rising edge of ``clk``, and strobes ``dac_data[7:0]`` and the other outputs in the last 10 ns before the next one. On the layout of release 1.0 (run s03) shift mode had 19.8 ns of setup slack at the scan outputs and 26.5 ns at the scan inputs at the slow corner, and 0.29 ns of hold at the scan inputs at the fast corner, from the flow's final timing.

The chains are balanced within one flop and ordered by placement, so their lengths and order come with each layout in the stitcher's report (``scan_chains.txt`` of the flow's reports). For release 1.5's layout (run s17, which is the layout of flow runs f29 and f30) they are:

.. list-table::
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Flops
     - 641
     - 641
     - 641
     - 641
     - 641
     - 641
     - 640
     - 641
   * - Spare flops among them
     - 9
     - 11
     - 12
     - 8
     - 7
     - 6
     - 8
     - 6
   * - Lockup latches
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

A lockup latch stands where a chain passes from the receive clock tree to the core tree. It is transparent while ``clk`` is low and adds no shift cycle, so a bit driven into ``rx_data[i]`` leaves ``dac_data[i]`` as many cycles later as the chain has flops. ``make scan-sim`` shows this for every flop and latch of the routed netlist, without delays and with the delays of the slow and fast corners (run record: Scan shift simulation of the routed netlist).

Hand-off views
--------------

``make views`` builds the views of the signed-off layout under ``build/views/``. Every view with timing in it comes from the extraction that sign-off and ``make final-timing`` time: the final layout extracted with OpenRCX and the kit's pattern rules, with its capacitance scaled by 1.12 at the slow corner, 1.0 at the typical corner and 0.88 at the fast corner. The nets between the bond pads and the I/O cells are left unannotated, as sign-off leaves them, because the pads' Liberty pin capacitance already holds their metal. The layout tool's own extraction, which reads about 5% more wire capacitance and adds 94 pF on those nets, is not used for any view.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Comes from
     - Target
   * - ``plb_chip.gds``
     - the final layout with seal ring and fill, as sign-off reads it
     - ``make chip-gds``
     - ``make views``
   * - ``plb_chip.lef``
     - abstract: the die outline and 62 pins on the bond pads
     - the routed database
     - ``make views``
   * - ``plb_chip.v``
     - routed netlist, without fillers, corner cells, bond pads, fill and decap cells
     - the routed database
     - ``make views``
   * - ``plb_chip_slow_1p08V_125C.spef``, ``plb_chip_typ_1p20V_25C.spef``, ``plb_chip_fast_1p32V_m40C.spef``
     - parasitics of each corner
     - the corner SPEF of the final timing (``slow.spef``, ``typ.spef``, ``fast.spef``)
     - ``make views``
   * - ``plb_chip_slow_1p08V_125C.lib``, ``plb_chip_typ_1p20V_25C.lib``, ``plb_chip_fast_1p32V_m40C.lib``
     - timing model of the chip in functional mode, with the clocks propagated through the routed tree
     - the same corner's SPEF, in a session with only that corner's libraries loaded
     - ``make views``
   * - ``sdc/plb_func.sdc``, ``plb_shift.sdc``, ``plb_capture.sdc``, ``plb_bist.sdc``
     - constraints of the four modes, with the Tcl files that they source
     - the signed-off constraints
     - ``make views``
   * - ``sdf/plb_chip_MODE_CORNER.sdf``
     - delays of each mode at the slow and fast corners, for gate-level simulation
     - the same corner's SPEF, with the clocks propagated
     - ``make views-sdf``

The scan shift simulation (``make scan-sim``) writes its delays in the same way.

``make views-check`` reads each view back in a fresh session: the LEF and Liberty files are read, the netlist is linked against the kit's cells, each corner's SPEF is read onto it, the SDC of every mode is applied, and the GDS is opened in KLayout. It fails when a view is missing, empty or unreadable, when the pins of the abstract, the timing views and the netlist differ, or when a SPEF leaves a net without parasitics other than a port net. It then runs ``make views-ports``, which times each corner's Liberty on its own, with the board drivers and loads of the functional constraints, and sets the slack of every port of the DAC bus, ``pps_out``, the cleaned bus and the receive bus against sign-off's slack of that port (the timing facts of the sign-off run). Outputs are compared at the port, and inputs at the registers of ``rx_clk``. Every setup and hold slack must lie within 25 ps of sign-off's, and a missing port, arc or report fails the check. On the layout of release 1.0 the largest difference was 9 ps.

Two properties of the timing views matter at the board:

- A bus and its forwarded clock share the clock trunk inside the chip, and sign-off takes that trunk's early and late spread off the output paths (clock reconvergence pessimism). A Liberty arc cannot carry this credit, so the outputs' setup and hold slack on the views alone is lower than sign-off's by 0.13 to 0.23 ns at the slow corner, 0.08 to 0.15 ns at the typical corner and 0.05 to 0.10 ns at the fast corner (release 1.0). ``make views-ports`` adds the credit from a timing session of the layout before it compares.
- Paths that the constraints bound by a maximum delay that ignores clock latency (the synchronized inputs, the scan inputs of the receive bus into core-clock flops, ``spi_miso`` and ``irq``) are held in the views as plain arcs against a clock, with the clock's latency in them. A top that applies the same bounds reads those inputs about 1.4 ns optimistic and those outputs about 1.6 ns pessimistic at the slow corner. Sign-off meets these bounds inside the chip, so time the board against ``rx_clk``, ``dac_clk`` and ``clean_clk`` only.

The pinout is regenerated from the final layout with ``make pinout``. The memory test figures of a sign-off run are collected by ``scripts/bist_record.py`` (run record: Memory test simulation of the routed netlist).
