kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[goal]]
figure = "die_area_um2"
min = 1233000
max = 1258000

[[goal]]
figure = "power_mw"
max = 41.92
