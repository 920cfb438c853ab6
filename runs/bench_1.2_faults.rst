Bench tests for the faults of release 1.2
=========================================

Three faults were found in the RTL of release 1.2 after its sign-off, and two figures that the bench needed were missing from the interface. Pseudolite beacon generator: interface, sections SPI frame, Channel writes during a run and Resets, and Pseudolite beacon generator: plan, sections Message, encoder and interleaver and Discipline loop, now state the behaviour that release 1.3 must have. The reference model follows them, and each has a bench test. Every test was run on the tree with the RTL of release 1.2 (commit d5a8463, unchanged since), then on a copy of the tree with the first fixed RTL (commit 736cf37), and last on release 1.3's RTL (commit a6d51bf).

.. code-block:: sh

   # RTL of release 1.2, in the tree
   signoff run signoff/plb.toml --only lock,design,bench --out build/signoff/bench12c
   # first fixed RTL (commit 736cf37), in a clone of the tree with that RTL copied over rtl/
   git clone -q . build/fixed && git archive 736cf37 rtl | tar -x -C build/fixed
   cd build/fixed && signoff run signoff/plb.toml --only lock,design,bench --out build/signoff/bench13
   # RTL of release 1.3 (commit a6d51bf), in the tree
   signoff run signoff/plb.toml --only lock,design,bench --out build/signoff/bench13
   signoff run signoff/plb.toml --only coverage,mutants --out build/signoff/mut13

Rules
-----

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Fault
     - Rule
     - Test
   * - H1
     - The encoder reads each message word once, at its first bit, and encodes it as read, so a change of ``MSG_BASE`` or ``MSG_WORDS`` never mixes two words, and a host write to the word being encoded sends the old or the new word whole, the new one by the next pass.
     - ``lengths``: ``message_switch`` writes ``MSG_CFG`` from 0x0800 to 0x0840 while the encoder reads the words of interleaver block 2, and back in force at the sample of a read of block 3. ``message_write`` writes message word 0 while it is encoded and word 1 two samples before its read.
   * - H2
     - A write to any channel register other than ``CARRIER_PHASE`` is in force from the one sample *n* of the interface's table, and every quantity of sample *n* and every step from *n* to *n* + 1 uses the values in force at *n*.
     - ``field_timing`` (new): ``ENABLE`` off and on, ``MSG_EN``, ``CODE_SRC``, ``GOLD_TAPS``, ``CARRIER_INC``, ``CODE_INC`` and ``CODE_LEN`` in ``field_timing``, and ``GAIN`` of two channels, ``RAMP_STEP``, ``SLOTS_LOG2`` and ``HOP_SEED`` in ``field_envelope``, each with the last data bit half a cycle ahead of a clk edge that launches an I word and of one that launches a Q word.
   * - H3
     - A change of ``REF_CH`` makes the reference epoch not valid until the new channel's first code epoch. A pulse accepted before it leaves ``LOOP_ERR``, ``LOOP_INTEG`` and ``LOOP_CORR`` as they are.
     - ``pps``: ``REF_CH`` moved to channel 1, whose first epoch comes about 210 cycles after the next pulse, and the two pulses after it.
   * - ``RX_RESET``
     - The samples taken at the seven clk edges up to the one at which ``RX_RESET`` takes effect are dropped. With the receive bus in step with the DAC bus, the last update comes from receive sample p − 6 − L.
     - ``resets``: ``rx_reset_adapt`` now expects the coefficients of exactly that sample (4,787).
   * - Window
     - The synchronizer takes the last ``spi_sclk`` edge at the first clk edge more than 1.7 ns after it, and an edge from 1.7 ns to 0.4 ns ahead of a clk edge at that edge or the next.
     - ``field_timing``: ``ENABLE`` written off with its last edge 1.05 ns ahead of a clk edge that launches an I word, where either of the two samples passes.

The H1 rule also fixes the time of each read: the words of block *b* + 1 are read at samples *s*, *s* + 128, *s* + 256 and *s* + 384 of block *b*, and a message word written over SPI is used by reads from two samples after the sample that the same register write would be in force from. The window's figures come from release 1.2's layout, measured at the pins over all three corners. The write of ``MSG_CFG`` could not be placed at block 1's reads, at about sample 64, because a write frame is sent 353 samples ahead of its sample. The tests place it, and the first message word write, at block 2's reads (sample 8,256, between the reads at 8,192 and 8,320) instead, where the encoder is in the same state. Words 64 to 71 differ from words 0 to 7 in both halves, so that a word made of two reads shows.

Model
-----

