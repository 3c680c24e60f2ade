kind = "block"
kit = "asap7"
cells = 24000                       # twice the planned 12,000 of the top's own logic

[timing]
max_slew_ns = 0.100                 # data nets; clock nets are held to 60 ps
max_delay_ns = 0.943                # crossings and the asynchronous register pins: one clk period

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.028]     # hold, setup, at SS and FF, every clock and mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0                     # 200 MHz, asynchronous to clk

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift, 100 MHz

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["bank_*", "texel_*"]
modes = ["func"]
input_ns = [0.0, 0.613]             # east data-bank port and texel record
output_ns = [0.0, 0.613]

[[timing.port]]
name = ["quad_*"]
modes = ["func"]
input_ns = [0.0, 0.377]             # west quad port
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.472]             # north miss and fill ports
output_ns = [0.0, 0.472]

[limits]
ir_drop_pct = 1.5                   # the top's share of 3% a rail; each partition has the other 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_quads_per_cycle"    # FIGURE quads_per_cycle, sustained two-view workload
min = 0.75

[[goal]]
figure = "bench_max_hit_latency_cycles"   # FIGURE hit_latency_cycles: quad in to first data-bank request, hits without conflict
max = 14

[[goal]]
figure = "bench_max_credit_latency_cycles"   # FIGURE credit_latency_cycles: returned credit to the request that spends it
max = 4

[[goal]]
figure = "bench_peak_quads_per_cycle"   # FIGURE peak_quads_per_cycle: quads whose lines fall in distinct banks, steady state
min = 1.0

[[goal]]
figure = "die_area_um2"             # partitions at their utilization, 10 um spine and channels, strips and port bands, 1.42:1, 5% for closure
max = 118700
