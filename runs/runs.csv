run,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit or note
rx_section_01,rx_section,final and GDS,0.73,0.00,-1.134,0,0,511478,flow uncommitted on 77d372a; WNS from the flow; hold is sign-off's shift slow; drc is the router's
rx_section_02,rx_section,final and GDS,0.898,0.00,0.038,0,0,525347,flow uncommitted on b29fd60; netlist rebuilt; sign-off subset passes
rx_section_03,rx_section,full sign-off,0.898,0.00,0.038,0,0,525347,run 02 layout; drc and lvs pass; fails structure gatesim power ir record
rizhao_rx_01,rizhao_rx,global route of placement,-0.08,-0.08,,4036,,6191158,placement as handed over on 77d372a; overflow in tracks over 2456 edges; area includes SRAMs and partitions
rizhao_rx_02,rizhao_rx,global route of placement,0.00,0.00,,5064,,,flow uncommitted; bank registers at their pins and pixel pins spread; 2294 edges
rizhao_rx_03,rizhao_rx,global route of placement,0.00,0.00,,1296,,,flow uncommitted; bank logic fixed in the bands and Metal2 opened in the gaps; routed partition views; 1285 edges
rizhao_rx_04,rizhao_rx,global route of placement,0.00,0.00,,73,,,flow uncommitted; column gaps 160 um and multiplexers 6 rows down; 70 edges
rizhao_rx_05,rizhao_rx,final and GDS,0.52,0.00,0.16,43,0,6340581,flow uncommitted on df8cd53; WNS and hold slow extracted; overflow of the placement's global route (37 edges); fast hold +0.02
rizhao_rx_06,rizhao_rx,final and GDS,0.15,0.00,0.08,43,0,6110238,flow uncommitted on 0af171a; WNS and hold slow extracted over func and shift; fast hold +0.03; overflow of the placement's global route (37 edges); route stage 2989 edges; sign-off subset fails electrical port_buffers (336 lane_data ports)
rx_section_04,rx_section,sign-off PASS,0.869,0.00,0.068,0,0,518719,frozen RTL 554f884 with the bench and assertion fixes; SIGNOFF PASS
rizhao_rx_07,rizhao_rx,final and GDS,0.29,0.00,0.13,78,0,6117532,flow uncommitted on 661f8c6; lane port buffers below the partitions; WNS and hold slow extracted over func and shift; fast hold +0.06; overflow of the placement's global route (71 edges); sign-off subset passes (setup +0.225 hold +0.064); lvs passes; drc is the router's; the deck run unfinished
rizhao_rx_08,rizhao_rx,sign-off PASS,0.225,0.00,0.064,71,0,11553344,run 07 layout on 054e475 with the crossing entries; SIGNOFF PASS; flat shift timing open
rx_section_05,rx_section,sign-off PASS,0.819,0.00,0.034,0,0,521420,commit 8d0dff5; scan_clk beside core_clk; hold repaired at fast too; nine-row capture fences; port buffers kept; SIGNOFF PASS; utilization 66.3% over the own check's 66%
rizhao_rx_09,rizhao_rx,sign-off PASS,0.263,0.00,0.081,21,0,11553344,commit 8d0dff5; sections' scan_clk on the core_clk leaf; resets timed as tester inputs in shift; ECO stage at both corners; SIGNOFF PASS; flat timing passes; overflow of the placement's global route (routing stage 1749 edges)
rizhao_rx_10,rizhao_rx,global route of placement and routing stage,0.29,0.00,0.16,63,,,worktree on da71851 with the middle column gap at 280 um; routing stage global route 1506 edges against 2365; kept
rx_section_06,rx_section,sign-off PASS,0.841,0.00,0.007,0,0,513354,commit 944ea3a; 120 um leaf clusters halve the core tree; lane resets ignored in test mode; scan_en timed in shift; SIGNOFF PASS; utilization 65.3%
rizhao_rx_12,rizhao_rx,sign-off PASS,0.403,0.00,0.095,123,0,11553344,layouts of commit 633f44f (83df48d rebuilds the same final DEF); 110 um logic channels; routing stage global route 3 edges (1 after repair); scan inputs budgeted on their chains' lane clocks; ECO repair_design; SIGNOFF PASS
release_1_1,rx_section,make signoff from a clean clone,0.841,0.00,0.007,0,0,513354,commit b30ac1b; SIGNOFF PASS 29 checks with record and goals; every own check passes; figures equal rx_section_06
release_1_1,rizhao_rx,make signoff from a clean clone,0.403,0.00,0.095,123,0,11553344,commit b30ac1b; SIGNOFF PASS 31 checks with levels record and goals; final DEF equals rizhao_rx_12; overflow of the placement's global route (routing stage 3 edges)
rizhao_rx_13,rizhao_rx,power and drop checks only,,,,,,,layout of release 1.1 (commit b30ac1b); supplies fed only at the west and east ends of the TopMetal2 straps; drop 1.65% VDD and 1.58% VSS against the top's 2%
rizhao_rx_eco1_01,rizhao_rx,ECO 1 on the final top and sign-off,0.140,0.00,0.095,,0,11553344,commits cc0ad3d to 8852cb1 from the working build; SIGNOFF PASS 31 checks with frozen and goals; 309 cells added 41 removed 0 moved; not a clean make signoff
release_1_2,rx_section,make signoff from a clean clone,0.841,0.00,0.007,0,0,513354,commit cf2f421; SIGNOFF PASS 29 checks with record and goals; final DEF equals release 1.1
release_1_2,rizhao_rx,make signoff from a clean clone,0.403,0.00,0.095,123,0,11553344,commit cf2f421; base top; SIGNOFF PASS 31 checks with levels record and goals; final DEF equals release 1.1
release_1_2,rizhao_rx,ECO 1 and make signoff from a clean clone,0.140,0.00,0.095,,0,11553344,commit cf2f421; ECO top; SIGNOFF PASS 32 checks with frozen goals and record; 309 added 41 removed 0 moved 0 resized 541 nets rerouted; final DEF equals rizhao_rx_eco1_01; every own check passes
rizhao_rx_eco1_02,rizhao_rx,power and drop checks only,,,,,,,layout of release 1.2 (ECO top); supplies fed only at the west and east ends of the TopMetal2 straps; drop 1.65% VDD and 1.59% VSS against the top's 2%
rizhao_rx_eco1_03,rizhao_rx,drc with the extra rules only,,,,,0,11553344,layout of release 1.2 (ECO top); main deck and extra parts 1 2 3 5 without marker; parts extra0 and extra4 stopped by the 180 minute limit on a shared machine; ERROR
rx_section_07,rx_section,sign-off PASS,0.668,0.00,0.055,0,0,508940,commit 9081d6d; power recovery at 0.3 ns (679 buffers out) and smaller tree roots; 21473 cells; 25.58 mW; own flat timing failed shift fast hold by 0.055 ns on scan_in[3]
rizhao_rx_14,rizhao_rx,final and GDS,0.13,0.00,0.17,48,0,11553344,commit 9081d6d; flow figures; 529 ties and recovery at 0.35 ns; 22152 cells; routing stage overflow 6 edges (10 after repair); ECO found no scan enable leaf (inverters in the tree)
rx_section_cts_a,rx_section,clock tree only,,,,,,,tree trials on one placement: 180 um leaf clusters 603 leaves 6.05 mW; 250 um 586 leaves 5.81 mW; no buf_8 957 leaves 6.03 mW; kept tree 743 leaves 5.77 mW (estimates)
rizhao_rx_cts_a,rizhao_rx,clock tree only,,,,,,,tree trials on one placement: buf_8 gate roots 560 leaves 7.09 mW; 180 um leaf clusters 481 leaves 7.00 mW; kept tree 537 leaves 6.77 mW (estimates)
rx_section_08,rx_section,sign-off PASS,0.607,0.00,0.061,0,0,508925,commit ae3ac53; scan input delay cells; recovery at 0.2 ns (574 buffers out); 21495 cells; 25.58 mW; every own check passes
rizhao_rx_15,rizhao_rx,sign-off FAIL then power renewed,0.362,0.00,0.093,61,0,11553344,commit ae3ac53; 21986 cells and 529 ties; run beside the partition's before that judged its GDS: lvs and levels failed and no partition power counted (40.21 mW); power alone again after it: 142.52 mW; routing stage overflow 3 edges (2 after repair); every own check passes
rizhao_rx_eco1_04,rizhao_rx,sign-off FAIL,0.239,0.00,0.093,,0,11553344,ECO on rizhao_rx_15; frozen failed: repair moved start gate remap34132 by one site; power 142.58 mW over the goal
rizhao_rx_eco1_05,rizhao_rx,frozen slack power routing placement only,0.228,0.00,0.093,,0,11553344,commit bf3b318; start cells locked through repair; frozen passes; 142.58 mW
release_1_3_a,rizhao_rx,make signoff from a clean clone,0.077,0.00,0.088,61,0,11553344,commit 6b8ddcd; partition SIGNOFF PASS 29 checks; base and ECO top SIGNOFF FAIL on the setup goal (0.077 ns from b_data_q[202] to bank 12 where the flow gave 0.14 ns) and the base's record of setup slack; every own check passes; the working build had timed its routed repair against a stale fast partition view
release_1_3_b,rx_section,make signoff from a clean clone,0.607,0.00,0.061,0,0,508925,commit 5d1d4e2; SIGNOFF PASS 29 checks with record and goals; final DEF equals rx_section_08
release_1_3_b,rizhao_rx,make signoff from a clean clone,0.320,0.00,0.092,61,0,11553344,commit 5d1d4e2; base top SIGNOFF FAIL on electrical (rebuffer37260 305.7 fF against 300) with the power goal open; every own check passes; handoff timing within 5 ps
release_1_3_b,rizhao_rx,ECO 1 and make signoff from a clean clone,0.276,0.00,0.089,,0,11553344,commit 5d1d4e2; ECO top SIGNOFF OPEN (power goal); 319 added 42 removed 0 moved 0 resized 573 nets rerouted
rizhao_rx_16,rizhao_rx,sign-off OPEN,0.322,0.00,0.092,61,0,11553344,commit 29d2fd8 working build; routed repair with a 5% capacitance margin; electrical passes; power goal open at 142.50 mW
rizhao_rx_eco1_06,rizhao_rx,sign-off OPEN,0.187,0.00,0.082,,0,11553344,commit 29d2fd8 working build; frozen and ECO goals pass; 310 added 42 removed 0 moved 0 resized 560 nets rerouted; power goal open at 142.56 mW
rizhao_rx_eco1_07,rizhao_rx,drc with the extra rules only,,,,,0,11553344,ECO top of 5d1d4e2; main deck and all six extra parts without marker; PASS drc 3 of 3 in 10750 s; extra4 took 168 minutes
release_1_3_c,rx_section,make signoff from a clean clone,0.533,0.00,-0.002,0,0,480830,commit e483ea0; Q-only scan flops; SIGNOFF FAIL on slack (shift hold at fast -0.002 ns from scan_in[3] behind a buf_2 that repair had made of its delay cell) and on the record; 21410 cells; 23.37 mW
release_1_3_c,rizhao_rx,make signoff from a clean clone,0.307,0.00,0.097,99,0,11553344,commit e483ea0; 133.02 mW meets the power goal; SIGNOFF FAIL on levels (the partition) and record and on the pending power row that no longer failed; placement overflow 99 edges and routing stage 2
release_1_3_c,rizhao_rx,ECO 1 and make signoff from a clean clone,0.307,0.00,0.097,,0,11553344,commit e483ea0; 133.08 mW; SIGNOFF FAIL also on frozen: the except list of the old base (4 listed cells not swept and 5 swept cells not listed); 301 added 43 removed
rx_section_09,rx_section,sign-off PASS,0.562,0.00,0.104,0,0,478960,commit e570d91 working build; scan input delay cells kept; 21089 cells; 23.32 mW; --record
rizhao_rx_17,rizhao_rx,sign-off PASS,0.332,0.00,0.081,31,0,11553344,commit e570d91 working build; 21473 cells; 132.75 mW; routing stage overflow 2 edges (10 after repair); --record
rizhao_rx_eco1_08,rizhao_rx,sign-off FAIL on frozen then frozen PASS,0.215,0.00,0.081,,0,11553344,commit e570d91 working build; frozen failed with the except list of the old base and passes with that of 71b0264 (--only frozen); 302 added 42 removed 0 moved 0 resized 559 nets; 132.82 mW; --record
release_1_3_d,rx_section,make signoff from a clean clone,0.562,0.00,0.104,0,0,478960,commit bfc7c2d; SIGNOFF PASS 29 checks with record and goals; final DEF equals rx_section_09; 23.32 mW; every own check passes
release_1_3_d,rizhao_rx,make signoff from a clean clone,0.332,0.00,0.081,31,0,11553344,commit bfc7c2d; SIGNOFF PASS 31 checks; 132.75 mW; final DEF equals rizhao_rx_17; routing stage overflow 2 edges (10 after repair); every own check passes
release_1_3_d,rizhao_rx,ECO 1 and make signoff from a clean clone,0.215,0.00,0.081,,0,11553344,commit bfc7c2d; SIGNOFF PASS 32 checks; 132.82 mW; 302 added 42 removed 0 moved 0 resized 559 nets; handoff timing within 5 ps
rizhao_rx_eco1_09,rizhao_rx,drc with the extra rules only,,,,,0,11553344,ECO top of e570d91 (DEF equal to release_1_3_d); main deck and all six extra parts without marker; PASS drc 3 of 3 in 9391 s; extra4 took 147 minutes
rx_section_10,rx_section,final and GDS,0.49,0.00,,0,0,,flow uncommitted on 22d5527; spare groups after global placement under dont-touch; 21893 placed cells (388 over release 1.3 plus 416 spares); power recovery took back its buffer removal
rx_section_11,rx_section,final and GDS,0.49,0.00,,0,0,,flow uncommitted on 22d5527; spare groups after the clock tree; clock tree as release 1.3; 21536 placed cells (31 over 21089 plus 416)
rx_section_12,rx_section,sign-off with fill,0.537,0.00,0.104,0,0,483899,flow of f76e3b8 and 06c0921; spare groups after the global route's repairs; 21488 placed cells (21089 plus 400 spares less 1 diode); SIGNOFF PASS 29 checks; 23.323 mW; drc 1083 s with fill
rizhao_rx_18,rizhao_rx,final,,,,50,0,,flow uncommitted on 22d5527; spare groups after placement (80 groups at 140 um); tree stage stopped on a spare buffer with no output net until mended; 24567 placed cells; 7 registers over 150 um
rizhao_rx_19,rizhao_rx,final and ECO 1,,,,,0,,flow uncommitted; 82 groups at 130 um; 24067 placed cells; own power 39.57 mW as release 1.3
rizhao_rx_20,rizhao_rx,final with fill and sign-off,0.321,0.00,0.093,53,0,11553344,flow of f76e3b8 and 06c0921; spare groups after the route's repairs (87 groups); 25294 placed cells; placement repair inserted 4420 buffers; SIGNOFF OPEN 29 passed (goals: placed_cells only); drc and density 0 markers in 3098 s; 132.99 mW; --record
rizhao_rx_eco1_10,rizhao_rx,ECO 1 with fill and sign-off,0.321,0.00,0.093,,0,11553344,ECO 1 on rizhao_rx_20; 42 gates removed; SIGNOFF OPEN 30 passed (goals: placed_cells only); 290 added 42 removed 0 moved 0 resized 518 nets; 133.04 mW; --record
rizhao_rx_eco1_11,rizhao_rx,stricter antenna deck on the final GDS,,,,,0,11553344,ECO top of rizhao_rx_eco1_10 with fill (GDS 83da952818d63efe); no marker in 31 categories; 2062 s on one core
rizhao_rx_eco1_12,rizhao_rx,drop with the supplies at the strap ends,,,,,,11553344,ECO top of rizhao_rx_eco1_10; VDD 1.563% and VSS 1.499% against the top's 2%; make ir-edge-feed at 4 jobs
rizhao_rx_21,rizhao_rx,route (scratch folder),0.57,0.00,0.13,28,0,11553344,flow of 6735f69 with the top's placement setup repair left out; 23437 placed cells with 1344 spares; flow estimate at the route stage; not taken into the flow yet
rizhao_rx_22,rizhao_rx,final with fill,0.20,0.00,0.18,28,0,11553344,commit 9e13e12 working build; placement setup repair off at the top; 23951 placed cells with 1344 spares (84 groups); flow estimate at the final stage; routing stage overflow 3 edges (7 after repair)
rizhao_rx_eco1_13,rizhao_rx,ECO 1 with fill,0.22,0.00,0.09,,0,11553344,ECO 1 on rizhao_rx_22; 42 gates removed (_18020_ in place of rebuffer31687); 274 cells added besides fill; flow estimate; farthest register from a spare cell 126.0 um
rizhao_rx_23,rizhao_rx,route (stopped; scratch folder),,,,5700,,11553344,flow of 9e13e12 with the placement's -keep_resize_below_overflow 0 at the top; 23796 cells after the tree stage against 22150; stopped in the route stage
release_1_4_a,rx_section,make signoff from a clean clone,0.537,0.00,0.104,0,0,483899,commit 6b1a964; SIGNOFF PASS 29 checks with record and goals; final DEF equals rx_section_12; 23.323 mW; drc with fill and the extra rules 716 s
release_1_4_a,rizhao_rx,make signoff from a clean clone,0.285,0.00,0.086,28,0,11553344,commit 6b1a964; final DEF equals rizhao_rx_22; SIGNOFF FAIL on record (cell area 376922 against 392743 recorded for rizhao_rx_20) with placed_cells open (23951 at most 22817); drc with density 0 markers in 1912 s; 132.35 mW; flat shift hold +0.009 ns at fast
release_1_4_a,rizhao_rx,ECO 1 and make signoff from a clean clone,0.298,0.00,0.086,,0,11553344,commit 6b1a964; ECO top; SIGNOFF FAIL on record (cell area) with placed_cells open (24183 at most 23167); 274 added 42 removed 0 moved 0 resized 514 nets; 132.40 mW; handoff timing within 5 ps
release_1_4_b,rizhao_rx,sign-off with --record on the clean build,0.285,0.00,0.086,28,0,11553344,build of release_1_4_a; SIGNOFF OPEN 29 passed (goals: placed_cells only); renewed runs/signoff.csv; drc 1524 s at 7 jobs
release_1_4_b,rizhao_rx,ECO 1 sign-off with --record on the clean build,0.298,0.00,0.086,,0,11553344,build of release_1_4_a; SIGNOFF OPEN 30 passed (goals: placed_cells only); renewed runs/signoff.csv; drc 1563 s at 7 jobs
rizhao_rx_eco1_14,rizhao_rx,stricter antenna deck on the final GDS,,,,,0,11553344,ECO top of release_1_4_a (GDS 519e769b73625785); deck derived at run time by checks/antenna_strict.py; its probe passed; no marker in 31 categories; 2265 s on one core
rizhao_rx_eco1_15,rizhao_rx,drop with the supplies at the strap ends,,,,,,11553344,ECO top of release_1_4_a; VDD 1.558% and VSS 1.494% at u_section1 against the top's 2%; make ir-edge-feed at 8 jobs
rizhao_rx_eco1_16,rizhao_rx,drc with the extra rules only,,,,,0,11553344,ECO top of release_1_4_a; make extra-drc-eco1 at 8339da0 on an idle machine; PASS drc 3 of 3 in 2615 s with density; extra5 holds 2 M2.d markers inside u_section1 on the command's black-box copy (partition Via2 pads; 1.73 um2 merged in the delivered GDS) which the command does not count
release_1_4_c,rx_section,make signoff from a clean clone,0.537,0.00,0.104,0,0,483899,commit 0361d1e; SIGNOFF PASS 29 checks with record and goals; final DEF equals release_1_4_a; drc with fill and the extra rules 387 s
release_1_4_c,rizhao_rx,make signoff from a clean clone,0.285,0.00,0.086,28,0,11553344,commit 0361d1e with the renewed record; SIGNOFF OPEN 30 passed (goals: placed_cells only; record passes); final DEF equals release_1_4_a; drc with density 1288 s; every own check passes
release_1_4_c,rizhao_rx,ECO 1 and make signoff from a clean clone,0.298,0.00,0.086,,0,11553344,commit 0361d1e; ECO top SIGNOFF OPEN 31 passed (goals: placed_cells only); 274 added 42 removed 0 moved 0 resized 514 nets; 132.40 mW; make signoff exit 0
eco2_section_00,rx_section,ECO 2 sign-off with the frozen vectors,0.534,0.00,0.104,0,0,485221,commit 1f8c776; SIGNOFF PASS but frame_end read tb/vectors of the root (31 us) and mutant 5 survived; not counted
eco2_section_01,rx_section,ECO 2 on the routed partition and sign-off with --record,0.534,0.00,0.104,0,0,485221,commit 6114fa3 (bench on the copy's vectors); SIGNOFF PASS 29; 150 added 9 removed 0 moved 0 resized 372 nets; 21629 placed; mutants 100% and 90%
eco2_top_01,rizhao_rx,ECO 2 top sign-off with --record,0.298,0.00,0.086,,0,11553344,commit 6114fa3; SIGNOFF FAIL 29 passed: frozen (start equal to the DEF) and goals (no change figures; placed_cells open); drc with density 1967 s; 132.65 mW
eco2_top_02,rizhao_rx,drop with the supplies at the strap ends,,,,,,11553344,ECO 2 top of the working build at 8c66e3b; VDD 1.561% and VSS 1.497% at u_section1 against the top's 2%; make ir-edge-feed at 8 jobs
eco2_top_03,rizhao_rx,fill timing estimate on the sign-off parasitics,0.2915,0.00,0.0835,,,11553344,ECO 2 top; planes case; setup slow func and hold fast func as ECO 1's top of release 1.4; partition of ECO 2 +0.387 setup and +0.071 hold (shift fast)
eco2_top_04,rizhao_rx,stricter antenna deck on the final GDS,,,,,0,11553344,ECO 2 top of the working build (GDS 2f7a2a2855b43d5a); probe passed; no marker in 31 categories; 1748 s on one core beside other runs
release_1_5_a,rx_section,make signoff from a clean clone,0.537,0.00,0.104,0,0,483899,clone of 8c66e3b brought to b7dd18a after the hand-off check stopped it; SIGNOFF PASS 28 (lock not applicable outside /work); final DEF equals release 1.4
release_1_5_a,rizhao_rx,make signoff from a clean clone,0.285,0.00,0.086,28,0,11553344,same run; base top SIGNOFF OPEN 29 passed (goals: placed_cells only); ECO 1 top SIGNOFF OPEN 30 passed
release_1_5_a,rx_section,ECO 2 partition in make signoff from a clean clone,0.534,0.00,0.104,0,0,485221,same run; SIGNOFF PASS 29 with record and goals; DEF 5554b47a and GDS 84a00c2c equal the working build
release_1_5_a,rizhao_rx,ECO 2 top in make signoff from a clean clone,0.298,0.00,0.086,,0,11553344,same run; SIGNOFF OPEN 30 passed (goals: placed_cells only; frozen and record pass); GDS 2f7a2a28; every own check passes; make handoff-timing 8 sessions within 5 ps
eco2_top_05,rizhao_rx,drc with the extra rules only,,,,,0,11553344,ECO 2 top of the working build; make extra-drc-top at 482c23c on an otherwise idle machine; PASS drc 3 of 3 in 2549 s with density; extra5 again holds 2 markers that the command does not count, as on ECO 1's top
eco3_section_00,rx_section,ECO 3 first rule on ECO 2's partition; sign-off without the bench,0.181,0.00,0.103,0,0,490090,commit 82c497e rule; 247 gates and 26 flops copied; SIGNOFF FAIL on goals: nets_rerouted 1159 against 1100; replaced by the reviewed rule before any full run
eco3_section_01,rx_section,ECO 3 reviewed rule; sign-off without the bench,0.344,0.00,0.103,0,0,489126,commit 23e653c rule; 309 gates and 28 flops copied after the compare listed all 22 changed registers; goals pass (387 added 107 removed 0 moved 0 resized 1094 nets); ir failed on ECO 2's vectors
eco3_section_02,rx_section,ECO 3 partition sign-off,0.344,0.00,0.103,0,0,489126,bench of 21c4ea9; SIGNOFF FAIL on record only (no row yet); mutants 96.7% and 80% with survivors 29 91 96 99 101; two hold branches uncovered
eco3_section_03,rx_section,ECO 3 partition sign-off with --record,0.344,0.00,0.103,0,0,489126,bench of 0ba84b1; SIGNOFF PASS 29; mutants 100% and 90% (survivors 91 96); coverage 99.16% and 98.86%; 22.99 mW; drop 0.064%; DEF 83fcb227 GDS a5fd5c1e
eco3_top_01,rizhao_rx,ECO 3 top sign-off with --record,0.298,0.00,0.086,,0,11553344,bench of 0ba84b1; SIGNOFF OPEN 30 passed (goals: placed_cells only); 127.40 mW on the longer workload; drop 0.213%; drc with density 1613 s; mutants 90% and 80% with survivor 101 in u_section0
eco3_top_02,rizhao_rx,stricter antenna deck on the final GDS,,,,,0,11553344,ECO 3 top of the working build (GDS 36dce00f70923bde); probe passed; no marker in 31 categories; 1460 s on one core beside other runs
eco3_top_03,rizhao_rx,fill timing estimate on the sign-off parasitics,0.2915,0.00,0.0835,,,11553344,ECO 3 top; planes case; partition +0.134 setup (slow func) and +0.072 hold (fast shift)
eco3_clean_a,rizhao_rx,eco3-layout from a clean clone,,,,,,11553344,clone of f772398 with an empty build; every layout rebuilt; ECO 3 DEF 83fcb227 and GDS a5fd5c1e of the partition and GDS 36dce00f of the top equal the working build; views and abstract equal too
eco3_section_04,rx_section,ECO 3 partition sign-off with the bench of c7f7942,0.344,0.00,0.103,0,0,489126,SIGNOFF PASS 30 with record; mutants 100% and 90% (survivors 91 96); coverage 99.16% and 98.86%; 22.99 mW; bench runs 24.4 s of simulation
eco3_top_04,rizhao_rx,ECO 3 top sign-off with the bench of c7f7942,0.298,0.00,0.086,,0,11553344,SIGNOFF OPEN 31 passed (goals: placed_cells only; record passes); mutants 90% and 85% (survivors 24 27 28 96 97 98 with arguments); coverage 99.47% and 98.53%; 127.40 mW; drop 0.213%; drc with density 1498 s
eco3_top_05,rizhao_rx,drc with the extra rules only,,,,,0,11553344,ECO 3 top of the working build; make extra-drc-top beside the top's sign-off; PASS drc 3 of 3 in 2865 s with density; extra5 again holds 2 markers that the command does not count, as on ECO 1's top
eco3_top_06,rizhao_rx,drop with the supplies at the strap ends,,,,,,11553344,ECO 3 top of the working build; VDD 1.511% and VSS 1.448% at u_section1 against the top's 2%; 127.40 mW on ECO 3's workload run; make ir-edge-feed at 8 jobs
ci_17,rx_section,CI in a clean clone,,,,,,,commit adce9ec; .ci/run with no HOME; 16 passed 0 failed in 782 s (ci-check-eco3 and ci-early-eco3 included)
eco4_section_00,rx_section,ECO 4 first patch (18-bit gaps); layout ECO stopped in the sweep,,,,,,,commit 7a1be1a; ODB-0362 on input5: a new gate took port cfg_lane_map[3]'s own net as its leaf through the port's antenna diode; flow/eco.tcl mended in 58fb534
eco4_section_01,rx_section,ECO 4 18-bit gaps with the ripple compare; layout ECO,0.18,0.00,0.03,0,0,,flow figures; 321 gates and 12 flops copied; worst path gap[2] through a 19-stage compare into sec_lock; replaced by the gap flag
eco4_section_02,rx_section,ECO 4 18-bit gaps with the gap flag; layout ECO,0.23,0.00,0.03,0,0,,flow figures; sign-off started and stopped when the review put the bound at 12000 words (top's line period measure)
eco4_section_03,rx_section,ECO 4 16-bit gaps; partition sign-off with ECO 3's bench,0.310,0.00,0.094,0,0,491290,commit 769cfda rule; SIGNOFF FAIL on record only; mutants 100% and 75% by the design's bench (survivors 91 96 105)
eco4_top_01,rizhao_rx,ECO 4 top sign-off on eco4_section_03,0.298,0.00,0.086,,0,11553344,29 passed; failed levels and record; open goals (placed_cells); 128.05 mW; drc with density 1704 s
eco4_section_04,rx_section,ECO 4 partition sign-off with --record on eco4_section_03 with ECO 4's bench,0.310,0.00,0.094,0,0,491290,SIGNOFF PASS 29; mutants 100% and 90% (survivors 91 96); coverage 99.17% and 98.88%; then core_clk skew 0.860 ns over both levels in the own clock report (gap[12] on a clock gate leaf) and fill estimate -0.359 ns setup (planes); superseded
eco4_section_05,rx_section,ECO 4 layout tries against the fill's estimate,,,,,,,setup margin 0.6 ns: 401 buffers and -0.39 ns; slew 0.3 ns on the whole design: 1810 buffers and -1.17 ns; slew 0.3 ns on the ECO's nets: 185 buffers and 0.00 ns; sizing alone: one cell and +0.26 ns (flow figures)
eco4_section_06,rx_section,ECO 4 partition sign-off with --record; clock leaf fix and 0.5 ns slew on the ECO's nets,0.348,0.00,0.100,0,0,491497,commit 3575b72 flow; SIGNOFF PASS 29; 399 added 190 removed 0 moved 0 resized 1260 nets; mutants 100% and 90% (survivors 91 96); coverage 99.17% and 98.88%; 23.15 mW; fill estimate +0.245 setup and +0.071 hold
eco4_top_02,rizhao_rx,ECO 4 top sign-off with --record on eco4_section_06,0.298,0.00,0.086,,0,11553344,SIGNOFF OPEN 30 passed (goals: placed_cells only); 128.03 mW; drop 0.215%; mutants 93.3% and 90% (survivors 27 28 96 98 with arguments); coverage 99.47% and 98.54%; drc with density 1814 s
eco4_top_03,rizhao_rx,fill timing estimate on the sign-off parasitics,0.2915,0.00,0.0835,,,11553344,ECO 4 top; planes case; partition +0.245 setup (slow func) and +0.071 hold
eco4_clean_a,rizhao_rx,eco4-layout from a clean clone,,,,,,11553344,clone of d592703 with an empty build; every layout rebuilt; final DEFs of the base partition and top and of ECO 1 to ECO 4 equal the working build; ECO 4's partition GDS LEF and three views and top GDS equal too
ci_18,rx_section,CI in a clean clone,,,,,,,commit 09ec350; .ci/run with no HOME; 19 passed 0 failed in 1049 s (ci-check-eco4 ci-early-eco4 and ci-gap-proof included)
eco4_top_04,rizhao_rx,stricter antenna deck on the final GDS,,,,,0,11553344,ECO 4 top of the working build (GDS 85bb620a7af02323); probe passed; no marker in 31 categories; 1894 s on one core beside other runs
eco4_top_05,rizhao_rx,drop with the supplies at the strap ends,,,,,,11553344,ECO 4 top of the working build; VDD 1.519% and VSS 1.456% at u_section1 against the top's 2%; 128.03 mW on ECO 4's workload run; make ir-edge-feed at 8 jobs
eco4_top_06,rizhao_rx,drc with the extra rules only,,,,,0,11553344,ECO 4 top of the working build; make extra-drc-top beside the antenna run; PASS drc 3 of 3 in 3162 s with density; extra5 again holds 2 markers that the command does not count, as on ECO 1's and ECO 3's tops
fill_edge_00,rizhao_rx,kit's fill tables on release 1.7's tops,,,,,602,11553344,commit 24ba4c4 rebuilt on a new machine; base top 595 markers (M2Fil.c 84 M3Fil.c 165 M4Fil.c 14 M5Fil.c 332) and ECO 4 top 602 (M4Fil.c 21); every marker within 6.9 um of a partition edge; sign-off's drc had passed with the partitions as black boxes
fill_edge_01,rizhao_rx,fill stage seam check on release 1.7's ECO 4 top,,,,,,11553344,flow/fill.py of 09c61c4 on 24ba4c4's routed GDS; fails: 152 of the top's Metal2 shapes overlap the partitions' fill and 84 come within 0.42 um
fill_edge_02,rx_section,partition fill out of the pin strips,,,,,,,commit 09c61c4; strips 20.14 um north and 15.46 um south on Metal2 to Metal5; base partition Metal2 to Metal5 global 36.6/37.5/42.1/41.2% (release 1.7 39.0/39.7/44.4/43.8%); all five tops pass the seam check
fill_edge_03,rx_section,rx_section sign-off on release 1.8's GDS,0.537,0.00,0.104,,0,483899,flow of 09c61c4 from an empty build; SIGNOFF PASS 29 passed; record passes; drc 605 s; mutants 100% and 90%
fill_edge_04,rx_section,rx_section_eco2 sign-off on release 1.8's GDS,0.534,0.00,0.104,,0,485221,flow of 09c61c4 from an empty build; SIGNOFF PASS 30 passed; record passes; drc 1025 s; mutants 100% and 90%
fill_edge_05,rx_section,rx_section_eco3 sign-off on release 1.8's GDS,0.344,0.00,0.103,,0,489126,flow of 09c61c4 from an empty build; SIGNOFF PASS 30 passed; record passes; drc 731 s; mutants 100% and 90%
fill_edge_06,rx_section,rx_section_eco4 sign-off on release 1.8's GDS,0.348,0.00,0.100,,0,491497,flow of 09c61c4 from an empty build; SIGNOFF PASS 30 passed; record passes; drc 844 s; mutants 100% and 90%
fill_edge_07,rizhao_rx,rizhao_rx sign-off on release 1.8's GDS,0.285,0.00,0.086,,0,11553344,flow of 09c61c4 from an empty build; SIGNOFF OPEN 30 passed (goals: placed_cells only); record passes; drc 2331 s; mutants 93.3% and 85%
fill_edge_08,rizhao_rx,rizhao_rx_eco1 sign-off on release 1.8's GDS,0.298,0.00,0.086,,0,11553344,flow of 09c61c4 from an empty build; SIGNOFF OPEN 31 passed (goals: placed_cells only); record passes; drc 1839 s; mutants 93.3% and 85%
fill_edge_09,rizhao_rx,rizhao_rx_eco2 sign-off on release 1.8's GDS,0.298,0.00,0.086,,0,11553344,flow of 09c61c4 from an empty build; SIGNOFF OPEN 31 passed (goals: placed_cells only); record passes; drc 2356 s; mutants 93.3% and 85%
fill_edge_10,rizhao_rx,rizhao_rx_eco3 sign-off on release 1.8's GDS,0.298,0.00,0.086,,0,11553344,flow of 09c61c4 from an empty build; SIGNOFF OPEN 31 passed (goals: placed_cells only); record passes; drc 2286 s; mutants 90% and 85%
fill_edge_11,rizhao_rx,rizhao_rx_eco4 sign-off on release 1.8's GDS,0.298,0.00,0.086,,0,11553344,flow of 09c61c4 from an empty build; SIGNOFF OPEN 31 passed (goals: placed_cells only); record passes; drc 1882 s; mutants 93.3% and 85%
fill_edge_12,rizhao_rx,kit's fill tables on release 1.8's tops,,,,,0,11553344,make fill-rules at 39b663c; 0 markers in 22 rules of 5 tables on each of the five tops (GDS 70f8330e fe6b0013 1cacb294 a33fcf41 28e82e5c); about 150 s a top
fill_edge_13,rizhao_rx,kit's main and extra decks on two windows,,,,,0,11553344,make clip-drc; release 1.7's ECO 4 top: M4Fil.c and M2Fil.c in the first window and M5Fil.c in the second (3 markers each inside); all five release 1.8 tops: no marker inside either window
fill_edge_14,rx_section,fill timing estimate on release 1.8's GDS,0.132,0.00,0.079,,,,planes case; partitions base ECO 2 ECO 3 ECO 4 setup +0.393 +0.388 +0.132 +0.246 hold +0.079 +0.079 +0.080 +0.080; tops base +0.265 ECO 1 to ECO 4 +0.292 hold +0.084; all nine pass
fill_edge_15,rizhao_rx,stricter antenna deck on the final GDS,,,,,0,11553344,ECO 4 top of release 1.8 (GDS 28e82e5c591afcea); probe passed; no marker in 31 categories; 2440 s on one core beside other runs
fill_edge_16,rizhao_rx,drc with the extra rules only,,,,,0,11553344,ECO 4 top of release 1.8; make extra-drc-top beside two top sign-offs; PASS drc 3 of 3 in 4308 s with density; extra5 again holds 2 M2.d markers that the command does not count
ci_19,rx_section,CI in a clean clone,,,,,,,commit 61df542; .ci/run with no HOME; 19 passed 0 failed in 1220 s beside two sign-off runs
eco5_section_00,rx_section,ECO 5 register compare; stopped,,,,,,,commit e0f821f; the first compare paired the new line_data flag with the removed after_marker flag by behaviour (INCONCLUSIVE with differing points) where the flow expected an unmatched register; the compare step takes such a pair as a rename since 37c4e7a
eco5_section_01,rx_section,ECO 5 layout ECO; stopped in the scan step,,,,,,,divide by zero on the count of new flops (none); flow/eco.tcl leaves the chains alone without new flops since e86d16c; rerun on every level gives release 1.8's final DEFs byte for byte
eco5_section_02,rx_section,ECO 5 layout ECO and partition sign-off,0.308,0.00,0.0995,0,0,493188,SIGNOFF FAIL on record only (no row yet); 128 gates copied for 3 registers; 212 added 14 removed 0 moved 0 resized 1103 nets; flow figures setup 0.22 hold 0.10
eco5_section_03,rx_section,ECO 5 partition sign-off with --record and the made-marker cases,0.308,0.00,0.0995,0,0,493188,commit 81fd235 bench; SIGNOFF PASS 29; mutants 90% and 70% by the design's bench (survivors 91 95 97); 23.22 mW; fill estimate +0.215 setup and +0.088 hold (planes)
eco5_top_01,rizhao_rx,ECO 5 top sign-off in its own folder on eco5_section_03,0.298,0.00,0.086,,0,11553344,30 passed; failed record (no row yet); open goals (placed_cells); 128.33 mW; drop 0.215%; mutants 93.3% and 90% (survivors 28 96 98); drc with density 1566 s
eco5_top_03,rizhao_rx,kit's fill tables and decks on windows of ECO 5's top,,,,,0,11553344,make fill-rules-rizhao_rx_eco5: 0 markers in 22 rules of 5 tables; make clip-drc: no marker inside either window (GDS e0908d3f2ac3f01f)
eco5_top_04,rizhao_rx,stricter antenna deck on the final GDS,,,,,0,11553344,ECO 5 top (GDS e0908d3f2ac3f01f); probe passed; no marker in 31 categories; 1829 s on one core beside other runs
eco5_top_05,rizhao_rx,drc with the extra rules only; stopped,,,,,,,make extra-drc-top read no partition report: the partition's sign-off was running into build/signoff/rx_section_eco5 and had emptied it; run again after it
eco5_section_04,rx_section,ECO 5 partition sign-off with the lanes 0 and 2 case,0.308,0.00,0.0995,0,0,493188,commit b4aa2ad bench; SIGNOFF PASS 30 (record passes); mutants 90% and 75% by the design's bench (survivors 91 97); coverage 99.17% and 98.88%
eco5_top_02,rizhao_rx,ECO 5 top sign-off with --record on eco5_section_04,0.298,0.00,0.086,,0,11553344,commit a471c4c; SIGNOFF OPEN 30 passed (goals: placed_cells only); 128.33 mW; drop 0.215%; mutants 93.3% and 90% (survivors 27 28 96 98 with arguments); coverage 99.47% and 98.54%; drc with density 1523 s
eco5_top_06,rizhao_rx,drc with the extra rules only,,,,,0,11553344,ECO 5 top; make extra-drc-top beside other runs; PASS drc 3 of 3 in 3220 s with density; extra5 again holds 2 M2.d markers that the command does not count
eco5_top_07,rizhao_rx,fill timing estimate and edge-fed drop,0.2915,0.00,0.0835,,,11553344,ECO 5 top; planes case; partition +0.215 setup and +0.088 hold; make ir-edge-feed VDD 1.523% VSS 1.460% at u_section1
eco5_clean_01,rizhao_rx,make eco5-layout in a clean clone,,,,,,,commit 992ee0c; empty build; 13.5 min; every final DEF from the base partition to ECO 5's top and ECO 5's partition GDS LEF and timing views and top GDS byte-equal to the working build
ci_20,rx_section,CI in a clean clone,,,,,,,commit 992ee0c; .ci/run with no HOME; 21 passed 0 failed in 1063 s beside make handoff and make extra-drc-top
eco5_top_08,rizhao_rx,hand-off views of ECO 5's levels,0.2981,0.00,0.0864,,,11553344,make handoff: 30 views; handoff-check: partition mean sink latency 1.16987 ns against the top tree's 1.1544 ns (+15.5 ps within 20); handoff-timing: 8 sessions within 5 ps (all +0.0); every earlier GDS rebuilt byte for byte
eco5_top_09,rizhao_rx,kit's fill tables on all six tops,,,,,0,11553344,make fill-rules after the hand-off rebuilt the earlier tops' GDS byte for byte; 0 markers in 22 rules of 5 tables on each top; 716 s
