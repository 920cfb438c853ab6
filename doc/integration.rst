Pseudolite beacon generator: integration notes
==============================================

The pseudolite beacon generator is a single IHP SG13G2 die of 2523 x 2281 um with a ring of 76 pads, 58 for signals and 18 for supplies. It comes in two speed grades, 100 MHz and 125 MHz, which are the same die and layout and differ only in the core clock's period and a few host settings. It sends its transmit samples to an external DAC, cleans the samples of a co-located receiver, and is configured over SPI and tested through an IEEE 1149.1 TAP and eight scan chains. These notes are for you as the board or test engineer. The pins and registers are specified in Pseudolite beacon generator: interface, and the position of every pad is listed in Pseudolite beacon generator: pinout.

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

Bond every supply pad. The core grid is fed only through the core supply pads, each joined to the core ring by its own strap. The static drop is budgeted at 1.6% of each rail at the workload's power, so that it stays within 2% at 1.25 times that power. The workload runs four channels pulsing at full gain with the canceller adapting. At 100 MHz it took 113.5 mW at the typical corner in release 1.4, 91.4 mW of it in the pads and 22.2 mW in the core (run s16). Sign-off takes the power and the drop of release 2.0 at each grade's own workload, and the 125 MHz grade draws more, so size your supplies for it.

The DAC bus and its clock are on the south side, the receive bus on the west, the cleaned bus on the east, and the host, test and reference pins on the north. Every output is a 16 mA pad. The bond pads are 70 x 70 um on TopMetal2, and their centres lie 105 um inside the die edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - 100 MHz grade
     - 125 MHz grade
     - Relation
   * - core clock
     - ``clk``
     - 100 MHz, 25 MHz in scan
     - 125 MHz, 100 MHz in the memory test, 25 MHz in scan
     - master of every core register, the SRAMs and the BIST
   * - receive clock
     - ``rx_clk``
     - 100 MHz
     - 125 MHz
     - asynchronous to ``clk``; up to 1,000 ppm apart is absorbed by the receive FIFO, and the chip is specified for 100 ppm
   * - test clock
     - ``jtag_tck``
     - up to 10 MHz
     - up to 10 MHz
     - asynchronous to both
   * - DAC clock
     - ``dac_clk`` (output)
     - as ``clk``
     - as ``clk``
     - copy of ``clk``, forwarded with the DAC bus and ``pps_out``
   * - cleaned-bus clock
     - ``clean_clk`` (output)
     - as ``clk``
     - as ``clk``
     - copy of ``clk``, forwarded with the cleaned bus

The receive clock runs at the grade's functional rate wherever it is used, the memory test included, because the canceller needs the same sample rate on both sides. The memory test needs ``clk`` at 100 MHz or below in both grades, so a board of the 125 MHz grade must be able to switch ``clk`` to 100 MHz for it (section Memory test).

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

``rst_n`` asserts at once in the receive domain and the TAP, and at the second ``clk`` edge after its fall in the ``clk`` domain, so that no memory access is cut inside a cycle. ``pps_out``, ``irq``, ``spi_miso`` and the cleaned bus go to 0 at once. It is released through a synchronizer in each domain. After it rises, the ``clk`` domain leaves reset within 3 cycles and the receive domain within 3 ``rx_clk`` cycles (30 ns at 100 MHz, 24 ns at 125 MHz), and the first SPI frame may start 100 ns later. The minimum lengths are the same in both grades. The exact rules are in Pseudolite beacon generator: interface, section Resets.

Tie ``test_mode`` and ``scan_en`` low in operation. On a board without JTAG, hold ``jtag_trst_n`` low so that the TAP stays in Test-Logic-Reset. If no 1PPS reference is fitted, tie ``pps_in`` low: the discipline loop then stays in acquisition and ``pps_out`` stays low.

Port timing
-----------

