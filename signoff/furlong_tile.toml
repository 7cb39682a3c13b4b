include = "signoff/furlong_tile.limits.toml"
design = "designs/furlong_tile.json"

# SRAM macros of the top, which the tile is tested inside
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Implementation
[files]
synth = "build/furlong_tile/1_synth.v"
odb = "build/furlong_tile/6_final.odb"
gds = "build/furlong_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/furlong_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/furlong_tile_shift.sdc"]

# Port budgets of the tile, from the chain hop between neighbouring tiles
[[timing.port]]
name = "stream_*"
input_ns = [0.025, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "result_*"
input_ns = [0.025, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "core_rst_n"
input_ns = [0.005, 0.700]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tile_index*"
input_ns = [0.005, 0.700]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.005, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# Scan flops are swapped in at the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
