# The partition of release 1.3 in the 133 MHz grade: the same layout, with clk_core at 7.5 ns in func
include = "signoff/rbf_lanes_133.limits.toml"
name = "rbf_lanes_133"
design = "designs/rbf_lanes_133.json"

[files]
synth = "build/flow/rbf_lanes/synth.v"
def = "build/flow/rbf_lanes_150/final.def"
gds = "build/flow/rbf_lanes_150/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the top's tables, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rbf_lanes_133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbf_lanes.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# partition port budgets of the 133 MHz grade, 0.6 of the 7.5 ns core period, derived in the plan
# (Release 1.3.2: a 133 MHz grade); every port is registered at the partition edge on both sides
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the partition's own reset_sync; the registers at the rings' pins take it at a clock edge from the synchronizer's output, so no ring pin changes between two clock edges"

# the outline, frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 1116.5
max = 1117.5

[[goal]]
figure = "die_height_um"
min = 1114.6
max = 1115.6

# scan test: the synchronizer is bypassed and the reset also reaches data and gate-enable pins
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "with test_mode high the reset port drives every clear and every reset term of the partition directly; the tester changes it between scan clock edges, and every path from it is bounded to half the 40 ns test period"
