Memory test simulation of the routed netlist
============================================

The memory test is the bench's ``bist`` run (Pseudolite beacon generator: testbench, section Runs): through the TAP at 10 MHz it shifts BIST_CTRL to 1, polls BIST_STATUS until ``DONE`` is set, and checks the status word, with SPI traffic that the memories must drop. Sign-off's ``gatesim`` check runs it on the final netlist from three random start states and from all ones, without delays. ``scripts/bist_record.py`` takes from those logs the cycles from the first TCK cycle of the test (the instruction scan of BIST_CTRL) to the end of the status read that shows ``DONE``, and decodes the status word into ``DONE``, ``FAIL`` and the fail bit of each memory. The cycles must stay under 20,000 and the status must be ``0x001``.

Because the simulator takes SDF, the same run is also simulated with delays, up to 180 us, which is past the end of its first memory test. The SDF of bist mode for the slow (maximum values) and fast (minimum values) corners comes from ``make views-sdf``. Timing checks are judged from the bench's start line at 410 ns on. Before it the bench pulses both resets twice while every input settles from the start of the simulation, so violations there are listed apart.

The commands for a sign-off output ``OUT`` and a layout are:

.. code-block:: sh

   make views-sdf
   python3 scripts/bist_record.py --gatesim build/signoff/OUT/gatesim --netlist FLOW_RESULTS/6_final.v \
     --sdf slow_1p08V_125C=max:build/views/sdf/plb_chip_bist_slow_1p08V_125C.sdf \
     --sdf fast_1p32V_m40C=min:build/views/sdf/plb_chip_bist_fast_1p32V_m40C.sdf

The script writes the lines quoted below to ``build/handoff/bist_sim/excerpt.txt``. The figures below are those of release 1.4's layout, in the clean checkout of commit cdfbc99 that made run s15. The zero-delay figures come from s15's gatesim check (24 of 24 items passed), and the runs with delays used the SDF that ``make views-sdf`` wrote there from each corner's SPEF of the final timing. The earlier records of this run, on the layouts of releases 1.0, 1.2 and 1.3, gave the same cycles and status.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles to DONE
     - Status
     - Timing check violations
   * - final netlist, no delay, three random starts and all ones
     - 10,630
     - ``0x001`` in all four
     -
   * - final netlist, slow corner SDF
     - 10,630
     - ``0x001``
     - 0 (231 before the start line)
   * - final netlist, fast corner SDF
     - 10,630
     - ``0x001``
     - 0 (none before the start line)

::

  final netlist, zero delay, seed1: 10630 cycles from the first TCK cycle of the test to the status read showing DONE, pass
  [sdf] build/views/sdf/plb_chip_bist_slow_1p08V_125C.sdf (Max, scope plb_tb.dut): cells 42308/42308 matched
    (0 not found, 0 CELLTYPE mismatch); IOPATH 166761 (166761 applied); INTERCONNECT/PORT 110567 (110472 applied, 63 unresolved);
    ... 39265 check offsets (0 looser than their own limit from sharing), 10 infeasible
  bist_slow_1p08V_125C: DONE 1, FAIL 0, memory fail bits: code 0 0, code 1 0, code 2 0, code 3 0,
    message 0 0, message 1 0, message 2 0, message 3 0, ramp 0, delay 0
  bist_slow_1p08V_125C: 0 timing check violations from the start line at 410.0 ns on, 231 before it, in the first 216.8 ns
    $setup u_core.u_channel_3.u_encoder.u_count_gate.u_gate at 6.696 ns, short by 56 ps
  bist_fast_1p32V_m40C: 10630 cycles from the first TCK cycle of the test to the status read showing DONE, pass
  bist_fast_1p32V_m40C: 0 timing check violations from the start line at 410.0 ns on, 0 before it, in the first 0.0 ns
  PASS: memory test on the final netlist

The 10,630 cycles are the 10,240 cycles of the 1,024-word memories plus the TAP traffic around them, well within 20,000. Every memory's fail bit reads 0. The violations before the start line are setup checks at the first clock edges (the first that the script lists, at the slow corner, are on a clock gate's enable latch and on canceller flops), whose inputs are still leaving the unknown start state while the first reset is applied. Each run with delays takes 30 to 60 s. The simulator ends it at the time limit with exit status 1, so the script judges the run by its lines and not by that status.

The script was seen to fail on a copy of a log edited to 21,030 cycles and status ``0x00b`` (the fail bit of code memory 1), and on a folder without logs.

Release 1.5
-----------

The same commands ran in the clean checkout of commit 3ecb0a1 that made run s17, on release 1.5's layout, with the SDF of ``make views-sdf`` there (runs/release_1.5.rst). The zero-delay runs of s17's gatesim check (24 of 24 items passed) and the runs with the slow and fast SDF each took 10,630 cycles to a status of ``0x001``, with every memory's fail bit 0. No timing check was violated from the start line on, and 72 (slow) and 2 (fast) were violated before it, in the first 7 ns::

  bist_slow_1p08V_125C: 0 timing check violations from the start line at 410.0 ns on, 72 before it, in the first 6.7 ns
  bist_fast_1p32V_m40C: 0 timing check violations from the start line at 410.0 ns on, 2 before it, in the first 5.6 ns
  PASS: memory test on the final netlist

Not covered
-----------

* The runs with delays stop after the first memory test, so the bench's later parts (``jtag_trst_n`` and ``rst_n`` swept across status reads, tests with code fetches in every other cycle) run without delays only.
* The SDF is written from each corner's SPEF of the flow's final timing, not from sign-off's own extraction files.
* The simulator reports 10 of 39,265 negative timing check pairs in the slow corner's SDF as infeasible to place with their delayed signals; those checks are not judged as drawn, and this was not looked into.
* No run here sees a fail bit set, because the memory models hold no faults and none is injected.
