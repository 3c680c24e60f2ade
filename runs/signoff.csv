name,figure,value
pavia_tex,bench_credit_latency_cycles,2
pavia_tex,bench_cycles,3801
pavia_tex,bench_hit_latency_cycles,14
pavia_tex,bench_peak_quads_per_cycle,1
pavia_tex,bench_quads_per_cycle,0.808
pavia_tex,cell_area_um2,3042.22
pavia_tex,core_area_um2,108168
pavia_tex,die_area_um2,108892
pavia_tex,excepted_endpoints,676
pavia_tex,exceptions,16
pavia_tex,hold_slack_ns,-0.006629
pavia_tex,max_delays_ns,0.943
pavia_tex,period_ns,0.943
pavia_tex,power_mw,215.588
pavia_tex,setup_slack_ns,-0.140071
pavia_tex,synth_cells,13353
pavia_tex,timed_endpoints,22042
pavia_tex,wire_length_um,216089
tex_desc,bench_credit_latency_cycles,2
tex_desc,bench_cycles,3817
tex_desc,bench_hit_latency_cycles,14
tex_desc,bench_peak_quads_per_cycle,1
tex_desc,bench_quads_per_cycle,0.805
tex_desc,cell_area_um2,13379.4
tex_desc,core_area_um2,32043.5
tex_desc,die_area_um2,32554.5
tex_desc,excepted_endpoints,0
tex_desc,exceptions,2
tex_desc,hold_slack_ns,-0.010648
tex_desc,period_ns,0.943
tex_desc,power_mw,52.9716
tex_desc,setup_slack_ns,-0.165531
tex_desc,synth_cells,79060
tex_desc,timed_endpoints,46680
tex_desc,wire_length_um,969984
tex_slice,bench_credit_latency_cycles,2
tex_slice,bench_cycles,3801
tex_slice,bench_hit_latency_cycles,14
tex_slice,bench_peak_quads_per_cycle,1
tex_slice,bench_quads_per_cycle,0.808
tex_slice,cell_area_um2,7334.69
tex_slice,core_area_um2,15554.2
tex_slice,die_area_um2,15844.4
tex_slice,excepted_endpoints,0
tex_slice,exceptions,2
tex_slice,hold_slack_ns,0.001957
tex_slice,period_ns,0.943
tex_slice,power_mw,42.5862
tex_slice,setup_slack_ns,0.001213
tex_slice,synth_cells,40664
tex_slice,timed_endpoints,36394
tex_slice,wire_length_um,283023
tex_slice-b0,bench_credit_latency_cycles,2
tex_slice-b0,bench_cycles,3801
tex_slice-b0,bench_hit_latency_cycles,14
tex_slice-b0,bench_peak_quads_per_cycle,1
tex_slice-b0,bench_quads_per_cycle,0.808
tex_slice-b0,cell_area_um2,7339.98
tex_slice-b0,core_area_um2,15545
tex_slice-b0,die_area_um2,15835
tex_slice-b0,excepted_endpoints,0
tex_slice-b0,exceptions,2
tex_slice-b0,hold_slack_ns,0.003788
tex_slice-b0,period_ns,0.943
tex_slice-b0,power_mw,42.5933
tex_slice-b0,setup_slack_ns,-0.019314
tex_slice-b0,synth_cells,40377
tex_slice-b0,timed_endpoints,36378
tex_slice-b0,wire_length_um,282606
tex_slice_b0,bench_credit_latency_cycles,2
tex_slice_b0,bench_cycles,3801
tex_slice_b0,bench_hit_latency_cycles,14
tex_slice_b0,bench_peak_quads_per_cycle,1
tex_slice_b0,bench_quads_per_cycle,0.808
tex_slice_b0,cell_area_um2,7343
tex_slice_b0,core_area_um2,15554.2
tex_slice_b0,die_area_um2,15844.4
tex_slice_b0,excepted_endpoints,0
tex_slice_b0,exceptions,2
tex_slice_b0,hold_slack_ns,0.00327
tex_slice_b0,period_ns,0.943
tex_slice_b0,power_mw,42.5861
tex_slice_b0,setup_slack_ns,0.000625
tex_slice_b0,synth_cells,40664
tex_slice_b0,timed_endpoints,36394
tex_slice_b0,wire_length_um,282668
