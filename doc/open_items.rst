Pseudolite beacon generator: open items
=======================================

This list gives what release 2.5 leaves open or unchecked, and what was noticed and left. ``signoff/pending`` holds the rows that sign-off reads, and each row there has its reason.

Speed grades
------------

- Sign-off's bench check runs the main testbench at the first clock of the design description, 10 ns, in both configurations, and the second and timing benches run only in its coverage and mutant checks, also at 10 ns. The 125 MHz grade's configuration runs its power workload at 8 ns by giving ``+period_ns=8.0`` ahead of the bench's own argument. The main testbench at 8 ns was run outside sign-off: ``workload``, ``spi``, ``slips``, ``delays``, ``cancel_step``, ``channels``, ``lengths``, ``resets`` and ``field_timing`` pass, and ``bist``, ``pps`` and ``scaling`` fail identically on release 1.6's RTL. Their causes are times and counts fixed for 10 ns inside the locked testbench (``bist`` writes a register 600 cycles into a memory test that ends before the write at 8 ns, and runs the memory test at 8 ns, which the interface does not allow; ``pps`` lets its host traffic run past the free-running second; ``scaling`` spaces its writes 1,840 cycles apart, shorter than a write, a wait and a read at 8 ns). No change outside the locked files can make them pass, so they stay listed misses of the 125 MHz grade. ``resets`` and ``field_timing`` passed at 8 ns once the project's own vectors kept every write at least 455 samples from the last and the first at sample 470 or later (testbench guide, section Runs at 8 ns).
- The forwarded clocks lose duty cycle in the ``clk`` input pad (0.171 ns rise against 0.834 ns fall at the slow corner), so at 125 MHz ``dac_clk`` and ``clean_clk`` are low for 3.64 ns of 8 ns at the pin at the slow corner (45%), with 3 ns edges into 8 pF. The pad's Liberty gives no minimum pulse width, and the DAC's minimum low time is not in the documents. The simulator rejects a pulse shorter than a cell's delay, so the simulations of the routed netlist give the two forwarded clock pads a zero pulse limit in their SDF copies. The forwarded clock's delay cell in ``plb_clock_out`` delays both edges alike. A fix that delays only the rising edge (an AND of the clock with the delay cell's output) would give about 4.05 ns low at the pin at the slow corner, and its hold cost on the buses was not worked out for release 2.2's layout. It was not made, since no report of the trial or review row asks for it.
- A second round of RTL changes for paths that missed the 0.3 ns repair margin at placement with ideal clocks (the code NCOs' phase add, the discipline loop's window compares and ``pps_out``) was written but not taken into release 2.0. After the clock tree and its repair, the release RTL had no register path below the margin, while that round added 80 registers, moved the effect of ``SEC_CYCLES`` and ``PPS_WINDOW`` writes on the window edges one edge later, and took the floorplan check's projected utilization over its limit.
- In shift and capture, timing into the scan input latches reads 0 ns of setup slack at every corner, because each latch passes the tester's bit while open and the timer reports the borrowed time. The path from each latch to its chain's first flop has about 29 ns.
- The locked scan testbench drives the scan inputs 30 ns after the rising edge, while the input latches are shut, so ``make scan-sim`` and ``make capture-sim`` shift each chain for one cycle more than it has flops. A tester that drives within the interface's 10 ns shifts exactly as many cycles as flops.
- With the 100 MHz values of ``SEC_CYCLES`` and ``EPOCH_CYCLES``, a 125 MHz part never locks to the 1PPS in the second testbench's run ``host_125``: every pulse is taken as a new candidate, ``LOCKED`` stays 0 and ``pps_out`` stays low. It does not drive ``pps_out`` every 0.8 s, as a first reading of the hazard had it.
- Sign-off's coverage check stops on a failing bench run instead of failing an item, so a planted fault that breaks a run of the second testbench is not caught by it. The fault of review row S2 is judged by ``make code-runs`` instead, which runs the three code read runs with the simulator.
- The simulations of the routed netlist count, but do not fail, timing check violations at the first stage of the synchronizers of asynchronous pins (``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``pps_in``; 37 at the slow and 224 at the fast corner in the 8 ns workload) and at the data inputs of flops held in reset (4 at the fast corner at 8 ns, 14 to 24 ps short, inside the testbench's own ``rst_n`` pulse).
- The DAC bus ports are the worst ``func`` path of the 125 MHz grade (+0.391 ns, +0.192 ns with the fill), with hold delay cells on the data that the fast corner needs.

Release 2.5
-----------

- Sign-off's DRC runs the kit's KLayout deck with its recommended rules (it notes the deck's Pad.fR markers at the bond pads in runs s41 and s42), but the deck's rule TM2.bR finds no marker, even for two 6 um lines 2 um apart over 200 um, in flat and in deep mode. The project's script (``make drc-topmetal2``) stands in. ``make signoff`` runs it on the chip's GDS, but sign-off and CI do not.
- That script reads the drawn TopMetal2 (134/0). The fill on TopMetal2 is not part of its input, and the kit's fill rules in sign-off's DRC judge it.
- The script takes a parallel run as one part of a wide outline beside the other line. A line beside several wide straps that join one narrow line, each strap less than 50 um wide, has a run at each strap, and the runs are not added up. The rule's text does not say which reading it means.
- Whether the deck's other recommended rules (Pad.fR, MIM.gR, npn13G2.bR) find what they should was not looked into. The design has no MIM capacitor or npn device.
- The ring's TopMetal2 lines are a sixth narrower, and the static IR drop rose to 0.223% and 0.279% (release 2.4: 0.216% and 0.270%), well inside the 1.6% limit.

Release 2.4
-----------

- The interface gives no exact ``irq`` edge for a ``PPS_WINDOW`` or ``PPS_MIN_WIDTH`` write that puts the holdover point behind the count. The plan says that the loop goes into holdover at the next edge, the RTL raises ``irq`` 3 edges after the landing edge, and ``pps_window_change`` accepts 1 to 4 edges.
- A pulse that rose inside the old window and is still being qualified when such a write lands is declared missing and then accepted in the same second, so ``PPS_MISSING`` and ``irq`` show beside ``LOCKED``. This was found by reading the RTL and was not simulated.
- The model takes ``PPS_WINDOW`` and ``PPS_MIN_WIDTH`` as fixed for a run, so no model vector covers a write of either inside a run. The second bench's window runs are the only check of the rule.
- Release 2.4's layout lowered core power but raised the static IR drop to 0.216% and 0.270% (release 2.3: 0.174% and 0.218%). The worst node moved to a canceller cluster near the core's east edge, where it stays in release 2.5. Where the canceller's cells are placed against the straps was not worked out.
- Three figures of the own checks came out below release 2.3's, each within its limit: hold with the fill as a bound (+0.119 ns, at a memory data pin, against +0.124 ns), the routed utilization (56.9% against 56.8%, limit 57%) and ``held_q[1]``'s paths to the memory enables in ``reset_entry`` (+2.991 ns setup at 8 ns and +0.238 ns hold, against +3.326 and +0.329 ns).
- ``pps_window_change`` uses a ``SEC_CYCLES`` of 8,000, a multiple of its 500-cycle epoch, so ``LOOP_ERR`` is the same at every pulse. Its test that a pulse updated the loop would miss a pulse that was not accepted if that error were exactly 0. At 10 ns and 8 ns it is −7 and −1.

Release 2.3
-----------

- The own check ``reset_entry`` covers the memory pins alone. A clear that reaches a clock gate's enable or another register's data late in the cycle of the reset's assertion is still timed by no check (section Releases 2.1 and 2.2).
- ``reset_entry`` takes a port as held when its enables are constant 0 with the synchronizer's ``held_q[1]`` and ``stage2_q`` at 0, and times ``held_q[1]``'s own paths to them. That both are low from the asserting edge on comes from the RTL and is seen in simulation, not from the netlist.
- The new window logic of the discipline loop took synthesis from 37,862 to 39,028 cells (sign-off counts 39,000), and the routed layout's utilization to 56.8% against the own check's limit of 57%. The check at placement holds the placed figure (54.6% in CI) to the band since release 2.3, and prints a projection with the largest growth seen (57.5%), which no longer decides.
- The layout's multi-mode timing session gives a scene no parasitics unless the scene names them, and then it timed the scan modes' hold about 0.2 ns better than a session of one mode did (a probe on run f60). The routed repair names the routed parasitics in every scene; the repairs before routing use estimates in every scene, as before.
- The interface gives the ``irq`` edge of a rejected pulse, but not that of a missing one. The second testbench's window runs take it as ``PPS_MIN_WIDTH`` + 4 edges after the window's last edge, as for a pulse that rises one edge after the window, and the RTL meets it.
- The plan's convergence figures are given for the settings of the testbench's run ``cancel_step``; no bound over carrier phases, Gold taps, echo delays and start samples was derived.

Releases 2.1 and 2.2
--------------------

- The core reset asserts at a ``clk`` edge and reaches the flops through its tree within the cycle, so a flop cleared early can change the enable of a clock gate, or the data of a flop, that the tree reaches later, just ahead of the next edge. From release 2.3 the memories take no access from that edge, and ``reset_entry`` times the clears' paths to their pins, but sign-off's timing does not follow a path through a flop's reset to its output, so no check covers gates and registers. The workload simulation with SDF sets apart such misses when every flop behind the gate, or the flop itself, is held in reset from 1 ns before the miss to 10 ns after its edge: at 8 ns and the slow corner release 2.2's layout has one at the epoch gate of channel 1's interleaver (6 ps). In release 2.1's layout the same run had such misses only at flops held in reset. Whether a register that stays out of reset can take such a value was not worked out.

- The core reset is unknown for the first two ``clk`` edges after power-up in four-state simulation, because the two flops that hold it off until the second edge after ``rst_n`` falls have no reset (review row T4). The RTL assertions take an unknown reset as reset, and the second bench's compare check starts two edges into reset. The locked collar start check of the main bench's extra runs (``bist``, ``channels``, ``workload``) does not: with the simulator in ``tools/`` it fires once at those first edges in each run. Sign-off runs these runs in two-state simulation, where they pass, and its gate-level runs from random and all-ones flop states pass.
- The timing bench's check of the memory ports judges changes against the ``clk`` edge in zero-delay simulation only, and its read-back after each cut reset cannot fail there, because a zero-delay reset clears every register at once. The hazard of review rows T4 and U2 lives in the layout's delays, and no simulation with delays places ``rst_n`` inside a cycle; from release 2.3 the own check ``reset_entry`` times its paths.
- ``delta_align`` is sure to see a late change only one change at a time, and it allows 230 samples for the pipeline from the NCOs to the DAC bus, which the interface does not give. It uses the combiner's arithmetic at full gain, so a fault there fails it too. ``coef_write`` takes the receive timing of the interface (``RX_LEVEL`` 4, the cleaned I word 7 edges after its take) and pin delays below half a cycle, so it runs on the RTL and zero-delay netlists only.
- The code fetch's refill (review row T3) reads the word after the chip's word first, so samples *n* + 1 and *n* + 2 after a ``MEM_SEL`` or ``CODE_LEN`` change carry the old code more often than in release 2.0. The interface leaves them undefined.

- Sign-off's mutant checks of releases 2.1 and 2.2 leave four mutants alive on the main testbench: 26 (``bus_addr[15]`` stuck at 1 in the delta multiplier's channel decode), 91 (a BIST collar's ``write_step`` stuck at 1), 105 (``u_spi.address_q`` without reset) and 110 (``chip_word == 0`` inverted in the code fetch's one-word test, which steers the host's slot at a one-word code). Whether the second bench's ``code_short_word`` catches 110 was not run.

- Core power at the workload is 24.43 mW (100 MHz) and 30.52 mW (125 MHz) in release 2.3, 0.19 and 0.23 mW above release 2.2's, 0.77 and 0.96 mW above release 2.0's, and within the limit of 31.8 mW. The mends of releases 2.1 and 2.3 added logic (release 2.3's window logic about 1,050 cells), and the layouts of 2.2 and 2.3 keep more hold after routing. Where the increase lies by unit was not worked out.

Carried over from earlier releases
----------------------------------

- Mutant 25 (``bus_addr[15]`` stuck at 1 in the delta multiplier's channel decode) is caught by the second testbench's run ``increments`` but not by the locked main testbench, and ``u_spi.address_q`` without reset (mutant 105) is caught by no check, since every frame loads it before use.
- The capture test uses two random states at each corner. No test pattern generation was run, so the fault coverage of scan capture is not known.
- The checks of the gates' test enables accept a pair of inverters between ``scan_en`` and a gate's ``SCE``, which repair inserts.
- Sign-off's power check weighs a memory's power states by the product of its enables' duties, so it counts about half the delay memory's access energy (release 1.5's record).
- The equivalence job of CI gives no counterexample on a faulty netlist: it ends with no answer after a budget of about 400 s.
- Paths bounded by a maximum delay that ignores clock latency (synchronized inputs, receive-bus scan inputs, ``spi_miso``, ``irq``) become plain clock arcs in the Liberty views; the integration notes say how to time the board against them.
- Sign-off notes recommended-rule markers (Pad.fR) inside the kit's pad cells where bond pads meet I/O cells; they are not counted.
- In the RTL and in zero-delay netlist simulation the ``spi_sclk`` synchronizer always takes an edge inside its window at the first ``clk`` edge, and no simulation with delays places a write there.
- Spare group names carry two digits, so a layout with 100 groups or more would break the naming rule that the checks read.
- Release 1.6's change in metal alone (``make metal``) and the ECOs of releases 1.1 to 1.3 (``make eco``) run only on their own commits.
