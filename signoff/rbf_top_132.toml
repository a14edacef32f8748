include = "signoff/rbf_top.limits.toml"
name = "rbf_top_132"
design = "eco/132/rbf_top.json"

[files]
synth = "build/eco132/synth.v"
def = "build/eco132/flow/final.def"
gds = "build/eco132/flow/final.gds"

# the routed top of release 1.3.1, which make rebuilds from the frozen RTL, scripts and change and holds to its digest (eco/132/start)
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_gen.geometry_data[32]$_DFF_P_", "u_gen.geometry_data[35]$_DFF_P_"]
reason = "release 1.3.2 moves the clock pins of two registers of the geometry table's read data to other existing leaves of the core tree, which the 133 MHz grade needs (design plan, Release 1.3.2: a 133 MHz grade); the tree's cells and every other sink stay. It is a change of metal and vias alone on the routed 1.3.1 top: its cells, fill included, and the base layers stay, and the top's supply straps on TopMetal1 and TopMetal2 and their vias, which no signal of the top uses, are held"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rbf_lanes"
lef = "build/flow/rbf_lanes/abstract.lef"
gds = "build/flow/rbf_lanes/final.gds"
# the partition run of the same grade, whose verdict and power the top takes
report = "build/signoff/rbf_lanes/report.json"
# the partition's func views written from that run's parasitics; the command takes a block's view by corner only, so
# shift is timed with them too, and flat timing in shift judges every path across the partition pins
lib = { slow = "build/views/rbf_lanes/abstract_func_slow.lib", typical = "build/views/rbf_lanes/abstract_func_typ.lib", fast = "build/views/rbf_lanes/abstract_func_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rbf_top.func.sdc"]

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
reason = "both resets are asserted asynchronously and released through reset_sync in each domain that they clear"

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

# a metal-only change, derived in the design plan (Release 1.3.2: a 133 MHz grade)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# at most the two clock leaves that gain a register, the two that lose one, and the four nets of REVISION bits 0 and 1
[[goal]]
figure = "nets_rerouted"
max = 8
