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

The script writes the lines quoted below to ``build/handoff/bist_sim/excerpt.txt``. The figures below are those of release 1.2's layout (run e03's build at commit d5a8463, whose final DEF is identical to that of the release's clean checkout). The zero-delay figures come from sign-off's gatesim check of that layout run alone (``signoff run signoff/plb.toml --only gatesim --out build/gs12``, 22 of 22 items passed), and the runs with delays used the SDF that ``make FLOW_VARIANT=eco views-sdf`` wrote from each corner's SPEF of the final timing. The earlier record of this run, on release 1.0's layout, gave the same cycles and status.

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
     - 0 (15 before the start line)
   * - final netlist, fast corner SDF
     - 10,630
     - ``0x001``
     - 0 (10 before the start line)

::

  final netlist, zero delay, seed1: 10630 cycles from the first TCK cycle of the test to the status read showing DONE, pass
  [sdf] build/views/sdf/plb_chip_bist_slow_1p08V_125C.sdf (Max, scope plb_tb.dut): cells 44834/44834 matched
    (0 not found, 0 CELLTYPE mismatch); IOPATH 176537 (176537 applied); INTERCONNECT/PORT 114229 (114133 applied, 64 unresolved);
    ... 37565 check offsets (0 looser than their own limit from sharing), 10 infeasible
  bist_slow_1p08V_125C: DONE 1, FAIL 0, memory fail bits: code 0 0, code 1 0, code 2 0, code 3 0,
    message 0 0, message 1 0, message 2 0, message 3 0, ramp 0, delay 0
  bist_slow_1p08V_125C: 0 timing check violations from the start line at 410.0 ns on, 15 before it, in the first 8.9 ns
    $setup u_core.u_rx_if.entry_q_q[6][11]$_DFFE_PN0P_ at 8.891 ns, short by 69 ps
  bist_fast_1p32V_m40C: 10630 cycles from the first TCK cycle of the test to the status read showing DONE, pass
  bist_fast_1p32V_m40C: 0 timing check violations from the start line at 410.0 ns on, 10 before it, in the first 5.7 ns
  PASS: memory test on the final netlist

The 10,630 cycles are the 10,240 cycles of the 1,024-word memories plus the TAP traffic around them, well within 20,000. Every memory's fail bit reads 0. The violations before the start line are setup checks at the first clock edges, on receive FIFO flops at the slow corner and on canceller, combiner and register flops at the fast corner, whose inputs are still leaving the unknown start state while the first reset is applied. Each run with delays takes about 30 s. The simulator ends it at the time limit with exit status 1, so the script judges the run by its lines and not by that status.

The script was seen to fail on a copy of a log edited to 21,030 cycles and status ``0x00b`` (the fail bit of code memory 1), and on a folder without logs.

Not covered
-----------

* The runs with delays stop after the first memory test, so the bench's later parts (``jtag_trst_n`` and ``rst_n`` swept across status reads, tests with code fetches in every other cycle) run without delays only.
* The SDF is written from each corner's SPEF of the flow's final timing, not from sign-off's own extraction files.
* The simulator reports 10 of 37,565 negative timing check pairs in the slow corner's SDF as infeasible to place with their delayed signals; those checks are not judged as drawn, and this was not looked into.
* No run here sees a fail bit set, because the memory models hold no faults and none is injected.
