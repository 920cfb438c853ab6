Mutant 25: increment writes under a loop correction
===================================================

Cause
-----

Mutant 25 of the quick sign-off run of release 1.4 holds ``bus_addr[15]`` at 1 in the second term of the multiplier's write decode in ``plb_core`` (``bus_addr[15:5] == 2``, the registers of channels 2 and 3). A host write to ``CARRIER_INC`` or ``CODE_INC`` of those channels then no longer makes the shared multiplier compute the channel's products again, so its deltas keep the old increment until the correction next changes. No run of either bench wrote an increment while ``LOOP_CORR`` was nonzero, and with a zero correction every delta is 0 whatever the multiplier does, so the mutant survived.

The reference model had the same gap. It kept the old deltas after an increment write during a run, while the RTL computes them from the new increment, so vectors for such a write under a nonzero correction would have been wrong.

Fix
---

No RTL was changed. The model now gives a written increment its own delta, (increment x correction) >>> 40, in force from any sample from *n* to *n* + 300, because the multiplier takes the change in its next pass over the eight products and shows it at the end of a round. The first trial used *n* + 200, from the 400 cycles that the plan gives for a new correction. The RTL took channel 1's carrier write at least 206 samples late, which failed three DAC samples (2,733, 3,739 and 4,745), and a worst case of about 540 cycles follows from a slot that waits almost a whole round before it is computed and a further round before it is shown. The generator tracks the range of phase that the delta's timing allows and writes ``XXXXXX`` for a sample whose table entry it leaves open. Every existing case regenerates unchanged, and ``make model-check`` passes (79 tests, 30 scenarios).

The new case ``increment_writes`` runs four Gold-code channels under ``LOOP_INTEG`` -2,000,000,000 and writes both increments of every channel during the run. A new bench, ``plb_increment_tb``, runs it and then repeats the writes under a 1PPS loop correction, with the loop registers, the eight deltas, ``pps_out`` and ``irq`` checked (Pseudolite beacon generator: testbench, section Increment writes under a loop correction). It is a third ``[[extra_bench]]`` of the sign-off configuration:

.. code-block:: toml

   [[extra_bench]]
   top = "plb_increment_tb"
   files = ["tb/plb_spi_host.sv", "tb/plb_jtag_host.sv", "tb/plb_increment_tb.sv"]
   plusargs = ["+test=increments"]

Results
-------

On the RTL of main (da8f84e, and again after the merge of a042356), the run passes in 1.5 s to 1.9 s of CPU time:

.. code-block:: text

   increments: increment_writes: 4900 DAC samples compared, 206 left open by the delta's timing, 0 differ
   increments: second 2: deltas of all eight NCOs follow their new increments at LOOP_CORR -1971968
   increments: second 3: deltas of all eight NCOs follow their new increments at LOOP_CORR -1848064
   BENCH PASS

With the mutant, first as a patch to a copy of ``plb_core`` and then in sign-off's own mutant run (``mutants/runs/25.log.cmd``, ``+signoff_mutant=25``), it fails with the same lines:

.. code-block:: text

   MISMATCH increments: DAC sample 3074: expected (-15, 131), seen (-13, 137) (at 301220.0 ns)
   MISMATCH increments: channel 2 CARRIER_DELTA after the increments were written: expected ff8c58b5, seen ff8c5df3 (at 382585.0 ns)
   MISMATCH increments: 176 DAC samples differ from the model (at 394747.5 ns)
   MISMATCH increments: channel 2 CARRIER_DELTA 800 cycles after the increments were written in second 2: expected ffffff40, seen ffffe2ce (at 1080532.5 ns)
   MISMATCH increments: 13 checks did not hold
   BENCH FAIL

The quick run was repeated on the branch after merging main (``signoff run signoff/plb.toml --only lock,design,bench,coverage,mutants``, 4 jobs). Lock, design, bench, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 benches
     - With the increment bench
     - Main bench alone
   * - Lines
     - 99.863% (1,453 of 1,455)
     - 99.863% (1,453 of 1,455)
     - 99.9%
   * - Branches
     - 99.449% (722 of 726)
     - 99.449% (722 of 726)
     - 99.4%
   * - Mutants of the first draw
     - 29 of 30, 1 equivalent
     - 30 of 30, 1 equivalent
     - 28 of 30
   * - Mutants in control logic
     - 19 of 20, 1 equivalent
     - 19 of 20, 1 equivalent
     - 17 of 20

Mutant 105 (``u_spi.address_q`` never reset) is the only survivor. Every use of the address is qualified by the request (``bus_req``, ``bus_we`` and the request gate of the register map), and each frame loads the register at the end of its address field in the same edge that raises the request. Its reset value therefore reaches no pin, no memory pin and no clock gate enable, so neither a pin check nor a check bound to the cells can show it. The scan chains that would shift it out exist only in the layout's netlist.

Not checked
-----------

Sign-off counts extra benches for coverage and mutants but not at a release, so the release bars still see mutant 25 as a survivor of the main bench (28 of 30). The main bench already has the twelve runs that sign-off allows. The bench and gatesim checks run the main bench alone, so the increment bench has not run on a netlist. The DAC bus is not compared in the loop part, because no document gives the sample at which a new correction or a changed increment reaches the deltas.
