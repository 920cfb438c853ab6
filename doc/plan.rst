Pseudolite beacon generator: plan
=================================

The pseudolite beacon generator is a standalone ground-transmitter chip. It builds four ranging signals, sums them, and sends the sum as interleaved I/Q samples to an external DAC and upconverter. It also takes the samples of a co-located receiver, removes the transmitter's own leakage from them with an adaptive canceller, and passes the cleaned samples on. The chip is built in IHP SG13G2 with the kit's standard cells, SRAMs and I/O cells, and runs from one 100 MHz core clock. It is implemented flat, as one level named ``plb`` with top module ``plb_chip``, so no hierarchical timing script is needed.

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

The code memory read is the tightest path on the chip: the 1024x32 macro gives data 7.26 ns after its clock at the slow corner. Its outputs go straight into a register placed at the macro's pins, and each channel prefetches the next code word into a second register.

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

The code phase is φ(0) = 0 and φ(n+1) = φ(n) + ``CODE_INC`` + ``CODE_DELTA`` (mod 2^32). When that sum carries out of bit 31, the chip index advances at sample n+1. The chip index c starts at 0 and returns to 0 after ``CODE_LEN`` − 1. That return is a code epoch. Each epoch restarts both Gold registers.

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

Every setting adapts toward a positive or a negative coefficient. A coefficient moves by at most 2^(12 − ``MU_SHIFT``) LSBs a sample below 12 and by at most 1 LSB from 12 on, so learning a coefficient of c LSBs at those settings takes at least c samples. As a measure of convergence, from reset, with a transmit signal of about 1,000 LSBs (one channel at full gain, ``DAC_SCALE`` 1), a tap-0 coefficient of +0.03125 or −0.03125 (2,048 LSBs, with an imaginary part of −512 or +512 LSBs) is learned at ``MU_SHIFT`` 13 within 5,500 samples, after which every cleaned sample lies within ±3 LSB, and at ``MU_SHIFT`` 4 within 100 samples, after which every cleaned sample lies within ±12 LSB. The adaptation loop takes six core cycles: error and signs (1), coefficient update (2), products (3 and 4), sum of taps (5) and replica register (6). The replica for sample n therefore uses every update from samples up to n − 3 and none after. Updates happen only with ``CANCEL_EN`` and ``ADAPT`` both set and a receive sample present. The receive samples that the canceller holds when ``RX_RESET`` is set are dropped, so none of them updates a coefficient or reaches the cleaned bus. A sample whose error stage came before the write took effect completes its update. These are three or four samples, as Pseudolite beacon generator: interface, section Resets gives them. The tap line keeps the transmit samples that the dropped samples had taken in, so the first replicas after the FIFO has refilled use transmit samples from both sides of the reset, as around a slip.

``CANCEL_TAPS`` is 3. The first synthesis of the whole chip gave 35,190 logic cells with 3 taps, 38,133 with 4, 41,204 with 5 and 43,470 with 6 (buffers left out), so 3 taps come nearest the planned 32,000 cells. The record of that synthesis is in runs/.

Discipline loop
~~~~~~~~~~~~~~~

The loop compares the reference channel's code epochs (``REF_CH``) with the 1PPS input. The synchronized ``pps_in`` is qualified first:

* A pulse is valid when it stays high for ``PPS_MIN_WIDTH`` cycles. A shorter one sets ``PPS_SHORT`` and is ignored. The pulse's time is its rising edge.
* In acquisition (after reset), a valid pulse that follows a candidate pulse by ``SEC_CYCLES`` within ± ``PPS_WINDOW`` is accepted, and the loop locks. Any other valid pulse becomes the new candidate.
* In lock or holdover, a valid pulse within ± ``PPS_WINDOW`` of the expected second is accepted. Any other valid pulse is rejected: it sets ``PPS_OUTSIDE`` and counts in ``REJECT_COUNT``. If it follows the previous rejected pulse by ``SEC_CYCLES`` within the window, with no accepted pulse between them, it is accepted instead, and the window is centred on it. A steady 1PPS is therefore acquired again after any drift or stray pulse.
* If no pulse is accepted by the end of the window, the loop goes into holdover, sets ``PPS_MISSING`` and ``HOLDOVER``, and moves the expected second on by ``SEC_CYCLES``. An accepted pulse ends holdover.