Every output is timed into 8 pF and every input from a board driver. Times are at the pins and count from the rising edge of the named clock at its own pin. Each budget is a share of its clock's period, so the figures differ by grade.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Board requirement at 100 MHz
     - Board requirement at 125 MHz
   * - ``dac_data[11:0]``, ``dac_iq``
     - ``dac_clk``
     - far device's setup up to 4.0 ns, hold 0
     - far device's setup up to 3.2 ns, hold 0
   * - ``pps_out``
     - ``dac_clk``
     - setup up to 5.0 ns, hold 0
     - setup up to 4.0 ns, hold 0
   * - ``clean_data[11:0]``, ``clean_iq``
     - ``clean_clk``
     - setup up to 4.5 ns, hold 0
     - setup up to 3.6 ns, hold 0
   * - ``rx_data[11:0]``, ``rx_iq``
     - ``rx_clk``
     - data changes 0 to 5.0 ns after the edge
     - data changes 0 to 4.0 ns after the edge
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck``
     - sampled on the rising edge, valid by 40 ns after the previous one
     - as at 100 MHz
   * - ``jtag_tdo``
     - ``jtag_tck``
     - changes after the falling edge, read on the next rising edge
     - as at 100 MHz

While a 125 MHz board runs the memory test with ``clk`` at 100 MHz, the outputs are timed with the 100 MHz grade's figures and ``rx_clk`` keeps its 125 MHz figure. Sign-off times setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C) in every mode of both grades, and ``make final-timing`` with ``GRADE_CONFIG`` set to a grade's configuration gives the worst slack of each port group on the layout (``MODE_CORNER_ports.tsv`` in the grade's directory of the final timing).

The SPI pins and ``pps_in`` pass two-stage synchronizers, so they have no setup or hold window. ``spi_sclk`` needs a period of at least 125 ns (8 MHz), each phase at least 50 ns, ``spi_cs_n`` must lead the first rising ``spi_sclk`` edge and lag the last falling one by at least 50 ns and stay high for at least 100 ns between frames, and a 1PPS pulse high for at least ``PPS_MIN_WIDTH`` core cycles, in both grades. ``spi_miso`` and ``irq`` leave within one period of the grade (10 ns at 100 MHz, 8 ns at 125 MHz) of the internal change and are read as levels, so ``spi_miso`` is valid 44 ns (100 MHz) or 36 ns (125 MHz) after a falling ``spi_sclk`` edge (Pseudolite beacon generator: interface, section SPI frame). ``spi_miso`` also follows ``spi_cs_n`` through logic alone, with no clock: it goes low within that time of the rise of ``spi_cs_n`` and stays low while ``spi_cs_n`` is high. Route each bus with its forwarded clock, matched in length.

A synchronizer has no setup or hold window, but it decides at which ``clk`` edge a rising ``spi_sclk`` edge is taken, and so the sample from which a write during a run is in force (Pseudolite beacon generator: interface, sections SPI frame and Channel writes during a run). The first flop of the ``spi_sclk`` synchronizer can take an edge at either of two ``clk`` edges when it comes from A ns before to B ns after the later one, both at the pins. A is the data path from the pin to the flop, at its latest, less the clock path at its earliest, plus the flop's setup time, and B the clock path at its latest plus the hold time, less the data path at its earliest. The paths are timed with sign-off's extraction and on-chip variation, without clock uncertainty, because jitter moves the ``clk`` edge at the pin and at the flop alike (``make sync-window``). The window depends on these delays alone and not on the period, so it is the same in both grades. The project's own check ``sync_window``, which runs with sign-off, holds the layout to the interface's window.

Start-up
--------

1. Hold ``rst_n`` low for at least 100 ns with ``clk`` running, then release it and wait 100 ns before the first SPI frame.
2. On a part of the 125 MHz grade, write ``SEC_CYCLES`` = 125,000,000 and ``EPOCH_CYCLES`` = 125,000 first, then clear ``STATUS`` and ``REJECT_COUNT`` (Pseudolite beacon generator: interface, section Host settings of the 125 MHz grade). ``pps_out`` is not valid before.
3. Load the ramp table, the code memories and the message memories through their windows, and set the channel registers.
4. Write ``CANCEL_CFG`` (``DELAY`` from 5 to 254, the echo delay in samples plus 5), then set ``CANCEL_EN`` and ``ADAPT``. ``RX_READY`` reads 1 once the receive FIFO has filled.
5. Set ``RUN``. Sample 0 of the run leaves a fixed time after the write (Pseudolite beacon generator: plan, section Runs).
6. For the discipline loop, write ``EPOCH_CYCLES`` with the reference channel's code period in core cycles of the grade and the gains in ``DSC_CTRL``, then set ``LOOP_EN``.

Memory test
-----------

March C- runs on all ten SRAMs at once under control of the TAP, with ``clk`` at 100 MHz or below in both grades. A board of the 125 MHz grade runs the test from a 100 MHz clock, because at 8 ns the collars would fail good memories or miss faults. Stop the channels (``RUN`` = 0) first. While the test runs, functional and SPI accesses to the memories are dropped, and afterwards every memory holds zeros, so load them again. ``LOOP_EN`` can stay set: from release 1.2 on, the discipline loop keeps its lock and holds ``LOOP_INTEG`` and ``LOOP_CORR`` while the channels are stopped, and resumes its updates after the reference channel's first code epoch of the next run.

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

To run the test, shift ``0b1000`` into the instruction register and 1 into BIST_CTRL, then select BIST_STATUS and read it until ``DONE`` is 1. The engine starts on a rising edge of ``START`` after its own reset has ended, so to run again, write 0 and then 1. The engine itself takes 10,300 core cycles or fewer. With the TAP traffic at 10 MHz, 10,630 core cycles (106.3 us at 100 MHz) pass from the first TCK cycle of the test to the end of the status read that shows ``DONE``, against the limit of 20,000. Release 2.0 keeps release 1.6's count.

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

``scan_en`` opens every clock gate, so all 192 gates, the logic's 125 and the spare groups' 67, are open in shift. No gate is forced open in capture. Each follows its own enable, so a capture pulse loads a gated register only where its load condition holds, and your patterns must set those conditions as they set any other logic. Each spare flop is clocked through its group's gate, whose enable is tied low, so it shifts with its chain and holds its bit in capture. In release 2.0 every spare group is free.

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

The tester drives ``rx_data[7:0]`` and the other inputs within 10 ns after a rising edge of ``clk``, and strobes ``dac_data[7:0]`` and the other outputs in the last 10 ns before the next one. Each chain takes its scan input through a latch (``scan_lockup_in_i``) that is open while ``clk`` is high, on the clock net of the chain's first flop, so a bit driven in the first half of the period passes the latch while it is open. A bit driven into ``rx_data[i]`` then leaves ``dac_data[i]`` as many cycles later as the chain has flops. If your tester drives the scan inputs in the second half of the period, each bit passes the latch only at the next rising edge, and every chain needs one more shift cycle. The scan testbench drives at 30 ns, and so counts that extra cycle. In the shift and capture timing reports the setup slack into these latches reads 0 ns, because a latch passes data while it is open and the path borrows time, and the path from each latch to its first flop keeps about 29 ns of slack.

A lockup latch stands where a chain passes from one clock tree to another. It is transparent while the launching flop's clock is low and adds no shift cycle. Every chain starts on the core clock tree, and on release 2.0's layout chain 0 has two lockup latches. The chains are balanced within one flop and ordered by placement, so their lengths, order and latches come with each layout in the stitcher's report (``scan_chains.txt`` of the flow's reports). Release 2.0 is a new implementation, so patterns made for the chains of release 1.6 must be made again. ``make scan-sim`` shifts through every flop and latch of the routed netlist, without delays and with the delays of the slow and fast corners (run record: Scan shift simulation of the routed netlist).

