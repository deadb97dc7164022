name,figure,value
sru,bench_latency_cycles,46
sru,bench_pixels_per_cycle,4
sru,cell_area_um2,8242.16
sru,core_area_um2,29681.3
sru,die_area_um2,31563.1
sru,excepted_endpoints,2283
sru,exceptions,11
sru,hold_slack_ns,0.003743
sru,max_delays_ns,5.889
sru,period_ns,0.889
sru,power_mw,71.2093
sru,setup_slack_ns,0.027395
sru,synth_cells,51729
sru,timed_endpoints,41188
sru,wire_length_um,398285
