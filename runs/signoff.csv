name,figure,value
caf_part,bench_pair_interval_cycles,5
caf_part,bench_request_latency_cycles,2288
caf_part,cell_area_um2,348423
caf_part,core_area_um2,895813
caf_part,die_area_um2,906990
caf_part,excepted_endpoints,0
caf_part,exceptions,4
caf_part,hold_slack_ns,0.065938
caf_part,period_ns,7.5
caf_part,power_mw,13.1382
caf_part,setup_slack_ns,0.328744
caf_part,synth_cells,17801
caf_part,timed_endpoints,10604
caf_part,wire_length_um,880862
caf_top,bench_pair_interval_cycles,5
caf_top,bench_request_latency_cycles,2288
caf_top,cell_area_um2,617097
caf_top,core_area_um2,4.90307e+06
caf_top,die_area_um2,4.98302e+06
caf_top,excepted_endpoints,444
caf_top,exceptions,8
caf_top,hold_slack_ns,0.057664
caf_top,max_delays_ns,212
caf_top,period_ns,7.5
caf_top,power_mw,101.684
caf_top,setup_slack_ns,0.263536
caf_top,synth_cells,25962
caf_top,timed_endpoints,19606
caf_top,wire_length_um,1.87176e+06
