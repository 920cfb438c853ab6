Bench tests for the faults of release 1.1
=========================================

Four faults were found in the RTL of release 1.1 after its sign-off (Pseudolite beacon generator: design review, rows G1 to G4). Pseudolite beacon generator: plan, sections Canceller and Discipline loop, and Pseudolite beacon generator: interface, sections Canceller coefficients and Resets, now state the behaviour that release 1.2 must have. The reference model follows them, and each fault has a bench test. Every test was run on a copy of the tree with the RTL of release 1.1 (commit edaf7df) and the new testbench, model and vectors, and then on the fixed RTL of the main tree (RTL at commit f484ebb).

.. code-block:: sh

   mkdir -p build/tb12/v11 && git archive HEAD | tar -x -C build/tb12/v11 && git archive edaf7df rtl | tar -x -C build/tb12/v11
   # copy tb/, model/, tests/ and design.json over it, then inside it:
   signoff run signoff/plb.toml --only lock,design,bench --out /work/main/build/tb12/out11
   # in the main tree:
   signoff run signoff/plb.toml --only lock,design,bench,coverage --out build/tb12/out12
   signoff run signoff/plb.toml --only mutants --out build/tb12/mut

Model
-----

The LMS step now shifts each sum or difference of the tap's transmit parts first and applies the error's sign after the shift. The discipline loop takes the runs of ``RUN`` = 1, and a pulse without a reference epoch of the run in progress keeps both loop terms and the last phase error. At ``RX_RESET`` the model settles the updates of the samples that reached the error stage and is never given the dropped ones. Regenerating every scenario changed the cleaned vectors and summaries of the seven that adapt with a shift above 0: ``workload``, ``channel_mix``, ``memory_code``, ``pulse_gate``, ``cancel_delay0``, ``cancel_delay1`` and ``cancel_delay255``. Every other file stayed byte for byte, ``cancel_saturation`` among them, because at ``MU_SHIFT`` 0 the shift drops no bits. The self-checks gained steps worked out by hand for the four pairs of error signs at ``MU_SHIFT`` 0, 5 and 13, the odd symmetry of the step, its bound at each shift, learning a tap of either sign, and a stopped run that leaves the loop terms alone. With the old step in the model, 11 of them fail.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Fault
     - Run
     - What it checks
   * - G1
     - ``cancel_step`` (new)
     - From reset, an echo 3 samples late with tap 0 of (2048, -512) and one of (-2048, 512), ``DELAY`` 8, ``RUN``, ``CANCEL_EN`` and ``ADAPT`` set, each at ``MU_SHIFT`` 13 and 4. Every DAC and cleaned sample against the model, every cleaned sample from sample 5,500 within +/-3 LSB at 13 and from sample 100 within +/-12 LSB at 4, and the six coefficients read back once the channel is silent.
   * - G2
     - ``pps``
     - Locked with ``LOOP_EN`` = 1 and ``KI_SHIFT`` 4, ``RUN`` cleared for four seconds of pulses, then set about 250 cycles ahead of the next pulse, before the new run's first epoch. ``LOOP_ERR``, ``LOOP_INTEG`` and ``LOOP_CORR`` must hold through those five pulses, each accepted with the loop locked and ``pps_out`` restarted, and the next two pulses must update both terms from their own error.
   * - G3
     - ``delays``
     - Leakage 250 samples late cancelled by a fixed tap at ``DELAY`` 254, in step and with the receive clock 2.5% fast, where the FIFO runs high and a(n) = 4.
   * - G4
     - ``resets``
     - ``RX_RESET`` written in mid-pulse while the canceller adapts at ``MU_SHIFT`` 0, where the step of release 1.1 and that of the plan agree, so the test shows the reset alone. Every coefficient is read back before the reset, right after it and after the refill and a further pulse, against the model's case for the last cleaned sample that the bus shows.

The bound for G1 was worked out with the model. From reset, with a transmit signal of about 1,000 LSBs, a tap-0 coefficient of +/-0.03125 (2,048 LSBs) is learned at ``MU_SHIFT`` 13 within 5,500 samples, after which every cleaned sample lies within +/-3 LSB. The model gets there at sample 5,055 for the positive tap and 4,281 for the negative one. At ``MU_SHIFT`` 4 the same taps are learned within 100 samples (the model takes 29), after which every cleaned sample lies within +/-12 LSB, which is the jitter of steps of up to 256 LSBs.

