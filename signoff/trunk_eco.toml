include = "signoff/trunk.limits.toml"
design = "designs/trunk.json"
patience = 8

# views of the ECO tile, whose one ECO serves all eight instances
[vars]
tile_views = "build/trunk/tile_eco"
# the final layout, or one round's database (-D database=eco_setup)
database = "6_final"

# the ECO revision's layout, compared with the base's final layout and
# proved against the base's synthesized netlist
[files]
synth = "build/trunk/results/asap7/trunk/base/1_2_yosys.v"
odb = "build/trunk/results/asap7/trunk/eco/$database.odb"
gds = "build/trunk/results/asap7/trunk/eco/6_final.gds"

# Timing ECO on the routed base: outline, pins, tiles, clock tree and scan
# chains stay as they are, and only sizes, buffers and swaps may differ in
# the logic. Cells may move, within the specification's 5%.
# the workload runs core_clk at the ECO revision's period
[power]
workload = "test=workload +period_ns=0.8889"

[frozen]
start = "build/trunk/results/asap7/trunk/repair/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "npu_tile"
lef = "$tile_views/npu_tile.lef"
gds = "build/tile/results/asap7/npu_tile/eco/6_final.gds"
lib = { slow = "$tile_views/npu_tile_slow.lib", typical = "$tile_views/npu_tile_typical.lib", fast = "$tile_views/npu_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/trunk.sdc"]
vars = { CORE_CLK_PERIOD = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/trunk.sdc"]

[[inserted]]
hold = { scan_en = 0, "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains at global placement; the rtl ties scan_out low and the first tile's scan_in low, and the stitching takes the first tile's scan_in from scan_in[7:0]"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
modes = ["func"]
reason = "asynchronous fabric reset into its two-flop synchronizer on fabric_clk"

# the ECO revision's own targets: 1.125 GHz, and at most 2% of the base's
# own cells added and 5% moved
[[goal]]
figure = "period_core_clk_ns"
max = 0.8889

[[goal]]
figure = "cells_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 2

[[goal]]
figure = "cells_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 5
