kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_test*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
load_ff = 8.0

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.176]
output_ns = [0.0, 1.176]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "throughput_permille"
value = "bench_accumulations_per_kcycle / (8 * bench_lanes)"
min = 950

[[goal]]
figure = "die_area_um2"
max = 135000
