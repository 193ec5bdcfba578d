include = "signoff/dfe_array8.limits.toml"
design = "designs/dfe_array8.json"
patience = 4

[vars]
lane_views = "build/dfe_lane/views"

[files]
synth = "build/dfe_array8/1_synth.v"
def = "build/dfe_array8/6_final.def"
gds = "build/dfe_array8/6_final.gds"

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
hold = { scan_en = 0, "u_array.g_lane[0].u_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops join the 16 chains in the layout, ahead of lane 0, so lane 0's scan inputs come from the strip's last flops instead of the scan_in pins; with scan_en at 0 the tile ignores them"

# the 16 lockup latches sit between each chain's reg_clk segment and its first clk flop
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch on each scan chain holds the last reg_clk bit across the change to clk; it is transparent only in shift and is added when the chains are stitched"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_array.u_register_port.xreq", "u_array.u_crossing.xdone", "u_array.u_crossing.core_idle"]
reason = "request into clk, completion and idle flag into reg_clk, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_array.u_register_port.hold_write", "u_array.u_register_port.hold_addr", "u_array.u_register_port.hold_wdata"]
to = ["u_array.u_crossing.host_write", "u_array.u_crossing.host_addr", "u_array.u_crossing.host_wdata"]
reason = "held from before xreq rises until the completion is seen; copied only when the synchronized xreq is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_array.u_crossing.core_rdata"]
to = ["u_array.u_register_port.reg_rdata"]
reason = "loaded with xdone and held until the synchronized xdone has been seen; reg_rdata's clock gate opens only then"
