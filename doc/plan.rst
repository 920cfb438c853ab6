Pseudolite beacon generator: plan
=================================

The pseudolite beacon generator is a standalone ground-transmitter chip. It builds four ranging signals, sums them, and sends the sum as interleaved I/Q samples to an external DAC and upconverter. It also takes the samples of a co-located receiver, removes the transmitter's own leakage from them with an adaptive canceller, and passes the cleaned samples on. The chip is built in IHP SG13G2 with the kit's standard cells, SRAMs and I/O cells, and runs from one core clock, at 100 MHz or 125 MHz by speed grade (section Speed grades). It is implemented flat, as one level named ``plb`` with top module ``plb_chip``, so no hierarchical timing script is needed.

This plan is the specification. The pins, registers and resets are in Pseudolite beacon generator: interface.

Data flow
---------

Every sample bus carries one complex sample every two core cycles. A sample period is therefore two core cycles. A free-running phase bit, cleared by reset, marks the first cycle of each period (phase 0) and the second (phase 1).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - channel (x4)
     - ``plb_channel``
     - Carrier NCO, code NCO, Gold or memory code, time-hopped pulse gate, K=7 rate-1/2 encoder with block interleaver, BPSK onto the carrier
   * - combiner
     - ``plb_combiner``
     - Gain, pulse-edge envelope from the ramp table, sum of four channels, saturation to 12 bits, DAC bus
   * - receive interface
     - ``plb_rx_if``
     - Capture on ``rx_clk``, I/Q pairing, eight-entry asynchronous FIFO with Gray pointers, slips
   * - canceller
     - ``plb_canceller``
     - Delay buffer, complex FIR replica with ``CANCEL_TAPS`` taps, subtraction, sign-error LMS, cleaned bus
   * - discipline loop
     - ``plb_discipline``
     - 1PPS qualification, phase measurement against the reference channel's code epoch, PI loop, NCO corrections, 1PPS output
   * - host interface
     - ``plb_spi``, ``plb_regs``
     - SPI mode 0 slave, register map and memory windows
   * - test access
     - ``plb_tap``, ``plb_bist``
     - IEEE 1149.1 TAP, March C- engine with a collar at each macro

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_channel_k.u_code`` (x4)
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - Up to three memory codes of 10,230 chips (320 words each, at words 0, 320 and 640)
   * - ``u_channel_k.u_msg`` (x4)
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - Message words 0 to 127, interleaver blocks at words 128 to 135 and 136 to 143
   * - ``u_combiner.u_ramp``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - Pulse-edge envelope, 256 unsigned 16-bit entries
   * - ``u_canceller.u_delay``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Transmit samples for the canceller, I in bits 23 to 12 and Q in bits 11 to 0

Each macro sits behind a wrapper that holds its BIST collar and ties ``A_DLY`` and ``B_DLY`` to 1. A macro's functional and BIST clock pins share one clock net, because the kit's Liberty times read data from ``A_CLK`` only. The wrapper leaves the macro idle in the cycle before and the cycle after ``A_BIST_EN`` changes.

An ``rst_n`` during a memory test clears the collars' enables at once. The test's last access can then fall in the cycle before the change, which no logic can avoid for a reset that comes without warning, and the test is lost anyway. The same reset clears every functional requester (the channels' code fetch, encoder and interleaver, the combiner's ramp reads, the canceller's delay buffer ports and the register map's window requests) and holds it until the reset's release has passed the core's synchronizer at the second ``clk`` edge after ``rst_n`` rises. The first functional access therefore comes at the third edge after ``rst_n`` rises at the earliest, more than ten edges after the enables fall when ``rst_n`` is held low for its 100 ns, and never in the cycle after the change. The clears reach the requesters through the reset tree late in the cycle of the edge at which the reset asserts, and pass their logic to the macro pins up to 14 ns after that edge, so each wrapper passes its macro's enables only while the core synchronizer's output is high, which a kit gate of its own repeats for the memories. The synchronizer's last flop (``held_q[1]``) takes it low at the edge at which the reset asserts, and its second stage takes it high at the edge at which the reset is released, so from the asserting edge no macro takes an access, whenever the clears arrive. An own check times every path from that edge through the clears to the macro pins, with the clear arcs timed, in each grade (section Timing of the layout).

Each collar takes the macro's read data into its compare registers at the edge after a test read, so the comparison has a single cycle. In ``func`` the collars stay clocked, and the paths from the macros to their compare registers are false, because no memory test runs in functional operation. The second testbench checks in every run that each collar's clock gate and compare qualifier stay low outside a memory test. The memory test mode times these paths at its own 10 ns, and the layout's repair times them 0.65 ns shorter (section Timing of the layout).

