include = "signoff/trunk.limits.toml"
design = "designs/trunk.json"
patience = 8

[vars]
tile_views = "build/trunk/tile_signoff"

[files]
synth = "build/trunk/results/asap7/trunk/base/1_2_yosys.v"
odb = "build/trunk/results/asap7/trunk/repair/6_final.odb"
gds = "build/trunk/results/asap7/trunk/repair/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "npu_tile"
lef = "$tile_views/npu_tile.lef"
gds = "build/tile/results/asap7/npu_tile/repair/6_final.gds"
lib = { slow = "$tile_views/npu_tile_slow.lib", typical = "$tile_views/npu_tile_typical.lib", fast = "$tile_views/npu_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/trunk.sdc"]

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
