run,record,rtl,queue_depth,stage,synth_cells,logic_cells,wns_ns,tns_ns,loop_slack_ns,hold_ns,overflow,drc,design_area_um2,utilization,slvt_share
place_01,01_first_placement.rst,27a4c9d with lookup edits,28,detailed placement,79647,70009,-0.324,-37.70,-0.200,not run,0,not routed,19858,0.53,0.059
place_01_repair,01_first_placement.rst,27a4c9d with lookup edits,28,global placement,79647,70009,-0.300,-8.11,-0.029,not run,not run,not routed,,,
place_02,02_placement_repair.rst,3336afe,28,detailed placement,79290,69486,-0.008,-0.017,-0.003,not run,0,not routed,19834,0.53,0.042
synth_24,05_synthesis_by_depth.rst,7a3b383,24,synthesis,71462,63248,,,,,,,,,
synth_28,05_synthesis_by_depth.rst,7a3b383,28,synthesis,79290,69486,,,,,,,,,
synth_32,05_synthesis_by_depth.rst,7a3b383,32,synthesis,85565,74823,,,,,,,,,
synth_40,05_synthesis_by_depth.rst,7a3b383,40,synthesis,101324,88756,,,,,,,,,
synth_48,05_synthesis_by_depth.rst,7a3b383,48,synthesis,122599,106879,,,,,,,,,
place_03,06_depth24_placement.rst,9ea53b0,24,detailed placement,71462,63248,-0.0048,-0.0427,-0.0048,not run,not read,not routed,18874,0.53,0.032
place_04,07_first_clock_tree.rst,d3bb71f,24,detailed placement,72330,63942,-0.0058,-0.0392,-0.0020,not run,0,not routed,,,
cts_01,07_first_clock_tree.rst,3ce6aa5,24,clock tree (stopped in hold repair),71462,63248,-0.207,-50.37,,-0.069,not run,not routed,,,
cts_02,08_first_full_pass.rst,d3bb71f,24,clock tree,72330,63942,-0.0716,-4.432,-0.0266,-0.0044,not run,not routed,,,
groute_01,08_first_full_pass.rst,d3bb71f,24,global route (0.45/0.35 adjustments; stopped with overflow),72330,63942,,,,,not cleared after 14 iterations,not routed,,,
groute_02,08_first_full_pass.rst,d3bb71f,24,global route (0.25; stopped with overflow),72330,63942,,,,,1214 after 2 iterations,not routed,,,
groute_03,08_first_full_pass.rst,d3bb71f,24,global route,72330,63942,-0.1125,-28.28,-0.0831,0.0050,0,not routed,,,
droute_01,08_first_full_pass.rst,d3bb71f,24,detailed route (first pass at 80% after 60 minutes),72330,63942,,,,,0,60290 at 80% of the first pass,,,
droute_02,09_detailed_route_density.rst,d3bb71f,24,detailed route (stopped 20 minutes into the second pass),72330,63942,,,,,0,84462 after the first pass,,,
place_05,09_detailed_route_density.rst,a9c1a09,24,detailed placement,72054,63765,-0.0072,-0.0721,-0.0033,not run,0,not routed,,,
cts_03,09_detailed_route_density.rst,a9c1a09,24,clock tree,72054,63765,-0.0444,-12.61,-0.0302,-0.0023,not run,not routed,,,
groute_04,09_detailed_route_density.rst,a9c1a09,24,global route,72054,63765,-0.0539,-13.89,-0.0432,-0.0049,0,not routed,20068,0.55,
cts_04,09_detailed_route_density.rst,a9c1a09 RTL with flow/cts.tcl of a4b76b3,24,clock tree (gated nets of 16 flops or fewer without a tree),72054,63765,-0.0529,-18.92,-0.0437,0.0032,not run,not routed,,,
groute_05,09_detailed_route_density.rst,a9c1a09 RTL with flow/cts.tcl of a4b76b3,24,global route,72054,63765,-0.1134,-62.48,-0.0751,0.0049,0,not routed,19610,0.54,
droute_03,09_detailed_route_density.rst,a9c1a09 RTL with flow/cts.tcl of a4b76b3,24,detailed route (stopped at 90% of the first iteration after 35.5 minutes),72054,63765,,,,,0,53244 at 80% of the first iteration,,,
cts_05,11_clock_balance.rst,a9c1a09 RTL with the flow/cts.tcl and flow/clock_balance.tcl of the commit that adds runs/11,24,clock tree (leaves balanced; started from the tree of cts_04 before repair),72054,63765,-0.0412,-8.537,-0.0319,0.0041,not run,not routed,19726,0.54,
droute_04,10_first_signoff.rst,a9c1a09 RTL with flow/cts.tcl of a4b76b3,24,detailed route (stopped in the fourth iteration after 2 h 55 min),72054,63765,,,,,0,31570 after the third iteration,,,
droute_05,10_first_signoff.rst,0ea6d59,24,detailed route bounded at two iterations,72054,63765,,,,,0,32218 router violations,,,
signoff_01,10_first_signoff.rst,0ea6d59,24,whole sign-off (SIGNOFF FAIL),72033,63744,-0.1626,-57.25,,-0.0176,0,5570 shorts; 2059 DRC markers in 83 of 414 windows,10852,0.54,0.079
place_06,12_route_at_cause.rst,e7e85d1 with the one-cell-at-a-time SLVT choice,24,detailed placement,72054,63765,-0.0005,-0.0005,0.0026,not run,0,not routed,,,
cts_06,12_route_at_cause.rst,e7e85d1 with the one-cell-at-a-time SLVT choice,24,clock tree (sized gates; shift-mode hold),72054,63765,-0.0463,-11.305,-0.0326,0.0048,not run,not routed,19697,0.54,
place_07,12_route_at_cause.rst,e7e85d1,24,detailed placement,72054,63765,-0.0005,-0.0005,0.0544,not run,0,not routed,19318,0.53,0.179
cts_07,12_route_at_cause.rst,e7e85d1,24,clock tree (sized gates; shift-mode hold),72054,63765,-0.0441,-2.4745,-0.0009,0.0048,not run,not routed,19695,0.54,
groute_06,12_route_at_cause.rst,e7e85d1,24,global route (M2/M3/M4 at 0.45/0.35/0.25),72054,63765,-0.0629,-5.8838,-0.0333,0.0050,0,not routed,19727,0.54,0.181
droute_06,12_route_at_cause.rst,e7e85d1,24,detailed route (unbounded; stopped in its third iteration by the landing),72054,63765,,,,,0,38080 after the first iteration; 7796 after the second,,,
place_08,13_routed_fourth_pass.rst,07d13ef (rebuild of e7e85d1's flow),24,detailed placement,72054,63765,-0.0005,-0.0005,0.0544,not run,0,not routed,19318,0.53,0.179
cts_08,13_routed_fourth_pass.rst,07d13ef (rebuild of e7e85d1's flow),24,clock tree (sized gates; shift-mode hold),72054,63765,-0.0441,-2.4745,-0.0009,0.0048,not run,not routed,19695,0.54,
groute_07,13_routed_fourth_pass.rst,07d13ef (rebuild of e7e85d1's flow),24,global route (M2/M3/M4 at 0.45/0.35/0.25),72054,63765,-0.0629,-5.8838,-0.0333,0.0050,0,not routed,19727,0.54,0.181
groute_07_skew,13_routed_fourth_pass.rst,2090754 (flow/useful_skew.tcl on groute_07; global route again without repair),24,global route with useful skew (trial),72054,63765,-0.0495,-2.7432,,-0.0109,not run,not routed,,,
droute_07,13_routed_fourth_pass.rst,07d13ef (rebuild of e7e85d1's flow),24,detailed route (unbounded; 64 iterations),72054,63765,-0.0938,-7.0684,,-0.0007,0,38080 / 7796 / 6775 / 198 / 9 then 4 router violations,,,
place_09,14_spaced_floorplan_route.rst,2c4d072 (data macros 0.48 um apart),24,detailed placement,72054,63765,-0.0011,-0.0011,0.0580,not run,0,not routed,19321,0.53,
cts_09,14_spaced_floorplan_route.rst,2c4d072 (data macros 0.48 um apart),24,clock tree (stopped in hold repair: balance moved nine gates onto one trunk buffer),72054,63765,,,,-0.0765 during repair,not run,not routed,,,
cts_10,14_spaced_floorplan_route.rst,fec5011 (one moved gate a buffer),24,clock tree (sized gates; shift-mode hold),72054,63765,-0.0489,-2.1060,0.0096,0.0050,not run,not routed,19691,0.54,
groute_08,14_spaced_floorplan_route.rst,fec5011 (one moved gate a buffer),24,global route (M2/M3/M4 at 0.45/0.35/0.25),72054,63765,-0.0430,-3.5992,-0.0180,0.0050,0,not routed,19729,0.54,0.178
droute_08,14_spaced_floorplan_route.rst,fec5011 (one moved gate a buffer),24,detailed route (unbounded; converged after iteration 7),72054,63765,,,,,0,38895 / 8157 / 7124 / 199 / 19 / 1 / 1 / 0 router violations,,,
fix_08,14_spaced_floorplan_route.rst,9e6761a,24,post-route fixes (extracted route before fixes; stopped by the landing; after the useful-skew step the worst-slack query read -1.1514 ns and report_checks -0.0865 ns),72054,63765,-0.0849,-10.4207,,-0.0005,,0 router violations before the fixes,,,
fix_09,15_post_route_fixes.rst,a5d689e,24,post-route fixes (repair as runs/14; incremental route stopped: in-session 4.1 million violations; DRT-1231 twice; rerun past the pin stopped at 60% of iteration 0 for memory),72054,63765,-0.0544 by the resizer before routing,-0.5651 by the resizer before routing,,+0.0020 by the resizer before routing,,not routed,,,
signoff_15,15_post_route_fixes.rst,fec5011 (converged route without post-route fixes),24,sign-off --only checks of the finished route (scratch finish),72033,63744,-0.0849,-10.35,-0.0849,-0.00046 (FF),0,72 DRC markers in 83 of 414 windows (macro pins); routing and LVS clean,,,
fix_10,16_threshold_fixes.rst,00bc218,24,post-route fixes by threshold-voltage swap only (826 setup / 162 slew / 7 hold swaps; no second route),72054,63765,-0.0656,-5.2308,,+0.0003,,0 router violations (route of runs/14 kept),,,0.191
signoff_16,16_threshold_fixes.rst,2ef7684,24,whole sign-off run (SIGNOFF FAIL: slack and routing failed; drc and electrical open; 24 passed),72033,,-0.0656,-5.171,-0.0656,+0.00029 (FF),0,6 DRC markers in the kit's macro abstracts; 6 routing end-of-line markers at two pin stubs,,,
eco_layout_16,16_threshold_fixes.rst,00bc218,24,ECO layout on the fixed final (129 added / 0 resized / 0 moved / 9 removed; route not ended: stopped for memory),,,+0.0082 by global-route estimate,,,-0.0332 by global-route estimate,,not routed,,,
groute_09,17_clean_rebuild.rst,5a558fb (clean rebuild; 15% slew margin at global route),24,global route,72054,63765,-0.0463,-3.3186,-0.0217,0.0050,0,not routed,19796,0.55,
droute_09,17_clean_rebuild.rst,5a558fb (clean rebuild; 15% slew margin at global route),24,detailed route (unbounded; converged after iteration 5),72054,63765,-0.0715,-9.5755,,-0.0013,0,38985 / 8432 / 6921 / 292 / 8 / 0 router violations,,,
fix_11,17_clean_rebuild.rst,5a558fb,24,post-route fixes by threshold-voltage swap (790 setup / 29 slew / 17 hold swaps),72054,63765,-0.0673,-6.1354,,0.0000,,0 router violations,,,0.190
signoff_17,17_clean_rebuild.rst,5a558fb,24,whole sign-off run on the clean rebuild (SIGNOFF FAIL: electrical failed on four emptied pending rows; slack and drc open; 25 passed),72033,,-0.0673,-6.123,-0.0673,+0.00003 (FF),0,6 DRC markers in the kit's macro abstracts; routing and LVS clean,,,
place_18_fields,18_eco_route_rounds.rst,dfae52f with the queue fields on the free clock (trial; not kept),24,detailed placement (placement's global route: overflow 25 after 50 extra iterations; die 38459 um2 over the 38300 goal),74816,64900,-0.0008,-0.0008,+0.0467,,25,not routed,,0.50,
eco_droute_18,18_eco_route_rounds.rst,9143085 (ECO route in rounds on the layout of runs/17),24,ECO detailed route in rounds (89 violations after a 3-iteration first round; 0 after the second with 107 nets released),71466,,,,,,0,0 router violations,,,
eco_fix_trial_18,18_eco_route_rounds.rst,9143085 (trial; not kept),24,flavour fixes of the base on the ECO final database (483 setup and 4 slew swaps),71466,,-0.1851,-15.628,,-0.0001,,0 router violations,,,
signoff_eco_18,18_eco_route_rounds.rst,cfcb7e2 (ECO layout of runs/18 on the base of 5a558fb),24,whole sign-off run of the ECO revision (SIGNOFF FAIL before its pending rows: drc / slack / electrical; 26 passed),71466,,-0.3417,-27.9,-0.3417,-0.000075 (FF),0,6 DRC markers in the kit's macro abstracts; routing and LVS clean,,,
signoff_18,18_eco_route_rounds.rst,cfcb7e2 (build of 5a558fb),24,whole sign-off run of the base with the shared configuration (SIGNOFF OPEN; 25 passed),72033,,-0.0673,-6.123,-0.0673,+0.00003 (FF),0,6 DRC markers in the kit's macro abstracts; routing and LVS clean,,,
release_18,18_eco_route_rounds.rst,992644c (release 1.0; stages of the build of 5a558fb up to date),24,make signoff of both revisions (base SIGNOFF OPEN 25 passed; ECO SIGNOFF OPEN 26 passed; own loop skew check fails),72033,,-0.0673,-6.123,-0.0673,+0.00003 (FF),0,6 DRC markers in the kit's macro abstracts; routing and LVS clean,,,
repair_19,19_route_repair.rst,f7b6acb with flow/route_repair.tcl (build of 5a558fb),24,sizing and buffering repair on the route's SPEF (the resizer's estimate; 467 cells added and 173 resized; 2408 nets to route again),72033,,-0.0394,,,+0.0020,0,not routed,,,
reroute_19_restart,19_route_repair.rst,f7b6acb with flow/route_repair.tcl (stopped),24,held-wire route of the repair's nets with each round from the placed database (586 / 16 / 20 violations after rounds 1 to 3; stopped in round 4),72033,,,,,,,20 router violations,,,
skew_trial_19,19_route_repair.rst,f7b6acb (scratch session; not kept),24,field gates and their branches to SLVT with the tree buffers above them (flavour only),72033,,-0.0591,-4.223,,-0.0008,,,,,
reroute_19_continue,19_route_repair.rst,6c75938,24,held-wire route of the repair's nets continuing from the last round with the nets within 0.5 um of its markers released (91 violations after round 1 of 8 iterations; 130 after round 2; stopped),72033,,,,,,,130 router violations,,,
reroute_19_margin02,19_route_repair.rst,8eb9639 (scratch round; not kept),24,held-wire round from round 1 of the continued route with the nets within 0.2 um of its 91 markers released (1083 nets; 253 violations after six iterations; stopped),72033,,,,,,,253 router violations,,,
groute_20,20_core_reset_rebuild.rst,260b966 (core reset keeps the metadata cache; rebuilt from synthesis),24,global route,71507,63044,-0.0450,-4.3709,-0.0246,0.0050,0,not routed,,,
droute_20,20_core_reset_rebuild.rst,260b966,24,detailed route (unbounded; converged after iteration 5; 4202 s and 36.9 GB on 12 threads),71507,63044,-0.0643,-14.0573,,-0.0001,0,39926 / 8359 / 6795 / 328 / 4 / 0 router violations,,,
fix_20,20_core_reset_rebuild.rst,260b966,24,post-route fixes by threshold-voltage swap (782 setup / 30 slew / 2 hold swaps),71507,63044,-0.0644,-9.4229,,0.0007,,0 router violations,,,0.225
signoff_20,20_core_reset_rebuild.rst,260b966 (build of 260b966),24,whole sign-off run of the base (SIGNOFF FAIL: slack and electrical failed on new shift-mode presetn paths and one capacitance pin; drc open; 25 passed),71486,,-0.0644,-9.598,-0.0644,+0.00065,0,6 DRC markers in the kit's macro abstracts; routing and LVS clean,37844,,
signoff_eco_20,20_core_reset_rebuild.rst,57e9db1 (ECO layout on the base of 260b966's build; ECO flow of 988edff),24,whole sign-off run of the ECO revision (SIGNOFF FAIL: frozen on its list of removed cells; routing and LVS on M2 shorts at the new register; slack and electrical; drc open; 23 passed),,,-0.4086,-35.03,-0.4086,met,0,6 DRC markers in the kit's macro abstracts; 3 shorts and 4 end-of-line markers in the routing check; 2 LVS shorts,,,
groute_21,21_shift_constraints_eco_pins.rst,7a01cac (tree stage again with the shift constraints for presetn; RTL and placement of runs/20),24,global route,71507,,-0.0436,-4.3339,-0.0353,0.0050,0,not routed,,,
droute_21,21_shift_constraints_eco_pins.rst,7a01cac,24,detailed route (unbounded; converged after iteration 7; 4500 s and 37.0 GB on 12 threads),71507,,-0.0818,-15.8001,,-0.0048,0,40244 / 8284 / 7104 / 260 / 4 / 1 / 1 / 0 router violations,,,
fix_21,21_shift_constraints_eco_pins.rst,7a01cac,24,post-route fixes by threshold-voltage swap (745 setup / 29 slew / 5 hold swaps),71507,,-0.0820,-9.4979,,0.0004,,0 router violations,,,
signoff_21,21_shift_constraints_eco_pins.rst,8049ab4 (layout of 7a01cac's build; the tree stage of 8049ab4 writes the same database),24,whole sign-off run of the base (SIGNOFF FAIL: slack on func setup and two stale shift rows; drc and electrical open; 25 passed),71486,,-0.0820,-9.244,-0.0820,+0.00040,0,6 DRC markers in the kit's macro abstracts; routing and LVS clean,37844,,
signoff_eco_21,21_shift_constraints_eco_pins.rst,8049ab4 (ECO layout on the base of runs/21; ECO flow of 6ddb9aa),24,whole sign-off run of the ECO revision (SIGNOFF FAIL: slack on func setup and PHY output; routing and LVS only on stale pending rows; drc and electrical open; 24 passed),,,-0.4401,-38.81,-0.4401,+0.00033,0,6 DRC markers in the kit's macro abstracts; routing and LVS clean,,,
groute_22,22_core_port_gates.rst,21b2f90 (core port gates; laid out from synthesis),24,global route,72069,,-0.0767,-5.4073,-0.0161,0.0050,0,not routed,,,
droute_22,22_core_port_gates.rst,21b2f90,24,detailed route (unbounded; converged; 10840 s and 36.0 GB on 10 threads),72069,,-0.0831,-12.1572,,-0.0054,0,38920 / 8883 / 7869 / ... / 4 / 4 / 0 router violations,,,
fix_22,22_core_port_gates.rst,21b2f90,24,post-route fixes by threshold-voltage swap (700 setup / 21 slew / 17 hold swaps),72069,,-0.0831,-8.4223,,-0.0011,,0 router violations,,,
signoff_22,22_core_port_gates.rst,21b2f90,24,whole sign-off run of the base (SIGNOFF FAIL: slack on func setup and FF hold; drc M4.W.5 and M4.S.2; electrical open; 25 passed),72048,,-0.0822,-8.188,-0.0822,-0.00114,0,4 M4.W.5 and 14 M4.S.2 markers; routing and LVS clean,37899,,
signoff_22_open,22_core_port_gates.rst,aa74560 (layout of 21b2f90's build; pending rows read out on it),24,whole sign-off run of the base (SIGNOFF OPEN: drc; slack; electrical; 25 passed),72048,,-0.0822,-8.188,-0.0822,-0.00114,0,4 M4.W.5 and 14 M4.S.2 markers; routing and LVS clean,37899,,
eco_22,22_core_port_gates.rst,597d6bd (ECO flow of 13aeab0; on the base of runs/22),24,ECO stage (patch 168 cells with one register; 16 removed; 4 repair buffers; 1482 s) and ECO route in 4 rounds (7449 s and 19.1 GB),,,,,,,,216 / 52 / 63 / 0 router violations at the ends of rounds 1 to 4,,,
signoff_eco_22,22_core_port_gates.rst,360cbb9 (ECO layout on the base of runs/22),24,whole sign-off run of the ECO revision (SIGNOFF OPEN: drc; slack; electrical; 26 passed),71602,,-0.2636,-28.15,-0.2636,-0.00114,0,the base's 18 DRC markers; routing and LVS clean,37899,,
droute_23,23_patch_search_repeats.rst,c6ce43f (RTL of 21b2f90; laid out again from synthesis),24,detailed route (unbounded; converged; 4549 s and 38.0 GB on 13 threads),72069,,-0.0831,-12.1572,,-0.0054,0,38920 / 8883 / 7869 / 232 / 6 / 4 / 4 / 0 router violations,,,
fix_23,23_patch_search_repeats.rst,c6ce43f,24,post-route fixes by threshold-voltage swap (700 setup / 21 slew / 17 hold swaps),72069,,-0.0831,-8.4223,,-0.0011,,0 router violations,,,
signoff_23,23_patch_search_repeats.rst,c6ce43f (RTL of 21b2f90),24,whole sign-off run of the base (SIGNOFF OPEN: drc; slack; electrical; 25 passed),72048,,-0.0822,-8.188,-0.0822,-0.00114,0,4 M4.W.5 and 14 M4.S.2 markers; routing and LVS clean,37899,,
eco_23,23_patch_search_repeats.rst,c6ce43f (on the base of runs/23),24,ECO stage (repeatable patch 202 cells with one register; 22 removed; 2 repair buffers; 813 s) and ECO route in 4 rounds (4147 s and 20.2 GB),,,,,,,,313 / 13 / 49 / 0 router violations at the ends of rounds 1 to 4,,,
signoff_eco_23,23_patch_search_repeats.rst,b7a8844 (ECO layout of the repeatable patch on the base of runs/23),24,whole sign-off run of the ECO revision (SIGNOFF OPEN: drc; slack; electrical; 26 passed; at ed24d0b SIGNOFF FAIL on output_setup/func/SS -3.1 ps without its row),71602,,-0.4566,-52.49,-0.4566,-0.00114,0,the base's 18 DRC markers; routing and LVS clean,37899,,
repair_24,24_route_repair_timed_patch.rst,1354eae (on the fixed database of the build of c6ce43f),24,repair on the extracted route (214 cells sized for setup; 64 slew and 23 hold buffers; 194 pin stubs; figures at its own estimate; 252 s and 4.6 GB on 8 threads),72069,,-0.0425,,,+0.0021,0,not routed,,,
reroute_24,24_route_repair_timed_patch.rst,1354eae,24,route of the repaired nets in rounds with every other wire held (659 nets; 46 / 0 router violations at the ends of rounds 1 and 2; 1716 s and 26.9 GB on 11 threads),72069,,,,,,,0 router violations,,,
signoff_24,24_route_repair_timed_patch.rst,aa41d58 (layout of the stages of 1354eae on the build of c6ce43f),24,whole sign-off run of the base (SIGNOFF OPEN: drc on the kit's M4.S.2; slack on func setup; 26 passed),72048,,-0.0492,-2.757,,+0.00203,0,14 M4.S.2 markers; routing and LVS clean,37899,,0.198
