include = "signoff/rbf_top.limits.toml"
design = "designs/rbf_top.json"

[files]
synth = "build/flow/rbf_top/synth.v"
def = "build/flow/rbf_top/final.def"
gds = "build/flow/rbf_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "rbf_lanes"
lef = "build/flow/rbf_lanes/abstract.lef"
gds = "build/flow/rbf_lanes/final.gds"
lib = { slow = "build/flow/rbf_lanes/abstract_slow.lib", typical = "build/flow/rbf_lanes/abstract_typ.lib", fast = "build/flow/rbf_lanes/abstract_fast.lib" }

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
