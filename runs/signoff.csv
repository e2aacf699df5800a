name,figure,value
sqa,bench_throughput_mbps,230.017
sqa,cell_area_um2,890529
sqa,core_area_um2,2.44724e+06
sqa,die_area_um2,2.52073e+06
sqa,excepted_endpoints,248
sqa,exceptions,15
sqa,hold_slack_ns,0.069635
sqa,max_delays_ns,8.695
sqa,period_ns,8.695
sqa,power_mw,86.2169
sqa,setup_slack_ns,0.272358
sqa,synth_cells,44231
sqa,timed_endpoints,33265
sqa,wire_length_um,2.96759e+06
sqa_eco1,bench_throughput_mbps,230.017
sqa_eco1,cell_area_um2,963067
sqa_eco1,core_area_um2,2.44724e+06
sqa_eco1,die_area_um2,2.52073e+06
sqa_eco1,excepted_endpoints,248
sqa_eco1,exceptions,15
sqa_eco1,hold_slack_ns,0.066625
sqa_eco1,max_delays_ns,8.695
sqa_eco1,period_ns,8.695
sqa_eco1,power_mw,88.4178
sqa_eco1,setup_slack_ns,0.29855
sqa_eco1,synth_cells,47874
sqa_eco1,timed_endpoints,35110
sqa_eco1,wire_length_um,3.30197e+06
