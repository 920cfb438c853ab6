K1: DAC_SCALE written during a run
==================================

Cause
-----

With ``RUN`` set, one channel at full gain and ``DAC_SCALE`` 0, the host writes ``CTRL`` = ``0x31``, which keeps ``RUN`` and sets ``DAC_SCALE`` 3. In release 1.5 the combiner shifts its sum by the live ``DAC_SCALE`` (``plb_combiner``, scale and saturate), the I word in one cycle and the Q word in the next. When ``CTRL`` changes at a ``clk`` edge that launches a Q word, the I word of one sample is shifted by 24 and its Q word by 21, so the Q word is eight times too large for that sample. The plan scales both words of sample *n* by one ``DAC_SCALE``. The interface did not say from which sample a write is in force, and the reference model refused every global write during a run.

Fix
---

Commit 3f663e8 of main, taken onto this branch as 3b3fad0, adds ``dac_scale_q`` to the combiner behind a clock gate of its own whose enable is ``phase``. It loads ``DAC_SCALE`` at every edge that ends the second cycle of a sample period, and the shift uses it, so both words of a sample take one value. The model now takes a ``CTRL`` write during a run that changes ``DAC_SCALE`` alone, in force from its sample. The interface gives that sample (Pseudolite beacon generator: interface, section DAC_SCALE writes during a run). A write whose last bit is taken as ``dac_data`` takes the I or the Q word of sample *m* is in force from *m* + 4.

Test
----

The model's scenario ``dac_scale`` writes ``DAC_SCALE`` 24 times, 400 samples apart, through all twelve changes between two of the values 0 to 3, each once with the last bit taken with an I word and once with a Q word. The increment bench's run ``dac_scale`` (``tb/plb_dac_scale_test.sv``) plays it, checks at the pins which word took each write, compares every DAC word with the model, and names every sample whose I and Q words come from two values (Pseudolite beacon generator: testbench, section DAC_SCALE writes during a run). The vectors regenerate with ``make model-check`` (31 scenarios, 87 tests), and every earlier scenario's files are unchanged.

Sign-off's bench check runs the main bench alone, so ``--only lock,design,bench`` does not run this bench. Its coverage check runs every bench, and both runs below used it, with the CPUs pinned to four:

.. code-block:: sh

   signoff run signoff/plb.toml --only lock,design,bench,coverage --out build/signoff/k1_rtl15
   signoff run signoff/plb.toml -j 4 --only lock,design,bench,coverage --out build/signoff/k1_fix2
   make bench

On release 1.5's RTL (commit 674c3d7) lock, design and bench pass, and coverage fails on the run:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 152 s
           error run: run test=dac_scale of plb_increment_tb does not pass: BENCH FAIL, after: MISMATCH dac_scale: DAC sample 399: expected (-478, 177), seen (-955, 354) (at 82980.0 ns)

The run's log gives 47 ``MISMATCH`` lines, among them:

.. code-block:: text

   MISMATCH dac_scale: DAC sample 399: expected (-478, 177), seen (-955, 354) (at 82980.0 ns)
   MISMATCH dac_scale: DAC sample 799 (954, -178): I word from DAC_SCALE 1, Q word from DAC_SCALE 0 (at 90980.0 ns)
   MISMATCH dac_scale: DAC sample 2399 (-2048, 354): I word from DAC_SCALE 3, Q word from DAC_SCALE 1 (at 122980.0 ns)
   MISMATCH dac_scale: DAC sample 6799 (-478, 1418): I word from DAC_SCALE 0, Q word from DAC_SCALE 3 (at 210980.0 ns)
   MISMATCH dac_scale: DAC_SCALE 0 to 1 from sample 400 reaches I words from sample 399, Q words from 399 (at 275075.0 ns)
   MISMATCH dac_scale: DAC_SCALE 1 to 0 from sample 800 reaches I words from sample 800, Q words from 799 (at 275075.0 ns)
   MISMATCH dac_scale: 24 DAC samples differ from the model (at 275075.0 ns)
   MISMATCH dac_scale: 12 DAC samples with their I and Q words scaled by two values (at 275075.0 ns)
   BENCH FAIL

