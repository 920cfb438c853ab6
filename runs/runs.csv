run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cells,note
p01,2026-12-22,2259b00,place,-0.993,-3.368,-0.221,14,,2775270,41802,baseline: functional constraints; chains end far from their hookup buffers
p02,2026-12-22,6f45b1a,place,-1.176,-6.195,-0.228,18,,2775270,40889,layout constraints with the test pins free; scan_en tree of 877 buffers at fanout 8
p03,2026-12-22,6f45b1a,place,-1.078,-3.430,-0.229,28,,2775270,40890,chains end on a tail flop beside the hookup (uncommitted step); long wire moves to the band's end
p04,2026-12-22,5f3fd23,place,-0.162,-0.558,-0.235,24,,2775270,40918,scan hops over 100 um buffered at their driver (39 buffers)
p05,2026-12-22,577707c,place,-0.022,-0.022,-0.220,9,,2775270,42257,Metal5 straps over the cells and a strap from each core supply pad; RTL 8161355
p06,2026-12-22,87d3c61,place,-0.037,-0.073,-0.224,0,,2775270,42046,via stacks of six cuts under TopMetal1; no overflow at global route
f01,2026-12-22,87d3c61,route,-1.272,-18.175,0.101,0,1710,2775270,,first run to GDS (tree and fill settings of 541edc2); router finds 1710 grid violations after antenna repair
f02,2026-12-22,541edc2,finish,-1.880,,-1.214,0,0,2775270,,grid clean; sign-off slack fails in shift and capture on host pins and the reset
f03,2026-12-22,a1ef58a,finish,-1.329,,0.058,0,0,2775270,43738,tester modes in the repairs; only the reset's recovery into the TAP fails (constraints)
p07,2026-12-23,e648b7c,place,-0.174,-0.429,-0.222,9,,2775270,41453,RTL d96693f; 2 um Metal5 straps; overflow crowds the notch's inner corner
p08,2026-12-23,c96baeb,place,-0.097,-0.115,-0.215,0,,2775270,41590,soft blockage along the notch's inner edges near the corner
f04,2026-12-23,e648b7c,finish,-1.322,,0.034,0,0,2775270,42973,RTL d96693f; func setup 0.831 ns; only the reset's recovery into the TAP fails in timing
f05,2026-12-23,f1dd535,finish,-1.321,,0.026,0,0,2775270,43056,pad straps in pieces under 28 um and 5 um kept beside wide TopMetal2; DRC left with density rules only; LVS passes
f06,2026-12-23,0c8f7bf,finish,-1.321,,0.026,0,0,2775270,43056,metal fill after routing; DRC left with Activ and GatPoly density and Metal1 and Metal2
p09,2026-12-23,bb83094,place,-0.003,-0.003,-0.218,0,,2775270,42062,RTL 05e4cc4; only pps_out misses by 3 ps against the ideal forwarded clock
f07,2026-12-23,bb83094,finish,0.565,0.000,0.004,0,0,2775270,43856,RTL 05e4cc4; every timing and layout group passes; IR 0.27 %; DRC fails on density alone
s01,2026-12-23,86db6a6,signoff,0.849,,0.022,0,26,2960288,44207,whole sign-off in all four modes: every check passes but DRC density (Activ, GatPoly, Metal1, Metal2); no seal ring
c02,2026-12-23,dd4eff9,finish,0.635,,0.036,0,0,2960288,,final timing of every mode and corner as sign-off extracts; hold repaired with fast-corner wire loads
c04,2026-12-23,864b867,finish,0.634,0.000,0.109,0,0,2960288,44403,hold repaired again on the extracted routed layout (513 buffers); flow's final timing within 1 ps of sign-off's timing checks
s02,2026-12-23,c303c46,signoff,0.634,,0.109,0,82,2960288,44403,whole sign-off of the sealed and filled GDS: every check passes but DRC M2Fil.b (82 fill pairs 0.24 um apart); every density rule passes
s03,2026-12-23,048056d,signoff,0.634,,0.109,0,0,2960288,44403,make signoff on a clean checkout: SIGNOFF PASS in all four modes; DRC 0 counted markers with the kit's extra rules (3060 s); own checks pass
s04,2026-12-23,048056d,release,0.634,,0.109,0,0,2960288,44403,signoff run --release on the build of s03: SIGNOFF PASS at the release bars (main bench alone 28/30 and 19/20 mutants)
e02,2026-12-23,088f879,eco,0.504,,0.109,0,,2960288,,change of release 1.1 made by ECO on release 1.0's routed layout: 1674 cells added 550 removed 19 resized 33 moved 3452 nets routed again; ports pins outline unchanged; fill bound +0.274 ns
s05,2026-12-23,edaf7df,signoff,0.504,,0.109,0,0,2960288,45527,make signoff on a clean checkout of release 1.1: rebuilt 1.0 and the ECO; SIGNOFF PASS in all four modes with the kit's extra DRC rules; own checks pass
s06,2026-12-23,edaf7df,release,0.504,,0.109,0,0,2960288,45527,signoff run --release on the build of s05: SIGNOFF PASS at the release bars (main bench alone 28/30 and 19/20 mutants)
e03,2026-12-23,cefe78f,eco,0.504,,0.109,0,,2960288,45519,change of release 1.2 made by ECO on release 1.1's routed layout: 49 cells added 55 removed 2 unloaded clock leaf buffers removed 0 resized 2 moved 175 nets routed again; ports pins outline unchanged; fill bound +0.274 ns; make eco in a clean clone 310 s
s07,2026-12-23,d5a8463,signoff,0.504,,0.109,0,0,2960288,45519,make signoff on a clean checkout of release 1.2: rebuilt 1.0 and 1.1 from their commits and made the ECO; SIGNOFF PASS in all four modes with the kit's extra DRC rules; own checks pass; fill bound +0.274 ns
s08,2026-12-23,d5a8463,release,0.504,,0.109,0,0,2960288,45519,signoff run --release on the build of s07: SIGNOFF PASS at the release bars (main bench alone 28/30 and 19/20 mutants)
e04,2026-12-24,9292ce2,eco,0.415,,0.091,0,,2960288,47169,change of release 1.3 made by ECO on release 1.2's routed layout rebuilt from d5a8463: 3746 cells added 2096 removed 0 unloaded 191 resized 3581 moved 11304 nets routed again; combiner and canceller kept from 1.2's netlist; ports pins outline unchanged; wire +5.7%; fill bound +0.360 ns
s09,2026-12-24,5a810bd,signoff,0.415,,0.091,0,0,2960288,47169,make signoff on a clean checkout of release 1.3: rebuilt 1.0 1.1 and 1.2 from their commits and made the ECO; SIGNOFF PASS in all four modes with the kit's extra DRC rules; own checks pass; fill bound +0.360 ns
s10,2026-12-24,5a810bd,release,0.415,,0.091,0,0,2960288,47169,signoff run --release on the build of s09: SIGNOFF PASS at the release bars (main bench alone 28/30 and 19/20 mutants)
f10,2026-12-24,f1aceb0,finish,0.613,,0.109,0,,2960288,44394,release 1.3's RTL (e5bca80) as a new implementation with the flow settings of 1.0: core power 38.716 mW; clock tree 6.717 mW; 1103 hold buffers
f11,2026-12-24,18b00db,finish,0.890,,0.126,0,,2960288,44222,leaves of the tree at 0.2 ns of slew; clock pins priced in placement; repairs at 0.3 ns of setup margin: core 36.709 mW; clock tree 4.886 mW; 984 hold buffers (trials at the tree stage in the record)
f12,2026-12-24,b9b6d0b,finish,0.622,,0.109,0,,2960288,44067,RTL 853607f (43 more clock gates): core 29.640 mW; clock tree 3.636 mW; 482 hold buffers after routing and 1163 in all
f13,2026-12-24,3e8cad4,finish,0.622,,0.093,0,,2960288,43598,hold repair after routing mends only the ends that miss: 694 hold buffers; core 29.612 mW; sign-off's timing and layout checks pass; fill bound +0.428 ns
f14,2026-12-24,b9b6d0b,finish,0.540,,0.109,0,,2960288,43565,RTL 853607f with the flow settings of release 1.3 (f1aceb0): core 31.088 mW; clock tree 4.954 mW; 1125 hold buffers
f15,2026-12-24,3e8cad4,finish,0.477,,0.092,0,,2960288,42474,no buffering in timing-driven global placement: core 30.100 mW; not kept
f16,2026-12-24,3e8cad4,finish,0.725,,0.096,0,,2960288,42977,clock pins priced twice as high in placement: core 29.746 mW; not kept
f17,2026-12-24,3e8cad4,grt,,,,,,2960288,,power recovery at global routing stops on a power report that names no scene; not kept
f18,2026-12-24,3e8cad4,finish,0.414,,0.096,0,,2960288,43390,setup repair and placement give slack beyond the target for power: core 29.461 mW; routed setup +0.151 ns before the repair after routing; not kept
t01,2026-12-24,eb5dd36,cts,0.112,,-0.128,,,2960288,42891,trial of release 1.4's RTL as a new implementation to the clock tree (make trial-new): core 22.695 mW with wires estimated from placement; clock tree 3.154 mW
t02,2026-12-24,eb5dd36,place,-0.540,,-1.121,,,2960288,48125,trial of release 1.4's RTL as an ECO on release 1.3's layout stopped after placement (make trial-eco): core 24.932 mW; 6206 nets to route again; 891 registers renamed to the base's; new implementation chosen
f19,2026-12-24,22eef6f,signoff,0.622,,0.093,0,,2960288,43598,make signoff on RTL 853607f stopped after the rtl check to take the merged RTL: every check run until then passed but the own check scan_chains (clock gates' test enable from gates_open; mended in 22eef6f)
f20,2026-12-24,5ce21c2,finish,0.378,,0.092,0,,2960288,42980,merged RTL of 1.4 (memory enables; memory test and discipline gates; kept ramp entry): core 22.171 mW; clock tree 2.870 mW; 834 hold buffers; worst path a scan input padded for hold; tree trials in the record
f21,2026-12-24,5ce21c2,signoff,0.378,,0.092,0,1,2960288,42980,make signoff: 28 checks and every own check pass; lvs and drc fail on one Metal2 bar of the flow's fill that the chip's fill step took out (gds/wires); core 22.171 mW; fill bound +0.088 ns; drop 0.175%
f22,2026-12-24,5ce21c2,finish,0.464,,0.053,0,,2960288,42926,hold repairs before routing also on missed ends alone: scan input +0.968 ns; fill bound +0.387 ns setup and +0.019 ns hold; hold +0.053 ns; not kept
m01,2026-12-24,7ff40b7,power,,,,,,,,release 1.3's core power of 39.820 mW split by group from run s10: 14.636 mW of the flops' 18.081 mW at clock pins; savings estimated at 13.4 mW
s11,2026-12-24,4614468,signoff,0.378,,0.092,0,,2960288,42980,make signoff on a clean checkout: every check and own check passed but lvs and drc on one Metal2 bar of the flow's fill without new fill over it in the GDS (gds/wires); fill step mended in 3ea3784
s12,2026-12-24,4614468,release,0.378,,0.092,0,,2960288,42980,signoff run --release beside s11: lvs failed as in s11; stopped during drc
s13,2026-12-24,3ea3784,signoff,0.378,,0.092,0,,2960288,42980,make signoff on a clean checkout: lvs passed; stopped during drc since the record check failed in s14
s14,2026-12-24,3ea3784,release,0.378,,0.092,0,0,2960288,42980,signoff run --release: 30 checks passed; record failed on core_power_mw missing from runs/signoff.csv; renewed with the goals check in cdfbc99
f23,2026-12-24,565f3c1,signoff,0.378,,0.092,0,0,2960288,42980,make signoff with the flow's fill kept off Metal2 (fc09969; taken back for 3ea3784): every own check and every sign-off check pass but record (core_power_mw missing from runs/signoff.csv; added by --only power,goals --record); core 22.171 mW; fill bound +0.088 ns; drop 0.175%; 834 hold buffers
s15,2026-12-24,cdfbc99,signoff,0.378,,0.092,0,0,2960288,42980,make signoff on a clean checkout of release 1.4 (new implementation from the RTL; release 1.0 rebuilt for the frozen check): SIGNOFF PASS in all four modes with the kit's extra DRC rules; own checks pass; core 22.171 mW; fill bound +0.088 ns
s16,2026-12-24,cdfbc99,release,0.378,,0.092,0,0,2960288,42980,signoff run --release on the build of s15: SIGNOFF PASS at the release bars (main bench alone 28/30 and 17/20 mutants); core power goal 22.171 mW of at most 31.8
f24,2026-12-24,36e71dc,signoff,0.710,,0.093,0,0,2960288,,spare groups (78 of 13 cells) and gate test enables on scan_en: equiv (a spare flop at a chain end undecided) and constrained (68 scan inputs behind spare flops) fail; core 22.451 mW; record differs from 1.4
f25,2026-12-24,a042356,route,0.420,,0.101,0,,2960288,,78 groups with two inverters and no multiplexer; farthest logic cell 170.9 um from a spare of its function
f26,2026-12-24,84d0d84,route,0.805,,0.098,0,,2960288,,67 groups of 14 (two NOR2) with a reach of 178 um; farthest logic cell 180.1 um
f27,2026-12-24,ba3992a,signoff,0.815,,0.079,0,0,2960288,,as f26 with the spare gates' GATE held at 1 for timing: every check passes but equiv (spare flop at chain 6's end) and record; DRC and LVS pass; core 22.428 mW
f28,2026-12-24,132ad9e,signoff-partial,0.616,,0.091,0,,2960288,,no chain ends on a spare flop: sign-off's equiv, timing, power (core 22.177 mW), routing and frozen checks pass; floorplan check passes with 67 groups; whole sign-off not run
f29,2026-12-24,b920add,route,0.506,,0.100,0,,2960288,,groups a row away from placement blockages (group 49 had its supplies cut off under the notch edge at placement): check-placed, floorplan check and sign-off's equiv pass; whole sign-off not run
f30,2026-12-24,6f3252d,signoff-partial,0.647,,0.094,0,,2960288,,layout of f29 built again from the RTL (variant base; same final DEF and netlist): own checks all pass (fill bound +0.407/+0.081 ns); signoff --only bench size timing placement routing power goals --record renewed runs/signoff.csv; core 22.359 mW of which spares 0.140 mW (make power-units)
s17,2026-12-24,3ecb0a1,signoff,0.647,,0.094,0,0,2960288,44101,make signoff on a clean checkout of release 1.5 (new implementation from the RTL with 67 spare groups; release 1.0 rebuilt for the frozen check): own checks all pass; SIGNOFF PASS in all four modes with the kit's extra DRC rules; core 22.359 mW; flow's final timing within 0.002 ns of sign-off
s18,2026-12-24,3ecb0a1,release,0.647,,0.094,0,0,2960288,44101,signoff run --release on the build of s17: SIGNOFF PASS at the release bars (main bench alone 28/30 and 17/20 mutants); core power goal 22.359 mW of at most 31.8; capture test, memory test and scan shift with slow and fast SDF and views-check pass in the same clone
f31,2026-12-24,75e8026,signoff,0.647,,0.093,0,0,2960288,44101,release 1.6 made in metal alone on release 1.5's rebuilt layout (make metal: 2 spare flops and their gates taken, 13 pins moved, 13 nets routed again, 0 cells added/removed/moved/resized): signoff of plb_metal.toml 30 checks pass with the kit's extra DRC rules; only record fails (no row yet); core 22.374 mW; own checks and K1's test on the netlist (zero delay, slow and fast SDF) pass
f32,2026-12-24,7deef01,signoff-partial,0.647,,0.093,0,,2960288,,layout of f31: signoff of plb_metal.toml --only bench size slack placement routing power goals --record wrote the configuration's 16 rows into runs/signoff.csv
s19,2026-12-24,4239ec4,signoff,0.647,,0.093,0,,2960288,44101,make signoff on a clean clone: releases 1.0 and 1.5 rebuilt identical to their builds; make metal gave f31's layout (same DEF and netlists); own checks all pass; sign-off passed every check up to LVS and was stopped in DRC once s20 had found the record incomplete (a first start at 2cd4951 was stopped after CI failed check-floorplan on the 1.6 RTL's 68 spare groups)
s20,2026-12-24,4239ec4,release,0.647,,0.093,0,,2960288,44101,signoff run --release on s19's build: SIGNOFF FAIL on record alone: 4 figures of the constrained and exceptions checks (timed_endpoints, exceptions, excepted_endpoints, max_delays_ns) had no row for plb-metal, since f32 recorded without those checks; every other check passed, DRC without the extra rules included
f33,2026-12-24,855ff7e,signoff-partial,,,,,,,,layout of f31: signoff of plb_metal.toml --only constrained exceptions --record wrote the 4 missing rows into runs/signoff.csv
s21,2026-12-24,2f93e77,signoff,0.647,,0.093,0,0,2960288,44101,make signoff on a clean checkout of release 1.6: releases 1.0 and 1.5 rebuilt identical to their builds; change in metal alone identical to f31 (0 cells added/removed/resized/moved, 13 pins, 13 nets); own checks all pass; SIGNOFF PASS in all four modes with the kit's extra DRC rules; core 22.374 mW; flow's final timing within 0.002 ns of sign-off
s22,2026-12-24,2f93e77,release,0.647,,0.093,0,0,2960288,44101,signoff run --release on the build of s21: SIGNOFF PASS (record 22/22; main bench alone 28/30 and 17/20 mutants); K1's test, capture test, memory test and scan shift with slow and fast SDF, views and views-check pass in the same clone
t03,2026-12-24,8f85d6e,cts,-1.005,,,,,2960288,,trial of release 1.6's RTL at 8 ns (125 MHz grade): placed (ideal clocks) 371 ends below +0.3 ns: code reads -0.998 (256); collar compares -1.145; message/ramp reads -0.310; phase_q fan-out -0.151; combiner sum -0.077; canceller -0.035; output ports -1.383 ideal only; after the tree 276 fail (code reads; collars; phase_q -0.161); CODE_LEN to A_ADDR +0.461
f34,2026-12-25,d448ce2,route,-0.833,,-1.060,0,,2960288,,release 1.6's RTL routed at 8 ns with the flow changed during the run (informational): func -0.833 at code reads; shift hold -1.060 at the scan inputs (rx_data into chain heads) which the 8 ns func bound kept the hold repair from mending (review row S1); ports dac +0.432 clean +0.272 pps +0.417
f35,2026-12-25,924d86a,route,0.391,,0.090,0,,2960288,,release 2.0's RTL (two-cycle code reads; registered message/ramp reads; carry-save sums; scan input latches) at 8 ns: func slow +0.391 (the DAC port) and bist +0.824 at 10 ns; 100 MHz grade func +1.556; hold +0.090; shift/capture setup 0.000 by time borrowing at the input latches; signoff plb125 --only 10 layout/timing checks PASS: power 143.75 mW (core 29.56), IR 0.2285%
f36,2026-12-25,cb4b757,signoff-partial,0.000,,0.089,0,,2960288,,layout of f35: signoff plb125 --only structure crossings electrical slack power constrained clocks exceptions sdc ir: 10 PASS; power 143.75 mW (core 29.56) with the workload at 8 ns; IR 0.2285%; func slow +0.391; shift/capture setup 0.000 by time borrowing at the scan input latches
f37,2026-12-25,9255f77,signoff-partial,0.000,,0.089,0,,2960288,,layout of f35: signoff plb --only lock design bench size placement routing power slack constrained exceptions goals --record: 11 PASS; core 23.66 mW; synth 39090 cells; rows of plb renewed in runs/signoff.csv
f38,2026-12-25,9255f77,signoff-partial,0.000,,0.089,0,,2960288,,layout of f35: the same with plb125 --record: 11 PASS; core 29.56 mW at the 8 ns workload; rows of plb125 added to runs/signoff.csv
s23,2026-12-25,485c76e,signoff,1.555,,0.089,0,0,2960288,39090,make signoff on a clean clone of 485c76e (plb): layout identical to f35; own checks all pass; 31 checks pass with the kit's extra DRC rules; FAIL faults alone (the planted fetch_one_cycle made coverage stop on a failing run instead of failing an item); core 23.66 mW; IR 0.183%; flow's final timing within 0.011 ns of sign-off
s24,2026-12-25,485c76e,signoff,0.391,,0.089,0,0,2960288,39090,the same make signoff (plb125) beside s23: 31 checks pass; FAIL faults alone as s23; func +0.391 at 8 ns (DAC port); core 29.56 mW at the 8 ns workload; IR 0.2285%; flow's final timing within 0.011 ns
s25,2026-12-25,adb68e0,release,1.555,,0.089,0,0,2960288,39090,signoff run signoff/plb.toml --release -j 6 on the build of s23 with the clone at adb68e0 (fault judged by make code-runs): SIGNOFF PASS plb 32 checks (kit's extra DRC rules left out of a release); workload/bist/scale/scan/capture sims with SDF and views-check pass in the same clone
s26,2026-12-25,adb68e0,release,0.391,,0.089,0,0,2960288,39090,signoff run signoff/plb125.toml --release -j 6 beside s25: SIGNOFF PASS plb125 32 checks; workload and scale sims at 8 ns with slow and fast SDF pass
f39,2026-12-25,acc1d57,route,0.537,,0.087,0,,2960288,39738,first mends of release 2.0's faults (coefficient write held to phase 0; carrier delta register in each NCO; forecast read of the code fetch with a three-operand carry; core reset held one edge) at 8 ns: func slow +0.537 bist +0.984 hold +0.087; own checks floorplan FAIL (57.6% routed; 55.5% placed 58.4% projected) and sync_window FAIL (window ends 0.3 ns before a clk edge at the fast corner)
f40,2026-12-25,eb53407+tree,route,0.342,,0.089,0,,2960288,,carrier deltas shown a sample later by the multiplier in place of 96 NCO flops; fetch reuse of the last-word compare: 56.9% routed (pass by 0.1) but 55.3% placed 58.1% projected (CI FAIL); sync_window FAIL; func slow +0.342 bist +0.784
f41,2026-12-25,eb53407+tree,route,,,,0,,2960288,,forecast from the NCO's own first-cycle sum; kit delay cell ahead of the spi_sclk synchronizer: sync_window PASS (1.60 ns before at slow to 0.49 ns before at fast); 57.2% routed FAIL; 54.8% placed 57.7% projected FAIL; timing not taken
f43,2026-12-25,adb68e0,route,,,,0,,2960288,,"release 2.0 rebuilt from its commit for comparison: 54.1% placed 56.9% projected; 56.2% routed; cells by origin against f41: synthesis +3.8k um2, remaps +5.9k, hold buffers +1.0k"
f42,2026-12-25,24b5142,route,0.584,,0.097,0,,2960288,,release 2.1 candidate: code fetch refill without a forecast; core reset held two edges; spi_sclk delay cell: synthesis 564.1k um2 (2.0 569.0k); 53.8% placed 56.6% projected; 56.1% routed; sync window pass; func slow +0.584 bist +0.874 hold +0.097 (8 ns)
f44,2026-12-25,9252645,signoff-partial,1.677,,0.097,0,,2960288,38392,layout of f42: signoff plb --only lock design bench size placement routing power slack constrained exceptions goals --record: 11 PASS; core 23.93 mW; power 115.29 mW; rows of plb renewed in runs/signoff.csv
f45,2026-12-25,9252645,signoff-partial,0.584,,0.097,0,,2960288,38392,the same with plb125 --record: 11 PASS; core 29.90 mW at the 8 ns workload; power 144.08 mW; rows of plb125 renewed in runs/signoff.csv
s27,2026-12-25,265e83a,release,1.677,,0.097,0,0,2960288,38392,"make signoff steps on a clean clone of 9252645 (layout identical to f42, own checks all pass), then signoff run --release on the clone at 265e83a (plb): 31 PASS; FAIL gatesim: the pps run from random and all-ones flop states saw pps_out rise at cycle 1 in acquisition (the core reset held two edges let the power-up state run)"
s28,2026-12-25,265e83a,release,0.584,,0.097,0,0,2960288,38392,"the same with plb125 beside s27: 31 PASS (drc, lvs, faults 5 of 5, record 23 of 23); FAIL gatesim as s27"
f46,2026-12-25,3e20978,route,0.461,,0.087,0,,2960288,,"registers at the output pins cleared at once by rst_n: synthesis 568.5k um2 (f42 564.1k with the same operators; the rest is the mapper's noise); 54.4% placed (57.2% projected with 1.051, 56.8% with 1.044); 56.7% routed; sync window pass; func slow +0.461 (8 ns) +1.561 (10 ns); bist +0.459 (the code read into current_word_q, single-cycle in bist); hold +0.087"
f47,2026-12-25,b44ad2c,route,0.700,,0.076,0,,2960288,,"prefetch gate shut at once by rst_n; power check follows the current word's gate: synthesis 562.3k um2; 53.9% placed 56.3% projected (4.4%); 55.8% routed; window 1.28 to 0.34 ns before (fails the stated 0.4, passes 0.3); func slow +0.700 (8 ns) +1.741 (10 ns); bist +0.714; hold +0.076"
f48,2026-12-25,0aee09a,signoff-partial,0.700,,0.076,0,,2960288,38108,release clone (layout identical to f47): signoff plb125 --only lock design bench size placement routing power slack constrained exceptions goals --record: 11 PASS; core 30.00 mW at the 8 ns workload; power 144.18 mW; rows of plb125 renewed
f49,2026-12-25,0aee09a,signoff-partial,1.741,,0.076,0,,2960288,38108,the same with plb --record: 11 PASS; core 24.01 mW; power 115.37 mW; rows of plb renewed (committed as 123a0c2)
s29,2026-12-25,123a0c2,release,1.741,,0.076,0,0,2960288,38108,"make signoff steps on a clean clone of 09c8b03 (layout identical to f47; own checks all pass; f48/f49 recorded there), then signoff run --release at 123a0c2 (plb): 31 PASS; ERROR faults: refetch_late and fetch_one_cycle patches no longer applied to the fetch"
s30,2026-12-25,123a0c2,release,0.700,,0.076,0,0,2960288,38108,the same with plb125 beside s29; still running when the clone was brought forward to 20b5c1e and ended in SIGNOFF PASS with the new patches; not taken as a release run
s31,2026-12-25,20b5c1e,release,1.741,,0.076,0,0,2960288,38108,"signoff run signoff/plb.toml --release on the same build at 20b5c1e: SIGNOFF PASS plb 32 checks; IR 0.189%; coverage 99.9/99.5; mutants 29 of 30, 17 of 20; flow's final timing within 0.005 ns"
s32,2026-12-25,20b5c1e,release,0.700,,0.076,0,0,2960288,38108,"signoff run signoff/plb125.toml --release on the same build: SIGNOFF PASS plb125 32 checks; core 30.00 mW; IR 0.237%; in the clone scale-sim, bist-sim, capture-sim, scan-sim and views pass; workload-sim with SDF fails in both grades (locked testbench reads the DAC bus bit by bit)"
f50,2026-12-25,704c702,route,,,0.128,0,,2960288,37862,"forwarded clocks through a kit delay cell; memory test built at 9.35 ns; routed hold margin 0.13 ns; DAC order repair by delay cells ahead of the data pads: dac_iq had 0.73 ns of hold at the fast corner, data bits led it by up to 0.56 ns, 28 delay cells did not close it (least lead +0.009 ns at the fast corner) and took the flow's setup to -0.334 ns; not taken"
f51,2026-12-25,9755df3,route,0.304,,0.102,0,,2960288,37862,"DAC order repair shortens dac_iq's delay cells first: two cells, least lead 0.096 ns; func slow +0.304 (8 ns, pps_out) +1.304 (10 ns); bist +0.926; hold +0.102; the forwarded buses' ports kept 0.36 to 0.65 ns of hold at the fast corner"
f52,2026-12-25,f38369c,route,0.724,,0.102,0,,2960288,37862,"forwarded-bus ports' delay cells stepped down to 0.15 ns of hold (DAC data 0.25 ns), 40 cells; DAC order least lead 0.088 ns in the repair, own check 0.085 ns fast and 0.377 ns slow; func slow +0.724 (8 ns) +1.830 (10 ns); bist +0.926; hold +0.102; 53.8% placed 56.2% projected; 56.6% routed; window 1.3 to 0.3 ns before; workload-sim with SDF passes at 10 ns and, with gate misses in reset set apart, at 8 ns"
f53,2026-12-25,d278cb7,signoff-partial,0.724,,0.102,0,,2960288,37834,release clone (layout identical to f52; own checks all pass): signoff plb125 --only lock design bench size placement routing power slack constrained exceptions goals --record: 11 PASS; core 30.29 mW at the 8 ns workload; power 144.45 mW; rows of plb125 renewed
f54,2026-12-25,d278cb7,signoff-partial,1.830,,0.102,0,,2960288,37834,the same with plb --record: 11 PASS; core 24.24 mW (24.245 printed, 24.2445 in its report); power 115.59 mW; rows of plb renewed
s33,2026-12-25,c480079,release,1.830,,0.102,0,0,2960288,37834,"make signoff steps on a clean clone of d278cb7 (layout identical to f52; own checks all pass; f53/f54 recorded there), then signoff run signoff/plb.toml --release at c480079: SIGNOFF PASS plb 32 checks; bist +0.933; IR 0.192%; coverage 99.9/99.5; mutants 29 of 30, 17 of 20; flow's final timing within 0.007 ns"
s34,2026-12-25,c480079,release,0.724,,0.102,0,0,2960288,37834,"signoff run signoff/plb125.toml --release beside s33: SIGNOFF PASS plb125 32 checks; core 30.29 mW; IR 0.240%; workload, memory test, DAC_SCALE and scan capture with SDF pass on f52 (same checksums), scan shift with SDF in the clone's own checks"
f55,2026-12-25,09ce8d6,route,0.868,,0.097,0,,2960288,38909,"release 2.3's RTL (window counted from the expected second; access register at the memories' enables), flow of release 2.2: func slow +0.868 (8 ns) +2.050 (10 ns); bist +0.838 (code memory read to its collar: memory clock 2.106 ns, compare registers 1.837 ns); hold +0.097 at a memory BIST pin where the routed repair's own extraction gave 0.130; reset_entry passes in both grades (release 2.2's layout f52 fails it at the slow corner)"
f56,2026-12-25,09ce8d6,route,0.366,,0.123,0,,2960288,38909,"f55 with the routed repair on sign-off's extraction and the memory test built at 9.2 ns (uncommitted flow): hold +0.123; bist +0.843, the same memory clock skew; func slow +0.366 at 8 ns on the new count from the expected second (two adds in series), +2.022 at 10 ns; not taken"
f57,2026-12-25,8713eea,route,0.347,,0.128,0,,2960288,38909,"the count in one add (8713eea) and the memories' clock pins one buffer nearer the root (uncommitted): bist +1.000; hold +0.128; func slow +0.347 at 8 ns: hold repair put 2.3 ns of delay cells into the core reset tree for the scan modes' removal of rst_n, on the functional release's recovery path; rx inputs +0.453; not taken"
f58,2026-12-25,8713eea,route,0.805,,0.130,0,,2960288,38909,"f57 with the core reset tree kept from repair after the clock tree: func slow +0.805 (8 ns) +1.805 (10 ns), both on rx_data inputs padded to 0.30-0.42 ns of hold in the scan modes; bist +1.034; hold +0.130; not taken (10 ns short of release 2.2's +1.830)"
f59,2026-12-25,8713eea,route,0.806,,0.130,0,,2960288,38909,"f58 with the receive inputs' hold trim, stepping only cells in a single-load chain from the pad: 3 cells shorter, func slow +0.806 at 8 ns; not taken"
f60,2026-12-25,8713eea,route,0.835,,-0.079,0,,2960288,38909,"trim along each input's path of least hold (6 cells shorter ahead of routing): func slow +0.835 (8 ns) +1.993 (10 ns); bist +1.032; hold +0.130 in func but -0.079 in shift and capture, the tester's rst_n removal at the core reset tree: repair before routing had estimated it met, the routed repair did not time the scan modes, and rst_n's layout bound through the muxes' test inputs left no room; not taken"
f61,2026-12-25,5e6c702,route,0.790,,0.130,0,,2960288,38909,"release 2.3's layout: layout constraints free the tester's rst_n through the reset muxes' test inputs; the routed repair times the scan modes and the memory test on sign-off's extraction; 13 receive delay cells shorter ahead of routing; func slow +0.790 (8 ns) +2.050 (10 ns); bist +1.065; hold +0.130 in every mode; reset_entry passes in both grades (clears settle by 13.6 ns, access register +4.436 ns at 8 ns, hold +0.187 ns); dac_order least lead 0.077 ns fast, 0.215 ns slow; utilization 56.9% routed"
f62,2026-12-25,8feb5df,signoff-partial,0.790,,0.130,0,,2960288,38881,"clean clone of 8feb5df (layout identical to f61; every own check passes): signoff plb125 --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,goals --record: 11 PASS; core 30.04 mW; power 144.22 mW"
f63,2026-12-25,8feb5df,signoff-partial,2.050,,0.130,0,,2960288,38881,the same with plb --record: 11 PASS; core 24.04 mW; power 115.40 mW; sign-off utilization 55.4%
s35,2026-12-25,8617b55,release-stopped,,,,,,2960288,38881,"signoff run signoff/plb.toml --release on the clone of f61, stopped after crossings failed: the access register took its data from stage1_q, the first stage of rst_n's release synchronizer, which must feed the second stage alone"
f64,2026-12-25,8ba7832,route,0.857,,0.125,0,,2960288,,"enables gated by the synchronizer's output (953a480): func slow +0.857 (8 ns) +1.857 (10 ns); bist +0.876 (channel 1's code memory read into its fetch registers, memory clock 0.16 ns after theirs with one buffer level taken out); hold +0.125; reset_entry passes; not taken"
f65,2026-12-25,8ba7832,route,0.966,,0.127,0,,2960288,,"memory clock pins two buffer levels nearer the root (uncommitted): func slow +0.966 (8 ns) +2.162 (10 ns); bist +1.020; hold +0.127; reset_entry and dac_order pass; routed utilization 57.3% above the own check's 57%; not taken"
f66,2026-12-25,8ba7832,route,,,,0,,2960288,,"f65 with the memory test built 0.65 ns short again (uncommitted): bist +0.996 at 10 ns; func slow +2.102 at 10 ns; routed utilization 57.4%; not taken"
f67,2026-12-25,720affc,route,0.764,,0.121,0,,2960288,39028,"not taken (sign-off's electrical check: a clock buffer with 10 loads, since memory clock pins had moved onto its net): a kit OR gate of its own (u_access) drives the memories' enables, memory clock pins two levels nearer the root, memory test built at 9.35 ns: func slow +0.764 (8 ns, channel 0's code NCO advance) +1.988 (10 ns, pps_out); bist +1.139; hold +0.121 in every mode; reset_entry passes in both grades (held_q[1] to the enables +3.073 setup at 8 ns, +0.443 hold; clears settle by 13.4 ns); dac_order least lead 0.104 ns fast, 0.345 ns slow; utilization 56.7% routed"
f68,2026-12-25,7dbed90,route,0.801,,0.130,0,,2960288,39028,"release 2.3's layout: memory clock pins moved only onto nets that keep 8 loads; func slow +0.801 (8 ns, KP_SHIFT into LOOP_CORR) +2.082 (10 ns, pps_out); bist +1.126; hold +0.130 in every mode; reset_entry passes in both grades (held_q[1] to the enables +3.326 setup at 8 ns, +0.329 hold; clears settle by 13.1 ns); dac_order least lead 0.100 ns fast, 0.380 ns slow; utilization 56.8% routed; sign-off's structure, equiv, crossings and electrical pass in the working tree"
f69,2026-12-25,7dbed90,signoff-partial,0.801,,0.130,0,,2960288,39000,"clean clone of 7dbed90 (layout identical to f68; every own check passes): signoff plb125 --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,goals --record: 11 PASS; core 30.52 mW; power 144.70 mW"
f70,2026-12-25,7dbed90,signoff-partial,2.082,,0.130,0,,2960288,39000,the same with plb --record: 11 PASS; core 24.43 mW; power 115.78 mW
s36,2026-12-25,091f9c5,release-stopped,2.082,,0.130,0,0,2960288,39000,"make signoff-grades SIGNOFF_FLAGS=--release on the clone of f68: plb SIGNOFF FAIL, 31 checks pass and faults fails: tests/faults/window_closed.patch, made against the first form of the mend, no longer applies (3 of 5 hunks); plb125 stopped"
s37,2026-12-25,69f0c36,release,2.082,,0.130,0,0,2960288,39000,"make signoff-grades SIGNOFF_FLAGS=--release on the clean clone of 7dbed90 brought forward to 69f0c36 (layout identical to f68): SIGNOFF PASS plb, 32 checks; bist +1.132; core 24.43 mW; IR 0.174%; coverage 99.9/99.5; mutants 29 of 30, 17 of 20; faults 6 of 6; flow's final timing within 0.006 ns"
s38,2026-12-25,69f0c36,release,0.801,,0.130,0,0,2960288,39000,"signoff run signoff/plb125.toml --release beside s37: SIGNOFF PASS plb125, 32 checks; core 30.52 mW; power 144.70 mW; IR 0.218%; DRC 0, LVS pass"
f71,2026-12-26,6973921,route,0.772,,0.130,0,,2960288,39095,"the loop's missing compare at or past the point, on release 2.3's flow (new implementation): func slow +0.772 (8 ns, dac_data[5]) +1.972 (10 ns, dac_data[5]); bist +1.151; hold +0.130; hold repair had put 1.57 ns of delay cells between dac_data_q[5] and the test multiplexer ahead of its pad, out of reach of the port trim (hold 0.398 ns at the fast corner); pps_out +2.034 at 10 ns with 0.178 ns of hold; reset_entry passes in both grades; not taken, below release 2.3's func margins"
f72,2026-12-26,35ebe71,route,1.012,,0.130,0,,2960288,39095,"release 2.4's layout: the port trim also takes a DAC data bit's functional path, ports keep 0.137 ns of hold; func slow +1.012 (8 ns, the loop's PI step into LOOP_INTEG) +2.164 (10 ns, pps_out); bist +1.151; hold +0.130 in every mode; every own check passes (fill bound +0.889/+2.089 setup, +0.119 hold; utilization 56.9% routed; reset_entry held_q[1] to the enables +2.991 setup at 8 ns, +0.238 hold, clears settle by 12.4 ns; dac_order least lead 0.140 ns fast, 0.417 ns slow; spi_sclk window 1.37 to 0.35 ns before clk); sign-off's structure, equiv, crossings, rtl and electrical pass in the working tree; workload, bist, scale and capture simulations with slow and fast SDF pass in both grades"
f73,2026-12-26,dcf2f6e,signoff-partial,1.012,,0.130,0,,2960288,39067,"f72 in the working tree: signoff plb125 --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,goals --record: 11 PASS; core 30.00 mW; power 144.19 mW"
f74,2026-12-26,dcf2f6e,signoff-partial,2.164,,0.130,0,,2960288,39067,the same with plb --record: 11 PASS; core 24.02 mW; power 115.37 mW
s39,2026-12-26,81ee051,release,2.164,,0.130,0,0,2960288,39067,"make signoff-grades SIGNOFF_FLAGS=--release on the clean clone of dcf2f6e brought forward to 81ee051 (layout identical to f72): SIGNOFF PASS plb, 32 checks; bist +1.159; core 24.02 mW; IR 0.216%; coverage 99.9/99.5; mutants 29 of 30, 17 of 20; faults 7 of 7; flow's final timing within 0.008 ns; make views views-check passes"
s40,2026-12-26,81ee051,release,1.013,,0.130,0,0,2960288,39067,"signoff run signoff/plb125.toml --release beside s39: SIGNOFF PASS plb125, 32 checks; core 30.00 mW; power 144.19 mW; IR 0.270%; DRC 0, LVS pass; make views views-check passes"
f75,2026-12-26,1348594,route,1.012,,0.130,0,,2960288,39095,"release 2.5's layout: the core ring's TopMetal2 lines 5.0 um wide and 4 um apart (rule TM2.bR); components and signal nets of the final DEF equal f72's; func slow +1.012 (8 ns) +2.164 (10 ns); bist +1.151; hold +0.130 in every mode; every own check passes with f72's figures; make drc-topmetal2 passes, 0 markers (2 on f72's GDS); workload, bist, scale, capture and scan simulations with slow and fast SDF pass in both grades"
f76,2026-12-26,18efc6d,signoff-partial,1.012,,0.130,0,,2960288,39067,"f75 in the working tree: signoff plb125 --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,goals --record: 11 PASS; core 30.00 mW; power 144.19 mW; runs/signoff.csv unchanged"
f77,2026-12-26,18efc6d,signoff-partial,2.164,,0.130,0,,2960288,39067,the same with plb --record: 11 PASS; core 24.02 mW; power 115.37 mW
f78,2026-12-26,18efc6d,signoff-partial,,,,,,2960288,,"f75 in the working tree: signoff plb125 --only grid,ir: PASS; IR 0.279% (VSS, 3.34 mV at (2113.94, 1111.61)); VDD 0.225%"
f79,2026-12-26,18efc6d,signoff-partial,,,,,,2960288,,"the same with plb: PASS; IR 0.223%"
s41,2026-12-26,fd55d3e,release,2.164,,0.130,0,0,2960288,39067,"make signoff SIGNOFF_FLAGS=--release on a clean clone of fd55d3e (layout identical to f75; make drc-topmetal2 and every own check pass): SIGNOFF PASS plb, 32 checks; bist +1.159; core 24.02 mW; IR 0.223%; coverage 99.9/99.5; mutants 29 of 30, 17 of 20; faults 7 of 7; flow's final timing within 0.008 ns; make views views-check passes"
s42,2026-12-26,fd55d3e,release,1.013,,0.130,0,0,2960288,39067,"signoff run signoff/plb125.toml --release beside s41: SIGNOFF PASS plb125, 32 checks; core 30.00 mW; power 144.19 mW; IR 0.279%; DRC 0, LVS pass; make views views-check passes"
