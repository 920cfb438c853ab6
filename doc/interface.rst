Pseudolite beacon generator: interface
======================================

This document gives everything that is seen at the chip's pins and registers. You can verify the chip from it, together with the function definitions in the plan (Pseudolite beacon generator: plan, section Function). The chip comes in two speed grades, 100 MHz and 125 MHz, which are the same die and differ only in the period of the core clock ``clk``. A time that depends on the period is given for both grades. Every other time holds in both, and cycles are ``clk`` cycles unless a clock is named.

Ports
-----

Every signal passes through a pad of the kit's I/O library. Outputs use 16 mA or 30 mA pads, because boards load them with up to 8 pF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Timing at 100 MHz
     - Timing at 125 MHz
     - Function
   * - ``clk``
     - in
     - north
     - own
     - 10 ns (40 ns in scan)
     - 8 ns (10 ns in the memory test, 40 ns in scan)
     - Core clock
   * - ``rst_n``
     - in
     - north
     - async
     - two-stage synchronizer
     - two-stage synchronizer
     - Chip reset, active low
   * - ``test_mode``
     - in
     - north
     - static
     -
     -
     - Selects scan and test clocking
   * - ``scan_en``
     - in
     - north
     - static
     -
     -
     - Scan shift enable
   * - ``irq``
     - out
     - north
     - async
     - ``set_max_delay`` 10 ns
     - ``set_max_delay`` 8 ns
     - Interrupt, active high, level
   * - ``dac_clk``
     - out
     - south
     - forwarded ``clk``
     -
     -
     - DAC clock
   * - ``dac_iq``
     - out
     - south
     - ``dac_clk``
     - output delay 4.0 ns
     - output delay 3.2 ns
     - High while the I word is on ``dac_data``
   * - ``dac_data[11:0]``
     - out
     - south
     - ``dac_clk``
     - output delay 4.0 ns
     - output delay 3.2 ns
     - Transmit sample, two's complement; scan outputs on bits 7 to 0
   * - ``rx_clk``
     - in
     - west
     - own
     - 10 ns, asynchronous to ``clk``
     - 8 ns, asynchronous to ``clk``
     - Receive clock
   * - ``rx_iq``
     - in
     - west
     - ``rx_clk``
     - input delay 5.0 ns
     - input delay 4.0 ns
     - High while the I word is on ``rx_data``
   * - ``rx_data[11:0]``
     - in
     - west
     - ``rx_clk``
     - input delay 5.0 ns
     - input delay 4.0 ns
     - Receive sample, two's complement; scan inputs on bits 7 to 0
   * - ``clean_clk``
     - out
     - east
     - forwarded ``clk``
     -
     -
     - Cleaned-output clock
   * - ``clean_iq``
     - out
     - east
     - ``clean_clk``
     - output delay 4.5 ns
     - output delay 3.6 ns
     - High while the I word is on ``clean_data``
   * - ``clean_data[11:0]``
     - out
     - east
     - ``clean_clk``
     - output delay 4.5 ns
     - output delay 3.6 ns
     - Cleaned receive sample, two's complement
   * - ``pps_in``
     - in
     - north
     - async
     - two-stage synchronizer
     - two-stage synchronizer
     - 1PPS reference input, active high
   * - ``pps_out``
     - out
     - north
     - ``dac_clk``
     - output delay 5.0 ns
     - output delay 4.0 ns
     - 1PPS output, active high
   * - ``jtag_tck``
     - in
     - north
     - own
     - 100 ns, asynchronous
     - 100 ns, asynchronous
     - Test clock
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - north
     - ``jtag_tck``
     - input delay 40 ns
     - input delay 40 ns
     - TAP inputs, sampled on the rising edge of ``jtag_tck``
   * - ``jtag_tdo``
     - out
     - north
     - ``jtag_tck``
     - output delay 40 ns
     - output delay 40 ns
     - TAP output, changes on the falling edge of ``jtag_tck``
   * - ``jtag_trst_n``
     - in
     - north
     - async
     -
     -
     - TAP reset, active low. Hold it low on boards that do not use JTAG.
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - async
     - two-stage synchronizers
     - two-stage synchronizers
     - SPI slave, mode 0, up to 8 MHz
   * - ``spi_miso``
     - out
     - north
     - async
     - ``set_max_delay`` 10 ns
     - ``set_max_delay`` 8 ns
     - SPI data out. It follows ``spi_cs_n`` without a clock and is low whenever ``spi_cs_n`` is high.

In the memory test of the 125 MHz grade ``clk`` runs at 10 ns (section Test access port), so the outputs keep the output delays of the 100 MHz grade (4.0 ns on the DAC bus, 4.5 ns on the cleaned bus and 5.0 ns on ``pps_out``). ``rx_clk`` stays at 8 ns there, with its input delay of 4.0 ns.

In scan shift and capture ``clk`` runs at 40 ns in both grades. The tester drives every input within 10 ns after a rising edge of ``clk`` and strobes every output in the last 10 ns before the next one. Each chain takes its scan input from ``rx_data[7:0]`` through a latch that is open while ``clk`` is high. A bit driven in the first half of the period after a rising edge passes the latch while it is open and reaches the chain's first flop at the next rising edge, so a chain shifts in as many cycles as it has flops. A bit driven in the second half passes the latch only when it opens at the next rising edge, and the chain then needs one shift cycle more.

