kind = "block"
kit = "asap7"
cells = 70000                       # the planned size after the first synthesis (22,000 estimated by hand)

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
macro_mw.fakeram7_64x256 = 4.0           # descriptor cache, two instances
macro_mw.fakeram_256x64 = 2.5            # layer table, two instances

[[goal]]
figure = "die_area_um2"             # outline at 52% utilization: (11,484 cells + 4,517 macros) / 0.52 um2 of core, die margin, 5% for closure
max = 32800
