name,figure,value
ucix,bench_cycles,83991
ucix,bench_equalizer_latency_cycles,12
ucix,bench_latency_3240_cycles,13116
ucix,bench_symbol_interval_cycles,13116
ucix,cell_area_um2,14589.4
ucix,core_area_um2,63040.7
ucix,die_area_um2,65792.2
ucix,excepted_endpoints,780
ucix,exceptions,16
ucix,hold_slack_ns,0.000539
ucix,max_delays_ns,0.889
ucix,period_ns,0.889
ucix,power_mw,74.9683
ucix,setup_slack_ns,0.006411
ucix,synth_cells,102379
ucix,timed_endpoints,19582
ucix,wire_length_um,610735
ucix-1.0,bench_cycles,83991
ucix-1.0,bench_equalizer_latency_cycles,12
ucix-1.0,bench_latency_3240_cycles,13116
ucix-1.0,bench_symbol_interval_cycles,13116
ucix-1.0,cell_area_um2,14579.7
ucix-1.0,core_area_um2,63040.7
ucix-1.0,die_area_um2,65792.2
ucix-1.0,excepted_endpoints,780
ucix-1.0,exceptions,16
ucix-1.0,hold_slack_ns,0.000539
ucix-1.0,max_delays_ns,0.889
ucix-1.0,period_ns,0.889
ucix-1.0,power_mw,74.9642
ucix-1.0,setup_slack_ns,0.006411
ucix-1.0,synth_cells,102468
ucix-1.0,timed_endpoints,19534
ucix-1.0,wire_length_um,610438
ucix_metal-trial,bench_cycles,83991
ucix_metal-trial,bench_equalizer_latency_cycles,12
ucix_metal-trial,bench_latency_3240_cycles,13116
ucix_metal-trial,bench_symbol_interval_cycles,13116
ucix_metal-trial,cell_area_um2,13861.2
ucix_metal-trial,core_area_um2,63424.8
ucix_metal-trial,die_area_um2,65798.2
ucix_metal-trial,excepted_endpoints,780
ucix_metal-trial,exceptions,16
ucix_metal-trial,hold_slack_ns,0.011236
ucix_metal-trial,max_delays_ns,0.889
ucix_metal-trial,period_ns,0.889
ucix_metal-trial,power_mw,72.7338
ucix_metal-trial,setup_slack_ns,0.029776
ucix_metal-trial,synth_cells,102379
ucix_metal-trial,timed_endpoints,19574
ucix_metal-trial,wire_length_um,459578
ucix_upright,bench_cycles,83991
ucix_upright,bench_equalizer_latency_cycles,12
ucix_upright,bench_latency_3240_cycles,13116
ucix_upright,bench_symbol_interval_cycles,13116
ucix_upright,cell_area_um2,14599.4
ucix_upright,core_area_um2,63424.8
ucix_upright,die_area_um2,65798.2
ucix_upright,excepted_endpoints,780
ucix_upright,exceptions,16
ucix_upright,hold_slack_ns,0.009616
ucix_upright,max_delays_ns,0.889
ucix_upright,period_ns,0.889
ucix_upright,power_mw,72.5722
ucix_upright,setup_slack_ns,0.020199
ucix_upright,synth_cells,102379
ucix_upright,timed_endpoints,19574
ucix_upright,wire_length_um,473677
ucix_upright-2.1,bench_cycles,83991
ucix_upright-2.1,bench_equalizer_latency_cycles,12
ucix_upright-2.1,bench_latency_3240_cycles,13116
ucix_upright-2.1,bench_symbol_interval_cycles,13116
ucix_upright-2.1,cell_area_um2,13665.8
ucix_upright-2.1,core_area_um2,63424.8
ucix_upright-2.1,die_area_um2,65798.2
ucix_upright-2.1,excepted_endpoints,780
ucix_upright-2.1,exceptions,16
ucix_upright-2.1,hold_slack_ns,0.01149
ucix_upright-2.1,max_delays_ns,0.889
ucix_upright-2.1,period_ns,0.889
ucix_upright-2.1,power_mw,72.7213
ucix_upright-2.1,setup_slack_ns,0.027328
ucix_upright-2.1,synth_cells,102379
ucix_upright-2.1,timed_endpoints,19574
ucix_upright-2.1,wire_length_um,458660
ucix_upright-2.2,bench_cycles,83991
ucix_upright-2.2,bench_equalizer_latency_cycles,12
ucix_upright-2.2,bench_latency_3240_cycles,13116
ucix_upright-2.2,bench_symbol_interval_cycles,13116
ucix_upright-2.2,cell_area_um2,13861.2
ucix_upright-2.2,core_area_um2,63424.8
ucix_upright-2.2,die_area_um2,65798.2
ucix_upright-2.2,excepted_endpoints,780
ucix_upright-2.2,exceptions,16
ucix_upright-2.2,hold_slack_ns,0.011236
ucix_upright-2.2,max_delays_ns,0.889
ucix_upright-2.2,period_ns,0.889
ucix_upright-2.2,power_mw,72.7338
ucix_upright-2.2,setup_slack_ns,0.029776
ucix_upright-2.2,synth_cells,102379
ucix_upright-2.2,timed_endpoints,19574
ucix_upright-2.2,wire_length_um,459574
ucix_upright-2.3,bench_cycles,83991
ucix_upright-2.3,bench_equalizer_latency_cycles,12
ucix_upright-2.3,bench_latency_3240_cycles,13116
ucix_upright-2.3,bench_symbol_interval_cycles,13116
ucix_upright-2.3,cell_area_um2,13836.9
ucix_upright-2.3,core_area_um2,63424.8
ucix_upright-2.3,die_area_um2,65798.2
ucix_upright-2.3,excepted_endpoints,780
ucix_upright-2.3,exceptions,16
ucix_upright-2.3,hold_slack_ns,0.009833
ucix_upright-2.3,max_delays_ns,0.889
ucix_upright-2.3,period_ns,0.889
ucix_upright-2.3,power_mw,72.9023
ucix_upright-2.3,setup_slack_ns,0.016327
ucix_upright-2.3,synth_cells,101968
ucix_upright-2.3,timed_endpoints,19584
ucix_upright-2.3,wire_length_um,463834