The ring also holds five core VDD, five core VSS, four I/O VDD and four I/O VSS pads. The plan (section Pad ring) gives the order on each side.

Sample buses
------------

Each of the three sample buses carries one complex sample every two core cycles, as an I word followed by a Q word. The ``*_iq`` signal is high while the I word is on the bus. A word changes on the rising edge of the bus's own forwarded clock and is captured by the far device on the next rising edge. The forwarded clocks run continuously while ``clk`` runs, including during reset. At the pins, ``dac_iq`` rises ahead of every ``dac_data`` bit that rises with it, by at least 0.03 ns at the slow and the fast corner; the interface gives no other order of the bits within a word.

After reset and before the first sample of a run, ``dac_data`` carries zero while ``dac_iq`` keeps alternating. ``clean_data`` carries zero while the receive FIFO fills after a reset, and from then on the cleaned receive samples, whether or not a run is in progress (with ``CANCEL_EN`` = 0, the receive samples unchanged). The receive bus must alternate ``rx_iq`` in the same way. A Q word without a preceding I word is ignored.

The DAC bus carries transmit sample *n* of a run (plan, section Function) at a fixed latency after the run starts. The cleaned bus carries each cleaned sample at a fixed latency after its receive sample left the receive FIFO. Neither latency is part of the interface, but neither changes while the chip runs.

SPI frame
---------

The SPI port is a mode 0 slave (clock idle low, data sampled on the rising edge of ``spi_sclk`` and changed on its falling edge), most significant bit first. It is oversampled on ``clk`` through synchronizers, so ``spi_sclk`` needs a period of at least 125 ns (8 MHz), each phase at least 50 ns. ``spi_cs_n`` must fall at least 50 ns before the first rising ``spi_sclk`` edge of a frame, rise at least 50 ns after its last falling edge, and stay high for at least 100 ns between frames. These limits are the same in both grades.

``spi_miso`` is valid from 44 ns (100 MHz grade) or 36 ns (125 MHz grade) after each falling ``spi_sclk`` edge at the pins. The edge passes the synchronizer and the edge register before the MISO register loads, at most three periods and 1.8 ns after the pin edge, and the clock's latency and the output path add at most 1.6 ns and one period. Reads therefore need ``spi_sclk`` low for that time plus the host's setup time at MISO, which the 50 ns low phase leaves 6 ns and 14 ns for.

A frame starts when ``spi_cs_n`` falls and ends when it rises.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write frame
     - Read frame
   * - 0
     - command ``0x02``
     - command ``0x03``
   * - 1, 2
     - word address, high byte first
     - word address, high byte first
   * - 3
     - data bits 31 to 24
     - dummy byte (MISO low)
   * - 4 to 6
     - data bits 23 to 0
     - data bits 31 to 8 on MISO
   * - 7 on
     - further words to address + 1, + 2, ...
     - byte 7 carries data bits 7 to 0, then further words from address + 1, ...

A write takes effect when the last bit of its fourth data byte has been sampled. The synchronizer takes the rising ``spi_sclk`` edge of that bit at the first rising edge of ``clk`` that comes at least 1.8 ns after it, both taken at the pins. When the ``spi_sclk`` edge comes from 1.8 ns to 0.3 ns before a ``clk`` edge, that ``clk`` edge can take it too. The window follows from the synchronizer's first flop and the clock's arrival at it at every corner (Pseudolite beacon generator: integration notes, section Port timing). It depends on delays alone and not on the period, so it is the same in both grades. Counting the ``clk`` edge that takes it as the first, a register holds the written value from the edge that the table gives.

.. list-table::
   :header-rows: 1

   * - Register
     - Written value held from edge
   * - Global registers from ``CTRL`` to ``EPOCH_CYCLES``, including the clearing of ``STATUS`` bits and of ``SLIP_COUNT``
     - 5
   * - ``LOOP_INTEG`` (and ``LOOP_CORR`` with it) and the clearing of ``REJECT_COUNT``
     - 6
   * - Canceller coefficients
     - 6 or 7, whichever launches a Q word on ``dac_data`` (section Canceller coefficients)
   * - Channel registers
     - 4 or 5, whichever launches a Q word on ``dac_data`` (section Channel writes during a run)

The registers of the second and third rows are kept in the discipline loop and the canceller, which take a write from a strobe that the register map sets at the fifth edge, so they hold the value one edge later. The canceller holds a strobe that comes at an edge launching an I word for one more edge. Where the outcome of a write that meets an event in the same cycle is given (section Shared resources), that cycle is the one that ends at the edge in the table.

A word that is cut short by ``spi_cs_n`` rising is discarded, and so is a frame with any other command. Reads fetch each word ahead of its first data bit, so the dummy byte gives the chip 1 us at 8 MHz to fetch the first word. A register read takes the register's value at the fifth ``clk`` edge, counting the edge that takes the rising ``spi_sclk`` edge of the last address bit as the first, and for each further word of a burst the edge that takes the falling ``spi_sclk`` edge that starts the word before it. The read returns what the register holds between the fourth and the fifth edge. The slowest window read, a code memory read that waits 5 cycles and gives its data 3 cycles after its access (section Shared resources), ends well within that time in both grades. MISO is low outside the data bytes of a read.

