include = "signoff/xpc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/xpc_top/synth/xpc_top.v"
def = "build/xpc_top/final/xpc_top.def"
gds = "build/xpc_top/final/xpc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/xpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xpc_top.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/xpc_top.bist.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "xpc_tile"
lef = "build/xpc_tile/views/xpc_tile.lef"
gds = "build/xpc_tile/final/xpc_tile.gds"
lib = { slow = "build/xpc_tile/views/xpc_tile_slow.lib", typical = "build/xpc_tile/views/xpc_tile_typical.lib", fast = "build/xpc_tile/views/xpc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"
[[timing.port]]
name = "xalarm*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
