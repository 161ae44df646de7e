run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,commit
bank_place_01,am_bank,place,-0.228,-0.228,,,,143196,b3c147d-dirty
bank_place_02,am_bank,place,1.447,0.000,,0,,143196,b3c147d-dirty
bank_place_03,am_bank,place,1.394,0.000,,0,,140227,b3c147d-dirty
bank_place_04,am_bank,place,0.777,0.000,,0,,142735,b3c147d-dirty
bank_place_05,am_bank,place,0.639,0.000,,0,,143424,b3c147d-dirty
top_floorplan_01,kempten_am,floorplan,,,,,,95105,c796797-dirty
top_place_01,kempten_am,place,-16.345,-1315.470,,,,131744,b3c147d-dirty
top_place_02,kempten_am,place,0.013,0.000,,,,,c796797-dirty
top_place_03,kempten_am,place,0.009,0.000,,0,,123152,c796797-dirty
bank_place_06,am_bank,place,1.187,0.000,,0,,142862,c796797-dirty
top_place_04,kempten_am,place,0.687,0.000,-0.259,0,,125570,c796797-dirty
bank_place_07,am_bank,place,1.312,0.000,,0,,150886,5d44c2c-dirty
bank_cts_01,am_bank,cts,0.096,0.000,0.103,,,166392,5d44c2c-dirty
bank_grt_01,am_bank,global_route,,,,not finished,,166392,5d44c2c-dirty
bank_grt_02,am_bank,global_route,0.073,0.000,0.048,0,,168930,5d44c2c-dirty
bank_route_01,am_bank,final,-0.383,-0.383,,0,0,164116,5d44c2c-dirty
bank_signoff_01,am_bank,signoff,-0.405,-0.405,0.047,0,0,164116,5d44c2c-dirty
bank_signoff_02,am_bank,signoff,0.092,0.000,0.073,0,0,170262,5d44c2c-dirty
bank_signoff_03,am_bank,signoff,0.159,0.000,0.080,0,0,169768,5d44c2c-dirty
top_cts_01,kempten_am,cts,-0.188,-1.136,0.011,,,,ddb3c09-dirty
top_cts_02,kempten_am,cts,0.335,0.000,0.024,,,,ddb3c09-dirty
top_grt_01,kempten_am,grt,,,,254,,,ddb3c09-dirty
top_grt_02,kempten_am,grt,-4.154,-10.314,-0.528,164,,,ddb3c09-dirty
top_cts_03,kempten_am,cts,1.233,0.000,-0.003,,,,ddb3c09-dirty
top_grt_03,kempten_am,grt,1.080,0.000,0.015,0,,,ddb3c09-dirty
top_route_01,kempten_am,final,0.291,0.000,-0.016,0,0,143990,206bf46-dirty
bank_signoff_04,am_bank,signoff,0.295,0.000,0.052,0,0,169633,206bf46-dirty
bank_signoff_05,am_bank,signoff,0.295,0.000,0.052,0,0,169633,206bf46-dirty
top_route_02,kempten_am,final,0.759,0.000,0.015,0,0,,3d41339-dirty
top_route_03,kempten_am,final,1.313,0.000,-0.043,0,0,,3d41339-dirty
project_checks_01,flat,final,0.296,0.000,-0.286,,,,3d41339-dirty
top_eco_01,kempten_am,eco,0.166,0.000,-0.008,,0,,30d7f18-dirty
top_eco_02,kempten_am,eco,0.710,0.000,0.027,,0,,dd70275-dirty
bank_signoff_final,am_bank,signoff,0.295,0.000,0.052,0,0,169633,30d7f18
top_signoff_final,kempten_am,signoff,0.710,0.000,0.027,0,0,145690,4a17ed4
bank_cts_02,am_bank,cts,0.213,0.000,0.080,,,,46335f0-dirty
bank_grt_03,am_bank,global_route,,,,956,,,46335f0-dirty
bank_grt_04,am_bank,global_route,,,,0,,,46335f0-dirty
bank_route_02,am_bank,final,0.356,0.000,0.147,0,0,169045,f517ae2-dirty
bank_route_03,am_bank,final,0.234,0.000,0.023,0,0,175191,f517ae2-dirty
bank_signoff_06,am_bank,signoff,,,-0.087,0,0,175191,e1c66b0-dirty
top_cts_04,kempten_am,cts,,,,,,,e1c66b0-dirty
bank_route_04,am_bank,final,0.231,0.000,0.289,0,0,,e1c66b0-dirty
bank_signoff_07,am_bank,signoff,,,,0,0,,e1c66b0-dirty
bank_cts_03,am_bank,cts,,,,0,,,f381dec-dirty
bank_route_05,am_bank,final,-0.021,-0.021,0.377,0,0,,f381dec-dirty
bank_signoff_08,am_bank,signoff,0.044,0.000,0.056,0,0,167540,f381dec-dirty
top_cts_05,kempten_am,cts,,,,,,,f381dec-dirty
top_route_05,kempten_am,final,,,,,,,f381dec-dirty
top_eco_03,kempten_am,eco,0.359,0.000,-0.114,,0,,f381dec-dirty
top_signoff_03,kempten_am,signoff,,,-0.054,,0,,f381dec-dirty
top_eco_04,kempten_am,eco,0.378,0.000,-0.096,,0,,f44ffd2-dirty
project_checks_02,flat,eco,0.378,0.000,-0.074,,,,f44ffd2-dirty
top_signoff_04,kempten_am,signoff,0.378,0.000,-0.074,,0,,b58597d
top_eco_05,kempten_am,eco,0.355,0.000,-0.061,,0,,a250557
top_signoff_05,kempten_am,signoff,0.355,0.000,-0.061,,0,,a250557
project_checks_03,flat,eco,0.355,0.000,-0.061,,,,a250557
bank_route_06,am_bank,final,0.232,0.000,0.249,0,0,,313699a-dirty
bank_route_07,am_bank,final,-0.060,-0.060,0.160,0,0,,313699a-dirty
bank_signoff_10,am_bank,signoff,0.087,0.000,-0.027,,,,313699a-dirty
bank_route_08,am_bank,final,-0.037,-0.037,0.050,0,0,,4396d2a
bank_signoff_11,am_bank,signoff,0.104,0.000,0.047,,481,167580,4396d2a
top_eco_06,kempten_am,eco,0.178,0.000,0.054,,0,,313699a-dirty
top_signoff_06,kempten_am,signoff,0.178,0.000,0.054,,,,313699a-dirty
top_eco_07,kempten_am,eco,0.485,0.000,0.058,,0,,4396d2a
top_signoff_07,kempten_am,signoff,0.485,0.000,0.058,,,,4396d2a
top_eco_07_trial,kempten_am,eco,0.451,0.000,0.072,,0,,3ca0d9c
release_1_0,flat,signoff,,,,,,,cac593c..855130c
bank_signoff_12,am_bank,signoff,0.104,0.000,0.047,,481,167580,4396d2a
top_eco_08,kempten_am,eco,0.370,0.000,0.087,,0,,3ca0d9c
top_signoff_08,kempten_am,signoff,0.370,0.000,0.087,,,,3ca0d9c
project_checks_04,flat,eco,0.370,0.000,0.047,,,,3ca0d9c
top_eco_09,kempten_am,eco,0.406,0.000,0.090,,,,44fc2cb
top_trial_09,kempten_am,signoff,0.406,0.000,0.118,,,,44fc2cb
bank_route_09,am_bank,final,-0.037,,0.050,,0,,16ac54b
bank_signoff_14,am_bank,signoff,0.104,0.000,0.047,,0,167580,16ac54b
top_eco_10,kempten_am,eco,0.405,0.000,0.092,,,,c5f0611
top_signoff_10,kempten_am,signoff,0.405,0.000,0.118,,0,151930,c5f0611
project_checks_06,flat,eco,0.405,0.000,0.047,,,,406086f
top_gating_01,kempten_am,signoff,-0.545,-1.159,0.042,,,,e19c3a5
bank_signoff_15,am_bank,signoff,0.104,0.000,0.047,,0,167580,602d2e5
top_eco_11,kempten_am,eco,0.273,0.000,0.070,,,,d9bdec5
top_signoff_11,kempten_am,signoff,0.273,0.000,0.070,,0,,d9bdec5
project_checks_07,flat,eco,0.273,0.000,0.047,,,,d9bdec5
handoff_02,flat,handoff,0.273,,0.292,,,,d9bdec5
release_run_02,flat,signoff,,,,,,,602d2e5..1efa2ec
bank_signoff_16,am_bank,signoff,0.104,0.000,0.047,,0,167580,1efa2ec
top_eco_12,kempten_am,eco,0.203,0.000,0.054,,,,1efa2ec
top_signoff_12,kempten_am,signoff,0.203,0.000,0.065,,0,,1efa2ec
project_checks_08,flat,eco,0.203,0.000,0.047,,,,1efa2ec
handoff_03,flat,handoff,0.203,,0.274,,,,1efa2ec
top_repro_01,kempten_am,eco,0.203,0.000,0.054,,,,08d1d7d
top_release_bars_01,kempten_am,signoff,0.203,0.000,0.065,,0,,1efa2ec
bank_budget_02,am_bank,final,0.032,,-0.116,,,,08d1d7d-dirty
top_port_balance_01,kempten_am,eco,0.176,0.000,-0.062,,,,08d1d7d-dirty
top_port_balance_02,kempten_am,eco,0.180,0.000,0.051,,,,b66cbd4
bank_signoff_17,am_bank,signoff,0.104,0.000,0.047,,0,167580,9719926
top_eco_13,kempten_am,eco,0.176,0.000,0.056,,,,9719926
top_signoff_13,kempten_am,signoff,0.176,0.000,0.071,,0,,9719926
project_checks_09,flat,eco,0.176,0.000,0.047,,,,9719926
handoff_04,flat,handoff,0.176,,0.259,,,,9719926
top_release_bars_02,kempten_am,signoff,0.176,0.000,0.071,,0,,9719926
bank_release_bars_02,am_bank,signoff,0.104,0.000,0.047,,0,167580,9719926
top_budget_repair_01,kempten_am,eco,0.176,0.000,0.071,,,,86ed2f1-dirty
top_eco_14,kempten_am,eco,0.169,0.000,0.057,,,,7f3b05b
top_signoff_14,kempten_am,signoff,0.169,0.000,0.071,,0,,7f3b05b
project_checks_10,flat,eco,0.169,0.000,0.047,,,,7f3b05b
release_run_04,flat,signoff,,,,,,,cde4e50
bank_signoff_18,am_bank,signoff,0.104,0.000,0.047,,0,167580,cde4e50
top_eco_15,kempten_am,eco,0.169,0.000,0.057,,,,cde4e50
top_signoff_15,kempten_am,signoff,0.169,0.000,0.071,,0,,cde4e50
project_checks_11,flat,eco,0.169,0.000,0.047,,,,cde4e50
handoff_05,flat,handoff,0.169,,0.260,,,,cde4e50
top_release_bars_03,kempten_am,signoff,0.169,0.000,0.071,,0,,cde4e50
bank_release_bars_03,am_bank,signoff,0.104,0.000,0.047,,0,167580,cde4e50
top_gate_clone_01,kempten_am,eco,0.169,,0.013,,,,7bc71b0
idle_power_01,kempten_am,power,,,,,,,cde4e50
top_tree_03,kempten_am,eco,0.188,,0.065,,,172136,dec21da-dirty
bank_signoff_19,am_bank,signoff,0.104,0.000,0.047,,0,167580,fb6ab7e
top_signoff_16,kempten_am,signoff,-0.201,,0.050,,605,157690,fb6ab7e
project_checks_12,kempten_am,checks,-0.201,,0.047,,,,fb6ab7e
release_run_05,kempten_am,release,-0.201,,0.047,,605,,fb6ab7e
top_eco_split_01,kempten_am,eco,0.190,,0.042,,0,,e135c1e
bank_signoff_20,am_bank,signoff,0.104,0.000,0.047,,0,167580,e135c1e
top_signoff_17,kempten_am,signoff,0.181,0.000,0.053,,0,157001,e135c1e
project_checks_13,kempten_am,checks,0.181,,0.047,,,,e135c1e
top_record_06,kempten_am,signoff,0.181,0.000,0.053,,0,157001,e135c1e
top_release_bars_04,kempten_am,signoff,0.181,0.000,0.053,,0,157001,6b06cc8
bank_release_bars_04,am_bank,signoff,0.104,0.000,0.047,,0,167580,6b06cc8
release_run_06,kempten_am,release,0.181,,0.047,,0,,e135c1e
top_eco_repeat_01,kempten_am,eco,,,,,,,ddb8d0a
top_drt1231_trace_01,kempten_am,eco,,,,,,,e6dd67a
top_func_eco_01,kempten_am,func_eco,0.185,,0.056,,0,158701,3a0e540
top_repro_02,kempten_am,final,,,,62,0,,2c432dc
top_start_signoff_01,kempten_am,signoff,0.066,0.000,0.051,,0,159910,2c432dc
top_func_eco_02,kempten_am,func_eco,0.064,0.000,0.053,,0,161610,2c432dc
bank_signoff_21,am_bank,signoff,0.104,0.000,0.047,,0,167580,3afb96a
top_signoff_18,kempten_am,signoff,0.054,0.000,0.054,,0,161675,3afb96a
top_start_signoff_02,kempten_am,signoff,0.056,0.000,0.053,,0,159920,3afb96a
project_checks_14,kempten_am,checks,0.054,,0.047,,,,3afb96a
release_run_08,kempten_am,release,0.054,,0.047,,0,,3afb96a
top_eco_relay_01,kempten_am,eco,0.072,0.000,0.050,,0,,0221138
bank_signoff_22,am_bank,signoff,0.104,0.000,0.047,,0,167580,4938b42
top_signoff_19,kempten_am,signoff,0.074,0.000,0.051,,0,161733,2880359
top_start_signoff_03,kempten_am,signoff,0.074,0.000,0.050,,0,160010,2880359
project_checks_15,kempten_am,checks,0.074,,0.047,,,,2880359
top_record_07,kempten_am,signoff,0.074,0.000,0.051,,0,161733,4b4ca89
release_run_09,kempten_am,release,0.074,,0.047,,0,,2880359
bank_release_bars_05,am_bank,signoff,0.104,0.000,0.047,,0,167580,4b4ca89
top_release_bars_05,kempten_am,signoff,0.074,0.000,0.051,,0,161733,a0ff4db
handoff_07,kempten_am,handoff,0.074,,0.459,,,,2880359
top_start_record_01,kempten_am,signoff,0.074,0.000,0.050,,0,160010,65383d1
bank_signoff_23,am_bank,signoff,0.104,0.000,0.047,,0,167579,afb0900
top_signoff_20,kempten_am,signoff,0.074,0.000,0.051,,0,161733,afb0900
top_start_signoff_04,kempten_am,signoff,0.074,0.000,0.050,,0,160012,afb0900
project_checks_16,kempten_am,checks,0.074,,0.047,,,,afb0900
release_run_10,kempten_am,release,0.074,,0.047,,0,,afb0900
bank_release_bars_06,am_bank,signoff,0.104,0.000,0.047,,0,167579,afb0900
top_release_bars_06,kempten_am,signoff,0.074,0.000,0.051,,0,161733,afb0900
handoff_08,kempten_am,handoff,0.074,,0.459,,,,afb0900
top_record_08,kempten_am,signoff,0.074,0.000,0.051,,0,161733,afb0900
top_tree_01,kempten_am,cts,0.127,,0.021,,,,8521e8a
bank_signoff_24,am_bank,signoff,0.070,0.000,0.037,,0,170491,498ad15
top_signoff_21,kempten_am,signoff,0.079,0.000,0.078,,0,161858,498ad15
project_checks_17,kempten_am,checks,0.079,,0.037,,,,498ad15
top_record_09,kempten_am,signoff,0.079,0.000,0.078,,0,161858,1d85d69
release_run_11,kempten_am,release,0.079,,0.037,0,0,,498ad15
bank_record_01,am_bank,signoff,0.070,0.000,0.037,,0,170491,1d85d69
bank_release_bars_07,am_bank,signoff,0.070,0.000,0.037,,0,170491,741b4aa
top_release_bars_07,kempten_am,signoff,0.079,0.000,0.078,,0,161858,741b4aa
handoff_09,kempten_am,handoff,0.079,,0.349,,,,741b4aa
release_run_11_gh,kempten_am,release,0.079,,0.037,0,0,,1d85d69
top_metal_eco_01,kempten_am,eco,0.076,,0.077,,0,,61da736
bank_signoff_25,am_bank,signoff,0.070,0.000,0.037,,0,170491,ce723c5
top_signoff_22,kempten_am,signoff,0.076,0.000,0.077,,0,161858,ce723c5
project_checks_18,kempten_am,checks,0.076,,0.037,,,,ce723c5
release_run_12,kempten_am,release,0.076,,0.037,0,0,,ce723c5
bank_release_bars_08,am_bank,signoff,0.070,0.000,0.037,,0,170491,2b0dd04
top_release_bars_08,kempten_am,signoff,0.076,0.000,0.077,,0,161858,2b0dd04
handoff_10,kempten_am,handoff,0.076,,,,,,2b0dd04
release_run_12_ij,kempten_am,release,0.076,,0.037,0,0,,ce723c5
bank_signoff_26,am_bank,signoff,0.070,0.000,0.037,,0,170491,9125046
top_signoff_23,kempten_am,signoff,0.076,0.000,0.077,,0,161858,9125046
release_run_12_k,kempten_am,release,0.076,,0.037,0,0,,9125046
top_func_eco_03,kempten_am,func_eco,,,,,,,9411cb3-dirty
top_func_eco_04,kempten_am,func_eco,,,,,,,9411cb3-dirty
top_func_eco_05,kempten_am,func_eco,0.051,,0.078,,0,,9411cb3-dirty
top_func_eco_06,kempten_am,func_eco,0.050,,0.078,,0,,9411cb3-dirty
top_func_eco_07,kempten_am,func_eco,0.052,,0.078,,0,,c2d2406
bank_signoff_27,am_bank,signoff,0.070,0.000,0.037,,0,170491,c2d2406
top_signoff_24,kempten_am,signoff,0.052,0.000,0.078,,0,162007,7a3fe2c
project_checks_19,kempten_am,checks,0.052,,0.037,,,,7a3fe2c
handoff_11,kempten_am,handoff,0.052,,,,,,7a3fe2c
release_run_13,kempten_am,release,0.052,,0.037,0,0,,79f9403
antenna_gds_01,kempten_am,antenna,,,,,,,2d33efe
top_metal_eco_02,kempten_am,eco,0.125,,0.069,,0,,2c39920
top_func_eco_08,kempten_am,func_eco,0.111,,0.069,,0,,2c39920
antenna_gds_02,kempten_am,antenna,,,,,,,2c39920
bank_signoff_28,am_bank,signoff,0.195,0.000,0.036,,0,172460,8d578d4
top_signoff_25,kempten_am,signoff,0.111,0.000,0.069,,0,165938,8d578d4
project_checks_20,kempten_am,checks,0.111,,0.036,,,,8d578d4
release_run_14,kempten_am,release,0.111,,0.036,0,0,,8d578d4
handoff_12,kempten_am,handoff,0.111,,,,,,8d578d4
top_signoff_26,kempten_am,signoff,0.111,0.000,0.069,,0,165938,8d578d4
top_signoff_27,kempten_am,signoff,0.111,0.000,0.069,,0,165938,2446323
top_repro_03,kempten_am,repro,,,,,,,2446323
bank_signoff_29,am_bank,signoff,0.178,0.000,0.032,,0,172613,535915a
top_signoff_28,kempten_am,signoff,0.099,0.000,0.077,,0,164154,40b7f33
project_checks_21,kempten_am,checks,0.099,,0.032,,,,40b7f33
antenna_gds_03,kempten_am,antenna,,,,,,,40b7f33
antenna_gds_04,kempten_am,antenna,,,,,,,fb5f799
top_signoff_29,kempten_am,signoff,0.136,0.000,0.071,,0,167999,fb5f799
project_checks_22,kempten_am,checks,0.136,,0.032,,,,fb5f799
bank_signoff_30,am_bank,signoff,0.178,0.000,0.032,,0,172613,06d1a6f
top_signoff_30,kempten_am,signoff,0.142,0.000,0.071,,0,168031,06d1a6f
project_checks_23,kempten_am,checks,0.142,,0.032,,,,06d1a6f
antenna_gds_05,kempten_am,antenna,,,,,,,06d1a6f
release_run_15,kempten_am,release,0.142,,0.032,0,0,,06d1a6f