A frame is accepted only if ``spi_cs_n`` falls at least 100 ns after ``rst_n`` rises. A frame in progress when ``rst_n`` falls is lost, and the port waits for ``spi_cs_n`` to rise before it accepts another.

Register map
------------

Addresses are word addresses. Registers are 32 bits wide, unused bits read 0, and reads of unmapped addresses return 0 while writes to them are ignored. "RW" registers read back what was written; "RO" registers ignore writes unless a clearing action is given; "W1C" bits are cleared by writing 1.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x504C4201``
     - Chip identifier
   * - ``0x0001``
     - ``CTRL``
     - RW
     - 0
     - [0] ``RUN``, [1] ``CANCEL_EN``, [2] ``ADAPT``, [3] ``RX_RESET``, [5:4] ``DAC_SCALE``, [6] ``LOOP_EN``
   * - ``0x0002``
     - ``STATUS``
     - W1C / RO
     - 0
     - W1C: [0] ``SLIP_UNDER``, [1] ``SLIP_OVER``, [2] ``PPS_SHORT``, [3] ``PPS_OUTSIDE``, [4] ``PPS_MISSING``. RO: [8] ``LOCKED``, [9] ``HOLDOVER``, [10] ``RX_READY``. ``LOCKED`` reads 0 in holdover.
   * - ``0x0003``
     - ``IRQ_EN``
     - RW
     - 0
     - [4:0] enables for ``STATUS[4:0]``
   * - ``0x0004``
     - ``SLIP_COUNT``
     - RO, write clears
     - 0
     - [15:0] repeats, [31:16] drops; each saturates at 65535
   * - ``0x0005``
     - ``CANCEL_CFG``
     - RW
     - 0
     - [7:0] ``DELAY``, the echo delay in samples plus 5, usable from 5 to 254 (plan, section Canceller), [11:8] ``MU_SHIFT``, the LMS step of 2^−``MU_SHIFT`` (12 to 15 act alike)
   * - ``0x0006``
     - ``RX_LEVEL``
     - RO
     - 0
     - [3:0] receive FIFO occupancy as the core side sees it
   * - ``0x0008``
     - ``DSC_CTRL``
     - RW
     - 0
     - [1:0] ``REF_CH``, [12:8] ``KP_SHIFT``, [20:16] ``KI_SHIFT``
   * - ``0x0009``
     - ``SEC_CYCLES``
     - RW
     - 100000000
     - Core cycles in one second. The 125 MHz grade needs 125000000 (section Host settings of the 125 MHz grade).
   * - ``0x000A``
     - ``PPS_MIN_WIDTH``
     - RW
     - 1000
     - [15:0] shortest valid 1PPS pulse, in core cycles; values below 2 act as 2
   * - ``0x000B``
     - ``PPS_WINDOW``
     - RW
     - 10000
     - [23:0] half width of the acceptance window, in core cycles
   * - ``0x000C``
     - ``PPS_OUT_WIDTH``
     - RW
     - 10000000
     - High time of ``pps_out``, in core cycles
   * - ``0x000D``
     - ``EPOCH_CYCLES``
     - RW
     - 100000
     - Nominal core cycles in one code epoch of the reference channel. The 125 MHz grade needs 125000 (section Host settings of the 125 MHz grade).
   * - ``0x000E``
     - ``LOOP_ERR``
     - RO
     - 0
     - Last measured phase error, signed, in core cycles, measured at every accepted pulse that finds a valid reference epoch, with ``LOOP_EN`` 0 or 1. It is 0 when the I word of the first sample of a reference channel's code epoch leaves ``dac_data`` at the fifth ``clk`` edge after the one that takes the rising edge of ``pps_in``, and e when that I word leaves e cycles earlier. The rising edge is taken with the synchronizer's window of section SPI frame.
   * - ``0x000F``
     - ``LOOP_INTEG``
     - RW
     - 0
     - Integral term of the loop, signed, in units of 2^-40; held while ``RUN`` is 0 and until the reference channel's first code epoch of a run or after a change of ``REF_CH`` (plan, section Discipline loop)
   * - ``0x0010``
     - ``LOOP_CORR``
     - RO
     - 0
     - Fractional frequency correction in force, signed, in units of 2^-40
   * - ``0x0011``
     - ``REJECT_COUNT``
     - RO, write clears
     - 0
     - [15:0] rejected 1PPS pulses, saturating

Channel registers
~~~~~~~~~~~~~~~~~

