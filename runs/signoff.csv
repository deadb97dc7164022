name,figure,value
sru,bench_latency_cycles,46
sru,bench_pixels_per_cycle,4
sru,cell_area_um2,8532
sru,core_area_um2,29681.3
sru,die_area_um2,31563.1
sru,excepted_endpoints,2283
sru,exceptions,11
sru,hold_slack_ns,-0.002148
sru,max_delays_ns,5.889
sru,period_ns,0.889
sru,power_mw,56.0501
sru,setup_slack_ns,0.018488
sru,synth_cells,51540
sru,timed_endpoints,40828
sru,wire_length_um,396317
