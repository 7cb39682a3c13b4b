include = "signoff/furlong.limits.toml"
design = "design.json"

# SRAM macros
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
synth = "build/synth_top/1_synth.v"
odb = "build/furlong/6_final.odb"
gds = "build/furlong/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/furlong_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/furlong_shift.sdc"]

# The hardened tile, from its placed database
[[macro]]
name = "furlong_tile"
lef = "build/furlong_tile/furlong_tile.lef"
lib = { slow = "build/furlong_tile/furlong_tile_ss.lib", typical = "build/furlong_tile/furlong_tile_tt.lib", fast = "build/furlong_tile/furlong_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# Scan ports in func mode and every port in shift mode: a quarter of the
# 10 ns shift period on each side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