For G4 the interface states neither the latency from the receive pins to the FIFO's exit nor how many samples the canceller holds, so the last updating sample cannot be derived from the time of the write. The bench takes it from the cleaned bus, where by the plan the same samples stop, and accepts only that one case. It must not lie after the receive sample that was on the bus when the last data bit was sampled. The FIFO is released with ``ADAPT`` at 0 and ``ADAPT`` is set again while the channel is silent, because the tap line keeps the transmit samples of the dropped samples, whose number is not stated either.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - Release 1.1 RTL
     - Fixed RTL
   * - ``cancel_step``, ``MU_SHIFT`` 13, tap (2048, -512)
     - fails, 6,355 of 6,493 cleaned samples differ, 909 of 1,000 outside +/-3 LSB, tap 0 ends at (-732, -2729)
     - passes, tap 0 ends at (2000, -561)
   * - ``cancel_step``, ``MU_SHIFT`` 13, tap (-2048, 512)
     - fails, 6,096 of 6,500 differ, 659 of 1,000 outside +/-3 LSB, tap 0 ends at (-3507, -1937)
     - passes, tap 0 ends at (-2091, 464)
   * - ``cancel_step``, ``MU_SHIFT`` 4, both taps
     - fails, 1,232 of 1,700 differ each, within +/-12 LSB from sample 100
     - passes
   * - ``pps``, ``RUN`` cleared and set again
     - fails, ``LOOP_INTEG`` winds up from 0x220 to 0xFFE8BF20 over five pulses and ``LOOP_ERR`` does not hold
     - passes
   * - ``delays``, ``DELAY`` 254 with the receive clock fast
     - passes
     - passes
   * - ``resets``, ``RX_RESET`` while adapting
     - fails, three more samples reach the cleaned bus and every coefficient differs
     - passes, last update from sample 4,793

On release 1.1 sign-off's bench check gave ``FAIL bench 10 of 16 items passed``, with ``cancel_step``, ``pps``, ``resets``, ``delays``, ``workload`` and ``channels`` failing. The last three also fail on their adapting scenarios, whose vectors now follow the new step.

At ``MU_SHIFT`` 13 the positive tap never rises above 0 on release 1.1. The cleaned samples differ from sample 10, the first that an update shapes, and the residual stays above the bound.

::

  MISMATCH cancel_step: cancel_step_pos13 cleaned sample 10: expected (-20, -25), seen (-20, -26) (at 92450.0 ns)
  MISMATCH cancel_step: cancel_step_pos13 cleaned sample 5500: (13, 5) lies outside +/-3 LSB, the bound from sample 5500 on (at 202250.0 ns)
  MISMATCH cancel_step: cancel_step_pos13 cleaned sample 5501: (77, 62) lies outside +/-3 LSB, the bound from sample 5500 on (at 202270.0 ns)
  MISMATCH cancel_step: cancel_step_pos13 final coefficient, register 0080: expected 000007d0, seen fffffd24 (at 252207.5 ns)
  MISMATCH cancel_step: cancel_step_pos13 final coefficient, register 0081: expected fffffdcf, seen fffff557 (at 252207.5 ns)
  MISMATCH cancel_step: cancel_step_neg13 cleaned sample 5501: (42, 64) lies outside +/-3 LSB, the bound from sample 5500 on (at 454060.0 ns)
  MISMATCH cancel_step: cancel_step_neg13 final coefficient, register 0081: expected 000001d0, seen fffff86f (at 503997.5 ns)
  [   631625.0 ns] cancel_step: cancel_step_pos4: 1696 DAC and 1700 cleaned samples compared, 0 and 1232 differ, cleaned 20.0 cycles behind

With ``RUN`` at 0, release 1.1 takes each pulse's phase error from an epoch count that runs on, so ``LOOP_ERR`` grows with the stop and the integral moves by tens of thousands of units a second.

::

  MISMATCH pps: LOOP_ERR after pulse 1 with RUN at 0, held: expected 00000038, seen 00000bf0 (at 2511115.0 ns)
  MISMATCH pps: LOOP_INTEG after pulse 1 with RUN at 0, held: expected 00000220, seen ffff4320 (at 2511115.0 ns)
  MISMATCH pps: LOOP_CORR after pulse 1 with RUN at 0, held: expected ffffca20, seen fff35320 (at 2511115.0 ns)
  MISMATCH pps: LOOP_INTEG after pulse 4 with RUN at 0, held: expected 00000220, seen fff14e20 (at 2751115.0 ns)
  MISMATCH pps: LOOP_ERR after the pulse before the first epoch of the new run, held: expected 00000038, seen 000088f0 (at 2831115.0 ns)
  MISMATCH pps: LOOP_INTEG after the pulse before the first epoch of the new run, held: expected 00000220, seen ffe8bf20 (at 2831115.0 ns)
  MISMATCH pps: LOOP_INTEG after pulse 2 of the new run (LOOP_ERR 220): expected fffff460, seen ffe8b160 (at 2911115.0 ns)