Hand-off views
--------------

``make views`` builds the views of the signed-off layout under ``build/views/``. The layout, netlist, abstract and parasitics are the same in both grades, while the timing views and delays depend on the grade's constraints. ``make views`` writes them for the grade whose configuration ``GRADE_CONFIG`` names, the 125 MHz grade (``signoff/plb125.toml``) unless you give ``GRADE_CONFIG=signoff/plb.toml``. Both grades write the same directory, so build one grade at a time and keep each set apart. Every view with timing in it comes from the extraction that sign-off and ``make final-timing`` time: the final layout extracted with OpenRCX and the kit's pattern rules, with its capacitance scaled by 1.12 at the slow corner, 1.0 at the typical corner and 0.88 at the fast corner. The nets between the bond pads and the I/O cells are left unannotated, as sign-off leaves them, because the pads' Liberty pin capacitance already holds their metal. The layout tool's own extraction, which reads about 5% more wire capacitance and adds 94 pF on those nets, is not used for any view.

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
     - timing model of the chip in functional mode at the grade's periods, with the clocks propagated through the routed tree
     - the same corner's SPEF, in a session with only that corner's libraries loaded
     - ``make views``
   * - ``sdc/plb_func.sdc``, ``plb_shift.sdc``, ``plb_capture.sdc``, ``plb_bist.sdc``
     - constraints of the four modes, with the Tcl files that they source, the same for both grades
     - the signed-off constraints
     - ``make views``
   * - ``sdf/plb_chip_MODE_CORNER.sdf``
     - delays of each mode at the slow and fast corners at the grade's periods, for gate-level simulation
     - the same corner's SPEF, with the clocks propagated
     - ``make views-sdf``