Channel *k* (0 to 3) has its registers at ``0x0020 + 0x10 * k`` plus the offset below. All are RW unless stated, and all reset to 0 unless stated.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Fields
   * - ``0x0``
     - ``CH_CTRL``
     - [0] ``ENABLE``, [1] ``CODE_SRC`` (0 Gold, 1 memory), [3:2] ``MEM_SEL``, [4] ``MSG_EN``, [7:5] ``SLOTS_LOG2`` (values above 4 act as 4)
   * - ``0x1``
     - ``CARRIER_INC``
     - Carrier phase increment per sample
   * - ``0x2``
     - ``CARRIER_PHASE``
     - Carrier phase at sample 0 of a run
   * - ``0x3``
     - ``CODE_INC``
     - Code phase increment per sample
   * - ``0x4``
     - ``CODE_LEN``
     - [13:0] code length in chips, 1 to 10230 (0 acts as 1)
   * - ``0x5``
     - ``GOLD_TAPS``
     - [3:0] first and [7:4] second G2 tap, each 1 to 10; reset ``0x62``
   * - ``0x6``
     - ``SLOT_LEN``
     - [15:0] pulse slot length in chips (0 acts as 1)
   * - ``0x7``
     - ``HOP_SEED``
     - [7:0] seed of the hopping register (0 acts as 1)
   * - ``0x8``
     - ``GAIN``
     - [7:0] channel gain
   * - ``0x9``
     - ``RAMP_STEP``
     - [7:0] envelope index step per envelope frame
   * - ``0xA``
     - ``SYM_EPOCHS``
     - [7:0] code epochs per channel symbol (0 acts as 256)
   * - ``0xB``
     - ``MSG_CFG``
     - [6:0] ``MSG_BASE``, [14:8] ``MSG_WORDS`` (0 acts as 128); the message occupies message words ``MSG_BASE`` to ``MSG_BASE + MSG_WORDS - 1``, which must lie below 128
   * - ``0xC``
     - ``CARRIER_DELTA``
     - RO, signed correction added to ``CARRIER_INC``
   * - ``0xD``
     - ``CODE_DELTA``
     - RO, signed correction added to ``CODE_INC``

Channel writes during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a run is in progress, a write to a channel register other than ``CARRIER_PHASE`` takes effect at the next sample (plan, section Runs). Below, that sample is called *n*. Write no channel register other than ``HOP_SEED`` and ``MSG_CFG``, whose rules are given below, from the write that sets ``RUN`` until ``dac_data`` takes the I word of sample 0, because *n* is given only from the words of the run.

You can find *n* at the pins. Number the samples on the DAC bus from the first one of the run. The write is in force from the first sample whose I word ``dac_data`` takes 8 or more ``clk`` cycles after the ``clk`` edge that takes the rising ``spi_sclk`` edge of its last data bit (section SPI frame). Channel registers change only at ``clk`` edges that launch a Q word on ``dac_data``. Counting the edge that takes the last bit as the first, a channel register therefore changes at the fourth or the fifth edge, whichever launches a Q word, 5 cycles before the I word of sample *n*. The table gives *n* from the word that ``dac_data`` takes at the edge that takes the last bit (on the matching rising edge of ``dac_clk``).

.. list-table::
   :header-rows: 1

   * - Word that ``dac_data`` takes at that ``clk`` edge
     - *n*
   * - I word of sample *m*
     - *m* + 4
   * - Q word of sample *m*
     - *m* + 5

The Q word of sample *m* and the I word of sample *m* + 1 both give *m* + 5. A write is therefore in force from exactly one sample, *m* + 5, when the rising ``spi_sclk`` edge of its last bit comes less than 0.3 ns before the ``clk`` edge that launches the I word of sample *m*, or after it, and at least 1.8 ns before the one that launches the I word of sample *m* + 1. When the ``spi_sclk`` edge comes from 1.8 ns to 0.3 ns before the ``clk`` edge that launches the I word of sample *m*, the write is in force from sample *m* + 4 or *m* + 5. The time from a write to the DAC bus is fixed by this, although the latency of the DAC bus from the start of a run is not part of the interface.

This holds for every field of every channel register. A value in force from sample *n* is used for every quantity of sample *n* and for every step from sample *n* to *n* + 1 in the plan (Pseudolite beacon generator: plan, section Function), and the value before it for every earlier sample and step. The fields then act as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - A new value in force from sample *n*
   * - ``ENABLE``
     - Sample *n* is the first that is (0, 0) and not pulsing, or the first that is not held so.
   * - ``CODE_SRC``, ``MSG_EN``, ``GOLD_TAPS``
     - They give the chip and sign of sample *n*.
   * - ``MEM_SEL``
     - The memory code changes over as given below for a write with ``CODE_SRC`` = 1.
   * - ``SLOTS_LOG2``
     - It gives the pulse state of sample *n* and the slot count's step from *n* to *n* + 1. The slot number is the low ``SLOTS_LOG2`` bits of a slot count, and a frame ends when those bits step past all ones, so a smaller value with the slot count at or past the new frame goes on from the count's low bits.
   * - ``CARRIER_INC``
     - θ(*n* + 1) = θ(*n*) + ``CARRIER_INC`` + ``CARRIER_DELTA`` with the new value. θ(*n*) is not changed. While the discipline loop corrects (``LOOP_CORR`` not 0), ``CARRIER_DELTA`` takes the value of the new increment, (``CARRIER_INC`` · correction) >>> 40, from a sample from *n* to *n* + 300 and keeps the old one until then (plan, section Discipline loop).
   * - ``CODE_INC``
     - φ(*n* + 1) = φ(*n*) + ``CODE_INC`` + ``CODE_DELTA`` with the new value, so it decides whether the chip advances at *n* + 1. While the discipline loop corrects, ``CODE_DELTA`` takes the value of the new increment from a sample from *n* to *n* + 300, as ``CARRIER_DELTA`` does.
   * - ``CODE_LEN``, ``SLOT_LEN``, ``SYM_EPOCHS``
     - The length governs its count's step from *n* to *n* + 1, as below.
   * - ``GAIN`` of channel *k*
     - It is first used in the envelope frame that starts at sample *n* + 3 − *k* or the first one after it (plan, section Combiner and envelope).
   * - ``RAMP_STEP``
     - It is first used for the envelope index step from the frame that starts at sample *n* or the first one after it (plan, section Combiner and envelope).
   * - ``MSG_BASE``, ``MSG_WORDS``
     - They govern the encoder's message word reads at sample *n* and later, as below.
   * - ``HOP_SEED``
     - No effect on the run in progress. The hopping register takes ``HOP_SEED`` at the start of a run, so write it before you set ``RUN``. A write between the write that sets ``RUN`` and sample 0 may or may not reach the run.

