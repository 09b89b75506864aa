run,level,date,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
ewa_part_01,ewa_part,2026-12-21,ef1d43a,global route,0.433,0.000,0.099,959,,311750,record 01: macro placer's soft blockages left the link buffer channel empty
ewa_part_02,ewa_part,2026-12-21,ef1d43a,global route,0.909,0.000,0.100,2,,310157,record 01 fix: MACRO_PLACE_HALO 0 0
ewa_part_03,ewa_part,2026-12-21,3b1b18e,GDS and views,0.903,0.000,0.056,3,0,310201,record 02: reserve on rows only; detailed route clean; flow's own extraction
ewa_part_04,ewa_part,2026-12-21,2a0c584,sign-off,0.907,0.000,0.058,3,0,311142,record 03: scan_en nets renamed; SIGNOFF FAIL on record only
ewa_part_05,ewa_part,2026-12-21,6d44b86,sign-off,0.826,0.000,0.063,3,0,314013,record 04: core sized with scan and tie cells (53.3%); SIGNOFF PASS
ewa_top_01,ewa_top,2026-12-21,59be561,GDS,0.456,0.000,-0.024,0,0,881396,record 01: fences released after placement and synthesis buffers removed; clock mux test inputs off during the tree; sign-off timing FAIL (shift hold -0.024 and port entries)
ewa_top_02,ewa_top,2026-12-21,cf0d8dd,GDS,0.269,0.000,0.068,0,0,884916,record 02: link capture branches and data delays at global route; shift hold pass; no clock mux copies; sign-off slack electrical sdc constrained exceptions crossings PASS
ewa_part_06,ewa_part,2026-12-21,a5fb79c,sign-off,0.655,0.000,0.042,25,0,318099,record 06: tree built with -max_skew 0.2; partition sys_clk spread 0.791 to 0.215 ns; SIGNOFF FAIL on record only
ewa_top_03,ewa_top,2026-12-21,ea3d829,layout sign-off,0.459,0.000,0.125,0,82,895093,record 03: bond pad views; one pin a port; Activ filler outside cells (35.53%); flow slacks; drc fails only on metal density (M1.j and 81 M1Fil.h to M5Fil.h windows); all other layout and decks checks PASS
ewa_top_04,ewa_top,2026-12-21,a04081b,sign-off slack,0.382,0.000,0.070,0,,,record 04: trial with clock gates on register enables (branch from a04081b); idle share 39.4% to 48.3%; not taken
ewa_top_05,ewa_top,2026-12-21,a04081b,whole sign-off,0.082,0.000,-0.017,0,81,895750,record 05: first whole run of the top; gatesim equiv rtl crossings slack failed and drc open on metal density; fixes listed in the record
ewa_part_07,ewa_part,2026-12-21,5b4b0fe,whole sign-off,0.655,0.000,0.042,3,0,318099,record ewa_top_06: clean rebuild (make signoff); SIGNOFF PASS; figures unchanged
ewa_top_06,ewa_top,2026-12-22,0d984ed,whole sign-off,0.451,0.000,0.107,0,0,896190,record 06: clean rebuild with link and shift hold ECOs and the project's metal fill over the whole die; SIGNOFF PASS
ewa_top_07t,ewa_top,2026-12-22,2e0f56c,final (flow),0.321,0.000,0.118,3,,,record 07: trial layouts of the register-group clock gates; idle share 40.0% to 29.2% (b386b3d) and 25.8% (2e0f56c); rtl check failed on both levels
ewa_part_08,ewa_part,2026-12-22,940cb06,whole sign-off,0.765,0.000,0.059,45,0,314880,record ewa_top_07: clean rebuild with the register-group clock gates; SIGNOFF PASS
ewa_top_07,ewa_top,2026-12-22,9a4f13d,whole sign-off,0.391,0.000,0.111,3,0,891970,record 07: clean rebuild with the register-group clock gates; SIGNOFF PASS; idle share 25.9%
ewa_top_08,ewa_top,2026-12-22,7a50750,whole sign-off,0.391,0.000,0.111,3,0,891970,clean rebuild on a new machine (make -k signoff SIGNOFF_ARGS=--record): ewa_part and ewa_top SIGNOFF PASS; figures and runs/signoff.csv unchanged from run 07; checks all PASS but idle power 25.9%; time_sync slack func slow 1.914/2.835 fast 1.565/4.063
ewa_top_09,ewa_top,2026-12-22,0831635,whole sign-off,0.391,0.000,0.111,3,0,891970,clean rebuild with the die area goals (make -k signoff SIGNOFF_ARGS=--record): ewa_part and ewa_top SIGNOFF PASS with goals passed; checks all PASS but idle power 25.9% (23.3% with every pin annotated: record ewa_top_10_idle_attempts)
ewa_top_10a,ewa_top,2026-12-22,0831635 with the tree setting of 2310d36,final (flow extraction),0.295,0.000,0.130,,,889288,trial 1 of record ewa_top_10_idle_attempts: partition tree without repeater distance; flat skew 0.44 ns; idle 22.7% with every pin annotated; slacks from the flow's report (slow setup and fast hold)
ewa_top_10b,ewa_top,2026-12-22,2310d36,final (flow extraction),0.261,0.000,0.111,,,891455,trial 2 of record ewa_top_10_idle_attempts: also the partition clock gates at the clock pin; flat skew 0.54 ns; free partition trees 2.76 mW
ewa_top_10c,ewa_top,2026-12-22,243b8f9,ECO to GDS; sign-off --only timing and drc,0.375,0.000,0.111,,0,891520,record ewa_top_10_eco_corners: ECOs on each corner's own extraction and link aim 0.45 ns; lnk_clk mismatch slow 0.578 to 0.448 ns and fast 0.219 to 0.210 ns; Activ filler in passes from 5 um squares; Activ density 35.52% to 37.31%
ewa_top_10,ewa_top,2026-12-22,50617db,whole sign-off (stopped in DRC),,,,,,,record ewa_top_11_signoff: clean rebuild; ewa_part SIGNOFF PASS; ewa_top crossings FAIL (scan chain 0 ended on a lnk_clk3 flop ahead of u_part0)
ewa_part_11,ewa_part,2026-12-22,c74a7a6,whole sign-off,0.856,0.000,0.080,,0,313194,record ewa_top_11_signoff: clean rebuild; SIGNOFF PASS; die area goal passed
ewa_top_11,ewa_top,2026-12-22,c74a7a6,whole sign-off,0.376,0.000,0.109,,0,891193,record ewa_top_11_signoff: clean rebuild; SIGNOFF PASS; checks all PASS but idle power 22.7%; skew 0.46 ns; link mismatch 0.45 ns; Activ 37.31%
ewa_part_12t,ewa_part,2026-12-23,68ab96a,final (flow); sign-off --only slack and equiv,0.676,0.000,0.052,,,312088,record ewa_top_12_partition_idle: walker closed bucket and seven event gates; remap operands held; cell area from the flow; die 1329164 um2
ewa_top_12t,ewa_top,2026-12-23,68ab96a,final (flow),0.334,0.000,0.119,,,886630,record ewa_top_12_partition_idle: idle power 18.5% (15.27 mW against 82.41 mW); partitions 3.86 to 1.47 mW; free partition trees 2.82 to 2.12 mW
ewa_part_12u,ewa_part,2026-12-23,e6ff02e,final (flow); sign-off --only slack and equiv,0.523,0.000,0.076,,,314548,record ewa_top_12_partition_idle trial 2: time rate and the remap's phase copy load only while a word heads for the remap; cell area from the flow; die 1329164 um2
ewa_top_12u,ewa_top,2026-12-23,e6ff02e,final (flow),0.369,0.000,0.123,,,890883,record ewa_top_12_partition_idle trial 2: idle power 18.2% (14.93 mW against 82.11 mW); partitions 1.08 mW; free partition trees 1.87 mW
ewa_top_12a,ewa_top,2026-12-23,5a90036,final (flow); parasitics and idle power,0.350,0.000,0.123,,,893206,trial link1 of record ewa_top_12_receiver_idle: idle frames checked at their fixed CRC word; receivers 3.10 to 1.60 mW; idle 20.3%; lnk_clk skew 0.493 ns at slow
ewa_top_12b,ewa_top,2026-12-23,8df0239 with the window gate of 5a90036,final (flow); parasitics and idle power,0.312,0.000,0.132,,,903404,trial link2 of record ewa_top_12_receiver_idle: mapping words and arbiter inputs gated; idle 19.9%; lnk_clk6 skew 0.546 ns at slow FAIL
ewa_top_12c,ewa_top,2026-12-23,268abfb,final (flow); parasitics and idle power,0.323,0.000,0.119,,,898819,trial link3 of record ewa_top_12_receiver_idle: byte window held through an enable; idle 20.1%; lnk_clk skew 0.445 ns and mismatch 0.464 ns at slow
ewa_top_12i1,ewa_top,2026-12-23,632acd8,final (flow); parasitics; idle power; clock checks; sign-off slack clocks electrical,0.331,0.000,0.110,,,896442,record ewa_top_12_integration trial I1: all run 12 RTL with the 0.15 ns slew aim; idle 14.1% (10.917 against 77.615 mW); lnk_clk0 skew 0.555 ns FAIL; mux fanout 9 FAIL; shift port skew 1.434 ns FAIL
ewa_top_12i2,ewa_top,2026-12-23,1e0d00c,final (flow); parasitics; idle power; clock checks; sign-off slack clocks electrical,0.355,0.000,0.125,,,902582,record ewa_top_12_integration trial I2: default slew aim; mux feeds by arrival; idle 15.3%; feeds 0.30 mW; clocks PASS
ewa_top_12i3,ewa_top,2026-12-23,1e0d00c with the nearest feed net within 0.3 ns,final (flow); parasitics; idle power; clock checks; sign-off slack clocks electrical,0.365,0.000,0.115,,,902310,record ewa_top_12_integration trial I3: idle 15.1%; feeds 0.21 mW; clocks PASS
ewa_top_12i4,ewa_top,2026-12-23,I3 with a clock gate in each feed,final (flow); parasitics; idle power; clock checks; sign-off slack clocks electrical equiv rtl structure crossings,0.354,0.000,0.131,,,902236,record ewa_top_12_integration trial I4: idle 14.8%; equiv and rtl FAIL (2124 register clocks differ)
ewa_top_12i5,ewa_top,2026-12-23,2e98abc,final (flow); parasitics; idle power; clock checks; sign-off slack clocks electrical equiv rtl structure crossings,0.332,0.000,0.126,,,905186,record ewa_top_12_integration trial I5: FIFO read gates; buf_4 feeds within 0.5 ns; idle 14.8% (11.857 against 80.348 mW); lnk_clk skew 0.425 ns; all PASS
ewa_top_12t1,ewa_top,2026-12-23,f6853d5,final (flow); parasitics; idle power; clock checks; sign-off slack clocks electrical,0.155,0.000,0.104,,,,record ewa_top_12_tree_trials T1: release 1.0 RTL with the 0.15 ns slew aim; idle 21.9% (17.44 against 79.62 mW); top free tree 2.96 mW
ewa_part_13,ewa_part,2026-12-23,6417e02,whole sign-off,0.523,0.000,0.076,,0,315501,record ewa_top_13_release: clean rebuild on 4 threads; SIGNOFF PASS; die area goal passed (1329164 um2)
ewa_top_13,ewa_top,2026-12-23,6417e02,whole sign-off,0.283,0.000,0.101,,0,905883,record ewa_top_13_release: clean rebuild on 4 threads; SIGNOFF PASS; checks all PASS; idle power 14.8% (11.857 against 80.348 mW); sys_clk skew 0.485 ns; lnk_clk skew 0.425 ns; Activ 37.34%
ewa_part_13r,ewa_part,2026-12-23,6417e02,signoff run --release on run 13's build,0.523,0.000,0.076,,0,315501,record ewa_top_13_release: SIGNOFF PASS (30 checks)
ewa_top_13r,ewa_top,2026-12-23,6417e02,signoff run --release on run 13's build,0.283,0.000,0.101,,0,905883,record ewa_top_13_release: SIGNOFF FAIL on mutants alone (control 65% by the locked bench against 70%); 30 checks passed
ewa_part_14,ewa_part,2026-12-23,92bb2b7,whole sign-off,0.523,0.000,0.076,,0,315501,record ewa_top_14_release: clean rebuild on 4 threads; layout equal to run 13's; SIGNOFF PASS; die area goal passed (1329164 um2)
ewa_top_14,ewa_top,2026-12-23,92bb2b7,whole sign-off,0.283,0.000,0.101,,0,905883,record ewa_top_14_release: clean rebuild on 4 threads; layout equal to run 13's; SIGNOFF PASS; checks all PASS; idle power 14.8% (11.857 against 80.348 mW); design's own bench: mutants 90% all and 75% control
ewa_part_14r,ewa_part,2026-12-23,92bb2b7,signoff run --release on run 14's build,0.523,0.000,0.076,,0,315501,record ewa_top_14_release: SIGNOFF PASS (30 checks)
ewa_top_14r,ewa_top,2026-12-23,92bb2b7,signoff run --release on run 14's build,0.283,0.000,0.101,,0,905883,record ewa_top_14_release: SIGNOFF PASS (31 checks); design's own bench: mutants 90% all and 75% control; lines 97.702%; branches 95.766%
ewa_part_16,ewa_part,2026-12-23,a227a08,metal-only ECO on run 14's layout (tie swap),,,,,0,315501,record ewa_part_16_metal_eco_trial: 4 nets rerouted; frozen placement routing PASS; masks Metal2 Via1 Via2 Metal3
ewa_part_15,ewa_part,2026-12-23,1f41ba4,whole sign-off,0.609,0.000,0.052,,0,323431,record ewa_top_15_release: clean rebuild on 4 threads; 61 spare modules (793 cells); SIGNOFF PASS; die area goal passed (1329164 um2)
ewa_top_15,ewa_top,2026-12-23,1f41ba4,whole sign-off,0.219,0.000,0.119,,0,963140,record ewa_top_15_release: clean rebuild on 4 threads; 334 spare modules (4342 cells) and the metal revision; SIGNOFF PASS; checks all PASS; idle power 14.9% (12.182 against 81.755 mW)
ewa_part_15r,ewa_part,2026-12-23,1f41ba4,signoff run --release on run 15's build,0.609,0.000,0.052,,0,323431,record ewa_top_15_release: SIGNOFF PASS (30 checks)
ewa_top_15r,ewa_top,2026-12-23,1f41ba4,signoff run --release on run 15's build,0.219,0.000,0.119,,0,963140,record ewa_top_15_release: SIGNOFF PASS (31 checks); design's own bench: mutants 90% all and 75% control; lines 98.07%; branches 95.968%
ewa_part_17,ewa_part,2026-12-23,8a7ad9f,metal-only ECO drill on run 15's layout; whole sign-off -D variant=drill,0.609,0.000,0.052,,0,323431,record ewa_top_17_drill: SIGNOFF PASS (30 checks); frozen base_layers pins outline 0 changes; 9 nets rerouted; masks Metal2-Metal4 and Via1-Via3
ewa_top_17,ewa_top,2026-12-23,8a7ad9f,metal-only ECO drill on run 15's layout; whole sign-off -D variant=drill,0.219,0.000,0.119,,0,963140,record ewa_top_17_drill: SIGNOFF PASS (31 checks) on the drilled partition; frozen base_layers pins outline 0 changes; 12 nets rerouted; masks Metal2-Metal5 and Via1-Via4; ID reads 0xE3A2
ewa_part_18,ewa_part,2026-12-23,15ee3c7 with flow/study.mk,global route (study at 8.0 ns),0.485,0.000,0.101,58,,323985,record ewa_part_18_study_8p0: sys_clk 8.0 ns in a run-time SDC copy; wires estimated from global routes; worst class link buffer read; 2P read floor 7.497 ns; die 1328544 um2; not a release
ewa_top_18,ewa_top,2026-12-23,15ee3c7 with flow/study.mk,global route (study at 8.0 ns),0.368,0.000,0.105,0,,960469,record ewa_top_18_study_8p0: partition views from its global route; worst on out_clk_fwd; rate-gate enable +0.415; bucket read +0.466 (floor 7.360 ns); flat skew 0.721 ns; shift hold -0.049 at one scan link before the routed repair
ewa_part_19,ewa_part,2026-12-23,15ee3c7 with flow/study.mk,global route (study at 7.5 ns),0.080,0.000,0.098,40,,323165,record ewa_part_19_study_7p5: link buffer read at its floor (7.500 ns); sorter write stage +0.137; 1118 endpoints within 1 ns; die 1328544 um2; not a release
ewa_top_19,ewa_top,2026-12-23,15ee3c7 with flow/study.mk,global route (study at 7.5 ns),0.005,0.000,0.123,0,,970575,record ewa_top_19_study_7p5: rate-gate enable +0.005; bucket read +0.072 (floor 7.363 ns); flat skew 0.510 ns; grade of 7.5 ns recommended in study_grade
ewa_part_20,ewa_part,2026-12-23,15ee3c7,whole sign-off,0.609,0.000,0.052,,0,323431,record ewa_top_20_layout_findings: clean rebuild of release 1.3's layouts on 4 threads; SIGNOFF PASS; extra rules clean; stricter antenna deck 0 markers; drill's ninth rerouted net time_count[2] moved by the router
ewa_top_20,ewa_top,2026-12-23,15ee3c7,whole sign-off,0.219,0.000,0.119,,0,963140,record ewa_top_20_layout_findings: SIGNOFF PASS; checks all PASS; extra rules' 1768 M2.d/M3.d/M4.d raw markers traced to the check's partial copy of the partition black boxes (none in the final GDS); stricter antenna deck 0 markers
ewa_part_21,ewa_part,2026-12-24,3998bce,whole sign-off,0.609,0.000,0.052,,0,323431,record ewa_top_21_release: release 1.4; clean rebuild on 4 threads; SIGNOFF PASS; benches pass at 8.5 8.0 and 7.5 ns; figures equal run 15's
ewa_top_21,ewa_top,2026-12-24,3998bce,whole sign-off,0.219,0.000,0.119,,0,963140,record ewa_top_21_release: release 1.4; SIGNOFF PASS; checks all PASS; idle power 14.9% (12.182 against 81.755 mW); --release not recorded in this record
ewa_part_21r,ewa_part,2026-12-24,3998bce,signoff run --release on run 21's build,0.609,0.000,0.052,,0,323431,record ewa_top_21_release: SIGNOFF PASS (30 checks); design's own bench: mutants 26 of 30 and 19 of 20 control; lines 100%; branches 98.71%
ewa_top_22,ewa_top,2026-12-24,229f448,project checks with on-chip variation and idle power at slow on release 1.4's layouts,,,,,,,record ewa_top_22_ocv_checks: sys_clk skew 0.348 to 0.532 ns; worst link skew 0.335 to 0.410 ns; worst lane mismatch 0.468 to 0.721 ns (limit 0.6); idle power 14.9% typical to 15.3% slow
ewa_top_23,ewa_top,2026-12-24,cbb551b,loop study (make study-loop),,,,,,,record ewa_top_23_loop_study: rf_ref followed from every phase 37.0-44.5 MHz (8.5 ns) 35.3-42.1 (8.0) 35.6-44.5 (7.5); frequency term 0.036% 0.114% 0.222% below ideal
ewa_part_24,ewa_part,2026-12-24,1dcc1b3,whole sign-off,0.690,0.000,0.060,,0,324923,record ewa_top_24_release: release 1.5; core sized for 53.2%; SIGNOFF PASS (29 checks)
ewa_top_24,ewa_top,2026-12-24,6b8d2f5,whole sign-off,-1.270,,0.096,,0,,record ewa_top_24_release: SIGNOFF FAIL (slack: shift slow -1.270 ns on 6 scan_en endpoints after 68 rebuffer cells; gatesim: model_cases seed 2 and lateness seed 3 expect lead 1); link mismatch 0.616-0.683 ns and link 3 skew 0.542 ns missed; idle power check not measured
ewa_top_25,ewa_top,2026-12-24,53d03a3,sign-off slack and electrical,0.396,,0.096,,,,record ewa_top_25_closure: router's shift setup repair on run 24's trees sized 15 scan_en cells; idle power 15.3%
ewa_top_26,ewa_top,2026-12-24,53d03a3,sign-off slack and electrical,-1.794,,0.104,,,,record ewa_top_25_closure: falling-edge capture branches at the median depth (link skew 0.091-0.249 ns); router's shift repair declined; fanout 11 on link 6's branch net
ewa_top_27,ewa_top,2026-12-24,0fba147,sign-off slack and electrical,0.417,,0.093,,,,record ewa_top_25_closure: own scan_en sizing pass (39 cells) and fanout guard; link skew 0.123-0.283 ns; mismatch 0.565-0.626 ns
ewa_top_28,ewa_top,2026-12-24,0fba147,sign-off slack and electrical,0.417,,0.093,,,,record ewa_top_25_closure: lane ECO sizes its new cell by timing; mismatch 0.541-0.616 ns
ewa_top_29,ewa_top,2026-12-24,0fba147,sign-off slack and electrical,0.345,,0.093,,,,record ewa_top_25_closure: feed cells resized with 8x and 16x buffers allowed; mismatch up to 0.709 ns (link 3)
ewa_top_30,ewa_top,2026-12-24,0dc526a,sign-off slack and electrical,0.417,,0.093,,,,record ewa_top_25_closure: 1x to 4x buffers and two ECO passes; mismatch 0.545-0.600 ns; idle power 15.3%
ewa_top_31,ewa_top,2026-12-24,0dc526a,sign-off slack and electrical,0.359,,0.112,,,,record ewa_top_25_closure: trial build with tree buffers up to 8x; idle power 14.0%; sys_clk 4.545/0.732 ns; mismatch 0.569-0.600 ns before the two-cell steps
ewa_top_32,ewa_top,2026-12-25,ebd0ee3,whole sign-off,0.359,0.000,0.112,,0,,record ewa_top_25_closure: release 1.5; SIGNOFF PASS (30 checks); every project check passes; idle power 14.0%; lnk_clk mismatch 0.556-0.600 ns
ewa_top_33a,ewa_top,2026-12-25,75d560c with a first draft of the hold,sign-off slack and electrical,0.223,,0.124,,,,record ewa_top_33_late_hits: top laid out again against the changed partition's views; sys_clk 5.525/0.836 ns and link 5 mismatch 0.614 ns missed; not kept
ewa_part_33,ewa_part,2026-12-25,7d4c2ac,whole sign-off,0.684,0.000,0.021,,0,328236,record ewa_top_33_late_hits: release 1.6; SIGNOFF PASS (29 checks); outline and pins of release 1.5's abstract; 53.6% by the utilisation check
ewa_top_33,ewa_top,2026-12-25,7d4c2ac,whole sign-off,0.359,0.000,0.112,,0,,record ewa_top_33_late_hits: release 1.6; SIGNOFF PASS (30 checks); release 1.5's layout against the abstract with the new partition merged; every project check passes; idle power 13.7%; sys_clk 4.556/0.728 ns
ewa_part_34a,ewa_part,2026-12-25,86459d6,whole sign-off,0.769,0.000,0.059,,0,334525,record ewa_top_34_eight_full_links: SIGNOFF PASS (29 checks); mutant 3 (a judging-time bit) survived; run again as ewa_part_34 with case judging
ewa_part_34,ewa_part,2026-12-25,7c6ea6f,whole sign-off,0.769,0.000,0.059,,0,334525,record ewa_top_34_eight_full_links: release 1.7; SIGNOFF PASS (29 checks); 29 of 30 mutants; outline and pins of release 1.5's abstract; 54.0% by the utilisation check
ewa_top_34,ewa_top,2026-12-25,86459d6,whole sign-off,0.359,0.000,0.112,,0,,record ewa_top_34_eight_full_links: release 1.7; SIGNOFF PASS (30 checks); release 1.5's layout against the abstract with the new partition merged
ewa_top_35,ewa_top,2026-12-26,a7dc381,bench,,,,,,,record ewa_top_35_loop_starts: three starts a run at the low ends of the rf_ref range; the tracked range in the integration notes narrowed to what locks from any start
ewa_part_36a,ewa_part,2026-12-26,bee7d45,whole sign-off,0.638,0.000,0.079,,0,333636,record ewa_top_36_ahead_hits: SIGNOFF PASS (29 checks) on the first layout of bee7d45; its clock tree put the chip's sys_clk skew at 0.978 ns; laid out again as ewa_part_36
ewa_part_36,ewa_part,2026-12-26,a732d7e,whole sign-off,0.557,0.000,0.084,,0,332803,record ewa_top_36_ahead_hits: release 1.8; SIGNOFF PASS (29 checks); 29 of 30 mutants; leaves of 5 sinks; outline and pins of release 1.5's abstract; 54.0% by the utilisation check
ewa_part_37,ewa_part,2026-12-27,ef463fd,whole sign-off,0.781,0.000,0.081,,0,335156,record ewa_top_37_pad_ring_antennas: SIGNOFF PASS (29 checks); diodes at the inputs' cells and the SRAM inputs (504 diodes); 29 of 30 mutants
ewa_top_37,ewa_top,2026-12-27,ef463fd,whole sign-off,0.380,0.000,0.102,,0,969995,record ewa_top_37_pad_ring_antennas: SIGNOFF PASS (30 checks); east pad row VSS then IOVDD; antenna diodes at partition pins and bucket bank inputs; pad ring and GDS antenna checks pass
ewa_top_38,ewa_top,2026-12-27,df52a17,bench,,,,,,,record ewa_top_38_loop_starts_range: three starts a run at every 0.1 MHz step of the rf_ref range; at 133.3 MHz the range that locks from any start is only 39.8-40.3 MHz; 125.0 MHz from 37.5 MHz
