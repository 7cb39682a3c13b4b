include = "signoff/furlong.limits.toml"
design = "design.json"
# Sixteen tiles under the top's own cells: every tool gets four times its time
patience = 4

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

# The hardened tile, from its routed database
[[macro]]
name = "furlong_tile"
lef = "build/furlong_tile/furlong_tile.lef"
gds = "build/furlong_tile/6_final.gds"
report = "build/signoff_tile/report.json"
lib = { slow = "build/furlong_tile/furlong_tile_ss.lib", typical = "build/furlong_tile/furlong_tile_tt.lib", fast = "build/furlong_tile/furlong_tile_ff.lib" }

# Clock-domain crossings: the register bridge and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge", "u_register_bridge.request"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-flop furlong_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_first"]
reason = "core_rst_n is asynchronous at the pin and passes a two-flop synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.sync_first"]
reason = "cfg_rst_n is asynchronous at the pin and passes a two-flop synchronizer in cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.request_write", "u_register_bridge.request_address", "u_register_bridge.request_write_data"]
to = ["u_register_bridge.access_write", "u_register_bridge.access_address", "u_register_bridge.access_write_data"]
reason = "held in cfg_clk from the request until the acknowledge, and captured in core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.read_data"]
to = ["u_register_bridge.reg_rdata"]
reason = "held in core_clk after the access, and captured in cfg_clk on the synchronized acknowledge"

# Lockup latches on the scan hops between branches of the clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold scan data for half a cycle where a chain crosses branches of the clock tree"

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