Every write taken with a Q word splits sample *N* − 1, and every write taken with an I word scales both words of sample *N* − 1 by the new value. The pin checks of all 24 writes hold, so the bench placed each write as the vectors state.

With the fix (3b3fad0) ``make bench`` passes (17 of 17 items), and so do lock, design, bench and coverage, both there and at commit a41369c, which adds the bench's change for netlists below. The main bench's runs took 42 s together, as in release 1.5, over the 40 s at which sign-off notes that gatesim and mutants slow down. Coverage is 99.863% of lines (1,458 of 1,460) and 99.451% of branches (724 of 728). The run ends with:

.. code-block:: text

   dac_scale: DAC_SCALE 1 to 0 at the Q word, from sample 800: I words from sample 800, Q words from 800
   dac_scale: DAC_SCALE 0 to 3 at the I word, from sample 2000: I words from sample 2000, Q words from 2000
   dac_scale: 10000 DAC samples compared, 0 differ, 0 scaled by two values
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5's RTL
     - With the fix
   * - DAC samples that differ from the model
     - 24 of 10,000
     - 0
   * - Samples scaled by two values
     - 12, one for each write taken with a Q word
     - 0
   * - First sample at the new value, write taken with an I word
     - *N* − 1 for both words
     - *N*
   * - First sample at the new value, write taken with a Q word
     - *N* for I words, *N* − 1 for Q words
     - *N*
   * - Run ``dac_scale``
     - BENCH FAIL
     - BENCH PASS
   * - Run ``increments`` and the main bench
     - pass
     - pass
   * - CPU time of ``dac_scale`` (0.28 ms simulated)
     - 0.54 s to 0.67 s
     - 0.32 s to 0.61 s

Routed netlist
--------------

``make scale-sim`` runs ``dac_scale`` on a routed netlist with zero delay and with the slow (maximum) and fast (minimum) SDF of functional mode, and requires every cell annotated and no timing check violated from the bench's start line on. On release 1.5's routed netlist it was run twice, once with the SDF of ``make views-sdf`` from the release build and once with SDF that the target wrote from a copy of that layout and its corner SPEF:

.. code-block:: sh

   make scale-sim SCALE_NETLIST=NETLIST SCALE_SDF_slow_1p08V_125C=SLOW.sdf SCALE_SDF_fast_1p32V_m40C=FAST.sdf
   make scale-sim FLOW_WORK=COPY_OF_THE_RELEASE_FLOW SCALE_SIM_DIR=OUT

Both gave the same lines in all three runs: the 47 ``MISMATCH`` lines of the RTL, 24 samples that differ and 12 scaled by two values, and ``FAIL: DAC_SCALE simulation: scale, scale_slow_1p08V_125C, scale_fast_1p32V_m40C``. The SDF reached 43,101 of 43,101 cells. No timing check was violated from the start line at 410 ns on. Before it, while the bench pulses the resets and every input settles, 73 were violated with the slow SDF (72 in the first 6.6 ns and one at 216.5 ns on the first stage of the receive FIFO's pointer synchronizer) and 2 with the fast SDF. The runs took 4 s, 55 s and 48 s.

The first run with the slow SDF read the wrong word at the pins for every write, because ``dac_clk`` lags ``clk`` by 6.3 ns there and the bench read the word at the first falling ``dac_clk`` edge after the taking edge. The bench now reads it at the first falling edge half a cycle or more after that edge, and the slow run's pin checks hold.

Not checked
-----------

- No routed layout of the fixed RTL exists, so ``make scale-sim`` has been seen to fail on release 1.5 but not to pass. The run passes with zero delay on the fixed RTL's synthesized netlist (``1_2_yosys.v``).
- No write was placed inside the synchronizer's window. In the RTL and a zero-delay netlist such a write is taken at the first edge, so only the earlier of its two samples could be seen.
- Mutants were not run. The fix adds a clock gate, so the gate count of the plan and the power tables stand for release 1.5.
- The design review has no row K1 yet.
