Bench timing of channel writes during a run
===========================================

Cause
-----

The bench used to start the frame of a write during a run when the DAC bus carried sample *N* − 353, and the vectors gave a case for every sample up to 8 either side of *N*. Any case that fitted was accepted, so a chip that took its writes several samples late passed. In the fetch scenarios three or four cases fitted each write, because two timings differ only in the undefined chips, and the bench printed case 0 as the first of them. In ``length_code``, ``length_slot`` and ``length_symbol`` no sample depended on the timing at all.

A trial scenario with one chip per sample (``length_code`` with ``CODE_INC`` ``0xFFFFFFFF``, not committed) gives a different sample for every timing. With it, the frame's end was stepped in 0.5 ns steps across one sample period on the RTL of the tree. The clk edge that launches the I word of sample 2571 lies at 124,295 ns.

.. list-table::
   :header-rows: 1

   * - Last rising ``spi_sclk`` edge
     - Word launched at the next ``clk`` edge
     - In force from
   * - 124,287.5 to 124,295.0 ns
     - I word of 2571
     - 2575
   * - 124,295.5 to 124,305.0 ns
     - Q word of 2571
     - 2576
   * - 124,305.5 to 124,307.5 ns
     - I word of 2572
     - 2576

An edge at 124,295.0 ns, on the clk edge itself, was taken by that edge. The channel register changes 4 cycles after the clk edge that takes the spi_sclk edge, and the sample that takes it is the first whose I word is launched 4 or more cycles after that. The old placement (124,287.5 ns for a write meant for 2576) put the write in force one sample early, at 2575. A chip one sample late would have taken it at 2576 and fitted case 0.

Fix
---

Pseudolite beacon generator: interface, section Channel writes during a run, now states this rule at the pins, and section SPI frame says that an spi_sclk edge close to a clk edge can be taken by that edge or the next. The bench ends each frame half a cycle ahead of the clk edge that launches the Q word of sample *N* − 5, where both outcomes give *N*, and checks the placement from the pins. The generator models each write in force from its stated sample alone, and a write of ``MSG_CFG`` keeps its five cases of the encoder's reads. The ``RX_RESET`` write of ``rx_reset_adapt`` in the resets run, and the write that sets ``ADAPT`` again after it, are placed and checked in the same way, for samples 4,800 and 7,600. ``CTRL`` then changes as the Q word of sample 4,797 is launched, so the last cleaned sample before the reset must come from receive sample 4,797 or earlier. It came from 4,787 on the tree, and from 4,807 on a copy whose ``RX_RESET`` reaches the receive path 40 cycles late, which failed. ``length_code`` and ``length_slot`` moved to the last sample before a chip step (2591 and 1951), and ``length_symbol`` to the first sample of an epoch (1344). In the model, one sample late changes 1,152 and 128 samples of the first two, and one sample early changes 448 of the third.

Late RTL
--------

A copy of the tree in ``build/writes/late/`` delays the write strobe, channel, offset and data of the channel registers by two clk cycles in ``plb_regs``, which is exactly one sample period. With the trial scenario, that copy takes the write at 2577 where the tree takes it at 2576. The copy was built from the merged tree and run with the same command, and only its lengths run fails:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 38 s
   MISMATCH lengths: length_code DAC sample 2592: expected (508, 5), seen (-509, -6) (at 124730.0 ns)
   MISMATCH lengths: length_code DAC sample 2593: expected (485, 153), seen (-486, -154) (at 124750.0 ns)
   lengths: length_code: 5400 DAC and 5400 cleaned samples compared, 1152 and 0 differ, cleaned 20.0 cycles behind
   MISMATCH lengths: length_slot DAC sample 1956: expected (-31, -509), seen (-2, -32) (at 298480.0 ns)
   lengths: length_slot: 6200 DAC and 6200 cleaned samples compared, 128 and 0 differ, cleaned 20.0 cycles behind
   MISMATCH lengths: 1280 checks did not hold

On the tree itself every run passes:

.. code-block:: text

   signoff run signoff/plb.toml --only lock,design,bench --out /work/main/build/writes/out
   PASS  bench        16 of 16 items passed, 35 s
   lengths: length_code: 0034 written with 00000028 during the run, last data bit at 124600.0 ns, in force from sample 2591
   channels: fetch_select: 0020 written with 00000007 during the run, last data bit at 5319590.0 ns, in force from sample 2496

The placement check was seen to fail in two copies of the tree whose bench starts each frame early. With 10 ns early, the last data bit falls in the cycle ahead of the clk edge that launches the I word of sample *N* − 5, so the RTL takes every write one sample early. Every write of ``channels`` and ``lengths`` failed with lines such as ``the last data bit of the write of 0024 at 2067240.0 ns puts it in force from sample 1983, the vectors from 1984``, and ``length_symbol`` also had 448 DAC samples that differ, which shows the early side on the RTL. With 4 ns early, the edge lies 1 ns after a clk edge, so either of two samples is allowed, and every write failed with ``puts it in force from sample 1983 or 1984``, although the RTL took each one at its stated sample.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL of the tree
     - RTL one sample late
   * - Before (commit 657cdca)
     - passes, case 0 printed first
     - passes, case 0 printed first
   * - After
     - passes, each write in force from its stated sample
     - fails ``lengths``, with 1,152 and 128 samples that differ

Not checked
-----------

- No RTL that takes its writes one sample early was built. That side was shown only by starting the frames 10 ns early.
- The simulation has no metastability, and the bench places its edge half a cycle from every clk edge, so a take at the later edge is not exercised. How close an spi_sclk edge must come to a clk edge at the pins to be taken by either is not given in the interface, because it depends on the pad and clock tree delays of the layout. The bench takes a quarter cycle.
- The sample of a ``MSG_CFG`` write is not visible, because its five read cases cover it.
- Only the bench check was run, at a 10 ns clk. The gate-level, coverage and mutants checks were not run with the new bench.
- The earlier ``RX_RESET`` writes of ``resets`` are not timed against transmit samples, so they were left as they are. That part keeps the cleaned bus at zero up to the last data bit of the clearing write and waits 20 cycles after the setting one.
