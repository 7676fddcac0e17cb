name,figure,value
ccp,bench_latency_cycles,34
ccp,bench_pair32_cycles,512
ccp,cell_area_um2,13426.6
ccp,core_area_um2,43860.9
ccp,die_area_um2,45696.6
ccp,excepted_endpoints,364
ccp,exceptions,9
ccp,hold_slack_ns,0.01178
ccp,max_delays_ns,10.6896
ccp,period_ns,0.6896
ccp,power_mw,161.007
ccp,setup_slack_ns,0.02115
ccp,synth_cells,57978
ccp,timed_endpoints,100873
ccp,wire_length_um,766105
