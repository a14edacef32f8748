# The top of the 133 MHz grade: the final database of the release, with clk_core at 7.5 ns in func
include = "signoff/rbf_top_133.limits.toml"
name = "rbf_top_133"
design = "designs/rbf_top_133.json"

# the partition's views of this grade
[vars]
views = "build/views/rbf_lanes_133"

[files]
synth = "build/flow/rbf_top/synth.v"
def = "build/flow/rbf_top_140/final.def"
gds = "build/flow/rbf_top_140/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rbf_lanes"
lef = "build/flow/rbf_lanes_150/abstract.lef"
gds = "build/flow/rbf_lanes_150/final.gds"
# the partition run of the same grade, whose verdict and power the top takes
report = "build/signoff/rbf_lanes_133/report.json"
# the partition's func views written from that run's parasitics; the command takes a block's view by corner only, so
# shift is timed with them too, and flat timing in shift judges every path across the partition pins
lib = { slow = "$views/abstract_func_slow.lib", typical = "$views/abstract_func_typ.lib", fast = "$views/abstract_func_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rbf_top_133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbf_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# scan ports in functional mode take the south budgets; they are static there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]

# register port crossing, a four-phase handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_side.request", "u_reg_core.ack"]
reason = "request and acknowledge are levels, each taken into the other domain by a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_reg_side.command_write", "u_reg_side.command_address", "u_reg_side.command_data"]
reason = "the command is held from the request until the acknowledge, and the core copies it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
reason = "the read data are held from the acknowledge until the request falls, and the register side captures them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync in each domain that they clear; the registers at the table SRAMs' pins, and those that open the table ports, take the core reset at a clock edge from the synchronizer's output, so no table pin changes between two clock edges"

# scan test: the synchronizers are bypassed and the resets also reach data and gate-enable pins
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "with test_mode high both reset ports drive every clear and every reset term of their domains directly; the tester changes them between scan clock edges, and every path from them is bounded to half the 40 ns test period"

# the outline of the floorplan at 52%, frozen with its pin order
[[goal]]
figure = "die_width_um"
min = 2340.5
max = 2341.5

[[goal]]
figure = "die_height_um"
min = 2532.1
max = 2533.1