The code memory read is the tightest path on the chip. The 1024x32 macro gives its data 7.25 to 7.55 ns after its clock at the slow corner, so every code read takes two cycles. The fetch launches a read only at the edge that ends the first cycle of a sample, leaves the macro idle at the next edge, and takes the data at the second edge. The paths from the macro to the registers that take the data (the prefetch register, the current word and the host's reply register) carry a multicycle path of 2 in ``func``. The code memory wrapper's assertion ``read_gap`` fails on any access in the cycle after a read.

Each channel normally prefetches the next code word, and the current word loads from the prefetch register at a word boundary. A word can also be needed one sample after its read: at run start, at a refetch after a change of ``MEM_SEL`` or ``CODE_LEN``, and at a one-chip last word at the highest chip rate (``CODE_LEN`` = 33 with the largest ``CODE_INC``). The current word is then loaded straight from the macro's output at the second edge. A host access to the code window takes a free edge that ends the first cycle of a sample, so it has the same two cycles and the channel never reads at the edge after it. A one-word code at one chip a sample would read in every sample and leave the host no edge, so while the host waits, the fetch leaves out the read of the word that it already holds. The host then waits at most 5 cycles and gets its data 3 cycles after its access (Pseudolite beacon generator: interface, section Shared resources).

The 256-word macros give their data 5.0 to 5.6 ns after the clock. Each message memory's wrapper takes a read's word into a register with no logic in front of it, behind a read gate of its own, and every reader takes the word two cycles after the read. The encoder therefore takes its bit in its cycle 2 and writes symbols in cycle 3, the interleaver's symbol reads fall in the encoder's cycles 4 to 7, and the warm-up's first symbol read comes at encoder position 1017, two cycles before the code prefetch. The ramp table's wrapper registers the host's word in the same way, while the envelope's own reads still take the macro's output into each channel's kept entry. The message and ramp windows reply one cycle later than in release 1.6, still within the SPI dummy byte, and the host waits at most 2 cycles at a message memory while its channel encodes, 1 otherwise, and 1 at the ramp table.

Function
--------

This section defines every transmitted and cleaned sample exactly. The reference model (``model/``) implements it, and the testbench compares the chip with it. Arithmetic is two's complement. ">>>" is an arithmetic shift right, which rounds toward minus infinity, and sat\ *N* clamps to the *N*-bit signed range.

Runs
~~~~

Writing ``RUN`` = 1 starts a run. Sample 0 of the run is transmitted a fixed time after the write, which the channels use to encode their first interleaver block, and every channel starts from its programmed state at sample 0. Writing ``RUN`` = 0 stops the run, and the DAC bus then carries 0. Channel registers other than ``CARRIER_PHASE`` take effect at the next sample while a run is in progress. A value in force from sample *n* is used for every quantity of sample *n* and for every step from *n* to *n* + 1 below. Pseudolite beacon generator: interface, section Channel writes during a run, gives *n* for a write and the few fields that are taken less often. In what follows *n* counts the sample periods of a run from 0.

Carrier NCO
~~~~~~~~~~~

The carrier phase is θ(0) = ``CARRIER_PHASE`` and θ(n+1) = θ(n) + ``CARRIER_INC`` + ``CARRIER_DELTA`` (mod 2^32). Its top 8 bits *p* address a quarter-wave sine table held in logic:

* Q(i) = round(511 · sin(2π (i + 0.5) / 256)) for i = 0 to 63
* SIN(p) = Q(p mod 64), Q(63 − p mod 64), −Q(p mod 64) or −Q(63 − p mod 64) for quadrant p div 64 = 0, 1, 2 or 3
* COS(p) = SIN((p + 64) mod 256)

Code NCO and chips
~~~~~~~~~~~~~~~~~~

The code phase is φ(0) = 0 and φ(n+1) = φ(n) + ``CODE_INC`` + ``CODE_DELTA`` (mod 2^32). When that sum carries out of bit 31, the chip index advances at sample n+1. ``CODE_INC`` + ``CODE_DELTA`` must stay below 2^32, because the chip index advances at most once a sample. The chip index c starts at 0 and returns to 0 after ``CODE_LEN`` − 1. That return is a code epoch. Each epoch restarts both Gold registers.

With ``CODE_SRC`` = 0 the chip is a Gold code. G1 and G2 are 10-bit registers, numbered 1 to 10, both all ones at chip 0. For each chip, the output is g1[10] xor g2[s1] xor g2[s2], with s1 and s2 from ``GOLD_TAPS``. Then both shift toward 10, with g1's new bit 1 = g1[3] xor g1[10] and g2's new bit 1 = g2[2] xor g2[3] xor g2[6] xor g2[8] xor g2[9] xor g2[10]. With the reset taps (2 and 6) the first ten chips are 1100100000.

With ``CODE_SRC`` = 1 chip c is bit 31 − (c mod 32) of code memory word (320 · ``MEM_SEL`` + c div 32) mod 1024.

Pulse gate
~~~~~~~~~~

Chips are counted into slots of ``SLOT_LEN`` chips, independent of code epochs, starting at slot 0 at sample 0. Slots are counted into frames of 2^S slots, S = ``SLOTS_LOG2``. The hopping register h is 8 bits, starts at ``HOP_SEED`` in frame 0, and steps once at the start of every later frame: the new bit 0 is h[7] xor h[5] xor h[4] xor h[3], and the other bits move up by one. The channel is pulsing, pulse(n) = 1, while its slot number within the frame equals the low S bits of h. With S = 0 the channel pulses all the time.

Message, encoder and interleaver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Message bit t is bit 31 − (t mod 32) of message word ``MSG_BASE`` + ((t div 32) mod ``MSG_WORDS``). The encoder reads each message word once, at its first bit, so every word is sent whole even when ``MSG_CFG`` or the word itself is written during a run. Pseudolite beacon generator: interface, section Channel writes during a run, gives the sample of each read. The encoder starts with zeros in its six delay stages at sample 0 and emits two symbols per bit, first u(t) xor u(t−1) xor u(t−2) xor u(t−3) xor u(t−6) (generator 171 octal) and then u(t) xor u(t−2) xor u(t−3) xor u(t−5) xor u(t−6) (133 octal). Encoded symbol number s is therefore bit s mod 2 of the pair for bit s div 2.

Symbols are interleaved in blocks of 256, written by rows of 16 and read by columns. Transmitted symbol i of the run, with block b = i div 256 and j = i mod 256, is encoded symbol 256 · b + 16 · (j mod 16) + j div 16. Within an interleaver block in memory, encoded symbol s of the block is bit s mod 32 of word s div 32, with blocks at words 128 and 136 in turn.

Transmitted symbol i lasts ``SYM_EPOCHS`` code epochs: during epochs e with e div ``SYM_EPOCHS`` = i, counting epochs from 0 at sample 0. With ``MSG_EN`` = 0 every symbol is 0. A symbol must last at least 64 core cycles.

Channel sample
~~~~~~~~~~~~~~

With b(n) = chip xor symbol, the channel gives (I, Q) = (1 − 2b) · (COS(p), SIN(p)), two 10-bit values. A channel with ``ENABLE`` = 0 gives (0, 0) and is not pulsing.

Combiner and envelope
~~~~~~~~~~~~~~~~~~~~~

The ramp table is read in an eight-cycle frame: ch0, host, ch1, host, ch2, host, ch3, host. An envelope frame is four samples, and envelope frame m holds samples 4m to 4m + 3. Each channel k has an envelope index x_k, which is 0 in frame 0. For frame m ≥ 1, x_k(m) = min(255, x_k(m−1) + ``RAMP_STEP``) if channel k was pulsing at sample 4(m−1), else max(0, x_k(m−1) − ``RAMP_STEP``), with the ``RAMP_STEP`` in force at sample 4(m−1). The envelope of channel k in frame m is E_k = RAMP[x_k(m)].

``GAIN`` is taken once per envelope frame for each channel, a little after that channel's ramp read. The gain G_k(m) of channel k in frame m ≥ 1 is the ``GAIN`` in force at sample 4m − 3 + k, so a new value reaches channel 0 up to three samples later than channel 3. In frame 0 it is the ``GAIN`` at the start of the run.

The transmit sample in frame m is, for I and alike for Q,

  DAC_I(n) = sat12((Σ_k I_k(n) · G_k(m) · E_k) >>> (24 − ``DAC_SCALE``))

The same sample is written into the delay buffer at the sample's write address, which advances by one each sample period.

Receive FIFO and slips
~~~~~~~~~~~~~~~~~~~~~~

The receive interface captures ``rx_data`` on ``rx_clk``, pairs an I word with the Q word that follows it, and writes the pair into an eight-entry FIFO with Gray-coded pointers. After reset the core side waits until it sees four entries, and then takes one sample every sample period. Let *occ* be the number of entries that the core side sees when it takes a sample:

* occ = 0: the previous sample is used again (a repeat), ``SLIP_UNDER`` is set and the repeat count advances.
* occ ≥ 6: two entries are taken and the older is discarded (a drop), ``SLIP_OVER`` is set and the drop count advances.
* otherwise one entry is taken.

The FIFO therefore tolerates any offset between ``rx_clk`` and ``clk`` below 1,000 ppm, with a slip every 1/offset sample periods once it has drifted to an edge. The chip is specified for at least 100 ppm.

Canceller
~~~~~~~~~

For each receive sample r(n) that leaves the FIFO, the canceller reads one transmit sample x(n) from the delay buffer at lag L(n) = ``DELAY`` + a(n) − 3 (mod 256) behind the write address of the same sample period, where a(n) is the FIFO occupancy that the core side sees after taking the sample (0 after a repeat). The occupancy term keeps the pairing of receive and transmit samples constant as the FIFO level moves, so slips do not move the canceller out of alignment. Around each slip the tap line holds samples from both sides of it, so up to six cleaned samples after a drop, and three after a repeat, are not fully cancelled. The error does not accumulate. A lag of 0 returns the sample written one cycle earlier.

With the receive bus driven in step with the DAC bus, so that the I word of receive sample k is on ``rx_data`` in the cycle that the I word of transmit sample k leaves ``dac_data``, the canceller pairs r(k) with transmit sample k − ``DELAY`` + 5. The 5 samples are the chip's own latency from the delay buffer to the DAC pins less that from the receive pins through the FIFO. To cancel an echo that arrives E samples after its transmit sample, set ``DELAY`` to E + 5.

The usable range is ``DELAY`` 5 to 254, which cancels echoes of 0 to 249 samples at any receive clock offset that the FIFO tolerates. The 256-word buffer holds lags of 0 to 255, and a(n) reaches 4 while the FIFO runs high, so ``DELAY`` = 255 gives a lag of 256 there, which wraps to 0. While the receive clock runs fast, the canceller then pairs each receive sample with the newest transmit sample instead of the one 256 samples older, the echo is not cancelled, and ``ADAPT`` trains the coefficients on that pairing. ``DELAY`` = 255 works only while a(n) stays at 3 or below. Values below 5 pair a receive sample with a transmit sample that follows it.

The replica and the error are, with w_j the coefficients and j from 0 to ``CANCEL_TAPS`` − 1,

  y(n) = (Σ_j w_j(n) · x(n − j)) >>> 16, complex, each part floored separately

  e(n) = r(n) − y(n),  clean(n) = sat12(e(n))

With ``CANCEL_EN`` = 0 the cleaned output is r(n) unchanged. The tap line x(n − j) starts at 0 after reset.

The coefficients are 18-bit signed values with 16 fractional bits. With s_I and s_Q the signs of the real and imaginary parts of e(n) (+1 for zero or above, else −1) and s = s_I · s_Q, the update from sample n is

  Δ_j(n) = (s_I · ((x_I(n − j) + s · x_Q(n − j)) >>> ``MU_SHIFT``), s_Q · ((x_I(n − j) − s · x_Q(n − j)) >>> ``MU_SHIFT``))

The shift rounds toward minus infinity, and the error's sign is applied after it, so the step for a negative error is exactly the negated step for a positive one. The update's real part is then s_I · x_I + s_Q · x_Q and its imaginary part s_Q · x_I − s_I · x_Q, each scaled by 2^−``MU_SHIFT``. The rounding takes less than one LSB off each shifted term, and because that term is multiplied by the error's sign, the loss averages to zero wherever the error signs are balanced, which is where the loop settles. Each update is added with saturation to 18 bits.

The shifted terms lie between −4096 and 4094, so the step resolution is set by ``MU_SHIFT`` as follows.

.. list-table::
   :header-rows: 1

   * - ``MU_SHIFT``
     - Step of each part, in coefficient LSBs (2^−16)
   * - 0 to 11
     - up to 2^(12 − ``MU_SHIFT``), the shifted term
   * - 12 to 15
     - 1 where the sum or difference is negative, else 0, so these settings act alike

Every setting adapts toward a positive or a negative coefficient. A coefficient moves by at most 2^(12 − ``MU_SHIFT``) LSBs a sample below 12 and by at most 1 LSB from 12 on, so learning a coefficient of c LSBs at those settings takes at least c samples. As a measure of convergence, take the settings of the testbench's run ``cancel_step`` (Pseudolite beacon generator: testbench, section Runs). One channel runs from reset at full gain (``GAIN`` 255 and ``DAC_SCALE`` 1, with the envelope at ramp entry 255, ``0xFFFF``) on a Gold code of 1,023 chips with ``GOLD_TAPS`` ``0x84``, ``CARRIER_INC`` ``0x4D2C5A3B``, ``CARRIER_PHASE`` ``0x12345678`` and ``CODE_INC`` ``0xF0000000``, a transmit signal of about 1,000 LSBs. Its echo arrives 3 samples late with no noise and is cancelled at ``DELAY`` 8, with ``ADAPT`` set in the write that sets ``RUN``. A tap-0 coefficient of +0.03125 or −0.03125 (2,048 LSBs, with an imaginary part of −512 or +512 LSBs) is then learned at ``MU_SHIFT`` 13 within 5,500 samples, after which every cleaned sample lies within ±3 LSB, and at ``MU_SHIFT`` 4 within 100 samples, after which every cleaned sample lies within ±12 LSB. The residual depends on each of these settings, so another carrier phase, pair of Gold taps, echo delay, first sample of adaptation or signal can leave a larger one. The adaptation loop takes six core cycles: error and signs (1), coefficient update (2), products (3 and 4), sum of taps in carry-save form (5), and its last add with the replica register (6). The replica for sample n therefore uses every update from samples up to n − 3 and none after. Updates happen only with ``CANCEL_EN`` and ``ADAPT`` both set and a receive sample present. The receive samples that the canceller holds when ``RX_RESET`` is set are dropped, so none of them updates a coefficient or reaches the cleaned bus. A sample whose error stage came before the write took effect completes its update. These are three or four samples, as Pseudolite beacon generator: interface, section Resets gives them. The tap line keeps the transmit samples that the dropped samples had taken in, so the first replicas after the FIFO has refilled use transmit samples from both sides of the reset, as around a slip.

``CANCEL_TAPS`` is 3. The first synthesis of the whole chip gave 35,190 logic cells with 3 taps, 38,133 with 4, 41,204 with 5 and 43,470 with 6 (buffers left out), so 3 taps come nearest the planned 32,000 cells. The record of that synthesis is in runs/.

Discipline loop
~~~~~~~~~~~~~~~

The loop compares the reference channel's code epochs (``REF_CH``) with the 1PPS input. The synchronized ``pps_in`` is qualified first:

* A pulse is valid when it stays high for ``PPS_MIN_WIDTH`` cycles. A shorter one sets ``PPS_SHORT`` and is ignored. The pulse's time is its rising edge. A pulse that is high when the ``clk`` domain leaves reset counts as rising at that edge, and what remains of it is judged as any other pulse.
* In acquisition (after reset), a valid pulse that follows a candidate pulse by ``SEC_CYCLES`` within ± ``PPS_WINDOW`` is accepted, and the loop locks. Any other valid pulse becomes the new candidate.
* In lock or holdover, a valid pulse within ± ``PPS_WINDOW`` of the expected second is accepted. Any other valid pulse is rejected: it sets ``PPS_OUTSIDE`` and counts in ``REJECT_COUNT``. If it follows the previous rejected pulse by ``SEC_CYCLES`` within the window, with no accepted pulse between them, it is accepted instead, and neither sets ``PPS_OUTSIDE`` nor counts in ``REJECT_COUNT``, and the window is centred on it. A steady 1PPS is therefore acquired again after any drift or stray pulse.
* If no pulse that rises within the window is accepted, the loop goes into holdover ``PPS_MIN_WIDTH`` cycles (at least 2) after the window's end, sets ``PPS_MISSING`` and ``HOLDOVER``, and moves the expected second on by ``SEC_CYCLES``. A new ``PPS_WINDOW`` or ``PPS_MIN_WIDTH`` applies from the edge at which it lands. If the holdover point that it gives has already passed in the current second, the loop goes into holdover at the next edge. An accepted pulse ends holdover.

Each accepted pulse sets the expected second to its time plus ``SEC_CYCLES``. Its phase error is the number of cycles t from the reference channel's last code epoch to the pulse, taken as t − ``EPOCH_CYCLES`` when t ≥ ``EPOCH_CYCLES`` / 2. With ``LOOP_EN`` = 1 each accepted pulse updates

  integ = sat32(integ − (err << ``KI_SHIFT``)),  corr = sat32(integ − (err << ``KP_SHIFT``))

In holdover and in acquisition the correction is the integral term alone, corr = integ, so a phase error at the last pulse does not become a lasting frequency error. With ``LOOP_EN`` = 0, corr = integ and pulses do not update it.

The phase error needs a reference epoch of the run in progress. The reference epoch is valid from the reference channel's first code epoch after ``RUN`` is set until ``RUN`` is cleared, both as the channels take ``RUN`` at a sample boundary. A write that changes ``REF_CH`` makes it not valid from the ``clk`` edge at which the new value takes effect until the new reference channel's first code epoch after that edge, so no pulse is measured against one channel's epoch while another is the reference. A write that leaves ``REF_CH`` as it was, such as one that changes only ``KP_SHIFT``, does not affect it. A pulse whose rising edge finds no valid reference epoch (``RUN`` = 0, a run that has not yet given its first reference epoch, or a new ``REF_CH`` whose channel has not yet given one) updates neither term, so integ and corr keep their values, and ``LOOP_ERR`` keeps the last measured error. It still counts as accepted for the window, the expected second, the local second and the lock state. A stopped run therefore leaves the loop locked and its correction unchanged, and the first pulse after the first epoch of the next run updates the loop as usual.

The correction is a fractional frequency offset in units of 2^-40. Every time it changes, one shared sequential multiplier scales it to each NCO's own increment: ``CARRIER_DELTA`` = (``CARRIER_INC`` · corr) >>> 40 and ``CODE_DELTA`` = (``CODE_INC`` · corr) >>> 40, with the increments unsigned. All eight deltas take effect together, within 400 cycles of the change. A channel on a slower code therefore gets a proportionally smaller correction. A write of ``CARRIER_INC`` or ``CODE_INC`` makes the multiplier scale that NCO's delta again in its next pass over the eight products, and the delta of the new increment is shown at the end of a round. A slot can wait almost a whole round before it is computed and a further round before it is shown, so the new delta is in force within about 540 cycles: the reference model takes it from some sample from *n* to *n* + 300, where *n* is the sample from which the new increment is in force, and leaves the samples between undecided.

``pps_out`` is high for the first ``PPS_OUT_WIDTH`` cycles of each local second. The local second restarts at each accepted pulse's rising edge and runs on freely by ``SEC_CYCLES`` in holdover. In acquisition ``pps_out`` is low. A pulse is known to be accepted only ``PPS_MIN_WIDTH`` cycles after its rising edge, so in the second in which the loop locks, and after a pulse early in the window, ``pps_out`` rises at the acceptance and falls ``PPS_OUT_WIDTH`` cycles after the rising edge, and after a late pulse it stays high longer. ``pps_out`` rises at the ``clk`` edge at which a local second starts, the edge after the one that takes the accepted pulse's rising edge and every ``SEC_CYCLES`` cycles after it, so at the pins it follows a pulse on time by one to two ``clk`` cycles with the synchronizer's window (Pseudolite beacon generator: interface, section SPI frame) and the output delay added.

Memory test
~~~~~~~~~~~

The BIST engine runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), ten operations a word with all-zero and all-one words, on all ten memories at once. Each collar runs its own address sequence and compares its own read data. The 1024-word memories take 10,240 cycles, the 256-word ones 2,560, and the two-port memory 2,560 through port A and then 2,560 through port B. The test runs with ``clk`` at 100 MHz or below in both speed grades (section Speed grades).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Domain
   * - ``clk``
     - pad ``clk``
     - all core logic, SRAMs, BIST
   * - ``rx_clk``
     - pad ``rx_clk``, asynchronous
     - receive capture and FIFO write side; in test mode the domain runs on ``clk``
   * - ``jtag_tck``
     - pad ``jtag_tck``, asynchronous
     - TAP only
   * - ``dac_clk``
     - generated on port ``dac_clk`` from ``clk``
     - forwarded with the DAC bus
   * - ``clean_clk``
     - generated on port ``clean_clk`` from ``clk``
     - forwarded with the cleaned bus

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - What is timed
   * - ``func``
     - 0
     - 0
     - ``clk``, ``rx_clk``, ``jtag_tck``
     - function, with the BIST ports held off
   * - ``shift``
     - 1
     - 1
     - ``clk`` at the tester's rate with the receive domain on ``clk``, ``jtag_tck``
     - scan shift through eight chains
   * - ``capture``
     - 1
     - 0
     - as ``shift``
     - functional paths at the tester's rate
   * - ``bist``
     - 0
     - 0
     - as ``func``, with ``clk`` at the memory test's period
     - macros through their BIST ports under TAP control

