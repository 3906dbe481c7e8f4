name,figure,value
kuskokwim_scp_a,bench_beats_per_kcycle,1000
kuskokwim_scp_a,bench_cycles,48754
kuskokwim_scp_a,bench_cycles_per_initack,12
kuskokwim_scp_a,bench_latency_cycles,12
kuskokwim_scp_a,cell_area_um2,20035.2
kuskokwim_scp_a,core_area_um2,42914.9
kuskokwim_scp_a,die_area_um2,44761.8
kuskokwim_scp_a,excepted_endpoints,1998
kuskokwim_scp_a,exceptions,16
kuskokwim_scp_a,hold_slack_ns,0.013289
kuskokwim_scp_a,max_delays_ns,1
kuskokwim_scp_a,period_ns,1
kuskokwim_scp_a,power_mw,137.799
kuskokwim_scp_a,setup_slack_ns,0.044858
kuskokwim_scp_a,synth_cells,96823
kuskokwim_scp_a,timed_endpoints,110866
kuskokwim_scp_a,wire_length_um,984773
kuskokwim_scp_a-threshold,bench_beats_per_kcycle,1000
kuskokwim_scp_a-threshold,bench_cycles,48654
kuskokwim_scp_a-threshold,bench_cycles_per_initack,12
kuskokwim_scp_a-threshold,bench_latency_cycles,12
kuskokwim_scp_a-threshold,cell_area_um2,17356
kuskokwim_scp_a-threshold,core_area_um2,42914.9
kuskokwim_scp_a-threshold,die_area_um2,44761.8
kuskokwim_scp_a-threshold,excepted_endpoints,1998
kuskokwim_scp_a-threshold,exceptions,16
kuskokwim_scp_a-threshold,hold_slack_ns,0.015068
kuskokwim_scp_a-threshold,max_delays_ns,1
kuskokwim_scp_a-threshold,period_ns,1
kuskokwim_scp_a-threshold,power_mw,135.438
kuskokwim_scp_a-threshold,setup_slack_ns,0.049398
kuskokwim_scp_a-threshold,synth_cells,85244
kuskokwim_scp_a-threshold,timed_endpoints,94282
kuskokwim_scp_a-threshold,wire_length_um,945977
kuskokwim_scp_b,bench_beats_per_kcycle,1000
kuskokwim_scp_b,bench_cycles,48754
kuskokwim_scp_b,bench_cycles_per_initack,12
kuskokwim_scp_b,bench_latency_cycles,12
kuskokwim_scp_b,cell_area_um2,20062.4
kuskokwim_scp_b,core_area_um2,40714.1
kuskokwim_scp_b,die_area_um2,42523.7
kuskokwim_scp_b,excepted_endpoints,1998
kuskokwim_scp_b,exceptions,16
kuskokwim_scp_b,hold_slack_ns,0.014055
kuskokwim_scp_b,max_delays_ns,1
kuskokwim_scp_b,period_ns,1
kuskokwim_scp_b,power_mw,137.843
kuskokwim_scp_b,setup_slack_ns,0.040558
kuskokwim_scp_b,synth_cells,96823
kuskokwim_scp_b,timed_endpoints,110862
kuskokwim_scp_b,wire_length_um,981382
kuskokwim_scp_b-threshold,bench_beats_per_kcycle,1000
kuskokwim_scp_b-threshold,bench_cycles,48654
kuskokwim_scp_b-threshold,bench_cycles_per_initack,12
kuskokwim_scp_b-threshold,bench_latency_cycles,12
kuskokwim_scp_b-threshold,cell_area_um2,17399.5
kuskokwim_scp_b-threshold,core_area_um2,40714.1
kuskokwim_scp_b-threshold,die_area_um2,42523.7
kuskokwim_scp_b-threshold,excepted_endpoints,1998
kuskokwim_scp_b-threshold,exceptions,16
kuskokwim_scp_b-threshold,hold_slack_ns,0.015622
kuskokwim_scp_b-threshold,max_delays_ns,1
kuskokwim_scp_b-threshold,period_ns,1
kuskokwim_scp_b-threshold,power_mw,135.615
kuskokwim_scp_b-threshold,setup_slack_ns,0.062163
kuskokwim_scp_b-threshold,synth_cells,85244
kuskokwim_scp_b-threshold,timed_endpoints,94278
kuskokwim_scp_b-threshold,wire_length_um,933108
