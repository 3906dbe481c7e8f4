name,figure,value
kuskokwim_scp_a,bench_beats_per_kcycle,1000
kuskokwim_scp_a,bench_cycles,48654
kuskokwim_scp_a,bench_cycles_per_initack,12
kuskokwim_scp_a,bench_latency_cycles,12
kuskokwim_scp_a,cell_area_um2,17229
kuskokwim_scp_a,core_area_um2,42914.9
kuskokwim_scp_a,die_area_um2,44761.8
kuskokwim_scp_a,excepted_endpoints,1998
kuskokwim_scp_a,exceptions,16
kuskokwim_scp_a,hold_slack_ns,0.014928
kuskokwim_scp_a,max_delays_ns,1
kuskokwim_scp_a,period_ns,1
kuskokwim_scp_a,power_mw,135.248
kuskokwim_scp_a,setup_slack_ns,0.052896
kuskokwim_scp_a,synth_cells,85765
kuskokwim_scp_a,timed_endpoints,94062
kuskokwim_scp_a,wire_length_um,938182
kuskokwim_scp_b,bench_beats_per_kcycle,1000
kuskokwim_scp_b,bench_cycles,48654
kuskokwim_scp_b,bench_cycles_per_initack,12
kuskokwim_scp_b,bench_latency_cycles,12
kuskokwim_scp_b,cell_area_um2,17298.1
kuskokwim_scp_b,core_area_um2,40714.1
kuskokwim_scp_b,die_area_um2,42523.7
kuskokwim_scp_b,excepted_endpoints,1998
kuskokwim_scp_b,exceptions,16
kuskokwim_scp_b,hold_slack_ns,0.013922
kuskokwim_scp_b,max_delays_ns,1
kuskokwim_scp_b,period_ns,1
kuskokwim_scp_b,power_mw,135.286
kuskokwim_scp_b,setup_slack_ns,0.054979
kuskokwim_scp_b,synth_cells,85765
kuskokwim_scp_b,timed_endpoints,94062
kuskokwim_scp_b,wire_length_um,932687
