Bench tests for the faults of release 1.0
=========================================

Four faults were found in the RTL of release 1.0 after its sign-off (Pseudolite beacon generator: design review, rows F1 to F4). Each now has a bench test written from the plan and from the statements that Pseudolite beacon generator: interface, section Channel writes during a run, gained for release 1.1. Every test was run on a copy of the tree with the RTL of release 1.0 (commit 048056d) and the new testbench, model and vectors, and then on the fixed RTL of the main tree (commit 23171e8).

.. code-block:: sh

   mkdir -p build/tb_eco/v10 && git archive HEAD | tar -x -C build/tb_eco/v10 && git archive 048056d rtl | tar -x -C build/tb_eco/v10
   # copy tb/, model/, tests/ and design.json over it, then inside it:
   signoff run signoff/plb.toml --only lock,design,bench --out /work/main/build/tb_eco/out10
   # in the main tree:
   signoff run signoff/plb.toml --only lock,design,bench,coverage --out build/tb_eco/out11
   signoff run signoff/plb.toml --only mutants --out build/tb_eco/mut

Tests
-----

The code fetch (F1) and the length registers (F2) are tested with writes during a run, which the reference model now takes as the interface states them. A write to a channel register is in force from the next sample, but the latency from a channel to the DAC bus is not part of the interface, so the bench cannot place a write on an exact sample. The generator therefore models every write in force from each sample up to 8 either side of the stated one, and writes each distinct outcome as a column of the DAC vectors. The bench keeps the columns that every sample so far fits. After a ``MEM_SEL`` or ``CODE_LEN`` change the three undefined samples are the only ones not compared, and every other sample of each run is compared exactly.

.. list-table::
   :header-rows: 1
   :widths: 8 22 50 20

   * - Fault
     - Run and scenario
     - What it checks
     - Samples
   * - F1
     - ``channels``: ``fetch_shorten``, ``fetch_lengthen``, ``fetch_select``
     - Memory code on channel 0, ten different words, ``CODE_INC`` ``0x40000000``, ``CARRIER_INC`` 0, full gain, ``SLOTS_LOG2`` 0. ``CODE_LEN`` written from 320 to 200 and from 200 to 310 in code word 5 of the second epoch, and ``MEM_SEL`` from 0 to 1 in word 9, the last word of the second epoch. Each run then goes on for 613, 605 and 602 code word switches.
     - 72,000, 76,500 and 79,500
   * - F2
     - ``lengths``: ``length_code``, ``length_slot``, ``length_symbol``, ``length_message``
     - ``CODE_LEN`` 100 written to 40 at chip 80 (Gold code), ``SLOT_LEN`` 100 written to 30 at chip 60 of slot 0, ``SYM_EPOCHS`` 8 written to 3 in epoch 5 of symbol 2, and ``MSG_WORDS`` 16 written to 3 while block 0 is sent, when the message word count is at 4 or past it. Each count must return to 0 at its next step.
     - 3,400 to 24,576
   * - F3
     - ``pps``
     - With ``PPS_MIN_WIDTH`` 0, 1 and 2, a two-cycle pulse 149, 150 and 151 cycles after the expected second (``PPS_WINDOW`` 150). At 149 and 150 it must be accepted with ``PPS_MISSING`` at 0 and ``irq`` low in every cycle. At 151 it must give ``PPS_OUTSIDE``, ``PPS_MISSING`` and holdover.
     -
   * - F4
     - every run
     - ``spi_miso`` must read 0 at the pin 1 ns after each rise of ``spi_cs_n`` and at every ``clk`` edge while ``spi_cs_n`` stays high.
     -

The ``MSG_WORDS`` write is checked against five cases instead of a range of samples. The encoder reads the four words of the next interleaver block while the current one is sent, and the interface leaves open when, so the write may come before none to all four of those reads.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - Release 1.0 RTL
     - Fixed RTL
   * - ``fetch_shorten``
     - fails, 34,452 of 72,000 DAC samples differ
     - passes, stated case fits
   * - ``fetch_lengthen``
     - fails, 33,524 of 76,500 differ
     - passes, stated case fits
   * - ``fetch_select``
     - fails, 89 of 79,500 differ
     - passes, stated case fits
   * - ``length_code``, ``length_slot``, ``length_symbol``, ``length_message``
     - each fails, with 1,496, 2,880, 1,032 and 2,816 samples that differ
     - passes
   * - ``pps``, two-cycle pulse at +150 with ``PPS_MIN_WIDTH`` 0 and 1
     - fails: ``irq`` high and ``PPS_MISSING`` set
     - passes
   * - ``pps``, the other seven pulses
     - passes
     - passes
   * - MISO while ``spi_cs_n`` is high
     - fails in ``spi``, ``resets``, ``scaling`` and ``pps``
     - passes in every run

On release 1.0 sign-off's bench check gave ``FAIL bench 9 of 15 items passed``, with ``channels``, ``lengths``, ``pps``, ``spi``, ``resets`` and ``scaling`` failing. ``fetch_shorten`` fails from sample 2,084, the second chip of the epoch that should start at the new length, and the code stays wrong until the run ends. ``fetch_lengthen`` fails from sample 1,700, chip 225, the second chip of word 7, which the code reached after the write. ``fetch_select`` follows the old code up to the end of its span of cases, so only the latest case fits, and it fails at the first sample after it. Only 89 samples differ in all, fewer than a code word holds, so that chip comes back to the right code soon after.

