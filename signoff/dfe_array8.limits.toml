kind = "block"
kit = "asap7"

# twice the planned 5,500 cells of the 8-lane top's own logic, half the 16-lane estimate
cells = 11000

[limits]
# top's share of the 3% per rail
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.0625 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# register port clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west lane buses, from the abutting FFE
[[timing.port]]
name = ["ffe_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"

# east lane buses, to the FEC
[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.420]
load_ff = 10.0

# register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# scan shift, 40% of the period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# sustained throughput of all 8 lanes, from the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 400

# west port to east port
[[goal]]
figure = "bench_latency_cycles"
max = 12
