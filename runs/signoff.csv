name,figure,value
hda_slice,bench_cycles,6215
hda_slice,bench_fills_per_kcycle,2000
hda_slice,bench_requote_latency_cycles,12
hda_slice,bench_same_underlying_fills_per_kcycle,1000
hda_slice,bench_same_underlying_two_input_fills_per_kcycle,1000
hda_slice,bench_steady_end_ns,2584
hda_slice,bench_steady_start_ns,1304
hda_slice,cell_area_um2,6978.56
hda_slice,core_area_um2,21579.2
hda_slice,die_area_um2,21665.9
hda_slice,excepted_endpoints,0
hda_slice,exceptions,4
hda_slice,hold_slack_ns,0.008168
hda_slice,period_ns,0.64
hda_slice,power_mw,115.742
hda_slice,setup_slack_ns,0.014429
hda_slice,synth_cells,38446
hda_slice,timed_endpoints,35198
hda_slice,wire_length_um,264241
hda_top_a0,bench_cycles,6215
hda_top_a0,bench_fills_per_kcycle,2000
hda_top_a0,bench_requote_latency_cycles,12
hda_top_a0,bench_same_underlying_fills_per_kcycle,1000
hda_top_a0,bench_same_underlying_two_input_fills_per_kcycle,1000
hda_top_a0,bench_steady_end_ns,2584
hda_top_a0,bench_steady_start_ns,1304
hda_top_a0,cell_area_um2,10551.3
hda_top_a0,core_area_um2,64181.5
hda_top_a0,die_area_um2,120208
hda_top_a0,excepted_endpoints,28
hda_top_a0,exceptions,14
hda_top_a0,hold_slack_ns,0.00154
hda_top_a0,max_delays_ns,0.64
hda_top_a0,period_ns,0.64
hda_top_a0,power_mw,540.389
hda_top_a0,setup_slack_ns,0.004726
hda_top_a0,synth_cells,34975
hda_top_a0,timed_endpoints,72076
hda_top_a0,wire_length_um,641742
hda_top_b0,bench_cycles,6215
hda_top_b0,bench_fills_per_kcycle,2000
hda_top_b0,bench_requote_latency_cycles,12
hda_top_b0,bench_same_underlying_fills_per_kcycle,1000
hda_top_b0,bench_same_underlying_two_input_fills_per_kcycle,1000
hda_top_b0,bench_steady_end_ns,2584
hda_top_b0,bench_steady_start_ns,1304
hda_top_b0,cell_area_um2,10545.6
hda_top_b0,core_area_um2,64181.5
hda_top_b0,die_area_um2,112917
hda_top_b0,excepted_endpoints,28
hda_top_b0,exceptions,14
hda_top_b0,hold_slack_ns,0.001133
hda_top_b0,max_delays_ns,0.64
hda_top_b0,period_ns,0.64
hda_top_b0,power_mw,540.157
hda_top_b0,setup_slack_ns,0.004218
hda_top_b0,synth_cells,34975
hda_top_b0,timed_endpoints,72002
hda_top_b0,wire_length_um,648037