The periods of every clock in each speed grade and mode are in section Speed grades.

Crossings use only these schemes: two-stage synchronizers for the SPI inputs, ``pps_in`` and every reset release; Gray-coded FIFO pointers with data words qualified by them; the BIST start as a level from ``jtag_tck``, and the BIST status as levels that are stable before they are read. Every crossing and asynchronous port is bounded by ``set_max_delay`` of one functional period of the speed grade, in every mode.

Clock gating
~~~~~~~~~~~~

A register group that loads less often than every cycle sits behind one clock gate at its root, so the tree below the gate stops with it. Every gate is the kit's ``sg13g2_slgcp_1`` behind ``plb_clock_gate``. A gate's enable is the group's load condition, and its test enable (the cell's ``SCE``) is ``scan_en`` for every gate. The RTL has 125 gates from release 2.0 on. Release 1.6 added the gate of the combiner's ``DAC_SCALE`` register (design review, row K1), which its layout made from two spare gates (section Metal-only changes). Release 2.0 adds a read gate in each of the four message memories and in the ramp table (section Memories), and its layout is built from the RTL, so each of the 125 is a gate of its own. Every gate is therefore open in shift. In capture ``scan_en`` is low, so each gate follows its own enable and a capture pulse clocks a gated register only where its load condition holds, as in operation. A capture test then sees the enable logic, provided that no enable comes from the TAP (``u_core.u_tap``, which is off the chains and held in reset in scan) or from a port. A trace of every gate's enable fan-in in release 1.4's final netlist found none that does. Where one gate serves several registers of different addresses, each register keeps its own write decode behind the gate. The table gives the gates by group, with the share of clock cycles in which each opens in the workload (``clk`` cycles, and ``rx_clk`` cycles for the receive FIFO), from sign-off's activity of release 1.4's run s16.