Each accepted pulse sets the expected second to its time plus ``SEC_CYCLES``. Its phase error is the number of cycles t from the reference channel's last code epoch to the pulse, taken as t − ``EPOCH_CYCLES`` when t ≥ ``EPOCH_CYCLES`` / 2. With ``LOOP_EN`` = 1 each accepted pulse updates

  integ = sat32(integ − (err << ``KI_SHIFT``)),  corr = sat32(integ − (err << ``KP_SHIFT``))

In holdover and in acquisition the correction is the integral term alone, corr = integ, so a phase error at the last pulse does not become a lasting frequency error. With ``LOOP_EN`` = 0, corr = integ and pulses do not update it.

The phase error needs a reference epoch of the run in progress. The reference epoch is valid from the reference channel's first code epoch after ``RUN`` is set until ``RUN`` is cleared, both as the channels take ``RUN`` at a sample boundary. A write that changes ``REF_CH`` makes it not valid from the ``clk`` edge at which the new value takes effect until the new reference channel's first code epoch after that edge, so no pulse is measured against one channel's epoch while another is the reference. A write that leaves ``REF_CH`` as it was, such as one that changes only ``KP_SHIFT``, does not affect it. A pulse whose rising edge finds no valid reference epoch (``RUN`` = 0, a run that has not yet given its first reference epoch, or a new ``REF_CH`` whose channel has not yet given one) updates neither term, so integ and corr keep their values, and ``LOOP_ERR`` keeps the last measured error. It still counts as accepted for the window, the expected second, the local second and the lock state. A stopped run therefore leaves the loop locked and its correction unchanged, and the first pulse after the first epoch of the next run updates the loop as usual.

The correction is a fractional frequency offset in units of 2^-40. Every time it changes, one shared sequential multiplier scales it to each NCO's own increment: ``CARRIER_DELTA`` = (``CARRIER_INC`` · corr) >>> 40 and ``CODE_DELTA`` = (``CODE_INC`` · corr) >>> 40, with the increments unsigned. All eight deltas take effect together, within 400 cycles of the change. A channel on a slower code therefore gets a proportionally smaller correction.

``pps_out`` is high for the first ``PPS_OUT_WIDTH`` cycles of each local second. The local second restarts at each accepted pulse's rising edge and runs on freely by ``SEC_CYCLES`` in holdover. In acquisition ``pps_out`` is low.

Memory test
~~~~~~~~~~~

The BIST engine runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), ten operations a word with all-zero and all-one words, on all ten memories at once. Each collar runs its own address sequence and compares its own read data. The 1024-word memories take 10,240 cycles, the 256-word ones 2,560, and the two-port memory 2,560 through port A and then 2,560 through port B.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - pad ``clk``
     - 10 ns (40 ns in scan)
     - all core logic, SRAMs, BIST
   * - ``rx_clk``
     - pad ``rx_clk``
     - 10 ns, asynchronous
     - receive capture and FIFO write side; in test mode the domain runs on ``clk``
   * - ``jtag_tck``
     - pad ``jtag_tck``
     - 100 ns, asynchronous
     - TAP only
   * - ``dac_clk``
     - generated on port ``dac_clk`` from ``clk``
     - 10 ns
     - forwarded with the DAC bus
   * - ``clean_clk``
     - generated on port ``clean_clk`` from ``clk``
     - 10 ns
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
     - ``clk`` 10 ns, ``rx_clk`` 10 ns, ``jtag_tck`` 100 ns
     - function, with the BIST ports held off
   * - ``shift``
     - 1
     - 1
     - ``clk`` 40 ns with the receive domain on ``clk``, ``jtag_tck`` 100 ns
     - scan shift through eight chains
   * - ``capture``
     - 1
     - 0
     - as ``shift``
     - functional paths at the tester's rate
   * - ``bist``
     - 0
     - 0
     - as ``func``
     - macros through their BIST ports under TAP control

