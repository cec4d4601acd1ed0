name,figure,value
tabor_bfu,bench_busy_header_latency_cycles,10
tabor_bfu,bench_header_latency_cycles,9
tabor_bfu,bench_host_beats_per_cycle,1
tabor_bfu,bench_ingress_beats_per_cycle,1
tabor_bfu,bench_lost_cycles_h0,0
tabor_bfu,bench_lost_cycles_h1,0
tabor_bfu,bench_lost_cycles_h2,0
tabor_bfu,bench_lost_cycles_h3,0
tabor_bfu,cell_area_um2,24404.9
tabor_bfu,core_area_um2,59999
tabor_bfu,die_area_um2,62142.9
tabor_bfu,excepted_endpoints,356
tabor_bfu,exceptions,18
tabor_bfu,hold_slack_ns,0.007472
tabor_bfu,max_delays_ns,0.833
tabor_bfu,period_ns,0.833
tabor_bfu,power_mw,84.09
tabor_bfu,setup_slack_ns,0.022609
tabor_bfu,synth_cells,121552
tabor_bfu,timed_endpoints,99571
tabor_bfu,wire_length_um,1.70962e+06
tabor_bfu_eco1,bench_busy_header_latency_cycles,10
tabor_bfu_eco1,bench_header_latency_cycles,9
tabor_bfu_eco1,bench_host_beats_per_cycle,1
tabor_bfu_eco1,bench_ingress_beats_per_cycle,1
tabor_bfu_eco1,bench_lost_cycles_h0,0
tabor_bfu_eco1,bench_lost_cycles_h1,0
tabor_bfu_eco1,bench_lost_cycles_h2,0
tabor_bfu_eco1,bench_lost_cycles_h3,0
tabor_bfu_eco1,cell_area_um2,20638.9
tabor_bfu_eco1,core_area_um2,59999
tabor_bfu_eco1,die_area_um2,62142.9
tabor_bfu_eco1,excepted_endpoints,356
tabor_bfu_eco1,exceptions,18
tabor_bfu_eco1,hold_slack_ns,0.010659
tabor_bfu_eco1,max_delays_ns,0.833
tabor_bfu_eco1,period_ns,0.833
tabor_bfu_eco1,power_mw,79.4157
tabor_bfu_eco1,setup_slack_ns,0.02033
tabor_bfu_eco1,synth_cells,105921
tabor_bfu_eco1,timed_endpoints,91963
tabor_bfu_eco1,wire_length_um,1.4903e+06
