name,figure,value
qdp_part,bench_coarse_sample_cycles,12
qdp_part,bench_fine_sample_cycles,16
qdp_part,bench_kind_coarse_array_cycles,16
qdp_part,bench_kind_coarse_cycles,12
qdp_part,bench_kind_explicit_array_cycles,28
qdp_part,bench_kind_explicit_cycles,24
qdp_part,bench_kind_fine_array_cycles,20
qdp_part,bench_kind_fine_cycles,16
qdp_part,bench_latency_cycles,18
qdp_part,cell_area_um2,5706.31
qdp_part,core_area_um2,13153.7
qdp_part,die_area_um2,13656
qdp_part,excepted_endpoints,0
qdp_part,exceptions,4
qdp_part,hold_slack_ns,0.002576
qdp_part,period_ns,0.909
qdp_part,power_mw,58.618
qdp_part,setup_slack_ns,0.003047
qdp_part,synth_cells,36517
qdp_part,timed_endpoints,24738
qdp_part,wire_length_um,271864
qdp_top,bench_coarse_sample_cycles,12
qdp_top,bench_fine_sample_cycles,16
qdp_top,bench_kind_coarse_array_cycles,16
qdp_top,bench_kind_coarse_cycles,12
qdp_top,bench_kind_explicit_array_cycles,28
qdp_top,bench_kind_explicit_cycles,24
qdp_top,bench_kind_fine_array_cycles,20
qdp_top,bench_kind_fine_cycles,16
qdp_top,bench_latency_cycles,18
qdp_top,cell_area_um2,4397.08
qdp_top,core_area_um2,94646.4
qdp_top,die_area_um2,96202.3
qdp_top,excepted_endpoints,3478
qdp_top,exceptions,22
qdp_top,hold_slack_ns,0.000138
qdp_top,max_delays_ns,16.909
qdp_top,period_ns,0.909
qdp_top,power_mw,412.121
qdp_top,setup_slack_ns,-0.002409
qdp_top,synth_cells,24296
qdp_top,timed_endpoints,29449
qdp_top,wire_length_um,794637
