include = "signoff/tile.limits.toml"
design = "designs/tile.json"
patience = 4

[files]
synth = "build/tile/results/asap7/npu_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/npu_tile/repair/6_final.odb"
gds = "build/tile/results/asap7/npu_tile/repair/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# scan flops, chains and their ports come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after synthesis and stitches the chains at global placement; the rtl ties scan_out low"

# port budgets, as the tile's constraints derive them from the trunk's hop
# registers in the channels; the same figures hold in both modes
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
