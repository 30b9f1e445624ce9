name,figure,value
riverine_rmt,bench_headers_per_cycle,7.5
riverine_rmt,bench_latency_cycles,7
riverine_rmt,bench_latency_spread_cycles,0
riverine_rmt,cell_area_um2,4683.99
riverine_rmt,core_area_um2,144099
riverine_rmt,die_area_um2,144944
riverine_rmt,excepted_endpoints,3016
riverine_rmt,exceptions,14
riverine_rmt,hold_slack_ns,-0.002933
riverine_rmt,max_delays_ns,0.943
riverine_rmt,period_ns,0.943
riverine_rmt,power_mw,290.409
riverine_rmt,setup_slack_ns,-0.059196
riverine_rmt,synth_cells,19768
riverine_rmt,timed_endpoints,31780
riverine_rmt,wire_length_um,374158
riverine_rmt_a1,bench_headers_per_cycle,7.5
riverine_rmt_a1,bench_latency_cycles,7
riverine_rmt_a1,bench_latency_spread_cycles,0
riverine_rmt_a1,cell_area_um2,4683.99
riverine_rmt_a1,core_area_um2,144099
riverine_rmt_a1,die_area_um2,144944
riverine_rmt_a1,excepted_endpoints,3020
riverine_rmt_a1,exceptions,14
riverine_rmt_a1,hold_slack_ns,-0.00187
riverine_rmt_a1,max_delays_ns,0.943
riverine_rmt_a1,period_ns,0.943
riverine_rmt_a1,power_mw,290.414
riverine_rmt_a1,setup_slack_ns,-0.058782
riverine_rmt_a1,synth_cells,19607
riverine_rmt_a1,timed_endpoints,31782
riverine_rmt_a1,wire_length_um,374405
rmt_slice,bench_headers_per_cycle,7.5
rmt_slice,bench_latency_cycles,7
rmt_slice,bench_latency_spread_cycles,0
rmt_slice,cell_area_um2,3301.98
rmt_slice,core_area_um2,14191.8
rmt_slice,die_area_um2,14923.6
rmt_slice,excepted_endpoints,0
rmt_slice,exceptions,2
rmt_slice,hold_slack_ns,0.008411
rmt_slice,period_ns,0.943
rmt_slice,power_mw,34.7512
rmt_slice,setup_slack_ns,0.033627
rmt_slice,synth_cells,15179
rmt_slice,timed_endpoints,18638
rmt_slice,wire_length_um,277568
rmt_slice_a1,bench_headers_per_cycle,7.5
rmt_slice_a1,bench_latency_cycles,7
rmt_slice_a1,bench_latency_spread_cycles,0
rmt_slice_a1,cell_area_um2,3301.98
rmt_slice_a1,core_area_um2,14191.8
rmt_slice_a1,die_area_um2,14923.6
rmt_slice_a1,excepted_endpoints,0
rmt_slice_a1,exceptions,2
rmt_slice_a1,hold_slack_ns,0.008193
rmt_slice_a1,period_ns,0.943
rmt_slice_a1,power_mw,34.7518
rmt_slice_a1,setup_slack_ns,0.033546
rmt_slice_a1,synth_cells,14888
rmt_slice_a1,timed_endpoints,18638
rmt_slice_a1,wire_length_um,277654
