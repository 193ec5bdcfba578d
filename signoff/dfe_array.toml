include = "signoff/dfe_array.limits.toml"
design = "designs/dfe_array.json"
patience = 4

[vars]
lane_views = "build/dfe_lane/views"

[files]
synth = "build/dfe_array/1_synth.v"
def = "build/dfe_array/6_final.def"
gds = "build/dfe_array/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfe_array_shift.sdc"]

[[macro]]
name = "dfe_lane"
lef = "$lane_views/dfe_lane.lef"
gds = "build/dfe_lane/6_final.gds"
lib = { slow = "$lane_views/dfe_lane_ss.lib", typical = "$lane_views/dfe_lane_tt.lib", fast = "$lane_views/dfe_lane_ff.lib" }
model = ["rtl/dfe_pkg.sv", "rtl/clock_gate.sv", "rtl/lane_*.sv", "rtl/dfe_lane.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops join the 16 chains in the layout, ahead of lane 0"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside pin, synchronized in the clk domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "outside pin, synchronized in the reg_clk domain"