The model now takes every channel field written during a run that the rules above state, with the increments stepping the NCOs from sample *n* to *n* + 1, every count running while ``ENABLE`` is 0, and the Gold registers following the chip index whatever ``CODE_SRC`` is. Channel *k* takes its gain for envelope frame *m* at sample 4*m* − 3 + *k* and the index step at 4(*m* − 1). It reads each message word once at the stated sample and keeps the word as read, so the five cases of the encoder's reads that stood for a ``MSG_CFG`` write are gone, and a message word write has two cases only where a read falls in the sample after it. A write's placement goes into the scenario, and a window write has two cases. The discipline loop takes ``REF_CH`` changes as switches of the reference epochs. Regenerating every scenario left every vector as it was, apart from the new placement column of ``_writes.txt``. ``length_message`` now has the one case that it fitted before, after all four reads. The self-checks gained hand-worked cases for ``ENABLE``, ``CARRIER_INC``, ``CODE_INC``, ``CODE_SRC`` with ``GOLD_TAPS``, ``GAIN`` of two channels, ``RAMP_STEP``, message word writes on both sides of a read and a ``REF_CH`` change.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - Release 1.2 RTL
     - Fixed RTL (736cf37)
   * - ``message_switch``
     - fails, 704 of 33,024 DAC samples differ from sample 16,448 on, in block 2
     - passes
   * - ``message_write``
     - fails, 640 of 33,024 differ from sample 16,512 on
     - passes
   * - ``field_timing``, I-word placement
     - fails, ``ENABLE`` off and on, ``MSG_EN``, ``CODE_SRC``, ``GOLD_TAPS``, ``CARRIER_INC`` and ``CODE_INC`` each one sample late
     - passes
   * - ``field_timing``, Q-word placement
     - fails, ``CODE_INC`` one sample late, every other field on time
     - passes
   * - ``field_timing``, ``CODE_LEN``
     - passes at both placements
     - passes
   * - ``field_timing``, window
     - passes, fitting the later case, since ``ENABLE`` comes a sample late
     - passes, fitting the earlier case
   * - ``field_envelope``
     - fails, ``GAIN`` of channels 0 and 1 and ``SLOTS_LOG2`` a frame late at the I-word placement, 12 samples differ
     - passes
   * - ``pps``, ``REF_CH`` changed
     - fails, the pulse before channel 1's first epoch measures ``LOOP_ERR`` 0x8D1 and updates both terms
     - passes, held at ``LOOP_ERR`` 220, then updated with ``LOOP_ERR`` −203 where channel 0 gives −243
   * - ``resets``, ``rx_reset_adapt``
     - passes, last update from sample 4,787
     - passes, last update from sample 4,787
   * - ``lengths``, ``length_message``
     - passes
     - fails, 3,968 of 24,576 DAC samples differ from sample 16,416 on

On release 1.2 sign-off's bench check gave ``FAIL bench 14 of 17 items passed`` with ``lengths``, ``field_timing`` and ``pps`` failing. The first lines of each:

::

  MISMATCH field_timing: field_timing DAC sample 400: expected (0, 0), seen (-509, 5) (at 235210.0 ns)
  MISMATCH field_timing: field_timing DAC sample 1750: expected (0, 31), seen (0, 0) (at 262210.0 ns)
  MISMATCH field_timing: field_timing DAC sample 2200: expected (508, -6), seen (-509, 5) (at 271210.0 ns)
  MISMATCH field_timing: field_timing DAC sample 3100: expected (-509, 5), seen (508, -6) (at 289210.0 ns)
  MISMATCH field_timing: field_timing DAC sample 4000: expected (-509, 5), seen (508, -6) (at 307210.0 ns)
  MISMATCH field_timing: field_timing DAC sample 4901: expected (-201, -469), seen (-478, -178) (at 325230.0 ns)
  MISMATCH field_timing: field_timing DAC sample 6719: expected (-142, 489), seen (141, -490) (at 361590.0 ns)
  MISMATCH field_timing: field_timing DAC sample 7603: expected (439, -256), seen (-440, 255) (at 379270.0 ns)
  MISMATCH field_timing: field_envelope DAC sample 404: expected (104, 25), seen (45, -287) (at 731840.0 ns)
  MISMATCH field_timing: field_envelope DAC sample 1304: expected (-174, -132), seen (-105, -25) (at 749840.0 ns)
  MISMATCH field_timing: field_envelope DAC sample 3140: expected (-208, -152), seen (-218, -182) (at 786560.0 ns)
  MISMATCH lengths: message_switch DAC sample 16448: expected (327, 389), seen (-328, -390) (at 1663890.0 ns)
  MISMATCH lengths: message_write DAC sample 16512: expected (-278, -427), seen (277, 426) (at 2423280.0 ns)
  MISMATCH pps: LOOP_ERR after the pulse before the first epoch of the new REF_CH, held: expected 000000dc, seen 000008d1 (at 3114665.0 ns)
  MISMATCH pps: LOOP_INTEG after the pulse before the first epoch of the new REF_CH, held: expected ffffe6a0, seen ffff5990 (at 3114665.0 ns)
  MISMATCH pps: LOOP_CORR after the pulse before the first epoch of the new REF_CH, held: expected ffff0aa0, seen fff68890 (at 3114665.0 ns)

