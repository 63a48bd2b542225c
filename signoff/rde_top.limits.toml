kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.020, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ing_*", "egr_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "rated_throughput_pm"
value = "bench_blocks_per_kcycle * 8 / bench_lanes"
min = 975

[[goal]]
figure = "bench_e2e_latency_cycles"
max = 20
