Register and reset timing
=========================

Three cases found by reading release 1.5's RTL (design review rows K2 to K4) were worked out from the RTL and given a bench of their own, ``plb_timing_tb``, with checks bound to the memory macros and the clock gates (Pseudolite beacon generator: testbench, section Register and reset timing). No RTL was changed. The interface and the plan now state what the RTL does.

Cause and finding
-----------------

K2. The TAP writes BIST_CTRL at the rising ``jtag_tck`` edge that leaves Update-DR (``start_q`` loads when ``state_q`` is ``UPDATE_DR``). ``rst_n`` clears BIST_CTRL asynchronously, and its release passes two flops on ``jtag_tck`` (``u_tck_reset`` in ``plb_clocks``), so the clear is lifted at the second rising edge after ``rst_n`` rises. An update at the first or second edge is lost, and one at the third is taken. ``rst_n`` leaves the rest of the TAP alone, so only a scan that has reached Exit1-DR, Exit2-DR or Update-DR when ``rst_n`` rises can end that early. The interface now gives the rule in section Resets, with the 10 ns within which an edge may or may not count, which comes from the constraints' bound on the reset's release.

K3. Global registers are written at the fifth ``clk`` edge of their write, from the register map's access cycle. The coefficients, ``LOOP_INTEG`` and the clearing of ``REJECT_COUNT`` are kept in the canceller and the discipline loop, which take them from strobes (``coef_write_q``, ``integ_write_q``, ``reject_clear_q``) that the register map sets at the fifth edge, so they change at the sixth, and ``LOOP_CORR`` with ``LOOP_INTEG``. The interface had every register at the fifth edge. Section SPI frame now gives a table of edges by group.

No placement in the second or third bench rests on the fifth edge: ``plb_increment_tb`` writes ``LOOP_INTEG`` only before ``RUN`` and checks the deltas 800 cycles after a write. The locked main bench has two placements near such writes, and both pass for reasons that do not depend on the edge:

- In ``scaling`` each ``LOOP_INTEG`` write is followed by a read of channel 0's ``CARRIER_DELTA`` whose address ends 400 cycles after the write's last bit. The read samples the delta at the fifth edge of its own address, which is 404 edges after the write's first edge and 399 edges after ``LOOP_INTEG`` lands at the sixth. A new correction restarts the multiplier's round at the next edge, and the round of eight 32-cycle products loads every delta 257 edges after ``LOOP_INTEG`` changes, so the read has 142 edges to spare.
- In ``pps`` a ``LOOP_INTEG`` write is placed about 100 cycles after a pulse's loop update, to show that the written value wins. One edge more changes nothing there.

K4. An ``rst_n`` during a memory test clears the collars' state and enables at once, so ``A_BIST_EN`` and ``B_BIST_EN`` fall without the idle cycle that the macros' documentation asks for around a change. The same reset clears, through ``core_rst_n``, every register from which a functional request is formed (the channels' code fetch, encoder and interleaver, the combiner's ramp reads, the canceller's delay buffer ports, the register map's window requests), and ``core_rst_n`` is released at the second ``clk`` edge after ``rst_n`` rises. No functional access can therefore come before the third edge after ``rst_n`` rises, which is more than ten edges after the fall when ``rst_n`` is held low for its 100 ns. Only the edge before an asynchronous fall can carry a test access, and no logic can keep that one idle. The plan (section Memories) and the interface (section Resets) now say so.

Runs
----

The baseline on the branch's start (54c07d0), and then the timing bench through coverage and mutants, 4 cores each:

.. code-block:: sh

   signoff run signoff/plb.toml -j 4 --only lock,design,bench --out build/signoff/k234_base
   signoff run signoff/plb.toml -j 4 --only lock,design,bench,coverage --out build/signoff/k234_cov
   signoff run signoff/plb.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/k234_quick

Sign-off's bench check runs the main bench alone, so the timing bench runs only in the coverage and mutants checks, which run every bench. The first run took 48 s (121 s of CPU time), the second 2 min 35 s, the third 11 min 28 s (2,270 s of CPU time). All three passed.

After an unused task argument was removed from the bench, the coverage run was repeated on the committed tree, with the same result (2 min 29 s, the three runs 0.59 s, 1.19 s and 2.83 s of CPU time):

.. code-block:: sh

   signoff run signoff/plb.toml -j 4 --only lock,design,bench,coverage --out build/signoff/k234_final

The third run's report:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 274 s
   PASS  bench        17 of 17 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 687 s
         note: survivor 105 (control): rtl/plb_spi.sv:214: u_core.u_spi.address_q is never reset

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (record of mutant 25)
     - With the timing bench
   * - Lines
     - 99.863% (1,453 of 1,455)
     - 99.863% (1,453 of 1,455)
   * - Branches
     - 99.449% (722 of 726)
     - 99.449% (722 of 726)
   * - Mutants of the first draw
     - 30 of 30
     - 30 of 30
   * - Mutants in control logic
     - 19 of 20, 1 equivalent
     - 19 of 20, 1 equivalent

