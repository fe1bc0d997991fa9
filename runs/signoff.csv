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
qdp_part,cell_area_um2,5598.81
qdp_part,core_area_um2,13153.7
qdp_part,die_area_um2,13656
qdp_part,excepted_endpoints,0
qdp_part,exceptions,4
qdp_part,hold_slack_ns,0.005948
qdp_part,period_ns,0.909
qdp_part,power_mw,58.7239
qdp_part,setup_slack_ns,-0.044875
qdp_part,synth_cells,36298
qdp_part,timed_endpoints,24574
qdp_part,wire_length_um,290802