# Supply bumps
# Each rail has a bump every 50 um on its M9 straps (VDD at x = 35 + 50i and
# y = 25 + 50k, VSS at x = 10 + 50i and y = 50k). A bump's 16 um pad lands
# on the strap at three points, 6 um apart, where they fall on the die.
[power]
sources.VDD = [
  ["M9", 35.0, 19.0], ["M9", 35.0, 25.0], ["M9", 35.0, 31.0], ["M9", 35.0, 69.0], ["M9", 35.0, 75.0], ["M9", 35.0, 81.0],
  ["M9", 35.0, 119.0], ["M9", 35.0, 125.0], ["M9", 35.0, 131.0], ["M9", 35.0, 169.0], ["M9", 35.0, 175.0], ["M9", 35.0, 181.0],
  ["M9", 35.0, 219.0], ["M9", 35.0, 225.0], ["M9", 35.0, 231.0], ["M9", 35.0, 269.0], ["M9", 35.0, 275.0], ["M9", 35.0, 281.0],
  ["M9", 35.0, 319.0], ["M9", 35.0, 325.0], ["M9", 35.0, 331.0], ["M9", 35.0, 369.0], ["M9", 35.0, 375.0], ["M9", 35.0, 381.0],
  ["M9", 35.0, 419.0], ["M9", 35.0, 425.0], ["M9", 35.0, 431.0], ["M9", 35.0, 469.0], ["M9", 35.0, 475.0], ["M9", 35.0, 481.0],
  ["M9", 35.0, 519.0], ["M9", 35.0, 525.0], ["M9", 35.0, 531.0], ["M9", 35.0, 569.0], ["M9", 35.0, 575.0],
  ["M9", 85.0, 19.0], ["M9", 85.0, 25.0], ["M9", 85.0, 31.0], ["M9", 85.0, 69.0], ["M9", 85.0, 75.0], ["M9", 85.0, 81.0],
  ["M9", 85.0, 119.0], ["M9", 85.0, 125.0], ["M9", 85.0, 131.0], ["M9", 85.0, 169.0], ["M9", 85.0, 175.0], ["M9", 85.0, 181.0],
  ["M9", 85.0, 219.0], ["M9", 85.0, 225.0], ["M9", 85.0, 231.0], ["M9", 85.0, 269.0], ["M9", 85.0, 275.0], ["M9", 85.0, 281.0],
  ["M9", 85.0, 319.0], ["M9", 85.0, 325.0], ["M9", 85.0, 331.0], ["M9", 85.0, 369.0], ["M9", 85.0, 375.0], ["M9", 85.0, 381.0],
  ["M9", 85.0, 419.0], ["M9", 85.0, 425.0], ["M9", 85.0, 431.0], ["M9", 85.0, 469.0], ["M9", 85.0, 475.0], ["M9", 85.0, 481.0],
  ["M9", 85.0, 519.0], ["M9", 85.0, 525.0], ["M9", 85.0, 531.0], ["M9", 85.0, 569.0], ["M9", 85.0, 575.0],
  ["M9", 135.0, 19.0], ["M9", 135.0, 25.0], ["M9", 135.0, 31.0], ["M9", 135.0, 69.0], ["M9", 135.0, 75.0], ["M9", 135.0, 81.0],
  ["M9", 135.0, 119.0], ["M9", 135.0, 125.0], ["M9", 135.0, 131.0], ["M9", 135.0, 169.0], ["M9", 135.0, 175.0], ["M9", 135.0, 181.0],
  ["M9", 135.0, 219.0], ["M9", 135.0, 225.0], ["M9", 135.0, 231.0], ["M9", 135.0, 269.0], ["M9", 135.0, 275.0], ["M9", 135.0, 281.0],
  ["M9", 135.0, 319.0], ["M9", 135.0, 325.0], ["M9", 135.0, 331.0], ["M9", 135.0, 369.0], ["M9", 135.0, 375.0], ["M9", 135.0, 381.0],
  ["M9", 135.0, 419.0], ["M9", 135.0, 425.0], ["M9", 135.0, 431.0], ["M9", 135.0, 469.0], ["M9", 135.0, 475.0], ["M9", 135.0, 481.0],
  ["M9", 135.0, 519.0], ["M9", 135.0, 525.0], ["M9", 135.0, 531.0], ["M9", 135.0, 569.0], ["M9", 135.0, 575.0],
  ["M9", 185.0, 19.0], ["M9", 185.0, 25.0], ["M9", 185.0, 31.0], ["M9", 185.0, 69.0], ["M9", 185.0, 75.0], ["M9", 185.0, 81.0],
  ["M9", 185.0, 119.0], ["M9", 185.0, 125.0], ["M9", 185.0, 131.0], ["M9", 185.0, 169.0], ["M9", 185.0, 175.0], ["M9", 185.0, 181.0],
  ["M9", 185.0, 219.0], ["M9", 185.0, 225.0], ["M9", 185.0, 231.0], ["M9", 185.0, 269.0], ["M9", 185.0, 275.0], ["M9", 185.0, 281.0],
  ["M9", 185.0, 319.0], ["M9", 185.0, 325.0], ["M9", 185.0, 331.0], ["M9", 185.0, 369.0], ["M9", 185.0, 375.0], ["M9", 185.0, 381.0],
  ["M9", 185.0, 419.0], ["M9", 185.0, 425.0], ["M9", 185.0, 431.0], ["M9", 185.0, 469.0], ["M9", 185.0, 475.0], ["M9", 185.0, 481.0],
  ["M9", 185.0, 519.0], ["M9", 185.0, 525.0], ["M9", 185.0, 531.0], ["M9", 185.0, 569.0], ["M9", 185.0, 575.0],
  ["M9", 235.0, 19.0], ["M9", 235.0, 25.0], ["M9", 235.0, 31.0], ["M9", 235.0, 69.0], ["M9", 235.0, 75.0], ["M9", 235.0, 81.0],
  ["M9", 235.0, 119.0], ["M9", 235.0, 125.0], ["M9", 235.0, 131.0], ["M9", 235.0, 169.0], ["M9", 235.0, 175.0], ["M9", 235.0, 181.0],
  ["M9", 235.0, 219.0], ["M9", 235.0, 225.0], ["M9", 235.0, 231.0], ["M9", 235.0, 269.0], ["M9", 235.0, 275.0], ["M9", 235.0, 281.0],
  ["M9", 235.0, 319.0], ["M9", 235.0, 325.0], ["M9", 235.0, 331.0], ["M9", 235.0, 369.0], ["M9", 235.0, 375.0], ["M9", 235.0, 381.0],
  ["M9", 235.0, 419.0], ["M9", 235.0, 425.0], ["M9", 235.0, 431.0], ["M9", 235.0, 469.0], ["M9", 235.0, 475.0], ["M9", 235.0, 481.0],
  ["M9", 235.0, 519.0], ["M9", 235.0, 525.0], ["M9", 235.0, 531.0], ["M9", 235.0, 569.0], ["M9", 235.0, 575.0],
  ["M9", 285.0, 19.0], ["M9", 285.0, 25.0], ["M9", 285.0, 31.0], ["M9", 285.0, 69.0], ["M9", 285.0, 75.0], ["M9", 285.0, 81.0],
  ["M9", 285.0, 119.0], ["M9", 285.0, 125.0], ["M9", 285.0, 131.0], ["M9", 285.0, 169.0], ["M9", 285.0, 175.0], ["M9", 285.0, 181.0],
  ["M9", 285.0, 219.0], ["M9", 285.0, 225.0], ["M9", 285.0, 231.0], ["M9", 285.0, 269.0], ["M9", 285.0, 275.0], ["M9", 285.0, 281.0],
  ["M9", 285.0, 319.0], ["M9", 285.0, 325.0], ["M9", 285.0, 331.0], ["M9", 285.0, 369.0], ["M9", 285.0, 375.0], ["M9", 285.0, 381.0],
  ["M9", 285.0, 419.0], ["M9", 285.0, 425.0], ["M9", 285.0, 431.0], ["M9", 285.0, 469.0], ["M9", 285.0, 475.0], ["M9", 285.0, 481.0],
  ["M9", 285.0, 519.0], ["M9", 285.0, 525.0], ["M9", 285.0, 531.0], ["M9", 285.0, 569.0], ["M9", 285.0, 575.0],
  ["M9", 335.0, 19.0], ["M9", 335.0, 25.0], ["M9", 335.0, 31.0], ["M9", 335.0, 69.0], ["M9", 335.0, 75.0], ["M9", 335.0, 81.0],
  ["M9", 335.0, 119.0], ["M9", 335.0, 125.0], ["M9", 335.0, 131.0], ["M9", 335.0, 169.0], ["M9", 335.0, 175.0], ["M9", 335.0, 181.0],
  ["M9", 335.0, 219.0], ["M9", 335.0, 225.0], ["M9", 335.0, 231.0], ["M9", 335.0, 269.0], ["M9", 335.0, 275.0], ["M9", 335.0, 281.0],
  ["M9", 335.0, 319.0], ["M9", 335.0, 325.0], ["M9", 335.0, 331.0], ["M9", 335.0, 369.0], ["M9", 335.0, 375.0], ["M9", 335.0, 381.0],
  ["M9", 335.0, 419.0], ["M9", 335.0, 425.0], ["M9", 335.0, 431.0], ["M9", 335.0, 469.0], ["M9", 335.0, 475.0], ["M9", 335.0, 481.0],
  ["M9", 335.0, 519.0], ["M9", 335.0, 525.0], ["M9", 335.0, 531.0], ["M9", 335.0, 569.0], ["M9", 335.0, 575.0],
  ["M9", 385.0, 19.0], ["M9", 385.0, 25.0], ["M9", 385.0, 31.0], ["M9", 385.0, 69.0], ["M9", 385.0, 75.0], ["M9", 385.0, 81.0],
  ["M9", 385.0, 119.0], ["M9", 385.0, 125.0], ["M9", 385.0, 131.0], ["M9", 385.0, 169.0], ["M9", 385.0, 175.0], ["M9", 385.0, 181.0],
  ["M9", 385.0, 219.0], ["M9", 385.0, 225.0], ["M9", 385.0, 231.0], ["M9", 385.0, 269.0], ["M9", 385.0, 275.0], ["M9", 385.0, 281.0],
  ["M9", 385.0, 319.0], ["M9", 385.0, 325.0], ["M9", 385.0, 331.0], ["M9", 385.0, 369.0], ["M9", 385.0, 375.0], ["M9", 385.0, 381.0],
  ["M9", 385.0, 419.0], ["M9", 385.0, 425.0], ["M9", 385.0, 431.0], ["M9", 385.0, 469.0], ["M9", 385.0, 475.0], ["M9", 385.0, 481.0],
  ["M9", 385.0, 519.0], ["M9", 385.0, 525.0], ["M9", 385.0, 531.0], ["M9", 385.0, 569.0], ["M9", 385.0, 575.0],
  ["M9", 435.0, 19.0], ["M9", 435.0, 25.0], ["M9", 435.0, 31.0], ["M9", 435.0, 69.0], ["M9", 435.0, 75.0], ["M9", 435.0, 81.0],
  ["M9", 435.0, 119.0], ["M9", 435.0, 125.0], ["M9", 435.0, 131.0], ["M9", 435.0, 169.0], ["M9", 435.0, 175.0], ["M9", 435.0, 181.0],
  ["M9", 435.0, 219.0], ["M9", 435.0, 225.0], ["M9", 435.0, 231.0], ["M9", 435.0, 269.0], ["M9", 435.0, 275.0], ["M9", 435.0, 281.0],
  ["M9", 435.0, 319.0], ["M9", 435.0, 325.0], ["M9", 435.0, 331.0], ["M9", 435.0, 369.0], ["M9", 435.0, 375.0], ["M9", 435.0, 381.0],
  ["M9", 435.0, 419.0], ["M9", 435.0, 425.0], ["M9", 435.0, 431.0], ["M9", 435.0, 469.0], ["M9", 435.0, 475.0], ["M9", 435.0, 481.0],
  ["M9", 435.0, 519.0], ["M9", 435.0, 525.0], ["M9", 435.0, 531.0], ["M9", 435.0, 569.0], ["M9", 435.0, 575.0],
  ["M9", 485.0, 19.0], ["M9", 485.0, 25.0], ["M9", 485.0, 31.0], ["M9", 485.0, 69.0], ["M9", 485.0, 75.0], ["M9", 485.0, 81.0],
  ["M9", 485.0, 119.0], ["M9", 485.0, 125.0], ["M9", 485.0, 131.0], ["M9", 485.0, 169.0], ["M9", 485.0, 175.0], ["M9", 485.0, 181.0],
  ["M9", 485.0, 219.0], ["M9", 485.0, 225.0], ["M9", 485.0, 231.0], ["M9", 485.0, 269.0], ["M9", 485.0, 275.0], ["M9", 485.0, 281.0],
  ["M9", 485.0, 319.0], ["M9", 485.0, 325.0], ["M9", 485.0, 331.0], ["M9", 485.0, 369.0], ["M9", 485.0, 375.0], ["M9", 485.0, 381.0],
  ["M9", 485.0, 419.0], ["M9", 485.0, 425.0], ["M9", 485.0, 431.0], ["M9", 485.0, 469.0], ["M9", 485.0, 475.0], ["M9", 485.0, 481.0],
  ["M9", 485.0, 519.0], ["M9", 485.0, 525.0], ["M9", 485.0, 531.0], ["M9", 485.0, 569.0], ["M9", 485.0, 575.0],
]
sources.VSS = [
  ["M9", 10.0, 44.0], ["M9", 10.0, 50.0], ["M9", 10.0, 56.0], ["M9", 10.0, 94.0], ["M9", 10.0, 100.0], ["M9", 10.0, 106.0],
  ["M9", 10.0, 144.0], ["M9", 10.0, 150.0], ["M9", 10.0, 156.0], ["M9", 10.0, 194.0], ["M9", 10.0, 200.0], ["M9", 10.0, 206.0],
  ["M9", 10.0, 244.0], ["M9", 10.0, 250.0], ["M9", 10.0, 256.0], ["M9", 10.0, 294.0], ["M9", 10.0, 300.0], ["M9", 10.0, 306.0],
  ["M9", 10.0, 344.0], ["M9", 10.0, 350.0], ["M9", 10.0, 356.0], ["M9", 10.0, 394.0], ["M9", 10.0, 400.0], ["M9", 10.0, 406.0],
  ["M9", 10.0, 444.0], ["M9", 10.0, 450.0], ["M9", 10.0, 456.0], ["M9", 10.0, 494.0], ["M9", 10.0, 500.0], ["M9", 10.0, 506.0],
  ["M9", 10.0, 544.0], ["M9", 10.0, 550.0], ["M9", 10.0, 556.0], ["M9", 60.0, 44.0], ["M9", 60.0, 50.0], ["M9", 60.0, 56.0],
  ["M9", 60.0, 94.0], ["M9", 60.0, 100.0], ["M9", 60.0, 106.0], ["M9", 60.0, 144.0], ["M9", 60.0, 150.0], ["M9", 60.0, 156.0],
  ["M9", 60.0, 194.0], ["M9", 60.0, 200.0], ["M9", 60.0, 206.0], ["M9", 60.0, 244.0], ["M9", 60.0, 250.0], ["M9", 60.0, 256.0],
  ["M9", 60.0, 294.0], ["M9", 60.0, 300.0], ["M9", 60.0, 306.0], ["M9", 60.0, 344.0], ["M9", 60.0, 350.0], ["M9", 60.0, 356.0],
  ["M9", 60.0, 394.0], ["M9", 60.0, 400.0], ["M9", 60.0, 406.0], ["M9", 60.0, 444.0], ["M9", 60.0, 450.0], ["M9", 60.0, 456.0],
  ["M9", 60.0, 494.0], ["M9", 60.0, 500.0], ["M9", 60.0, 506.0], ["M9", 60.0, 544.0], ["M9", 60.0, 550.0], ["M9", 60.0, 556.0],
  ["M9", 110.0, 44.0], ["M9", 110.0, 50.0], ["M9", 110.0, 56.0], ["M9", 110.0, 94.0], ["M9", 110.0, 100.0], ["M9", 110.0, 106.0],
  ["M9", 110.0, 144.0], ["M9", 110.0, 150.0], ["M9", 110.0, 156.0], ["M9", 110.0, 194.0], ["M9", 110.0, 200.0], ["M9", 110.0, 206.0],
  ["M9", 110.0, 244.0], ["M9", 110.0, 250.0], ["M9", 110.0, 256.0], ["M9", 110.0, 294.0], ["M9", 110.0, 300.0], ["M9", 110.0, 306.0],
  ["M9", 110.0, 344.0], ["M9", 110.0, 350.0], ["M9", 110.0, 356.0], ["M9", 110.0, 394.0], ["M9", 110.0, 400.0], ["M9", 110.0, 406.0],
  ["M9", 110.0, 444.0], ["M9", 110.0, 450.0], ["M9", 110.0, 456.0], ["M9", 110.0, 494.0], ["M9", 110.0, 500.0], ["M9", 110.0, 506.0],
  ["M9", 110.0, 544.0], ["M9", 110.0, 550.0], ["M9", 110.0, 556.0], ["M9", 160.0, 44.0], ["M9", 160.0, 50.0], ["M9", 160.0, 56.0],
  ["M9", 160.0, 94.0], ["M9", 160.0, 100.0], ["M9", 160.0, 106.0], ["M9", 160.0, 144.0], ["M9", 160.0, 150.0], ["M9", 160.0, 156.0],
  ["M9", 160.0, 194.0], ["M9", 160.0, 200.0], ["M9", 160.0, 206.0], ["M9", 160.0, 244.0], ["M9", 160.0, 250.0], ["M9", 160.0, 256.0],
  ["M9", 160.0, 294.0], ["M9", 160.0, 300.0], ["M9", 160.0, 306.0], ["M9", 160.0, 344.0], ["M9", 160.0, 350.0], ["M9", 160.0, 356.0],
  ["M9", 160.0, 394.0], ["M9", 160.0, 400.0], ["M9", 160.0, 406.0], ["M9", 160.0, 444.0], ["M9", 160.0, 450.0], ["M9", 160.0, 456.0],
  ["M9", 160.0, 494.0], ["M9", 160.0, 500.0], ["M9", 160.0, 506.0], ["M9", 160.0, 544.0], ["M9", 160.0, 550.0], ["M9", 160.0, 556.0],
  ["M9", 210.0, 44.0], ["M9", 210.0, 50.0], ["M9", 210.0, 56.0], ["M9", 210.0, 94.0], ["M9", 210.0, 100.0], ["M9", 210.0, 106.0],
  ["M9", 210.0, 144.0], ["M9", 210.0, 150.0], ["M9", 210.0, 156.0], ["M9", 210.0, 194.0], ["M9", 210.0, 200.0], ["M9", 210.0, 206.0],
  ["M9", 210.0, 244.0], ["M9", 210.0, 250.0], ["M9", 210.0, 256.0], ["M9", 210.0, 294.0], ["M9", 210.0, 300.0], ["M9", 210.0, 306.0],
  ["M9", 210.0, 344.0], ["M9", 210.0, 350.0], ["M9", 210.0, 356.0], ["M9", 210.0, 394.0], ["M9", 210.0, 400.0], ["M9", 210.0, 406.0],
  ["M9", 210.0, 444.0], ["M9", 210.0, 450.0], ["M9", 210.0, 456.0], ["M9", 210.0, 494.0], ["M9", 210.0, 500.0], ["M9", 210.0, 506.0],
  ["M9", 210.0, 544.0], ["M9", 210.0, 550.0], ["M9", 210.0, 556.0], ["M9", 260.0, 44.0], ["M9", 260.0, 50.0], ["M9", 260.0, 56.0],
  ["M9", 260.0, 94.0], ["M9", 260.0, 100.0], ["M9", 260.0, 106.0], ["M9", 260.0, 144.0], ["M9", 260.0, 150.0], ["M9", 260.0, 156.0],
  ["M9", 260.0, 194.0], ["M9", 260.0, 200.0], ["M9", 260.0, 206.0], ["M9", 260.0, 244.0], ["M9", 260.0, 250.0], ["M9", 260.0, 256.0],
  ["M9", 260.0, 294.0], ["M9", 260.0, 300.0], ["M9", 260.0, 306.0], ["M9", 260.0, 344.0], ["M9", 260.0, 350.0], ["M9", 260.0, 356.0],
  ["M9", 260.0, 394.0], ["M9", 260.0, 400.0], ["M9", 260.0, 406.0], ["M9", 260.0, 444.0], ["M9", 260.0, 450.0], ["M9", 260.0, 456.0],
  ["M9", 260.0, 494.0], ["M9", 260.0, 500.0], ["M9", 260.0, 506.0], ["M9", 260.0, 544.0], ["M9", 260.0, 550.0], ["M9", 260.0, 556.0],
  ["M9", 310.0, 44.0], ["M9", 310.0, 50.0], ["M9", 310.0, 56.0], ["M9", 310.0, 94.0], ["M9", 310.0, 100.0], ["M9", 310.0, 106.0],
  ["M9", 310.0, 144.0], ["M9", 310.0, 150.0], ["M9", 310.0, 156.0], ["M9", 310.0, 194.0], ["M9", 310.0, 200.0], ["M9", 310.0, 206.0],
  ["M9", 310.0, 244.0], ["M9", 310.0, 250.0], ["M9", 310.0, 256.0], ["M9", 310.0, 294.0], ["M9", 310.0, 300.0], ["M9", 310.0, 306.0],
  ["M9", 310.0, 344.0], ["M9", 310.0, 350.0], ["M9", 310.0, 356.0], ["M9", 310.0, 394.0], ["M9", 310.0, 400.0], ["M9", 310.0, 406.0],
  ["M9", 310.0, 444.0], ["M9", 310.0, 450.0], ["M9", 310.0, 456.0], ["M9", 310.0, 494.0], ["M9", 310.0, 500.0], ["M9", 310.0, 506.0],
  ["M9", 310.0, 544.0], ["M9", 310.0, 550.0], ["M9", 310.0, 556.0], ["M9", 360.0, 44.0], ["M9", 360.0, 50.0], ["M9", 360.0, 56.0],
  ["M9", 360.0, 94.0], ["M9", 360.0, 100.0], ["M9", 360.0, 106.0], ["M9", 360.0, 144.0], ["M9", 360.0, 150.0], ["M9", 360.0, 156.0],
  ["M9", 360.0, 194.0], ["M9", 360.0, 200.0], ["M9", 360.0, 206.0], ["M9", 360.0, 244.0], ["M9", 360.0, 250.0], ["M9", 360.0, 256.0],
  ["M9", 360.0, 294.0], ["M9", 360.0, 300.0], ["M9", 360.0, 306.0], ["M9", 360.0, 344.0], ["M9", 360.0, 350.0], ["M9", 360.0, 356.0],
  ["M9", 360.0, 394.0], ["M9", 360.0, 400.0], ["M9", 360.0, 406.0], ["M9", 360.0, 444.0], ["M9", 360.0, 450.0], ["M9", 360.0, 456.0],
  ["M9", 360.0, 494.0], ["M9", 360.0, 500.0], ["M9", 360.0, 506.0], ["M9", 360.0, 544.0], ["M9", 360.0, 550.0], ["M9", 360.0, 556.0],
  ["M9", 410.0, 44.0], ["M9", 410.0, 50.0], ["M9", 410.0, 56.0], ["M9", 410.0, 94.0], ["M9", 410.0, 100.0], ["M9", 410.0, 106.0],
  ["M9", 410.0, 144.0], ["M9", 410.0, 150.0], ["M9", 410.0, 156.0], ["M9", 410.0, 194.0], ["M9", 410.0, 200.0], ["M9", 410.0, 206.0],
  ["M9", 410.0, 244.0], ["M9", 410.0, 250.0], ["M9", 410.0, 256.0], ["M9", 410.0, 294.0], ["M9", 410.0, 300.0], ["M9", 410.0, 306.0],
  ["M9", 410.0, 344.0], ["M9", 410.0, 350.0], ["M9", 410.0, 356.0], ["M9", 410.0, 394.0], ["M9", 410.0, 400.0], ["M9", 410.0, 406.0],
  ["M9", 410.0, 444.0], ["M9", 410.0, 450.0], ["M9", 410.0, 456.0], ["M9", 410.0, 494.0], ["M9", 410.0, 500.0], ["M9", 410.0, 506.0],
  ["M9", 410.0, 544.0], ["M9", 410.0, 550.0], ["M9", 410.0, 556.0], ["M9", 460.0, 44.0], ["M9", 460.0, 50.0], ["M9", 460.0, 56.0],
  ["M9", 460.0, 94.0], ["M9", 460.0, 100.0], ["M9", 460.0, 106.0], ["M9", 460.0, 144.0], ["M9", 460.0, 150.0], ["M9", 460.0, 156.0],
  ["M9", 460.0, 194.0], ["M9", 460.0, 200.0], ["M9", 460.0, 206.0], ["M9", 460.0, 244.0], ["M9", 460.0, 250.0], ["M9", 460.0, 256.0],
  ["M9", 460.0, 294.0], ["M9", 460.0, 300.0], ["M9", 460.0, 306.0], ["M9", 460.0, 344.0], ["M9", 460.0, 350.0], ["M9", 460.0, 356.0],
  ["M9", 460.0, 394.0], ["M9", 460.0, 400.0], ["M9", 460.0, 406.0], ["M9", 460.0, 444.0], ["M9", 460.0, 450.0], ["M9", 460.0, 456.0],
  ["M9", 460.0, 494.0], ["M9", 460.0, 500.0], ["M9", 460.0, 506.0], ["M9", 460.0, 544.0], ["M9", 460.0, 550.0], ["M9", 460.0, 556.0],
]