.. list-table::
   :header-rows: 1

   * - Gates (under ``u_core``)
     - Registers
     - Flops
     - Enable
     - Test enable
     - Open in the workload
   * - ``u_regs.g_channel[k].u_channel_gate`` (4)
     - channel registers of channel k
     - 188 each
     - a host write to channel k, taken at the edge that launches a Q word
     - ``scan_en``
     - 0
   * - ``u_regs.u_global_gate``
     - global registers
     - 172
     - a host write to a global register
     - ``scan_en``
     - 0
   * - ``u_regs.u_request_gate``, ``u_read_gate``, ``u_reply_gate``, ``u_window_gate``
     - bus request, read data, reply and memory window registers
     - 53, 82, 32, 9
     - a new bus request, a register access, a reply, a window access
     - ``scan_en``
     - 0.3% to 0.6%
   * - ``u_regs.u_repeat_gate``, ``u_drop_gate``
     - slip counters
     - 16 each
     - a slip below saturation, or a clear
     - ``scan_en``
     - 0
   * - ``u_spi.u_shift_gate``, ``u_address_gate``, ``u_data_gate``
     - SPI shift, address and data registers
     - 32, 16, 32
     - a synchronized ``spi_sclk`` edge that shifts, the end of the address, a write's end or a read's reply
     - ``scan_en``
     - 7.6%, 0.4%, 0.3%
   * - ``u_rx_if.g_entry[e].u_i_gate``, ``u_q_gate`` (16)
     - I and Q half of FIFO entry e
     - 12 each
     - the write of that half
     - ``scan_en``
     - 6.25% of ``rx_clk``
   * - ``u_rx_if.u_sample_gate``
     - receive sample
     - 24
     - a FIFO read that is not an underflow slip
     - ``scan_en``
     - 50%
   * - ``u_channel_k.u_fetch.u_setting_gate``, ``u_encoder.u_count_gate``, ``u_interleaver.u_index_gate`` (4 each)
     - code fetch's last word and memory select, encoder word count, interleaver fetch index
     - 11, 7, 10
     - a changed setting, a word read or run start, a symbol capture
     - ``scan_en``
     - 0 to 0.1%
   * - ``u_discipline.u_rise_gate``, ``u_error_gate``, ``u_term_gate``, ``u_reject_gate``, ``u_qualifier.u_count_gate``
     - pulse timing, phase error, PI terms, reject count, pulse width count
     - 35, 32, 64, 16, 16
     - a 1PPS rise, an accepted pulse with a valid epoch, a PI step or ``LOOP_INTEG`` write, a reject or clear, a pulse being counted
     - ``scan_en``
     - 0
   * - ``u_discipline.u_multiplier.u_round_gate``, ``u_pending_gate``, ``u_delta_gate``
     - multiplier operands and sum, pending deltas, delta outputs
     - 96, 168, 192
     - a round for a slot whose correction or increment may have changed, its result, the end of such a round
     - ``scan_en``
     - 0
   * - ``u_bist.u_status_gate``, ``u_collar.u_collar_gate`` of every memory (10)
     - memory test status, each memory's collar
     - 12, 23 to 27
     - a test's start and end, a collar's test from its start pulse to its first idle cycle
     - ``scan_en``
     - 0
   * - ``u_combiner.g_entry[k].u_entry_gate`` (4)
     - kept ramp table entry of channel k
     - 16 each
     - a ramp table read for channel k
     - ``scan_en``
     - 2.3% to 2.7%
   * - ``u_channel_k.u_msg.u_read_gate`` (4), ``u_combiner.u_ramp.u_read_gate``
     - registered read word and its mute bit, from release 2.0 on
     - 33, 17
     - a read in the cycle before
     - ``scan_en``
     - not measured

