name,figure,value
crsic,bench_latency_cycles,55
crsic,bench_pilot_interval_cycles,2.12
crsic,cell_area_um2,33386
crsic,core_area_um2,68792.6
crsic,die_area_um2,70478.7
crsic,die_aspect,1.4
crsic,excepted_endpoints,0
crsic,exceptions,2
crsic,hold_slack_ns,0.005229
crsic,period_ns,0.904
crsic,power_mw,162.83
crsic,setup_slack_ns,-0.007393
crsic,synth_cells,198071
crsic,timed_endpoints,131866
crsic,wire_length_um,1.2132e+06