A write to a length register changes the length of the count in progress. A count below the new length runs on up to it. A count that is at or past the new length returns to 0 at its next step, just as after the last step of a full count, so the code epoch, slot, symbol or pass through the message ends at that step.

.. list-table::
   :header-rows: 1

   * - Register
     - Count
     - Steps
   * - ``CODE_LEN``
     - chip index
     - with each chip
   * - ``SLOT_LEN``
     - chip within the slot
     - with each chip
   * - ``SYM_EPOCHS``
     - code epoch within the symbol
     - at each code epoch
   * - ``MSG_WORDS``
     - message word that the encoder reads
     - as the encoder reads a word, after the read

The encoder reads each message word once, at its first bit, and encodes the whole word as read. It reads the four words of interleaver block *b* + 1 while block *b* is sent, at samples *s*, *s* + 128, *s* + 256 and *s* + 384, where *s* is the first sample of transmitted symbol 256 *b* (sample 0 for block 0, whose own words are read before sample 0). At each read the word is read at ``MSG_BASE`` plus the word count, with the ``MSG_BASE`` in force at that sample, and the count then steps with the ``MSG_WORDS`` in force at that sample. A run starts the count at 0. Block 0's own words are read between the write that sets ``RUN`` and sample 0, at times that are not part of the interface, and each of those reads uses the ``MSG_BASE`` and ``MSG_WORDS`` in force at that read. Write ``MSG_CFG`` before ``RUN`` if block 0 must come from one setting. A count that a shortened ``MSG_WORDS`` leaves at or past the new length is therefore read once more and returns to 0 at that read. A change of ``MSG_BASE`` or ``MSG_WORDS`` in force from sample *n* therefore governs the reads at sample *n* and later and none before. It never mixes two words, and a block whose reads fall on both sides of *n* holds whole words of both settings.

With ``CODE_SRC`` = 1, a write that changes ``MEM_SEL`` or ``CODE_LEN`` makes the channel read its code words again, because the code memory cannot deliver a word within one sample. The chip index follows the new ``CODE_LEN`` from sample *n*. From sample *n* + 3 on, every chip is the one that the new ``MEM_SEL`` and ``CODE_LEN`` give (plan, section Code NCO and chips), and the chips of samples *n* to *n* + 2 are not defined. This holds whatever the host does in the code memory window at the same time, because the channel's reads go first. A write that leaves both fields as they were, such as a write of ``CH_CTRL`` that changes ``MSG_EN`` alone, does not disturb the code.

DAC_SCALE writes during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fields of ``CTRL`` that you can change while a run is in progress are ``DAC_SCALE``, ``CANCEL_EN``, ``ADAPT``, ``RX_RESET`` and ``LOOP_EN``. Write ``CTRL`` with ``RUN`` set and every other field as it stands. Sections Canceller coefficients and Resets give when the canceller's fields take effect, and this section gives ``DAC_SCALE``. The combiner takes ``DAC_SCALE`` once a sample period, so both words of a sample are always scaled by one value. A new value is in force from a sample *n*: it scales the I and Q words of sample *n* and of every later sample, and the old value scales both words of every earlier sample (plan, section Combiner and envelope).

You can find *n* at the pins, as for a channel register. ``CTRL`` holds the new value from the fifth ``clk`` edge, counting the edge that takes the rising ``spi_sclk`` edge of the last data bit as the first (section SPI frame), and the combiner takes it at the next edge that launches an I word on ``dac_data``, the sixth or the seventh. The table gives *n* from the word that ``dac_data`` takes at the edge that takes the last bit (on the matching rising edge of ``dac_clk``).

.. list-table::
   :header-rows: 1

   * - Word that ``dac_data`` takes at that ``clk`` edge
     - *n*
   * - I word of sample *m*
     - *m* + 4
   * - Q word of sample *m*
     - *m* + 4

