# npu_tile, one master placed eight times in the trunk
kind = "block"
kit = "asap7"

# twice the tile's estimate of 28,000 cells
cells = 56000

[limits]
# 3% per rail, shared as 1.5% in the tile and 1.5% in the trunk
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# one pixel per 144 cycles at 16 lanes, 288 at the accepted 8 lanes
[[goal]]
figure = "bench_pixel_cycles"
max = 288

[[goal]]
figure = "pixel_lane_cycles"
value = "bench_pixel_cycles * bench_mac_lanes"
max = 2304
