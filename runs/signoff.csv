name,figure,value
sqa,bench_throughput_mbps,230.017
sqa,cell_area_um2,862203
sqa,core_area_um2,2.44724e+06
sqa,die_area_um2,2.52073e+06
sqa,excepted_endpoints,248
sqa,exceptions,15
sqa,hold_slack_ns,0.068636
sqa,max_delays_ns,8.695
sqa,period_ns,8.695
sqa,power_mw,83.1739
sqa,setup_slack_ns,-0.183555
sqa,synth_cells,43734
sqa,timed_endpoints,32078
sqa,wire_length_um,3.04367e+06
