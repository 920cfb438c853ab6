Runs f24 to f29: spare cells and the gates' test enable
=======================================================

These runs build the RTL of review row J1 (every clock gate's test enable on ``scan_en`` alone, commit da8f84e) through the flow with the spare cell groups of ``flow/spares.tcl``, as a new implementation on release 1.0's die, pad ring, floorplan, macros and grid. Each run is ``make finish`` in the working checkout, f24 as variant ``base`` and the others as variants of their own name. Runs f24 and f27 then went through the chip GDS and the whole sign-off (``signoff run``, out folders ``build/signoff/f24`` and ``f27``). Run f28 went through sign-off's equivalence, its timing, power, routing and frozen checks (``--only``, out folders ``build/signoff/f28_equiv`` and ``f28_timing``) and the floorplan check. Its goals check could not run in that selection, because the bench's figures come from the bench check. None of them is a release.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Spares
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Core power (mW)
     - Sign-off
   * - f24
     - 36e71dc
     - 78 groups of 13, reach 172 um
     - +0.710
     - +0.093
     - 22.451
     - fail: equiv, constrained, record
   * - f25
     - a042356
     - 78 groups of 13 (two inverters, no multiplexer)
     - +0.420 (flow)
     - +0.101 (flow)
     -
     - not run
   * - f26
     - 84d0d84
     - 67 groups of 14 (two NOR2), reach 178 um
     - +0.805 (flow)
     - +0.098 (flow)
     -
     - not run
   * - f27
     - 84d0d84, ba3992a
     - as f26
     - +0.815
     - +0.079
     - 22.428
     - fail: equiv, record
   * - f28
     - 132ad9e
     - as f26
     - +0.616
     - +0.091
     - 22.177
     - equiv and the timing, power, routing and frozen checks pass

Figures marked "flow" come from the hold repair after routing. The others are sign-off's. Release 1.4 had +0.378 ns, +0.092 ns and 22.171 mW (run s15).

Constrained endpoints
---------------------

Run f24 failed the check that every endpoint is timed: 68 scan inputs behind spare flops were unconstrained in all four modes. The timer derives a clock gate's output from ``GATE`` and leaves out ``SCE``, so with ``GATE`` tied low it took the spare gates as shut even in shift, and the spare flops launched nothing. Run f27 holds ``GATE`` of the spare gates at 1 for timing in every mode (``constraints/plb_clocks.tcl``, commit ba3992a), and its check passes (33 of 33 items).

Equivalence
-----------

Runs f24 and f27 stopped the equivalence check with one register undecided, ``spare_g04_flop0``. In both it was the last flop of chain 6, beside its hookup buffer, which the stitcher reserves a tail flop for. The stitcher now never ends a chain on a spare flop (commit 132ad9e). Run f28 ends every chain on a core flop, and sign-off's equiv passes (6 of 6 items, out folder ``build/signoff/f28_equiv``)::

  PASS  equiv        6 of 6 items passed, 24 s

Run f27
-------

Every other check of run f27 passed, DRC with the kit's rules (3,120 s) and LVS among them. The record check failed on figures that differ from release 1.4's in ``runs/signoff.csv`` (setup slack 0.815 against 0.378 ns, 736 excepted endpoints against 732, 27 exceptions against 26), which a release renews. Its spares (floorplan check on the placed and final layouts of f27 and the placed layout of f28): 67 groups, 134 inverters and 134 NOR2, 67 of each other function, no multiplexer, 268 ``tielo`` and 67 ``tiehi``, every logic cell within 180.1 um of a spare of each function, the widest tie net 23.9 um. The capture test passes on f27 without delays and with the slow and fast SDF (run record Capture simulation of the routed netlist).

Run f29
-------

CI's check of the placed layout (``make check-placed``, in a clean clone of commit eb801ae) failed on run f28's flow: group 49 stood in the row under the notch's edge, whose ``VSS`` rail has no strap before routing, so nine of its cells had their supplies cut off::

  [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 9 cell and 0 block pins.
  check_placed: FAIL  VSS grid shapes all connected

Groups now keep a row away from every placement blockage. Run f29 places 67 groups again, passes the check of the placed layout and the floorplan check (every logic cell within 179.4 um of a spare of each function), has the chains of run f28 (641 flops in seven chains and 640 in chain 6, one lockup latch, 6 to 12 spare flops a chain) and 52.8% utilization, and its hold repair after routing leaves +0.506 ns setup and +0.100 ns hold. Sign-off's equiv passes on it (out folder ``build/signoff/f29_equiv``).

Not run
-------

Run f29 itself went through no more than is given above. Its layout, built again from the RTL as run f30 and in the release clone of commit 3ecb0a1, became release 1.5, which went through the whole sign-off, the final timing, the scan shift, the capture test, the memory test with SDF and the hand-off views in runs s17 and s18 (runs/release_1.5.rst). The spares' own power is given there and in the plan, section Spare cells.