The channels' NCO outputs, chip, pulse, Gold and code fetch registers, the encoder's word and shift registers, the combiner's index, pending and active registers and the canceller's line, receive and tap registers had gates before release 1.4. Registers that step every cycle stay on the tree: the NCO phases, the encoder position, the loop's second, epoch and other counters, the multiplier's slot count, the receive capture registers and every synchronizer. In release 1.4's workload 3,974 of the 5,110 flops sit behind 119 gates.

A memory's functional enable and its write and read enables are high only in a cycle that writes or reads it, and its test port's enables only during its test. Each channel keeps the ramp table entry of its last read, so the table is read again only when the channel's envelope index changes, the host writes the table, or a memory test holds its port.

Test
----

All core flops outside the TAP are scan flops on eight chains, balanced within one flop and ordered by placement. Chain *i* starts at ``rx_data[i]`` on the west and ends at ``dac_data[i]`` on the south. Every chain starts on the core clock tree and takes its scan input through a latch (``scan_lockup_in_i``, ``sg13g2_dlhq_1``) that is open while ``clk`` is high and sits on the clock net of the chain's first flop. The tester drives each scan input within the first half of the period after a rising edge, so the bit passes the latch while it is open and is held from the falling edge on. Shift hold at the scan inputs therefore needs no delay cells, and the receive bus keeps its bound of one functional period into the chains. In shift and capture the timing reports show a setup slack of 0 ns into these latches, because a latch passes data while it is open and the path borrows time, while the path from each latch to its first flop keeps about 29 ns of slack. In ``func`` and ``bist`` the paths from the receive bus into the latches carry a crossing entry whose reason is that the latch's output reaches only a scan data input, which ``scan_en`` deselects outside shift.

A lockup latch (``sg13g2_dllrq_1``, open while the launching flop's clock is low) stands wherever a chain passes from one clock tree to another. On release 2.0's layout chain 0 has two. No chain ends on the first stage of a synchronizer. Every clock gate is open in shift and follows its own enable in capture (section Clock gating). The spare flops are on the chains as well (section Spare cells).

The memory test takes 10,240 cycles for the longest memory, plus the TAP traffic to start it and read it back (about 60 TCK cycles, or 600 core cycles), well under the 20,000 cycles allowed.

Floorplan
---------

The floorplan scripts and their derivations are in ``flow/``. The first estimate, from the planned cell count, is below. The synthesized cell area replaces it. Release 2.0 is a new implementation from the RTL on release 1.5's die, pad ring, macro placement and power grid, with the spare groups at 1.5's corners (section Spare cells), and it is built at the 125 MHz grade's periods (section Speed grades).

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - macros
     - 0.883 mm2
   * - halos of 40 um
     - 0.572 mm2
   * - cells (5,500 scan flops at 64 um2, 26,500 others at 11 um2, plus 15% for the tree and repair)
     - 0.74 mm2
   * - free area at 52% utilization
     - 1.42 mm2
   * - L-shaped core
     - 2.88 mm2
   * - core bounding box (the L is 15/16 of it)
     - 3.07 mm2, about 1.85 x 1.66 mm

Each side of the die adds 337.5 um to the core: the seal ring and its offset (70 um), the bond pad (70 um), the I/O cell (180 um) and the core ring margin (17.5 um). The die is then about 2.53 x 2.34 mm.

The core ring lies in that margin, 2.5 um from the core, with VSS inside and VDD outside. On the east and west sides it is on TopMetal1, two lines of 6 um with 2 um between them. On the north and south sides it is on TopMetal2, two lines of 5.0 um with 4 um between them, since the kit wants 5 um beside a TopMetal2 line wider than 5.0 um where two lines run side by side for over 50 um (rule TM2.bR), and the margin has no room for 5 um between lines of 6 um. Both end 16.5 um from the core. Sign-off's DRC does not report TM2.bR, and the kit's deck finds no marker even for two 6 um lines 2 um apart, so ``make drc-topmetal2`` checks the rule on the chip's GDS with the project's script, which first checks itself on cases drawn broken and met.

The trial synthesis of the whole RTL with three canceller taps (run r01) gave 35,190 logic cells, 520,906 um2 of cells and 4,735 registers. Allowing 15 um2 more for each scan flop and 15% for the tree and repair, 52% utilization of the free area then needs a core box of 1847.04 x 1602.72 um (held at the width that the macro columns and the delay buffer need; the height rounds up to whole rows). With the core's corner snapped to the site and row grid, the die outline is 2523 x 2281 um, 5,754,963 um2, and this outline is frozen with the RTL. The routed cells fill 52.9% of the free area (sign-off run s03 of release 1.0). ``flow/design.mk`` holds the derivation.

Spare cells
-----------

From release 1.5 on, the layout holds groups of spare cells, so that a later functional fix can be made in the metal layers alone (section Metal-only changes). A group holds one or two cells of each common function but the multiplexer, its own tie cells and a clock gate for its flop. Every input is tied inside the group, every output is open, and the flop is on a scan chain.

Release 1.6 took two flops and their groups' gates (groups 13 and 16, beside the combiner). On its layout the free flops and gates then lay up to 312 um and 316 um from a logic cell, and about 780 logic cells around the combiner were more than 200 um from a free flop or gate (the floorplan check on release 1.6's layout). Release 2.0 builds its layout anew from the RTL, in which ``DAC_SCALE`` has a register of its own, so all 67 groups are free again.

