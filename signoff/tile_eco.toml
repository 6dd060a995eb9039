include = "signoff/tile.limits.toml"
design = "designs/tile.json"
patience = 4

# the final layout, or one round's database (-D database=eco_setup)
[vars]
database = "6_final"

# the ECO revision's layout, compared with the base's final layout and
# proved against the base's synthesized netlist
[files]
synth = "build/tile/results/asap7/npu_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/npu_tile/eco/$database.odb"
gds = "build/tile/results/asap7/npu_tile/eco/6_final.gds"

# Timing ECO on the routed base: outline, pins, clock tree and scan chains
# stay as they are, and only sizes, buffers and swaps may differ in the
# logic. Cells may move, within the specification's 5%.
# the workload runs core_clk at the ECO revision's period
[power]
workload = "test=workload +period_ns=0.8889"

[frozen]
start = "build/tile/results/asap7/npu_tile/repair/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tile.sdc"]
vars = { CORE_CLK_PERIOD = "888.9" }

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains at global placement; the rtl ties scan_out low"

# port budgets, as in the base revision
[[timing.port]]
name = ["tin_data", "tin_frame", "tin_line", "tin_last"]
input_ns = [0.0, 0.110]

[[timing.port]]
name = ["tin_valid", "cfg_valid", "cfg_target", "cfg_addr", "cfg_data", "rst_n"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["tout_ready"]
input_ns = [0.0, 0.140]

[[timing.port]]
name = ["tout_data", "tout_frame", "tout_line", "tout_last"]
output_ns = [-0.025, 0.150]

[[timing.port]]
name = ["tout_valid"]
output_ns = [-0.025, 0.250]

[[timing.port]]
name = ["tin_ready"]
output_ns = [-0.025, 0.300]

[[timing.port]]
name = ["sts_idle"]
output_ns = [-0.025, 0.100]

[[timing.port]]
name = ["scan_en", "scan_in"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out"]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the ECO revision's own targets: 1.125 GHz, and at most 2% of the base's
# cells added and 5% moved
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