Both words of sample *m* give *m* + 4, so the synchronizer's window matters only ahead of an edge that launches a Q word. A write is in force from exactly one sample, *m* + 4, when the rising ``spi_sclk`` edge of its last bit comes less than 0.3 ns before the ``clk`` edge that launches the Q word of sample *m* − 1, or after it, and at least 1.8 ns before the one that launches the Q word of sample *m*. When the ``spi_sclk`` edge comes from 1.8 ns to 0.3 ns before the ``clk`` edge that launches the Q word of sample *m*, the write is in force from sample *m* + 4 or *m* + 5. In either case no sample is scaled by two values. Note that a channel register write whose last bit is taken with a Q word is in force one sample later than a ``DAC_SCALE`` write taken with the same word.

Canceller coefficients
~~~~~~~~~~~~~~~~~~~~~~

Tap *j* has its real part at ``0x0080 + 2 * j`` and its imaginary part at ``0x0081 + 2 * j``, for *j* below ``CANCEL_TAPS`` (3 in this chip). Each is an 18-bit two's complement value with 16 fractional bits, sign-extended to 32 bits on reads. Writes take the low 18 bits. Addresses of taps that the chip does not have read 0.

``CANCEL_EN``, ``ADAPT``, ``DELAY`` and ``MU_SHIFT`` can be written during a run. Let W be the edge from which ``CTRL`` or ``CANCEL_CFG`` holds the new value, the fifth edge of its write (section SPI frame). A new ``CANCEL_EN`` or ``ADAPT`` is used for every receive sample taken at edge W − 6 or later, both for its cleaned sample and for its update, and the old value for every earlier sample. A new ``DELAY`` pairs every receive sample taken at edge W or later with its transmit sample. A new ``MU_SHIFT`` applies to each transmit sample from its entry into the tap line, whose shifted terms are formed once and move along the line with it, so tap *j* steps with the new value *j* samples after tap 0: tap 0 from the update of the receive sample taken at edge W − 5 or later, tap 1 from the next sample and tap 2 from the one after.

Coefficients change only at ``clk`` edges that launch a Q word on ``dac_data``, both by writes and by updates, so both parts of every replica come from one value of each coefficient. A write lands at the sixth or the seventh edge of its write, whichever launches a Q word (section SPI frame). If it lands at edge W, the receive sample taken at edge W − 2 is the first whose replica uses the new value, and every earlier sample uses the old value in both parts.

With ``ADAPT`` set, every ``MU_SHIFT`` adapts the coefficients toward positive and negative values alike. From 12 to 15 a coefficient moves by 0 or 1 LSB a sample, so these settings learn a coefficient of c LSBs in no fewer than c samples (plan, section Canceller). ``DELAY`` must lie between 5 and 254. At 255 the lag wraps to 0 while the receive FIFO runs high, which it does when ``rx_clk`` is faster than ``clk``, and the echo is then neither cancelled nor learned.

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addresses
     - Memory
     - Data
   * - ``0x1000 + 0x400 * k`` to ``+ 0x3FF``
     - code memory of channel *k*
     - 32 bits
   * - ``0x2000 + 0x100 * k`` to ``+ 0xFF``
     - message memory of channel *k*
     - 32 bits
   * - ``0x2400`` to ``0x24FF``
     - ramp table
     - [15:0], unsigned

The delay buffer has no window.

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is as below.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Code memory of a channel
     - SPI window and the channel's code prefetch
     - The channel's read goes first and is never delayed. Every access of the code memory takes two cycles and starts at the edge that ends the first cycle of a sample, so the SPI access waits for a free pair of cycles, at most 5 cycles (50 ns at 100 MHz, 40 ns at 125 MHz), and its read data comes 3 cycles after the access. After a write that changes ``MEM_SEL`` or ``CODE_LEN``, the channel's reads can fill four consecutive samples, a wait of 9 cycles, but no window access can meet them, because the SPI port carries one frame at a time. A word that the channel has already fetched is used as fetched, so a write reaches the code on the word's next pass. The order of an SPI write and a channel fetch of the same word is otherwise free.
   * - Message memory of a channel
     - SPI window and the channel's message reads, interleaver writes and symbol reads
     - The channel goes first. The SPI access waits for a free cycle, at most 2 cycles while the channel encodes and at most 1 otherwise. A word that the window reads is taken from a register at the memory two cycles after the read. An SPI write into the message word that the encoder reads at sample *r* (section Channel writes during a run) is sent whole in either case. It is used by that read if the same write to a channel register would be in force from sample *r* − 2 or earlier, and not used if it would be in force from *r* or later, and the word then takes it at its next read. For a write that would be in force from *r* − 1 the order is free. An SPI write into the interleaver words (128 to 143) while ``MSG_EN`` is set changes transmitted symbols, and its order against the encoder is free.
   * - Ramp table
     - SPI window and the four channels' envelope reads
     - Eight-cycle frame: ch0, host, ch1, host, ch2, host, ch3, host. A host access waits at most one cycle, and a word that it reads is taken from a register at the table two cycles after the read. A write is used by the next channel read of that word.
   * - Delay buffer ports
     - Port A write and port B read
     - Port A writes in the first cycle of a sample period and port B reads in the second, so both ports never address one word in one cycle. A lag of 0 returns the sample written one cycle earlier.
   * - Any memory
     - BIST and function
     - While BIST runs, functional and SPI accesses to all ten memories are dropped: SPI reads of the windows return 0 and SPI writes are lost, but every SPI frame completes. A BIST run leaves every memory holding zeros.
   * - ``STATUS`` bits
     - W1C write and a new event
     - The event wins: the bit stays set.
   * - ``SLIP_COUNT``, ``REJECT_COUNT``
     - Clearing write and a count
     - The write wins: the counter reads 0 and the count in that cycle is lost. A slip is counted at the edge after the take that slips (section Resets), one edge before ``irq`` shows it. A rejected pulse is counted at edge ``PPS_MIN_WIDTH`` + 2 (4 for values below 2), counting the edge that takes the rising edge of ``pps_in`` as the first, two edges before ``irq`` shows ``PPS_OUTSIDE``.
   * - Coefficient registers
     - SPI write and the LMS update of that coefficient
     - The SPI write wins, and that update is lost.
   * - ``LOOP_INTEG``
     - SPI write and a loop update
     - The SPI write wins. ``LOOP_CORR`` then equals the written value until the next accepted 1PPS pulse. Counting the edge that takes the rising edge of the accepted pulse as the first, ``LOOP_ERR`` changes at edge ``PPS_MIN_WIDTH`` + 2, ``LOOP_INTEG`` at edge ``PPS_MIN_WIDTH`` + 3 and ``LOOP_CORR`` at edge ``PPS_MIN_WIDTH`` + 4 (values below 2 count as 2). A write that lands at any of the edges from ``PPS_MIN_WIDTH`` + 2 to + 4 wins and the update is lost, and one that lands earlier is updated.

