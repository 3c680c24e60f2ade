name,figure,value
tex_slice,bench_credit_latency_cycles,2
tex_slice,bench_cycles,3801
tex_slice,bench_hit_latency_cycles,14
tex_slice,bench_peak_quads_per_cycle,1
tex_slice,bench_quads_per_cycle,0.808
tex_slice,cell_area_um2,7182.73
tex_slice,core_area_um2,14074.2
tex_slice,die_area_um2,14350.1
tex_slice,excepted_endpoints,0
tex_slice,exceptions,2
tex_slice,hold_slack_ns,-0.003523
tex_slice,period_ns,0.943
tex_slice,power_mw,42.5082
tex_slice,setup_slack_ns,-0.015746
tex_slice,synth_cells,40377
tex_slice,timed_endpoints,36378
tex_slice,wire_length_um,278043