Sizing from the review fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are sized from the logic that the review fixes of releases 1.1 to 1.3 took in their ECO layouts (Pseudolite beacon generator: design review, rows F1 to H3). ``scripts/spare_counts.py`` compares each ECO's final netlist with that of the layout it started from, and counts the cells that the change placed. Buffers, delay cells, the repair's and the clock tree's cells, ties and fill are left out. A larger cell counts as the functions that it equals (an ``a22oi`` as an AND2 and an AOI21, a ``nor4`` as two NOR2 and an AND2), and each cell goes to the fix of the first register, macro or pad that it feeds. Where one unit took two fixes, the registers that the later fix's RTL drives decide. In the canceller, G4 takes the cells that feed the receive valid bits and the update strobe, and in the register block, H3 takes those that feed the ``REF_CH`` change strobe. The script's output is kept in ``runs/spare_counts.txt``. It also counts, in the synthesized netlists, every cell whose function the change altered, which runs far higher where synthesis rebuilt a sum (546 cells for G1 against the 5 that its ECO placed).

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells
     - Largest in one unit
     - INV
     - NAND2
     - NOR2
     - AND2
     - OR2
     - XOR2
     - XNOR2
     - AOI21
     - OAI21
     - Flop
     - Gate
   * - F1
     - 791
     - 219 (channel 3)
     - 169
     - 88
     - 93
     - 116
     - 39
     - 23
     - 22
     - 126
     - 67
     - 48
     - 0
   * - F2
     - 746
     - 194 (channel 2)
     - 115
     - 16
     - 178
     - 165
     - 124
     - 0
     - 0
     - 68
     - 80
     - 0
     - 0
   * - F3
     - 6
     - 6
     - 5
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - F4
     - 2
     - 2
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - G1
     - 5
     - 5
     - 2
     - 0
     - 0
     - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - G2
     - 43
     - 43
     - 3
     - 6
     - 17
     - 11
     - 2
     - 0
     - 0
     - 3
     - 0
     - 1
     - 0
   * - G4
     - 6
     - 6
     - 0
     - 0
     - 0
     - 6
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - H1
     - 413
     - 114 (channel 2)
     - 21
     - 54
     - 29
     - 84
     - 36
     - 0
     - 0
     - 61
     - 0
     - 124
     - 4
   * - H2
     - 1,081
     - 984 (register block)
     - 334
     - 241
     - 42
     - 131
     - 11
     - 0
     - 1
     - 180
     - 141
     - 0
     - 0
   * - H3
     - 19
     - 14 (discipline loop)
     - 5
     - 2
     - 1
     - 2
     - 2
     - 1
     - 1
     - 2
     - 2
     - 1
     - 0

No fix placed a buffer or a multiplexer. G3 changed no logic. The fixes fall into two kinds. F1, F2, H1 and H2 rebuilt a counter, a register bank or the register block's write path, and placed 100 to 1,000 cells in one unit. Spares at 1% to 3% of the logic cannot hold a change of that size near its unit, so such a fix needs an ECO with placement, as releases 1.1 and 1.3 were made. F3, F4, G1, G2, G4 and H3 placed 2 to 43 cells, and the spares are sized for them.

Group
~~~~~