Crossings use only these schemes: two-stage synchronizers for the SPI inputs, ``pps_in`` and every reset release; Gray-coded FIFO pointers with data words qualified by them; the BIST start as a level from ``jtag_tck``, and the BIST status as levels that are stable before they are read. Every crossing and asynchronous port is bounded by ``set_max_delay`` of at most 10 ns.

Clock gating
~~~~~~~~~~~~

A register group that loads less often than every cycle sits behind one clock gate at its root, so the tree below the gate stops with it. Every gate is the kit's ``sg13g2_slgcp_1`` behind ``plb_clock_gate``. A gate's enable is the group's load condition, and its test enable (the cell's ``SCE``) is ``scan_en`` for all 119 gates. Every gate is therefore open in shift. In capture ``scan_en`` is low, so each gate follows its own enable and a capture pulse clocks a gated register only where its load condition holds, as in operation. A capture test then sees the enable logic, provided that no enable comes from the TAP (``u_core.u_tap``, which is off the chains and held in reset in scan) or from a port. A trace of every gate's enable fan-in in release 1.4's final netlist found none that does. Where one gate serves several registers of different addresses, each register keeps its own write decode behind the gate. The table gives the gates by group, with the share of clock cycles in which each opens in the workload (``clk`` cycles, and ``rx_clk`` cycles for the receive FIFO), from sign-off's activity of release 1.4's run s16.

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

The channels' NCO outputs, chip, pulse, Gold and code fetch registers, the encoder's word and shift registers, the combiner's index, pending and active registers and the canceller's line, receive and tap registers had gates before release 1.4. Registers that step every cycle stay on the tree: the NCO phases, the encoder position, the loop's second, epoch and other counters, the multiplier's slot count, the receive capture registers and every synchronizer. In the workload 3,974 of the 5,110 flops sit behind 119 gates.

A memory's functional enable and its write and read enables are high only in a cycle that writes or reads it, and its test port's enables only during its test. Each channel keeps the ramp table entry of its last read, so the table is read again only when the channel's envelope index changes, the host writes the table, or a memory test holds its port.

Test
----

All core flops outside the TAP are scan flops on eight chains, balanced within one flop and ordered by placement. Chain *i* starts at ``rx_data[i]`` on the west and ends at ``dac_data[i]`` on the south. A lockup latch stands wherever a chain passes from the receive tree to the core tree, or between branches of the core tree where shift hold cannot be closed. No chain ends on the first stage of a synchronizer. Every clock gate is open in shift and follows its own enable in capture (section Clock gating).

The memory test takes 10,240 cycles for the longest memory, plus the TAP traffic to start it and read it back (about 60 TCK cycles, or 600 core cycles), well under the 20,000 cycles allowed.

Floorplan
---------

The floorplan scripts and their derivations are in ``flow/``. The first estimate, from the planned cell count, is below. The synthesized cell area replaces it.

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

The trial synthesis of the whole RTL with three canceller taps (run r01) gave 35,190 logic cells, 520,906 um2 of cells and 4,735 registers. Allowing 15 um2 more for each scan flop and 15% for the tree and repair, 52% utilization of the free area then needs a core box of 1847.04 x 1602.72 um (held at the width that the macro columns and the delay buffer need; the height rounds up to whole rows). With the core's corner snapped to the site and row grid, the die outline is 2523 x 2281 um, 5,754,963 um2, and this outline is frozen with the RTL. The routed cells fill 52.9% of the free area (sign-off run s03 of release 1.0). ``flow/design.mk`` holds the derivation.

Budgets
-------

The static drop is at most 2% of each rail at 1.25 times the workload's power, so the limit at the workload's own power is 2% / 1.25 = 1.6%. The workload runs all four channels pulsing continuously at full gain while the canceller adapts. Supply enters only at the core pads.

A DAC or cleaned-bus register launches at the edge that also launches the forwarded clock, so both share the clock pad, the tree and an output pad of the same kind. The far device captures on the next edge, which leaves the data about 4.5 ns of setup margin at the slow corner. Hold at the fast corner is about 0.5 ns short, because the pad's fall is faster than its rise, so delay is added on the data side.
