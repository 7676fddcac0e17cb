name,figure,value
ccp,bench_latency_cycles,34
ccp,bench_pair32_cycles,516
ccp,cell_area_um2,14794.7
ccp,core_area_um2,43860.9
ccp,die_area_um2,45696.6
ccp,excepted_endpoints,362
ccp,exceptions,9
ccp,hold_slack_ns,0.007089
ccp,max_delays_ns,10.6896
ccp,period_ns,0.6896
ccp,power_mw,158.297
ccp,setup_slack_ns,-0.004727
ccp,synth_cells,58334
ccp,timed_endpoints,97837
ccp,wire_length_um,918205