Samples 400, 1,750, 2,200, 3,100 and 4,000 are the writes of ``ENABLE`` off, ``ENABLE`` on, ``MSG_EN``, ``CODE_SRC`` and ``GOLD_TAPS`` at the I-word placement. Sample 4,901 is the first phase after ``CARRIER_INC`` at that placement, which stays shifted until the increment is set back at the same placement. Samples 6,719 and 7,603 are the chip advances after ``CODE_INC`` at the I-word and Q-word placements. In ``field_envelope``, samples 404, 1,304 and 3,140 start the frames that the ``GAIN`` writes of channels 0 and 1 and the ``SLOTS_LOG2`` write, all at the I-word placement, reach a frame late. The message scenarios fit the model up to the first word that release 1.2 makes of two reads.

The ``RX_RESET`` rule describes release 1.2 as it is, so ``rx_reset_adapt`` passes on it. A copy of the bench that expects the last update one sample later fails with cleaned sample 4,788 at (0, 0) and every coefficient, so the check tells the two apart.

What failed on the first fixed RTL
----------------------------------

``length_message`` fails on the fixed RTL. It writes ``MSG_WORDS`` from 16 to 3 in block 0, after block 1's reads left the word count at 7. Release 1.2 and the model read word 8 at block 2's first read, since the count stepped to 8 after word 7 and returns to 0 only at its next step, and then words 0, 1 and 2. The fixed RTL steps the count at each read with the ``MSG_WORDS`` in force then, so it reads word 0 there, as the new wording of Pseudolite beacon generator: interface, section Channel writes during a run, has it. The case passed on release 1.2 and stays in the bench unchanged, listed as a miss, since the new wording changes its outcome.

::

  MISMATCH lengths: length_message DAC sample 16416: expected (-373, 346), seen (372, -347) (at 1022940.0 ns)
  [  1188135.0 ns] lengths: length_message: 24576 DAC and 24576 cleaned samples compared, 3968 and 0 differ, cleaned 20.0 cycles behind

Sign-off's bench check on the fixed RTL gave ``FAIL bench 16 of 17 items passed``, with every run but ``lengths`` passing, and the lock check not applicable in the clone. Its coverage and mutants checks refuse to run while a run fails, so they were run on a second clone with ``length_message`` taken out of ``lengths``.

::

  PASS  coverage     3 of 3 items passed, 44 s
          note: lines: 99.9% by the design's own bench alone, which is what binds at a release
          note: branches: 99.4% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 139 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Fixed RTL
   * - Line coverage
     - 99.85%
     - 99.85%
   * - Branch coverage
     - 99.42%
     - 99.42%
   * - Mutants caught, both benches
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Mutants caught, main bench alone
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

One mutant of the control draw (``plb_bist_collar.sv``, the ``STATE_MARCH`` case match stuck at 1) was proved equivalent and replaced. ``lengths`` is the first run to catch one mutant of the first draw (the symbol count's compare in the interleaver), and ``field_timing`` one of the control draw (the decode of ``GOLD_TAPS`` in the register map). Coverage and mutants were not run with ``length_message`` in place, since the checks need every run to pass.

Release 1.3's RTL
-----------------

The first fix of the encoder stepped the word count at each read with the ``MSG_WORDS`` in force there and read the word at the stepped count. Commit a6d51bf reads each word at the count as it stands and steps the count right after the read, with the ``MSG_WORDS`` in force at it. A count that a shortened length leaves at or past it is then read once more and returns to 0, as in release 1.2, and the interface's ``MSG_WORDS`` row says so. ``length_message`` was not changed. On a6d51bf, with every scenario in place, sign-off's checks gave:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 35 s
  PASS  coverage     3 of 3 items passed, 77 s
  PASS  mutants      2 of 2 items passed, 186 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release

Lines 99.85% and branches 99.42%, and 30 of 30 and 20 of 20 mutants with both benches (28 and 19 by the main bench alone), as on release 1.2. Every test of the table above that passes on the first fixed RTL passes on a6d51bf too, ``length_message`` included.

Cost
----

The twelve runs took 16.9 s of CPU in the bench check on release 1.2, the same as the last check before these tests on a machine less loaded, and 24.8 s on the fixed RTL while other checks ran. ``lengths`` grew from 1.2 s to 2.1 s, ``pps`` from 2.0 s to 2.3 s, and ``field_timing`` takes 0.57 s. Sign-off's design check allows twelve runs, so the message scenarios went into ``lengths``.
