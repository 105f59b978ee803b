name,figure,value
hda_slice,bench_cycles,6215
hda_slice,bench_fills_per_kcycle,2000
hda_slice,bench_requote_latency_cycles,12
hda_slice,bench_same_underlying_fills_per_kcycle,1000
hda_slice,bench_same_underlying_two_input_fills_per_kcycle,1000
hda_slice,bench_steady_end_ns,2584
hda_slice,bench_steady_start_ns,1304
hda_slice,cell_area_um2,7221.81
hda_slice,core_area_um2,21579.2
hda_slice,die_area_um2,21665.9
hda_slice,excepted_endpoints,0
hda_slice,exceptions,4
hda_slice,hold_slack_ns,0.009616
hda_slice,period_ns,0.64
hda_slice,power_mw,115.434
hda_slice,setup_slack_ns,0.010977
hda_slice,synth_cells,38446
hda_slice,timed_endpoints,33912
hda_slice,wire_length_um,272075
