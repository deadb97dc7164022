name,figure,value
sru,bench_latency_cycles,46
sru,bench_pixels_per_cycle,4
sru,cell_area_um2,8240.51
sru,core_area_um2,29681.3
sru,die_area_um2,31563.1
sru,excepted_endpoints,2289
sru,exceptions,11
sru,hold_slack_ns,0.003985
sru,max_delays_ns,5.889
sru,period_ns,0.889
sru,power_mw,71.1363
sru,setup_slack_ns,0.025318
sru,synth_cells,51908
sru,timed_endpoints,41236
sru,wire_length_um,397066