Interrupt
---------

``irq`` is high while any bit of ``STATUS[4:0]`` is set together with its ``IRQ_EN`` bit. Writing 1 to the status bit clears it. ``irq`` changes at the ``clk`` edge after the one that changes ``STATUS`` or ``IRQ_EN``.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``jtag_tck``, with a 4-bit instruction register that captures ``0b0001``. It has no boundary-scan register, so every code not listed selects BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0b0001``
     - IDCODE (selected in Test-Logic-Reset)
     - 32 bits, ``0x15C0B001``
   * - ``0b1000``
     - BIST_CTRL
     - 1 bit, ``START``; Update-DR sets the level that the BIST engine sees
   * - ``0b1001``
     - BIST_STATUS
     - 12 bits, captured in Capture-DR: [0] ``DONE``, [1] ``FAIL``, [11:2] per memory fail in the order code 0 to 3, message 0 to 3, ramp, delay
   * - ``0b1111`` and others
     - BYPASS
     - 1 bit, captures 0

To run the memory test, shift ``0b1000`` into the instruction register, shift 1 into BIST_CTRL, and poll BIST_STATUS until ``DONE`` is 1. The engine starts on a rising edge of ``START`` that it sees after its own reset has ended: ``START`` must be seen at 0 first, so neither a power-up state nor ``rst_n`` can start a run. To run again, write 0 and then 1. Only a rising edge of ``START`` acts. A falling one, from a write of 0 or from ``jtag_trst_n`` clearing BIST_CTRL, does not stop a test in progress. ``DONE`` and the fail bits hold until the next start or ``rst_n``. A run takes 10,300 core cycles or fewer, and stop the channels (``RUN`` = 0) before you start one.

The memory test needs ``clk`` at 100 MHz or below in both grades, because each collar compares a read's data, which the code memories give up to 7.55 ns after the clock, within one cycle. A board of the 125 MHz grade runs the test from a 100 MHz clock. At 100 MHz a run takes at most 103 us.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Minimum length
   * - ``rst_n`` low
     - Every register in the ``clk`` and receive domains, the SPI port and the TAP's BIST_CTRL bit. Memory contents and the rest of the TAP are kept. The ``clk`` domain enters reset at the second rising edge of ``clk`` after ``rst_n`` falls, so every memory access up to that edge completes and no memory word changes otherwise. ``pps_out``, ``irq``, ``spi_miso`` and the cleaned bus go to 0 at once.
     - 100 ns, with ``clk`` running. The receive domain and the TAP's BIST_CTRL bit need no running clock to enter reset.
   * - ``RX_RESET`` set
     - The receive domain alone. The core side of the receive FIFO is held empty from the write of the bit until the receive side's release has come back through a synchronizer, and then fills to half before the first sample leaves it.
     - Set it for at least 100 ns (any SPI write sequence is longer). With ``rx_clk`` stopped, ``RX_READY`` stays 0.
   * - ``jtag_trst_n`` low
     - The TAP alone: Test-Logic-Reset, IDCODE selected, BIST_CTRL cleared.
     - 50 ns

After ``rst_n`` rises, the ``clk`` domain leaves reset within 3 cycles, the receive domain within 3 ``rx_clk`` cycles (each 30 ns at 100 MHz and 24 ns at 125 MHz), and the first SPI frame may start 100 ns later. The minimum lengths in the table are the same in both grades. While ``RX_RESET`` is set or the receive FIFO is filling, ``clean_data`` carries 0, the canceller does not adapt, and ``RX_READY`` reads 0. In test mode every asynchronous reset comes straight from ``rst_n``, except the TAP's: ``jtag_trst_n`` alone resets the TAP, which is not on the scan chains.

