name,figure,value
ccp,bench_latency_cycles,34
ccp,bench_pair32_cycles,512
ccp,cell_area_um2,13596.7
ccp,core_area_um2,43860.9
ccp,die_area_um2,45696.6
ccp,excepted_endpoints,364
ccp,exceptions,9
ccp,hold_slack_ns,0.008655
ccp,logic_power_mw,34.011
ccp,max_delays_ns,10.6896
ccp,period_ns,0.6896
ccp,power_mw,92.388
ccp,setup_slack_ns,0.016305
ccp,synth_cells,58695
ccp,timed_endpoints,102223
ccp,wire_length_um,785804
ccp-eco1,bench_latency_cycles,34
ccp-eco1,bench_pair32_cycles,512
ccp-eco1,cell_area_um2,13426.6
ccp-eco1,core_area_um2,43860.9
ccp-eco1,die_area_um2,45696.6
ccp-eco1,excepted_endpoints,364
ccp-eco1,exceptions,9
ccp-eco1,hold_slack_ns,0.01178
ccp-eco1,max_delays_ns,10.6896
ccp-eco1,period_ns,0.6896
ccp-eco1,power_mw,161.007
ccp-eco1,setup_slack_ns,0.020188
ccp-eco1,synth_cells,58067
ccp-eco1,timed_endpoints,100873
ccp-eco1,wire_length_um,766240
