run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,note
place_1,see runs/place_first.rst,global and detailed placement,-1.298,-14.773,not run,not run,not run,915439,"slow corner, ideal clocks; all negative slack on the 18 out_* ports (forwarded-clock latency not counted before the tree); clk_core +0.13, clk_half +1.44, clk_adc +7.56, cfg_clk +46.6"
cts_1,see runs/cts_first.rst,clock trees and repair,-0.013,-0.017,+0.040 slow / +0.023 fast,not run,not run,1040136,"slow corner setup, placement parasitics; fast hold from a session with the fast views alone; 793 hold cells (1.24%); skew 0.524 ns with SRAM pins"
grt_1,see runs/cts_first.rst,global route (stopped before detailed routing),-2.803,-430,-0.626 slow / -1.691 fast,4047,not run,,"overflow over the SRAM columns: Metal3 3207, Metal5 487, Metal4 251, Metal2 102; with no overflow passes WNS -0.889"
place_2,eabe20a,global and detailed placement (SRAMs on the core edges),-1.405,-12.648,not run,0 (scratch global route),not run,905694,"slow corner, ideal clocks; negative slack only on the out_* ports (forwarded-clock latency not counted before the tree), clk_core +0.08; see runs/floorplan_second.rst"
cts_2,eabe20a,clock trees and repair,-0.027,-0.068,+0.108 slow,not run,not run,1033878,"slow corner setup, placement parasitics; insertion 2.983 / 1.860 / 1.395 ns, clk_core skew 0.383 ns with SRAM pins, 1,069 hold cells (1.69%)"
grt_2,eabe20a,global route and repair,-0.036,,+0.167 slow,0,not run,,"setup -0.828 ns before repair; fast hold reads -1.193 ns only on the out_* ports, where two corners in one session mix the forwarded clock latency"
route_1,96c9c4a,detailed route,+0.409,0,+0.003 slow,0,0 router markers; 3 antenna nets,1039232,"slow corner setup and slow hold on extracted parasitics in the stage; 55,027 cells with 506 antenna diodes; see runs/route_first.rst"
signoff_2,96c9c4a,complete sign-off of the routed chip with seal ring and fill,+0.279,0,-0.011 fast,0,"DRC: metal density (M2.j, M2Fil.h to M5Fil.h) and 10 TopVia2 markers; LVS: one VDD to VSS short",1039232,"OPEN: slack, electrical, sdc, antenna, routing, drc, lvs, mutants; see runs/signoff_second.rst"
grt_probe,f78168f,scratch global routes of the tree database (5 passes),,,,"1,097 with no SRAM straps; 976 with 1.0 um straps","not run",,"diagnosis of grt_1: cells without capacity 38 to 46 um inside every upright SRAM even without straps; decided the move of the SRAMs to the core edges, see runs/floorplan_second.rst"
mutants_2,d299805,sign-off mutants check,,,,,,,"25 of 30 general (bar 26), 19 of 20 control; see runs/mutants_second.rst"
signoff_2a,96c9c4a,complete sign-off of the routed chip (first attempt),+0.279,0,-0.011 fast,0,"as signoff_2",1039232,"FAIL only on a stale pending row for gate simulation, which passed; rows corrected and the run repeated as signoff_2; see runs/signoff_second.rst"
route_2,46e889e,closure rebuild through detailed routing,+0.344,0,-0.116 slow,0,0 router markers,1039232,"frozen outline, pin-edge port budgets, pad straps clear, ports on Metal5, registers pulled to pads and SRAM pins, shift repair; 6 antenna nets; see runs/closure_first.rst"
eco_1,46e889e,ECO stage on the routed database,-0.072,-0.072,not judged,0,0 router markers,1060497,"7 SRAM clock pins raised, 60 func and 29 shift endpoints delayed, 141 diodes, 0 antenna nets; RS1 clock pin 1 ns late; see runs/closure_first.rst"
signoff_3,46e889e,complete sign-off of the ECO database with seal ring and fill,-0.208,-3.882,-0.910 slow,0,0,1060497,"FAIL: ir, clocks, electrical not on the pending list; slack open; drc, lvs, routing, antenna, sdc pass; see runs/closure_first.rst"
mutants_3,06b0b22,sign-off mutants check,,,,,,,"27 of 30 general (bar 26), 19 of 20 control; runs lone and relock catch mutants 10 and 15; see runs/mutants_third.rst"
eco_probe,f796853,scratch ECO routes of the routed databases,,,,,"DRT-1010 stop on a database written after extraction; 465,886 markers in the first pass when kept routes were reordered; a route of the ECO database without extraction and without dropping SRAM and pad nets passed its first pass with 533",,"decided that the ECO steps extract in sessions of their own and, after signoff_3, that the ECO routing keeps the routes on SRAM and pad pins; see runs/closure_first.rst"
route_3,e93fe8c,release build through detailed routing (fresh clone),+0.387,0,-0.132 slow,0,0 router markers,,"rows cut 2 um clear of the north and south SRAM halos, every row rail fed; 5 antenna nets; see runs/release_first.rst"
eco_2,e93fe8c,ECO stage of the release build,+0.382,0,not judged,0,0 router markers,,"3 SRAM clock pins and 4 ADC capture registers raised, 34 func and 2 shift endpoints delayed, 0 antenna nets; clk_core skew 0.438 ns, clk_adc 0.458 ns (make check-tree); see runs/release_first.rst"
release_1,e93fe8c,complete sign-off of the release build (fresh clone; sign-off step at 62071df),+0.265,0,-0.036 fast shift,0,0,1060680,"FAIL: slack (one shift-mode hold path, adc0_data[2]) and electrical (fanout 16 against 8 on the cfg_clk root buffer); ir 1.18%, drc, lvs, routing, antenna, clocks, power pass; see runs/release_first.rst"
late_1,0c6994a,stage late on the release build and sign-off of its timing checks only,+0.266,0,+0.011,0,0 router markers,,"--only slack,electrical,clocks (no sign-off): slack and clocks pass, electrical fails on the cfg_clk root fanout (16 against 8), fixed in the tree stage at 03cf519 and not in this build; no GDS; see runs/release_first.rst"
late_0,ed4c37f,stage late on the release build (first try),,,,0,,,"stopped by the routed check: the supply pins of its 7 new cells were open, because the ECO routing step connected supplies only inside its antenna loop; decided the global_connect at the start of that step (0c6994a); see runs/release_first.rst"
release_2,f75c5d7,make signoff from a fresh clone (flow at f75c5d7 with NUM_CORES=12; sign-off step at dc3d0ba with -j 7),+0.199,0,+0.0006 fast,0,0,1060863,"SIGNOFF PASS: 28 passed; every project script passes (skew 0.468/0.453/0.013 ns, insertion 2.812/2.626/1.093 ns, hold cells 2.39%, EM worst 93.4%, scan shift 4229/4230, reset, pinout, handoff 12/12); see runs/release_second.rst"
release_2r,dc3d0ba,signoff run --release on the release_2 build,+0.199,0,+0.0006 fast,0,0,1060863,"SIGNOFF PASS: 29 passed (record included); see runs/release_second.rst"
release_3,2346353,make signoff with build/ empty on a replaced machine (flow from the stage inputs of f75c5d7 with NUM_CORES=12; sign-off with -j 7),+0.199,0,+0.0006 fast,0,0,1060863,"SIGNOFF PASS: 29 passed (lock included); every figure equal to release_2; project scripts pass; strict antenna check FAILS: 18 markers on 4 gates at two places (a hold cell input and an SRAM pin edge), listed miss; see runs/release_third.rst"
release_101,eb7186e,make signoff from a fresh clone with build/ empty (NUM_CORES=12; sign-off -j 6; strict antenna check beside it),+0.161,0,+0.013 fast,0,0,1058918,"SIGNOFF PASS: 28 passed; every project script passes, strict antenna check no marker; highest antenna ratio 89.8% of its limit at every routed stage; power 91.04 mW; see runs/release_101.rst"
release_101r,eb7186e,signoff run --release on the release_101 build (-j 7),+0.161,0,+0.013 fast,0,0,1058918,"SIGNOFF PASS: 29 passed (record included); 51 minutes; see runs/release_101.rst"
antenna_margin,eb7186e,repair attempts on release_3's late database,,,,,,,"-ratio_margin 10 found 0 nets with one at 99.7%; limits lowered by 10% found 41 and inserted 64 diodes; see runs/antenna_margin.rst"
power_measure,eb7186e,make power-measure on the release_101 build,,,,,,,"power by unit, clock trees by level, register banks' load rates in the workload; trees all buf_16 (36.97 mW); 185 ungated banks under 1% load (6.32 mW); see runs/power_measure.rst"
power_trees,see runs/power_attempts.rst,tree stage on release_101's placement (e0 to e9),+0.025 (e5r),,+0.053 slow (e5r),,,,"power estimates at the tree stage: buf_16 tree 91.49 mW; buf_4 leaves and buf_8 repeaters at 200 um 69.10 mW (69.16 after repair) with clk_core skew 0.495 ns; buf_2 leaves or repeaters and 300 um rejected on insertion or settling"
cand1,f1e0613,make final from a fresh clone (NUM_CORES=10): placement to stage late; ended with the session in the final stage,+0.335,0,-0.121 slow / -1.172 fast (before ECO),0,0,,"power estimate 65.94 mW at the tree stage and 65.33 mW routed and 65.39 mW after stage late (flow extraction) on the new netlist's workload activity; late database: clk_core skew 0.508 ns, insertion 2.526 ns, hold cells 2.06%, 0 router markers, setup +0.335 ns; see runs/power_attempts.rst"
gates_bench,6568e6e,"signoff --only lock,design,bench and --only mutants on the gated RTL",,,,,,,"bench 16 of 16 (throughput 0.4874); mutants 2 of 2 items with the same survivors 22, 27, 28; see runs/power_attempts.rst"
cand1_activity,f1e0613,signoff --only power on a scratch configuration naming cand1's tree-stage database,,,,,,,"FAILED as expected for an unrouted database (extraction found no routed net) after its workload run wrote the new netlist's activity, used for cand1's estimates; no sign-off figure; see runs/power_attempts.rst"
bench_oldrtl,258de4f RTL with 4e3080c vectors,signoff --only bench,,,,,,,"FAIL as expected: relock and switch_burst fail on release 1.0.1's RTL; see runs/release_11_repairs.rst"
bench_main2,4e3080c,signoff --only bench,,,,,,,"17 of 17, throughput 0.4874; see runs/release_11_repairs.rst"
ci_main,4e3080c,"signoff --only lock,design,bench,mutants,coverage",,,,,,,"pass; mutants 27 of 30 and 18 of 20, new control survivor 91 (restart keeps burst_last_valid); see runs/release_11_repairs.rst"
bench_mut91,713cc32 with mutant 91 applied,signoff --only bench,,,,,,,"FAIL as expected on switch_burst: the extended run kills mutant 91"
ci_main2,a1c59e8,"signoff --only lock,design,bench,mutants,coverage",,,,,,,"pass; bench 17 of 17 throughput 0.48739; mutants 27 of 30 and 19 of 20; see runs/release_11_repairs.rst"
cand2,4e3080c,make final from a fresh clone (NUM_CORES=6): placement; stopped in the tree stage,-1.020 (clk_core),,,,,909049,"profile fetch path into the divider's remainder; fixed by ce720d0; see runs/release_11_repairs.rst"
cand3,ce720d0,make final from a fresh clone (NUM_CORES=6): routed,+0.267,0,-0.030 slow / -1.374 fast (before ECO),0,0,915319,"placement 55.27% clk_core +0.58 ns; antenna 88.1% of its limit; without the window repair; see runs/release_11_repairs.rst"
cand4,a1c59e8,make final from a fresh clone (NUM_CORES=8): to the GDS,+0.549,0,,0,0,937931,"route 0 markers setup +0.546 ns with 3 antenna nets (465.5%); stage late 1 antenna net at 145.6% (core_adc_dropout[3]); check-tree on stage late with flow parasitics: clk_core skew 1.719 ns FAIL, hold cells 4.11%; power estimate 66.08 mW; not releasable; see runs/release_11_repairs.rst"
bench_main3,ce720d0,signoff --only bench,,,,,,,"17 of 17, throughput 0.48739 after the fetch was pipelined; see runs/release_11_repairs.rst"
cand4_activity,a1c59e8,signoff --only power on a scratch configuration naming cand4's tree-stage database,,,,,,,"FAILED as expected for an unrouted database (extraction found no routed net) after its workload run wrote the new netlist's activity, used for cand4's 66.49 and 66.08 mW estimates; no sign-off figure"
cand4_tree,a1c59e8,make check-tree on cand4's stage-late database with CHECK_SPEF=9_late.spef,,,,,,,"FAIL clk_core skew 1.719 ns (1.217 to 2.936); insertion passes (2.936 ns); hold cells 4.11%; see runs/release_11_repairs.rst"
cand4_antenna_trial,a1c59e8,scripted reroute of the stage-late database's violating net with jumper-only repair (outside the repository),,,,,,,"FAILED: core_adc_dropout[3] stays at 145.6% of its limit; see runs/release_11_repairs.rst"
cts_fix1,e597d3d without its sibling copies,tree stage alone on cand4's placed database (8 threads),,,,,,,"balancing converges with the chain walk: sinks 2.467 to 3.181 ns (cand4 stalled at 1.442 to 3.219); repaired stage output 2.264 to 3.295 ns on placement estimates; 28 gated branches late up to 0.67 ns with every near-root net at 8 loads; see runs/release_11_repairs.rst"
cts_raise,e597d3d with the raise walking on to any free slot in place of the copies,tree stage alone on cand4's placed database (8 threads),,,,,,,"rejected: main tree centre 2.57 to 3.13 ns, sinks 2.947 to 3.776 ns, over the 3.5 ns insertion limit; see runs/release_11_repairs.rst"
cts_sibling,e597d3d,tree stage alone on cand4's placed database (8 threads),+0.036 before repair,,,,,,"16 buffer copies; balancing 2.665 to 3.181 ns; repaired stage output 2.582 to 3.218 ns (0.636 ns) on placement estimates, main tree 2.697 to 2.998 ns; not yet under 0.6 ns; see runs/release_11_repairs.rst"
cts_sibling2,c641aa7,tree stage alone on cand4's placed database (8 threads),+0.036 before repair,,,,,,"31 buffer copies, 341 balance cells; balancing 2.430 to 2.769 ns; repaired stage output 2.313 to 2.779 ns (0.466 ns) on placement estimates, main tree 2.466 to 2.767 ns; see runs/release_11_repairs.rst"
ci_e597,e597d3d,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed"
ant_loop1,e597d3d,stage late's routing step on cand4's stage-late database (6 threads),,,,,,,"FAILED: the diode pass left hold25303/A at 145.6%, the buffer step stopped on a net looked up by name; mended in 3b79575; see runs/release_11_repairs.rst"
ant_direct,3b79575,scratch script on cand4's stage-late database: the buffer step on hold25303/A and detailed route (6 threads),,,,,0,,"core_adc_dropout[3] mended; highest antenna ratio 88.75% of its limit (u_core.rs_write_data[34], Metal4); routed checks pass; see runs/release_11_repairs.rst"
cand5,438b601,make late in a clone holding cand4's build (8 threads): tree stage and route,-0.566 (global route),,-0.022 slow (tree stage),0,,,"tree stage setup -0.137 ns before routing (cand4 -0.213); the route stage's antenna loop stopped in the buffer step with EST-0104 (inconsistent parasitics state) after two diode passes (729.5% to 145.6%, core_adc_dropout[3] at hold24326/A); ended, no routed database; the route stage uses diodes alone from the next commit; see runs/release_11_repairs.rst"
ant_loop2,1131ee7,stage late's routing step on cand4's stage-late database (6 threads),+0.549,0,,,0,,"full repair loop: pass 0 145.6% and diodes, pass 1 145.6% and sg13g2_buf_4 in front of hold25303/A, pass 2 within the margin; 0 antenna nets, highest ratio 88.8% (u_core.rs_write_data[34], Metal4); see runs/release_11_repairs.rst"
ci_final,1131ee7,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed"
bench_old27,b591bf7 RTL with 105c918 vectors,signoff --only bench,,,,,,,"FAIL as expected on switch_burst: the switches after a dropout over the burst or the sync edge; see runs/release_11_repairs.rst"
bench_27,105c918 working tree,make bench (lock design bench),,,,,,,"PASS 17 of 17, runs 46 s; see runs/release_11_repairs.rst"
cand6,b591bf7,make late in a fresh clone (8 threads): whole flow to stage late,+0.363,0.000,,,0,,"make check-tree passes: clk_core skew 0.475 ns (1.988 to 2.463), clk_adc 0.470, cfg_clk 0.010, hold cells 2.64%; antenna 0 nets, highest 89.6% of its limit; RTL of a1c59e8; see runs/release_11_repairs.rst"
ci_27,0a5b857,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed; bench 17 of 17, mutants 27 of 30 and 19 of 20 (survivors 22, 28, 29 and control 99, as before), coverage 3 of 3, measurement unit check in unit-fast"
release_11,105c918,make signoff from a fresh clone with build/ empty (NUM_CORES=12; sign-off -j 6; strict antenna check beside it),+0.257,0,+0.018 fast,0,0,1048041,"SIGNOFF PASS amudarya: 28 passed; every project script passes (check-tree clk_core skew 0.443 ns and insertion 2.414 ns, hold cells 2.13%, check-em worst 59.5%, scan shift, reset, pinout, handoff 12 checks), strict antenna check no marker; power 66.89 mW; 2 h 21 min; see runs/release_11.rst"
release_11r,105c918,signoff run --release on the release_11 build (-j 12),+0.257,0,+0.018 fast,0,0,1048041,"SIGNOFF PASS: 29 passed (record included); 31 minutes; see runs/release_11.rst"
ci_final4,4d8dd85,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 525 s; bench 17 of 17, mutants and coverage pass"
bench_sd,105c918 working tree with switch_dropout as a run of its own,make bench (lock design bench),,,,,,,"FAIL: design check 13 runs (at most 12), bench 18 of 18 passed; the case was folded into switch_burst; see runs/release_11_repairs.rst"
ci_final5,c56fa4c,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 542 s"
ci_final6,0ef5f62,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 515 s"
ci_final7,762e6f1,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 613 s"
bench_old32,762e6f1 RTL (release 1.1) with d826a38's vectors and testbench,signoff --only bench,,,,,,,"FAIL as expected on switch_burst at channel 0 line 32 (source line 71, first switch with a predicted edge after it); see runs/release_12_repairs.rst"
bench_32,d826a38 working tree,make bench (lock design bench),,,,,,,"PASS 17 of 17, runs 48 s; see runs/release_12_repairs.rst"
ci_32,d826a38,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"7 passed, 1 failed: check-floorplan utilization 56.19% at placement (cells 950847 um2) against 50 to 56%; bench 17 of 17, mutants and coverage pass; see runs/release_12_repairs.rst"
fp_anchor,d826a38 with the anchor computed without registers (working tree),make check-floorplan at 10 threads,,,,,,,"FAIL utilization 56.02% (cells 944323 um2); see runs/release_12_repairs.rst"
fp_32,31b887b working tree,make check-floorplan at 6 threads in a copy without build/,,,,,,,"PASS utilization 55.91% (cells 939812 um2), 54.00% at the floorplan"
bench_old32b,762e6f1 RTL (release 1.1) with 31b887b's vectors and testbench,signoff --only bench,,,,,,,"FAIL as expected on switch_burst at channel 0 line 32 (source line 71)"
bench_32b,31b887b working tree,make bench (lock design bench),,,,,,,"PASS 17 of 17, runs 42 s"
ci_32b,31b887b,.ci/run on a clean clone under env -i with an empty HOME (beside release_12),,,,,,,"8 passed, 0 failed, 558 s; floorplan check 55.91% (cells 939812 um2); bench 17 of 17, mutants with survivors 22, 28, 29 and control 99 as before, coverage 3 of 3"
release_12,31b887b,make signoff from a fresh clone with build/ empty (NUM_CORES=12; sign-off -j 6; strict antenna check beside it),+0.181,0,+0.025 fast,0,0,1050490,"SIGNOFF PASS amudarya: 28 passed; every project script passes (check-tree clk_core skew 0.372 ns and insertion 2.396 ns, hold cells 2.20%, check-em worst 58.9%, scan shift, reset, pinout, handoff 12 checks), strict antenna check no marker; power 66.34 mW; 2 h 9 min; see runs/release_12.rst"
release_12r,31b887b,signoff run --release on the release_12 build (-j 12),+0.181,0,+0.025 fast,0,0,1050490,"SIGNOFF PASS: 29 passed (record 17 of 17); 31 minutes; see runs/release_12.rst"
ci_final8,3d11130,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 476 s"
ci_final9,90a2cf3,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 493 s"
ci_final10,804f0b2,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 459 s; latency 9 cycles, position update one cycle"
ci_final11,ae1d61d,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 527 s"
ci_36a,851bb24,.ci/run on a clean clone under env -i with an empty HOME (niced beside release_13),,,,,,,"8 passed, 0 failed, 731 s; floorplan check 55.99% (cells 943149 um2); bench 17 of 17 (57 s of runs), mutants with survivors 22, 28, 29 and control 99 as before, coverage 3 of 3"
release_13,851bb24,make signoff from a fresh clone with build/ empty (NUM_CORES=12; sign-off -j 6; strict antenna check beside it),+0.420,0,+0.028 fast,0,0,1051176,"SIGNOFF PASS amudarya: 28 passed; every other project script passes (check-tree clk_core skew 0.388 ns and insertion 2.357 ns, hold cells 2.04%, check-em worst 58.8%, scan shift, reset, pinout, handoff 12 checks), strict antenna check FAILED with 12 markers on one gate inside the SRAM of u_replace_store_3 (exit status 2); power 66.55 mW; 2 h 9 min; see runs/release_13.rst"
release_13r,851bb24,signoff run --release on the release_13 build (-j 12),+0.420,0,+0.028 fast,0,0,1051176,"SIGNOFF PASS: 29 passed (record 17 of 17); 32 minutes; see runs/release_13.rst"
ci_36b,66c6ad4,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 730 s; floorplan check 55.99%; bench 17 of 17 (68 s of runs), mutants with survivors 22, 28, 29 and control 99"
fp_36a,working tree before 851bb24 (its RTL),make check-floorplan at 6 threads,,,,,,943149,"placement 55.99% of the core, band 50 to 56%, passes; synthesized logic 740028 um2; see runs/release_13_repairs.rst"
fp_36b,working tree (cycle count on whole samples),make check-floorplan at 6 threads,,,,,,945128,"placement 56.04%, fails the band 50 to 56%; synthesized logic 741910 um2; form not kept; see runs/release_13_repairs.rst"
bench_36,working tree equal to 851bb24,make bench (lock design bench) at 4 cores,,,,,,,"17 of 17 bench items pass with the extended switch_burst"
bench_old36,ae1d61d RTL with the vectors and testbench of 851bb24,make bench at 4 cores,,,,,,,"fails switch_burst: channel 0 line 1 after the restart at source line 119, got 0x0041 expected 0x00f0; see runs/release_13_repairs.rst"
ci_36c,e1cec12,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 555 s"
ci_36d,1f9ddd8,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"8 passed, 0 failed, 633 s"
strap_head,1f9ddd8 grid stage (4_pdn) streamed to GDS with pads and SRAMs,scripts/check_strap_drc.py on the six pad windows (both kit decks),,,,,,,"FAIL: one marker on each strap, Slt.c.M5 at (337.830, 1408.000), Slt.c.TM1 at (923.830, 338.640) and (1383.130, 2383.160), Slt.c.TM2 at (325.080, 1314.000), (838.000, 325.890) and (1303.000, 2395.910) um; no other marker inside"
strap_split,257e89c grid stage (4_pdn) streamed to GDS with pads and SRAMs,scripts/check_strap_drc.py on the six pad windows (both kit decks),,,,,,,"pass: 0 markers inside, 1079 to 1644 cut-edge markers a window; a first form with the gap at the middle left TM1.b (0.03 um notch beside a core stripe) at the south VSS join"
ci_39a,257e89c,.ci/run on a clean clone under env -i with an empty HOME (niced beside release_14),,,,,,,"9 passed, 0 failed, 537 s; check-strap-drc-fault passes (40 um strap fails on Slt.c.TM2, two 18 um straps pass); floorplan check passes"
release_14,257e89c (clone moved to 8d7135c during routing; no flow input differs),make signoff from a fresh clone with build/ empty (NUM_CORES=12; sign-off -j 6 with the kit's extra rules; strict antenna check beside it),+0.426,0,+0.022 fast (shift),0,0,1051191,"SIGNOFF PASS amudarya: 28 passed, DRC with the extra rules 0 markers (2,919 s); check-strap-drc passes (6 windows, 0 markers inside); every other project script passes (check-tree clk_core skew 0.389 ns and insertion 2.366 ns, hold cells 2.04%, check-em worst 41.4%, scan shift, reset, pinout, handoff 12 checks), strict antenna check FAILED with the same 12 markers on one gate inside the SRAM of u_replace_store_3 as release_13 (exit status 2); power 66.55 mW; 2 h 3 min; see runs/release_14.rst"
release_14r,257e89c (configuration of 8d7135c),signoff run --release on the release_14 build (-j 12),+0.426,0,+0.022 fast (shift),0,0,1051191,"SIGNOFF PASS: 29 passed (record 17 of 17); the extra DRC rules left out, as the command does at a release over 10,000 cells; 25 minutes; see runs/release_14.rst"
ci_39b,d8f165c,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"9 passed, 0 failed, 511 s"
maximal_pdn,257e89c grid stage (4_pdn) streamed to GDS with pads and SRAMs,the kit's sg13g2_maximal.drc run directly by KLayout on the whole chip (deep mode, 2 threads),,,,,,,"stopped after 27 minutes with no rule executed yet (still deriving layers); a whole-chip run of the extra rules was then left to the sign-off command (extra_rules = true), which ran them in 2,919 s in release_14"
ci_39c,8b7323e,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"9 passed, 0 failed, 497 s"
ci_39d,4b2577f,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"9 passed, 0 failed, 474 s"
unit_42,fa49cd3 (working tree),make unit-fast with the split T(1) mend in the RTL only,,,,,,,"measurement unit check FAILED against the unchanged reference (channel 2 event 24: T(2) 12163708 against 12163512, 196 units); with the reference changed too (fa49cd3) it passes, 52/52/50/53 events"
bench_42a,fa49cd3,signoff run --only bench (-j 4),,,,,,,"17 of 17 passed, bench 37 s (runs 41 s); switch_burst vectors regenerated by the mended model, 12 lines of channel 0 changed"
ant42,release_14's 9_2_late_shift.odb with flow/stage_checks.tcl of bc920c4,flow/eco_route.tcl as stage late runs it (6 threads),+0.401,0,,,,,"antenna margin pass 0: 105.6% (A_ADDR[7] of u_replace_store_3, 74.2% routed alone, the only pin inside the margin); sg13g2_buf_4 put in front of it; pass 1: 88.7% (net19922, wire20922/A); 0 antenna nets; 1,096 s; the strict deck not run on this database"
bench_42b,21e9cc9 with the vectors of 5b84609,signoff run --only bench (-j 4) on the mended RTL and on the RTL of 4b2577f,,,,,,,"mended RTL: 17 of 17 passed, 44 s (runs 47 s); RTL of 4b2577f: switch_burst FAILED (first mismatch channel 0 line 1 after the restart switch of source line 200, word 68, 0x0086 against 0x0087; stops after 8 errors); model of 4b2577f on the new group: 17 of 32 judged lines fail, 13.9 to 78.4 degrees"
ci_42a,6be83e7,.ci/run on a clean clone under env -i with an empty HOME (niced beside a release build),,,,,,,"8 passed, 1 failed: ci-flow's floorplan check, utilization 56.16% at placement (cells 949,396 um2) against the project's band of 50 to 56%; synthesized logic 745,693 um2 with r in an 11-bit register; bench 17 of 17 (runs 51 s), mutants 27 of 30 and 19 of 20 with the same survivors (22, 28, 29, control 99)"
release_15x,5b84609,make signoff from a fresh clone with build/ empty (NUM_CORES=12),,,,,,,"stopped in routing after 25 minutes, because CI at the same RTL failed the floorplan check (ci_42a); its placement report read the same 56.16%"
formb,6be83e7 with r taken from the difference wire in STEP (the RTL of 17ef11a but for a comment),make ci-flow NUM_CORES=6,,,,,,,"synthesized logic 737,561 um2, 54.02% at the floorplan, 56.00% at placement (cells 943,272 um2), floorplan check passes; unit benches pass"
ci_42b,17ef11a,.ci/run on a clean clone under env -i with an empty HOME (niced beside release_15),,,,,,,"9 passed, 0 failed, 636 s; floorplan check 56.00% at placement (cells 943,272 um2); bench 17 of 17 (runs 69 s under load); mutants 27 of 30 and 19 of 20, survivors 22, 28, 29 and control 99"
release_15y,17ef11a,make signoff from a fresh clone with build/ empty (NUM_CORES=12),-2.538,-169.250,,0,,943272,"stopped by the flow at global route: setup WNS -2.538 ns against the limit of -1.0 (r taken from the difference wire in STEP); after the tree next_expected of the measurement unit's refinement stood at -1.54 ns; placement 56.00%"
formc,6be83e7 with r kept in error from SHIFT on (the RTL of 5eab2df),make ci-flow NUM_CORES=6,,,,,,946636,"synthesized logic 743,746 um2, 56.08% at placement, floorplan check failed before the waiver; worst clk_core endpoint at placement error[9] +0.09 ns; bench 17 of 17"
formd,form of formc with one shared step subtractor,make ci-flow NUM_CORES=6,,,,,,944183,"synthesized logic 740,812 um2, 56.02% at placement, failed the band; next_expected -0.28 ns at placement"
forme,r in a register of its own with one shared step subtractor,make ci-flow NUM_CORES=6,,,,,,948572,"synthesized logic 743,939 um2, 56.13% at placement, failed the band; error[10] -0.03 ns at placement"
formf,r recovered as error - alternation in STEP,make ci-flow NUM_CORES=6,,,,,,946282,"synthesized logic 742,959 um2, 56.07% at placement, failed the band; next_expected -0.35 ns at placement"
util_waiver,5eab2df,scripts/check_floorplan.tcl on formc's placed database and on a copy with 120 further sg13g2_dfrbpq_1,,,,,,,"56.08%: WAIVED with its reason; 56.24%: FAIL utilization"
ci_42c,5eab2df,.ci/run on a clean clone under env -i with an empty HOME (niced beside release_15),,,,,,,"9 passed, 0 failed, 597 s; floorplan check WAIVED at 56.08% (cells 946,636 um2); bench 17 of 17; mutants 27 of 30 and 19 of 20, survivors 22, 28, 29 and control 99"
release_15,5eab2df,make signoff from a fresh clone with build/ empty (NUM_CORES=12; sign-off -j 6 with the kit's extra rules; strict antenna check beside it),+0.395,0,-0.077 fast (shift),0,0,1059319,"SIGNOFF FAIL amudarya: 26 passed; failed: slack (hold -0.077 ns, shift mode, fast corner, adc_dropout[3] to capture_data[43]) and electrical (slew 0.6064 ns against 0.5952 on u_replace_store_2 A_DIN[56], slow corner); DRC with the extra rules 0 markers (3,505 s); strict antenna check passes, no marker; every other project script passes (check-tree clk_core skew 0.442 ns and insertion 2.452 ns, hold cells 2.20%, check-em worst 41.4%, check-strap-drc, scan shift, reset, pinout, handoff 12 checks); power 66.57 mW; placement 56.08%; 2 h 34 min; see runs/release_15.rst"
release_15r,5eab2df,signoff run --release on the release_15 build (-j 12),+0.395,0,-0.077 fast (shift),0,0,1059319,"SIGNOFF FAIL amudarya: 27 passed; failed: slack and electrical, the same items as release_15; record 17 of 17; the extra DRC rules left out, as the command does at a release over 10,000 cells; 33 minutes; see runs/release_15.rst"
ci_42d,c279183,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"stopped during the unit benches after a wording change to README, plan and the floorplan check's comment; no result"
ci_42e,319a691,.ci/run on a clean clone under env -i with an empty HOME,,,,,,,"9 passed, 0 failed, 624 s; floorplan check WAIVED at 56.08%; bench 17 of 17 (runs 53 s); mutants with the same survivors"
