name,figure,value
am_bank,bench_crossing_cycles,2
am_bank,bench_idle_end_ns,481360
am_bank,bench_idle_start_ns,426483
am_bank,bench_latency_cycles,10
am_bank,bench_latency_spread_cycles,0
am_bank,bench_workload_end_ns,467376
am_bank,bench_workload_start_ns,429577
am_bank,cell_area_um2,170491
am_bank,core_area_um2,295283
am_bank,die_area_um2,307315
am_bank,excepted_endpoints,0
am_bank,exceptions,1
am_bank,hold_slack_ns,0.036899
am_bank,period_ns,12.475
am_bank,power_mw,1.24403
am_bank,setup_slack_ns,0.070416
am_bank,synth_cells,9721
am_bank,timed_endpoints,17467
am_bank,wire_length_um,832035
kempten_am,bench_crossing_cycles,2
kempten_am,bench_idle_end_ns,481360
kempten_am,bench_idle_start_ns,426483
kempten_am,bench_latency_cycles,10
kempten_am,bench_latency_spread_cycles,0
kempten_am,bench_workload_end_ns,467376
kempten_am,bench_workload_start_ns,429577
kempten_am,cell_area_um2,165938
kempten_am,core_area_um2,5.39766e+06
kempten_am,die_area_um2,5.50101e+06
kempten_am,excepted_endpoints,536
kempten_am,exceptions,18
kempten_am,hold_slack_ns,0.069003
kempten_am,max_delays_ns,37.475
kempten_am,period_ns,12.475
kempten_am,power_mw,72.5172
kempten_am,setup_slack_ns,0.110886
kempten_am,synth_cells,7971
kempten_am,timed_endpoints,10440
kempten_am,wire_length_um,1.28391e+06
kempten_am_start,bench_crossing_cycles,2
kempten_am_start,bench_idle_end_ns,481360
kempten_am_start,bench_idle_start_ns,426483
kempten_am_start,bench_latency_cycles,10
kempten_am_start,bench_latency_spread_cycles,0
kempten_am_start,bench_workload_end_ns,467376
kempten_am_start,bench_workload_start_ns,429577
kempten_am_start,cell_area_um2,160012
kempten_am_start,core_area_um2,5.39766e+06
kempten_am_start,die_area_um2,5.50101e+06
kempten_am_start,excepted_endpoints,540
kempten_am_start,exceptions,18
kempten_am_start,hold_slack_ns,0.050425
kempten_am_start,max_delays_ns,37.475
kempten_am_start,period_ns,12.475
kempten_am_start,power_mw,72.393
kempten_am_start,setup_slack_ns,0.074163
kempten_am_start,synth_cells,7904
kempten_am_start,timed_endpoints,10561
kempten_am_start,wire_length_um,1.32958e+06
