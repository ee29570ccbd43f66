run,commit,stage reached,WNS f48 (ns),WNS f44 (ns),TNS (ns),worst hold (ns),overflow (tracks),DRC count,cell area (um2),utilization (%),power (mW)
first_placement,ee9a523,placed (trial global route),1.320,1.954,0.000,,194,,,46.8,
trial_route,8840b2c,whole sign-off,1.734,2.286,0.000,-0.081,296,0,366289,46.4,
muxes_at_pins,ee1e5ab,routed; slack electrical clocks,1.182,2.216,0.000,0.011,,0,,,
eco_stage,f1fb8ee,routed with ECO; slack electrical clocks routing antenna,1.440,2.474,0.000,0.030,,0,,,
tree_kept,dadd51f (RTL 2934f43),routed with ECO; slack electrical clocks,1.115,1.115,0.000,0.093,,0,,,
rtl_6eae19c,88a2c82,whole sign-off,0.720,0.859,0.000,0.096,299,0,374736,46.6,
final_rtl_freeze,3bb3f71 (RTL 9ad9083),whole sign-off (SIGNOFF PASS),1.086,1.086,0.000,0.102,778,0,372370,46.5,
outline_centre_39um,branch build before 4a0dc74,global route,,,,,361,,,46.1,
outline_flush_53um,branch build before 4a0dc74,global route,,,,,250,,,46.1,
own_tree_first,ab82330,whole sign-off (FAIL: clocks slew),0.696,,0.000,0.062,1254,0,377470,46.3,
leaves_of_24,21545f4,whole sign-off stopped (electrical),,,,,,,,,
eco_design_rules,1de6288,whole sign-off (FAIL: electrical only),,,0.000,,733,,,46.1,
hub0_clkinv16,c2c82e3,partial sign-off (electrical clocks slack routing antenna: PASS),0.672,0.672,0.000,0.080,1087,,,46.1,
whole_signoff,c2c82e3,whole sign-off (SIGNOFF PASS),0.672,0.672,0.000,0.080,1087,0,387020,46.4,
south_branch,f8488c5,partial sign-off (antenna electrical slack routing clocks: PASS; own clock table missed at the floor),0.673,0.673,0.000,0.056,,,,,
south_default_rule,40ac967,partial sign-off (electrical clocks slack: PASS; own clock table met),0.675,0.675,0.000,0.063,1013,,,,
whole_signoff_shift_window,40ac967,whole sign-off through make signoff (SIGNOFF PASS; own checks passed),0.675,0.675,0.000,0.063,1013,0,383868,46.4,
release_1_0,749e262,whole sign-off with --release through make signoff (SIGNOFF PASS; own checks passed),0.675,0.675,0.000,0.063,1013,0,383868,46.4,
spare_cells,8815226,whole sign-off (SIGNOFF FAIL on record only: excepted endpoints 11430 against 11498; own clock table and modulator port met),0.678,0.678,0.000,0.058,1113,0,389197,,
overflow_r1_channels,0b3cd2b,global route (trial: outer channels 36 um and centre 89.5 um; input side's gates in its region; history row not yet raised),,,,,162,,,,
overflow_r2_gap,0b3cd2b,global route (r1 and the history row 34.5 um higher: kept),,,,,17,,,,
overflow_r3_density,0b3cd2b,global route (trial: r2 at placement density 0.30; not kept),,,,,16,,,,
overflow_r4_mouth,0b3cd2b,global route (trial: r2 with a cell-free area under the centre channel; not kept),,,,,31,,,,
overflow_r5_face_strips,0b3cd2b,global route (trial: r2 with cell-free strips along the macro faces; not kept),,,,,26,,,,
overflow_r6_register_region,0b3cd2b,global route (trial: r2 with the register block in a region; not kept),,,,,73,,,,
overflow_r7_lane_regions,0b3cd2b,global route (trial: r2 with a region for each lane; placement TNS -1534 ns; stopped),,,,,48604,,,,
tree_r2,0b3cd2b,partial sign-off (slack electrical clocks: hold -0.018 ns in shift at ff; slew 0.97 ns at column 0's parts; own clock table missed in f44 and shift),0.240,0.240,0.000,-0.018,17,,,,
tree_t1_far_hub,08e5e6e,partial sign-off (electrical passed; hold -0.023 ns in shift at ff; own clock table missed),0.654,0.654,0.000,-0.023,17,,,,
tree_t2_strip_parts_spares,7c1c042,partial sign-off with spare cells (slack electrical clocks passed; own clock table missed: top 3.63 to 3.66 ns),0.641,0.641,0.000,0.144,23,,,,
tree_t3_flat_split,8ff916a,partial sign-off (slack electrical clocks passed; own clock table missed: top 3.60 to 3.62 ns),0.641,0.641,0.000,0.076,31,,,,
tree_t4_gate_root,797458d,partial sign-off (slew 0.779 ns at a column 0 part; own clock table missed in shift: 3.10 to 3.53 ns),0.425,0.425,0.000,0.159,27,,,,
tree_t4_no_strip_parts,797458d,partial sign-off (t4 without the north strip's own parts; slack electrical clocks passed; own clock table missed in shift: 3.09 to 3.54 ns),0.660,0.660,0.000,0.085,17,,,,
tree_t5_gate_branches,a3d3650,partial sign-off (without the north strip's own parts; slack electrical clocks passed; own clock table missed in shift: 3.15 to 3.50 ns),0.229,0.229,0.000,0.092,16,,,,
tree_t6_gate_parts,a3d3650,partial sign-off (t5 with gate parts of at most four leaves, far parts left out by mistake; own clock table missed: 3.14 to 3.62 ns in shift),0.490,0.490,0.000,0.159,20,,,
tree_t6_nine_leaf_parts,a3d3650,partial sign-off (t6 with parts of at most nine leaves under the hubs; own clock table missed: 3.11 to 3.61 ns in shift),0.330,0.330,0.000,0.139,22,,,,
tree_t7_gate_parts_groups_of_four,e2b42b6,partial sign-off (slack electrical clocks passed; own clock table missed in shift: 3.12 to 3.52 ns),0.647,0.647,0.000,0.083,24,,,,
tree_t7_groups_of_three,e2b42b6,partial sign-off (t7 with gate groups of three; own clock table missed in shift: 3.14 to 3.58 ns),0.517,0.517,0.000,0.158,33,,,,
tree_t8_far_part_buffers,e2b42b6,partial sign-off (t7 with the gates' far part buffers at the parts; slew 1.73 ns and 388 fF on the half-band gate's net; not kept),,,,,,,,,
release_1_1_record,780afdc,whole sign-off through make signoff with --record (SIGNOFF PASS 29 checks; own clock table missed in shift 3.118 to 3.516 ns; other own checks passed),0.647,0.647,0.000,0.083,24,0,390023,,
tree_t9_light_gate_parts,72b1167 (variant: clkbuf_8 under 0.08 pF; parts over 0.14 pF halved to one leaf),ECO (trial; dsp tree read on the ECO's extraction: shift 3.13 to 3.43 ns),,,,,21,,,,
tree_t9_four_gate_branches,72b1167 (variant: t9 with four branches for the northern gates and the band's branch on a clkbuf_8),ECO (trial; dsp tree read on the ECO's extraction: shift 3.13 to 3.43 ns; not kept),,,,,38,,,,
tree_t10_light_gate_parts,72b1167,partial sign-off (slack electrical clocks passed; own clock table met: f48 3.10 to 3.37 ns and shift 3.12 to 3.39 ns),0.563,0.619,0.000,0.147,20,,,,
tree_t10_clkbuf8_under_012,72b1167 (variant: clkbuf_8 under 0.12 pF),ECO (trial; dsp tree read on the ECO's extraction: shift 3.11 to 3.45 ns; not kept),,,,,18,,,,
release_1_1_record,99bdf1d,whole sign-off through make signoff with --record (SIGNOFF PASS 29 checks; every own check passed: clock table f48 3.10 to 3.37 ns and shift 3.12 to 3.39 ns),0.563,0.619,0.000,0.147,20,0,389930,,
release_1_1,d709aa3,whole sign-off through make signoff with --release (SIGNOFF PASS 30 checks; own checks passed; layout of 99bdf1d),0.563,0.619,0.000,0.147,20,0,389930,,
eco_polarity_spare_inverter,514264d (variant: the polarity alone on spare inverter spare_input_1_0),ECO routing of 3 nets with every other wire held (0 router violations; 642 um; not signed off),,,,,26,,,,
eco_nor_aoi_no_buffers,514264d (variant: polarity on the spare inverter; comparison as NOR and AND-OR-invert; no spare buffers),partial sign-off (electrical failed: 1.591 ns and 92.6 fF on the frame enable net; 0.956 ns on the word clock; 0.835 ns on aes_last; slack passed),,,,,15,,,,
eco_kept,514264d,partial sign-off (timing and logic groups passed; crossings after the ECO's entry),0.563,,,0.147,20,,,,
release_1_2_record,d1d13ce,whole sign-off of both configurations through make signoff with --record (SIGNOFF PASS: ECO 30 checks; 1.1 29; every own check of both passed),0.563,0.619,0.000,0.147,20,0,389930,,102.1
release_1_2,9714fcd,whole sign-off of both configurations through make signoff with --release (SIGNOFF PASS: ECO 31 checks; 1.1 30; every own check of both passed; make eco-check-views passed),0.563,0.619,0.000,0.147,20,0,389930,,102.1
gates_1,c1e83ac,partial sign-off (layout groups) and own clock table: window missed,0.292,0.686,0.000,0.154,22,,,,74.4
gates_2,uncommitted on c1e83ac,partial sign-off (layout groups; electrical failed on 2 clock slews) and own clock table,0.773,0.773,0.000,0.149,37,,,,74.0
gates_3,uncommitted on c1e83ac,"routed (global route judged, not signed off)",,,,,38,,,,
gates_4,uncommitted on c1e83ac,partial sign-off (layout groups) and own clock table,0.377,0.679,0.000,0.159,22,,,,73.8
gates_5,uncommitted on c1e83ac,partial sign-off (layout groups) and own clock table,0.386,0.710,0.000,0.159,22,,,,73.9
gates_6,uncommitted on c1e83ac,"global route judged, stopped in the ECO",,,,,28,,,,
gates_7,uncommitted on c1e83ac,"routed (ECO repair as in gates_5, not signed off)",,,,,22,,,,
gates_8,7c2aff1,partial sign-off (layout groups) and own clock table,0.649,0.681,0.000,0.159,22,,,,73.8
release_2_0_record,d2872e2,"whole sign-off through make signoff with --record from a clean checkout (SIGNOFF PASS: 29 checks, goals 7 of 7; every own check passed)",0.649,0.681,0.000,0.159,22,0,395423,47.6,73.8
release_2_0,92c1932,"whole sign-off through make signoff with --release from a clean checkout (SIGNOFF PASS: 30 checks, goals 7 of 7, record within 2%; every own check passed; make check-views passed)",0.649,0.681,0.000,0.159,22,0,395423,47.6,73.8
floorplan_a1,uncommitted on 96e29e9,global route judged (input strip west of hb_ram),,,,,724,,,57.5,
floorplan_a2,ff53300,routed; partial sign-off (layout groups) and own clock table,0.879,0.879,0.000,0.157,25,0,,57.5,73.5
floorplan_a3,uncommitted on 94dec6c,"global route judged (channel and corner blockages, AHB pins moved), stopped in the ECO",,,,,8,,,57.5,
floorplan_a4,uncommitted on 04296eb,global route judged (input region clear of hb_ram's corner),,,,,1,,,57.5,
floorplan_a5,ebf51f4,routed; partial sign-off (layout groups) and own clock table,0.660,0.660,0.000,0.159,3,0,,57.5,73.0
release_3_0_first_record,5686de6,"whole sign-off through make signoff with --record from a clean checkout (SIGNOFF FAIL: ir could not run, power.sources still at 2.0's die; 28 passed; every own check passed)",0.660,0.660,0.000,0.159,3,0,392556,59.3,73.0
release_3_0_record,9e11e64,"whole sign-off through make signoff with --record from a clean checkout (SIGNOFF PASS: 29 checks, goals 8 of 8; every own check passed, the SRAM gate reset sweep included)",0.660,0.660,0.000,0.159,3,0,392556,59.3,73.0
release_3_0,7d446c8,"whole sign-off through make signoff with --release from a clean checkout (SIGNOFF PASS: 30 checks, goals 8 of 8, record 19 of 19; every own check passed; make check-views and make model-arcs passed)",0.660,0.660,0.000,0.159,3,0,392556,59.3,73.0
release_3_1_record,024cc12,"whole sign-off through make signoff with --record in the working tree (SIGNOFF PASS: 29 checks, goals 8 of 8; own checks passed but the synthesis log count, 201 against 200 listed)",0.598,0.598,0.000,0.160,not recorded,0,393402,59.3,74.6
release_3_1_port_buffer_fail,07c9a79,"whole sign-off through make signoff with --record from a clean checkout (SIGNOFF FAIL: electrical, haddr[7] without a port buffer; 27 passed; every own check passed)",0.811,0.811,0.000,0.159,9,0,391543,59.2,73.3
release_3_1_final_record,5471dd5,"whole sign-off through make signoff with --record from a clean checkout (SIGNOFF PASS: 28 checks, goals 8 of 8; every own check passed; make check-views and make model-arcs passed)",0.813,0.813,0.000,0.160,13,0,390203,59.2,73.2
release_3_1_first_release,156de0b,"whole sign-off through make signoff with --release in the checkout of the record run, where the lock check had no locked files to compare and did not apply (SIGNOFF PASS: 29 checks, goals 8 of 8, record 19 of 19; every own check passed; nothing rebuilt)",0.813,0.813,0.000,0.160,13,0,390203,59.2,73.2
release_3_1,1ca2637,"whole sign-off through make signoff with --release from a clean checkout with the record run's build folder taken over (SIGNOFF PASS: 30 checks, goals 8 of 8, record 19 of 19, lock included; every own check passed; nothing rebuilt)",0.813,0.813,0.000,0.160,13,0,390203,59.2,73.2
