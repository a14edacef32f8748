kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_samples_in_per_cycle"
min = 8.0

[[goal]]
figure = "bench_samples_out_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[goal]]
figure = "die_area_um2"
min = 5869000
max = 5988000

[[goal]]
figure = "power_mw"
max = 181.91
