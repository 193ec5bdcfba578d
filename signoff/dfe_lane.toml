include = "signoff/dfe_lane.limits.toml"
design = "designs/dfe_lane.json"

[files]
synth = "build/dfe_lane/1_synth.v"
def = "build/dfe_lane/6_final.def"
gds = "build/dfe_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_lane_shift.sdc"]

# tile budgets, derived in the specification's timing budgets
[[timing.port]]
name = ["ffe_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.465]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and the 16 chains are put in after the floorplan and stitched after the first global placement"
