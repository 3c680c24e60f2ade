kind = "block"
kit = "asap7"
cells = 40400                       # the planned size after the first synthesis (20,000 estimated by hand)

[timing]
max_slew_ns = 0.100                 # data nets; clock nets are held to 60 ps

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.028]     # hold, setup, at SS and FF, every clock and mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift, 100 MHz

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1.5                   # this partition's share of 3% a rail; the top has the other 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5         # tag arrays, four instances

[[goal]]
figure = "die_area_um2"             # outline at 54% utilization: (7,206 cells + 936 macros) / 0.54 um2 of core, die margin, 5% for closure
max = 16100