.. list-table::
   :header-rows: 1

   * - Function
     - Kit cell
     - Per group
     - Reason
   * - inv
     - ``sg13g2_inv_1``
     - 2
     - the most common cell of every fix
   * - buf
     - ``sg13g2_buf_1``
     - 1
     - hold repair of a metal-only change, which can add no cell
   * - nor2
     - ``sg13g2_nor2_1``
     - 2
     - the most common gate of G2, the largest small fix, and of F2
   * - nand2, and2, or2
     - ``sg13g2_nand2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - the gates of the small fixes
   * - xor2, xnor2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - compares (H3, and F1's address compares)
   * - mux2
     - ``sg13g2_mux2_1``
     - 0
     - no fix placed one
   * - aoi21, oai21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - the enables of the small fixes, and a NAND2 or NOR2 where those run out
   * - flop
     - ``sg13g2_sdfrbp_1``
     - 1
     - G2 and H3 each added one flop
   * - gate
     - ``sg13g2_slgcp_1``
     - 1
     - clocks the group's flop

An AOI21 with ``A2`` on the tie-high net is a NOR2 and with ``B1`` tied low a NAND2, and an OAI21 with ``B1`` high is a NOR2 and with ``A2`` low a NAND2. The largest small fix, G2, placed 3 inverters, 6 NAND2, 17 NOR2, 11 AND2, 2 OR2, 3 AOI21 and a flop in the discipline loop. With OAI21 spares standing in for NOR2 and a NAND2 and an inverter for one AND2, it takes the spares of several groups round the discipline loop. Every other small fix fits in those of one to three groups, with an inverter made from a NAND2 or NOR2 where the inverters run out.

A group has 14 logic cells and 5 tie cells. The 25 inputs that are tied low take four ``sg13g2_tielo``, and the flop's ``RESET_B`` takes one ``sg13g2_tiehi``. The cells are packed into three rows, 21.60 um wide and 11.34 um high. Release 1.5's layout (run s17, the same layout as flow runs f29 and f30) holds 67 groups with 938 spare logic cells, which is 2.74% of its 34,277 logic cells from synthesis (sign-off's count, which leaves the spares out), and 335 tie cells. The groups take 16,168 um2 of cell area. Utilization of what the notch, macros and halos leave is 52.8% with the spares at detailed placement, and about 51.6% without them, since the groups take 1.2 points of the 1,310,575 um2 that global placement has free. Sign-off, which counts the routed layout's cells with the clock tree and hold repair, gives 53.3% with the spares, and 52.0% without them when their cell area is taken out (run f30; release 1.4 gave 52.7%).

Placement
~~~~~~~~~

``flow/spares.tcl`` places the groups after global placement and fixes them before detailed placement, which then places the logic around them. From release 2.0 on, it places the 67 groups at release 1.5's corners and under 1.5's names, so that each group keeps its place and name. ``scripts/spare_places.py`` writes these corners from 1.5's final layout into ``flow/spares_1.5.txt``, which the flow names in ``SPARE_PLACES``, and the script fails on a corner with no legal place. The lattice below is how 1.5's corners were found, and it is used only where no such file is named. Groups stand only on the rows of the L's standard-cell area, and the rows are cut out of every macro's halo, so no group is in a halo, the notch or the pad ring. Every standard cell must lie within 200 um Manhattan distance of a spare of each function.

A cell within a distance R of a group's center lies within R + e of each of the group's spares, where e is the group's half extent: 10.80 um + 5.67 um = 16.47 um from its center to its farthest corner. Detailed placement then moves the cell by up to d. On a square grid of pitch p, the farthest point lies p/2 + p/2 = p from a grid point, so p + e + d must stay below 200 um. The flow takes R = 178 um (``SPARE_COVER_UM``), which leaves 5.5 um for d. It places the groups on a square grid turned by 45 degrees, with lines of groups 178 um apart, groups 356 um apart along a line and every other line shifted by 178 um. Each group then reaches a square of 2 x 178 x 178 um2 turned by 45 degrees, so the grid needs half as many groups as an upright one of pitch 178 um. The flow tries eight origins of the grid and keeps the one that needs the fewest groups. A first layout with R = 172 um (run f25) gave 78 groups and a largest distance of 170.9 um, so the cells that decide the reach lie near the lattice's own limit and detailed placement's moves did not add to it.

A lattice point over a macro or the notch moves to the nearest place where the group fits. Where that leaves a cell out of reach, a group is added among the cells that are out of reach. Groups are denser where logic is denser: a group that serves more than twice the mean number of logic cells gets a second group beside it (``SPARE_DENSE``). On the layouts of runs f26, f27 and f29 every logic cell lies within 180.1 um (179.4 um in f29) of a spare of each function (floorplan check, placed and final).

Ties, outputs and flops
~~~~~~~~~~~~~~~~~~~~~~~

Every tied input is tied by a tie cell of its own group, and each tie cell drives at most 8 pins, so no tie net leaves its group or crosses the die. Outputs are left open.

The group's clock gate has ``GATE`` tied low, ``SCE`` on ``scan_en`` and ``CLK`` on the core clock, and its ``GCLK`` clocks the group's flop. The flop has ``D`` tied low, ``RESET_B`` tied high, and its ``SCE`` and ``SCD`` on the chains. In operation ``scan_en`` is low, the gate stays shut and the spare flop takes no clock power. In shift the gate opens and the flop shifts with its chain, and in capture it holds its bit. Repair is kept off the group's logic cells. The flop and the gate stay free, so that scan stitching, the clock tree and hold repair wire them as they wire every other flop and gate.

Names
~~~~~

Every spare instance is at the top level, and its name starts with ``spare_``. Groups are numbered from 00 with two digits (NN).

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - spare cell *i* of a function (the functions of the group table)
     - ``spare_gNN_<function><i>``, for example ``spare_g07_nand20``
   * - the group's clock gate
     - ``spare_gNN_gate0``
   * - tie cells
     - ``spare_gNN_tielo<i>``, ``spare_gNN_tiehi<i>``
   * - tie nets
     - ``spare_gNN_lo<i>``, ``spare_gNN_hi<i>``
   * - the gated clock of the group's flop
     - ``spare_gNN_gclk``

.. figure:: spares.png
   :width: 420
   :alt: Release 1.5's layout with every spare group marked

   Release 1.5's layout with every spare group marked (``make spares-picture`` from the final DEF of flow run f30, which is the layout of run f29 built again from the RTL).

Power
~~~~~

At the workload, at the typical corner, the spares take 0.140 mW by sign-off's power of every instance summed by unit (``make power-units`` on run f30): 1,273 spare and tie cells, and 28 buffers, inverters and delay cells of the flow's repair whose loads are spares (12 of them delay cells of hold repair, 0.015 mW). Almost all of it, 0.128 mW, is internal power at the clock pins of the 67 shut clock gates. The spare flops behind them take no clock power. The core clock tree also drives the 67 gates' clock pins, and its share for them is not split out of the tree's power (release 1.5's record compares the tree with release 1.4's). The core takes 22.359 mW in run f30, against 22.171 mW in release 1.4, under the goal of at most 31.8 mW.

Metal-only changes
------------------

From release 1.6 on, a functional change can be made in the metal layers alone on release 1.5's routed layout. No cell is added, removed, moved or resized, so the base layers, which hold the cells and the fill cells, stay as they are. ``make metal`` makes such a change in these steps.

1. Release 1.5's layout is rebuilt from its commit (``make base-layout-1.5``) and must match the sums of the build of its sign-off run s17.
2. The new RTL is synthesized with the flow's settings. ``scripts/metal_diff.py`` compares its netlist with 1.5's register by register. Every register and clock gate that the new RTL adds, and every input of an existing register whose function changed, must appear in the change table (``flow/metal_1.6.map``). No register may go. The script simulates both netlists from the same random words at every register output. It also checks that the changed inputs read the new registers exactly where they read the table's data sources.
3. ``flow/metal_change.tcl`` applies the table by query to a copy of 1.5's routed database (``5_route.odb``), as described below.
4. The flow writes the final views from the changed database, metal fill included. ``make chip-gds`` then adds the seal ring and the chip's own fill.

The change table is short. Each new register of the RTL names the spare flop that takes it and the register whose output it loads. Each new clock gate names the spare gates that stand in for it and the register that gives its enable. One line names the unit whose registers give the spare flops their reset, and one names the registers that read the new registers. For release 1.6 (design review, row K1) it takes two spare flops and the two gates that clock them:

.. list-table::
   :header-rows: 1

   * - RTL cell
     - Spare
     - Loads
     - Input
   * - ``u_core.u_combiner.dac_scale_q[0]``
     - ``spare_g13_flop0``
     - 3 cells of the shift, 152 um at most
     - ``u_core.u_regs.dac_scale_q[0]``
   * - ``u_core.u_combiner.dac_scale_q[1]``
     - ``spare_g16_flop0``
     - 4 cells of the shift, 164 um at most
     - ``u_core.u_regs.dac_scale_q[1]``
   * - ``u_core.u_combiner.u_scale_gate.u_gate``
     - ``spare_g13_gate0``, ``spare_g16_gate0``
     - its group's flop
     - ``u_core.u_regs.phase_q``

The script finds every pin that it moves by tracing the netlist. It never goes by a net's name. It walks the data source's output tree through buffers and inverters, and sorts each load by the registers that the load reaches. A load that reaches only the table's registers (here the combiner's ``dac_next_q``) moves to the spare flop's ``Q``, or to ``Q_N`` where the tree has inverted it. The spare's ``D`` takes the first net of true polarity whose loads all move, so the driver of that net now drives ``D`` alone. A load that reaches the table's registers and others as well stops the change, because it would need logic that a flop cannot give. A scan pin never moves. ``RESET_B`` leaves the group's tie-high net for the nearest reset net of the named unit that has room for a load. A gate's ``GATE`` leaves its tie-low net for the nearest net of true polarity in the enable register's tree that has room. Liberty's fanout limit of 8 bounds every net that gains a load. The spare named in the table must be free, with every input on its group's tie nets. No free spare of its function may lie nearer to the cells that it drives, and the farthest of those cells must lie within 200 um.

The data input is not held to that reach. In release 1.6 the source registers sit in the register block, about 1 mm from the combiner, and a long net with repeaters already carried each bit there. ``D`` joins that net where it arrives, 714 um and 461 um from its drivers, and the path has a whole cycle, with 7.5 ns of setup slack at the slow corner on release 1.6's layout (run f31).

Only the nets whose pins changed lose their wires. The router takes them incrementally (``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route``). A tie cell stays where it is and goes on driving its group's other tied pins. Antennas must be mended by the router's layer changes alone, because a diode is a cell, so the stage fails on any antenna violation. Hold could be repaired only with spare buffers, because no cell can be added. The stage fails if a cell is added, removed, moved or resized, fill cells included, and writes its moves into ``metal_changes.txt``. ``make metal-paths`` reports the timing through every moved pin before and after the change, and ``make metal-wires`` reports the rerouted wire by layer.

The change has its own sign-off configuration (``signoff/plb_metal.toml``) with the project's limits. Its ``files.synth`` is the new RTL's netlist, so equivalence proves the changed netlist against it, and the rtl check compares the layout with the new RTL. Its ``[frozen]`` table holds the result to release 1.5's final DEF, rebuilt from 1.5's commit. It keeps the base layers (the same cells in the same places, fill cells included), the ports, the pins, their order and the outline:

.. code-block:: toml

  [frozen]
  start = "build/base_1.5/tree/build/flow/results/ihp-sg13g2/plb_chip/base/6_final.def"
  keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

The spare gates' ``set_case_analysis`` (section Spare cells) applies only to gates whose ``GATE`` is still driven by a tie cell. It finds them from the net's driver, so the gates taken into use are timed from their enables. The own checks hold the changed layout as follows. The no-load check lists the spares still free and those in use. The floorplan check holds the free spares to 1.5's counts less those taken, and gives each function's reach over the free spares alone. The scan check holds the chains to 1.5's report, and the gate check holds every gate in use to a functional enable on ``GATE`` and ``scan_en`` on ``SCE``.

A change that needs more than the groups near its logic hold, a cell with a reach above 200 um, or logic shared with other registers is made as an ECO with placement instead.

Budgets
-------

The static drop is at most 2% of each rail at 1.25 times the workload's power, so the limit at the workload's own power is 2% / 1.25 = 1.6%. The workload runs all four channels pulsing continuously at full gain while the canceller adapts. Supply enters only at the core pads. Sign-off takes the power and the drop at each speed grade's own workload, so the 125 MHz grade's drop is the binding one.

A DAC or cleaned-bus register launches at the edge that also launches the forwarded clock, so both share the clock pad, the tree and an output pad of the same kind. The forwarded clock passes a kit delay cell ahead of its buffer, which puts its edges about 0.2 ns later at the fast corner, so that its rising edge comes after the point 2.5 ns behind ``clk`` at which a receive bus in step with the DAC bus changes, as the bus words do. The far device captures on the next edge, which leaves the data about 4.5 ns of setup margin at the slow corner at 100 MHz. Hold at the fast corner is short, because the pad's fall is faster than its rise and the clock is delayed, so delay is added on the data side. Hold repair gives each port more delay than its hold needs, and each 0.1 ns there costs about 0.25 ns of setup at the slow corner, so the routed repair steps the delay cells of each forwarded-bus port down while the port keeps 0.15 ns of hold at the fast corner (the DAC data bits 0.25 ns). It then keeps ``dac_iq``'s rise at least 0.08 ns ahead of every DAC data bit's rise at both corners, first by shortening ``dac_iq``'s delay and then by a delay cell ahead of a data pad, and the own check ``dac_order`` holds the final layout to 0.03 ns.

Speed grades
------------

Release 2.0 is one RTL and one layout signed off in two speed grades. The 100 MHz grade (configuration ``plb``) keeps the specification's limits, and the 125 MHz grade (configuration ``plb125``) has its own. A part of either grade is the same die, so everything that does not depend on the period is the same in both: the uncertainty of 0.3 ns for setup and 0.05 ns for hold, 5% OCV, the corners, the 8 pF loads, the IR limit, one complex sample every two cycles, the memory test's limit of 20,000 cycles, the cell count limit and the die outline.

Clocks by mode
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` at 100 MHz
     - ``clk`` at 125 MHz
     - ``rx_clk`` at 100 MHz
     - ``rx_clk`` at 125 MHz
   * - ``func``
     - 10 ns
     - 8 ns
     - 10 ns
     - 8 ns
   * - ``shift``, ``capture``
     - 40 ns
     - 40 ns
     - on ``clk``
     - on ``clk``
   * - ``bist``
     - 10 ns
     - 10 ns
     - 10 ns
     - 8 ns

``jtag_tck`` is 100 ns in every mode of both grades, and ``dac_clk`` and ``clean_clk`` are forwarded from ``clk``. ``rx_clk`` is asynchronous wherever it runs, and it follows the transmit rate because the canceller needs the same sample rate on both sides. Scan keeps the tester's 25 MHz in both grades.

The memory test runs at 10 ns in both grades. Each collar compares the 1024x32 macro's read data, which comes 7.25 to 7.55 ns after the clock at the slow corner, and reduces it within one cycle. An 8 ns cycle leaves 7.7 ns after the setup uncertainty, before OCV, the flop's setup and any wire, so at 125 MHz the test would fail good memories or miss faults. The memory test therefore needs ``clk`` at 100 MHz or below, and a board of the 125 MHz grade runs it from a 100 MHz clock.

Port budgets
~~~~~~~~~~~~

Each port budget keeps the specification's share of its clock's period. The outputs follow ``clk`` and the receive input follows ``rx_clk``, so in the memory test of the 125 MHz grade the outputs keep the shares of 10 ns while the receive input has 4.0 ns.

.. list-table::
   :header-rows: 1

   * - Budget
     - Share
     - 100 MHz
     - 125 MHz
     - 125 MHz, ``bist``
   * - DAC bus, output delay
     - 40% of ``clk``
     - 4.0 ns
     - 3.2 ns
     - 4.0 ns
   * - Receive input, input delay
     - 50% of ``rx_clk``
     - 5.0 ns
     - 4.0 ns
     - 4.0 ns
   * - Cleaned output, output delay
     - 45% of ``clk``
     - 4.5 ns
     - 3.6 ns
     - 4.5 ns
   * - ``pps_out``, output delay
     - 50% of ``clk``
     - 5.0 ns
     - 4.0 ns
     - 5.0 ns
   * - JTAG, input and output delay
     - fixed
     - 40 ns
     - 40 ns
     - 40 ns
   * - Tester in ``shift`` and ``capture``, input and output delay
     - 25% of ``clk``
     - 10 ns
     - 10 ns
     - not used
   * - Crossings and asynchronous ports, ``set_max_delay``
     - one functional period
     - 10 ns
     - 8 ns
     - 8 ns

Every crossing and asynchronous port is bounded by one functional period of the grade in every mode, so that the bits of a Gray pointer reach their synchronizer within one cycle of each other at the rate at which the chip operates.

The constraints take the core clock's period in the mode (``PERIOD``) and the grade's functional period (``FUNC_PERIOD``, the period of ``rx_clk`` and of every crossing bound) from the environment. Each sign-off configuration sets both for every mode in its mode variables, so one set of SDC files serves both grades.

What limits the clock
~~~~~~~~~~~~~~~~~~~~~

Release 1.6's RTL placed at 8 ns (run t03) showed every path that limits the clock. The code macro's read data leaves no room for a single-cycle code read or a collar compare at 125 MHz (section Clocks by mode). The 256-word macros give their data after 5.0 to 5.6 ns, which closes in one cycle only with the data registered before any logic. The other paths missed by 0.035 to 0.310 ns. Each group has its own change in release 2.0.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup slack at 8 ns (placed, slow corner)
     - Change in release 2.0
   * - Code reads
     - -0.998 ns
     - Two-cycle reads with a multicycle path of 2 (section Memories)
   * - Collar compares
     - -1.145 ns
     - False in ``func``, timed in ``bist`` at 10 ns (section Memories)
   * - Message and ramp reads
     - -0.310 ns
     - The word registered straight off ``A_DOUT`` (section Memories)
   * - Register fan-out (``u_regs.phase_q`` to the NCOs)
     - -0.151 ns
     - Each carrier and code NCO has its own copy of the sample phase, and the carrier phase is added as two 16-bit words with the carry a cycle late, giving the same phase values. The discipline loop has its own copy of ``SEC_CYCLES``, and each channel's register word has its own read register.
   * - Combiner sum
     - -0.077 ns
     - The four channel products summed in carry-save form, with the final add split at bit 21
   * - Canceller tap sum
     - -0.035 ns
     - The tap sum carry-saved with its last add in the replica's cycle, and the real error taken a cycle early
   * - Scan inputs
     - no setup miss, but shift hold missed by up to 1.060 ns once routed (design review, row S1)
     - Input latches in place of delay cells (section Test)

``CODE_LEN`` to ``A_ADDR`` kept +0.461 ns and needed no change. Every change keeps the cycle counts of release 1.6: every count visible at the pins, every register landing edge in the interface, the canceller's six-cycle loop and its latency, the workload's cycle count and the memory test's 10,630 cycles.

Timing of the layout
~~~~~~~~~~~~~~~~~~~~

The layout is built at the 125 MHz grade's periods, since each of its setup requirements is the tighter of the two, and sign-off then judges the one layout in both configurations. After the clock tree, the last buffer that the tree builder gives each memory's clock pins alone is taken out, and the pins move on ahead of one more buffer where its net keeps the fanout of 8, so a memory's clock comes up to about 0.3 ns earlier. The memory reads that the memory test times in one cycle are mostly the memory's 7.7 ns access, so repair can take little off them, and with the memory's clock 0.25 ns behind the registers that take the data they kept 0.84 ns at 10 ns. The layout's repair times the memory test mode beside shift and capture at 9.35 ns, 0.65 ns shorter than its period. The nets of the core reset tree are kept from repair after the clock tree, and the layout constraints leave out the tester's rst_n through the reset muxes' test inputs, so the delay that removal needs in the scan modes goes ahead of the muxes and not into the tree that the functional release takes. Hold repair pads the receive inputs for the scan modes in steps, so after each repair ahead of routing their delay cells step down while each input keeps 0.2 ns of hold at the fast corner in every mode. The routed repair extracts the layout as sign-off does and times the scan modes and the memory test beside the layout constraints. Routing its own buffers takes a few picoseconds off the worst hold ends, the memory inputs, so it keeps 0.13 ns of hold where the earlier repairs keep 0.1 ns. An own check times every path from the edge at which the core reset asserts, through the registers' clears, to the memories' functional pins in each grade (section Memories). Timing with the fill is checked once for each grade. An own check holds the ``spi_sclk`` synchronizer's window on the layout to the interface's (Pseudolite beacon generator: interface, section SPI frame). The window comes from delays alone, so it is the same in both grades.