::

  MISMATCH channels: fetch_shorten DAC sample 2084: expected (355, 364), seen (-356, -365) (at 2069360.0 ns)
  MISMATCH channels: fetch_shorten DAC sample 2085: expected (355, 364), seen (-356, -365) (at 2069380.0 ns)
  MISMATCH channels: fetch_lengthen DAC sample 1700: expected (-356, -365), seen (355, 364) (at 3616150.0 ns)
  MISMATCH channels: fetch_lengthen DAC sample 1701: expected (-356, -365), seen (355, 364) (at 3616170.0 ns)
  [  5319920.0 ns] channels: fetch_select: DAC samples 2488 to 2506 fit case 16 of 17 of the write during the run (1 cases fit)
  MISMATCH channels: fetch_select DAC sample 2507: expected (355, 364), seen (-356, -365) (at 5319920.0 ns)
  MISMATCH channels: fetch_select DAC sample 2524: expected (-356, -365), seen (355, 364) (at 5320260.0 ns)
  MISMATCH lengths: length_code DAC sample 2592: expected (508, 5), seen (-509, -6) (at 124730.0 ns)
  MISMATCH lengths: length_code DAC sample 2593: expected (485, 153), seen (-486, -154) (at 124750.0 ns)
  MISMATCH lengths: length_slot DAC sample 1956: expected (-31, -509), seen (-2, -32) (at 298480.0 ns)
  MISMATCH lengths: length_slot DAC sample 1957: expected (93, -501), seen (5, -32) (at 298500.0 ns)
  MISMATCH lengths: length_symbol DAC sample 1408: expected (212, 463), seen (-213, -464) (at 509150.0 ns)
  MISMATCH lengths: length_symbol DAC sample 1409: expected (327, 389), seen (-328, -390) (at 509170.0 ns)
  MISMATCH lengths: length_message DAC sample 16608: seen (472, -190), which no case of the write during the run gives (case 4 expected (-473, 189)) (at 1026780.0 ns)
  MISMATCH lengths: length_message DAC sample 16609: seen (508, -19), which no case of the write during the run gives (case 4 expected (-509, 18)) (at 1026800.0 ns)
  MISMATCH pps: irq high in 295 cycles around a two-cycle pulse 150 cycles late with PPS_MIN_WIDTH 0 (at 1757806.0 ns)
  MISMATCH pps: register 0002 after a two-cycle pulse 150 cycles late with PPS_MIN_WIDTH 0: expected 00000100 under mask 0000031f, seen 00000110 (at 1765968.5 ns)
  MISMATCH pps: irq high in 295 cycles around a two-cycle pulse 150 cycles late with PPS_MIN_WIDTH 1 (at 2000796.0 ns)
  MISMATCH pps: register 0002 after a two-cycle pulse 150 cycles late with PPS_MIN_WIDTH 1: expected 00000100 under mask 0000031f, seen 00000110 (at 2008958.5 ns)
  MISMATCH spi: MISO 1 while spi_cs_n is high, 1 ns after it rose, at 681461.0 ns
  MISMATCH spi: MISO 1 while spi_cs_n is high, at a clk edge, at 681465.0 ns
  MISMATCH spi: MISO 1 while spi_cs_n is high, at a clk edge, at 681475.0 ns

On the fixed RTL every scenario with a write during the run fits case 0, the write in force from the stated sample, so the chip's latency to the DAC bus is that of release 1.0. Sign-off gave:

::

  PASS  bench        15 of 15 items passed, 35 s
  PASS  coverage     3 of 3 items passed, 42 s
          note: lines: 99.9% by the design's own bench alone, which is what binds at a release
          note: branches: 99.3% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 117 s
  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The main bench alone catches 28 of 30 and 19 of 20 mutants, as before, and the checks bound to the macros catch the rest.

What did not fail on 1.0
------------------------

- The F3 pulses 149 cycles late and 151 cycles late pass on release 1.0, and so do all three with ``PPS_MIN_WIDTH`` 2. Only the pulse in the window's last cycle with a width of 0 or 1 shows the fault, which matches the review's case.
- The MISO check holds on release 1.0 in ``workload``, ``bist``, ``slips`` and ``delays``, because no read frame there ends on a data bit of 1.

Cost and limits
---------------

The bench's CPU time went from about 7.5 s to 15 to 18 s over the ten runs. ``channels`` takes 5 to 6 s of it, because each of its three new scenarios needs more than 600 word switches at 128 samples a word. The new vectors add 6.1 MB to ``tests/cases``.

The bench starts a write frame 353 samples ahead of the sample it is meant for, which places it exactly on release 1.0 and on the fixed RTL. A chip whose latency to the DAC bus differs by more than 8 samples would fail these runs, although the interface allows it. The ``MSG_WORDS`` test cannot tell when within a block the chip reads the next block's words, only that it reads them after one of the five points. Both the release 1.0 and the fixed RTL fit the case in which all four reads come before the write.
