Pseudolite beacon generator: design review
==========================================

The plan was read against the requirements, and concrete cases were worked through it step by step. A second set of cases came from a later reading of the plan (rows Q1 to Q4, named S1 to S4 before release 2.0). The F rows are faults found in release 1.0 after its sign-off and fixed in release 1.1. The G rows are faults found in release 1.1 after its sign-off and fixed in release 1.2, the H rows faults found in release 1.2 after its sign-off and fixed in release 1.3, the I rows faults found in release 1.3 after its sign-off and dealt with in release 1.4, and the J rows faults found in release 1.4 after its sign-off and fixed in release 1.5. The K rows come from a reading of release 1.5's RTL after its sign-off. K1 is fixed in release 1.6, K2 and K3 correct the interface and leave the RTL as it is, and K4 is a hazard that the RTL was shown to avoid. The S rows come from reading the plan against the budgets of the 125 MHz speed grade, and release 2.0 deals with them. The T rows are faults found in release 2.0 after its sign-off and fixed in release 2.1, the U rows faults found in releases 2.2 and 2.3 after their sign-off and fixed in releases 2.3 (U1, U2) and 2.4 (U3), and the V rows faults found in release 2.4 after its sign-off and fixed in release 2.5. Each row gives the failing case, its severity, the fix now in the plan, and the test or run that covers it. Testbench runs are named by their ``+test=`` argument (Pseudolite beacon generator: testbench).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four channels pulsing at full gain took every ramp-table cycle, so an SPI access to the ramp window never got a cycle and the table could not be loaded.
     - high
     - Eight-cycle ramp frame (ch0, host, ch1, host, ch2, host, ch3, host). A host access waits at most one cycle.
     - ``workload`` reads and writes the ramp window while all four channels pulse; bound stated in the interface, section Shared resources.
   * - R2
     - The mode table left ``rx_clk`` out of ``bist`` and ``jtag_tck`` out of ``shift`` and ``capture``, leaving flops unclocked and ports without delays.
     - high
     - Every mode's SDC defines every clock that the mode runs.
     - ``signoff run --early`` in all four modes in CI; the whole sign-off run.
   * - R3
     - With ``jtag_trst_n`` floating and TCK idle, the TAP's BIST bit could power up at 1, and every ``rst_n`` release then ran March C-, clearing the memories.
     - high
     - ``rst_n`` also clears BIST_CTRL, and the engine starts only on a rising start level seen after its own reset. Boards hold ``jtag_trst_n`` low when JTAG is unused.
     - ``resets`` sets BIST_CTRL, pulses ``rst_n`` and checks that the memories keep their contents; integration notes.
   * - R4
     - The die allowed 275 um a side for the ring, where the seal ring, bond pad, I/O cell and margin take 337.5 um, pushing utilization to 70%.
     - high
     - Die is the core plus 337.5 um a side. Only supplies or fillers face the notch.
     - Floorplan check script in CI (free-area utilization, pad sides, notch).
   * - R5
     - The first macro table did not fit the L: the channel bands were too small, the delay buffer was wider than the east arm, and the kit's SRAMs failed global route with 20 um halos.
     - high
     - 40 um halos, a 3.07 mm2 core box, macro positions that fit the L, a logic column between the channel columns, bands sized from the first synthesis.
     - First placement with the floorplan check and the global-route congestion map, recorded in runs/.
   * - R6
     - With a 100 ppm receive-clock offset the FIFO slipped every 200 us, and each slip moved the receive stream against the delay buffer until the leakage left the tap window.
     - medium
     - The canceller's read lag follows the FIFO occupancy (see S1). The chip tolerates at least 100 ppm.
     - ``slips`` with an offset receive clock forcing slips both ways, checking the residual.
   * - R7
     - At a delay of 0 both delay-buffer ports addressed one word on one edge. The macro has no conflict handling and its model hides it.
     - medium
     - Port A writes in the first cycle of a sample and port B reads in the second.
     - Assertion in ``plb_sram_delay``; ``delays`` at lags 0, 1 and 255 against the model.
   * - R8
     - A glitch on ``pps_in`` passed the synchronizer and stepped the NCOs; a missing pulse was unspecified.
     - medium
     - Minimum width and acceptance window; a missing pulse starts holdover with a status bit and ``irq``.
     - ``pps`` with a short, an early and a missing pulse.
   * - R9
     - The SRAMs' Liberty times read data from ``A_CLK`` only, so a BIST read clocked by ``A_BIST_CLK`` alone went untimed; the datasheet forbids access around a change of ``A_BIST_EN``.
     - medium
     - Functional and BIST clock pins share one net; the wrapper idles the macro around each change.
     - Sign-off slack in ``bist`` mode; ``bist`` run on the routed netlist.
   * - R10
     - The output pads' Liberty capacitance limits lie below the 8 pF board load, a 4 mA pad takes 7.3 ns into 8 pF, and DAC and cleaned-bus hold is about 0.5 ns short at the fast corner.
     - medium
     - 16 mA or 30 mA pads, each pad's outside pin held to its tables' range, delay on the data side of the forwarded buses.
     - Sign-off electrical and slack checks at the slow and fast corners.
   * - Q1
     - Shortening the lag by one at every drop, and never restoring it, lost cancellation after four drops at a 100 ppm offset, and the fill from four to eight entries was not allowed for.
     - high
     - The lag is ``DELAY`` plus the occupancy after the sample is taken, less 3, with no running sum of slips.
     - ``slips`` with leakage generated from transmit time through hundreds of slips.
   * - Q2
     - With no reacquisition rule, a drift during holdover or a stray first pulse put every later pulse outside the window, for good.
     - high
     - Acquisition needs two pulses one second apart. In lock, two rejected pulses one second apart recentre the window.
     - ``pps`` with a stray first pulse and a drift beyond the window.
   * - Q3
     - One correction word added to every NCO gave a channel at a tenth of the reference's code rate ten times its correction.
     - high
     - The correction is a fractional frequency offset, scaled to each NCO's own increment by a shared multiplier.
     - ``scaling`` with two channels at different code rates and carriers.
   * - Q4
     - Holding the whole last correction in holdover kept the proportional term, which turned a 200 ns phase error into a lasting frequency error.
     - medium
     - Holdover keeps the integral term alone.
     - ``pps`` with a long holdover that starts with a nonzero phase error.
   * - F1
     - With a memory code of 320 chips on channel 0 (``CODE_INC`` ``0x40000000``, ten different words), a write of ``CODE_LEN`` = 200 in word 5 made word 7 lead the next epoch. The fetch kept a word index of its own, which wrapped only when it equalled the new last word and so ran on to 511, and the code stayed a word behind. Lengthening from 200 to 310 in word 5 left the code three words out, and a change of ``MEM_SEL`` kept up to 64 chips of the old code.
     - high
     - The word fetched follows the chip index and ``MEM_SEL``. A change of ``MEM_SEL`` or of the code's last word reads both words in hand again, so the new code holds from sample *n* + 3 (interface, section Channel writes during a run).
     - ``channels``
   * - F2
     - A length register written below its running count (``SLOT_LEN``, ``SYM_EPOCHS``, ``MSG_WORDS``, ``CODE_LEN``) let the counter run on to its wrap, because each count ended only on equality with the length. A ``CODE_LEN`` of 200 written at chip 250 let the chip index run on to 16,383 and through 0, and the epoch ended only at chip 199.
     - medium
     - Each count ends when its next value reaches or passes the length, so a count at or past a new length returns to 0 at its next step (interface, section Channel writes during a run).
     - ``lengths``
   * - F3
     - With ``PPS_MIN_WIDTH`` 0 or 1, a pulse whose synchronized rising edge fell in the last cycle of the window was accepted and declared missing in the same cycle. ``STATUS`` showed ``PPS_MISSING``, ``irq`` rose and the loop updated anyway, because the qualifier took widths below 2 as 2 while the missing point took 0 as 1.
     - medium
     - The missing point takes widths below 2 as 2, as the qualifier does. A pulse up to +``PPS_WINDOW`` is accepted with ``PPS_MISSING`` 0, and one at +``PPS_WINDOW`` + 1 gives ``PPS_OUTSIDE`` and ``PPS_MISSING``.
     - ``pps``
   * - F4
     - ``spi_miso`` held the last data bit for 2 to 3 core cycles after ``spi_cs_n`` rose, while the interface has it low whenever ``spi_cs_n`` is high. The MISO register was cleared only once the rise had passed the chip select synchronizer.
     - low
     - The MISO register is gated with ``spi_cs_n`` from its pad, ahead of the synchronizer, so the pin goes low with the rise and without a clock. No test mode uses ``spi_cs_n``, and scan still observes the MISO register through its chain.
     - ``spi``
   * - G1
     - From reset with ``ADAPT`` set, ``MU_SHIFT`` 13 and a positive real leakage on tap 0, the coefficient never rose above 0. Each tap completed the negation of the shifted term for a negative error only where the shift had dropped no bits, so the step was floor(s · g / 2^m), with s the error's sign, g the sum or difference of I and Q and m the ``MU_SHIFT``. That is 0 or −1 whenever \|g\| < 2^m. At 13 to 15 a coefficient could only fall, and at every setting each update carried a bias of −1/2 LSB.
     - high
     - The shift comes first, and the error's sign is then applied as an exact two's complement negation, so the step for a negative error is the opposite of the step for a positive one. The dropped-bit flags are gone. The plan gives the step resolution at each ``MU_SHIFT`` (plan, section Canceller).
     - ``cancel_step``
   * - G2
     - Locked with ``LOOP_EN`` = 1, the channels stopped (``RUN`` = 0, as for the memory test) for a second or more. The count since the reference epoch ran on while stopped, and every accepted pulse updated both terms from it, so ``LOOP_INTEG`` saturated and ``LOOP_CORR`` went to full scale. A shorter stop still upset every restart, because a pulse accepted before the new run's first epoch measured from the last epoch of the run before.
     - high
     - The reference epoch is valid from the reference channel's first code epoch after ``RUN`` is set until ``RUN`` is cleared. A pulse whose rising edge finds no valid reference epoch updates neither term. It still counts as accepted for the window, the expected second, the local second and the lock state (plan, section Discipline loop).
     - ``pps``
   * - G3
     - ``DELAY`` = 255 with ``rx_clk`` faster than ``clk``. The FIFO runs high, a(n) reaches 4, and the lag of 256 wraps to 0 in the buffer's 8-bit address. Each receive sample was paired with the newest transmit sample instead of the one 256 samples older, the echo was not cancelled, and ``ADAPT`` trained the coefficients on that pairing. The plan had allowed echoes of up to 250 samples.
     - medium
     - No change to the RTL, because the 256-word buffer cannot hold a lag of 256. The usable range is ``DELAY`` 5 to 254, which cancels echoes of 0 to 249 samples, and the plan and the interface describe what 255 does (plan, section Canceller).
     - ``delays``
   * - G4
     - ``RX_RESET`` set in mid-run with ``CANCEL_EN`` and ``ADAPT``. The receive samples already in the canceller went on to update the coefficients after the write and reached the cleaned bus. The tap line had stopped with the receive stream, so two of those updates paired their error with the wrong transmit sample.
     - low
     - The core-side ``RX_RESET`` level reaches the canceller and clears the valid bits of its receive pipeline. The receive samples that the canceller holds when ``RX_RESET`` is set are dropped, so none of them updates a coefficient or reaches the cleaned bus (interface, section Resets).
     - ``resets``
   * - H1
     - Channel 0 with ``MSG_EN`` = 1 and ``MSG_CFG`` = ``0x0800`` (base 0, 8 words), then ``MSG_CFG`` = ``0x0840`` (base 64, 8 words) arriving at encoder position 128 of block 1. The encoder read the message memory at every bit from the live ``MSG_BASE`` plus its word count, so bits 128 to 143 of block 1 came from bits 31 to 16 of word 4 and bits 144 to 159 from bits 15 to 0 of word 68. An SPI write to the word in encoding mixed its halves in the same way, and the interface gave no outcome for it.
     - medium
     - The encoder reads each word once, at its first bit, into a word register, and the word count steps right after that read with the ``MSG_WORDS`` in force at it, so a shortened length ends the pass as in release 1.2. The interface gives the sample of each read, which ``MSG_BASE`` and ``MSG_WORDS`` govern it, and which word an SPI write to the word in encoding sends. The message memory now serves 260 reads an interleaver block instead of 384 (4 message words instead of 128, and 256 symbols), besides the 8 symbol writes.
     - ``lengths``, cases ``message_switch`` and ``message_write``
   * - H2
     - ``CH_CTRL`` written from ``ENABLE`` 1 to 0 in a run, the last data bit taken at the edge that launches the I word of sample m. The interface gives n = m + 4, and the lengths follow it, but sample m + 4 still carried the channel and m + 5 was the first at zero. A channel register changed at the fifth edge of its write in either cycle of a sample, while ``ENABLE``, the sign (``CODE_SRC``, ``MSG_EN``), ``GOLD_TAPS`` and ``CARRIER_INC`` were taken in the second cycle of a sample, the lengths in the first cycle of the next and ``CODE_INC`` in the first cycle of the sample itself. ``CODE_INC`` was always one sample late, and in the case that the interface calls exact these fields gave m + 6 for one of the two edges.
     - medium
     - Channel registers change only at the edge that ends the first cycle of a sample, at the fourth or fifth edge of the write, and the code NCO adds ``CODE_INC`` in the second cycle, with the carrier NCO. Every field is in force from the sample that the table gives, and the interface says how each field acts from that sample, with ``GAIN``, ``RAMP_STEP`` and ``HOP_SEED`` taken per frame or per run (interface, section Channel writes during a run).
     - ``field_timing``
   * - H3
     - Locked with ``LOOP_EN`` = 1 and ``REF_CH`` = 0, ``REF_CH`` written to 1 during a run just after an epoch of channel 1, with the next 1PPS pulse before channel 1's next epoch. The count since the reference epoch ran on from channel 0's last epoch, so the pulse was measured against channel 0 and updated ``LOOP_ERR`` and both terms with an error of thousands of cycles.
     - medium
     - A write that changes ``REF_CH`` clears the reference epoch at the edge at which the new value takes effect, and it is valid again from the new channel's first code epoch. A pulse without a valid reference epoch is accepted but leaves ``LOOP_ERR``, ``LOOP_INTEG`` and ``LOOP_CORR`` as they are, as at a restart. A write of the same ``REF_CH`` changes nothing (plan, section Discipline loop).
     - ``pps``
   * - I1
     - ``HOP_SEED`` written after ``RUN``, with its register change on the edge that ends the first cycle of sample 0. The hopping register loads ``HOP_SEED`` in every first cycle until the run starts and no longer at that edge, so the write was lost, while the interface had the register take ``HOP_SEED`` at sample 0. In the same way a ``MSG_CFG`` change between ``RUN`` and sample 0 governed each of block 0's word reads from its own read on. The interface left the times of those reads open, and the model takes the registers as they stand at sample 0.
     - low
     - No change to the RTL. The interface has ``HOP_SEED`` written before ``RUN``, and each read of block 0's words uses the ``MSG_CFG`` in force at that read (interface, section Channel writes during a run). The model refuses a ``HOP_SEED`` write in force from sample 0 or earlier and a ``MSG_CFG`` change in force before sample 0.
     - Documentation change alone, with no testbench run, because the testbench is held for release 1.4. The model's self-checks see both refusals.
   * - J1
     - A capture cycle of release 1.4 with ``test_mode`` high and ``scan_en`` low. Every clock gate's test enable was ``scan_en`` or ``test_mode``, so all 119 gates were open in capture and every gated register loaded whatever its enable. A fault in logic that only a gate's enable uses (the write decode of a channel register gate stuck at 1 or 0, say) changed no captured bit, so capture tested none of the 119 enables, where release 1.3's 53 gates had followed their enables in capture.
     - low
     - Every gate's test enable is ``scan_en`` alone, so each gate is open in shift and follows its own enable in capture. A trace of every enable's fan-in in release 1.4's final netlist found none from the TAP or a port, so no gate keeps ``test_mode``. Functional and memory-test behaviour at the pins is unchanged (plan, section Clock gating).
     - The capture test of the routed netlist, ``make capture-sim``: it fails on release 1.4's routed netlist, where 1,943 flops behind shut gates take their D, and passes on release 1.3's, on the trial layouts of flow runs f24 and f27 and on release 1.5's (run s17's build), each without delays and with the slow and fast SDF (run record Capture simulation of the routed netlist).
   * - K1
     - ``DAC_SCALE`` written during a run. The combiner shifted each DAC word by ``DAC_SCALE`` as it stood when the word was formed, and the register changes at the fifth ``clk`` edge of its write, which can fall between the I and Q words of one sample. That sample then left with its two words scaled by different values.
     - low
     - The combiner takes ``DAC_SCALE`` into a register of its own once per sample period, so the I and Q words of every sample are scaled by one value.
     - ``dac_scale`` of the increment bench (``plb_increment_tb``), with 24 writes of ``DAC_SCALE`` during a run, each change between two of the values 0 to 3 taken at an I word and at a Q word. It fails on release 1.5's RTL and routed netlist, and passes on release 1.6's RTL and on its routed netlist with no delay and with the slow and fast SDF (``make scale-sim``).
   * - K2
     - A scan of 1 into BIST_CTRL that has reached Exit1-DR when ``rst_n`` rises and leaves Update-DR at the second rising ``jtag_tck`` edge after it. BIST_CTRL's reset is released through two flops on ``jtag_tck``, while ``rst_n`` leaves the rest of the TAP as it was, so the update was lost: ``START`` stayed 0, no test started and ``DONE`` never came. The interface gave no rule for it.
     - low
     - No change to the RTL. The interface gives the rule: counting the rising ``jtag_tck`` edges after ``rst_n`` rises, BIST_CTRL takes an update from the third edge on, an update at the first or second is lost, and an edge within 10 ns of the rise may or may not count (interface, section Resets).
     - ``start_after_reset`` of the timing bench (``plb_timing_tb``): a scan parked in Update-DR, Exit1-DR or Pause-DR while ``rst_n`` is low, so that it leaves Update-DR at edge 1 to 5. At edges 1 and 2, ``START`` reads 0, a window read shows that no test runs, ``DONE`` stays 0, and a later write of 1 starts a test that passes. At edges 3 to 5 the test starts and passes.
   * - K3
     - Writes of the canceller coefficients, ``LOOP_INTEG`` and ``REJECT_COUNT``. The interface had every register hold a write from the fifth ``clk`` edge of its write. These registers are written from strobes that the register map sets at the fifth edge, so they change at the sixth, with ``LOOP_CORR``, and a write meets an LMS update, a loop update or a rejected pulse one edge later than the interface gave.
     - low
     - No change to the RTL. The interface gives the edge of each group in a table: the fifth for the global registers and the clearing of ``STATUS`` and ``SLIP_COUNT``, the sixth for the coefficients, ``LOOP_INTEG`` and the clearing of ``REJECT_COUNT``, and the fourth or fifth for channel registers (interface, section SPI frame). No placement of the second and third benches rests on the fifth edge. The main bench's ``scaling`` run samples a delta 399 edges after a ``LOOP_INTEG`` write lands, while the delta is in force 257 edges after it, so that run passes as before.
     - ``register_landing`` of the timing bench: every writable global register, both clearing writes, ``LOOP_INTEG``, all six coefficient parts and a channel register at both placements, each measured at the clock gate of its register, and ``IRQ_EN`` and the ``STATUS`` clearing at the ``irq`` pin.
   * - K4
     - ``rst_n`` during the memory test. It clears every collar's test enable at once, without the idle cycle that the memory macro's documentation asks for on each side of a change of ``A_BIST_EN`` or ``B_BIST_EN``.
     - low
     - No change to the RTL. The same reset clears every functional requester and holds it until its release has passed the core's synchronizer, so the first functional access comes at the third ``clk`` edge after ``rst_n`` rises at the earliest, more than ten edges after the enables fall. Only the cycle before the fall can hold a test access, which a reset without warning cannot avoid, and the cut test is lost anyway (plan, section Memories). The interface says that the memories must be loaded again after such a reset (section Resets).
     - ``bist_reset`` of the timing bench, with checks bound to every port of every macro that fail on an access through either port in the cycle after its BIST enable changes, and in the cycle before a change that ``rst_n`` did not make. Five tests are cut by ``rst_n`` from 4 to 9,500 cycles in, each followed by window writes and reads from the first frame allowed and a run of channel 0 compared with a run before any test, and a last test passes. The earliest functional access after a cut came 15 edges after the fall, a delay buffer write.
   * - S1
     - Scan inputs at 125 MHz. The scan chains take their inputs from ``rx_data[7:0]``, which in ``func`` is an asynchronous input bounded by one functional period. Release 1.6's worst ``func`` path was ``rx_data[6]`` into a chain's first flop against the 10 ns bound (+0.647 ns), and it carried about 3.1 ns of delay cells that met shift hold against the tester's input delay of 0 ns. At 8 ns the bound leaves no room for them: release 1.6's RTL routed at 8 ns (run f34) kept the bound and missed shift hold at the scan inputs by up to 1.060 ns.
     - high
     - Each chain takes its scan input through a latch that is open while ``clk`` is high (``scan_lockup_in_N``, ``sg13g2_dlhq_1``), on the clock net of the chain's first flop, and every chain starts on the core's clock tree. A tester's bit that changes after a rising edge passes the latch only once it opens at that edge, so shift hold is met by the latch and no delay cell is needed. The bound on every asynchronous input stays, and the paths into the latches have a crossing entry of their own.
     - Sign-off's ``func`` timing of every scan input at 8 ns and 10 ns (the flow's final timing writes each input's slack into its latch and into the functional registers); ``check-scan``, which fails on a chain without its input latch, a latch on another clock net or a delay cell on a scan input; ``scan-sim`` and ``capture-sim`` through the latches with no delay and with slow and fast SDF, with a planted fault that takes a latch out.
   * - S2
     - Code reads at 125 MHz. The 1024x32 code macro gives read data 7.25 to 7.55 ns after its clock at the slow corner, so a code read cannot close in one 8 ns cycle. With the read spread over two cycles and the fetch unchanged, every memory-code run starts with a stale word (``prime`` reads word 0 and the reload two cycles later takes the old prefetch register), the same happens at each ``MEM_SEL`` or ``CODE_LEN`` refetch, and with ``CODE_LEN`` = 33 at the largest ``CODE_INC`` chips 0 to 31 come from word 1.
     - high
     - Every code read is launched at the edge that ends the first cycle of a sample, nothing accesses the macro at the next edge, and the fetch takes the data at the second edge. When a word is needed one sample after its read (run start, a refetch, a one-chip last word) the fetch loads the current word straight from the macro's output. The prefetch and host reply registers take the data at the second edge too. The code reads carry a multicycle path of two periods in ``func``, and the code memory wrapper asserts that no access follows a read at the next edge. The host's code window waits at most 5 cycles for a pair of free cycles (interface, section Shared resources).
     - Second-bench runs ``code_start``, ``code_mem_sel`` and ``code_short_word`` against the model, with each code macro's output hidden from the first edge after every read (``tb/plb_code_read_delay.sv``); they fail on release 1.6's fetch and pass on release 2.0's, and sign-off plants release 1.6's fetch as a fault that ``make code-runs``, which makes these three runs, must fail. The wrapper's assertion ``read_gap`` is active in every run of every bench.
   * - S3
     - BIST collar compares at 125 MHz. Each collar compares ``A_DOUT`` in the cycle of the read, which cannot close at 8 ns. Holding the collars' clock gates shut by case analysis in ``func`` would leave their registers launching nothing, so the loads of ``mute_q``, ``functional_off``, ``bist_done`` and ``bist_fail`` would go untimed.
     - medium
     - The collars stay clocked. In ``func`` the paths from the macros to the collars' compare registers carry a false path, whose reason is that no memory test runs in functional operation. The memory test mode times them at its own 10 ns, and the layout is repaired in that mode too.
     - Sign-off's constrained and exceptions checks in ``func`` at 8 ns; a check bound to every collar in the second bench (``tb/plb_collar_checks.sv``) that the collar's clock gate enable and its compare qualifier stay low outside a memory test, and that the qualifier follows test reads alone, in every run of that bench.
   * - S4
     - Memory test at 125 MHz. The test compares ``A_DOUT`` (7.25 to 7.55 ns after the clock at the slow corner) and a byte reduction within one cycle, so at 8 ns it would fail good memories or miss faults.
     - medium
     - The interface states that the memory test needs ``clk`` at 100 MHz or below, and ``bist`` is timed at 10 ns in both grades. A board of the 125 MHz grade runs the test from a 100 MHz clock.
     - Sign-off's ``bist`` timing at 10 ns in both configurations; the memory test on the routed netlist with slow and fast SDF at 10 ns (``make bist-sim``).
   * - S5
     - Host settings of the 125 MHz grade. ``SEC_CYCLES`` and ``EPOCH_CYCLES`` reset to their 100 MHz values, so a 125 MHz part counts a local second of 0.8 s. With the bench's scaled second the loop never locks: each 1PPS pulse comes 10,000 cycles after the last, outside the expected 8,000 cycles and its window, so it is taken as a new candidate, ``LOCKED`` stays 0 and ``pps_out`` never rises.
     - medium
     - The interface tells the host of the 125 MHz grade to write ``SEC_CYCLES`` = 125,000,000 and ``EPOCH_CYCLES`` = 125,000 right after reset and then clear ``STATUS`` and ``REJECT_COUNT``, and states that ``pps_out`` is not valid before.
     - Second-bench run ``host_125`` at 8 ns with the bench's scaled second (10,000 cycles): the writes in that order, then every ``STATUS`` flag, ``REJECT_COUNT`` and ``irq`` held at 0, ``LOCKED`` from the second pulse and ``pps_out`` at its period. The same run first applies the 100 MHz values and requires those checks to fail.
   * - T1
     - A coefficient write tears one cleaned sample. Each tap forms the real products of a sample in the cycle before an edge that launches an I word and the imaginary products in the cycle after it. LMS updates change the coefficients only at edges that launch a Q word, but a register write changed them at any edge, so a write that landed at an edge launching an I word formed the sample's I word with the old value and its Q word with the new one (for example (818, −1499) where the old value gives (818, −1458) and the new one (840, −1499)).
     - medium
     - The canceller holds a write strobe that comes in the second cycle of a sample period for one cycle, so every coefficient changes only at an edge that launches a Q word, between the product pairs of two samples. A write lands at the sixth or seventh edge of its write, whichever launches a Q word, and the receive sample taken two edges before it is the first formed with the new value (interface, section Canceller coefficients). The assertion ``update_slot`` no longer excepts writes.
     - Second-bench run ``coef_write``, which writes coefficient parts at both placements against an echo and checks that every cleaned sample comes from one value of each coefficient and that the new value starts at the stated sample; ``register_landing`` of the timing bench at the sixth or seventh edge. Sign-off plants release 2.0's canceller as a fault that ``coef_write`` must fail.
   * - T2
     - Carrier and code corrections took effect one sample apart. Both NCOs add the correction in the first cycle of a sample period and the increment in the second, but the code NCO puts a sample's correction into the step that ends that sample, while the carrier's phase for a sample already held the correction of its own first cycle. A delta change therefore reached the carrier one sample before the code, and the code then stayed one sample's change behind, so a chip boundary near it moved by one sample.
     - low
     - The shared multiplier shows the four carrier deltas two cycles, one sample period, after the four code deltas, from the same products, so a delta change enters the carrier's and the code's steps at the same sample (plan, section Discipline loop). With a steady correction every sample is as before.
     - Second-bench run ``delta_align``, with ``LOOP_INTEG`` written several times during a run so that both deltas change. Sign-off plants release 2.0's carrier NCO as a fault that ``delta_align`` must fail.
   * - T3
     - One wrong chip after a code refetch next to a one-chip last word. A refetch reads the word of the chip that is current after its cycle, and its data arrive one sample later. When the chip crossed word boundaries in consecutive samples (a ``CODE_LEN`` of 32k + 1 at one chip a sample), every repeated refetch was one sample late, so after a ``MEM_SEL`` or ``CODE_LEN`` change with *n* at chip index 30, sample *n* + 3 took its chip from the one-chip last word instead of word 0.
     - low
     - A refill after a ``MEM_SEL`` or ``CODE_LEN`` change reads the word after the chip's word first, and in the next sample the chip's own word unless the chip has crossed into the first one by then. The first word goes to the prefetch register and the chip's own word straight into place, or the prefetched word when the chip crosses as it arrives, so from the sample after the second read both words are in hand whichever way the chip steps, and nothing is read again. The interface's rule (every chip from sample *n* + 3 on) stands.
     - Second-bench run ``code_refetch``: ``MEM_SEL`` written with *n* at each of the 33 chip indices of a 33-chip code at one chip a sample, and ``CODE_LEN`` changes between 33, 65 and 97 around the one-chip last words, every other sample compared with the model; ``code_refetch_rates`` and ``code_refetch_rates2`` do the same at 0.75, 0.625, 0.875 and just over 0.5 chips a sample, where the chip steps in some samples next to a word end and not in others. Sign-off plants release 2.0's fetch as a fault that ``code_refetch`` must fail.
   * - T4
     - An ``rst_n`` during a memory access could corrupt a memory word that a reset keeps. The core reset cleared every register behind the macros' enable, address and data pins as soon as ``rst_n`` fell, and the clears reach the pins at different times within the cycle, so at the macro's setup point a partly cleared address could meet enables that were still high and the macro could write a wrong word. Zero-delay simulation and static timing, which treats ``rst_n`` as asynchronous, do not show it.
     - high
     - The core reset asserts at the second ``clk`` edge after ``rst_n`` falls: the synchronizer's output is held high until the fall of its last stage has passed two flops of its own, so no metastable level reaches the reset tree, and its release is as before. Every access up to that edge completes (interface, section Resets), and from release 2.3 no memory takes an access after it (row U2). The registers at ``pps_out``, ``irq``, ``spi_miso`` and the cleaned bus, which drive no memory, still clear at once, so no output shows the logic's state at power-up. The receive and TAP domains, which drive no macro, keep their asynchronous assertion.
     - Timing-bench check bound to all eleven functional ports of the ten memories, which fails when an enable changes, or the address or data under an enable changes, other than at a rising ``clk`` edge; run ``reset_access`` drops ``rst_n`` 3 ns into a window write, an interleaver write and a code read and reads the memory words back. The check is active in every run of the timing bench. Sign-off plants release 2.0's reset as a fault that ``reset_access`` must fail.
   * - T5
     - Two exception reasons described logic that is gone: the bound from ``clk`` to ``jtag_tck`` said that the tester's ``rst_n`` clears the TAP's BIST control in test mode, and the waiver of ``rst_n`` in ``shift`` and ``capture`` said that the tester changes it only while ``jtag_tck`` is stopped. Since release 1.4 ``rst_n`` reaches no ``jtag_tck`` flop in test mode.
     - low
     - Both reasons now state that in test mode ``rst_n`` is timed against ``clk`` by the tester constraints and that ``jtag_trst_n`` alone resets the TAP. The exceptions are unchanged.
     - Sign-off's exceptions and crossings checks, which read the reasons.
   * - U1
     - With ``PPS_WINDOW`` 0 a locked loop rejected every other pulse on the expected second and never went into holdover. An accepted pulse closed the late side of the window until the early side of the next one opened, at ``SEC_CYCLES`` − ``PPS_WINDOW``, which the local second never reaches for a window of 0. The same held for a window wider than the second, whose early side wrapped modulo 2^32, and for any window with ``PPS_WINDOW`` + ``PPS_MIN_WIDTH`` at or above ``SEC_CYCLES``, whose missing point the local second never reached. ``PPS_OUTSIDE`` and ``irq`` flagged pulses that were on time, ``REJECT_COUNT`` counted them, the loop updated once every two seconds, and with the pulses gone ``LOCKED`` stayed 1 with the last proportional term in ``LOOP_CORR``.
     - medium
     - The loop counts the cycles from the expected second. An accepted pulse sets the count to minus a second plus the pulse's age, and a missing pulse takes a second off it. The window, the missing point and the window after a rejected pulse compare that count against ± ``PPS_WINDOW``, so every window from 0 up to the register's limit behaves as the plan states (section Discipline loop). The local second and ``pps_out`` are as before.
     - Second-bench runs ``pps_window`` (``PPS_WINDOW`` 0) and ``pps_window_wide`` (``PPS_WINDOW`` equal to ``SEC_CYCLES``, then 1.5 times it): lock, on-time pulses with every loop update, then missed seconds with ``STATUS``, ``REJECT_COUNT``, the ``irq`` edge and ``LOOP_CORR`` in holdover checked. Sign-off plants release 2.2's loop as a fault that ``pps_window`` must fail.
   * - U2
     - The core reset's effect at the memory pins was timed by no check. The reset asserts at a ``clk`` edge, but every register behind a macro's enables, address and data left its state through its clear, which arrives through the reset tree and then passes logic to the pin. On release 2.2's layout these paths ran up to 15.4 ns from the asserting edge at the slow corner, 5.1 ns past the macro's setup point at the next edge at 8 ns and 3.1 ns past it at 10 ns, so a code, message or ramp word could change while the interface says the memories survive a reset.
     - high
     - Every memory's enables pass only while the core reset synchronizer's output is high. Its last flop takes the output low at the edge at which the reset asserts, through a path timed as any other, and its second stage takes it high at the release. From the asserting edge no macro takes an access, whenever the clears arrive.
     - Own check ``reset_entry`` in sign-off for each grade: every path from the asserting edge through the clears to a functional macro pin, with the clear arcs timed, must meet hold at that edge at the fast corner, and at the slow corner either meet setup at the next edge or reach a port whose enables the synchronizer's output holds low, with its paths to them meeting setup and every path settled while the shortest reset lasts. It fails on release 2.2's layout (run f52) at the slow corner in both grades.
   * - U3
     - A smaller ``PPS_WINDOW`` or ``PPS_MIN_WIDTH`` written in a second with no pulse could leave the loop locked with its 1PPS gone. The loop declared a missing pulse only when its count of cycles from the expected second equalled the missing point, so a write that landed after the new point and before the old one left the count past the point, and it came round again only after about 2^35 cycles (340 s at 100 MHz). Until then ``irq`` stayed low, ``STATUS`` read ``LOCKED`` with no ``PPS_MISSING`` or ``HOLDOVER``, and ``LOOP_CORR`` kept the last update's proportional term. Release 2.2's loop compared the local second, which wraps every second.
     - medium
     - The loop declares a missing pulse once the count is at or past the point. Such a write puts it into holdover at the next edge, and each later second with no pulse at the new point (plan, section Discipline loop). Every other count in the RTL that ends at a bound a register sets (code length, slot length, message words, symbol epochs, the local second and the qualifier's width) already ends at or past the bound.
     - Second-bench run ``pps_window_change``: lock, leave out a pulse, and land a smaller ``PPS_WINDOW`` 500 edges into the second, and later a smaller ``PPS_MIN_WIDTH`` 600 edges in, each between the two points, with ``irq``, ``STATUS``, ``REJECT_COUNT`` and ``LOOP_CORR`` checked in that second and the next two. Release 2.3's RTL fails it with 26 checks. Sign-off plants release 2.3's loop as a fault that ``pps_window_change`` must fail.
   * - V1
     - The core ring broke the kit's rule TM2.bR, 5 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um. On the north and south sides its two TopMetal2 lines were 6 um wide and 2 um apart along the whole core (1,869 um), two markers on release 2.4's GDS. Sign-off's DRC does not report the rule, and the kit's deck finds no marker for it.
     - medium
     - The ring's TopMetal2 lines are 5.0 um wide with 4 um between them, ending 16.5 um from the core as the TopMetal1 sides do (plan, section Floorplan). Signal wires keep 5 um from every TopMetal2 supply shape wider than 2.5 um, as before.
     - ``make drc-topmetal2``, run by ``make signoff`` on the chip's GDS: the project's check of TM2.bR, which first checks itself on ten cases drawn broken and met. It fails on release 2.4's GDS with the two markers.