BIST_CTRL's reset is released through two flops on ``jtag_tck``, at the second rising edge of ``jtag_tck`` after ``rst_n`` rises. The TAP writes BIST_CTRL at the rising edge of ``jtag_tck`` that leaves Update-DR, so counting the rising edges after ``rst_n`` rises, BIST_CTRL takes an update from the third edge on. An update at the first or second edge is lost: ``START`` stays 0, no memory test starts and ``DONE`` stays 0, and a later write of 1 starts a test as usual. Only a scan that has reached Exit1-DR, Exit2-DR or Update-DR when ``rst_n`` rises can end that early, because a scan from Run-Test/Idle leaves Update-DR at the sixth edge at the earliest. The release reaches the TAP up to 10 ns after ``rst_n`` rises at the pin in either grade, so a rising edge of ``jtag_tck`` within 10 ns of the rise may or may not count as the first.

An ``rst_n`` during a memory test ends the test at once. ``START``, ``DONE`` and the fail bits read 0 afterwards, and every memory holds what the test had written up to the reset, so load the memories again before use. SPI frames and the channels' memory accesses after the reset work as after any other reset, and a write of 1 to BIST_CTRL starts a new test.

A reset of the receive domain alone leaves the canceller's coefficients and the delay buffer as they were. A run in progress continues through it.

The core side takes a receive sample from the FIFO at every ``clk`` edge that launches a Q word on ``dac_data``. The sample reaches the cleaned bus at the seventh ``clk`` edge after the one that took it, and its update is in the coefficients from the eighth. Let E be the ``clk`` edge at which ``RX_RESET`` takes effect, the fifth edge of its write (section SPI frame). The samples taken at the edges from E − 6 to E are dropped, so none of them updates a coefficient or reaches the cleaned bus. These are three samples when E launches an I word and four when it launches a Q word, and the last update comes from the sample taken at E − 7 or E − 8 respectively.

A receive sample enters the FIFO at the rising edge of ``rx_clk`` after the one that captures its Q word, and the core side sees it from the second ``clk`` edge after that entry. When the entry falls close to a ``clk`` edge, the synchronizer can make this one edge later. Each take hands over the oldest sample that the core side sees. While the FIFO level is steady, ``RX_LEVEL`` reads the number L of samples that the core side sees in the cycle of a take, so the sample taken at an edge is the L-th newest of them.

For a receive bus driven in step with the DAC bus, number the receive samples as the DAC samples, so that the I word of receive sample k goes onto ``rx_data`` at the first rising edge of ``rx_clk`` after the ``clk`` edge that launches the I word of DAC sample k, and let ``rx_clk`` run 2.5 ns behind ``clk``. The level is then steady and the last receive sample that updates the coefficients and reaches the cleaned bus is sample p − 6 − L, where p is the DAC sample whose I or Q word ``dac_data`` takes at E. L is 4 in this case once the FIFO has filled, and stays so until a slip.

Stopping the channels (``RUN`` = 0, as for a memory test) leaves the discipline loop qualifying 1PPS and keeping its lock state, but accepted pulses do not update ``LOOP_INTEG`` or ``LOOP_CORR`` until the reference channel has given its first code epoch of the next run (plan, section Discipline loop).

Host settings of the 125 MHz grade
----------------------------------

``SEC_CYCLES`` and ``EPOCH_CYCLES`` reset to their values for 100 MHz. In the 125 MHz grade, write them right after reset and then clear ``STATUS`` and ``REJECT_COUNT``, in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Register
     - Address
     - Data
   * - 1
     - ``SEC_CYCLES``
     - ``0x0009``
     - 125000000 (``0x07735940``)
   * - 2
     - ``EPOCH_CYCLES``
     - ``0x000D``
     - 125000 (``0x0001E848``)
   * - 3
     - ``STATUS``
     - ``0x0002``
     - ``0x0000001F``, which clears every W1C bit
   * - 4
     - ``REJECT_COUNT``
     - ``0x0011``
     - any value, since the write clears it

``pps_out`` is not valid before these writes. With the reset values a 125 MHz part counts a local second of 0.8 s, so every pulse of a steady 1PPS falls outside the expected second and becomes a new candidate, ``LOCKED`` stays 0 and ``pps_out`` stays low.

The other registers that count core cycles keep their reset counts in both grades, so their times are shorter in the 125 MHz grade. Write them with counts for 125 MHz if your system needs the times of the 100 MHz grade.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - At 100 MHz
     - At 125 MHz
   * - ``PPS_MIN_WIDTH``
     - 1000
     - 10 us
     - 8 us
   * - ``PPS_WINDOW``
     - 10000
     - ±100 us
     - ±80 us
   * - ``PPS_OUT_WIDTH``
     - 10000000
     - 100 ms
     - 80 ms

Every time that this document gives in ns or us alone, such as the reset lengths, the SPI timing and the ``spi_sclk`` synchronizer's window, holds in both grades.