The scan shift simulation (``make scan-sim``) writes its delays in the same way.

The SDC files take the core clock's period in the mode (``PERIOD``) and the grade's functional period (``FUNC_PERIOD``, which is the period of ``rx_clk`` and the bound of every crossing and asynchronous port) from the environment. Set both before you read a file, for example ``set ::env(PERIOD) 8.0`` and ``set ::env(FUNC_PERIOD) 8.0`` before ``read_sdc plb_func.sdc``. A file read without them stops with an error.

.. list-table::
   :header-rows: 1

   * - File
     - ``PERIOD`` at 100 MHz
     - ``FUNC_PERIOD`` at 100 MHz
     - ``PERIOD`` at 125 MHz
     - ``FUNC_PERIOD`` at 125 MHz
   * - ``plb_func.sdc``
     - 10.0
     - 10.0
     - 8.0
     - 8.0
   * - ``plb_shift.sdc``, ``plb_capture.sdc``
     - 40.0
     - 10.0
     - 40.0
     - 8.0
   * - ``plb_bist.sdc``
     - 10.0
     - 10.0
     - 10.0
     - 8.0

``make views-check`` reads each view back in a fresh session: the LEF and Liberty files are read, the netlist is linked against the kit's cells, each corner's SPEF is read onto it, the SDC of every mode is applied, and the GDS is opened in KLayout. It fails when a view is missing, empty or unreadable, when the pins of the abstract, the timing views and the netlist differ, or when a SPEF leaves a net without parasitics other than a port net. It then runs ``make views-ports``, which times each corner's Liberty on its own at the periods of ``GRADE_CONFIG``, with the board drivers and loads of the functional constraints, and sets the slack of every port of the DAC bus, ``pps_out``, the cleaned bus and the receive bus against sign-off's slack of that port (the timing facts of the sign-off run). Outputs are compared at the port, and inputs at the registers of ``rx_clk``. Every setup and hold slack must lie within 25 ps of sign-off's, and a missing port, arc or report fails the check. The sign-off run that it compares with is the one in ``VIEW_SIGNOFF_DIR``, which is the 100 MHz grade's unless you name the 125 MHz grade's run for the views of that grade. On the layout of release 1.0 the largest difference was 9 ps.

Two properties of the timing views matter at the board:

- A bus and its forwarded clock share the clock trunk inside the chip, and sign-off takes that trunk's early and late spread off the output paths (clock reconvergence pessimism). A Liberty arc cannot carry this credit, so the outputs' setup and hold slack on the views alone is lower than sign-off's by 0.13 to 0.23 ns at the slow corner, 0.08 to 0.15 ns at the typical corner and 0.05 to 0.10 ns at the fast corner (release 1.0). ``make views-ports`` adds the credit from a timing session of the layout before it compares.
- Paths that the constraints bound by a maximum delay that ignores clock latency (the synchronized inputs, the scan inputs of the receive bus into their chains' input latches, ``spi_miso`` and ``irq``) are held in the views as plain arcs against a clock, with the clock's latency in them. A top that applies the same bounds reads those inputs about 1.4 ns optimistic and those outputs about 1.6 ns pessimistic at the slow corner. Sign-off meets these bounds inside the chip, so time the board against ``rx_clk``, ``dac_clk`` and ``clean_clk`` only.

The pinout is regenerated from the final layout with ``make pinout``. The memory test figures of a sign-off run are collected by ``scripts/bist_record.py`` (run record: Memory test simulation of the routed netlist).

Changes from release 1.6
------------------------

Release 2.0 is a new implementation from the RTL on release 1.5's die and pad ring, judged by sign-off in both grades. At the pins of the 100 MHz grade it differs from release 1.6 as follows:

- A host access to a code memory window waits at most 5 cycles for a free pair of cycles, and its read data comes 3 cycles after the access instead of 2.
- The message and ramp windows reply one cycle later, still within the SPI dummy byte.
- Each scan chain takes its scan input through a latch, so a tester that drives the scan inputs in the second half of the period needs one more shift cycle, and the chains are those of the new layout.

Every other cycle count at the pins, every register landing edge, the workload's cycle count and the memory test's 10,630 cycles are as in release 1.6. The 125 MHz grade adds the host settings of section Start-up and the memory test clock of section Memory test.
