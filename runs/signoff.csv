name,figure,value
ucix,bench_cycles,83991
ucix,bench_equalizer_latency_cycles,12
ucix,bench_latency_3240_cycles,13116
ucix,bench_symbol_interval_cycles,13116
ucix,cell_area_um2,13946.1
ucix,core_area_um2,63040.7
ucix,die_area_um2,65792.2
ucix,excepted_endpoints,774
ucix,exceptions,12
ucix,hold_slack_ns,-0.205435
ucix,max_delays_ns,0.889
ucix,period_ns,0.889
ucix,power_mw,73.2079
ucix,setup_slack_ns,-0.674609
ucix,synth_cells,101975
ucix,timed_endpoints,38034
ucix,wire_length_um,604125