The runs of the timing bench in the coverage check of ``k234_quick``, and in its mutants check on the flattened netlist with no mutant:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - CPU, coverage
     - CPU, netlist
   * - ``register_landing``
     - 0.28 ms
     - 0.96 s
     - 0.82 s
   * - ``start_after_reset``
     - 0.64 ms
     - 1.45 s
     - 2.48 s
   * - ``bist_reset``
     - 1.30 ms
     - 4.72 s
     - 3.67 s

Lines from the runs:

.. code-block:: text

   register_landing: EPOCH_CYCLES lands at edge 5 of its write
   register_landing: SLIP_COUNT clearing, drops lands at edge 5 of its write
   register_landing: LOOP_INTEG lands at edge 6 of its write
   register_landing: REJECT_COUNT clearing lands at edge 6 of its write
   register_landing: coefficient 0085 lands at edge 6 of its write
   register_landing: STATUS clears at edge 5 of its write, irq falls at edge 6
   register_landing: GAIN of channel 0 lands at edge 4 of its write, which launches a Q word
   start_after_reset: update lost with the update at rising jtag_tck edge 2 after rst_n: START at 0, no test
   start_after_reset: memory test done and passed with the update at rising jtag_tck edge 3 after rst_n
   bist_reset: windows of memories 1 and the ramp table, and channel 0's run, as before the test after rst_n 700 cycles into a memory test
   test enable check plb_timing_tb.dut.u_core.u_canceller.u_delay.u_macro.u_enable_check_a: 6 rises, 6 falls, 2 of them by rst_n, first functional access 15 edges after one
   test enable check plb_timing_tb.dut.u_core.u_channel_0.u_code.u_macro.u_enable_check: 6 rises, 6 falls, 5 of them by rst_n, first functional access 720 edges after one

Bad inputs
----------

Each new check was seen to fail once. Each bad input was made in a copy of the project under the build folder, whose design description names ``plb_timing_tb`` as its bench with the one run given, and run through sign-off's bench check from that copy's root:

.. code-block:: sh

   signoff run signoff/plb.toml -j 4 --only bench --out build/signoff/k234_bad_NAME

A copy with no change passed ``bist_reset`` (25 s for the check with its build, 3.9 s of CPU time for the run). None of the copies is committed.

.. list-table::
   :header-rows: 1
   :widths: 14 40 34 12

   * - NAME
     - Bad input
     - Result
     - Check, run CPU
   * - ``landing``
     - The bench expects the sixth-edge registers at the fifth edge, ``irq`` at the fifth edge, and the channel register at the other of edges 4 and 5
     - ``register_landing`` fails 12 checks: ``LOOP_INTEG lands at edge 6 of its write, expected 5 (at 79375.0 ns)``, the same for ``REJECT_COUNT`` and the six coefficients, both ``irq`` checks at edge 6 (their message still names 6, the value that the copy no longer expects), and ``GAIN`` at edges 5 and 4 against 4 and 5
     - 22 s, 0.85 s
   * - ``start_early``
     - The bench takes updates from the second edge (``FIRST_TAKEN_EDGE`` 2)
     - ``start_after_reset``: ``code memory word read while the test runs with the update at rising jtag_tck edge 2 after rst_n: expected 00000000, seen 5a5a0001``, and ``START`` captured 0
     - 25 s, 2.19 s
   * - ``start_late``
     - The bench takes updates from the fourth edge
     - ``start_after_reset``: ``code memory word with the update at rising jtag_tck edge 3 after rst_n, where no test may start: expected 5a5a0001, seen 00000000``, and ``START`` captured 1
     - 23 s, 1.69 s
   * - ``held_access``
     - ``plb_sram_code`` drives ``A_BIST_MEN`` from a register of the test access that has no reset
     - ``bist_reset`` stops at 121,315 ns, the first cut: ``u_channel_0.u_code.u_macro.u_enable_check.a_after: access in the cycle after the BIST enable changed to 0``
     - 22 s
   * - ``no_drain``
     - ``plb_bist_collar`` drops its enable at the edge of the last march access, without the drain cycle
     - ``bist_reset`` stops at 510,195 ns, where the ramp table's test ends normally during the third test: ``u_combiner.u_ramp.u_macro.u_enable_check.a_before: access in the cycle before the BIST enable changed to 0``
     - 23 s

Not checked
-----------

- The timing bench has not run on a netlist with delays, and gatesim runs the main bench alone. In the RTL the TAP rule has no 10 ns band, and the writes are placed half a cycle from a ``clk`` edge, outside the synchronizer's window.
- ``register_landing`` measures where a register's clock gate passes the clock and reads each value back afterwards. It does not see a register take its value at the pins, except through ``irq`` for ``STATUS`` and ``IRQ_EN``.
- What a test cut by ``rst_n`` leaves in the word of its last access is not checked, because the macro's model gives no outcome for an access in the cycle before a change of ``A_BIST_EN``. The interface has every memory loaded again after such a reset.
- ``a_after`` was seen to fail on a fall made by ``rst_n`` and ``a_before`` on a fall at a test's end. Neither was seen to fail at a rise, where the same assertions hold.