At ``RX_RESET`` the last cleaned sample is 4,796 on release 1.1 and 4,793 on the fixed RTL. The three extra samples match the model on the cleaned bus, but the coefficients right after the reset are not those of updates up to sample 4,796, because the updates of the held samples pair them with transmit samples of a stopped tap line. The coefficients before the reset match, since the step at ``MU_SHIFT`` 0 is the same in both.

::

  [   949975.0 ns] resets: rx_reset_adapt: last cleaned sample before RX_RESET 4796, 354 compared before it, 0 differ
  MISMATCH resets: rx_reset_adapt coefficient 0080 right after RX_RESET, last update from sample 4796: expected 0000165c, seen 00001eb2 (at 949975.0 ns)
  MISMATCH resets: rx_reset_adapt coefficient 0081 right after RX_RESET, last update from sample 4796: expected ffffe9b6, seen ffffed68 (at 949975.0 ns)
  MISMATCH resets: rx_reset_adapt coefficient 0080 after the refill and adapting again: expected 00002465, seen 00001c03 (at 949975.0 ns)

On the fixed RTL sign-off gave:

::

  PASS  bench        16 of 16 items passed, 38 s
  PASS  coverage     3 of 3 items passed, 46 s
          note: lines: 99.9% by the design's own bench alone, which is what binds at a release
          note: branches: 99.4% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 107 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 100.0% by the design's own bench alone, which is what binds at a release
  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The main bench alone catches 28 of 30 and 20 of 20 mutants, and the checks bound to the macros catch the two others of the first draw. A run of the mutants check before the last change to ``pps`` gave 30 of 30 and 20 of 20 as well, with one mutant of the control draw proved equivalent and replaced, and 19 of 20 caught by the main bench alone.

What did not fail on 1.1
------------------------

The ``DELAY`` 254 case passes on release 1.1, as expected, since the RTL does not change for this fault. The fast receive clock gave 149 drops with ``RX_LEVEL`` at 5, exact cancellation in step, and at most six cleaned samples in a row with a residual around each drop.

::

  [   954175.0 ns] delays: DELAY 254, receive clock 2.5% fast: 6200 receive and 6050 core samples, 832 of 6050 cleaned samples left a residual (largest 353, longest run 6)

The same case was run once by hand at ``DELAY`` 255 on the fixed RTL, with the bench changed in a scratch copy. The lag wraps to 0, as the plan now describes, and cancellation stops while the FIFO runs high. It does not come back once the clocks are in step again, because the FIFO stays at the level that the drops left.

::

  [   954195.0 ns] delays: DELAY 255, receive clock 2.5% fast: 6200 receive and 6050 core samples, 6038 of 6050 cleaned samples left a residual (largest 288, longest run 6038)
  MISMATCH delays: DELAY 255, receive clock 2.5% fast: 1000 of 1000 cleaned samples left a residual once the clocks were back in step (at 974195.0 ns)

The ``cancel_step`` runs at ``MU_SHIFT`` 4 stay within +/-12 LSB on release 1.1. They fail on the exact comparison alone, because the old step loses half an LSB on average and the loop settles a little away from the model.

Cost and limits
---------------

The eleven runs took 15.8 s and 18.9 s of CPU in two bench checks, against about 15 to 18 s before. ``cancel_step`` adds 0.56 s, ``pps`` grew by 0.2 s, ``delays`` by 0.1 s and ``resets`` by 0.4 s. The new vectors add 0.7 MB to ``tests/cases``.

The cleaned samples after the ``RX_RESET`` write are not compared, and the bench does not bound how early the last update comes, because the interface leaves open how many samples the canceller holds. The bound of ``cancel_step`` holds for its transmit level and echo. The model does not follow the FIFO level, so ``DELAY`` 254 and 255 with a fast receive clock are checked by exact cancellation of generated leakage instead of against vectors.
