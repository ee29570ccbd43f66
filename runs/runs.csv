run,commit,stage reached,WNS f48 (ns),WNS f44 (ns),TNS (ns),worst hold (ns),overflow (tracks),DRC count,cell area (um2),utilization (%)
first_placement,ee9a523,placed (trial global route),1.320,1.954,0.000,,194,,,46.8
trial_route,8840b2c,whole sign-off,1.734,2.286,0.000,-0.081,296,0,366289,46.4
muxes_at_pins,ee1e5ab,routed; slack electrical clocks,1.182,2.216,0.000,0.011,,0,,
eco_stage,f1fb8ee,routed with ECO; slack electrical clocks routing antenna,1.440,2.474,0.000,0.030,,0,,
tree_kept,dadd51f (RTL 2934f43),routed with ECO; slack electrical clocks,1.115,1.115,0.000,0.093,,0,,
rtl_6eae19c,88a2c82,whole sign-off,0.720,0.859,0.000,0.096,299,0,374736,46.6
final_rtl_freeze,3bb3f71 (RTL 9ad9083),whole sign-off (SIGNOFF PASS),1.086,1.086,0.000,0.102,778,0,372370,46.5
outline_centre_39um,branch build before 4a0dc74,global route,,,,,361,,,46.1
outline_flush_53um,branch build before 4a0dc74,global route,,,,,250,,,46.1
own_tree_first,ab82330,whole sign-off (FAIL: clocks slew),0.696,,0.000,0.062,1254,0,377470,46.3
leaves_of_24,21545f4,whole sign-off stopped (electrical),,,,,,,,
eco_design_rules,1de6288,whole sign-off (FAIL: electrical only),,,0.000,,733,,,46.1
hub0_clkinv16,c2c82e3,partial sign-off (electrical clocks slack routing antenna: PASS),0.672,0.672,0.000,0.080,1087,,,46.1
whole_signoff,c2c82e3,whole sign-off (SIGNOFF PASS),0.672,0.672,0.000,0.080,1087,0,387020,46.4
south_branch,f8488c5,partial sign-off (antenna electrical slack routing clocks: PASS; own clock table missed at the floor),0.673,0.673,0.000,0.056,,,,
south_default_rule,40ac967,partial sign-off (electrical clocks slack: PASS; own clock table met),0.675,0.675,0.000,0.063,1013,,,
whole_signoff_shift_window,40ac967,whole sign-off through make signoff (SIGNOFF PASS; own checks passed),0.675,0.675,0.000,0.063,1013,0,383868,46.4
release_1_0,749e262,whole sign-off with --release through make signoff (SIGNOFF PASS; own checks passed),0.675,0.675,0.000,0.063,1013,0,383868,46.4
spare_cells,8815226,whole sign-off (SIGNOFF FAIL on record only: excepted endpoints 11430 against 11498; own clock table and modulator port met),0.678,0.678,0.000,0.058,1113,0,389197,
