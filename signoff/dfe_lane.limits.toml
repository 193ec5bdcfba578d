kind = "block"
kit = "asap7"

# twice the planned 24,000 cells of the tile
cells = 48000

[limits]
# tile's share of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.0625 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# sustained throughput of one lane, from the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 50

# west port to east port
[[goal]]
figure = "bench_latency_cycles"
max = 12

# tile outline at 52% utilization: 61.884 x 123.66 um
[[goal]]
figure = "die_area_um2"
max = 7653

# outline 2:1, height to width
[[goal]]
figure = "tile_aspect"
value = "die_height_um / die_width_um"
min = 1.98
max = 2.02
