kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_test*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
max = 11800
