name,figure,value
crsic,bench_burst_slack_cycles,402
crsic,bench_latency_cycles,55
crsic,bench_pilot_interval_cycles,2.12
crsic,cell_area_um2,33997.2
crsic,core_area_um2,68792.6
crsic,die_area_um2,70478.7
crsic,die_aspect,1.4
crsic,excepted_endpoints,0
crsic,exceptions,2
crsic,hold_slack_ns,0.002886
crsic,period_ns,0.904
crsic,power_mw,161.727
crsic,setup_slack_ns,0.003553
crsic,synth_cells,199152
crsic,timed_endpoints,136170
crsic,wire_length_um,1.19193e+06
